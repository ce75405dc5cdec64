Design review
=============

The review of the plan found the failing cases below. Each has its severity, the fix now in the
specification, and the test or run that shows it fixed. A second round of cases, found by reading the
plan against the requirements, follows in the second table. The state column says what has run so
far: closed (the named test or run passes), unit (the unit testbenches pass, the top-level run does
not reach it yet), or open. The results of the runs that the first full pass of the layout made are
in the last section. Full-length runs of the top-level testbench (plan_b, resets, plan_switch,
backpressure) take 20 to 60 s each, so the sign-off list runs the last three in short forms and
plan_b to 600 us, and the full runs are made by hand on the commit named in the README.

First round
-----------

==== ============================================== ========= ============================================ ============================ ==========
id   failing case                                   severity  fix                                          test or run                  state
==== ============================================== ========= ============================================ ============================ ==========
O1   Annex B packets span two or three codewords    serious   per-channel framer state in flops; beats of  bench plan_b: eight Annex B  closed
     that arrive about 17,500 cycles apart per                different channels interleave by ts_tid;     channels in phase and a B/C
     channel, so whole-packet output with a                   47 beats in order per packet                 mix, DROPS = 0, packets in
     16-word FIFO deadlocks the RS buffer                                                                  order per ts_tid
O2   The Annex B TCM back end was missing: the      serious   trellis unit keeps coset candidates over the bench plan_b at the four     closed
     precoded bits were not decoded and the                   decision delay, re-encodes the coded bits    90 degree lock phases; unit
     uncoded bits not held over the Viterbi                   and differentially decodes                   bench of the trellis
     delay
O3   The workload offers 111.2 MS/s, so total       minor     snapshot pair of equalizer busy cycles and   bench workload prints        closed
     cycles per sample read 9.55 and a saturating             samples; the figure is busy cycles per       FIGURE eq_cycles_per_sample
     run overflows the bin FIFOs                              sample
O4   Annex B acquisition takes 16,256 symbols, so   minor     a cycle budget per run; the switch run       cycles and wall time per run closed
     five switches into plan B need about 13 M                checks clocks and sample flow after each     in the CI log
     cycles, past the bench's 40 s                            switch and packets after the last
E1   A reset of one domain left its crossings half  serious   each crossing resets as a unit; the TS FIFO  bench resets; unit bench of  closed
     reset: stale beats without ts_tlast, a FIFO              pads at a read-side packet boundary;         the TS FIFO
     reading 21 of 16 words, a pending bank read              core-side AHB accesses answer ERROR in core
     that never ends, a repeated bank write                   reset and a waiting one ends with ERROR
E2   A plan switch reset the RS decoder and cut     serious   a switch restarts only the channelizer,      bench plan_switch with and   closed
     the packet on the port; up to three decoded              demodulator and deinterleaver input; RS and  without backpressure
     codewords were lost while ready was high                 framer finish complete codewords; an open
                                                              packet is padded and flagged
E3   core_rst_n in plan B forced the mux to ck_a    serious   both gates reset closed; after reset the     unit bench of the clock      closed
     on both raw clocks: ck_core low for 155 ps,              handshake opens the selected side, and the   control, core reset at ten
     0 ps at the worst phase                                  ck_core reset releases only then             random phases in plan B
E4   A two-flop synchronizer on the AHB reset       serious   ahb_hresetn is timed as an AHB input and     bench registers: NONSEQ      closed
     leaves the slave in reset one edge after the             used directly                                write on the first edge
     master, so the first transfer is lost                                                                 after reset, then read-back
E5   At 9 or 10 channels a 9-cycle slot carries     serious   slot of 9 cycles up to 8 channels, 8 at 9,   workload at CHANNELS = 6     closed
     118.1 MS/s against 125.1 and 139.0 needed,     at range  7 at 10, tap lanes scaled                    and 10 in both plans
     so bin FIFOs overflow                          ends
B1   Banks against the north edge leave each bank   serious   banks R180 and MX, control pins at the       first clock tree: SRAM clock closed
     clock 165 um of cell-free channel from a                 array's south edge; orientation checked in   pins within 60 ps slew at TT
     buffer, up to 273 ps slew against 60 ps                  the floorplan check
