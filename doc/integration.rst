QFE integration notes
=====================

The QFE is a square hard block, ``qfe``, placed four times on the probe chip. Its signals use M1 to
M7, and its supply ends in M7 stripes that the chip's M8 straps cross. It takes two PLL clocks, the
AHB clock, the analyzer clock and a scan clock, and it forwards its core clock to the DDC neighbour
as ``smp_clk``. The specification is plan.rst, and the ports and registers are in interface.rst.

Figures come from the runs named in each table (runs/table.rst). Run 32 is the layout of release 1.1
(commit bb5cdb1, signed off by run 39), which ``make signoff`` builds from the frozen RTL of commit
55c7e14 and the flow of commit 7214de1. Runs 35 and 39 are release runs from a fresh clone, which
rebuilt it byte for byte and measured the same figures, and run 33 the sign-off of its
timing, whose extraction ``make integration-figures`` reads for the clock and port figures below.
Where a table names an earlier run (16 or 20), the figure is unchanged in run 32.

Outline and pins
----------------

=================== ===================================================================== =====
item                value                                                                 run
=================== ===================================================================== =====
die                 302.13 x 302.13 um, origin at the lower left corner                   16
core                297.81 um square, 2.16 um in from every edge                          16
signal layers       M1 to M7; the block has no shape on M8 or M9                          16
=================== ===================================================================== =====

Pins sit on the die edge. Positions are pin centres in um along the edge, from the lower left
corner of the die.

====== ========= ===================== ===============================================================
side   layers    position (um)         ports, from low to high position
====== ========= ===================== ===============================================================
west   M4, M6    y 110.03 to 115.15    smp_i[9:0], smp_q[9:0], smp_valid (at 115.15)
west   M6        y 122.83              smp_clk
east   M4, M6    y 69.37 to 79.93      ts_tvalid, ts_tuser, ts_tready, ts_tlast, ts_tid[3:0],
                                       ts_tdata[31:0], ts_clk (77.29), ts_rst_n (79.93)
north  M5, M7    x 4.05 to 61.98       hclk (40.33, M5) and ahb_*, spread over the range
south  M5, M7    x 4.05 to 89.96       scan_en (4.05), scan_in[63:0] (4.43 to 89.44), scan_mode
                                       (89.55), core_rst_n (89.96)
south  M5        x 92.08 to 96.83      ck_b (92.08), ck_a (93.13), ck_scan (96.83)
south  M5, M7    x 100.30 to 116.69    scan_out[63:0]
====== ========= ===================== ===============================================================

All positions are from run 20 and unchanged in run 32. The core clock mux sits just inside the PLL pins, so ck_a and ck_b
should arrive from the south near x = 92 um.

Supply
------

The block grid ends in vertical M7 stripes, which are its supply pins. Below them, M6 and M5 straps
tie down to the M1 and M2 rails, and M5 straps run over the macros.

======= ========= ======== ============ ============================ ===== =====
net     layer     width    pitch        stripe centres (x, um)       count run
======= ========= ======== ============ ============================ ===== =====
VDD     M7        0.544 um 10.8 um      5.152 + 10.8 k, k = 0 to 27  28    16
VSS     M7        0.544 um 10.8 um      4.160 + 10.8 k, k = 0 to 27  28    16
======= ========= ======== ============ ============================ ===== =====

Each stripe runs the height of the core, y 2.16 to 299.97 um, and a VSS stripe stands 0.448 um
west of each VDD stripe. The stripes are at the same places in runs 11, 15, 16 and 20.

The chip's M8 straps must cross the stripes at 25 um per rail, with the two rails 12.5 um apart:

======= =========================== ======= ===========
rail    M8 strap centres (y, um)    straps  crossings
======= =========================== ======= ===========
VDD     6.25 + 25 k, k = 0 to 11    12      336
VSS     18.75 + 25 k, k = 0 to 11   12      336
======= =========================== ======= ===========

