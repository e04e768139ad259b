.. ===========================================================================
.. interface.rst  ports, registers and protocols of Topshell-ACQ
.. ===========================================================================

=====================================
Topshell-ACQ interface specification
=====================================

Topshell-ACQ is the assisted GLONASS L1 FDMA acquisition engine. This
document gives everything that can be seen at its ports and registers, and at
the ports of its hardened search cluster, in enough detail to verify the design
from it. Arithmetic is two's complement unless a field is called unsigned.
"mod" is the non-negative remainder.

1. Top-level ports
==================

The ports of ``acq_top`` are listed in the table below, grouped by interface.

========================  =====  ======  ========  ===========================================
Port                      Dir    Width   Clock     Function
========================  =====  ======  ========  ===========================================
clk                       in     1                 core clock, 127.5 MHz
rst_n                     in     1       async     core reset, active low
axi_clk                   in     1                 AXI4-Lite clock, clk divided by 2
axi_rst_n                 in     1       async     AXI4-Lite reset, active low
s_axi_awaddr              in     12      axi_clk   write address (byte address)
s_axi_awvalid             in     1       axi_clk
s_axi_awready             out    1       axi_clk
s_axi_wdata               in     32      axi_clk
s_axi_wstrb               in     4       axi_clk
s_axi_wvalid              in     1       axi_clk
s_axi_wready              out    1       axi_clk
s_axi_bresp               out    2       axi_clk   OKAY (00) or SLVERR (10)
s_axi_bvalid              out    1       axi_clk
s_axi_bready              in     1       axi_clk
s_axi_araddr              in     12      axi_clk
s_axi_arvalid             in     1       axi_clk
s_axi_arready             out    1       axi_clk
s_axi_rdata               out    32      axi_clk
s_axi_rresp               out    2       axi_clk
s_axi_rvalid              out    1       axi_clk
s_axi_rready              in     1       axi_clk
smp_clk                   in     1                 sample clock, 16.368 MHz, asynchronous
smp_rst_n                 in     1       async     sample reset, active low
smp_data                  in     8       smp_clk   [7:4] I, [3:0] Q, each 4-bit signed
smp_valid                 in     1       smp_clk   sample present in this cycle
trk_peak_data             out    64      clk       peak record (section 5)
trk_peak_valid            out    1       clk
trk_peak_ready            in     1       clk
trk_epoch                 in     1       clk       1 ms epoch strobe, one cycle high
test_mode                 in     1       static    0 in function, 1 in scan shift and capture
scan_en                   in     1       test      scan shift enable
scan_in                   in     36      test      scan chain inputs
scan_out                  out    36      test      scan chain outputs
========================  =====  ======  ========  ===========================================

Chains 0 to 3 run through the top's own logic. Chains 4 + 8c to 11 + 8c run
through cluster c (u_cluster_c). In function mode each scan output shows the
last register of its chain, and its value is not defined.

2. AXI4-Lite slave
==================

2.1 Transfers
-------------

The slave accepts one transfer at a time. A write needs both its address and
data beats. The slave raises ``s_axi_awready`` and ``s_axi_wready`` together
in the cycle in which it takes both, and answers on the B channel after the
register access has been done on clk. A read raises ``s_axi_arready`` and
returns data on the R channel after the access. When a write and a read are
both pending in the same cycle, the write is served first.

A write whose ``s_axi_wstrb`` is not 4'hF changes nothing and returns SLVERR.
A write to a read-only or reserved address changes nothing and returns OKAY.
A read of a reserved address returns zero with OKAY. Address bits [1:0] are
ignored.

Every output of the slave changes only at a rising ``axi_clk`` edge. The ready
signals are low from the second ``axi_clk`` edge after ``axi_rst_n`` falls
until the fifth after it rises.