B2   A mid-south root and a three-level mux give    serious   mux at x = 95 um on the south edge, two cell first clock tree: per-plan   closed
     about 371 ps of insertion to the sample                  levels; M7 trunk; no ck_core register above  insertion at most 350 ps,
     registers, over 350 ps                                   y = 150 um in the west column                skew at most 80 ps
B3   A block M8/M9 mesh fed at ideal bumps clashes  serious   block grid ends at M7; the drop is fed where sign-off drop at most 2% fed closed
     with the chip's grid and hides its share                 the chip's M8 straps cross the M7 stripes    at those crossings
B4   The SRAM read budget was stated as about       minor     510 ps stated; a macro output feeds at most  placed timing of SRAM paths  closed
     600 ps; it is about 510 ps                               a mux before a register beside the macro     at SS with the 10% derate
==== ============================================== ========= ============================================ ============================ ==========

Second round
------------

==== ============================================== ========= ============================================ ============================ ==========
id   failing case                                   severity  fix                                          test or run                  state
==== ============================================== ========= ============================================ ============================ ==========
R1   With beats of several channels interleaved, a  serious   the TS FIFO's read side counts beats per     bench resets (packets whole  closed
     reset of one side of the TS FIFO left other              ts_tid and pads every open packet after a    on every ts_tid); unit bench
     channels' packets short or long (78 or 43                core reset; after a TS reset the framer      of the TS FIFO
     beats)                                                   drops each channel's data to its next packet
                                                              packet start
R2   With ts_tready low, two staged codewords per   serious   while ts_tready is low a channel's waiting   bench backpressure; unit     closed
     channel and three in the RS buffer, the                  codeword is dropped and counted once its     bench of the deinterleaver
     staging overflowed after ts_tready rose, so              second staging half holds 64 symbols; none
     codewords were lost while the port was ready             is dropped while ts_tready is high
R3   A retune of one channel (map, annex or QAM     serious   a CH_CFG write restarts that channel alone   bench registers and          unit
     order) in traffic had no defined restart:                with the plan change's drain and padding;    plan_switch; unit benches of
     staged codewords were decoded with the wrong             each staged codeword carries its annex       the deinterleaver and framer
     code and the open packet was never padded
==== ============================================== ========= ============================================ ============================ ==========

Third round
-----------

These cases were found by reading the first full pass against the requirements and the interface.

==== ============================================== ========= ============================================ ============================ ==========
id   failing case                                   severity  fix                                          test or run                  state
==== ============================================== ========= ============================================ ============================ ==========
I1   The samples were said to count from ck_core    serious   output smp_clk on the west edge among the    run 17: timing in every mode closed
     because the neighbour is clocked from the                sample pins, ck_core from the tree leaf of   at SS, TT and FF, smp_clk a
     same mux output, but no port carries ck_core             the smp_valid register; the samples count 0  generated clock on its port;
     and the mux is inside the block, so the chip             to 420 ps from it as a generated clock on    equivalence; bench runs with
     could not clock the neighbour from it                    the port                                     the player on smp_clk
I2   11,042 hold buffers among 145,739 cells,       moderate  shift hold repaired at the tree with the 10  runs 15 and 16: 1,810 hold   closed
     about 9,700 of them from the 25 ps shift                 ps of the other modes, the rest by the ECO   buffers; run 17: hold met at
     margin at the tree, against at most 11.5 ps              stage on extracted parasitics; outline       FF in every mode
     of measured misses                                       derived again at 56%
I3   The layout picture was covered by the M7       minor     picture drawn without the supply nets, with  doc/layout.png of run 16     closed
     supply stripes                                           the ck_core tree over the dimmed placement
==== ============================================== ========= ============================================ ============================ ==========

The reviewers also worked through the outline (254 um for 28,740 um2 of macros and about 7,500 um2 of
cells at 56%), the bank array's fit and channel tracks, pins per edge, deinterleaver words at 6 and 8
channels, the arbiter load (31 to 35%), RS time per codeword, TS port capacity, macro power, the
4-cycle arbiter round trip, the one-cycle ACS step, the port budgets, the A to B stop (two to three ck_b
cycles) and the B to A gap, and found them sound.

Runs of the first full pass
---------------------------

These runs were made on the frozen RTL of commit d0746ac and the layout of run 11 (runs/table.rst).

==== ========================================================================================= ==========
id   result                                                                                    state
==== ========================================================================================= ==========
B1   SRAM clock slew 17.3 to 20.1 ps at TT against 60 ps, and the eleven SRAM clock pins       closed
     within 10.4 ps of each other and inside the registers' spread (make clock-report)