The sign-off feeds its static drop analysis at exactly these crossings (signoff/qfe_power.toml, made
by ``make power-sources``). The drop below is therefore the block's own share, from the M8 crossing
to the cells. The chip's drop from its bumps to the crossings adds to it, and each rail's total must
fit the chip's budget.

=============================== ======================================== =====
figure                          value                                    run
=============================== ======================================== =====
power, plan_a workload at TT    102.9 mW                                 35
static drop, VDD                7.69 mV (1.10% of 0.7 V), limit 2%       35
static drop, VSS                8.74 mV (1.25%), limit 2%                35
worst point                     RS decoder buffer macro, (230.4, 13.0)   35
=============================== ======================================== =====

Clocks
------

Periods and uncertainties are those of the plan (Clocks and modes). The setup uncertainty (30 ps on
the PLL and core clocks, 120 ps on hclk, 200 ps on ts_clk) must cover the jitter of the clocks that
the chip delivers.

ck_a and ck_b must both run whenever ``core_rst_n`` is high, in every mode, because the mux control and
its synchronizers sit on both. The core clock is built inside the block: a clock gate on each PLL
clock, then a NOR3 and a NOR2 that also take ck_scan under ``scan_mode``. Nothing outside the block is timed
against ck_a or ck_b, so the chip need not balance them against any other tree. Their insertion to
the core registers is held under 350 ps inside the block.

======= ====== ============== =============== ======== ======= =====
plan    from   mux output     latest register skew     limit   run
======= ====== ============== =============== ======== ======= =====
plan_a  ck_a   69.3 ps        310.4 ps        16.7 ps  350 ps  32
plan_b  ck_b   70.6 ps        312.0 ps        16.7 ps  350 ps  32
======= ====== ============== =============== ======== ======= =====

These are late arrivals at the slow corner, derates included, from the per-plan clock report
(runs/r11_clock_report.txt, which also has the fast corner).

Forwarded sample clock
~~~~~~~~~~~~~~~~~~~~~~

``smp_clk`` is ck_core, driven out through one buffer from the clock-tree leaf that clocks the
``smp_valid`` register. It has the period of ck_core in each mode and carries ck_scan under
``scan_mode``. It stops low within one PLL cycle of ``core_rst_n`` falling, stays low until the mux
reopens after the release, and stops low while a plan switch stops ck_core. The DDC neighbour
takes it as the root of its own clock tree.

The sample inputs count from the rising edge of smp_clk at the block's pin. The neighbour's clock
insertion from that pin, its clock-to-output time and the wires back to the sample pins must together
fall between 0 and 420 ps, at every corner and in every mode. The lag of smp_clk behind the block's
registers is already inside that budget, because the input delay counts from the pin.

The table gives the mean arrival of ck_core at the block's registers and the arrival of smp_clk at
its pin, both midway between early and late, from the PLL pin (ck_scan in shift).

======= ====== ================== ================ ================== =====
mode    corner ck_core registers  smp_clk at pin   smp_clk after them run
======= ====== ================== ================ ================== =====
plan_a  SS     283.1 ps           327.9 ps         44.8 ps            33
plan_a  TT     220.9 ps           252.9 ps         32.1 ps            33
plan_a  FF     188.0 ps           213.1 ps         25.1 ps            33
plan_b  SS     285.9 ps           330.7 ps         44.8 ps            33
plan_b  TT     223.3 ps           255.4 ps         32.1 ps            33
plan_b  FF     190.2 ps           215.4 ps         25.1 ps            33
shift   SS     267.1 ps           311.9 ps         44.8 ps            33
shift   TT     209.2 ps           241.2 ps         32.1 ps            33
shift   FF     179.1 ps           204.2 ps         25.2 ps            33
======= ====== ================== ================ ================== =====

The slack of the sample paths against the 0 to 420 ps window shows how far a launch may stray from
it before a register fails:

