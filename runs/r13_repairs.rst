Repairs of release 1.1
======================

Six faults of release 1.1 were found at the ports. Each now has a bench run that prints a ``FAULT``
line, and each run fails on the RTL of release 1.1. Four faults are repaired in the RTL of commit
a08fe75 and later, one is repaired for the case that shows it but not beyond, and one is not
repaired. The repaired RTL has a layout of its own, which is not yet signed off (run 41).

Faults and fixes
----------------

- Fault 1. The framer reloaded the Annex A/C dispersal PRBS on an 0xB8 from a codeword that the RS
  decoder had marked failed, so the next packets left unflagged and XORed with the sequence. The
  reload now needs a correctable codeword, or the group position where an 0xB8 is due.
- Fault 2. When Annex A/C frame sync dropped, whole packets vanished from the byte stream and the
  framer kept its PRBS phase and group count. The sync unit now tells the channel's deinterleaver
  engine, which sends a restart marker once every symbol from before the loss is staged, so the
  framer waits for the next 0xB8 of a correctable codeword. Annex B has the same silent loss, but
  the codewords around the gap fail for longer than the framer's own eight-miss drop, and four
  trials of it gave no wrong unflagged packet, so its path is unchanged.
- Fault 4. The Gardner product went with the square of the channel level, so at -6 dB the wide gear
  of the timing loop ended before it had pulled in. The product is now scaled by the squared
  magnitude of the core's complex gain, each rail limited to +/-255 and the scale to 65,535.
- Fault 5. The root-raised-cosine prototype passed each neighbour at -32.5 to -33.2 dB of the
  channel's power. The least-squares prototype passes it at -36.8 to -39.1 dB, which carries a
  256-QAM channel between one pair of neighbours 6 dB stronger. With stronger channels on every
  other bin it still fails (plan, Channelizer), and so does a channel 6 dB below between them.
- Fault 6. An AHB reset cleared the address and write bit of a core-side access while the core
  could still take it. The slave now keeps both through the reset, and the core keeps its read data
  through a core reset, where the same pattern stood.
- Fault 3. A 256-QAM channel 2 kHz off its bin centre does not acquire, because acquisition holds
  its integral path and follows the offset only with the fixed proportional step.

Fault 3 was first repaired by a second-order acquisition on outer symbols (commits 5155c05 to
9cbeef9 and the model of 66b7e16). In the model it pulled every 2 kHz case in, at every annex and
both orders. Its phase step of 24,576 left about 4 degrees rms of phase jitter at 256-QAM, so the
held-tap error power sat near the exit level of 150 and the return level of 180. On the top bench
the Annex B 256-QAM channels of plan_b then left acquisition late, and channel 3 showed no frame
sync by sample 82,355, its first trailer. A smaller step after symbol 1023, a step chosen by the
error power, and the old detector first each served some model cases and broke others, so commit
a08fe75 took the acquisition back to that of release 1.1 and kept the gain terms that the timing
loop needs.

Bench runs
----------

The same bench and cases ran on the RTL of release 1.1 (commit d4c82f0) and on that of commit
a08fe75. The carrier_offset run is outside the sign-off list (``make carrier-offset``).

================================ ============================================ ============================================
run and line                     release 1.1                                  commit a08fe75
================================ ============================================ ============================================
sync_faults, FAULT 1             FAIL: 4 unflagged packets differ, 4 missing  PASS: 58 of 58 in order, 1 flagged
sync_faults, FAULT 2             FAIL: 7 unflagged packets differ             PASS: 58 of 58 in order
carrier_offset, FAULT 3          FAIL: 0 of 45                                FAIL: 0 of 45
acquisition, FAULT 4             FAIL: channels 1 and 2 (-6 dB) 0 of 45       PASS: 45 of 45 each, 0 to 7 corrected
acquisition, FAULT 5             FAIL: 0 of 45, 29 flagged                    PASS: 45 of 45, 34 corrected
AHB unit bench, FAULT 6          FAIL: 2 field changes seen by the core, a    PASS
                                 read of word 000 taken for a write of 08d