B2   ck_core insertion 290.8 ps in plan_a and 292.1 ps in plan_b from the PLL pins through the closed
     mux, skew 19.0 ps at the registers, hclk 6.4 ps and ts_clk 2.6 ps
B3   static drop in the sign-off (run 12), fed at the 672 points where the chip's M8 straps,   closed
     25 um apart for each rail, cross the M7 stripes: 1.10% on VDD (7.7 mV) and 1.26% on VSS
     (8.8 mV) against 2%, with 13.7 mW of macros
B4   setup met at SS in every mode on the sign-off's own extraction (run 12), SRAM paths with  closed
     the 10% derate of their typical views
E1   the full-length resets run passes; the four-state reset run passes on the RTL and the     closed
     routed netlist in both release orders
E2   the full-length plan_switch run passes with and without backpressure                      closed
E3   the plan-switch bench on the routed netlist: ten switches at random phase under traffic,  closed
     shortest phase 470.6 ps, longest A to B stop 4,346.8 ps (limit 5,019.6 ps), and ten core
     resets in plan B, each released two ck_core edges after gate B opens
E5   CHANNELS = 6 passes in both plans; CHANNELS = 10 passes in plan A, and in plan B nine of  open
     ten channels deliver every packet while channel 2 finds frame sync only at its second FEC
     frame trailer (2.36 ms), too late for the case, because its equalizer converges about 100
     us later than at 6 channels; the trellis now takes 14 cycles a symbol at 9 and 10
     channels (94% load in plan B, was 108%)
O4   every run prints FIGURE cycles (10,567 to 1,346,725) and the simulator its wall time; the closed
     sign-off list takes 47 to 52 s, over the 40 s aim
==== ========================================================================================= ==========

Runs of the closing pass
------------------------

These runs were made on the RTL of commit c7b1215 and the layout of run 16, which ``make signoff``
rebuilt exactly from a fresh clone for the whole sign-off of run 17, except where a row names the
NOR mux of commit 55c7e14 and its layout (run 20).

==== ========================================================================================= ==========
id   result                                                                                    state
==== ========================================================================================= ==========
B1   SRAM clock slew 17.3 to 22.5 ps at TT against 60 ps, the SRAM pins within 18.3 ps of the  closed
     registers (make clock-report, runs/r09_clock_report.txt)
B2   ck_core insertion 299.7 ps in plan_a and 305.5 ps in plan_b at SS, 194.6 and 198.7 ps at  closed
     FF, skew 17.7 ps; hclk 6.0 ps and ts_clk 3.5 ps; the sample registers lie 2.5 ps from the
     mean of their clock (sign-off port skew, run 17)
B3   static drop 1.10% on VDD (7.71 mV) and 1.26% on VSS (8.79 mV), fed at the 672 M8          closed
     crossings, with 46.8 mW of macros in a 103.0 mW workload (run 17)
E3   the plan-switch runs pass on the RTL and the zero-delay routed netlist (shortest phase    closed
     470.6 ps, longest A to B stop 4,346.8 ps); with SDF delays from the layout of run 16 the
     low phase of ck_core in plan A was 463.4 ps (SS) and 467.4 ps (FF) in every cycle,
     against 470 ps, because the AO222 of the mux falls slower than it rises. With the NOR3
     and NOR2 mux (commit 55c7e14, runs/r10_clock_mux.rst) the annotated runs of run 20 pass
     at both corners: shortest phase 470.3 ps (SS) and 470.0 ps (FF), longest A to B stop
     4,661.8 ps
E5   in plan B at 10 channels the channel in slot 2 finds frame sync at its second FEC frame   closed
     trailer; the case now lets each 256-QAM channel's sync fall due by its second trailer
     and runs on for its packets: both plans at 6 and 10 channels pass with every listed
     packet of every channel matched (at 10 channels in plan B, 6 to 56 packets a channel),
     FIGURE eq_cycles_per_sample 9.000 at 6 and 7.000 at 10, no drops
I1   setup +33.0 ps (plan_a), +166.7 ps (plan_b), +538.5 ps (shift) at SS, hold +10.5 ps at    closed
     FF, with the samples counted from smp_clk; smp_clk 43 ps after the registers' mean at SS
