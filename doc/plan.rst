QFE specification
=================

The QFE is the cable front end of one 256 MHz capture segment of the headend compliance probe. It takes
the complex baseband segment from the DDC neighbour, splits it into 32 bins, demodulates eight selected
channels in one shared demodulator, decodes their J.83 FEC (Annex A, B or C) and sends their transport
packets out on an AXI4-Stream port. The probe chip carries four copies. The kit is ASAP7 with the
platform's fakeram7 macros.

We harden it as one flat level, ``qfe``. There are no partitions, so flat timing across a hierarchy does
not arise, and "every level" in the sign-off means this one. Ports and registers are specified in
interface.rst, and what the chip needs to place, feed, clock and time the block in integration.rst.

Size and parameter
------------------

The top has one parameter, ``CHANNELS`` (6 to 10, default 8). The deinterleaver has ``CHANNELS - 1``
banks of 2048x39, and the equalizer slot is 9 cycles up to 8 channels, 8 at 9 and 7 at 10. Every other
unit scales its per-channel state with ``CHANNELS``. The macros are:

======================== ======= ================================================================
macro                    count   holds
======================== ======= ================================================================
fakeram7_64x256          1       channelizer history
fakeram7_64x256          1       equalizer taps, delay lines and loop state
fakeram7_64x256          1       trellis survivors, path metrics and the coset delay
fakeram7_2048x39         C - 1   deinterleaver branch FIFOs, pointers and codeword staging
fakeram7_128x64          1       RS decoder buffer, three codewords
======================== ======= ================================================================

The RTL never writes into a packed vector at a variable offset (``v[i*W +: W] = x``); such writes
are loops over constant slices, because synthesis writes them back as selects at negative offsets
that simulators shorten differently. Reads at a variable offset are fine.

Every macro, clock gate, clock mux and synchronizer stands behind a wrapper (``qfe_sram_*``,
``qfe_clock_gate``, ``qfe_clock_mux``, ``qfe_sync2``, ``qfe_reset_sync``), so no other RTL names a kit
cell. A macro's read data is valid only in the cycle after its read edge, and a read during a write
returns the old word.

Clocks and modes
----------------

=========== ================================ =================================== ============
clock       source                           period (ns)                         uncertainty
                                                                                 setup / hold
=========== ================================ =================================== ============
ck_a        port, PLL A, south               0.9412 (1062.5 MHz)                 30 / 8 ps
ck_b        port, PLL B, south               1.2549 (796.875 MHz)                30 / 8 ps
ck_scan     port, south                      10                                  30 / 8 ps
ck_core     output of the core clock mux     0.9412 plan_a, 1.2549 plan_b, 10    30 / 8 ps
                                             shift
hclk        port, north                      4.0                                 120 / 8 ps
ts_clk      port, east                       6.4                                 200 / 8 ps
smp_clk     output port, west, from ck_core  as ck_core                          30 / 8 ps
=========== ================================ =================================== ============

ck_a, ck_b, hclk and ts_clk are asynchronous to each other. ck_core is a generated clock at the mux
output, with master ck_a in plan_a, ck_b in plan_b and ck_scan in shift. smp_clk is ck_core forwarded
to the DDC neighbour. It leaves the tree at the leaf that clocks the ``smp_valid`` register, through
one buffer to its pin, and is a generated clock on that port with master ck_core. Both PLL clocks are
defined in both functional modes, because both PLLs run and the mux synchronizers sit on both.

The modes are ``plan_a`` (the 8 MHz plan, the main mode and the power workload's), ``plan_b`` (the
6 MHz plan) and ``shift`` (scan test, ``scan_mode`` high and ``scan_en`` free). All three are timed on
one layout and one clock tree. Capture is not a mode of its own: with ``scan_mode`` high and
``scan_en`` low every flop is clocked by ck_scan at 10 ns, and shift times both the shift and the
capture paths, with ``scan_en`` itself against the tester's window.

Note that the sample rate in clock cycles is the same on both plans: 1062.5 / 256 = 796.875 / 192 =
4.15 cycles a sample. Every cycle budget below therefore holds on both plans.

Core clock mux
~~~~~~~~~~~~~~

The mux is three cell levels deep: an ICG on each PLL clock, a NOR3 of the two gated clocks and
``scan_mode``, and a NOR2 of that with ck_scan inverted under ``scan_mode``. The two NOR levels take
each PLL edge through one series stack and one single transistor, so the mux keeps the rise and fall
delays within a picosecond of each other at SS and FF. An AO222 in their place shortened the low
phase of ck_core by 7 ps at SS. The flow keeps the NOR cells at the drive that the RTL gives them.

The plan bit (CTRL.PLAN, an hclk register) is synchronized on raw ck_a and on raw ck_b, two flops
each. Each side opens its gate only after it has seen the other side's gate closed, through
a second two-flop synchronizer on its own clock. An A to B switch therefore stops ck_core for two to
three ck_b cycles (at most four), and no output phase is shorter than the shorter half period of the
two clocks (470 ps, ck_a high).

The handover uses a token bit on each side. A side that closes its gate toggles its token, and the
other side opens only after it has seen the toggle through its own two-flop synchronizer, so the two
gates are never open together however fast CTRL.PLAN moves. The A to B handover holds ck_core low for
at most four ck_b periods, and rising edges of ck_core are then three to four ck_b periods apart. A
write that reverses a switch still under way adds at most one handover, so however fast CTRL.PLAN
moves, ck_core stops for at most eight ck_b periods.

``core_rst_n`` closes both gates. Its synchronizers sit on raw ck_a and raw ck_b. After the reset ends
each side waits three cycles so that stale synchronizer contents clear, the handshake opens the side
that the plan bit selects, and the ck_core reset releases two ck_core edges after that side is open,
so a reset never makes a runt pulse. The flops of the mux control and all reset synchronizers are not
scanned. They are listed below.

=================================== =========== ========================================================
flops                               clock       function
=================================== =========== ========================================================
enable_a, settle_a, token_a         ck_a        gate A control and handover token
enable_b, settle_b, token_b         ck_b        gate B control and handover token
u_plan_a, u_token_b_at_a            ck_a        plan bit and B token synchronizers
u_plan_b, u_token_a_at_b            ck_b        plan bit and A token synchronizers
u_reset_a, u_reset_b                ck_a, ck_b  reset synchronizers of the mux control
u_reset_core, TS reset synchronizer ck_core,    reset synchronizers (asynchronous clear, no scan twin)
                                    ts_clk
=================================== =========== ========================================================

``hclk`` and ``ts_clk`` each pass a static test mux at their root (``scan_mode`` selects ck_scan), so
every chain shifts on ck_scan while each chain stays inside one functional domain.

The duty cycle at the mux output leaves little to spare: ck_a's high phase is 470.6 ps against the
470 ps bound, so the path from the ck_a pin to the mux output may lose only 0.6 ps between its rise
and fall delays. That path and the load on the mux output are therefore placed once, as a fixed
group beside the PLL pins (x = 84 to 101 um, the two bottom rows and two more), before global
placement:

- a BUFx12f SLVT port buffer on each of ck_a and ck_b
- the two PLL clock gates and the 22 flops on raw ck_a and ck_b (the table above)
- the four mux cells, SLVT at the drives and pin order of the RTL
- the root buffer of the ck_core tree, a BUFx12 SLVT abutting the NOR2

The cells are FIRM and dont_touch, the clock tree is built below the root buffer, and the tree and
route stages stop if a group cell has moved or the root buffer is no longer the mux output's only
load. Fixed filler cells (``clock_group_fill_NNN``) fill the rest of the group's rows and a row and
1.08 um around it, so that no other cell comes near and every row keeps its well taps (blockages
left those sites empty through the fill stage and cut 16 n-wells off their taps). The group's ten
nets carry a rule with twice the usual spacing: between adjacent pins the router's few choices
differ far less in capacitance than a neighbouring wire would. The buffer sizes come from the rise
and fall arrivals at the NOR2 output at SS (late) and FF (early), which matched the simulated phases
within 0.07 ps. With the layout's delays the shortest phase is 470.4 ps at SS and 470.6 ps at FF on
two layouts placed at densities 0.55 and 0.60, 0.4 ps above the bound (runs/r11_release_1_1.rst).

Resets
------

=============== =========== ===================================================================
reset           domain      release
=============== =========== ===================================================================
core_rst_n      ck_core,    asserted asynchronously; released through two-flop synchronizers on
                mux control raw ck_a and ck_b, then on ck_core once a gate is open
ts_rst_n        ts_clk      asserted asynchronously, released through a two-flop synchronizer
ahb_hresetn     hclk        already released on hclk by the fabric; timed as an AHB input and
                            used directly, so the first transfer after reset is taken
=============== =========== ===================================================================

All other flops take their domain's reset synchronously, because ASAP7's scan flop has no
asynchronous reset. A crossing resets as a unit: each domain's reset state is synchronized into the
domains it talks to, and no port accepts a transfer while the logic behind it is in reset.