The slave sees a core reset two ``clk`` cycles before the core enters it
(section 3). The ready signals are low from the third ``axi_clk`` edge after
``rst_n`` falls, so the last transfer is accepted no later than the ``clk``
edge at which the core enters reset. A transfer offered while the core is in
reset waits with its ready signals low and is accepted once the core runs
again. The ready signals can rise again from the fifth ``axi_clk`` edge after
``rst_n`` rises. A transfer that has been accepted but whose response is not
yet valid at the second ``axi_clk`` edge after ``rst_n`` falls completes with
SLVERR and, for a read, zero data. A response already valid on the bus
completes as given, because AXI forbids changing it. The bus therefore never
hangs.

2.2 Register map
----------------

All registers are 32 bits wide. Fields not listed read as zero.

======  ===========  ======  ==========================================================
Offset  Name         Access  Fields
======  ===========  ======  ==========================================================
0x000   ID           RO      [31:0] 0x4143_5131
0x004   CTRL         RW      [0] DEAL_EN, reset 0. [8] CLEAR, write 1 to clear the
                             throughput counters, reads 0
0x008   STATUS       RO      [0] TIME_VALID, [1] TIME_PENDING, [2] JOBQ_EMPTY,
                             [3] JOBQ_FULL, [4] PEAKQ_EMPTY, [5] PEAKQ_FULL,
                             [6] ERROR_ANY (release 1.5), [31:16] CHANNEL_BUSY
                             (bit 16 + n for channel n)
0x00C   ERROR        RW1C    [0] MS_INVALID, [1] EPOCH_LATE, [2] EPOCH_EARLY,
                             [3] JOB_OVERFLOW, [4] TIME_OVERWRITE (release 1.5).
                             Sticky, cleared by writing 1
0x010   TIME         RW      write [10:0]: millisecond count of the millisecond that
                             starts at the next epoch. Read [10:0]: current count,
                             reset 0
0x014   JOB          WO      push one job word (section 4.1)
0x018   LEVELS       RO      [8:0] words in the job queue, [24:16] words in the peak
                             queue
0x01C   QUANT        RW      [10:0] requantizer threshold T, reset 64
0x040   BIAS0        RW      [7:0] signed bias of slot -7, in 1/8 chip, reset 0
...     BIASn        RW      offset 0x040 + 4n holds slot n - 7, n = 0 to 13
0x074   BIAS13       RW      slot +6
0x080   PASS0        RO      cluster 0 pass cycles
0x084   CHMS0        RO      cluster 0 channel-milliseconds
0x088   TAIL0        RO      cluster 0 dump and scan tail cycles
0x090   PASS1        RO      as above for cluster 1, and 0x0A0 cluster 2, 0x0B0
...                          cluster 3
======  ===========  ======  ==========================================================

A write to JOB while the job queue holds 256 words drops the word, sets
ERROR.JOB_OVERFLOW and returns SLVERR. The counters are 32-bit, count from
reset or CLEAR, and wrap. A read returns the value that the counter holds in
the clk cycle of the access, so a read while the counter counts returns one
consistent value.

LEVELS[24:16], PEAKQ_EMPTY and PEAKQ_FULL count the words in the peak queue's
SRAM. Up to two records that have left it wait in the hand-off stage, one of
them on trk_peak_data, and are not counted, so 130 records can wait before a
cluster's record is held back.

A QUANT or BIAS write takes effect in the clk cycle after its access.

3. Clocks, resets and modes
===========================

``axi_clk`` is ``clk`` divided by two in the chip's clock generator with rising
edges aligned, so transfers between the two are synchronous. ``smp_clk`` is
asynchronous to both.

The clock generator may stop ``clk`` and ``axi_clk`` together, low, while
``smp_clk`` runs, and every register keeps its state. The sample FIFO holds 8
samples. At the rate of ``clk`` the channelizer takes a sample every 4 cycles,
faster than samples arrive, so the FIFO never fills. While ``clk`` is stopped
it takes the first 8 samples that arrive, and a sample that arrives while it
holds 8 is dropped. After ``clk`` restarts, up to 4 more samples can be
dropped until the first read has passed the read pointer's synchronizer on
``smp_clk``. Dropped samples are missing from their channel-millisecond
(section 6.2).