======= ====== ============ ============ ======================================== =====
plan    corner setup slack  hold slack   launch that still meets, after smp_clk   run
======= ====== ============ ============ ======================================== =====
plan_a  SS     272.1 ps     80.2 ps      -80.2 to 692.1 ps                        33
plan_a  TT     347.2 ps     50.5 ps      -50.5 to 767.2 ps                        33
plan_a  FF     381.4 ps     33.9 ps      -33.9 to 801.4 ps                        33
plan_b  SS     585.8 ps     80.2 ps      -80.2 to 1,005.8 ps                      33
plan_b  TT     660.9 ps     50.5 ps      -50.5 to 1,080.9 ps                      33
plan_b  FF     695.1 ps     33.9 ps      -33.9 to 1,115.1 ps                      33
======= ====== ============ ============ ======================================== =====

Bus, stream and scan clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB, TS and scan port budgets count from the mean arrival of their clock at the block's
registers, not from the pin. The chip must therefore balance the AHB master's clock, the analyzer's
clock and the tester's strobe against a sink that lies this far behind the block's pin:

========= ============================== ========== ========== ========== =====
clock     registers                      SS         TT         FF         run
========= ============================== ========== ========== ========== =====
hclk      740, plan_a and plan_b         240.3 ps   192.2 ps   167.3 ps   33
ts_clk    117, plan_a and plan_b         171.3 ps   133.3 ps   113.4 ps   33
ck_scan   857 (hclk and ts_clk flops),   310.9 ps   242.2 ps   205.4 ps   33
          shift
========= ============================== ========== ========== ========== =====

The registers of each clock lie within 8 ps of each other at SS (run 32, clock report), so every
port register sees about the mean.

Port budgets
------------

The constraints drive every input with a BUFx4_ASAP7_75t_R and load every output with 10 fF, so the
chip's drivers must be at least that strong and its loads at most that large. Delays are in ps from
the clock named.

==================================== ============================ ============================ ===========================================
ports                                plan_a and plan_b            shift                        what the other side must do
==================================== ============================ ============================ ===========================================
smp_i, smp_q, smp_valid              in 420 / 0, smp_clk at pin   in 420 / 0, smp_clk at pin   launch on smp_clk, within the window above
ahb_hsel, ahb_haddr, ahb_htrans,     in 1,800 / 0, hclk           in 1,800 / 0, ck_scan        drive from its hclk edge, valid by 1,800
ahb_hwrite, ahb_hsize, ahb_hwdata,                                                             and held past the edge
ahb_hready, ahb_hresetn
ahb_hreadyout, ahb_hrdata, ahb_hresp out 2,000 / 0, hclk          out 2,000 / 0, ck_scan       capture with at most 2,000 of wire and
                                                                                               setup, and no hold beyond 0
ts_tready                            in 3,200 / 0, ts_clk         in 3,200 / 0, ck_scan        drive from its ts_clk edge
ts_tdata, ts_tid, ts_tlast,          out 3,200 / 0, ts_clk        out 3,200 / 0, ck_scan       capture with at most 3,200 of wire and
ts_tuser, ts_tvalid                                                                            setup
scan_in                              asynchronous, at most 941    in 4,000 / 0, ck_scan        tester drives from its ck_scan edge, valid
                                                                                               by 4,000 and held past the edge
                                     to the first flop, no hold
scan_out                             hold against ck_scan (0),    out 4,000 / 0, ck_scan       tester strobes from 6,000 after its ck_scan
                                     setup not timed                                           edge up to the next edge
core_rst_n, ts_rst_n                 asynchronous, at most 941    asynchronous, at most 941    see Resets
                                     to the synchronizers         to the synchronizers
scan_mode                            constant 0                   constant 1                   held by the chip's test control
scan_en                              constant 0                   in 7,000 / 3,000, ck_scan    change within 3 to 7 ns of a rising
                                                                                               ck_scan edge (Scan)
==================================== ============================ ============================ ===========================================

The AHB and TS ports keep their budgets in shift, where ck_scan clocks every domain, so a tester
that drives the functional ports in test meets the same numbers against ck_scan.

Resets
------

