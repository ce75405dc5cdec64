Runs 9 to 12: first full pass to GDS
====================================

The flow now goes past the router: hold repair in plan_b and shift on the tree that plan_a built,
extraction of the routed database, a scripted ECO stage, decap and filler fill, and the GDS merge
(``make final``). The whole flow from synthesis to GDS takes 9 to 12 minutes on 6 to 8 threads.

Clock path
----------

The first tree of this pass had 347 ps of ck_core insertion at SS in plan_a, against 350. The timer's
clock path showed two cell levels of the mux (an RVT ICGx1 and the AO222), then six levels of LVT
buffers of 30 to 37 ps each. The PLL gates, the mux cells and the tree's buffers now take the SLVT
flavour of the same drive. The tree's nets keep the default routing rule, because the router's
tapers of the wide rule left M4 pieces of 40 nm (the deck's M4.W.5 wants 44 nm) at the PLL pins.

Shift constraints
-----------------

Hold repair in shift first read a setup slack of -3,560 ps. The port budgets of the AHB and TS ports
counted from hclk and ts_clk, which reach no register in shift, so the timer paired ck_scan edges
with edges of unrelated periods, and the PLL-side crossings had no bounds in that mode. The ports now
count from ck_scan in shift, and the crossings of the mux control keep their bounds in every mode.
Setup in shift after hold repair is +505 ps.

First whole sign-off (run 10)
-----------------------------

Run 10 started on the layout of run 9 while the testbench was still being extended, so its bench,
coverage and mutant items describe an unfinished bench. A check target also rebuilt the DEF under it
20 minutes in (the RTL had changed), so its layout figures are not kept. It showed these classes of
miss, each mended for run 11:

======================= ============================================== ======================================
check                   miss                                           fix
======================= ============================================== ======================================
structure               ahb_haddr[1:0] and ahb_htrans[0] unread        listed, as the interface ignores them
crossings               15,432 crossings without an entry              synchronizers, resets, held data and
                                                                       the scan outputs listed
electrical              48 ports meet logic with no buffer             buffer_ports before repair
slack, hold             -1.4 ps at FF (ahb_hwdata), -10.2 ps in shift  hold margins 10 ps, and 25 ps in shift
                        (scan_in[42] to a scan input)
power, ir               workload fails on the netlist: the bench       the bench no longer judges scan_out
                        judged scan_out, which a stitched netlist
                        drives
drc                     M4.W.5 at the PLL pins                         no wide rule on clock nets
======================= ============================================== ======================================

The DRC windows also held GCUT.AUX.1 markers ("GCUT layer may not exist without the layer GATE") in
straight vertical lines at one x per window, for example at x = 165.780 um in five rows that hold
different cells. A clip of the full GDS around that place, run through the same deck, put the same
kind of marker only on the clip's own edges, so we take these as cut cells at window edges. Run 11
shows whether they remain.

Layout of run 11
----------------

================================================ ============== ==============
figure                                           run 11         limit
================================================ ============== ==============
standard cells (no taps, fill or macros)         145,739        -
standard-cell area                               21,440 um2     -
hold buffers                                     11,042         -
utilization (cells, taps, macros over the core)  56.2%          56% +-2
SLVT share of cells                              4.6%           35%
ck_core insertion, plan_a / plan_b (SS)          290.8 / 292.1  350 ps
ck_core skew at the registers                    19.0 ps        80 ps
SRAM clock pins, skew among them                 10.4 ps        -
SRAM clock slew at TT                            17.3 to 20.1   60 ps
setup, plan_a, SS, own extraction                +20.6 ps       0
hold, plan_a, FF, own extraction                 +9.6 ps        0
router violations                                0              0
scan chains, longest                             421            500
================================================ ============== ==============

The clock figures come from ``make clock-report`` on the routed database with the flow's own SPEF, the
cell figures from ``make check-cells``. The 25 ps hold margin in shift added about 9,700 buffers on
scan links, most of them where the link already met hold by a few ps. A repair of shift hold from the
sign-off's own parasitics in the ECO stage would need far fewer.

Own runs on the layout of run 11
--------------------------------

============================ =================================================================
run                          result
============================ =================================================================
scan-shift                   PASS: 64 chains, 26,501 flops, longest 421, 10,504 buffers on the
                             links, 25,083 bits compared
reset-x                      PASS on RTL and the routed netlist, both release orders
plan-switch-netlist          PASS on the routed netlist: shortest phase 470.6 ps, longest A to B
                             stop 4,346.8 ps (limit 5,019.6), ten core resets in plan B
check-floorplan              311 checks, 0 failed, on the routed database
============================ =================================================================

The reset run found two faults in the TS FIFO on the way: the port's ts_tid, ts_tlast and ts_tuser
had no reset, and the core side could take a stale echo before the TS side had seen core_down,
because ck_core runs for only two edges of its reset. The plan-switch run found that a core_rst_n
pulse ending before the next ck_b edge released the core reset one ck_core edge after the gate
reopened, not two. All three are mended in the RTL, and the runs above are on the mended RTL.

Whole sign-off (run 12) and the mended flow (runs 13 and 14)
------------------------------------------------------------

Run 12 is the whole ``signoff run`` on the layout of run 11, in plan_a, plan_b and shift at SS, TT
and FF. It took 2 hours 25 minutes with four jobs, most of it in the netlist simulations and the
DRC windows (the verdict, SIGNOFF FAIL with 25 checks passed, is excerpted in
runs/r08_signoff_excerpt.txt). Every check passed except these:

======================= ====================================================== ======================
check                   miss                                                   after
======================= ====================================================== ======================
electrical              33 SE pins at 426 ps against 320 ps, on scan_en nets   none (run 14)
                        rebuffered after the last slew repair
slack                   hold in shift at FF: -0.4 ps, scan_in[19] to a scan    +17.6 ps worst hold
                        input, one endpoint                                    (run 14)
mutants                 22 of 30 caught (26 needed); control 14 of 20 (met)    open
record                  runs/signoff.csv not written yet                       open
======================= ====================================================== ======================

The ECO stage now repairs slew and load as well, with the case analysis of scan_en and scan_mode
lifted, and repairs plan_a and then shift, each on a fresh extraction, with a hold margin of 5 ps.
On the layout of run 13 it resized or added 4 cells in plan_a and 97 in shift. The sign-off's
electrical, slack and routing checks pass on that layout (run 14): setup +24.7 ps in plan_a and
+145.0 ps in plan_b at SS, worst hold +17.6 ps at FF, 909 mm of signal wire.

============================== ================== ==================
figure                         run 12             run 14
============================== ================== ==================
setup, plan_a, SS              +29.2 ps           +24.7 ps
setup, plan_b, SS              +193.3 ps          +145.0 ps
setup, shift, SS               +524.7 ps          +481.9 ps
hold, worst mode, FF           -0.4 ps (shift)    +17.6 ps (shift)
static drop, VDD / VSS         1.10% / 1.26%      not run
DRC markers beyond stock       0 (193 windows)    not run
============================== ================== ==================

A separate run of the bench and the netlist simulations with the testbench of commit 9c2ece3, whose
resets fall at time zero, passed too (14 of 14 each). Not run on the layout of run 13: the DRC, LVS,
IR and the rest of the whole sign-off.