``rst_n`` and ``axi_rst_n`` are each taken by a two-stage synchronizer on
their own clock, for the assertion and the release alike, so the registers
that they reset change only at edges of their clock. The AXI4-Lite slave
enters reset at the second rising ``axi_clk`` edge after ``axi_rst_n`` falls
and leaves it at the second after the pin rises. The core enters reset at the
fourth rising ``clk`` edge after ``rst_n`` falls and leaves it at the fourth
after the pin rises, two cycles behind its synchronizer, so that the slave has
stopped accepting transfers first (section 2.1). These clocks must run while
the reset is asserted.
The sample FIFO's reset, the AND of ``rst_n`` and ``smp_rst_n``, is asserted
asynchronously on both sides and released through a two-stage synchronizer in
each, so it acts while either clock is stopped. In test_mode the synchronizers
are bypassed. The minimum assertion lengths and the effect of each reset alone
are given in the table below.

==========  ==================  ============================================================
Reset       Minimum length      Effect of this reset alone
==========  ==================  ============================================================
rst_n       8 clk cycles and    Resets the channelizer, scheduler, both queues' pointers, the
            4 smp_clk cycles    result unit, every register on clk and all four clusters. The
                                sample FIFO is reset on both sides. TIME_VALID clears, so the
                                host must aid time again. Accepted AXI transfers end with
                                SLVERR. Queue contents are lost.
axi_rst_n   4 axi_clk cycles    Resets the AXI4-Lite slave alone. An access already passed to
                                clk completes there, and its response is dropped.
smp_rst_n   4 smp_clk cycles    Resets the sample FIFO on both sides. Samples are dropped
                                until both sides are out of reset, and a millisecond in which
                                a sample arrives during the reset is invalid for every
                                channel (section 6.1 gives the samples lost without a mark).
==========  ==================  ============================================================

While smp_clk is stopped the FIFO's write side stays in reset after rst_n
until smp_clk runs again, and the read side sees no samples. A record on offer
on trk_peak_data when the core enters reset, and not taken at that clk edge,
is withdrawn whole just after it and lost, the one exception to the
valid/ready rule of section 5.

The sample FIFO's reset is the AND of both resets. Each side resumes only when
it sees the other out of reset. No port accepts a transfer while the logic
behind it is in reset: the AXI ready signals stay low, ``trk_peak_valid`` stays
low, ``trk_epoch`` and ``smp_valid`` are ignored.

In test_mode each reset acts directly for as long as its pin is low, so it has
no minimum length. A pulse that ends before the next edge of any clock still
sets every register of section 2.2 to its reset value, the throughput counters
included. The tester can return test_mode to 0 once clk has given four rising
edges after the release and axi_clk and smp_clk two, because each
synchronizer, and the two registers after the core reset synchronizer, have
then filled.

4. Jobs and scheduling
======================

4.1 Job words
-------------

A job is three words written to JOB in order. The fields are listed below.

=====  =======  ==============================================================
Word   Bits     Field
=====  =======  ==============================================================
0      [29:26]  slot k, signed, -7 to +6
0      [25:18]  window count, unsigned, 1 to 255 (0 is taken as 1)
0      [17:13]  energy shift, unsigned, 0 to 31
0      [9:0]    code start h0 in half chips, 0 to 1021 (1022 and 1023 are
                taken modulo 1022)
1      [31:0]   carrier Doppler word D, signed, in units of 16.368 MHz / 2^32
2      [31:16]  code Doppler word G, signed, in the same units
2      [9:0]    Doppler bin step s, unsigned, in units of 1.022 MHz / 2^20
=====  =======  ==============================================================

Other bits are reserved and should be written as zero. Bits [31:30] of word 0
are overwritten by the scheduler with the local channel index when the job is
passed to its cluster.

4.2 Dealing
-----------

