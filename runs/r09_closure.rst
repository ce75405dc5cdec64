Runs 15 to 17: forwarded sample clock, hold buffers and the closing sign-off
=============================================================================

Three findings from reading the first full pass changed the layout: the samples had no clock that
the chip could give the neighbour (I1), most hold buffers came from a margin rather than a miss (I2),
and the picture showed only the supply stripes (I3). Runs 15 and 16 are the layouts that followed,
and run 17 is the whole sign-off of run 16, made by ``make signoff`` from a fresh clone.

Forwarded sample clock (I1)
---------------------------

The RTL gained the output ``smp_clk``, assigned from ck_core (commit c7b1215). Synthesis names the
whole ck_core net after the port, and the port buffer that placement inserts hangs on the tree's root
after clock tree synthesis. The tree stage now moves that buffer's input to the leaf net that clocks
the ``smp_valid`` register, so the neighbour's clock leaves the tree beside the sample registers.
The samples count 0 to 420 ps from smp_clk, a generated clock on its port.

From the tree stage of run 15 (reports/5_cts_smp_clk.rpt, SS, plan_a)::

   402.79  402.79   clock network delay (propagated)
   420.00  822.79 ^ input external delay
 ...
   1.24 1243.30 ^ u_sample_in.sample_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         332.45   slack (MET)

smp_clk reaches its pin about 43 ps after the mean arrival at the registers at SS (26 ps at FF), so
the sample paths lose that much setup and gain it in hold. Both equivalence proofs pass with the new
port, and the sign-off's timing checks pass in every mode (run 17). The placement check in CI first
failed on the port as an unconstrained endpoint; it now knows a forwarded clock's port.

Hold buffers (I2)
-----------------

Run 13 had 10,761 hold buffers among 145,302 cells. We measured shift hold at FF on its layout
(build of commit 09dad40), endpoint by endpoint, at three stages:

================================= ====== ====== ======= ======== ======== ========
scan-input endpoints, slack       < 0    0-10   10-15   15-20    20-30    all < 30
================================= ====== ====== ======= ======== ======== ========
before shift repair (placement)   4      6      338     1,899    18,464   20,711
================================= ====== ====== ======= ======== ======== ========

Of the 19,964 SI endpoints below 30 ps, about 13,300 were launched from another leaf than the one
that clocks them, and those sat 1.8 ps lower on average (24.0 against 25.7 ps). At the 25 ps margin the repair therefore buffered about
ten thousand links that met hold by 10 to 25 ps, and routing then took a median of 0.3 ps from them
(2.2 ps at the 90th percentile, 4.6 ps at the 99th, 20.1 ps at most, over 10,382 endpoints found at
both stages). A 10 ps margin at the tree covers 99% of that loss, and the ECO stage, which repairs
shift hold on the extracted routed database with 5 ps, takes the rest. Reordering the chains by
leaf was not needed: with the 10 ps margin only ten links are repaired at the tree.

=================================== ================== ================== ==================
figure                              run 13             run 15             run 16
=================================== ================== ================== ==================
hold buffers                        10,761             1,849              1,810
standard cells                      145,302            135,057            134,989
standard-cell area                  21,400 um2         20,642 um2         20,593 um2
core side, utilization              299.43 um, 56.2%   299.16 um, 55.4%   297.81 um, 55.8%
ECO cells in shift                  97                 591                848
setup plan_a, SS, flow extraction   +16.5 ps           +11.8 ps           +23.2 ps
=================================== ================== ================== ==================

The outline is derived again at 56% with the recovered area: the floorplan now adds 5.5% to the
netlist's cells and scan twins for taps, repair, hold buffers and the tree (5.4% in run 15), which
gives a 297.81 um core and a 302.13 um die, 91,283 um2 against the locked 92,600.

Layout picture (I3)
-------------------

The picture is drawn in openroad's offscreen GUI with the supply nets hidden, in three layers
(placement, tree leaves, tree trunk) that ImageMagick colours and combines, 800 px wide
(doc/layout.png, run 16).