What a reset of one domain alone does:

- ``core_rst_n`` alone. The whole datapath restarts with every channel disabled, and the core-side
  counters return to 0. The AHB registers keep
  their values and are sent to the core again once it leaves reset, so the channels restart with the
  programmed settings. While the core is in reset, AHB accesses to core-side registers and the bank
  port answer ERROR, and so does an access that the core has not answered when hclk sees the reset.
  An access that the core answered before that ends with OKAY, and a read then returns the value the
  core answered with, because the core keeps its read data through the reset. The TS FIFO's write
  side is reset. The read side sees the core reset through its synchronizer, drops the words still in
  the FIFO, and pads every open packet to 47 beats with ``ts_tuser`` set on the last beat. A beat
  already presented on the port stays until it is taken.
- ``ts_rst_n`` alone. The TS FIFO's read side and the port are reset (``ts_tvalid`` low). The write
  side sees the TS reset through its synchronizer and drops the words in the FIFO. The framer then
  discards each channel's data up to that channel's next packet start, so every packet that leaves
  after the reset is whole. The core keeps running; packets that arrive while the FIFO is held count
  as drops. Packets in the FIFO or cut by the reset are lost without a count; DROPS counts only
  codewords discarded in staging.
- ``ahb_hresetn`` alone. Every register returns to its reset value, and that state is sent to the core
  like any register write: every channel is disabled and restarted, and a plan B core switches back to
  plan A. Counters on the core side keep their values. The reset drops ``access_request`` without an
  acknowledge, and the core can still take the access for up to 941 ps and three ck_core cycles after
  the fall (4,706 ps on plan B). The slave therefore loads every field of a core-side access (address,
  write bit, write data, bank, word and high bits) only in the hclk edge that raises the request, and
  the fields keep their values through the reset. The next request waits for the link handshake,
  two round trips to the core, each of at least three hclk cycles (two synchronizer edges and one
  register edge on hclk). It rises no earlier than six hclk cycles (24 ns) after the reset edge, five
  times that bound. The core takes an access that the reset cuts off either as it was sent or not at
  all, also when the next core-side access follows at once.

Plan change and channel restart
-------------------------------

A plan change needs no reset, because PLL B stays locked. A write that changes CTRL.PLAN restarts
every channel in the new plan. A write to a channel's CH_CFG register (bin, enable, annex, QAM order)
restarts that channel alone, by the same rules. A restart clears the channel's state in the
channelizer bin selection, the demodulator front and core, the trellis, the sync unit and the
deinterleaver input, and clears its deinterleaver pointers through the maintenance port.

The RS decoder and the framer finish every codeword that was complete when the restart reached the
deinterleaver, so those packets still leave, in order. The deinterleaver then sends a flush marker for
the channel through the RS decoder to the framer, in order with the codewords. At the marker, a packet
of that channel that can no longer complete (Annex B packets span codewords) is padded to 47 beats,
with ``ts_tuser`` set on the last beat. Each staged codeword carries its annex, so a codeword staged
before a retune is still decoded by the code it was sent with.

Channel rates
-------------

================ ======== ================ ================ ==========================
plan, annex      QAM      symbol rate      bin spacing      bin samples per symbol
================ ======== ================ ================ ==========================
A, Annex A       64, 256  6.952 MBd        8 MHz            2.30
B, Annex B       64       5.056941 MBd     6 MHz            2.37
B, Annex B       256      5.360537 MBd     6 MHz            2.24
B, Annex C       64, 256  5.274 MBd        6 MHz            2.28
================ ======== ================ ================ ==========================

The pulse roll-off is 0.15 for Annex A, 0.18 for Annex B at 64-QAM and 0.12 at 256-QAM, and 0.13
for Annex C. The channelizer is 2x oversampled, so each bin gives fs / 16 (16 MS/s on plan A, 12 MS/s on plan B).
The Farrow interpolator takes that to two samples a symbol. At 8 channels on plan A the equalizer
takes 8 x 2 x 6.952 = 111.2 MS/s. One sample every 9 cycles gives 118.1 MS/s, a load of 94%; plan B
loads it to 96.9%.

The demodulator is specified for the input conditions below, with LOOP at its reset value. Levels
are in LSB rms in each of I and Q at the sample pins, and in dB against the nominal level.

============================= ============================================== =========================
condition                     range                                          shown by
============================= ============================================== =========================
nominal level (0 dB)          40                                             every case
level of a channel            20 to 80 (6 dB either way)                     bench acquisition;
                                                                             Demodulator core table
segment total                 at most 130 (eight channels with four at +6    bench acquisition
                              dB clip the 10-bit sample word on 0.4% of the  (129.6)
                              samples)
symbol clock                  within 450 ppm of the rate that CH_RATE gives  bench acquisition;
                                                                             Demodulator core table
carrier offset at acquisition 2 kHz at every annex and order, locked within  Demodulator core table;
                              the first attempt of 8,192 symbols. In the     bench carrier_offset,
                              model 479 of 480 channels 1 to 2 kHz off lock  carrier_offset_b
                              so. One Annex C 256-QAM channel at -6 dB, 2
                              kHz below, needs the retry
carrier steps once locked     2 kHz                                          bench workload
neighbouring channels         equal level at every annex and order; at       Channelizer table; bench
                              64-QAM 6 dB stronger on both adjacent bins; at acquisition
                              256-QAM one pair 6 dB stronger on plan A
noise                         white noise of 5 LSB rms a dimension (about    bench plan_b_noise
                              33 dB in a channel's band): no wrong symbol
                              leaves the Annex B trellis; the other cases
                              are clean
echo                          none                                           every case
============================= ============================================== =========================

CH_RATE accepts RATE from 2/3, below which the front's step limit of 1.5 cannot follow, up to the
equalizer's share of a channel, its capacity / CHANNELS over the bin rate (0.92 at 8 channels on
either plan). Other symbol rates in that range, such as Annex A at 6.875 or 6.9 MBd, have not been
run. Within these conditions every packet after a channel's first leaves intact and unflagged in
the bench's workload, plan_b, acquisition, carrier_offset and sync_faults runs.

The equalizer slot is the largest that carries every channel at 2 x 6.952 MS/s (plan A) and
2 x 5.3605 MS/s (plan B):

========== ===== ==================== ==================== =============
CHANNELS   slot  capacity, plan A     needed, plan A       tap lanes
========== ===== ==================== ==================== =============
6 to 8     9     118.1 MS/s           83.4 to 111.2        2
9          8     132.8 MS/s           125.1                2
10         7     151.8 MS/s           139.0                3
========== ===== ==================== ==================== =============

Units and pipeline
------------------

Data flows from the sample pins on the west edge through the channelizer, the demodulator, the FEC
units and the TS FIFO to the east edge. Every unit is on ck_core but the AHB slave (hclk) and the TS
FIFO's read side (ts_clk). Streams between units carry a valid strobe and a channel number, and only
the codeword and packet streams at the back end have a ready.

================ ========================================================= =========================
unit             function                                                  rate, budget
================ ========================================================= =========================
sample input     registers smp_i, smp_q, smp_valid, launched on smp_clk    one sample per 4 cycles
channelizer      32-bin polyphase, 2x oversampled (hop 16), 8 taps a       one hop per 64 cycles
                 branch, 32-point FFT; bins chosen by CH_CFG.BIN
demod front      per-channel bin FIFO, Farrow cubic interpolator, Gardner  128 MS/s in, 111 MS/s out
                 timing loop, to two samples a symbol
demod core       AGC, 16-tap T/2 complex LMS equalizer, derotator with     one sample per slot
                 decision-directed carrier loop, 64/256-QAM slicer, slot
                 scheduler
trellis          Annex B 16-state Viterbi (rate 1/2 punctured to 4/5),     16 cycles a symbol, 14 at
                 coset delay, re-encoding, differential decoder            9 and 10 channels
sync             Annex A/C differential demap, byte and 0x47/0xB8 sync;    one symbol per 9 cycles
                 Annex B FEC frame sync and derandomizer
deinterleaver    I=12, M=17 (A/C) or I=128, J=1 (B) in the banks, packed   about 6 accesses a symbol
                 4 bytes or 5 seven-bit symbols a word, codeword staging
arbiter          round robin over CHANNELS + 2 requesters, one grant a     4 cycles request to data
                 cycle
RS decoder       (204,188) over GF(256), t = 8, or (128,122) over          about 300 cycles a
                 GF(128), t = 3, chosen per codeword                       codeword
framer           Annex A/C derandomizer and sync restore; Annex B          one symbol a cycle
                 checksum sync and restore; beats of 4 bytes
TS FIFO and port 16 words to ts_clk, AXI4-Stream master                    410 Mbit/s needed
AHB slave        registers, config transfer, core-side access              hclk
================ ========================================================= =========================