The job queue is a 256x32 SRAM. While CTRL.DEAL_EN and STATUS.TIME_VALID are
set, the scheduler takes the oldest complete job from the queue and gives it to
the lowest-numbered free channel (channel n is served by cluster n div 4). A
channel is busy from the deal until its peak record has entered the peak queue.
Jobs are dealt strictly in the order written. A host write and a scheduler read
that meet on the queue's port in one cycle are served write first, and the
read follows in the next cycle.

A dealt job takes effect at the next epoch. At that epoch the channelizer
loads the channel's settings, and 16 cycles later the scheduler passes words 0
and 2 to the cluster. The millisecond that starts at that epoch is the job's
first millisecond.

4.3 Epoch and time
------------------

``trk_epoch`` is registered at the port. The epoch monitor counts clk cycles
between epochs, from one trk_epoch pulse to the next. An epoch less than
32,768 cycles after the previous forwarded one is dropped and sets
ERROR.EPOCH_EARLY. An epoch up to the late bound after the previous forwarded
one is on time. When none has come by then, ERROR.EPOCH_LATE is set and
TIME_VALID is cleared, so at a late bound of 128,775 cycles an epoch 128,776
cycles after the previous forwarded one is late. The late check starts at the
first forwarded epoch after reset, so EPOCH_LATE is not set while no epoch has
come. Every forwarded epoch moves the millisecond count on by one, modulo
2,000.

=========  ==========================================  =====================
Release    Late bound                                  Layout
=========  ==========================================  =====================
1.1        128,500 cycles                              the released top
1.2        128,775 cycles (1 ms and 10 us at 127.5     the late-bound ECO on
           MHz)                                        1.1's final layout
1.3        128,775 cycles                              the top laid out again
=========  ==========================================  =====================

Nothing else that is seen at the ports differs between the releases: the
early bound, the millisecond count, the clusters and every port are the same.
Release 1.3 puts the top's registers behind clock gates, which changes no
port or register behaviour.

A write to TIME sets TIME_PENDING. A value of 2,000 or more is reduced by
2,000. At the next forwarded epoch the written
value becomes the count of the millisecond that starts there, TIME_VALID is set
and TIME_PENDING cleared. While TIME_VALID is clear no job is dealt. The clusters see TIME_VALID on
epoch_time_valid, and every running job ends at the next epoch at which it is
low (or was low at the epoch that opened the millisecond just closed), with
the TIME_INVALID and NO_RESULT flags and a time tag of zero. The millisecond
closed by that epoch is not judged, so it neither sets VOID nor raises
ERROR.MS_INVALID. At the first epoch after EPOCH_LATE was set the clusters see
epoch_time_valid low, even when a time written in the gap sets TIME_VALID
there, so every running job ends at the first epoch that arrives after missing
ones.

4.4 Time overwrite (release 1.5)
--------------------------------

ERROR.TIME_OVERWRITE records that a written time was lost. It is set when a
TIME write replaces a pending time that no epoch has taken: the write is
accepted while STATUS.TIME_PENDING is set, and no forwarded epoch takes the
pending time first. The write itself behaves as in release 1.4. The new value
replaces the pending one, and the response is OKAY. Like the other flags,
TIME_OVERWRITE is sticky, is cleared by writing 1 to its bit, and is cleared by
the core reset. STATUS.ERROR_ANY is the OR of ERROR[4:0] and is read-only.

The register file accepts a TIME write in clk cycle t, and the epoch monitor
sees it in cycle t + 1. The outcome where requests meet is listed below, for
a time already pending before cycle t.

============================================  ======================================================
Requests                                      Outcome (release 1.5)
============================================  ======================================================
TIME write, no epoch forwarded in cycle t     the new value is pending, TIME_OVERWRITE is set at the
or t + 1                                      end of cycle t + 1
TIME write, epoch forwarded in cycle t or     the epoch takes the old pending value as the count,
t + 1                                         the new value is pending, TIME_OVERWRITE stays clear
TIME write, then ERROR write of 1 to bit 4    the flag is cleared, since transfers are served in
                                              order and the ERROR write is accepted at least four
                                              clk cycles after cycle t