Closing sign-off (run 17)
-------------------------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 123e7e3 with
build/ linked to an empty cache folder. The flow rebuilt the layout of run 16 exactly (the DEF is
byte for byte the same) in about 8 minutes, and the sign-off took 93 minutes with seven jobs. It
wrote runs/signoff.csv; runs/r09_signoff_excerpt.txt holds its verdict lines.

The verdict is SIGNOFF OPEN with 27 checks passed: every check of timing, layout, power and function
passed except the mutant bars, which stand in signoff/pending. 23 of 30 mutants were caught over all
modules (26 needed) and 13 of 20 in control logic (14 needed; the bar was met in run 12 with 14).

================================= ======================= =======================
figure                            run 12 (layout 11)      run 17 (layout 16)
================================= ======================= =======================
setup plan_a / plan_b / shift, SS +29.2 / +193.3 / +524.7 +33.0 / +166.7 / +538.5
hold, worst mode, FF              -0.4 ps (shift)         +10.5 ps (all modes)
power, plan_a workload, TT        104.6 mW                103.0 mW
leakage                           -                       1.55 mW
static drop VDD / VSS             1.10% / 1.26%           1.10% / 1.26%
die area                          92,264 um2              91,283 um2 (goal 92,600)
standard-cell area                21,440 um2              20,593 um2
signal wire                       910 mm                  905 mm
coverage, lines / branches        96.6% / 93.3%           96.6% / 93.3%
mutants, all / control            22 of 30 / 14 of 20     23 of 30 / 13 of 20
================================= ======================= =======================

With 8,951 fewer hold buffers the workload's power fell by 1.6 mW. The two layouts differ in more
than the buffers (outline, placement, tree), so the buffers' own share was not separated.

The project's own checks ran after the sign-off in the same ``make signoff`` (the whole command took
156 minutes) and passed, each with its fault run, except the annotated plan-switch run, which stands
open in signoff/pending:

================================ ======================================================================
check                            result (run 17)
================================ ======================================================================
floorplan, clock report, cells   311 checks; insertion and skew within limits in both plans; SLVT 6.1%
plan switch, RTL and netlist     shortest phase 470.6 ps, longest A to B stop 4,346.8 ps (limit 5,019.6)
plan switch with SDF, SS / FF    stops 4,590.9 / 4,335.0 ps; low phase 463.4 / 467.4 ps, open
scan shift                       64 chains, 26,501 flops, longest 421, 1,813 repeaters, 25,083 bits
four-state reset                 RTL and netlist, both release orders, no control output unknown
hand-off views                   LEF 288 pins against the GDS; Liberty 354 arcs a corner within 2 ps
                                 of flat timing (largest 1.73 ps); integrator SDCs within 0.001 ps of
                                 the project's over 60 clock and 2,776 port slacks
channel counts                   6 and 10 channels, both plans, every listed packet matched
================================ ======================================================================

The annotated run holds ck_scan low, as the functional modes do; with ck_scan running, the low phase
was 457.3 ps at SS and 463.7 ps at FF on the layout of run 13. The rest of the shortfall is the
rise and fall difference of the PLL A root buffer, gate A and the AO222 mux. At SS every buffer of
the library falls as slow as it rises or slower (by up to 25 ps at the tables' mid points), so a
change of buffer alone does not bring the path within the 0.6 ps that the bound leaves under ck_a's
half period; a mux built from cells whose rising and falling edges pass the same stages would be the
next attempt, and that is an RTL change.

The testbench changed after run 17 (commit ea61732). On the layout of run 16 its runs pass in the
sign-off's bench and netlist simulations (``--only bench``, ``--only gatesim``: 14 of 14 items
each), and the mutant run catches 25 of 30 and 13 of 20 in control logic. Simulating each survivor
against the clean design showed that the timing loop's middle sample (92), the trellis's level reset
(94) and the demodulator's pending flag (109) are rewritten before they are read in every state the
runs reach, and that the round-robin offset (95) changes only the order of service, which the
specification leaves free.