Streams between units
~~~~~~~~~~~~~~~~~~~~~

=================== ====================================================================================
stream              signals and meaning
=================== ====================================================================================
sample              ``valid``, ``i[9:0]``, ``q[9:0]``: registered input samples, at most one per 4 cycles
bin                 ``valid``, ``channel[3:0]``, ``i[15:0]``, ``q[15:0]``: one sample of each enabled
                    channel per hop, in channel order; gain 32 for a tone at a bin centre (a tone of
                    amplitude A input LSB gives a bin sample of amplitude 32 A)
front               ``valid``, ``channel[3:0]``, ``i[15:0]``, ``q[15:0]``, ``on_time``: T/2 samples at
                    the bin stream's scale; ``on_time`` marks the sample at the symbol instant
symbol              ``valid``, ``channel[3:0]``, ``i[9:0]``, ``q[9:0]``: equalized, derotated soft
                    symbols, at most one per two slots; level l (odd, -15 to 15) sits at 16 l
dl                  ``valid``, ``channel[3:0]``, ``data[7:0]``, ``frame``: bytes (A/C) or seven-bit
                    symbols (B, in data[6:0]) in interleaved order; ``frame`` marks the symbol that
                    takes interleaver branch 0 at a codeword boundary (the sync byte of A/C, the first
                    symbol after the FEC frame trailer of B)
codeword            ``valid``, ``ready``, ``channel[3:0]``, ``annex_b``, ``first``, ``last``,
                    ``data[7:0]``, ``flush``: the symbols of one deinterleaved codeword in order (204
                    bytes or 128 symbols), or a single flush marker for a channel
decoded             ``valid``, ``ready``, ``channel[3:0]``, ``annex_b``, ``first``, ``last``,
                    ``data[7:0]``, ``failed``, ``flush``: the message symbols of a codeword (188 bytes
                    or 122 symbols) after correction; ``failed`` marks an uncorrectable codeword on
                    every symbol; flush markers pass in order
beat                ``valid``, ``ready``, ``data[31:0]``, ``channel[3:0]``, ``last``, ``user``: packet
                    beats for the TS FIFO, first byte in ``data[7:0]``
=================== ====================================================================================

Channelizer
~~~~~~~~~~~

The history RAM holds the last 256 input samples. Each word holds one residue class modulo 32, eight
{i, q} samples with the newest in slot 0, so words 0 to 31 are used. A hop of 16 samples takes exactly
64 cycles: 32 reads, and 16 read-modify-writes that shift the new samples in. The eight taps of a branch
are multiplied in two cycles (I, then Q) by eight multipliers, the hop's circular shift negates the odd
bins on odd hops (hop 16 of a 32-point transform), and a radix-2^2 single-path delay feedback FFT with
one shared twiddle multiplier forms the 32 bins. Only the bins that enabled channels name leave on the
bin stream, saturated. The RAM is cleared in 32 cycles after reset and after a plan change.

The prototype filter is a 256-tap symmetric low pass designed by least squares. It minimizes the sum
of three terms: the intersymbol interference of each annex's transmit pulse through the prototype
(0.843 to 0.893 bin spacings, roll-offs 0.12 to 0.18), the power that both neighbouring channels put
through it, weighted by 0.01, and its power beyond 1.5 bin spacings, weighted by 1. The bin rate folds
that far band straight into the channel. Coefficients are 12-bit Q11 and sum to exactly 32.0 (rounding
is corrected on the pairs with the largest error). FFT words are 18 bits with one fractional bit and
twiddles 14-bit Q12. Bins lie within 1.4 LSB rms of floating point. The coefficient table is generated
by model/channelizer_coefficients.py.

The response of the Q11 prototype comes from ``python3 model/channelizer_response.py``. The gain is
within +0.25 and -0.51 dB of DC up to 0.3 bin spacings, -0.2 dB at 0.35, -1.9 dB at 0.4 and -11.7 dB
at 0.5. It is at most -23.9 dB from 0.55 to 1.5 bin spacings (-35.9 dB at 0.6, -41.5 dB at 0.7) and
at most -57.8 dB beyond 1.5. That floor is set by the far weight, not by rounding.

=============================================== ============= ============= ============= =============
Q11 prototype                                   Annex A       Annex B 64    Annex B 256   Annex C
=============================================== ============= ============= ============= =============
gain at the annex's Nyquist frequency           -4.07 dB      -3.13 dB      -5.08 dB      -4.47 dB
one neighbour's power against the channel's own -37.9 dB      -39.1 dB      -36.8 dB      -37.9 dB
intersymbol interference with the taps held     -28.1 dB      -31.7 dB      -23.5 dB      -25.9 dB
held-tap error power, neighbours 6 dB stronger  123           18            268           170
the same with the root-raised cosine            263           57            406           310
=============================================== ============= ============= ============= =============

The held-tap error power is the slicer's error power (LSB^2 at the order's own scale) before the taps
are released. It adds the interference above, two neighbours 6 dB stronger than the channel, and
channels 6 dB stronger on every bin beyond 1.5 bin spacings, which give at most 0.5. Acquisition
ends below 150. The passband dip costs 0.5 to 2.1 dB of held-tap interference against the root-raised
cosine, but the lower neighbour power more than makes up for it. Annex A and 64-QAM keep a margin. For
Annex B 256-QAM and Annex C there is none with either prototype, so beside stronger neighbours these
channels end acquisition only after the taps are released at symbol 1023.

A far weight of 100 lowers the floor beyond 1.5 bin spacings to -73.4 dB, but it adds 1.7 to 3.4 dB of
held-tap interference and loses channels in the runs below (``--far-weight 100``, seed 1: 7 of 8 instead
of 8 at equal levels on Annex A, and 4 of 8 instead of 6 on Annex C beside +6 dB neighbours), so the weight
stays at 1.

The model receiver with eight channels of one annex and order on adjacent bins gives the results
below (``python3 model/adjacent_check.py --plan P --annex X --qam Q --levels=L --seed S``, levels all
0 dB, 6,0,6,0,6,0,6,0 or 6,-6,6,-6,6,0,0,0). Annex A at equal levels and the 0 dB column of Annex A,
Annex B 64-QAM and Annex C are from seeds 1 and 2, the rest from seed 1. The error power is taken
from 2,048 symbols after lock, when the timing loop has narrowed. A channel passes when it locks,
finds frame sync in time and delivers the case's packets. The two right-hand columns count only the
channels with a +6 dB neighbour on either side.

============ ================================ ================================ ============================
annex, QAM   equal levels                     0 dB between +6 dB               -6 dB between +6 dB
============ ================================ ================================ ============================
A, 256       19.0 to 27.2, 16 of 16 pass      66.5 to 71.1, none of 6 pass     no lock
B, 64        3.9 to 5.2, 6 of 8 pass          11.6 to 13.1, 4 of 6 pass        25.7 and 26.9, 1 of 2 pass
B, 256       24.4 to 35.6, 5 of 8 pass,       79.2 to 95.4, none of 3 pass,    no lock, 4 retries
             1 retry                          2 retries
C, 256       21.9 to 29.2, 8 of 8 pass        67.5 to 108.1, 2 of 6 pass       no lock
============ ================================ ================================ ============================

A 256-QAM channel is therefore received beside equal neighbours, and a 64-QAM channel also between
neighbours 6 dB stronger, even 6 dB below the nominal level. A 256-QAM channel with a neighbour 6 dB
stronger on each side, and more such channels beyond them, locks on Annex A and C but settles too
close to the lock threshold of 120 to deliver its packets reliably, and 6 dB below the nominal level
it does not lock. With a single pair of stronger neighbours, as in the bench's acquisition run, it
delivers every packet with a few dozen corrected symbols. On plan B, channels that lock can still
miss the Annex B frame sync in these short runs, because acquisition takes longer than the first
trailer allows. The root-raised cosine gave higher error powers in every one of these cases, in runs
with the acquisition loop of commit 9cbeef9.

Demodulator front
~~~~~~~~~~~~~~~~~

Each channel has a 6-entry bin FIFO (4 for the interpolator window, 1 that can arrive while the channel
waits up to 72 cycles for its turn, 1 spare after a restart). One Catmull-Rom cubic interpolator, with
the fractional phase at 10 bits, serves every channel. The numerically controlled oscillator of each
channel steps in Q24 by 2^48 / CH_RATE, computed by a shared serial divider in 27 cycles a channel, plus
the Gardner loop's correction, limited to 1/16 sample either way. The step is limited to 1.5, so
rates below 2/3 cannot be followed. A two-entry output buffer with round-robin channel choice feeds
the core. Its state is in flops.

The Gardner detector forms the sum of (previous - current) x midpoint on the I and Q rails, on the
top twelve bits of each operand. That product goes with the square of the channel level, while the
core's AGC gain goes with its inverse, so we scale the product by the squared magnitude of the
channel's complex gain in the core:

- Each rail of the gain is shifted right by 9 (256-QAM) or 8 (64-QAM), because 64-QAM runs at half
  the gain, and limited to +/-255. The scale is the sum of the two squares, limited to 65,535. It is
  13,456 at the nominal level (a term of 116) and 53,824 at -6 dB (232), so every level
  of the AGC's range is scaled in full.
- The timing error is (product x scale) >> 2, and the PI loop takes the timing shifts of LOOP on it.
  At the nominal level this is 0.82 of a fixed gain of 2^12. Across 6 dB either way the loop gain
  moves only by the truncation of the terms. At +6 dB the term is near 58, which leaves the scale up
  to 3.4% low, or 4.8% when the gain lies at 45 degrees and both terms are near 41.
- The front takes the terms of a channel when its on-time sample enters the detector, so the scale
  is a few slots old. The AGC settles within its 255 fast symbols after a restart, well inside the
  wide gear.
- After a lock loss the AGC gain can run to its limit, and only the limit of 65,535 then bounds the
  scale. At +6 dB, where the scale should be 3,364, the timing loop gain can be up to 19 times too
  high until the AGC has come back.

The loop has two gears. For the first 1,024 symbols after a restart it runs with the LOOP shifts,
which pull in from any timing phase at every level of the AGC's range. After that both shifts are 2
larger (at most 15), so the loop is four times narrower. At roll-offs of 0.12 to 0.15 the Gardner
detector's self-noise is large, and the wide loop jitters the symbol instant by about 1.5% of a
symbol rms, with peaks near 7%. That gives bursts of symbol errors, which Annex C cannot correct because it has no
inner code. In the narrow gear the jitter is about 0.5% rms (2% peak), and a 256-QAM channel settles at
the error powers given under Demodulator core with its neighbouring bins empty and under Channelizer
with them occupied. A channel restart returns the loop to the wide gear, but a retry of the core
alone does not. After a retry the AGC starts again from its nominal gain while the timing loop stays
in the narrow gear, so until the AGC has settled the loop gain is off by the square of the channel's
level (a quarter at -6 dB, four times at +6 dB).

Demodulator core
~~~~~~~~~~~~~~~~

A slot scheduler takes one front sample every slot (9 cycles at 8 channels); ``front_ready`` is high
in the first cycle of every slot. Each channel owns four words of the context RAM: the on-time delay
line (9 samples), the off-time line with the odd-tap partial sum, and the even and odd taps (16-bit I
and Q, 1.0 = 16384, centre tap 8). A sample takes at most five RAM accesses. A sample of the same
channel and kind in the next slot takes the words from the previous sample's registers, not from the
RAM. Loop state (about 140 bits a channel) is in flops.

- AGC and derotation are one complex gain applied to each sample before the equalizer. The carrier loop
  turns the gain by minus the phase, and the AGC scales it so that the median of \|I\| + \|Q\| of the
  on-time sample is 128 (64-QAM) or 256 (256-QAM).
- The odd taps are summed at the off-time sample and the even taps at the on-time sample, so two
  multiply-accumulate lanes carry 16 taps at every slot length down to 7.
- The slicer picks the nearest 64- or 256-QAM point (levels at 16 l). The taps follow the sign-error
  LMS rule, with the error of symbol m - 1 or m - 2 paired with its own data; the step is
  (gradient x 2^5) >> LMS shift.
- The phase detector is the sign form of Im(y conj(d)). The proportional step is pd x 2^(13 - kp) and
  the integral step pd x 2^(10 - ki), in units of 2^-20 rad.
- The carrier loop keeps no phase register. The frequency register is 16 bits signed, in 2^-20 rad a
  symbol. At every on-time symbol its sum with the proportional step (the angle) and its sum with the
  integral step are formed in 17 bits and saturate at -32,768 and 32,767, about 31 mrad a symbol.
  The complex gain is then turned by minus the angle, as a first-order rotation that adds angle x g /
  2^20 across the rails, on the top 16 bits of each rail. The phase is thus the argument of the gain
  and wraps with it.
- For 255 symbols after a restart the taps stand still and the AGC takes four times its step, then
  twice its step until lock, which gives a level range of 6 dB either way.
- Reset, a restart and a retry set the error power average (the 1/64 average below) to its top,
  131,071, which reads as 2,047 after the shift, so acquisition cannot end before the average has come
  down through 150.
- A restart also starts acquisition. Any restart of the channelizer moves each bin's phase by a
  multiple of 22.5 degrees, more than a decision-directed loop pulls in at 256-QAM. For the 255
  symbols of the fast AGC the phase detector takes the quadrant centre as the decision, so its sign
  is sign(\|Q\| - \|I\|) times the quadrant parity, the proportional step is fixed at 4096 (2^-20 rad)
  and the decision-directed integral path is held. From symbol 255 the corner tracker below holds
  phase and frequency instead, and the quadrant steps stop. Acquisition ends when the error power
  first falls under 150, but not before symbol 255. The taps stay held until then, but not beyond
  symbol 1023, and a return to acquisition before symbol 1023 holds them again until then. An
  unlocked channel whose error power reaches 180 goes back to acquisition and keeps its frequency
  register. A restart or a retry clears it.
- A channel restarts its own loops, taps and AGC and tries again after 8,192 symbols without lock
  (1.18 ms at 6.952 MBd), counted from a restart, a retry or a loss of lock. A channel still in
  acquisition after 3,072 of them restarts the same way once, but keeps its frequency register and
  its count towards the retry. Everything else starts as after a restart: the error average at its
  top, the AGC gain at its nominal value with zero phase, the symbol marks 255 and 1023 counted
  afresh. Only the frequency carries over, so the taps start again on a carrier whose frequency the
  tracker already follows. Taps that adapt while the carrier is still being pulled in can settle on
  a turning solution that sign-error LMS does not leave. The front's timing loop is not restarted.
  A restart or a retry in the same cycle takes precedence and clears the register and the count.
- Symbols leave four symbols behind their on-time sample, at most one per two slots.
- A channel is locked while the average of min(\|e\|, 31)^2, smoothed by 1/64, has stayed below 120 for
  1,024 symbols in a row. Lock drops as soon as the average rises above 120. Random decisions give
  181 to 194.

Corner tracker
^^^^^^^^^^^^^^

At 256-QAM the quadrant detector's mean output is weak, and its fixed step makes the phase wander
around the carrier by several degrees. From symbol 255 after a restart or retry until acquisition
ends, a second-order loop on the outer diagonal points therefore holds the phase and the frequency
register, and the quadrant steps stop.

- A symbol is a corner when I^2 + Q^2 at the slicer input is at least 305^2 (256-QAM: the 15,15 and
  15,13 points, about 5% of symbols) or 148^2 (64-QAM: the 7,7 points, about 6%). Its turn is \|Q\| -
  \|I\|, negated where I and Q differ in sign, limited to +/-339 (256-QAM) or +/-158 (64-QAM) and
  multiplied by 2,320 or 4,692. That is its angle from the diagonal in 2^-20 rad, up to an eighth of
  a turn.
- At a corner the frequency register takes the turn >> 11 before symbol 1023 and the turn >> 13
  from then on, and a write limits it to +/-6,144 (4.7 kHz at 5.057 MBd, 6.5 kHz at 6.952 MBd). That
  holds a channel acquired 2 kHz off whose carrier then steps by 2 kHz at every symbol rate. A
  register that the decision-directed loop ran further comes back within the bound at the first
  corner after a return to acquisition.
- The phase takes the turn >> 3 per corner. The step joins a per-channel remainder, which saturates
  at +/-131,071, and each later on-time symbol takes at most 24,576 of it into its proportional step.
  The 16-bit angle then stays within 30,720.
- The corner test (two 10 x 10 squares and a compare) and the limited turn are registered at the
  slicer stage, the scaled turn (a constant multiply) and the remainder at stage 14, and stage 15
  writes the frequency register, the remainder and the step of the next symbol. Each channel keeps
  34 bits for it. A channel's next on-time symbol reaches stage 13 at least two slots later, so it
  sees these writes.

Per corner, with N symbols since the last one, the tracker is a second-order loop with a phase gain
of 1/8 and a frequency gain of N/2048 (held taps) or N/8192, stable for N up to 7,680 or 30,720
symbols. The frequency gain is four times lower once the taps run, so that the register does not
wander while they settle. With the taps held the corner turns of Annex B 256-QAM spread by 6 to 8
degrees, but the phase step follows them, so that spread does not run the register off as it would
in a tracker that left the phase to the quadrant steps.

The model's receiver behind the real channelizer, with the neighbouring bins empty and clean
signals, gives the results below (``python3 model/demod_study.py RUN --packets P --seed S``, CHANNELS
= 8). The first rows take 40 packets and seeds 31 and 32. The offsets rows take 20 packets and
seeds 1 to 4 (1 to 8 for 256-QAM at 0 dB), each run eight channels on bins four apart at 2, 1.75,
1.5 and 1 kHz below and above their bin centres. First lock and the end of acquisition are in
symbols after the restart, counted through any retry, and the error power is taken over the last
2,000 symbols of the run.