ERROR write of 1 to bit 4, then TIME write    the flag is cleared, then set again at t + 1
overwrite in the clk cycle of an ERROR write   the flag stays set, as for the other flags. The
of 1 to bit 4                                 overwrite comes one cycle after an accepted TIME
                                              write, and no access is accepted in that cycle, so
                                              host transfers cannot bring the two together
read of ERROR or STATUS accepted in cycle     returns the flag and ERROR_ANY as they were before the
t + 1                                         overwrite, both 0 if no flag was set
read of ERROR or STATUS accepted in cycle     returns TIME_OVERWRITE and ERROR_ANY set
t + 2 or later
============================================  ======================================================

A read takes ERROR and STATUS in the clk cycle of its access, so ERROR[4] and
STATUS[6] of reads in one cycle agree. The bits of releases 1.4 and 1.5 are
listed below.

=========  ========================  ===========================  ==================================
Release    ERROR[4]                  STATUS[6]                    Layout
=========  ========================  ===========================  ==================================
1.4        reads 0                   reads 0                      the top with spare cells
1.5        TIME_OVERWRITE, RW1C      ERROR_ANY, RO                the metal-only ECO on 1.4's final
                                                                  layout
=========  ========================  ===========================  ==================================

Nothing else that is seen at the ports differs between releases 1.4 and 1.5:
the TIME write, the epoch checks, the other flags and fields, the clusters
and every port behave as before.

5. Peak record
==============

Each job returns one 64-bit record on ``trk_peak_data``, as a single
valid/ready transfer. Its fields are listed below.

=======  =========================================================================
Bits     Field
=======  =========================================================================
[63:60]  channel, 0 to 15
[59:56]  slot k, signed
[55:44]  code phase in 1/8 chip, 0 to 4,087, with the slot's bias applied
[43:42]  Doppler bin, 0 to 3
[41:31]  time tag: millisecond count of the last millisecond of the last window
[30]     VOID: at least one window was voided by an invalid millisecond. An
         invalid millisecond before the job's first window raises
         ERROR.MS_INVALID but sets no VOID
[29]     NO_RESULT: no window was valid, or the job was ended early; the
         phase (with no bias), bin and energy fields are zero
[28]     TIME_INVALID: the job ended because time was not valid
[27:18]  largest energy, compressed with a 5-bit exponent and 5-bit mantissa
[17:9]   second largest energy, 5-bit exponent and 4-bit mantissa
[8:0]    noise sum, 6-bit exponent and 3-bit mantissa
=======  =========================================================================

A value x is compressed to an exponent e and an m-bit mantissa as follows. For
x = 0 both are zero. Otherwise e is the index of the most significant set bit,
and the mantissa holds the m bits below it, padded with zeros on the right
where e < m. The field is {e, mantissa}. Values 0 and 1 share a code.

The raw code phase is 4 x ((h0 + H + o_t) mod 1,022), where H is the peak's phase
index in the window and o_t is the code offset of the time tag's millisecond
(section 6.2). The result unit adds the slot's bias and reduces modulo
4,088. A slot field outside -7 to +6 gets no bias.

Records leave in the order in which they entered the peak queue. When two or
more clusters offer a record in one cycle, the result unit takes them in
round-robin order, starting after the cluster taken last. After a core reset
the order starts at cluster 0, as if cluster 3 had been taken last. A
cluster's timing depends only on the epochs and on its own jobs, so clusters
whose channels run the same passes and scans in a millisecond offer their
first records of it in the same cycle. Each record uses two
queue words (bits [31:0] first). ``trk_peak_valid`` stays high with the record
unchanged until ``trk_peak_ready`` is seen high.

6. Function
===========

6.1 Sample input and channelizer
--------------------------------

