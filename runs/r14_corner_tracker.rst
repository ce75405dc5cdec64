Corner tracker for carrier acquisition
======================================

Fault 3 of release 1.1 was that a clean Annex A 256-QAM channel 2 kHz off its bin centre never
acquired. Acquisition held the integral path and followed the offset only with the fixed step of
the quadrant detector, whose mean output at 256-QAM is weak. We now drive the frequency register in
acquisition with a second-order tracker on the turn of the outer diagonal points (plan, Corner
tracker), from symbol 1023, when the taps start. A return to acquisition keeps the frequency
register instead of clearing it on every unlocked symbol at an error power of 180 or more.

First form and why it changed
-----------------------------

The first form ran the tracker from symbol 255, with shifts of 2 (phase) and 10 (frequency), and held
the taps past symbol 1023 until eight near corners with a small frequency drift had settled it. Its
review gave rows T1 to T9. The form passed carrier_offset, acquisition, workload, plan_b, sync_faults
and the packet form of plan_b on the RTL, but failed plan_b_noise:

::

    FAIL channel 0: 21 of 385 deinterleaver symbols wrong
    FAIL channel 2: 301 of 385 deinterleaver symbols wrong
    FAIL channel 3: 17 of 385 deinterleaver symbols wrong

A trace of the model on that case found the cause. With the taps held, the corner turns of the
Annex B 256-QAM channels spread by 110,000 to 137,000 units rms (6 to 8 degrees), from 20 to 47
corners in the 770 held symbols. The tracker then ran the frequency register of channel 2, whose
offset is about 20 units, to +470, and settled it at +387. Once the taps started, the register
still moved by about 100 units either way, and the error power stayed between 155 and 180 instead
of falling under 150, so acquisition ended at symbol 2,343 instead of 906.

Each change below was tried on the RTL with the unit bench of the core and six runs of the top
bench (carrier_offset, the plan_b packet form, acquisition, plan_b_noise, workload, plan_b).

============================================== ==========================================================
form                                           result
============================================== ==========================================================
first form                                     plan_b_noise fails (channels 0, 2 and 3)
first form, taps not held past 1023            the same three channels fail
16 near corners, register frozen once settled  plan_b_noise fails: channel 0 settles at +249 and misses
                                               its first trailer
from 255, shifts 3 and 12, no settle test      plan_b_noise fails: channel 2 misses its first trailer
from 255, shifts 4 and 14, no settle test      plan_b and plan_b_noise fail (channel 0)
from 1023, shifts 2 and 10                     plan_b_noise fails: channel 1 misses its first trailer
from 1023, shifts 3 and 12                     all pass; this form was built
from 1023, shifts 2 and 11                     the six runs pass, but the core's unit case (2 kHz, 4,000
                                               symbols) does not lock, and Annex B 256-QAM is no better
============================================== ==========================================================

The form built was reviewed again from the plan (rows T10 to T14). Two findings stay open. The end
of acquisition is not tied to the tracker (T10), so a 64-QAM channel ends acquisition near symbol
200 at its whole offset and is pulled in only after its return. A hold on the end of acquisition
would lose plan B's first trailer, and in the model every 64-QAM and Annex A 256-QAM case at 2 kHz
locks without a retry. The frequency register kept on a return is not limited (T11), so a register
run far off by the decision-directed loop is mended only by the retry.

Bench runs
----------

============================== ======================= ======================= =========================
run and line                   release 1.1 (d4c82f0)   commit a08fe75          commit acde423
============================== ======================= ======================= =========================
carrier_offset, FAULT 3        FAIL: 0 of 45           FAIL: 0 of 45           PASS: 45 of 45, first at
                                                                               sample 293,539, 0 flagged
acquisition, FAULT 4 and 5     FAIL                    PASS                    PASS
plan_b_noise                   -                       PASS                    PASS
============================== ======================= ======================= =========================

On commit acde423 all twelve runs of the list pass, carrier_offset among them, and so does the unit
bench of the core (94 checks), whose converge case now turns channel 4 by 1.8 mrad a symbol.

Model runs
----------