=============== ================== =========================================== ===========================================
reset           pin                inside the block                            the chip must
=============== ================== =========================================== ===========================================
core_rst_n      south, M5, x 89.96 asserts at once; releases through two-flop  assert it from power-up, with ck_a and ck_b
                                   synchronizers on raw ck_a and ck_b, then    running before it is released
                                   on ck_core two edges after a gate opens
ts_rst_n        east, M4, y 79.93  asserts at once; releases through a         assert it from power-up, with ts_clk running
                                   two-flop synchronizer on ts_clk             before it is released
ahb_hresetn     north, M7, x 50.64 used directly on hclk                       release it on an hclk edge, as an AHB input
=============== ================== =========================================== ===========================================

The asynchronous assertion at power-up matters. While ``core_rst_n`` is low both gates of the core
clock mux are closed, so ck_core gives no edge, and only the asynchronous clear brings the core reset
synchronizer out of its power-up state.

The three resets may be released in any order, and each can be asserted alone later. The four-state
reset run passes with the TS side released first and with the core released first, on the RTL and
on the routed netlist. What each reset alone does to the other domains is in the plan (Resets).
After the core reset the AHB registers are sent to the core again, so software need not write them
again.

Scan
----

Every flop on ck_core, hclk and ts_clk but the reset synchronizers is a scan flop, stitched by
location into chains that stay in one functional domain. With ``scan_mode`` high, ck_scan reaches
every chain through the core clock mux and through the test muxes at the hclk and ts_clk roots.

=============== ====== ======================================================
port            width  use
=============== ====== ======================================================
scan_mode       1      test mode, static
scan_en         1      shift (high) or capture (low), with scan_mode high
ck_scan         1      shift and capture clock, 10 ns
scan_in         64     chain inputs
scan_out        64     chain outputs
=============== ====== ======================================================

======== ================== ======== =============== =====
clock    chains (port bits)  count   flops a chain   run
======== ================== ======== =============== =====
ck_core  0 to 60            61       420 or 421      16
hclk     61, 62             2        370             16
ts_clk   63                 1        115             16
======== ================== ======== =============== =====

That is 26,501 scan flops. Chains are cut at 450 flops (the limit is 500), and no chain ends on the
first stage of a synchronizer. These 26 flops are not scanned:

=========================================================== ============= ============================================
flops                                                       clock         why
=========================================================== ============= ============================================
enable_a, settle_a[2:0], token_a and the two-flop           raw ck_a      mux control (9 flops); shifting them would
synchronizers u_plan_a and u_token_b_at_a                                 drive the core clock gates from scan data
enable_b, settle_b[2:0], token_b, u_plan_b, u_token_a_at_b  raw ck_b      as above, PLL B side (9 flops)
u_reset_a, u_reset_b, u_reset_core, u_ts_reset, two stages  ck_a, ck_b,   reset synchronizers with an asynchronous
each                                                        ck_core,      clear, which the kit's scan flop lacks
                                                            ts_clk        (8 flops)
=========================================================== ============= ============================================

``scan_en`` is constant 0 in plan_a and plan_b. In shift the sign-off times it to all 26,501 SE pins
against a window of 3 to 7 ns after a rising edge of ck_scan, counted like the other scan ports from
the mean arrival of ck_scan at the registers (Bus, stream and scan clocks), so the tester must change
it within that window, for example on the falling edge. Its tree reaches the SE pins up to 1.18 ns
after its pin at SS, with 1,620.8 ps of setup slack at SS and 3,015.1 ps of hold slack at FF (run
33), so the window has at least 1.6 ns to spare on either side. The scan shift run
shifts all 64 chains with ck_a and ck_b running and ``core_rst_n`` high.

The 44 spare scan flops (Spare cells below) are not on any chain. They sit on the ck_core tree with
D, SI and SE tied low.

Spare cells
-----------