I2   hold buffers 10,761 to 1,810, standard-cell area 21,400 to 20,593 um2, die 302.13 um      closed
     square (56% by the floorplan check, 55.8%)
==== ========================================================================================= ==========

Release 1.1
-----------

Rows L1 to L4 are the work of release 1.1 on the frozen RTL, and rows L5 to L8 what its closing runs
found: the failing case, the fix and the run that shows it (runs/r11_release_1_1.rst). Rows P1 to P5
restate findings R1 to R5 of the design review's section on the release 1.1 and 1.2 plans, which
were found before that work began. P4 bears on release 1.2 and stays open until then.

==== ============================================== ========= ============================================ ============================ ==========
id   failing case                                   severity  fix                                          test or run                  state
==== ============================================== ========= ============================================ ============================ ==========
L1   The sign-off bench never checked an Annex B    serious   a packet form of plan_b plays the case to    bench, gatesim and mutants   closed
     packet at eight channels: plan_b ran 600 us              3.58 ms; the Annex B 256-QAM and Annex C     on the layout of run 20 (run
     and read the banks back, so the Annex B framer           channels match 3 packets each in order, each 22); mutants 26 of 30 in run
     and the path from the trellis to the TS port             first packet by the model's time; single     34
     were checked at the top only by the                      checksum matches planted in packet 52 of
     channel-count runs, and two survivors of the             channels 2 and 3 fill the hunter's table;
     mutant draw lay there                                    the 64-QAM channels keep the bank readback
                                                              of the short form
L2   scan_en was a case constant in every mode, so  moderate  shift leaves scan_en free with an input      sign-off timing of runs 24   closed
     no sign-off timed it to the 26,501 SE pins; an           delay of 3 to 7 ns after ck_scan, from its   and 34
     earlier one-off analysis found a hold miss of            mean arrival (the tester changes it on the
     324 ps against a change at a rising edge of              falling edge within 2 ns); capture is timed
     ck_scan                                                  in shift; placement buffers the port with
                                                              the case lifted
L3   The shortest ck_core phase with the layout's   serious   the clock control group (Core clock mux in   annotated plan-switch runs   closed
     delays was 470.0 ps at FF against 470 ps, and            the plan): port buffers, PLL gates, raw-PLL  at SS and FF on runs 25, 25b
     layouts that differed elsewhere moved it by up           flops, mux cells and the tree's root buffer  and 32
     to 0.4 ps, because every tree stage rebuilt              placed FIRM beside the PLL pins, fixed
     the mux output's load                                    filler cells around it, a spacing rule on
                                                              its nets
L4   The block had no spare cells, so a late logic  moderate  1,246 spare gates and flops and 178 tie      floorplan and spare checks,  closed
     fix on a chip that places it four times would            cells in 178 tied groups (Spare cells in the sign-off layout groups on
     need new base layers                                     plan), denser over the demodulator and FEC,  runs 23 and 34
                                                              counted in the utilization
L5   The group's keep-out was made of blockages,    serious   the keep-out is made of fixed filler cells,  LVS of runs 29 and 34;       closed
     which the fill stage also left empty, so 16              which carry the wells; the floorplan check   floorplan check and its
     n-wells of the group's rows lost their taps              reads it from the database and fails a cell  fault run
     and LVS failed its wells (run 27)                        moved into it
L6   core_rst_n and scan_en met logic with no port  moderate  placement buffers the ports with the scan    electrical and parasitics in closed
     buffer, and the smp_clk port sat on a net of             case and the group's dont_touch lifted       runs 33 and 34
     another name, which the extraction read as               around buffer_ports, and estimates
     partly annotated (run 29)                                parasitics with the case in place; the tree
                                                              stage gives the smp_clk port a net of its
                                                              own name
L7   With scan_en free in shift, the crossings      minor     listed for shift with its reason (scheme     crossings in run 36; printed closed
     check found the raw ck_a and ck_b sides joined           other): a glitch of the join can at most     as not verified
     ahead of the core reset synchronizer, which              assert the core reset for one ck_scan cycle,
     ck_scan clocks in that mode (run 34)                     and that reset reaches only D inputs of scan
                                                              flops
L8   The packet form of plan_b took 1,129 s of      moderate  patience = 5 in the sign-off configuration,  gatesim in run 35, 16 of 16  closed
     processor time on the synthesized netlist and            against the threefold default that run 34's
     had no verdict after the simulator's 20                  messages showed; the run itself is as short
     minutes on the final netlist, so gatesim                 as its packets allow (Annex B packets in the
     failed (run 34); run 22 had taken 739 s                  bench)
