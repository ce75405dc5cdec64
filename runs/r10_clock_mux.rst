Runs 18 to 21: a core clock mux that keeps ck_a's duty cycle
==============================================================

The closing sign-off of run 17 passed every timing and layout check, but the plan-switch run with
the layout's delays did not. The requirements ask for no mux output phase under 470 ps, and ck_a's
half period is 470.6 ps, so the whole path from the ck_a pin to the mux output may lose at most
0.6 ps of duty cycle. With the AO222 mux the low phase of ck_core in plan A was 463.4 ps at SS and
467.4 ps at FF in every cycle, switches or not.

Cause
-----

The timer, with the slow libraries alone and then the fast ones alone, gave the rise and fall
arrivals along run 16's clock path. The rise-to-fall difference grows stage by stage:

=========================== ========== ========== ========== ==========
pin                         SS late    SS early   FF late    FF early
=========================== ========== ========== ========== ==========
gate A clock input          +1.0 ps    +1.0 ps    +1.1 ps    +1.0 ps
gate A output               +1.3 ps    +1.5 ps    +1.4 ps    +1.3 ps
AO222 output                +13.9 ps   +4.5 ps    +7.1 ps    +1.9 ps
simulated at the AO222      +7.2 ps               +3.2 ps
=========================== ========== ========== ========== ==========

A positive figure is a fall that arrives later than the rise, which shortens the low phase. The
AO222 makes nearly all of it: its falling output is driven through the three series PMOS of the
inner AOI222, its rising output through two series NMOS. Its delay from A1 also depends on the
levels of the other inputs, which is why the timer's late and early figures lie so far apart.
Holding ck_scan low (the first attempt, in the bench) took back 6 ps at SS and 4 ps at FF.

Fix
---

The mux is now a NOR3 of the two gated clocks and ``scan_mode``, then a NOR2 of that with ck_scan
inverted under ``scan_mode`` (commit 55c7e14, same logic function). A PLL edge passes one single
transistor and one series stack in each direction, so the two levels nearly cancel. The sizes and
pin order were picked with the timer on the routed database by swapping the two cells over the
candidate drives and pins, one corner a session, and reading the same arrivals.

Runs
----

======= ================================= ============ ============ ============ ============
run     mux cells                         SS high      SS low       FF high      FF low
======= ================================= ============ ============ ============ ============
16      AO222x2                           478.3 ps     463.4 ps     474.3 ps     467.4 ps
18      NOR3x2 A, NOR2x2 A                469.5 ps     471.7 ps     471.6 ps     469.6 ps
19      NOR3x1 A, NOR2x1p5 A in the RTL,  timer only: -0.7 ps (SS), +1.1 ps (FF)
        resized to x2 by the tree stage
20      NOR3x1 A, NOR2x1p5 A, kept        470.3 ps     470.9 ps     471.2 ps     470.0 ps
======= ================================= ============ ============ ============ ============

Run 18 overshot: the NOR levels rise slower than they fall at SS and the reverse at FF. Run 19 showed
that clock tree synthesis and the hold repair resize the mux cells, so the tree stage now marks them
dont_touch (commit 0b84ea6). Run 20 passes both corners. The timer's figures for it are -0.23 ps
(SS late) and +0.57 ps (FF early), within 0.07 ps of the simulated ones. At FF the low phase meets
the bound with nothing to spare. The 470 ps of the requirements allows no more than that, and the
layouts of runs 18 to 20 moved the figures by up to 0.4 ps from one placement to the next, so any
change near the mux must be checked with ``make plan-switch-sdf`` again.

Run 20 was built twice, with 12 and 8 threads (build folders qfe11 and qfe12), and the DEF was the
same. Its other figures:

=================================== ================== ==================
figure                              run 16             run 20
=================================== ================== ==================
standard cells                      134,989            135,065
standard-cell area                  20,593 um2         20,591 um2
hold buffers                        1,810              1,518
ck_core insertion, SS, plan_a       299.7 ps           305.3 ps
ck_core to the mux output, SS       100.4 ps           101.5 ps
setup plan_a, SS, flow extraction   +23.2 ps           +24.4 ps
=================================== ================== ==================

The mux output lies 1 ps later than with the AO222, because the NOR3 and NOR2 are two levels, as the
AO222 is internally.
