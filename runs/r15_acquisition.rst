Acquisition 1 to 2 kHz off, and the AHB access fields
=====================================================

Two faults of the head after run 44 are repaired here, and a third is not. A 256-QAM channel 1 to
2 kHz off its bin centre often locked only after a retry, or not within two attempts. A core-side
transfer in the hclk edge after an AHB reset could change the fields of an access that the core
could still take. A 256-QAM channel 6 dB below the nominal level between two neighbours 6 dB above
it still never locks (last section).

Acquisition
-----------

In acquisition the quadrant detector moved the phase by its fixed step of 4,096 every symbol, and
at 256-QAM its output is mostly noise. The corner tracker of run 44 pulled the frequency register
in, but the phase random-walked around the carrier, the error power sat between 150 and 190, and
a dip under 150 ended acquisition without a carrier that the decision-directed loop could hold.
While the carrier was still off, the taps released at symbol 1023 were spoiled as well, and
sign-error LMS did not recover them: in the trace of a failing Annex B channel the frequency
register reached the offset within 20 units by symbol 4,000, and the error power stayed at 155 to
190 for the 4,000 symbols after it.

We tried each change below on the model, eight channels on bins four apart at 2, 1.75, 1.5 and 1 kHz
below and above their bin centres (``demod_study.py offsets:ORDER:ANNEX --packets 20``, seeds 1 to
4). Cells count the 256-QAM channels that lock within their first attempt, of 32 per annex; every
64-QAM channel did so in every form.

================================================================= ======= ======= =======
form                                                              Annex A Annex B Annex C
================================================================= ======= ======= =======
head of run 44 (tracker on the frequency only, from 1023)         22      13      18
tracker holds the phase too, from 1023, phase step up to 32,767   30      15      22
the same from symbol 255                                          32      29      29
from 255, frequency shift 11                                      32      30      31
from 255, remainder taken at most 24,576 a symbol, shift 12       32      30      31
the same, shift 11                                                32      31      32
and acquisition ends only from symbol 255                         32      31      32
and frequency shift 13 once the taps run                          32      31      32
and a midway restart at 4,096 symbols, frequency kept             32      32      32
the same at 3,072 symbols (built)                                 32      32      32
corners only at 15,15 (328^2), shift 12                           22      13      15
================================================================= ======= ======= =======

The last miss of the row before the midway restart was an Annex B channel whose frequency register
had settled on the offset while its taps, spoiled during the pull-in, held the error power at 155
to 190 until the retry. The midway restart starts the loops and taps again on a carrier whose
frequency is already followed. The built form was then run on 480 channels (plan, Demodulator core
table): 479 lock within their first attempt, and one Annex C 256-QAM channel at -6 dB, 2 kHz below,
needs its retry. The review of the plan text from the requirements gave rows U1 to U8. U1 raised
the tracker's frequency bound from +/-4,096 to +/-6,144, so that a 64-QAM channel acquired 2 kHz off
and stepped by 2 kHz once locked can lock again after a return at 5.057 MBd. U5 (a), U7 and U8 stay
open.

The core's unit bench is bit-exact with the model (94 checks) and fails on the head's RTL with the
new vectors. The carrier_offset run of the bench now plays eight Annex A channels 1 to 2 kHz off on
plan A and then eight Annex B and C channels on plan B, and holds each channel to LOCK before its
retry would come:

=========================================== ============================== ==============================
FAULT 3 line                                head of run 44 (a99f382)       this layout
=========================================== ============================== ==============================
plan A, first lock                          FAIL: c4 LOCK at sample        PASS: latest LOCK at sample
                                            442,127, due by 301,790        76,532
plan A, packets                             FAIL: c4 0 of 50               PASS: 50 of 50 (35 of 35 at
                                                                           64-QAM)
plan B, first lock                          FAIL: c3 no LOCK, c4 and c5    PASS: latest LOCK at sample
                                            at 416,541 and 417,704, due    204,780, due by 293,544
                                            by 298,358 and 293,544
plan B, packets                             FAIL: c4 0 of 50               PASS
=========================================== ============================== ==============================

The model gives the same channels as failing on the head (``demod_study.py bench:carrier_offset``).

AHB access fields
-----------------

The slave loaded access_address and access_write at the address phase and the write data, bank and
word only when it raised access_request. After an AHB reset cut a counter write one edge after its
request rose, the next core-side address phase changed the address 4 ns after the fall of the
request, while the core can take the cut request for 941 ps and three ck_core cycles after that fall
(4,706 ps on plan B). All fields are now loaded together in the edge that raises the request, which
after a reset waits for the link handshake, at least 24 ns. The AHB unit bench now fails on any
field change while the request is high or within 4,706 ps of its fall:

::

    head:  FAULT 6b core access right behind a counter write cut by an AHB reset, plan B: FAIL, 2 field
           changes inside 4706 ps of a request fall or while it was high, request raised again 24000 ps
           after the cut
    now:   FAULT 6b ... plan B: PASS, 0 field changes ...

Sign-off
--------

Run 46 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on the layout of commit c3822b8.
It was stopped after two items had failed:

::

    FAIL  design       13 of 14 items passed, 114 s
            fail bench/runs: 13 runs (at most 12)
    FAIL  electrical   18 of 19 items passed, 1764 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[1]

The two carrier_offset cases had been two runs of the list, against the sign-off's limit of 12,
and now play in one. Timing-driven global placement had left a buffer of its own as the only load of
ahb_hwdata[1], which buffer_ports took for the port's buffer and repair_timing then removed. The
placement script now removes such buffers before it inserts the port buffers (three in this
layout).

Run 47 is the same command on the layout of commit 501a269. It ended ``SIGNOFF PASS`` with 28 checks
passed and wrote runs/signoff.csv; runs/r15_signoff_47_excerpt.txt has its verdict lines, mutant
lines and worst paths, and runs/r15_clock_report.txt the clock report of its layout. Against run 44:

=================================== =============== ===============
figure                              run 44          run 47
=================================== =============== ===============
setup plan_a / plan_b / shift, SS   +33.2 / +168.9  +30.2 / +154.5
                                    / +276.0 ps     / +237.4 ps
hold, worst at FF                   +4.5 ps (shift) +3.7 ps (shift)
IR drop                             1.25%           1.25%
power, plan_a workload at TT        103.9 mW        105.2 mW
cells of the function, spares       138,019, 1,552  138,961, 1,576
mutants, control draw               26 of 30, 16    26 of 30, 16
                                    of 20           of 20
list of runs on the RTL             148 s           196 s
whole sign-off                      88 minutes      104 minutes
=================================== =============== ===============

The own checks ran after it on the same build. 21 of the 22 passed. The fault run of the plan-switch
SDF check missed its bad input sdf_gate_b_late_open: the damaged gate B makes the annotated run fail
in the bench's watchdog during switch 1 A->B, where the harness expects a finished stop over the
limit, as on run 41's layout::

    MISSED: sdf_gate_b_late_open: no failure matching A->B: ck_core stopped [\d.]+ ps, limit 5019\.6 ps
    plan switch faults: FAIL, 1 of 5 bad inputs not caught: sdf_gate_b_late_open

The check stands in signoff/pending. ``make signoff`` stops at a failing own check, so the nine
after it (scan shift, four-state reset, views and channel counts, each with its fault run) were run
on the same build with scripts/own_check.sh, and all passed. The annotated plan-switch run itself
passed, with a shortest low phase of 470.1 ps at SS against the 470 ps bound.

Not done
--------

- The seed check was not run on this RTL.
- The review of the acquisition's present form (U1 to U8) came after its RTL, and U5 (a), U7 and U8
  are open.
- A dry run of .ci/run on a clean clone of commit 501a269 with an empty HOME passed in 28 minutes.

The plan's Channelizer table was run again on this acquisition (``adjacent_check.py``, the seeds it
names). Beside equal neighbours Annex A now passes 16 of 16 channels (15 before) and Annex C 8 of 8
(7), and Annex B 256-QAM 5 of 8 (4). With 0 dB channels between +6 dB neighbours Annex A passes none
of 6 (1 before), with error powers of 66.5 to 71.1 against 66.6 to 226, and the other rows are as
before.

Neighbours 12 dB stronger
-------------------------

A 256-QAM channel at -6 dB between neighbours at +6 dB still never locks, on plan A and on plan B.
A band filter on each channel's bins after the channelizer repairs it in the model: a 41-tap
half-band with restart taps preset by pulse locked the middle channel within its first attempt on
six seeds of each plan (error power 26.1 to 30.2 over the last 2,000 symbols) and kept every
plan_b and plan_b_noise channel delivering. That study sits on a branch and is not built, because
the filter's history of 40 bin samples a channel, 10,272 flops at eight channels, fits neither of
the places the requirements leave for it. The eleven macros are fixed and their ports are busy
(the channelizer's history on all 64 cycles of a hop), and full scan allows at most 500 flops on
each of the 64 chains whose ports were fixed at the first synthesis: 30,500 flops on the 61 ck_core
chains, against 26,129 in use. It needs a change to one of those limits.