=========================================== ======================= =============== ============== ======= ======= ============
case                                        run                     first lock      acquired       midway  retries error power
=========================================== ======================= =============== ============== ======= ======= ============
Annex A 256-QAM, 0 dB, 300 ppm, 4 channels  nominal:0.85,           1,578 to 2,450  433 to 1,372   0       0       10.9 to 13.1
                                            nominal:0.3
Annex A 256-QAM, -6 dB, 450 ppm, 4 channels level:0.85, level:0.1   1,609 to 2,483  327 to 1,426   0       0       12.2 to 12.9
Annex A 256-QAM, +6 dB, 450 ppm, 4 channels the same                1,974 to 2,262  825 to 1,171   0       0       10.9 to 13.2
256-QAM, 0 Hz, 45 degrees, Annex A, B, C    carrier:0:256:A:0:0:45  2,230 to 3,614  1,117 to 2,394 0       0       12.2 to 13.4
                                            and B, C
Annex A 64-QAM, 0 Hz, 45 degrees            carrier:0:64:A:0:0:45   1,915 to 2,027  447 to 451     0       0       3.3 to 3.4
Annex A 256-QAM, 1 to 2 kHz, 64 channels    offsets:256:A           1,747 to 2,885  475 to 1,678   0       0       11.0 to 13.3
Annex B 256-QAM, the same                   offsets:256:B           2,389 to 7,127  667 to 4,802   9       0       12.1 to 14.6
Annex C 256-QAM, the same                   offsets:256:C           1,922 to 5,106  499 to 3,972   1       0       11.9 to 14.4
64-QAM, 1 to 2 kHz, Annex A, B, C, 96       offsets:64:A, B, C      1,493 to 2,136  255 to 1,063   0       0       2.2 to 4.2
channels
256-QAM, 1 to 2 kHz, -3 dB, Annex A, B, C,  offsets:256:A:-3 and    1,734 to 6,391  458 to 4,701   6       0       11.3 to 14.8
96 channels                                 B, C
256-QAM, 1 to 2 kHz, -6 dB, Annex A and B,  offsets:256:A:-6 and B  1,733 to 5,999  455 to 4,612   6       0       11.9 to 15.2
64 channels
Annex C 256-QAM, 1 to 2 kHz, -6 dB, 32      offsets:256:C:-6        2,044 to 5,291  348 to 4,173   2       0 to 1  12.3 to 14.6;
channels                                                            (31 of 32)                                     108.4
=========================================== ======================= =============== ============== ======= ======= ============

Of the 480 channels 1 to 2 kHz off, 479 lock within their first attempt. The one that does not is
an Annex C 256-QAM channel 6 dB below the nominal level and 2 kHz below its bin centre (seed 2).
After its midway restart it ends acquisition at symbol 3,961 but returns to it twice, and it is
still unlocked at the end of the run, 645 symbols after its retry. Annex B 256-QAM locks latest,
because its held taps leave the most interference: 19 of its 128 channels need the midway restart,
and the latest lock comes at symbol 7,127. The 64-QAM channels end acquisition at
symbols 255 to 1,063 with the carrier already followed. On plan_b and plan_b_noise (seeds 12 and
32) every channel locks within its first attempt, at symbols 1,275 to 2,967.

Most of a first lock is the 1,024 quiet symbols that lock asks for. The error power of a locked
256-QAM channel, 11 to 14 here, is 35 to 36 dB MER; beside occupied neighbour bins it is higher, as
given under Channelizer.

The equalizer counts its busy cycles and the samples it takes. A write to SNAP copies both counts into
the snapshot pair, and the workload prints their ratio as ``FIGURE eq_cycles_per_sample``, which must
be at most 9.

Trellis and sync
~~~~~~~~~~~~~~~~

For Annex A and C the sync unit decodes the two differentially coded MSBs, demaps symbols to bytes
(one symbol a byte at 256-QAM, four symbols to three bytes at 64-QAM), and searches for the sync byte
(0x47, inverted to 0xB8 every eighth packet) every 204 bytes. Either 0x47 or 0xB8 counts at a sync
position. Sync is declared at the third sync byte in place, and output starts with that byte. The
eighth miss in a row drops sync, stops the output at that sync position and tells the channel's
deinterleaver engine. At 64-QAM the four byte alignments are watched at
once: a sync byte opens a candidate at its symbol position (up to three an alignment), and a second
sync byte 272 symbols (204 bytes) later at the same place picks that alignment.

For Annex B the trellis unit decodes the TCM layer. Each of the two 16-state Viterbi decoders takes
one add-compare-select step a cycle. The uncoded bits of each QAM symbol are held as coset candidates
over the decision delay, and the coded bits are re-encoded to pick them. The differential precoder is
undone on the decoded bits. The sync unit then finds the FEC frame trailer, derandomizes and passes
seven-bit symbols on.

- The decision delay L is 28 steps (seven trellis groups, 35 symbols), about 5.6 constraint lengths.
- Each channel owns six words of the trellis RAM: 8-bit path metrics compared modulo 256,
  register-exchange survivors, and a ring of 35 coset entries of 10 bits.
- The branch cost is the distance to the coset in eighths of a level, 0 to 16.
- Every symbol reads its channel's six context words and writes them back, 12 accesses on the RAM's
  single port. Up to 8 channels one ACS unit takes the I step and then the Q step, and a symbol takes
  16 cycles. At 9 and 10 channels each decoder has its own unit and the next symbol starts on the
  last write, so a symbol takes 14 cycles. A symbol that follows one of its own channel waits one
  more cycle, because that channel's state is written on the same edge.
- The symbol stream brings at most one symbol every two slots (18 cycles up to 8 channels, 16 at 9
  and 14 at 10), so the trellis never falls behind the stream. Its loads in plan B are below, and
  plan A carries no Annex B.
- In-phase channels finish their groups together, so the symbol FIFO is 4 deep and the group FIFO 8
  deep. A symbol that finds the symbol FIFO full is lost, and an assertion stops the simulation.
- Annex B symbols leave the sync unit at least 12 cycles apart, because each deinterleaver engine's
  input queue holds four.
- The trellis group boundary is found by a hard-decision search for the trailer: every symbol is taken
  as a possible group end, and the uncoded bits of its nearest point are held against the trailer's
  sync bits (26 at 256-QAM, two wrong bits accepted; 20 at 64-QAM, exact, in both of the layouts that
  alternate from frame to frame). A hit on an unlocked channel moves the group position without
  dropping a symbol, and seven group ends later the frame's first group leaves with a mark, on which
  the sync unit locks. The groups after a move carry errors until the path metrics and survivors
  have settled on the new alignment, up to about 24 groups (120 symbols). The deinterleaver spreads
  them over many codewords, and the RS code absorbs them.
  About one symbol in 190,000 gives a false hit at 256-QAM while hunting.
- Frame sync is lost after three missed trailers in a row.

========== ================= ============================ ============================
CHANNELS   cycles a symbol   load, all 256-QAM (148.7)    load, all 64-QAM (157.6)
========== ================= ============================ ============================
8          16                86.1%                        81.2%
9          14                84.8%                        80.0%
10         14                94.2%                        88.8%
========== ================= ============================ ============================

The figures in brackets are the cycles between symbols of one channel on plan B's clock. At 10
channels the RAM port is busy in 81% of all cycles.

Deinterleaver and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel owns a region of the bank address space: branch FIFOs, their pointer words, and a
two-codeword staging area. Branch FIFO words pack 4 bytes or 5 seven-bit symbols, and every write is a
read-modify-write of the branch's current word. Branch pointers are kept in the banks, not in flops.
For Annex B at 8 channels a region is 1,626 FIFO words, 26 pointer words and 52 staging words, so
1,704 words, and 13,632 of the 14,336 words are used. At 6 channels it is 10,224 of 10,240 words.

Channel c's region starts at flat word 1,704 c for every annex; a flat word w is word w mod 2048 of
bank w / 2048. The region is laid out as below, in words from the region's start. A pointer word
holds each branch's offset within its FIFO, five 7-bit offsets (B) or four 8-bit offsets (A/C).

============== ================== ==================
item           Annex B            Annex A/C
============== ================== ==================
pointer words  0 to 25            0 to 2
staging halves 26 to 77           26 to 127
branch FIFOs   78 to 1,703        128 to 408
============== ================== ==================

The interleaver's branch j delays by j M (J.83 Annex A, as in DVB-C), and the sync byte takes branch 0
undelayed, so here branch j delays by (I - 1 - j) M. Annex B uses I = 128, J = 1 in the same way. A
channel aligns on the first dl frame mark after a restart, and the first 11 (A/C) or 127 (B) codewords,
which come out of unfilled FIFOs, are discarded. Each engine has a 4-entry input queue, so bursts of
four symbols 9 cycles apart are absorbed at an average of one symbol per 25 cycles or more.