plan_b packet form, FAULT 6      PASS (zero delay cannot show the fault)      PASS
================================ ============================================ ============================================

Every other run of the sign-off list and every unit bench passes on commit a08fe75. The model
study behind the plan's tables (Demodulator core, Channelizer) was run on the model of commit
00d8724 with the commands the plan gives.

Sign-off of the repaired RTL
----------------------------

Run 41 was the whole sign-off of the layout of commit 00d8724 (the RTL of a08fe75), with 10 jobs,
in 76 minutes. It passed 27 checks and failed two::

    PASS  slack        63 of 63 items passed, 1580 s
    PASS  gatesim      20 of 20 items passed, 3342 s
    FAIL  mutants      1 of 2 items passed, 4511 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 3 (all): rtl/qfe_trellis.sv:429: bit 0 of a constant inverted in 'best[1]'
    FAIL  record       15 of 17 items passed, 0 s
            fail setup_slack_ns: 0.043509, recorded as 0.023327 (within 0.0188)
            fail wire_length_um: 9.2778e+05, recorded as 8.96e+05 (within 1.79e+04)

The record holds release 1.1's figures, and a new layout moves them, so only a release run can
renew it. The draw of 30 mutants follows the RTL's lines, so it changed with the RTL. Survivors 1, 9,
21 and 24 are those of release 1.1. Survivor 3 takes the Y decisions from the Y trellis's survivor
at the X trellis's best state, which differs from the right one only where the Y survivors have not
merged within the decision delay of 28 steps, and that never happened on the clean plan_b case.
With white noise of 5 LSB rms a dimension on that case (about 33 dB in a channel's band), the RTL
left 0 wrong symbols in 385 on each Annex B 256-QAM channel and the mutant 8 and 6 on channels 0
and 3; at 6 LSB the RTL itself left 11 on channel 2. The plan_b_noise run (commit 72b5f07) plays that
case with no wrong symbol allowed.

Seed check
----------

``make seeds`` ran on the RTL of commit f070c2f (run 42, four simulations at once), with the draw of
run 40. Plan A passed 14 of 20 runs against 6 in run 40 and plan B 9 of 20 against 2. Of 320
channels the RTL fails 22 (60 channels failed in run 40): 7 on plan A at levels from -5.0 to +5.4 dB, and 15 on plan
B, 13 of them Annex B or C 256-QAM. The model's own receiver fails on each of them as well, except
seed 6 plan B channel 5 (Annex C 256-QAM at -5.9 dB), which has no receiver verdict. One more
channel (seed 13, plan B, channel 0) passes on the RTL and fails in the model. The workload's own
case passes at seeds 11, 21, 23 and 31.

Own checks
----------

``make own-checks`` ran on the layout of run 41, rebuilt from commit f070c2f with the same DEF
(run 43). All checks passed but the fault run of the plan-switch runs with SDF delays. The clean
runs passed at SS and FF (shortest low phase 470.4 and 470.5 ps, longest A to B stop 4,661.8 ps at
SS), but the damaged SDF ``sdf_gate_b_late_open`` stopped the bench's watchdog in the first A to B
switch instead of giving the long stop that the fault harness matches, so that check failed and the
recipe stopped there. The remaining checks were run on their own. ``channels-6`` and
``channels-10`` first failed because the simulator closed its log with a warning summary after the
verdict, and passed once the bench declared its scoring arrays ahead of their use (commit 9e524c7).

Not done or not met
-------------------

- Fault 3 is open, and so is fault 5 beyond a single pair of stronger neighbours, including plan
  B's adjacent Annex B 256-QAM channels (4 of 8 pass at equal levels in the model). Filtering after
  the channelizer and a frequency detector for acquisition were studied in the model and are not
  part of this tree.
- A core-side transfer one hclk edge after an AHB reset loads the access fields while the core may
  still see the old request for up to about 3.8 ns, against the 4 ns of an hclk period.
- The Annex B RS code (t = 3) miscorrects about one garbage codeword in six, so a packet built only
  from such codewords after a loss of sync can leave unflagged and wrong.
