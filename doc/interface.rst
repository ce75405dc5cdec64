QFE interface
=============

This is what an integrator and a testbench see of the QFE: its ports, its registers, and the outcome
wherever two requests meet on one address or resource. ``C`` stands for the parameter ``CHANNELS``
and ``S`` for the number of scan chains.

Ports
-----

=================== ====== ====== ========= ====================================================
port                dir    width  clock     meaning
=================== ====== ====== ========= ====================================================
ck_a                in     1      -         PLL A, 1062.5 MHz, plan A
ck_b                in     1      -         PLL B, 796.875 MHz, plan B
ck_scan             in     1      -         scan shift clock, 100 MHz
core_rst_n          in     1      async     core reset, active low
scan_mode           in     1      static    test mode: ck_scan clocks every flop
scan_en             in     1      ck_scan   shift enable
scan_in             in     S      ck_scan   chain inputs
scan_out            out    S      ck_scan   chain outputs (tied low in the RTL)
smp_clk             out    1      -         ck_core forwarded to the DDC neighbour
smp_i               in     10     smp_clk   in-phase sample, two's complement
smp_q               in     10     smp_clk   quadrature sample, two's complement
smp_valid           in     1      smp_clk   sample strobe, at most one in four cycles
ts_clk              in     1      -         analyzer clock, 156.25 MHz
ts_rst_n            in     1      async     TS side reset, active low
ts_tdata            out    32     ts_clk    four packet bytes, the first in [7:0]
ts_tid              out    4      ts_clk    channel number
ts_tlast            out    1      ts_clk    last (47th) beat of a packet
ts_tuser            out    1      ts_clk    on the last beat: packet errored or padded
ts_tvalid           out    1      ts_clk    beat valid
ts_tready           in     1      ts_clk    analyzer ready
hclk                in     1      -         AHB clock, 250 MHz
ahb_hresetn         in     1      hclk      AHB reset, active low, released on hclk
ahb_hsel            in     1      hclk      slave select
ahb_haddr           in     12     hclk      byte address
ahb_htrans          in     2      hclk      transfer type
ahb_hwrite          in     1      hclk      write
ahb_hsize           in     3      hclk      transfer size; only 32-bit (2) is accepted
ahb_hwdata          in     32     hclk      write data
ahb_hready          in     1      hclk      bus ready
ahb_hreadyout       out    1      hclk      slave ready
ahb_hrdata          out    32     hclk      read data
ahb_hresp           out    1      hclk      ERROR response
=================== ====== ====== ========= ====================================================

Pin map
-------

=========== ==================================================================================
side        ports
=========== ==================================================================================
west        smp_i, smp_q, smp_valid, smp_clk
east        ts_clk, ts_rst_n and the ts_* stream
north       hclk and the ahb_* bus
south       ck_a, ck_b, ck_scan, core_rst_n, scan_mode, scan_en, scan_in, scan_out
=========== ==================================================================================

Positions and layers are in integration.rst.

Samples
-------

The DDC neighbour is clocked by ``smp_clk``, which is ck_core forwarded from the block's clock tree.
It launches ``smp_i``, ``smp_q`` and ``smp_valid`` within 0 to 420 ps of the rising edge of
``smp_clk`` at the block's pin, and the block samples them on every rising edge of ck_core. A sample
is taken when ``smp_valid`` is high. Samples closer than four cycles apart are not allowed. The
segment is 256 MS/s on plan A and 192 MS/s on plan B, and bin k (0 to 31) is centred at k fs / 32,
with bins 16 to 31 standing for negative frequencies.

``smp_clk`` stops low within one PLL cycle of ``core_rst_n`` falling and stays low until the core
clock mux reopens after the release. It also stops low while a plan switch stops ck_core. The
neighbour sees no edge then. Samples taken before the core leaves reset are discarded.

Transport stream
----------------

The port is an AXI4-Stream master on ts_clk. A packet is 188 bytes in 47 beats of one ``ts_tid``, in
order, with ``ts_tlast`` on the 47th beat. ``ts_tuser`` is defined on the last beat only: it is high
when a byte of the packet came from an uncorrectable codeword, or when the packet was padded after a
restart or a core reset (padding bytes are 0x00). Beats of different channels may interleave.
``ts_tvalid``, ``ts_tdata``, ``ts_tid``, ``ts_tlast`` and ``ts_tuser`` stay stable while
``ts_tvalid`` is high and ``ts_tready`` low. ``ts_tvalid`` is low from the first ts_clk edge with ``ts_rst_n``
asserted until the first cycle after it ends.

Packets of one channel leave in order, and none is dropped while ``ts_tready`` is high. A codeword is
dropped only while ``ts_tready`` is low, once the channel's second staging half holds 64 symbols
(bytes for Annex A/C) while the first still waits; each drop counts one in DROPS. After a restart or
a loss of frame sync, an Annex A or C channel sends no packet until a correctable codeword brings the
inverted sync byte 0xB8.

AHB slave
---------

The slave is AHB-Lite with 32-bit transfers only. A transfer with ``ahb_hsize`` other than 2 gets a
two-cycle ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY. Addresses
that name no register read 0 and ignore writes, with OKAY and no wait state, also during a core reset.
Address bits [1:0] are ignored.