The layout carries spare cells for a metal-only fix of the block's function, in 178 groups on a
20 um lattice, twice as dense over the demodulator and the FEC. Each group has its own TIELOx1 and
tie net (``spare_tie_NNNN``), and every spare input is on it. A free spare is found by its name,
``spare_KIND_NNNN``, and its unconnected output. A fix moves the inputs off the tie net and wires
the output, on metal alone. Spare gates are dont_touch. The spare scan flops are clock-tree sinks
on ck_core, so a fix that uses one needs no clock wiring, and one that puts it on a chain wires SE
to ``scan_en`` and SI into the chain.

======== ========== ============ ====== ====== ====== ==========
kind     cell       demodulator  FEC    other  total  area
======== ========== ============ ====== ====== ====== ==========
inv      INVx2      130          97     40     267    15.5 um2
buf      BUFx2      64           51     19     134    9.8 um2
nand2    NAND2x1    112          77     33     222    19.5 um2
nor2     NOR2x1     112          77     33     222    19.5 um2
aoi21    AOI21x1    41           36     12     89     10.4 um2
oai21    OAI21x1    41           36     12     89     10.4 um2
aoi22    AOI22x1    23           15     7      45     6.6 um2
oai22    OAI22x1    23           15     7      45     6.6 um2
ao22     AO22x1     46           31     12     89     11.6 um2
sdff     SDFHx1     24           13     7      44     16.0 um2
tielo    TIELOx1    88           64     26     178    7.8 um2
======== ========== ============ ====== ====== ====== ==========

The kit has no MUX2, so an AO22 with a spare inverter on its select stands in for one. The figures
are from run 32, where a group counts in the region whose registers lie within 20 um of it. The
demodulator is the sample input, channelizer and both demodulator units; the FEC is the FEC front,
deinterleaver and RS decoder.

Modes
-----

The three modes are timed on one layout and one clock tree. Capture is not a mode of its own: with
``scan_mode`` high and ``scan_en`` low every flop runs on ck_scan at 10 ns, and shift times both the
shift and the capture paths.

======= ========= ======= ============================ ============= =================================
mode    scan_mode scan_en PLL gate held closed          ck_core from  AHB and TS ports count from
======= ========= ======= ============================ ============= =================================
plan_a  0         0       gate B (u_gate_b ENA = 0)    ck_a          hclk, ts_clk
plan_b  0         0       gate A (u_gate_a ENA = 0)    ck_b          hclk, ts_clk
shift   1         free    none; scan_mode blocks both  ck_scan       ck_scan
======= ========= ======= ============================ ============= =================================

The exceptions of each mode, with their reasons, are in the plan (Constraints).

Plan switch
-----------

A plan change needs no reset, because both PLLs stay locked. Software switches plans as follows:

1. Write CTRL.PLAN (0 for plan A, 1 for plan B). The register is on hclk and answers at once.
2. Read STATUS until it answers OKAY with bit 1 (switch in progress) low and bit 0 equal to the new
   plan. A read that arrives while ck_core is stopped waits as long as the stop.
3. Every channel has restarted in the new plan with its CH_CFG and CH_RATE values. Where the channel
   map differs between plans, write CH_RATE and CH_CFG now. Each CH_CFG write restarts its channel
   once more.
4. Read LOCK and SYNC for the enabled channels before judging their packets.

During the switch ck_core, and with it smp_clk, stops low for at most four ck_b periods. A write that
reverses a switch still under way adds at most one handover, so however fast CTRL.PLAN moves, ck_core
stops for at most eight ck_b periods. The mux logic gives no high or low phase shorter than a half
period of the PLL in use (470.6 ps in plan A, RTL and zero-delay netlist). With the layout's delays the shortest phase of ck_core in plan A is
470.3 ps at SS and 470.6 ps at FF (run 32, ``make plan-switch-sdf``), because the mux's rise and
fall delays are matched and its cells and load are placed once, as a fixed group. A neighbour on smp_clk therefore pauses its samples with the block. Codewords complete at the switch are decoded and leave in order, and an open Annex B packet
is padded and flagged with ``ts_tuser``. The plan-switch run checks these bounds over ten switches
at random phase (tests/plan_switch/README.rst).
