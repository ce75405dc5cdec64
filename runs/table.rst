Runs
====

One row per run that decided something. Slack is setup at the slow corner in plan_a / plan_b, with
ideal clocks before the clock tree, and from the flow's own extraction once routed. Area is standard-cell area without taps; the macros add
28,738 um2. A dash means the stage did not produce the figure.

=== =============================== ============== =============== ============ ====== ======== ==== ============ =======================
run stage reached                   WNS (ps)       TNS (ps)        hold (ps)    ovfl   DRC      util cell area    record
=== =============================== ============== =============== ============ ====== ======== ==== ============ =======================
1   synthesis, units incomplete     -              -               -            -      -        -    17,700       r01_first_synthesis
2   global placement, side 295.11   -313 (AHB)     -19,364         -            -      -        50%  18,847       r02_first_placement
3   placement with repair           -4,261         -264,285        -            -      -        -    -            r03_scan_ports
4   placement with repair, side     +38.6 / +99.6  0 / 0           -            -      -        55%  18,018       r04_placed_timing
    292.14
5   clock tree and global route     -0.9 / -       -0.9            +5.4         12     -        -    -            r05_first_clock_tree
    trial on run 4
6   placement with repair, side     +38.3 / +96.7  0 / 0           -            -      -        55%  19,652       r06_final_rtl_placement
    298.89
7   detailed route, first pass      +19.3 / -      0               +5.4         0      3        -    -            r07_first_route
8   detailed route, banks 0.54 um   +26.8 / -      0               +7.6         0      0        -    -            r07_first_route
    apart
9   GDS, first full pass            +26.6 / -      0               +0.6         0      0        -    -            r08_first_full_pass
10  whole sign-off of run 9         -              -               -1.4 (FF)    -      -        -    -            r08_first_full_pass
11  GDS, flow mended after run 10   +20.6 / -      0               +9.6         0      0        56%  21,440       r08_first_full_pass
12  whole sign-off of run 11        +29.2 / +193.3 0               -0.4 (shift) -      0        56%  21,440       r08_first_full_pass
13  GDS, ECO of slew and shift      +16.5 / -      0               +6.5         0      0        -    -            r08_first_full_pass
14  sign-off timing of run 13       +24.7 / +145.0 0               +17.6        -      -        -    -            r08_first_full_pass
15  GDS, forwarded smp_clk, shift    +11.8 / -      0               +6.8         0      0        55%  20,642       r09_closure
    hold margin 10 ps
16  GDS, outline derived again at   +23.2 / -      0               +8.8         0      0        56%  20,593       r09_closure
    56%
17  whole sign-off of run 16, make  +33.0 / +166.7 0               +10.5 (FF)   -      0        56%  20,593       r09_closure
    signoff from a fresh clone
18  GDS, NOR3x2 and NOR2x2 clock    +6.1 / -       0               +11.2        0      0        56%  -            r10_clock_mux
    mux
19  GDS, NOR3x1 and NOR2x1p5 in     +27.3 / -      0               +7.5         0      0        56%  -            r10_clock_mux
    the RTL, resized by the tree
20  GDS, NOR mux kept at its drive  +13.9 / -      0               +10.1        0      0        56%  20,591       r10_clock_mux
21  whole sign-off of run 20, make  +32.2 / +147.6 0               +12.1 (FF)   -      0        56%  20,591       r10_clock_mux
    signoff from a fresh clone
22  bench, gatesim and mutants of   -              -               -            -      -        -    -            r11_release_1_1
    run 20, packet form of plan_b
23  GDS with spare cells            -              -               -            -      -        56%  -            r11_release_1_1
24  sign-off timing of run 20 with  -              -               -            -      -        56%  20,591       r11_release_1_1
    scan_en free in shift
25  GDS, fixed clock control group  -              -               -            -      -        56%  -            r11_release_1_1
26  GDS, spares, group and scan_en  -              -               -            -      -        56%  -            r11_release_1_1
    together
27  whole sign-off of run 26,       -              -               -            -      -        56%  -            r11_release_1_1
    stopped: lock, LVS wells
28  GDS, filler keep-out, scan_en   -              -               -            -      -        56%  -            r11_release_1_1
    from the mean arrival
29  whole sign-off of run 28, cut   -              -               -            -      -        56%  -            r11_release_1_1
    off: parasitics, port buffers
30  GDS, case lifted before the     -              -               -            -      0        56%  -            r11_release_1_1
    estimate, shift setup -44
32  GDS of commit 7214de1 from      +16.5 / -      0               +3.2         0      0        56%  -            r11_release_1_1
    synthesis
33  sign-off parasitics,            +23.3 / +181.4 0               +8.8 (FF)    -      -        56%  -            r11_release_1_1
    electrical, slack of run 32
34  whole sign-off of run 32 with   +23.3 / +181.4 0               +8.8 (FF)    -      0        56%  20,713       r11_release_1_1
    --record: crossings, gatesim
    and time-outs
35  make signoff --release from a   +23.3 / +181.4 0               +8.8 (FF)    -      0        56%  20,713       r11_release_1_1
    fresh clone of f09189f: 28
    passed, record failed
36  sign-off crossings of run 32    -              -               -            -      -        -    -            r11_release_1_1
    with the shift entry
37  sign-off record of the five     -              -               -            -      -        -    -            r11_release_1_1
    figures run 34 lacked, cut off
38  sign-off record of the five     -              -               -            -      -        -    -            r11_release_1_1
    figures, passed
39  make signoff --release from a   +23.3 / +181.4 0               +8.8 (FF)    -      0        56%  20,713       r11_release_1_1
    fresh clone of bb5cdb1:
    SIGNOFF PASS, release 1.1
40  seed check, 20 seeds a plan     -              -               -            -      -        -    -            r12_seed_check
    and W 11, 21, 23, 31 (RTL)
41  whole sign-off of the repaired  +43.5 / +144.1 0               +9.5 (FF)    -      0        56%  21,016       r13_repairs
    RTL (commit 00d8724): mutants
    25 of 30, record moved
42  seed check of the repaired      -              -               -            -      -        -    -            r13_repairs
    RTL, 20 seeds a plan and W
43  own checks of run 41's layout:  -              -               -            -      -        56%  -            r13_repairs
    21 of 22, plan-switch SDF
    fault run not matched
44  whole sign-off with --record    +33.2 / +168.9 0 / 0           +4.5 (shift) -      0        56%  21,221       r14_corner_tracker
    of the corner tracker's
    layout (commit acde423): PASS
45  seed check of the tracker's     -              -               -            -      -        -    -            r14_corner_tracker
    RTL: A 14 of 20, B 8 of 20
46  whole sign-off of the           +23.5 / +154.5 0 / 0           +0.3 (shift) -      -        -    -            r15_acquisition
    acquisition and AHB repairs
    (commit c3822b8): stopped
    after design FAIL (13 runs)
    and electrical FAIL (port
    buffer)
47  whole sign-off with --record    +30.2 / +154.5 0 / 0           +3.7 (shift) -      0        56%  21,287       r15_acquisition
    of the port-buffer fix
    (commit 501a269): PASS; 21 of
    22 own checks, plan-switch
    SDF fault run missed
=== =============================== ============== =============== ============ ====== ======== ==== ============ =======================