The arbiter grants one of ``CHANNELS + 2`` requesters a cycle, round robin: one per channel, the RS
reader and the maintenance port (pointer clear and AHB bank access). The pipeline is request, grant
and address flop, SRAM edge, read-data flop at the bank, and the bank mux flop back at the requester,
so registered data returns 4 cycles after the request.

The RS reader serves channels with a codeword or flush marker waiting in round robin. A restarted
channel stays silent until its old codewords and its flush marker have left, because its new layout
can overlap them.

A codeword that is complete in staging waits for the RS reader. While ``ts_tready`` is low (seen
through a synchronizer), a channel whose second staging half reaches 64 symbols while its first still
waits discards the waiting codeword and counts it in DROPS. While ``ts_tready`` is high a codeword is
dropped only if the reader has not taken a complete codeword within 64 symbol times, which the RS
decoder's 300 cycles a codeword keep far away. That leaves about 8,700 cycles after ``ts_tready`` rises to drain the staged codewords of all
channels, against about 3,300 needed.

Every dropped codeword is reported downstream, in order with the channel's codewords, by a marker on
the codeword stream (``flush`` set, data = the number of codewords dropped since the last marker,
counted modulo 8 and never 0; a restart's marker carries 0). A channel's drop marker goes ahead of its
waiting codeword, which goes ahead of a restart marker. The RS decoder passes markers with their data
and annex bit. For Annex A/C the framer moves its dispersal PRBS and its 8-packet group count on by one
packet per dropped codeword, so the following packets leave intact. For Annex B a drop marker acts as a
restart marker: the open packet is padded and flagged, and the checksum hunt starts again.

A loss of Annex A/C frame sync is sent as a restart marker too. The engine raises it once every
symbol that arrived before the loss is staged, so it follows every codeword completed before the gap,
including the one the last byte completed. Only when the channel's waiting codeword is held by
back pressure until the first codeword after the gap completes does that codeword go ahead of the
marker, and its packet then leaves flagged. The engine keeps its branch alignment across the gap.
The sync unit stops at a sync position and resumes with a sync byte, so whole packets of 204 bytes
(17 commutator turns) are missing and the sync byte still takes branch 0. The 11 codewords completed
after the gap mix two codewords in each and hold at least 17 wrong bytes, so they fail.

Annex B needs no such marker. A loss of FEC frame sync also removes whole frames, and the framer's
checksum lock runs across the gap. The codewords around the gap mix symbols from both sides and keep
failing for far longer than the eight packets that the framer takes to drop its lock, so the framer
is hunting again when correctable codewords of the new phase arrive.

RS decoder
~~~~~~~~~~

One decoder serves every channel and switches code per codeword: (204,188) shortened from (255,239)
over GF(256) with x^8 + x^4 + x^3 + x^2 + 1, or (128,122) over GF(128) with x^7 + x^3 + 1. Syndromes
are formed as symbols arrive, then Berlekamp-Massey, Chien search and Forney run while the next
codeword loads. The 128x64 buffer holds three codewords. A codeword with more errors than the code can
correct passes uncorrected and is marked failed.

For Annex A the roots are alpha^0 to alpha^15 and the first byte is the highest degree. For Annex B the
code is the (127,122) code with roots alpha^1 to alpha^5 and the 128th symbol is the extension
c(alpha^6), so Berlekamp-Massey runs over six syndromes. If its last step would lengthen the locator,
the locator is kept and the extension symbol is counted as the corrected one. The decoder takes 300
cycles per Annex A codeword and 171 per Annex B codeword at full rate.

Framer
~~~~~~

For Annex A and C the framer derandomizes with 1 + x^14 + x^15, reloading the register after each
0xB8 sync byte of a correctable codeword, restores 0x47, and sends the 188-byte packet as 47 beats.
For Annex B it joins the 122 seven-bit message symbols of each codeword into a bit stream, finds
packet boundaries with the J.83 Annex B parity checksum, and restores 0x47 in place of the checksum.
Its per-channel state (bit residue, partial beat, beat count, checksum) is in flops.

- The checksum over a packet's 187 bytes travels in the sync position of the next packet. It is
  computed with g(x) = 1 + x + x^5 + x^6 + x^8 and b(x) = 1 + x + x^3 + x^7 over a 1,504-bit window, so
  that a valid window gives the syndrome 0x47 (an all-zero payload gives the checksum 0x67).
- Two checksum hunters serve the channels that hunt. Each has a 1,504-bit history and a 16-entry table
  of single matches, and reports a place only where it matched one packet earlier too. The channel
  then locks on one more match at the next boundary, three matches in all, and the hunter is free again
  when that check starts. A channel loses lock after eight consecutive misses.
- After a restart or a loss of frame sync, Annex A/C packets ahead of the first 0xB8 of a
  correctable codeword are not sent. After a loss this leaves out the 11 failed codewords that
  straddle the gap and up to seven correctable ones before the next group start. The PRBS also
  reloads when an 0xB8 is due and missing, so one corrupted sync byte does not spoil the next seven
  packets. An 0xB8 in a failed codeword is not trusted and starts no group, so the group count runs on.
- An Annex B packet is errored only when a failed codeword touched its bytes 1 to 187.
- The framer takes 2 cycles per Annex A byte and 9 per Annex B symbol, against one byte per 17 cycles
  needed at 8 channels.

A packet containing data of a failed codeword has ``ts_tuser`` set on its last beat.

TS output
~~~~~~~~~

A 16-word FIFO with Gray pointers carries beats to ts_clk. Beats of different channels may
interleave, because an Annex B packet spans two or three codewords that arrive far apart, and a
whole-packet buffer for every channel does not fit. Within one ``ts_tid`` the 47 beats of a packet
leave in order.

After a TS reset the framer keeps a beat that it has presented on the beat stream until it is taken,
and the FIFO takes and drops that one beat, since its packet is cut. Each side of the FIFO holds its
reset state until the other side has echoed it back, so both pointers
are zero before either side uses the FIFO again. After a core reset the read side pads open packets
one channel at a time, lowest channel first, once the beat on the port has been taken.

Budgets
-------

- plan_a binds: 941 ps, less 30 ps of uncertainty and 5% derate. The fakeram views are typical only
  and carry a 10% derate. After a macro output (218 ps x 1.1, 80 ps of clock skew that the macro
  clocks share, setup and derates) about 510 ps remain, so a macro output feeds at most a mux before
  its first register, placed beside the macro. The write side has about 660 ps.
- Sample inputs are registered at the west edge. The neighbour launches them within 0 to 420 ps of
  the rising edge of smp_clk at the pin, so 941 - 420 - 30 leaves 490 ps for the pin-to-flop path,
  less the lag of smp_clk at its pin behind the sample registers' clock (48 ps at SS in run 20).
  AHB and TS outputs come straight from flops.
- ck_core insertion is at most 350 ps from the PLL pins through the mux, with 80 ps of skew in both
  plans: mux at most 95 ps, trunk at most 115 ps (M7, wide rule), fan-out and clock gates at most
  100 ps, 310 ps in all or 326 ps derated. The SRAM clock pins are balanced with the registers and
  meet the 60 ps clock-pin slew at TT.
- Power: the fakeram macros count 1.5 mW (2048x39) and 0.8 mW (others) each, 13.7 mW at 8 channels.
  The static drop limit of 2% of each rail is this block's share; the chip's own drop adds to it.
- SLVT cells stay under 35% of cells: RVT and LVT first, SLVT by repair only where slack needs it.

Constraints
-----------

Each mode has one SDC (constraints/plan_a.sdc, plan_b.sdc and shift.sdc). It names the master of
ck_core and sets the mode's case analysis, then sources the common parts: qfe_clocks.sdc (clocks,
uncertainty, derates), qfe_ports.sdc (drivers, loads and port budgets), qfe_scan.sdc (scan ports,
shift only) and qfe_crossings.sdc (asynchronous resets and clock crossings). Port budgets count from
the mean arrival of their clock at the registers, and the samples from smp_clk at its pin. Budgets,
derates and uncertainty are not exceptions and are not listed here.

Every exception of each mode is listed below with its reason. The last column says whether it
removes a path inside one clock and, where it does, what shows that path safe. The crossing bounds
(max delay of one period with ``-ignore_clock_latency``, no hold check) all lie between clocks that
are asynchronous to each other, and the sign-off's crossing check matches each crossing against its
scheme in signoff/qfe.toml (synchronizer, reset or qualified data). One entry is taken on its reason
alone. In shift ck_scan clocks the core reset synchronizer, whose release condition joins the
enables and reset states of the raw ck_a and ck_b sides. A glitch of that join can at most assert
the core reset for one ck_scan cycle, and that reset reaches only D inputs of scan flops.

plan_a
~~~~~~