P1   Fixing only the cells from the PLL pins to the serious   the group takes the root buffer on the mux   runs 25, 25b and 32: 470.4,  closed
     mux leaves the mux output's load (the tree's             output and its net; the tree is built below  470.4 and 470.3 ps at SS,
     root buffer and its net) to each tree stage,             it; the mux keeps its RTL sizes and pins,    470.6 ps at FF on all three
     and the NOR2's rise and fall follow that load;           and the margin comes from the root buffer
     sizing the mux cells would change the frozen             and the group's wiring
     RTL
P2   An Annex B run that waits for the 64-QAM       serious   packets are required of the Annex B 256-QAM  run 22: gatesim 3,028 s,     closed
     channels' packets needs about 4.8 ms, and                channels only, the 64-QAM ones keep the      mutants 3,738 s, no
     gatesim repeats each run eight times under a             readback; bench, gatesim and mutants were    time-out; run 34: run 35:
     wall-clock limit, so a time-out would first              measured on the layout of run 20 before any  gatesim 16 of 16 with
     show in a whole sign-off                                 layout change                                patience 5, the packet form
                                                                                                           about 1,500 s on the final
                                                                                                           netlist
P3   A record run, a fresh-clone make signoff and a moderate  the record comes from the working build's    record run 34, completed by  closed
     separate release run would repeat the whole              whole run; the fresh clone runs make signoff run 38; release run 39 from
     sign-off three times                                     with the release flag once, which also       a fresh clone of bb5cdb1:
                                                              compares with the record                     SIGNOFF PASS
P4   A functional change made by editing the RTL    serious   the ECO rule binds a change asked for as an  the sign-off of release      open
     and laying it out again breaks the                       ECO; release 1.2's repairs are asked for in  1.2's layout
     requirements' ECO rule, and an acquisition               one layout, an ECO or a new layout run, and
     mode of the equalizer would change the                   are laid out anew; changes of the
     architecture without a review                            architecture were reviewed before their RTL
                                                              (rows D and K)
P5   Spare cells are cells that no RTL function     moderate  about 1% as the layout's provision for a     floorplan check with the     closed
     uses, against the rule that every cell serves            metal-only fix of the function, counted      spares inside 56%; the
     the function                                             apart from the function's cells with their   sign-off of run 34
                                                              count and area in the plan; spare flops are
                                                              not dont_touch
==== ============================================== ========= ============================================ ============================ ==========

Release 1.2
-----------

Rows F1 to F6 are faults of release 1.1 found at the ports, each with the bench run that fails on
release 1.1. F3 to F5 change the demodulator's and the channelizer's architecture, so their plan
changes were reviewed from the requirements and the plan alone before their RTL: rows D1 to D10 are
the findings on the demodulator change and rows K1 to K5 those on the prototype. The second-order
acquisition that D1, D3, D5 and D6 bear on was built and then taken out again, because it made the
Annex B 256-QAM channels of plan_b miss their first frame trailer. F3 is repaired by the corner
tracker instead. Its first form (from symbol 255, a settle test gating the taps) had rows T1 to T9,
and its second (from symbol 1023, on the frequency register alone) rows T10 to T14. The form built
holds phase and frequency from symbol 255 and restarts an attempt's loops once after 3,072 symbols
without acquisition. Its review from the requirements and the plan was made after its RTL and gave
rows U1 to U8.

==== ============================================== ========= ============================================ ============================ ==========
id   failing case                                   severity  fix                                          test or run                  state
==== ============================================== ========= ============================================ ============================ ==========
F1   An 0xB8 from an uncorrectable codeword at      serious   the framer reloads the PRBS only on the 0xB8 bench sync_faults, FAULT 1   closed
     group place 1 to 7 reloaded the Annex A/C                of a correctable codeword or where one is
     dispersal PRBS, so later packets left                    due
     unflagged and XORed with the sequence
F2   A loss of Annex A/C frame sync removed whole   serious   the sync unit tells the channel's            bench sync_faults, FAULT 2   closed
     packets without telling the framer, which                deinterleaver engine, which sends a restart
     kept its PRBS phase and group count, so 3 to 6           marker behind every symbol staged before
     good packets left with a wrong phase                     the loss; the framer then waits for the
                                                              0xB8 of a correctable codeword
