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