A sample is taken at each ``smp_clk`` rising edge with ``smp_valid`` high. The
input is complex baseband with slot k at k x 562.5 kHz. Each of the 16 channels
holds a 32-bit carrier phase a, a 32-bit code phase b and two 12-bit sums, all
cleared when the channel loads a job's settings at an epoch. For every input
sample x = I + jQ, in order:

1. p = a[31:28]; (c, s) = TABLE[p]; I' = I c + Q s; Q' = Q c - I s.
2. The sums take I' and Q'. Then a = (a + F) mod 2^32, with
   F = (BASE[k] + D) mod 2^32.
3. b = b + 268,173,056 + G. When this carries out of bit 31, b keeps the low
   32 bits and the channel emits one output sample from its sums, which are
   then cleared.

TABLE[p] = (round(7 cos(2 pi p / 16)), round(7 sin(2 pi p / 16))), which gives
the pairs (7, 0), (6, 3), (5, 5), (3, 6), (0, 7), (-3, 6), (-5, 5), (-6, 3),
(-7, 0), (-6, -3), (-5, -5), (-3, -6), (0, -7), (3, -6), (5, -5), (6, -3).
BASE[k] = round(k x 562,500 x 2^32 / 16,368,000) mod 2^32.

An output component v is requantized to two bits {sign, magnitude}: sign is 1
for v < 0, and magnitude is 1 for abs(v) > T. Its value is (magnitude ? 3 : 1)
with the sign applied. The first output sample that a channel emits from an
input sample taken in after an epoch carries the first-sample marker.

The sample FIFO marks a loss when a valid sample arrives at an smp_clk edge
at which its reset (section 3) is asserted, or when its reset is asserted in
the smp_clk cycle after it wrote a sample into its storage. A sample that
arrives at the edge just before the reset is asserted may be lost without a
mark. When it starts losing samples, every
channel is sent a marked sample of value (1, 1) at once, and then no sample
until the first epoch after the loss has ended. Up to three samples that
arrive just after the reset is released, while the FIFO's synchronizers fill,
are dropped without a mark, so a source that restarts at once after a silent
reset loses them from the millisecond's count. The millisecond in which the loss began then
closes early, and the one that the marked sample opens holds one sample, so
every millisecond that the loss touches is invalid for every channel (section
6.2). A loss that begins within two clk cycles after an epoch is forwarded
can also make the millisecond before that epoch invalid.

6.2 Search
----------

A millisecond of a channel is valid when it holds 1,021 to 1,023 samples. Its
samples s(i), i = 0 to N - 1 with N = min(count, 1,022), are correlated with
the replica r(n), n in half chips, where r(n) = +1 for code chip 0 and -1 for
chip 1 of chip (n div 2) mod 511. The code is the GLONASS 511-chip sequence of
the 9-stage register 1 + x^5 + x^9, started from all ones and read at stage 7.

The window has 256 hypotheses: phase index H = 0 to 63 at phase
h0 + H half chips, and bin b = 0 to 3. For the job's millisecond n (n = 0 at the
start of its first window) the bin rotation is

    phi_b(i) = (n x 1,022 x f_b + i x f_b) mod 2^20,  f_b = (2b - 3) s
    q = ((phi_b(i) + 2^17) div 2^18) mod 4

and the sample is multiplied by (-j)^q. The correlation is

    A_b(H) = sum over i < N of rot_b(s(i)) r(h0 + H + o_n + i)

with 13-bit I and Q, which cannot overflow.

The code offset o_n (half chips, 0 to 1,021) keeps the replica on the code
phase when code Doppler gives a millisecond 1,021 or 1,023 samples. It is 0 at
the job's millisecond 0, so milliseconds before the first window do not move
it. After each valid millisecond n with sample count C_n (1,021 to 1,023, not
limited to 1,022), o_(n+1) = (o_n + C_n - 1,022) mod 1,022. A valid millisecond
moves it also inside a voided window. An invalid millisecond leaves it
unchanged whatever its count, since only code Doppler is corrected and a count
outside 1,021 to 1,023 has another cause. Each channel keeps its own offset,
and it holds across windows.