================================== ======================================== ==========================================
exception                          reason                                   inside one clock
================================== ======================================== ==========================================
case analysis ``scan_mode`` = 0    scan is off; the muxes pass the PLL      no; it removes the ck_scan legs of the
                                   clocks, hclk and ts_clk                  muxes, which shift times
case analysis ``scan_en`` = 0      scan is off                              no; the scan flops keep their SI checks
                                                                            (the cell's unconditioned checks), and
                                                                            only the scan_en net itself goes untimed
case analysis on u_gate_b.u_icg    PLL B's gate is closed in plan A, so     inside ck_core: it removes the clock
pin ENA = 0                        ck_core is ck_a alone                    through gate B. The plan-switch bench
                                                                            asserts that the gated clocks are never
                                                                            high together, that after a switch the
                                                                            edges come from the selected PLL with no
                                                                            pulse through the other gate, and that
                                                                            no phase is under 470 ps
ck_core, generated clock on the    the mux output is the root of the core   a clock on an inner pin; the plan-switch
inner pin u_clock_control.u_mux.   tree; its master follows the mode        bench asserts that ck_core runs at the
u_mux/Y, master ck_a                                                        selected PLL's period
smp_clk, generated clock on the    the neighbour runs on it, and the        a clock on a port; the RTL assigns it
port smp_clk, master ck_core       samples count from it                    from ck_core, and the sign-off's
                                                                            equivalence check holds the routed
                                                                            netlist to the RTL
scan_in: max delay 941 ps from     in this mode scan_in is an asynchronous  no; the port has no clock
the port, no hold check            input, and scan_en keeps SI unselected
scan_out: setup not checked,       the last flop of a chain runs on a       no; it lies between the functional
output delay against ck_scan       functional clock with no fixed relation  clocks and ck_scan
                                   to ck_scan; its hold check stays
core_rst_n and ts_rst_n: max       asserted at once and released through    no; the ports have no clock. The
delay 941 ps, no hold check        synchronizers                            four-state reset run releases them in
                                                                            both orders
hclk to ck_core and back, 941 ps   AHB requests, config sets and their      no
                                   acknowledgements
ts_clk to ck_core and back, 941 ps TS FIFO pointers, ts_tready and the      no
                                   reset states
hclk to ck_a, 941 ps, and to       plan bit into the mux synchronizers      no
ck_b, 1254 ps
ck_a to ck_b and back, 941 ps      gate handshake of the mux                no
ck_b to ck_core, 941 ps            gate B's state seen from the core (core  no
                                   reset release, plan in effect)
================================== ======================================== ==========================================

ck_a to ck_core keeps its full check in plan_a, because ck_core derives from ck_a.

plan_b
~~~~~~

================================== ======================================== ==========================================
exception                          reason                                   inside one clock
================================== ======================================== ==========================================
case analysis ``scan_mode`` = 0    as in plan_a                             no, as in plan_a
case analysis ``scan_en`` = 0      as in plan_a                             no, as in plan_a
case analysis on u_gate_a.u_icg    PLL A's gate is closed in plan B, so     inside ck_core; the plan-switch bench,
pin ENA = 0                        ck_core is ck_b alone                    as for gate B in plan_a
ck_core, generated clock on        as in plan_a                             as in plan_a
u_clock_control.u_mux.u_mux/Y,
master ck_b
smp_clk, generated clock on the    as in plan_a                             as in plan_a
port smp_clk, master ck_core
scan_in: max delay 941 ps, no      as in plan_a                             no
hold check
scan_out: setup not checked        as in plan_a                             no
core_rst_n and ts_rst_n: max       as in plan_a                             no
delay 941 ps, no hold check
hclk and ck_core, ts_clk and       as in plan_a                             no
ck_core, both ways, 941 ps
hclk to ck_a, 941 ps, and to       as in plan_a                             no
ck_b, 1254 ps
ck_a to ck_b and back, 941 ps      as in plan_a                             no
ck_a to ck_core, 941 ps            gate A's state seen from the core        no
================================== ======================================== ==========================================

plan_b bounds scan_in by ck_a's period too, which is tighter than its own 1,255 ps.

shift
~~~~~

================================== ======================================== ==========================================
exception                          reason                                   inside one clock
================================== ======================================== ==========================================
case analysis ``scan_mode`` = 1    ck_scan passes the core mux and the      no; it removes the PLL, hclk and ts_clk
                                   hclk and ts_clk root muxes, so every     legs of the muxes, which plan_a and
                                   chain shifts on ck_scan                  plan_b time
ck_core, generated clock on        the mux output, master ck_scan           a clock on an inner pin; the scan shift
u_clock_control.u_mux.u_mux/Y,                                              run shifts every chain through it
master ck_scan
smp_clk, generated clock on the    as in plan_a                             as in plan_a
port smp_clk, master ck_core
core_rst_n and ts_rst_n: max       as in plan_a                             no
delay 941 ps, no hold check
ck_scan to ck_a, 941 ps, and to    the plan bit's register runs on ck_scan  no
ck_b, 1254 ps                      in shift, and the PLLs keep running
ck_a to ck_b and back, 941 ps      gate handshake of the mux                no
ck_a to ck_core and ck_b to        the PLL gates' states seen from the      no
ck_core, 941 ps                    core, which now runs on ck_scan
================================== ======================================== ==========================================

The scan ports count 4,000 ps in and out from ck_scan in shift (qfe_scan.sdc), and the AHB and TS
ports keep their functional budgets against ck_scan. These are budgets, not exceptions.