F3   A clean 256-QAM channel 2 kHz off its bin      serious   a second-order corner tracker drives the     bench carrier_offset, FAULT  closed
     centre never acquires, because acquisition               frequency register in acquisition from       3; Demodulator core table
     follows the offset only with a fixed                     symbol 1023; Annex B 256-QAM at 1 and 2 kHz
     proportional step on a weak detector                     and Annex C 256-QAM 2 kHz above stay open
F4   256-QAM channels 4 to 6 dB below the nominal   serious   the Gardner error is scaled by the squared   bench acquisition, FAULT 4;  closed
     level often never acquired, because the                  magnitude of the core's complex gain         model study (Demodulator
     timing loop's gain went with the level                                                                core)
     squared
F5   A 256-QAM channel between neighbours 6 dB      serious   the prototype is a least-squares design with bench acquisition, FAULT 5;  open
     stronger lost every packet: the prototype                a neighbour term; a single stronger pair is  model table (Channelizer)
     passed each neighbour at -32.5 dB                        met, but stronger channels on every other
                                                              bin, a channel 6 dB below between them and
                                                              plan B's adjacent Annex B 256-QAM channels
                                                              need filtering after the channelizer
F6   An AHB reset one edge after a core-side write  serious   the slave keeps the access's fields through  unit bench of the AHB slave; closed
     cleared its address and write bit while the              an AHB reset and loads all of them only in   bench plan_b packet form,
     core could still take the access, so a                   the edge that raises the request, and the    FAULT 6; AHB unit bench,
     counter at a subset of the address could be              core keeps its read data through a core      FAULT 6b
     cleared                                                  reset
D1   The table of conditions claimed 2 kHz at every moderate  the conditions table beside Channel rates    Demodulator core table       closed
     annex with no Annex C case and gave no LOOP              now gives only what runs show, with LOOP at
     reset value                                              its reset value
D2   After a lock loss the AGC gain can run to its  moderate  each rail limited to +/-255 and the scale    model study; unit bench of   closed
     limit, and the scale with a rail limit of 511            to 65,535, so the loop gain is at most 19    the front
     could make the timing loop gain 155 times too            times too high at +6 dB; the retry rules
     high                                                     stay as they are
D3   The second-order acquisition hands over a      moderate  not built: the acquisition is that of        -                            closed
     frequency register with about 627 units a                release 1.1
     symbol rms of jitter
D4   The level range is per channel, but the        moderate  the segment total (at most 130 LSB rms a     bench acquisition            closed
     10-bit input bounds the segment total                    dimension) is a condition of the plan
D5   At 64-QAM the outer-symbol detector has zero   minor     not built, as D3                             -                            closed
     mean output from 26.6 to 35.3 and 40.25 to
     45 degrees
D6   Figures of the change contradicted each other  minor     each figure stated once, from the model run  Demodulator core table       closed
                                                              of the landed design
D7   The start value of the error power average     minor     stated: reset, restart and retry set it to   plan, Demodulator core       closed
     was not stated                                           its top
D8   The frequency register had no stated width or  minor     stated: 16 bits, sums in 17 bits with        plan, Demodulator core       closed
     limit                                                    saturation
D9   The phase unit and its accumulation were       minor     stated: no phase register, the phase is the  plan, Demodulator core       closed
     ambiguous                                                argument of the gain
D10  After a retry the timing loop stays in the     minor     stated; the scale follows the AGC as it      plan, Demodulator front      closed
     narrow gear while the AGC starts again                   settles
K1   Beside equal neighbours the locked error       serious   the Channelizer table gives the error power  Channelizer table            closed
     power is higher than the plan stated for                 per annex with the neighbour bins filled,
     empty neighbour bins                                     and the core's figures say they are for
                                                              empty bins
K2   The held-tap margin against 150 was not shown  moderate  gain at each annex's Nyquist frequency,      channelizer_response.py      closed
                                                              held-tap interference and the held-tap
                                                              budget with +6 dB neighbours per annex;
                                                              Annex B 256-QAM and C have none, stated
K3   The statement of what is not received was      moderate  stated per order and annex from the model    Channelizer table            closed
     wrong for 64-QAM, and the nominal level was              runs; nominal level in the conditions table
     not defined