Registers below 0x100, BANK_ADDR and BANK_HIGH live on hclk and answer with no wait state, also
during a core reset. The registers from 0x100 to 0x7FF and BANK_DATA are on the core side: an access waits (``ahb_hreadyout`` low) while a request crosses to ck_core
and back, at most 64 hclk cycles. While the core is in reset, such an access gets an ERROR response.
An access that the core has not answered when its reset is seen on hclk, up to three hclk cycles
after ``core_rst_n`` falls, ends with ERROR; one answered before that ends OKAY.

========= ============ ==== ======================================================================
address   name         kind fields (reset value)
========= ============ ==== ======================================================================
0x000     INFO         RO   [3:0] CHANNELS, [7:4] banks (CHANNELS - 1), [11:8] equalizer slot
0x004     CTRL         RW   [0] PLAN: 0 plan A (8 MHz), 1 plan B (6 MHz) (0)
0x008     LOOP         RW   [3:0] carrier proportional shift (4), [7:4] carrier integral shift
                            (10), [11:8] timing proportional shift (6), [15:12] timing integral
                            shift (13), [19:16] LMS step shift (11), [23:20] AGC step shift (8);
                            the timing shifts act on the Gardner error scaled to the nominal
                            level, hold for 1,024 symbols after a restart and are 2 larger (at
                            most 15) after that
0x040+8c  CH_CFG(c)    RW   [4:0] BIN (0), [8] ENABLE (0), [10:9] ANNEX: 0 A, 1 B, 2 C (0),
                            [12] QAM256: 0 64-QAM, 1 256-QAM (0); ANNEX = 3 and Annex B on plan
                            A are not allowed, and such a channel disturbs no other
0x044+8c  CH_RATE(c)   RW   [23:0] RATE: T/2 output samples per bin sample, 24 fractional bits
                            (0); a RATE outside the range that Channel rates (plan) gives is not
                            allowed, and such a channel disturbs no other
0x100     STATUS       RO   [0] plan in effect on the core side, [1] switch in progress: high from
                            when the core sees a changed CTRL.PLAN until that plan is in effect on
                            the core side
0x104     LOCK         RO   [C-1:0] carrier and equalizer lock, one bit a channel
0x108     SYNC         RO   [C-1:0] frame sync, one bit a channel
0x10C     DROPS        RC   codewords dropped while ts_tready was low
0x110     EQ_BUSY      RO   snapshot: equalizer busy cycles
0x114     EQ_SAMPLES   RO   snapshot: samples the equalizer took
0x118     SNAP         WO   any write copies the two running counts into EQ_BUSY and EQ_SAMPLES
0x200+16c PACKETS(c)   RC   packets sent to the TS FIFO for channel c
0x204+16c ERRORED(c)   RC   of those, packets with ts_tuser set
0x208+16c CORRECTED(c) RC   symbols corrected by the RS decoder
0x800     BANK_ADDR    RW   [10:0] word, [19:16] bank (0); bank numbers from C - 1 up read 0 and
                            ignore writes
0x804     BANK_DATA    RW   bank word bits [31:0]: a read fetches the word at BANK_ADDR, a write
                            stores {BANK_HIGH, this value} at BANK_ADDR
0x808     BANK_HIGH    RW   bank word bits [38:32] in [6:0]: written ahead of BANK_DATA, and loaded
                            by a BANK_DATA read (0)
========= ============ ==== ======================================================================

RC registers read like RO ones, and any write clears them. Counters saturate at 0xFFFFFFFF. Reserved
bits, and LOCK and SYNC bits from C up, read 0.

Rules where requests meet
-------------------------

=============================================== ===================================================
case                                            outcome
=============================================== ===================================================
AHB write clearing a counter in the ck_core     the clear acts first and the increment counts
cycle that the counter increments               after it, so the counter reads 1
AHB read of a counter while it increments       the value in the ck_core cycle that the request
                                                is taken; the order against increments in flight
                                                is free
two channels request one bank in one cycle      the arbiter grants one requester a cycle, round
                                                robin over all CHANNELS + 2; the other waits, and
                                                no request waits more than CHANNELS + 2 grants
maintenance port against a channel on one word  the arbiter orders them; a bank write by AHB to a
                                                channel's live region corrupts that channel's
                                                data and is the host's error, never a hang
pointer clear of a restarted channel against     the AHB access waits for the clear that is
an AHB bank access                              running or queued when it arrives, then goes
                                                ahead of clears queued after it
plan switch during an AHB access                hclk registers answer at once; a core-side access
                                                waits while ck_core is stopped (at most eight ck_b
                                                cycles) and then completes with OKAY
plan switch with codewords staged               complete codewords are decoded and leave in order;
                                                an open Annex B packet is padded and flagged
CH_CFG write during traffic                     that channel alone restarts, as at a plan change
two register writes closer than one transfer    the core side takes the newest values; every
                                                CH_CFG write still restarts its channel once
core reset during a pending core-side access    ERROR unless the core answered it before its reset
                                                was seen on hclk, then OKAY (a read returns the
                                                value the core answered)
AHB reset during a core-side access             the core takes the access as it was sent or not
                                                at all, also when the next core-side access
                                                follows at once, and no other register changes
AHB access in the first cycle after core reset  core-side registers answer ERROR until the core
                                                is out of reset as seen on hclk, then OKAY
ts_tready low with every staging area full      waiting codewords are dropped and counted; none
                                                is dropped after ts_tready rises
=============================================== ===================================================