The model of the whole receiver (``model/demod_study.py``, seeds 31 and 32, 8 channels, clean) on
the design before the tracker (release 1.1's acquisition) and on commit acde423. Cells give first lock
/ retries, in symbols after the restart.

=============================== ==================== ====================
case                            before               tracker
=============================== ==================== ====================
Annex A 256-QAM, 2 kHz          none / 1 (4 of 4)    2,920 to 4,288 / 0
Annex B 256-QAM, 2 kHz          none / 3 (4 of 4)    3 of 4 lock, 1 to 3
Annex C 256-QAM, 2 kHz          none / 1 (4 of 4)    2 of 4 lock (below)
64-QAM, A, B and C, 2 kHz       none / 1 to 4 (12)   2,449 to 4,528 / 0
Annex A 256-QAM, 1 kHz below    10,073 / 1           5,592 / 0
Annex A 64-QAM, 1.5 kHz below   11,138 / 1           2,797 / 0
nominal and level, 32 runs      1,592 to 2,469 / 0   1,592 to 3,106 / 0
plan_b and plan_b_noise         (seeds 12 and 32)    acquisition ends at
                                                     most 60 symbols later
=============================== ==================== ====================

The one run past 2,469 is a -6 dB channel (level:0.85, seed 32, channel 0) that ends acquisition 653
symbols later with the tracker. The two Annex C 256-QAM channels that lock are 2 kHz below; 2 kHz
above, neither locks within the run.

Sign-off
--------

Run 44 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on the layout that ``make final``
built in 5.5 minutes from the RTL of commit acde423. It ended ``SIGNOFF PASS`` with 28 checks passed
and wrote runs/signoff.csv; runs/r14_signoff_44_excerpt.txt has its verdict lines, mutants and
worst paths. Against run 41 (the layout of the repairs without the tracker):

=================================== =============== ===============
figure                              run 41          run 44
=================================== =============== ===============
setup plan_a / plan_b / shift, SS   +43.5 / +144.1  +33.2 / +168.9
                                    / +250.8 ps     / +276.0 ps
hold, worst at FF                   +9.5 ps         +4.5 ps (shift)
IR drop                             1.26%           1.25%
power, plan_a workload at TT        103.5 mW        103.9 mW
mutants, control draw               25 of 30, -     26 of 30, 16 of 20
list of runs on the RTL             106 s           148 s
=================================== =============== ===============

The 22 own checks passed after it. The plan-switch SDF check ran with a harness that also took an
A to B switch ended by the watchdog as a caught ``sdf_gate_b_late_open``. That change was taken out
again before it reached main, because the line it printed is the finished stop that the committed
harness expects::

    caught: sdf_gate_b_late_open: FAIL at 2405.477 ns (seed 1): switch 1 A->B: ck_core stopped 5848.1 ps, limit 5019.6 ps

Seed check
----------

``make seeds SEED_JOBS=6`` ran on the RTL of commit acde423 (run 45, 11 minutes), with the draw of
run 42. Plan A passed 14 of 20 runs as in run 42 and plan B 8 of 20 against 9. The workload's own case passes at
seeds 11, 21, 23 and 31. The RTL fails 22 channels, 7 on plan A and 15 on plan B, and the model's
own receiver fails 20 of them as well. Of the other two, seed 6 plan B channel 5 (Annex C 256-QAM at
-5.9 dB) has no receiver verdict as before, and seed 13 plan B channel 0 (Annex B 256-QAM at -4.3
dB), which passed on the RTL in run 42, now fails there, while the model's receiver gives 4 good
packets in a row against the 6 it needs::

    B_13 channel 0 (no receiver): RTL channel 0: packet 28 of plan_b (user 0, first bytes 47 01 00 14); reference 4 good packets in a row, 6 needed

Seed 10 plan B channel 6 (Annex B 256-QAM at +4.0 dB) passes on the RTL and fails in the model.

Not done
--------

- Annex B 256-QAM 1 or 2 kHz off and Annex C 256-QAM 2 kHz above do not acquire reliably; the
  conditions table states what is met.
- The seed draw has no static carrier offset, so the seed check does not exercise the tracker's
  pull-in.
- Only carrier_offset (Annex A 256-QAM) is a bench run; the other annexes and orders are model runs.
- The shifts were chosen from the eight forms above, on two seeds of the model.