K4   The far-stopband floor of -57.8 dB was said to minor     corrected: the far weight sets it; a weight  adjacent_check.py            closed
     come from rounding                                       of 100 reaching -73.4 dB lost channels, so   --far-weight 100
                                                              it stays at 1
K5   Wording of the 12 dB range and the wide-gear   minor     corrected                                    plan                         closed
     MER
T1   Acquisition can end before the tracker has     serious   not built as asked (it cost plan B its first model study, first form      closed
     pulled in                                                trailer); see T10                            (runs/r14_corner_tracker)
T2   The settle test passes while much of the       serious   settle test dropped                          -                            closed
     offset is left, since one miss spreads by
     60,000 to 70,000
T3   The settled state had no storage bit and no    moderate  settle test dropped                          -                            closed
     exit
T4   A return to acquisition kept a stale count     moderate  count dropped; a return never holds the      plan, Corner tracker         closed
     and could hold taps that had run                         taps again
T5   Conditions row and runs did not follow the     moderate  conditions row per annex and order; the      Demodulator core table;      closed
     change                                                   carrier_offset run is in the sign-off list,  bench carrier_offset
                                                              64-QAM and plan B cases are model runs
T6   Annex B 256-QAM waited for the tracker on its  moderate  tap gate dropped, taps start at 1023 again   bench plan_b, plan_b_noise   closed
     bin centre and risked its first trailer
T7   Widths of the intermediates not given          minor     stated: expected value 22 bits, miss 23      plan, Corner tracker         closed
T8   Counting of steps and the retry's symbol       minor     stated                                       plan, Corner tracker         closed
     count not given
T9   Stability and scaling (no fault)               minor     none                                         -                            closed
T10  The end of acquisition is not tied to the      serious   the tracker runs from symbol 255 and holds   bench carrier_offset,        closed
     tracker, so 64-QAM ends acquisition near                 the phase as well, and acquisition ends only carrier_offset_b;
     symbol 200 at the whole offset                           from then, so the end comes with the carrier Demodulator core table
                                                              followed
T11  The return path carries the pull-in and no     serious   the tracker pulls in before the end, and a   plan, Corner tracker         closed
     run exercises it; the kept register has no               tracker write limits the register to
     bound                                                    +/-4,096
T12  A return before 1023 and the retry's symbol    minor     stated                                       plan, Corner tracker         closed
     count left undefined
T13  Arithmetic and stability (no fault)            minor     none                                         -                            closed
T14  The section described a form not built         minor     corrected                                    plan, Corner tracker         closed
U1   A limit of +/-4,096 lies below a 64-QAM        serious   limit raised to +/-6,144, 4.7 kHz at 5.057   plan, Corner tracker         closed
     channel acquired 2 kHz off and stepped by 2              MBd
     kHz at 5.057 or 5.274 MBd, so it would not
     lock again after a return
U2   Two corners near 45 degrees overflow the       moderate  it saturates at +/-131,071, now stated       core unit bench              closed
     18-bit remainder
U3   The midway restart does not say how the        moderate  stated: the marks count afresh, the error    plan, Demodulator core       closed
     symbol marks count, what the error average               average starts at its top, the gain at its
     and the gain's phase do, or the timing loop              nominal value with zero phase, the timing
                                                              loop runs on
U4   Precedence of a restart over a midway restart  moderate  a restart or retry in the same cycle takes   plan, Demodulator core       closed
     and the once-only rule not given                         precedence; the count starts at zero, so an
                                                              attempt has one midway restart
U5   An attempt after a lock loss is undefined,     moderate  stated: the count is of symbols without      carrier_offset,              open
     and a midway restart leaves 5,120 symbols                lock. The 5,120 symbols stand; the model's   carrier_offset_b;
     for the rest of the attempt                              latest first lock is 7,127 (Annex B          Demodulator core table
                                                              256-QAM)
U6   The gain change is tied to held taps, which a  minor     tied to symbol 1023; a return before it      plan, Corner tracker         closed
     return before 1023 makes ambiguous                       holds the taps again, now stated
U7   The rounding of the gain rotation is not       minor     not in this change; listed                   -                            open
     stated, and a truncated step is larger than
     the tracker's frequency steps after 1023
U8   The AGC step and its pull-in time at +/-6 dB   minor     not in this change; listed                   -                            open
     are not given
==== ============================================== ========= ============================================ ============================ ==========
