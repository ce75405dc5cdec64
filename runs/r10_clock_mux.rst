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
16      AO222x2                           477.7 ps     463.4 ps     473.7 ps     467.4 ps
18      NOR3x2 A, NOR2x2 A                469.5 ps     471.7 ps     471.6 ps     469.6 ps
19      NOR3x1 A, NOR2x1p5 A in the RTL,  -            -            -            -
        resized to x2 by the tree stage
20      NOR3x1 A, NOR2x1p5 A, kept        470.3 ps     470.9 ps     471.2 ps     470.0 ps
======= ================================= ============ ============ ============ ============

Run 18 overshot: the NOR levels rise slower than they fall at SS and the reverse at FF. Run 19 was
judged in the timer alone (-0.7 ps at SS, +1.1 ps at FF, fall minus rise at the mux output) and not
simulated. It showed that the tree stage resizes the mux cells, so that stage now marks them
dont_touch (commit 0b84ea6). Run 20 passes both corners. The timer's figures for it are -0.23 ps
(SS late) and +0.57 ps (FF early), within 0.07 ps of the simulated ones. At FF the low phase meets
the bound with nothing to spare. The 470 ps of the requirements allows no more than that, and the
layouts of runs 18 to 20 moved the figures by up to 0.4 ps from one placement to the next, so any
change near the mux must be checked with ``make plan-switch-sdf`` again.

Run 20 was built twice, with 12 and 8 threads, and the DEF was the same. Its other figures:

=================================== ================== ==================
figure                              run 16             run 20
=================================== ================== ==================
standard cells                      134,989            135,065
standard-cell area                  20,593 um2         20,591 um2
hold buffers                        1,810              1,518
ck_core insertion, SS, plan_a       299.7 ps           305.3 ps
ck_core to the mux output, SS       100.4 ps           101.5 ps
setup plan_a, SS, flow extraction   +23.2 ps           +13.9 ps after the ECO
=================================== ================== ==================

The mux output lies 1 ps later than with the AO222, because the NOR3 and NOR2 are two levels, as the
AO222 is internally.

Closing sign-off (run 21)
-------------------------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 9c1e9ee with
build/ linked to an empty cache folder. The flow rebuilt the layout of run 20 (the DEF is byte for
byte the same), and the sign-off took 69 minutes. It ended SIGNOFF OPEN with 27 checks passed and
the mutant bar of the draw over all modules open (25 of 30, 26 needed; the control draw passed with
15 of 20). runs/r10_signoff_excerpt.txt holds the verdict lines, and runs/signoff.csv its figures.

=================================== ================== ==================
figure                              run 17             run 21
=================================== ================== ==================
setup at SS, plan_a / plan_b /      +33.0 / +166.7 /   +32.2 / +147.6 /
shift                               +538.5 ps          +514.7 ps
hold at FF, every mode              +10.5 ps           +12.1 ps
static drop VDD / VSS               1.10% / 1.26%      1.11% / 1.26%
power, plan_a workload at TT        103.0 mW           103.3 mW
lines / branches covered            96.6% / 93.3%      96.6% / 93.3%
mutants, all / control              23 / 13            25 / 15
synthesized cells                   125,297            126,216
=================================== ================== ==================

The project's own checks followed in the same ``make signoff`` (128 minutes in all, sign-off and
checks). Every one passed with its fault run, among them the clock report (ck_core insertion 305.3
ps, skew 19.2 ps at SS), the plan-switch runs on the RTL, the zero-delay netlist and with SDF delays
(470.3 ps at SS, 470.0 ps at FF), the scan shift, the four-state reset and the hand-off views,
except the channel-count runs. These stopped at compilation, because their file list named only the
kit's AO, INVBUF and SEQ models and the mux's NOR cells are in the SIMPLE file, as did the clock
control unit test. With both lists mended (commit fdd9f2d), ``channels-6``, ``channels-10`` and
``channels-fault`` passed on the build folder of run 21. runs/r10_clock_report.txt holds the
clock report.