``scan_en`` has no case analysis in shift, so shift and capture are both timed on ck_scan at 10 ns.
That covers the paths between the functional domains, which all run on ck_scan in this mode, and the
``scan_en`` net to all 26,501 SE pins. The port has an input delay of 3,000 ps (min) to 7,000 ps
(max) from the mean arrival of ck_scan at the registers, as the other scan ports have. A tester
changes ``scan_en`` on the falling edge of ck_scan within 2 ns either way, which any tester can hold,
and the window leaves 3 ns for the ``scan_en`` tree before either rising edge. The D checks of the scan flops were timed
before as well (the cell's unconditioned checks); the worst capture hold at FF is 17.1 ps, at the
second stage of the plan bit's synchronizer on raw ck_b.

Floorplan
---------

The core is about 254 x 254 um: 28,740 um2 of macros and about 7,500 um2 of cells at 56% utilization,
counted as cells, taps and macros over the core area. The outline is recomputed at the first
synthesis and locked at RTL freeze. Data flows west to east around the bank array.

- Bank array in the north-east corner: the seven 2048x39 banks in three pairs and one single bank,
  each pair's pins facing a shared 10 um channel that holds no cells, about 190 x 167 um. The banks are
  placed R180 (pins east) and MX (pins west), so that clk, ce, we and addr come to the array's south
  edge. The arbiter, deinterleaver engine and bank staging flops sit in a strip along that edge.
- West column (x 0 to about 64 um): sample pins and smp_clk at mid height, the channelizer and its
  history RAM at the west edge, pins facing the logic. The AHB slave and registers sit in the
  north-west corner under the AHB pins.
- South band (y 0 to about 87 um): the demodulator with its context RAM, then the trellis with its RAM
  and the sync unit; the clock control group (Core clock mux) fixed just inside the PLL pins at x = 84
  to 101 um; the RS decoder, its
  128x64, the framer and the TS FIFO in the south-east under the TS pins. No ck_core register sits
  above y = 150 um in the west column.
- Signals use M1 to M7: pins on M4/M6 on the east and west edges, M5/M7 on north and south. M8 and M9
  belong to the chip's grid, so the block grid ends at M7: M1/M2 rails, M5/M6 straps over and between
  the macros, and M7 stripes that are the block's supply pins. The drop check is fed where the chip's
  M8 straps cross those stripes, at the 25 um strap pitch that the integration notes require. Every
  cell has a tap within 30 um.

Spare cells
~~~~~~~~~~~

The block is placed four times on the chip, so a late logic fix should need metal layers only. The
layout therefore carries spare cells, about 1% of the standard cells. They are no logic of the RTL but
the layout's provision for a metal-only fix of its function, and they are counted apart from the
function's cells.

- Groups on a 20 um lattice that starts 10 um in from the core's corner. Where the demodulator or
  the FEC has registers within 20 um, the centre of each lattice square gets a group too, so those
  regions hold about twice the density of the rest. A site with fewer than 400 cells in its square,
  or within 1 um of a macro or bank channel, gets none.
- Each group has its own TIELOx1 and tie net (``spare_tie_NNNN``), an INVx2, a NAND2x1 and a NOR2x1,
  and four more cells in turn from BUFx2, AOI21, OAI21, AOI22, OAI22, AO22 (the kit has no MUX2, so
  AO22 and a spare inverter stand in for one) and SDFHx1.
- In run 32, 178 groups: 1,246 spare gates and flops and 178 tie cells, 133.6 um2 in all, RVT,
  named ``spare_KIND_NNNN``. They are created after global placement and legalized with the rest,
  and they add 0.15 points to the utilization, which the floorplan check counts with them (55.97%).
- Spare gates and tie cells are dont_touch. The 44 spare scan flops are not, because the tree builder
  stops on a dont_touch flop. They are clock-tree sinks on ck_core with D, SI and SE tied low, so the
  timer has no unclocked register and no path through them, and they stand outside every chain.

An ECO finds a free spare by its name and unconnected output and moves its inputs off the tie net.

Scan
----

About 10,000 flops are stitched into chains split by functional clock (ck_core, hclk, ts_clk), at most
450 flops each (the limit is 500), and no chain ends on a synchronizer's first stage. The number of
chains S is fixed at the first synthesis. The only clock gates are the two PLL gates of the core clock
mux, whose SE is tied low, because ``scan_mode`` takes ck_scan past them. These flops are not scanned: the core clock mux control and its synchronizers on raw ck_a and ck_b, and every
reset synchronizer. The scan ports stand in the RTL with outputs tied low; the chains are stitched in
the layout. The spare scan flops are created after the chains and stay off them.

Verification
------------

A Python reference model of the transmit chain (randomizer, RS, interleaver, mapper with the Annex A
differential coding, Annex B trellis with its precoder and FEC frame, pulse shaping and placement in
the 32-bin segment) writes the testbench's stimulus and expected packets into tests/cases. The
testbench checks every packet of every channel, in order, against what was sent.

============================= ===================================================================
run                           what it shows
============================= ===================================================================
workload                      plan A, 8 Annex A 256-QAM channels at 6.952 MBd, each 300 to 450
                              ppm off its programmed rate; LOOP written with a carrier integral
                              shift of 6, and from symbol 3,200 each carrier steps by 1.5 to 2 kHz
                              up or down; the first 4 packets a channel match;
                              FIGURE eq_cycles_per_sample; power activity
plan_b                        8 Annex B 256-QAM channels in phase, then a B/C mix, at the four
                              90 degree lock phases; packets match, DROPS stays 0
plan_b_noise                  the plan_b case with white noise of 5 LSB rms a dimension (about
                              33 dB in a channel's band), short form: the Annex B banks hold no
                              wrong symbol
plan_b, packet form           the plan_b case played on to 3.58 ms: the four Annex B 256-QAM
                              channels and the two Annex C channels each match 3 packets in order,
                              and each first packet leaves by the model's time for it; the Annex B
                              64-QAM channels are held to frame sync
rs_errors                     codewords with errors up to and past t; corrected or flagged, and
                              CORRECTED equals the correctable errors of the packets received;
                              sync bytes blanked ahead of a known one and a false 0x47 planted, so
                              frame sync shows at the third true sync byte, neither before nor
                              more than 64 symbols after
resets                        each reset alone in mid traffic with a bank read pending; an access
                              in the first cycle after release; whole packets only
sync_faults                   plan A, two Annex A 256-QAM channels: a failed codeword at group
                              place 3 whose sync byte reads 0xB8, and nine codewords with a wrong
                              sync byte, so frame sync drops and returns; no packet without
                              ts_tuser differs from the one sent, and both channels are back in
                              order by the end of the list
acquisition                   plan A, two Annex A 256-QAM channels at -6 dB with symbol clocks
                              450 ppm off and one at 0 dB between two at +6 dB; each delivers,
                              with no flagged packet, the packets due if it locked at the retry
                              (8,192 symbols)
carrier_offset                two cases of eight channels on bins four apart, 1 to 2 kHz off their
                              bin centres, up and down: carrier_offset on plan A (six Annex A
                              256-QAM, two 64-QAM), then after a plan switch carrier_offset_b
                              (three Annex C and three Annex B 256-QAM, one 64-QAM of each); each
                              channel shows LOCK before its retry would come (lock.hex, counted
                              from the case's first sample) and delivers the packets due as in
                              acquisition, and the Annex B channels list no packets
plan_switch                   ten switches at random phase under traffic, with and without
                              backpressure; mux output phases at least 470 ps, stops at most four
                              ck_b cycles
backpressure                  ts_tready toggling; order kept, drops counted only while low
registers                     every register, the bank port, reset values, ERROR responses
============================= ===================================================================

Each run has a cycle budget and a watchdog, and prints its cycles as ``FIGURE cycles``. The RTL
simulates at about 70,000 ck_core cycles a second in Verilator, so the sign-off list holds the
workload to 4 packets a channel, rs_errors to 1,000 us and plan_b to about 572 us, and runs resets,
plan_switch and backpressure in short forms that check the protocol, register and sample-flow rules
without reaching packets (``+budget_us``). The packet form of plan_b is the one long run. It carries
the Annex B path from the trellis through the (128, 1) deinterleaver, the (128,122) code and the
checksum hunters to the TS port at eight channels, and nothing shorter can: an Annex B 256-QAM
channel's first packet comes after about 0.41 ms of acquisition up to the first trailer, 2.79 ms of
deinterleaver delay (16,256 RS symbols) and three checksum matches, and channels 2 and 3 wait two
packets more for one of the two hunters. Settings for faster acquisition (LMS shift 8 to 10, earlier
trailers) lost the first trailer on one to four 256-QAM channels, so the case keeps the reset loop
settings. The short plan_b judges frame sync on every channel, waits
until the Annex B banks hold about 260 symbols past the sync point, and then reads the Annex B
channels' deinterleaver banks over AHB and compares their symbols with the model's (at most 3
wrong symbols in 128, plus 3). The full-length runs take 20 to 50 s each and are made by hand;
plan_b needs 4.8 ms of simulated time for the first Annex B 64-QAM packets. The model takes 64-QAM
Annex A and C channels as acquired after 1,600 symbols.

The sync_faults, acquisition and carrier_offset runs and the end of the packet form print one
``FAULT`` line for each fault they check, with PASS or FAIL and the measured figures. The packet form ends by writing ERRORED of channel 3 with ahb_hresetn low one to three
hclk edges after the address phase, and reads every counter back. A write taken at a wrong counter
needs the crossing's skew, which zero-delay runs lack, so the AHB unit bench also fails wherever an
access field changes while ``access_request`` is high or within the crossing's bound of its fall
(given under resets above). Its FAULT 6b case runs the cut write on plan B's ck_core with a BANK_DATA or
DROPS address phase in the next hclk edge. The acquisition case
keeps to five channels, because two more at +6 dB clip the sample word on 0.4% of the samples. The
twelve runs of the sign-off list took 196 s in all in the sign-off's own bench run (run 47), against
the 200 s that the bench states. Each carrier_offset case is a trial of eight channels, because
channels four bins apart do not disturb each other. Both cases are played in one run of about 3.8
million core cycles, so the list keeps to the twelve runs that the sign-off's design check allows.

The bench's sample player is the neighbour: it drives a sample on the falling edge of smp_clk, so
samples pause while a plan switch stops ck_core. A watch on smp_clk checks that every sample is
taken at one rising edge, that no phase is under 470 ps, that a gap over 1.5 ck_b periods counts as
a stop, that every change of plan shows one stop of at most four ck_b periods, and that the clock
runs at the new plan's period afterwards.
After a core reset the bench plays the case from its start. Packets before a channel's acquisition
are not judged; after it every packet must match in order.

RTL freeze
----------

The RTL is frozen at commit d0746ac, after the first full pass of the layout and the sign-off runs
on it. From there an RTL change needs a reason from a report, a review or a failing test, and its
commit names that reason.

The frozen RTL has changed once since, at commit c7b1215, for review finding I1. The block had no
port that carried ck_core, so a neighbour could not be clocked from the core clock mux inside it.
The change adds the output ``smp_clk``, which forwards ck_core to the DDC neighbour, and the sample
inputs now count from it.

The second change, at commit 55c7e14, follows the plan-switch run with the layout's delays. Its
AO222 fell 7 ps later than it rose at SS, so the low phase of ck_core in plan A was 463.4 ps against
the 470 ps of the requirements. The cell-level mux now uses a NOR3 and a NOR2 (Core clock mux above),
with the same logic function.

Since release 1.1 the RTL has changed for the faults that its ports showed (doc/design_review.rst,
rows F1 to F6) and, after run 44, for the acquisition 1 to 2 kHz off and the loading of the AHB
access fields (runs/r15_acquisition.rst). Each of these commits names the bench line that failed
before it.

References
----------

- ITU-T Recommendation J.83, Digital multi-programme systems for television, sound and data services
  for cable distribution: Annexes A, B and C.
- "FPGA Implementation of Channel Coding and Multi-Frequency Modulation for a Cable Digital TV
  Broadcasting System", master's thesis: Annex A framing, energy dispersal, RS code and interleaver.
- "Research and Implementation of Carrier Recovery for a DVB-S Channel Receiver Chip", master's
  thesis, Zhejiang University: the carrier loop.