Windows start at millisecond counts that are multiples of 10 below 1,700 (10
ms long), and at 1,700 + 30 j inside the time mark (30 ms long). A job waits
for the first window start at or after its first millisecond. In a time-mark
window, millisecond m's dump is negated when chip (m - 1,700) div 10 of the
time mark 111110001101110101000010010110 (first chip first) is 1.

Each dump enters the coherent sum as A, negated where the time mark says so,
divided by 4 and rounded towards minus infinity. The first dump of a window sets the sum, and later ones add with
saturation to 16 bits. At the window's last millisecond each hypothesis's
energy adds ((I^2 + Q^2) div 2^shift) with saturation to 32 bits, where I and Q
are the coherent sums after that dump. The job's first valid window sets the
energies in place of adding.

An invalid millisecond voids its window: its passes and those of the
window's later milliseconds, valid or not, are skipped, so these milliseconds
add to neither PASS nor CHMS, and the window adds no energy. After the job's
last window the 256 energies E(b, H) are scanned in the order of b, then H.
The largest is the first of the maximum values, the second largest is the
largest of the other 255, and the noise sum is the 40-bit sum of all 256.
When no window was valid, the record has NO_RESULT and no scan is made.

7. Search cluster ports
=======================

The cluster ``acq_cluster`` is placed four times. All ports except clocks,
test_mode and scan are registered at its boundary.

=================  =====  =====  ============================================================
Port               Dir    Width  Function
=================  =====  =====  ============================================================
clk                in     1      core clock
rst_n              in     1      core reset, synchronized and timed on clk, at least
                                 8 clk cycles
chan_valid         in     1      one decimated sample of channel chan_index
chan_index         in     2      local channel 0 to 3
chan_i, chan_q     in     2      {sign, magnitude}
chan_first         in     1      first sample of a millisecond
epoch_strobe       in     1      epoch, one cycle, aligned with the stream
epoch_ms           in     11     count of the millisecond that starts at this epoch
epoch_time_valid   in     1      time valid, read at epoch_strobe
job_valid          in     1      job word present
job_ready          out    1      word taken
job_data           in     32     word 0, then word 2, of one job
peak_valid         out    1      record present
peak_ready         in     1      record taken
peak_data          out    64     record as in section 5, channel [61:60] local, [63:62]
                                 zero, raw code phase, TIME_INVALID as the cluster saw it
stat_pass          out    1      a pass is running in this cycle
stat_chan_ms       out    1      one cycle per completed channel-millisecond
stat_tail          out    1      dump or scan running with no pass
stat_error         out    1      one cycle per invalid millisecond of a running job
test_mode          in     1      test control
scan_en            in     1      scan shift enable
scan_in            in     8      chain inputs, south edge
scan_out           out    8      chain outputs, south edge
=================  =====  =====  ============================================================

A stream sample leaves the channelizer's output register and is written into
the sample buffer exactly 4 clk cycles later in every instance; the epoch
strobe travels with the same latency.

Both handshakes are registered on both sides. A word or record is taken in a
cycle in which valid and ready are both high at the port. ``job_valid`` stays
high with the word unchanged until ``job_ready`` is seen high, and the top
drops it in the cycle after it sees ready. ``job_ready`` is a one-cycle pulse
per word, and the cluster ignores ``job_valid`` for 3 cycles after a take.
Word 0 of a job is taken only when its channel is free and no start state is
being derived (up to 511 cycles). ``peak_valid`` stays high with the record
unchanged until the transfer, falls 2 cycles after it and stays low for at
least 3 cycles before the next record. The top raises ``peak_ready`` for one
cycle and keeps it low for the 2 cycles after a transfer.

Records that finish in the same millisecond leave lowest channel first. A
millisecond of a channel is valid only if it closed (by the next
``chan_first``) before the first pass, spans exactly one epoch and holds
1,021 to 1,023 samples. Samples before a channel's first marker are dropped.
