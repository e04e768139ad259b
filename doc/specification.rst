.. ===========================================================================
.. specification.rst  datasheet of the Topshell-ACQ acquisition engine
.. ===========================================================================

=================================
Topshell-ACQ design specification
=================================

1. Design
=========

Topshell-ACQ is the assisted GLONASS L1 FDMA acquisition engine of the
receiver, built in IHP SG13G2 for a core clock of 127.5 MHz. At hot start the
host aids each search with the frequency slot, Doppler, code window and time.
The top level takes 4-bit I/Q samples at 16.368 Msps, mixes up to 16 channels
to baseband and decimates each to two samples per chip. Four hardened search
clusters correlate their channels against the 511-chip code that all
satellites share, integrate coherently and noncoherently, and report the
strongest hypothesis of each job. The result unit corrects each peak for its
slot's interchannel bias and hands it to the tracking engine.

What is seen at the ports and registers, and the bit-exact function, are
given in the interface specification.

1.1 Levels and instances
------------------------

The design has two levels, listed below with their sizes at first synthesis
and the plan's estimates. The cluster is hardened once and placed four times
under one constraint set, and no instance gets separate constraints.

===========  ===========  ==============================  ===========  =========  ========================
Level        Module       Instances                       Cells        Estimate   SRAMs
===========  ===========  ==============================  ===========  =========  ========================
acq_top      acq_top      1                               30,708 own   22,000     2 of 256x32
acq_cluster  acq_cluster  4 (u_cluster_0 to u_cluster_3)  23,081 each  27,000     4 of 256x32, 2 of 512x64
===========  ===========  ==============================  ===========  =========  ========================

The cell counts are those of run 001, with the cluster at TAPS 16 (section
3.4), and they replace the estimates. In all the design holds 30,708 + 4 x
23,081 = 123,032 cells and 26 SRAMs. Cluster c serves channels 4c to 4c + 3.

The top's own logic came out 40% above its estimate, at 0.659 mm2 of cells
with scan flops, because most of its 7,068 flops hold 32-bit state for each of
the 16 channels at once. The channelizer keeps a carrier and a code NCO with
their rates, the rates of the channel's next job until its epoch, and the
integrate-and-dump sums. The scheduler's job senders keep words 0 and 2 of
each dealt job until its cluster takes them. The design is neither padded nor
cut to meet an estimate, and the floorplan of section 7.1 sizes the top's
region from the synthesized area.

1.2 Units
---------

The units and their placement in the hierarchy are listed below in the order
of the data flow.

================  =======  ==================================================================
Unit              Level    Function
================  =======  ==================================================================
sample FIFO       top      8-bit samples from smp_clk to clk, Gray pointers, depth 8
channelizer       top      four lanes, one per cluster, each sharing one complex mixer among
                           its cluster's four channels (carrier NCO, integrate-and-dump
                           decimator paced by a code NCO, 2-bit requantizer per channel)
stream relay      top      one register stage per instance, in the spine beside its window
epoch monitor     top      filters trk_epoch and keeps the millisecond count
scheduler         top      job queue in one 256x32, dealt to free channels
result unit       top      bias table, peak queue in one 256x32, hand-off to trk_peak_*
AXI4-Lite slave   top      register map on axi_clk, each access done on clk
sample buffer     cluster  ping-pong millisecond store in four 256x32
code generator    cluster  one 511-chip generator loading the tap delay lines
correlator        cluster  TAPS x 4 complex accumulators of 13 bits
dump              cluster  one shared shadow set and the coherent-grid read-modify-write
coherent grid     cluster  one 512x64, coherent sums of a window
energy grid       cluster  one 512x64, squarers and saturating energy adds
peak detector     cluster  scan of a channel's 128 energy words after its last window
================  =======  ==================================================================

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The block has three clocks, each on a separate input port, as listed below.

=======  ==========  =========  ==============================================================
Clock    Frequency   Period     Source
=======  ==========  =========  ==============================================================
clk      127.5 MHz   7.843 ns   core clock
axi_clk  63.75 MHz   15.686 ns  clk divided by two in the chip's clock generator, rising edges
                                aligned, defined as a generated clock on its port
smp_clk  16.368 MHz  61.094 ns  RF front end, asynchronous to both
=======  ==========  =========  ==============================================================

Paths between clk and axi_clk are timed as synchronous paths. Crossings
with smp_clk pass a synchronizer wrapper and keep a bounded delay. All clocks
carry 0.235 ns of setup uncertainty and 0.05 ns of hold uncertainty, and all
paths are timed with 5% OCV.

clk and axi_clk enter on separate ports. The chip must deliver their rising
edges at the ports within 0.15 ns of each other. That skew is added to the
setup and hold uncertainty of every path between the two clocks (0.385 ns and
0.20 ns), so a path signed off at zero slack still holds when either clock
arrives late by the full skew.

2.2 Modes
---------

Timing is signed off in the three modes below. In shift and capture the tester
drives all three clock ports at 25 MHz, each as a separate clock.

=======  =========  =======  =========================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  =========================================
func     0          0        as in section 2.1
shift    1          1        40 ns on each of clk, axi_clk and smp_clk
capture  1          0        40 ns on each of clk, axi_clk and smp_clk
=======  =========  =======  =========================================

The crossings between clocks keep their func bounds in shift and capture, and
no clock groups are declared. The tester's channels may skew its clocks by up
to 0.5 ns, which is added to the uncertainty of every path between two test
clocks. In capture the tester pulses one clock port per capture cycle, so a
path from smp_clk into clk, which has the bound of an asynchronous crossing and
no hold check, is never launched and captured by the same tester edge.

2.3 Resets
----------

Each clock domain has an active-low reset: rst_n on clk, axi_rst_n on
axi_clk and smp_rst_n on smp_clk. rst_n and axi_rst_n each pass a two-stage
synchronizer on their own clock, for the assertion as well as the release, so
the core and the AXI4-Lite slave enter and leave reset just after an edge of
their clock. Every path from a synchronizer through its reset tree to the
registers and on to the ports is then timed like any other path, and each
output that a port partner samples (the AXI4-Lite channels, trk_peak_valid and
trk_peak_data) changes only at an edge of its own clock. A record on offer on
trk\_ that is not taken at the edge at which the core enters reset is
withdrawn whole just after it. The core's reset passes two more clk registers
after its synchronizer, while the slave takes the synchronizer's output
directly and drops its ready signals at the next axi_clk edge. The last
handshake therefore falls no later than the core's entry edge, the fourth clk
edge after rst_n falls, and a transfer still waiting for its access ends with
SLVERR. After the release the slave waits for the core's running flag, taken
through a synchronizer on axi_clk, before it accepts again. A request
that the slave passes to clk is taken whole or not at all, because its address,
data and direction carry no reset and its flag falls only at an axi_clk edge.
Both clocks must therefore run while their reset is asserted, which the
minimum lengths in clock cycles already imply.

The sample FIFO has one reset made from rst_n and smp_rst_n together. It
clears both sides asynchronously, so that it acts while either clock is
stopped, and is released through a synchronizer in each domain, so both
pointers and both pointer synchronizers clear together, and each side resumes
only when it sees the other out of reset. A valid sample that arrives at an
edge at which the reset is asserted is lost, and so may be one written at the
edge before. Registers on smp_clk that only the core reset clears watch for such a
loss, which reaches the channelizer through a two-stage synchronizer on clk,
and the channelizer marks every channel's millisecond as cut (section 3.1).
The up to three samples that the release synchronizers drop are not marked,
so a reset while the source is silent marks nothing.

The top sends its core reset to each cluster from one register per instance,
timed on clk, and each cluster registers it once more before use. The rst_n
pin clears those registers directly, so the clusters enter reset as the pin
falls, four clk edges before the top logic. No cluster output reaches a port in
those four cycles: a peak record needs six clk edges from a cluster's port to
trk\_, and a host read answered after the slave has seen the reset returns
SLVERR with zero data. All four instances leave reset in the same cycle, two clk
cycles after the top logic, which sends nothing on job\_ before the first
epoch after time is aided.

The minimum length of each reset is given in the interface specification,
section 3. A unit that samples the state of a reset from another domain sees
it for certain only after two edges of its own clock. The observers are listed
below.

==========  ============================================================  ==================
Reset       Observer that samples it                                      Edges needed
==========  ============================================================  ==================
rst_n       core reset synchronizer, whose output the AXI4-Lite slave     2 clk
            takes to drop ready and end an accepted transfer with SLVERR
rst_n       AXI4-Lite slave, through core_running, which holds ready low  4 clk after the
            until the core has left reset                                 core's entry
rst_n       sample side of the FIFO, through the shared reset             2 smp_clk
axi_rst_n   AXI4-Lite reset synchronizer                                  2 axi_clk
smp_rst_n   core side of the FIFO and its loss synchronizer               2 clk
smp_rst_n   release synchronizer of the sample side                       2 smp_clk
==========  ============================================================  ==================

Each minimum length in the interface specification is twice the largest count
in its rows, in the same clock. A reset at its minimum length reaches each
observer with one further edge of margin in each phase.

3. Data flow and pipeline
=========================

3.1 Stream path
---------------

The sample path runs from the left edge to the clusters at a fixed latency.
Its rates are listed below.

=====================  ==================================  ================================
Point                  Rate                                Format
=====================  ==================================  ================================
smp\_ input            16.368 Msps, one per 7.79 clk       8 bits, 4-bit I and Q
channelizer lane       one mix per clk cycle, four per
                       input sample
decimated channel      1.022 Msps, 1,021 to 1,023 per ms   2-bit I and Q, {sign, magnitude}
cluster stream         4,088 samples per ms
sample buffer write    128 words per channel-millisecond   8 samples of 4 bits per word
correlator read        one sample per clk cycle            1,022 per pass
=====================  ==================================  ================================

The channelizer's output register reaches the sample buffer's write in
exactly 4 clk cycles in each instance. The relay register, the cluster's
input register, the write request and the SRAM's write take one cycle each.
Because the epoch marker and the millisecond count travel with the stream at
the same latency, all clusters see the same millisecond boundaries and find
meander edges and the time mark from the shared epoch and the aided time. Each
relay stands in the spine beside the port window of its instance. The far
instance's long run around the notch's corner thus lies inside the top,
between the channelizer and the relay.

When the sample FIFO loses samples, each lane sends every one of its channels
a marked sample of value (1, 1) in the next free output cycle and then drops
that channel's samples, its pending first-sample marker included, until the
first epoch after the loss has ended. The cluster's running millisecond then
closes short, and the one that the mark opens holds a single sample when the
epoch closes it, so the cluster judges the cut millisecond invalid by its
own rules. An epoch is applied no earlier than two cycles after it is
forwarded and never while a mark is pending, so a loss that began before the
epoch marks the millisecond before it.

Each channel-millisecond of 1,022 samples of 4 bits fills 128 words, and the
four channels of a cluster take 512 words, two banks of 256. Banks 0 and 1 form
one half and banks 2 and 3 the other, and the halves swap at the epoch. The
writes of a channel follow its first-sample markers and stop at its 128th
word.

3.2 Cycle budget of a millisecond
---------------------------------

A millisecond is 127,500 clk cycles. After epoch_strobe at its port a cluster
waits 272 cycles and then works through its four channels back to back, four
passes each at the chosen TAPS of 16 (section 3.4). The schedule is shown
below, counted from epoch_strobe at the cluster's port.

==================================================  ==================  ==========
Step                                                Cycles              Ends at
==================================================  ==================  ==========
wait for the closed half's last write               272                 272
16 passes of 1,022 cycles (4 channels x 4)          16,352              16,624
last pass's dump (4 bins staggered by 32)           122                 16,746
peak scans, 301 cycles per finished job             at most 1,204       17,966
clock gated                                         at least 109,534    127,500
==================================================  ==================  ==========

A scan starts only when the previous record has left the cluster's port and no
pass runs. With the hand-off free this adds 16 cycles to four scans, and a
held hand-off can move a scan past a later epoch.

The last partial word of millisecond n - 1 is written when the first-sample
marker of millisecond n arrives. That marker comes with the first output that
a channel computes from an input sample taken after the epoch, at most 17
input samples (133 clk cycles) after it, and reaches the buffer at most about
140 cycles after the epoch. Starting the correlator at cycle 272 keeps more
than 100 cycles between that write and the first read of the same bank.

A pass is one code period of 1,022 samples at one sample per cycle, so a
channel-millisecond of a 256-hypothesis window takes 4,088 cycles at TAPS 16
(2,044 at the planned 32). The dump of a pass runs during the first
3 x 32 + TAPS + 10 cycles of the next pass (122 at TAPS 16, 138 at 32). The
peak detector reads the energy grid only outside those dump cycles, so the
grid's single port never has two users. A channel without a job, or whose
closed millisecond is invalid, is skipped. The throughput counters count pass
cycles and channel-milliseconds alone, and the dump and scan tail is counted
apart.

3.3 Correlator, code generator and dump
---------------------------------------

The four Doppler bins see the same samples and code, delayed by 0, 32, 64 and
96 cycles, and each bin rotates the sample by its residual carrier phase. The
stagger lets one shadow register set serve the four bins in turn, in place of
a copy of all accumulators. The time-mark sign is applied to the samples that
enter the accumulators, so the shadow holds only A div 4, TAPS x 2 x 11 bits.

The code generator holds the 9-bit state of the next pass's first phase before
the current pass ends, and loads a bin's whole delay line from it in one
cycle, because every chip after a state is a fixed XOR of its bits. The next
pass of the same channel starts TAPS / 2 chips later, a fixed advance of the
state. A new job's start state is derived from its code start within 511
cycles of taking its words, and the passes of a millisecond do not begin
while a derivation runs. When a job's words arrive at an epoch, the first pass
after that epoch waits for the start state and begins after cycle 272,
depending on the code start (at cycle 464 or 497, for example). No pass starts
with a partly filled delay line. A serial refill would cost TAPS - 1 cycles per
pass, 2,106 cycles per channel-millisecond at TAPS 32.

At the end of its pass a bin copies its accumulators into the shadow set and
clears them in the same cycle. The shadow shifts one grid word (two
hypotheses) towards the grid every two cycles, and feeds no wide multiplexer.
The coherent grid's single port alternates read and write, so a bin's TAPS / 2
words take TAPS cycles (16 at TAPS 16, 32 at 32) and the shadow is empty when
the next bin copies. The read data
goes straight into a register at the macro's pins, and the add and saturation
happen in the next cycle, before the write. The first dump of a window writes
without reading. No two words in flight share an address, because a grid word
is touched once per bin and pass, and the pipeline needs no bypass.

At a window's last millisecond each word's I^2 + Q^2 is added into the energy
grid. The squarers and the 32-bit saturating add each take a separate pipeline
stage. The correlator, dump, grids and peak detector run on a gated clock
enabled only while they work. The chan\_ input registers, the sample buffer's
write side and the epoch counter run on the free clock, because the stream
arrives all millisecond long.

3.4 Sizing parameter TAPS
-------------------------

The cluster's one parameter, TAPS, is the number of code-phase taps per Doppler
bin. It is planned at 32 and accepted from 12 to 36 by the customer's
requirements. A window of 64 phases takes ceil(64 / TAPS) passes, and a
channel-millisecond takes ceil(64 / TAPS) x 1,022 cycles. The values are
listed below.

=========  ======  =====================  ===============================================
TAPS       Passes  Cycles per channel-ms  Use
=========  ======  =====================  ===============================================
33 to 36   2       2,044                  not used
32         2       2,044                  planned
23 to 31   3       3,066                  not used
22         3       3,066                  fallback at first synthesis
17 to 21   4       4,088                  not used
16         4       4,088                  valid
13 to 15   5       5,110                  14 valid, not planned
12         6       6,132                  valid, not planned
=========  ======  =====================  ===============================================

A value serves the function when it is even and the smallest for its number of
passes. More taps at the same pass count add area and save no cycle, and an
odd TAPS would split a grid word of two hypotheses between passes. Taps 33 to
36 would compute phases outside the window, for which the grid has no room,
and their dump of TAPS cycles per bin would overrun the 32-cycle stagger. In
the last pass of any TAPS the dump writes no phase of 64 or above.

At first synthesis the cells are counted and the cell area is measured with
the scan flops in. If the cluster then cannot fit the outline at 62% starting
utilization, TAPS drops to 22 and the throughput limit becomes 3,066 cycles.
The planned cell count is corrected to what synthesis gives, and the design is
neither padded nor cut to meet it.

First synthesis gave the cluster sizes below, with scan flops counted at their
scan twins' area and the 0.498 mm2 of SRAMs apart. The L is computed from the
floorplan's own arithmetic (three frames in the lower half, the spine, the
upper-left frame and the top's region at 62%, with the top's 0.66 mm2 of cells).

=====  ========  =============  =======================  ==========
TAPS   Cells     Cell area      Frame at 62% with halos  L outline
=====  ========  =============  =======================  ==========
32     34,973    0.698 mm2      1.71 mm2                 8.3 mm2
22     27,690    0.552 mm2      1.47 mm2                 7.3 mm2
16     23,081    0.463 mm2      1.33 mm2                 6.7 mm2
=====  ========  =============  =======================  ==========

The fallback of 22 still misses the 7 mm2 outline, so TAPS is 16, the next
value that serves the function, and a channel-millisecond takes 4,088 cycles.
The placed L measures 6.696 mm2. A four-channel burst then lasts about 16,600
cycles, which is why the epoch monitor takes an epoch as early below 32,768
cycles.

4. Windows and time mark
========================

The window rules are given in the interface specification, section 6.2.
Coherent windows start on the 10 ms meander edges of the millisecond count, so
no data or meander sign change falls inside a window. Inside the time mark the
known symbols are wiped by negating the dumps of the milliseconds whose symbol
is 1, which lets a window run coherently over three symbols. A 2 s string
holds 170 windows of 10 ms and 10 windows of 30 ms.

Because the satellite's meander edge can lie anywhere within a local
millisecond, the first or last millisecond of a window can straddle it. In the
worst case that millisecond adds nothing, which costs about 0.9 dB in a 10 ms
window (amplitude 9/10) and 0.3 dB in a 30 ms window (29/30).

5. Grid formats and scaling
===========================

5.1 Word formats
----------------

Both grids are addressed by local channel and hypothesis pair, as given below.
H is the phase index in the window and b the Doppler bin.

=============  =================================  ====================================================
Grid           Address                            Word
=============  =================================  ====================================================
coherent grid  {channel[1:0], pair[6:0]},         [15:0] I and [31:16] Q of even H,
               pair = (64 b + H) div 2            [47:32] I and [63:48] Q of odd H, 16 bits signed
energy grid    as the coherent grid               [31:0] even H, [63:32] odd H, 32 bits unsigned
=============  =================================  ====================================================

The arithmetic that fills them is given in the interface specification,
section 6.2. The widths are derived below.

5.2 Coherent sums
-----------------

After rotation each sample component is +1, -1, +3 or -3, so a millisecond's
correlation is at most 3 x 1,022 = 3,066 in magnitude and fits the 13-bit
accumulators. A dump enters the coherent sum shifted right by 2 bits, which
brings full scale to 766 (767 for a negative dump). A 30 ms time-mark window
then reaches at most 30 x 767 = 23,010, within the 16-bit limit of 32,767, so
the coherent saturation is a guard that even the longest window does not
reach. Without the shift, 11 full-scale milliseconds would pass 32,767.

The shift costs no measurable sensitivity. Noise alone gives a millisecond's
correlation a standard deviation of at least the square root of 1,022, about
32, or 8 after the shift. The truncation adds 1/12 LSB^2 of noise to at least
64 LSB^2, a loss below 0.01 dB.

5.3 Energies and the job's shift
--------------------------------

A window adds I^2 + Q^2 of its coherent sums, shifted right by the job's energy
shift s. A full-scale 30 ms window gives 2 x 23,010^2 = 1,058,920,200, just
under 2^30, and a full-scale 10 ms window at most 2 x 7,670^2 = 117,657,800. A
job of W windows sums at most W x 2^30 / 2^s, which fits 32 bits when
W / 2^s is at most 4. The host should choose

    s = max(0, ceil(log2(W)) - 2)

which gives the values below.

===========  ===  ===========  ===
W            s    W            s
===========  ===  ===========  ===
1 to 4       0    33 to 64     4
5 to 8       1    65 to 128    5
9 to 16      2    129 to 255   6
17 to 32     3
===========  ===  ===========  ===

The largest sum is then 4 x 1,058,920,200 = 4,235,680,800, below 2^32 - 1 =
4,294,967,295. Noise alone puts at least about 1,300 into the energy of a 10 ms
window, so even at s = 6 the noise floor stays at 20 LSB or more. A smaller
shift is allowed, and the energy add then saturates instead of wrapping. The
noise sum of 256 energies of 32 bits fits its 40 bits.

6. Memories
===========

6.1 Macros
----------

All SRAMs are the kit's single-port macros behind wrappers, as listed below.
The wrapper ties the BIST inputs inactive, A_DLY to 1 and the bit mask as the
unit needs.

==========================  ===========  ===============================  =============  ==================
Use                         Wrapper      Macro                            Count          Size
==========================  ===========  ===============================  =============  ==================
job queue, peak queue       sram_256x32  RM_IHPSG13_1P_256x32_c2_bm_bist  2 at the top   416.64 x 118.78 um
sample buffer               sram_256x32  RM_IHPSG13_1P_256x32_c2_bm_bist  4 per cluster  416.64 x 118.78 um
coherent grid, energy grid  sram_512x64  RM_IHPSG13_1P_512x64_c2_bm_bist  2 per cluster  784.48 x 191.34 um
==========================  ===========  ===============================  =============  ==================

The block holds 18 of the 256x32 (0.05 mm2 each) and 8 of the 512x64 (0.15 mm2
each), 2.1 mm2 in all. Each macro has its signal pins on one long edge.

6.2 Read path
-------------

At the slow corner the 512x64 gives read data 6.42 to 6.67 ns after its clock,
and the 256x32 5.13 to 5.30 ns. The margin of a read into a register is worked
below for the worst access time.

============================================  ============  ============
Term                                          512x64        256x32
============================================  ============  ============
period                                        7.843 ns      7.843 ns
setup uncertainty                             -0.235 ns     -0.235 ns
read access with 5% late derate               -7.004 ns     -5.565 ns
margin before the register's setup            0.604 ns      2.043 ns
SRAM clock about 0.5 ns early                 +0.5 ns       +0.5 ns
margin before setup and clock-tree OCV        about 1.1 ns  about 2.5 ns
============================================  ============  ============

A scan flop's setup at the slow corner is about 0.25 ns, so a 512x64 read
leaves room for no logic. Its read data goes straight into a register placed
at the macro's pins, and the add of the read-modify-write happens in the next
cycle. A 256x32 read is also registered before use. Hold on the read data is
safe, because even at the fast corner the access takes 1.8 ns or more.

6.3 Input hold and the early SRAM clock
---------------------------------------

Input hold into the macros is about 1.0 ns at the slow corner (1.38 ns at the
table's edge) and 0.4 to 0.64 ns at the fast one. A delay cell sized at the
fast corner alone would leave about -0.1 ns at the slow one. All SRAM clock
pins are therefore clocked about 0.5 ns ahead of the registers around them,
which adds margin to the read and to input hold at once. Address and data inputs
have several nanoseconds of setup slack to give. The hold that remains, about
0.3 ns at the slow corner and under 0.1 ns at the fast one, is repaired with
both corners loaded.

7. Floorplan and clocking
=========================

7.1 Outline
-----------

The outline is an L, because the tracking engine fills the upper-right quarter
of the bounding box. The arrangement is sketched below.

::

    +--------------------+----------+
    |                    |   top    | trk_peak_*
    |  u_cluster_0  MX   |  logic   |
    |                    |          |     notch (tracking engine)
    +====================+==========+ trk_epoch ====================+
    |                    |                     |                    |
    |  u_cluster_1  R0   |  u_cluster_2  MY    |  u_cluster_3  MY   |
    |                    |                     |                    |
    +--------------------+---------------------+--------------------+

The double line is the spine. The sample input enters on the left edge, and
the AXI4-Lite port, clk and axi_clk on the bottom edge under u_cluster_2.

The instances and strips are placed as listed below. Each cluster has its port
window at the north-east corner of its frame, and the orientations put all
four windows on the spine.

=============  ===========================================  ===========  ====================
Part           Place                                        Orientation  Window
=============  ===========================================  ===========  ====================
u_cluster_0    upper-left quarter                           MX           south-east, on spine
u_cluster_1    lower half, west                             R0           north-east, on spine
u_cluster_2    lower half, middle, under the top logic      MY           north-west, on spine
u_cluster_3    lower half, east, under the notch (far)      MY           north-west, on spine
top logic      upper half, against the notch's vertical
               inner edge
spine          top rows about 60 um high along the middle
               of the L, left edge to right edge
=============  ===========================================  ===========  ====================

u_cluster_0 and u_cluster_1 face each other across the spine at the top
logic's south-west corner, and u_cluster_2 lies under the top logic. The spine
holds the relay registers and repeaters of the four streams and the
sample input's wires, so it is a logic strip and not a plain channel. The
plain channels between u_cluster_1, u_cluster_2 and u_cluster_3 carry no logic
and are at most 30 um wide.

The AXI4-Lite port, clk and axi_clk rise from the bottom edge to the top logic
on TopMetal1 over u_cluster_2. trk_peak_* is on the notch's
vertical inner edge and trk_epoch on its horizontal inner edge. Each cluster's
scan pins are on its south edge, over the top's scan pins at the die edge,
which puts those of u_cluster_0 on the top edge.

The first cut is a bounding box of about 3.3 x 2.85 mm. Its L is three
quarters of 9.41 mm2, 7.05 mm2, just over the outline limit of 7 mm2, and the
box is resized from the first synthesis at 62% starting utilization. The
estimate of section 10 puts the L near 6.6 mm2, a bounding box of about 8.8
mm2. Utilization is the standard-cell area over the core less macros and
halos, measured on the L.
The top region's width is held at 657.60 um from release 1.3 on, which puts
the notch's vertical edge at x = 1691.52 um. A synthesis of the same RTL with
other cluster views sizes it one 4.8 um step narrower or wider, and the
outline must not follow it.

7.2 Inside the cluster
----------------------

The data flow inside a cluster runs from north to south. Two sample buffers
stand at the north edge beside the port window with their pins facing south,
and two more face north across a band that holds the buffer's write and read
logic. The correlator array and its shadow registers sit below them. The
energy grid faces south and the coherent grid faces north across the dump
band, which holds the read registers at both grids' pins, the adders, the
squarers and the peak detector. The coherent grid stands on the south edge,
and the correlator reaches the dump band past the side of the energy grid. No
macro's pin edge faces another macro's body. All SRAMs keep an orientation
of R0, MX, MY or R180.

7.3 Layers and power grid
-------------------------

The layers of each level are listed below.

===========  ======================  ==============================================================
Level        Signal layers           Power grid
===========  ======================  ==============================================================
acq_cluster  Metal1 to Metal5        Metal1 rails, horizontal Metal5 straps crossing the SRAMs'
                                     vertical Metal4 supply pins, vertical TopMetal1 straps that
                                     are the block's supply pins
acq_top      Metal1 to TopMetal1     Metal1 rails and vertical TopMetal1 straps in the top's
                                     rows, horizontal TopMetal2 straps crossing the clusters'
                                     TopMetal1 pins, Metal5 straps over the top's two SRAMs
===========  ======================  ==============================================================

A macro turned by 90 degrees would lay its Metal4 supply pins parallel to the
Metal5 straps. The top's horizontal Metal1 rails reach the horizontal TopMetal2
straps only through the vertical TopMetal1 straps of its rows. The cluster's
abstract obstructs TopMetal1 only at its straps, which leave regular gaps for
the top's wires over it. The static IR-drop limit of 3% per rail is shared as
1.5% in the cluster and 1.5% in the top, because a cluster's cells see the
drop of both grids in series.

7.4 Clocking
------------

clk and axi_clk enter under u_cluster_2 and their trees start in the top
logic. The top's clk tree drives the top's registers and the clk pin of each
cluster, behind which the cluster's tree starts. Its insertion delay is given
in the cluster's timing view. The top's registers at the cluster boundary are
balanced to the cluster's insertion delay, so the port registers on both sides
are clocked near the same mean arrival. The registers on either side of the
clk to axi_clk crossings are balanced between the two trees. smp_clk runs
with the sample wires along the spine from the left edge to the FIFO's write
side in the top logic.
Each gated clock starts at one clock_gate wrapper (section 7.5), and each
SRAM clock pin is tapped about 0.5 ns ahead of the registers around it
(section 6.3).

7.5 Clock gating of the top logic
---------------------------------

The top's own register groups that load in few cycles sit behind 78
clock_gate wrappers, 5,850 of its 7,069 flops. Each gated process keeps its
own load conditions, and its gate's enable is the OR of them, so a group
loads exactly as it would on the free clock. The resets stay asynchronous and
need no clock edge. Each gate's test enable is scan_en, so every gate is open
in shift, and in capture each gate follows its functional enable, which scan
test then observes. A gate serves at least 20 flops, which keeps the number of
gated branches in the clk tree small. The tree is built through the gates, so
a gate's clock pin is reached early by the delay of the subtree below it.

The gated groups are listed below. The flops are counted in the synthesized
netlist, and the open share is the fraction of the workload's 6,850,930 clk
cycles (3,425,465 axi_clk cycles for the AXI slave) in which the gate's enable
is high, as measured by ``make LEVEL=acq_top gating``.

==================================  =====  =====  ================================================  ==============
Gate                                Gates  Flops  Load condition                                    Open share
==================================  =====  =====  ================================================  ==============
channel phase, per lane, channel    16     64     stage 1 holds the channel's slot, or the epoch    12.81%
                                                  is applied with a job pending for it
channel sums, per lane and channel  16     24     stage 2 holds the channel's slot, or the epoch    12.81%
                                                  is applied with a job pending for it
channel job, per lane and channel   16     128    a job is committed to the channel, or the epoch   6 cycles
                                                  is applied with a job pending for it
lane output, per lane               4      46     code carry in stage 2, stage 3 valid, or the      4.26 to 4.94%
                                                  epoch applied
sequencer input                     1      20     sample popped or epoch event                      12.81%
scheduler queue words               1      94     queue read returned                               144 cycles
scheduler job rates                 1      96     deal state BASE or ADD                            96 cycles
job sender store, per cluster       4      256    a job dealt to the cluster                        12 cycles each
cluster pass count, per cluster     4      32     counter clear or a pass cycle                     9.79 to 10.38%
cluster channel-ms count            4      32     counter clear or a channel-millisecond            165 to 175 cycles
cluster tail count                  4      32     counter clear or a tail cycle                     0.11 to 0.12%
register file settings              1      167    host write                                        183 cycles
register file response              1      33     access start                                      250 cycles
epoch monitor time                  1      22     epoch forwarded or time written                   61 cycles
result unit record                  1      72     record chosen, or write state BIAS or PHASE       96 cycles
result unit read words              1      96     queue word returned                               64 cycles
peak hand-off record                1      128    record pushed, or the skid record moved out       36 cycles
AXI slave data (axi_clk)            1      74     write or read accepted, or access in progress     750 cycles
==================================  =====  =====  ================================================  ==============

The flops whose load condition is idle in most cycles but which stay on the
free clock are listed below with the reason. The other free flops load in
every cycle (pipeline data, valid bits and the stream relays) or in most
cycles (the epoch spacing counter).

==========================================  =====  ==========================================================
Registers                                   Flops  Reason they stay on the free clock
==========================================  =====  ==========================================================
peak capture records, per cluster           62     port registers of the cluster's peak outputs, held at the
                                                   cluster's mean clock arrival (section 8.2)
job sender job_data, per cluster            32     port registers of the cluster's job input, as above
sample FIFO storage (smp_clk)               64     each entry is 8 flops, loaded in 1 of 8 samples
scheduler channel_busy and due              32     two groups of 16 with different enables, under 20 each
state, pointers and flags of every unit     177    groups of 1 to 17 flops, under 20 each
==========================================  =====  ==========================================================

7.6 Spare cells
---------------

Both levels carry groups of spare cells, so that a fix found after tape-out
can be made in the metal layers alone. The late fixes that this block can
expect are a bit of a register field, a comparator bound, a status bit, a
state transition, an added enable term and a multiplexer in a data path.
Every group holds the same cells, listed below.

====================  =====  =========  ==============================================================
Cell                  Count  Area um2   Use in a fix
====================  =====  =========  ==============================================================
sg13g2_sdfrbpq_1      2      127.01     register, status or state bit, with asynchronous reset and a
                                        scan input, so that a metal fix can also add it to a chain
sg13g2_mux2_1         3      54.43      multiplexer in a data path, or a load enable that holds a flop
                                        on the free clock
sg13g2_nand2_1        2      14.52      added enable terms, state decoding
sg13g2_nor2_1         2      14.52      added enable terms, state decoding
sg13g2_a21oi_1        1      9.07       set and clear of a status bit, an enable with a condition
sg13g2_o21ai_1        1      9.07       as above, of the other polarity
sg13g2_xnor2_1        2      29.03      bits of a comparator
sg13g2_inv_1          2      10.89      polarity
sg13g2_buf_4          1      14.52      drives a new net across the group's square, or a new flop's
                                        clock from a leaf, in place of one of the leaf's sinks
sg13g2_dlygate4sd3_1  1      16.33      hold delay at a new flop's input (0.27 to 0.32 ns at the fast
                                        corner)
sg13g2_antennanp      2      10.89      diodes for a rerouted net that breaks an antenna rule
sg13g2_tielo          6      43.55      ties the spares' 43 inputs, at most 8 loads each (the kit's
                                        fanout limit)
sg13g2_tiehi          1      7.26       unloaded, a constant 1 for a fix
Group                 26     361.09
====================  =====  =========  ==============================================================

One group holds the cells of a fix of two flops and about a dozen gates. A
wider fix, such as a multiplexer over a whole data word, takes the cells of
several groups.

Every input of a spare is tied low by the group's own tie cells. This holds
the flops in reset with Q at 0, so that no unknown value appears in
simulation, and their CLK pins are on tie nets, never on a clock net. Their
SCD and SCE pins are tied as well, so that no spare is in a scan chain. The
spares' outputs are left unconnected. The groups are placed by the layout
flow after the scan chains are stitched, so they are not part of the
synthesized netlist and are outside the clock-gating count of section 7.5.

The spacing follows from the slack that a fix must fit into at the slow
corner. A fix is taken to put two spare gates in series into a path, at
0.27 ns each (sg13g2_mux2_1 with 23 fF, the slowest cell of the group), and to
add the wire to the nearest group and back. A one-drive output at the slow
corner delays its load by 4.4 ns/pF, and routed wire at the slow corner
measured 0.18 fF per um of route on the cluster's layout of release 1.3, which
gives 0.8 ps per um of route and, with routes 1.2 times the distance along x
plus y, 1.0 ps per um of distance. The basis is the slack that 95% of each
level's register data inputs exceed at the slow corner on the layouts of
release 1.3, less a margin of 0.1 ns. The spacing is the largest distance,
along x plus y, from a register or a row point to the nearest complete group.

===========  ====================  =================  ===========  ==============================
Level        Slack of 95% of       Two spare stages   Margin       Spacing
             data inputs (slow)
===========  ====================  =================  ===========  ==============================
acq_cluster  1.13 ns               0.54 ns            0.10 ns      (1.13 - 0.64) / 2 / 1.0 ps/um
                                                                   = 245 um
acq_top      1.76 ns               0.54 ns            0.10 ns      (1.76 - 0.64) / 2 / 1.0 ps/um
                                                                   = 560 um
===========  ====================  =================  ===========  ==============================

A fix on one of the other 5% of registers must come from a closer group or
take a faster path, and a fix that adds more than two stages must do the
same. The groups stand first on a square lattice of the spacing's pitch over
each level's rows, one group at the free row spot nearest the centre of each
square that has one. Where a macro leaves a square's spot off its centre, a
row point can still lie beyond the spacing, and each such point, farthest
first, gets a group at the free spot nearest it. At the top, the top logic's
region and the spine have rows, and the plain channels between the lower
clusters have none, so they get no group. Groups are kept out of the relay
regions at the port windows, whose registers are served from the spine. The
four cluster instances share the cluster's one spare layout, so a fix inside
the cluster is made in all four, and a fix that one instance alone needs is
made at the top, at that instance's port window.

The count, area and utilization of each level are listed below, from the
final layouts of run 018, beside those of release 1.3.

===========  ======  =====  ==========  ==========  ==============  ===========  ==============
Level        Groups  Cells  Spare area  Share of    Cell area       Utilization  Utilization
                            um2         cell area   um2 (1.3)       (1.3)        without spares
===========  ======  =====  ==========  ==========  ==============  ===========  ==============
acq_cluster  32      832    11,555      2.23%       518,100         70.1%        68.5%
                                                    (506,871)       (68.6%)
acq_top      11      286    3,972       0.53%       744,258         69.3%        68.9%
                                                    (732,932)       (68.2%)
===========  ======  =====  ==========  ==========  ==============  ===========  ==============

The spares are fixed in place, and their gates and ties are kept out of
timing repair. The flops stay free of that mark, since the clock tree builder
stops on a flop that carries it, but they have no timing path to repair.
Filler cells fill only the sites around them.

A metal-only fix takes a spare's inputs off its tie net and onto the fix's
nets, and gives its output a net of its own, in the metal and via layers
alone. A spare flop takes its clock from a leaf of the clock or gated clock
that the fixed logic uses, and never from another clock. Leaves are built to
the kit's fanout limit of 8, so the flop goes on a leaf with fewer sinks, or
the group's sg13g2_buf_4 takes the place of one of a full leaf's sinks and
drives that sink and the new flop. Where no leaf of the needed gated clock is
near, the flop takes the free clock and holds its value through a spare
multiplexer. Its RESET_B goes to the reset net of its unit, and the delay
cell mends hold at its input at the fast corner. A rerouted net that breaks
an antenna rule takes one of the group's diodes. Each group's unloaded
tie-high cell gives a constant 1. The base layers, fill included, stay as
they are, and the fix's sign-off keeps them frozen, with the spares that it
uses listed as exceptions.

7.7 Register fix in metal (release 1.5)
---------------------------------------

Release 1.5 adds ERROR[4] TIME_OVERWRITE and STATUS[6] ERROR_ANY (interface
specification, sections 2.2 and 4.4) to release 1.4's top in the metal and
via layers alone, from the top's own spare groups. The base layers, the
cluster and its views are release 1.4's. The RTL change is a patch to a copy
of the RTL, and the ECO stage rewires release 1.4's final database.

The flag is a new register on the free core clock, like the other error
flags, which are behind no clock gate. Its next state is
``(flag & ~clear) | overwrite``, where ``clear`` is a write access to ERROR
with write data bit 4 set, and ``overwrite`` is ``time_write & time_pending &
~forward``: the TIME write as the epoch monitor sees it, one cycle after the
access, while a time is pending, in a cycle with no forwarded epoch. The
monitor takes the pending time into the count on the clock edge that ends
the cycle of ``forward``, the edge that also loads epoch_event, so the tap is
the D net of epoch_event and not its output. An early epoch is not forwarded
and does not hold the flag off. The two
read bits are not added to the response word's read multiplexer. Its paths
from the address decode are among the shortest of slack in the top logic,
and a spare multiplexer in series with them, with its wire to a group and
back, costs more than 1 ns. Each read bit is instead a register of its own on
the response word's gated clock, loaded with the access like the word, and
joined to the word by an OR gate on its way to the read data register, whose
path has over 4 ns of slack. The patched RTL describes the same structure.

The fix taps the nets below. A tap loads its driver with the wire to a group,
300 to 450 um of route and 60 to 90 fF here, so a tap is taken where its
paths have room for that load: register outputs, the far ends of hold delay
chains, and the forwarded epoch, all with over 1.5 ns at the slow corner. The
ERROR address decode and the STATUS read select have about 1.8 ns and are the
two decodes that cannot be avoided. The fix's own clear and read terms are
decoded from them in the group, since a tap of the flags' clear gate or of
the write access term would load a second gate on the same short paths. The
slacks are those of release 1.4's final layout, extracted, before the change.

=======================  =========================================  ==========  ==========  ==========
Tap                      Net (release 1.4 final netlist)            Setup slow  Hold fast   Loads
=======================  =========================================  ==========  ==========  ==========
TIME write, as the       u_register_file.time_write (register)      5.64 ns     0.26 ns     7
epoch monitor sees it
TIME_PENDING             u_epoch_monitor.time_pending (register)    4.59 ns     0.17 ns     3
forwarded epoch          the D net of u_epoch_monitor.epoch_event    3.61 ns     0.39 ns     5
write data bit 4         end of the delay chain of                  1.57 ns     0.41 ns     1
                         u_axi_slave.request_data[4]
request_write            end of its delay chain                     4.39 ns     0.26 ns     1
access start             end of the delay chain into response       4.26 ns     0.30 ns     1
                         bit 4's next state
ERROR address            the decode in flag 2's clear logic         1.80 ns     0.45 ns     5
STATUS read              the select in response bit 25's read       1.79 ns     0.48 ns     6
                         logic (read access and STATUS address)
response bits 4 and 6    u_register_file.response_data[4], [6]      4.36 ns     0.27 ns     3
error flags 0 to 3       u_register_file.errors[0] to [3]           5.07 ns     0.13 ns     3
flag reset               the error flags' reset net with room       4.27 ns     0.85 ns     7
clock of the flag        the branch above the error flags' leaves   -           -           7
clock of the read bits   the branch above the response word's       -           -           6
                         leaves (inverted polarity)
=======================  =========================================  ==========  ==========  ==========

The fix takes 27 spares from the two groups nearest the error flags, g02,
331 um away along x plus y, south of the top logic, and g06, 378 um away to
the north. Group g02 holds the flag's next-state logic, the flag, the first
read bit and the OR gates, since the ERROR decode and the read data register
are nearest it. Group g06 holds the overwrite term, the OR of the old flags
and the second read bit.

==================  =====  =======================================  ========================================
Function            Group  Spares                                   Terms
==================  =====  =======================================  ========================================
overwrite term      g06    nand2, mux2                              ~(time_write & time_pending) | forward
clear term          g02    a21oi, nand2                             ~(start & data4), ~(address & write)
flag next state     g02    o21ai, nand2                             ~(flag & ~clear), then OR with overwrite
flag                g02    sdfrbpq_1, buf_4                         clock through the buf_4 from the branch
ERROR[4] read       g02    mux2, dlygate4sd3_1, mux2, sdfrbpq_1     flag & ~write, delayed for hold, then
                                                                    & address
OR of flags 0 to 3  g06    nor2, nor2, nand2                        errors[0] | ... | errors[3]
ERROR_ANY           g06    mux2                                     that OR, or the flag
STATUS[6] read      g02,   mux2 (g02), sdfrbpq_1, dlygate4sd3_1     ERROR_ANY & STATUS read; the delay cell
                    g06    (g06)                                    holds the second read bit's scan input
read bit clocks     g02,   inv (each)                               restore the polarity of the branch
                    g06
read bit resets     g02,   inv (each), input on its tie net         a constant 1: no reset, like the
                    g06                                             response word
joins to the word   g02    nor2 and xnor2 for each bit              OR into the read data register's path
==================  =====  =======================================  ========================================

The read bits' RESET_B takes a spare inverter whose input stays on its tie
net, and not the group's tie-high cell: that cell's output is open in release
1.4, so it is no part of the netlist that the fix's frozen check compares,
and using it would add a cell there.

A new flop's clock cannot come from a leaf of the error flags or of the
response word: those leaves stand beside their registers, 300 to 600 um from
the groups, and a leaf buffer driving that wire breaks the clock slew limit
of 150 ps (232 ps was measured on a trial). The flag takes the branch above
the error flags' leaves through the group's sg13g2_buf_4, and the read bits
take the response word's branch through a spare inverter each, since that
branch is inverted. Each flop joins the chain between the nearest pair of
core-clock flops, with the second flop's scan enable. The three nearest pairs
all lie on chain 1, which grows from 1,767 to 1,770 flops and becomes the
longest of the top's four chains by two (chain 3 has 1,768), so a scan load
takes two more shift cycles.

Three further changes keep the top's timing and rules. The fix's nets are
routed with a keep-out of 0.8 um on Metal2 to Metal4 around the wires of nets
on paths within 1 ns of failing, which kept the result unit's closest paths
within 0.03 ns of release 1.4. They were also meant to keep twice the minimum
spacing, but the rule was written in a form that the router does not take,
and release 1.5's database holds it with a spacing of 0 on every layer (run
023), so the fix's wires keep each layer's own minimum spacing. Sign-off's
extraction and timing of release 1.5 read the layout as it is drawn. The
ERROR decode's new load slowed the paths through it by up to 1 ns at the slow
corner, more than the load alone, since the decode gate's output slew grew.
Those paths pass hold buffers with room at the fast corner: two of the five
on address bits 6 to 9 before the decode, and two of the five on the clear
term of flags 1 and 3, are passed by, each chain's later buffer taking the
earlier one's output while the two passed by stay in place without a load.
Long new routes into spare inputs broke the antenna rule on their last metal
(time_write at 205.5 against 200 in a trial), so each such wire is bridged
through the layer above in metal alone. The fix routes on Metal1 to Metal5
and leaves TopMetal1 without capacity, so TopMetal1, TopMetal2 and their vias
keep their masks.

7.8 Rectangular derivative (release 1.6)
----------------------------------------

A second receiver has its tracking engine beside the block's right edge, so
it takes the engine in a rectangle with no notch. The level is acq_top_rect:
release 1.5's RTL (section 7.7's patch applied to a copy of the RTL) with the
top module named acq_top_rect in that copy and nothing else changed, so its
ports, registers and function are release 1.5's. The cluster is release
1.4's hardened layout with its timing views, placed four times under its one
constraint set. Nothing in the cluster is rebudgeted: a port that misses its
budget in one of the four contexts is fixed in the top.

7.8.1 Arrangement
~~~~~~~~~~~~~~~~~

The first idea was two rows of two clusters with the spine between them and
the top logic as a column through the middle, the four port windows meeting
where the two cross. The column does not hold the top's two queues. Each
queue is 416.64 um wide, 436.80 um with its keep-outs, and a column at 62%
starting utilization is 354 to 394 um wide (spine of 28 to 16 rows). A column
as wide as a queue leaves 50.6% to 55.3% utilization, outside the 59% to 65%
that the floorplan check allows, and an outline of 6.76 to 6.87 mm2.

The plan is the column's crossing made a band: the top logic fills a band of
rows across the whole width between the two rows of clusters, and the
clusters of each row stand on either side of a plain channel. The four port
windows meet at the middle of the band, where the channels end.

::

    +-----------------------+--+-----------------------+
    |                       |  |                       |
    |   u_cluster_0   MX    |ch|   u_cluster_3  R180   | scan pins of 0 and 3 on the top edge
    |                    [w]|  |[w]                    |
    +=======================+==+=======================+
  smp_      top logic band: 154 rows, queues east     trk_
    +=======================+==+=======================+
    |                    [w]|  |[w]                    |
    |   u_cluster_1   R0    |ch|   u_cluster_2   MY    |
    |                       |  |  ^ AXI4-Lite, clocks  | scan pins of 1 and 2 on the bottom edge
    +-----------------------+--+--^--------------------+
                                  s_axi_, clk, axi_clk, test and top scan pins

[w] is a cluster's port window, ch a plain channel. The band is drawn thin;
it is 582.12 um of the die's 3,235.68 um.

=============  ====================  ===========  ============================
Part           Lower-left corner um  Orientation  Window
=============  ====================  ===========  ============================
u_cluster_1    (10.08, 7.56)         R0           north-east, on the band
u_cluster_2    (1050.72, 7.56)       MY           north-west, on the band
u_cluster_0    (10.08, 1916.46)      MX           south-east, on the band
u_cluster_3    (1050.72, 1916.46)    R180         south-west, on the band
job queue      (1341.12, 1455.30)    MX           pins facing the peak queue
peak queue     (1341.12, 1664.80)    R0           pins facing the job queue
band           (10.08, 1326.78)      -            to (2062.56, 1908.90), 154 rows
channels       (1021.92, 7.56)       -            28.80 um wide, one per row
=============  ====================  ===========  ============================

The cluster's window is 128 pins on its north edge from x = 879.26 to
1005.22 um of its frame, so every window lies within 147 um of the die's
middle line x = 1036.32 um. The queues stand in the middle of the band's
east half, their pair centred on the band's height. u_cluster_3 is the only
instance turned in both axes. The cluster's abstract carries no SYMMETRY
statement; release 1.4's L
places MX and MY without one, but a strict reader of the abstract allows R0
alone. The derivative's flow and sign-off read a copy of the abstract with
``SYMMETRY X Y`` added, written by the build from release 1.4's view; the
cluster's layout, timing views and abstract as released stay as they are.

7.8.2 Sizes
~~~~~~~~~~~

The sizes follow from the data flow and the views, as the floorplan stage
computes them.

- Outline: release 1.5's synthesis gives the top 664,060 um2 of cells with
  every flop counted as its scan twin. At 62% they take 1,071,064 um2 of
  rows, and the two queues with their keep-outs 116,966 um2 more, so the band
  is 1,188,030 / 2,052.48 um = 578.8 um, 154 rows of 3.78 um. The die is
  2,072.64 x 3,235.68 um, 6.706 mm2 against the 7 mm2 limit, with 10.08 um
  side and 7.56 um top and bottom margins. The band keeps these 154 rows
  after release 1.6, so the outline handed to chip integration stays. A
  larger synthesis fills it above 62% (the repaired top's 669,851 um2, which
  alone would ask 155 rows, starts at 62.6%), within the floorplan check's
  3% tolerance.
- Channels: 28.80 um between the clusters of each row, the L's width, a
  full placement blockage over their height: plain channels under 30 um with
  no logic.
- Band: the whole top logic. The clusters keep one row height clear of their
  keep-outs above and below, as in the L, so the band starts at
  1,326.78 um and the upper clusters at 1,916.46 um.
- Stream relays: each cluster's relay stage (22 cells, the RTL's last of
  four register stages from a channelizer lane to the sample buffer) stands
  in a region of 115.50 x 30.24 um (40% of its area) at the band's edge in
  front of its window: x 906.42 to 1021.92 um for u_cluster_0 and
  u_cluster_1, 1050.72 to 1166.22 um for u_cluster_2 and u_cluster_3. The
  lanes feed all four from the middle of the band, no more than about
  600 um from any region, so the four stages are the same in every
  instance and the latency is 4 cycles in each.
- trk\_ paths: a trk\_ pin's register has the period less the 2.75 ns outside
  and 0.235 ns uncertainty, 4.86 ns. The port budgets count from the mean
  clock arrival at the top's registers (section 8.1), so the tree's
  insertion delay is not taken from it. The farthest register in the band
  is 2,352 um from the trk\_ pins, 2.4 ns of wire at section 7.6's 1.0 ps
  per um, with 0.4 ns from clock to output and 0.2 ns in the port buffer,
  1.9 ns inside the budget, so the handoff registers need no region of
  their own.
- Sample input: smp\_ pins at the left edge, at most 1,036 um from the FIFO's
  write side, within the 34 ns left of the 61.094 ns sample period after
  the 27 ns outside.
- Clock root and balance: clk and axi_clk enter at the bottom edge under
  u_cluster_2's west part and rise 1,327 um on TopMetal1 to the band's lower
  edge, next to the lower clusters' clk pins; the upper clusters' pins are
  582 um farther, across the band. The tree is built as in the L;
  each cluster gets balance buffers at its clk pin until its registers are
  within 0.1 ns of the top's registers at its ports (section 7.4).
- Power grid: the L's rules. Metal1 rails and vertical TopMetal1 straps
  (75.6 um pitch) in the band, horizontal TopMetal2 straps (6 um wide, 60 um
  pitch) over the whole die, which reach both side edges and are the block's
  supply pins. The cluster's supply pins are 27 vertical TopMetal1 straps (13
  VDD, 14 VSS, 2.20 um wide) of the frame's full height, 37.8 um apart in
  turn. MX keeps their x, MY and R180 mirror it, and in every orientation
  each strap is crossed by 21 or 22 TopMetal2 straps of its own net. The
  top's TopMetal1 straps run on over the clusters between the clusters' own,
  as in the L, and over u_cluster_2 they are cut where the rising wires run.
- IR estimate: release 1.4's L reads 0.072% and 0.103% of the supply. The
  derivative's straps are 2,073 um long, fed from both ends, and the band's
  load hangs on about ten straps instead of the region's twenty, 1,036 um from
  the nearer end, so the drop is estimated at 0.3% at most, against 1.5%.
  The straps are the supply pins along their whole length; a chip grid
  that feeds them from the left end alone would see about four times that,
  1.2%.
- Spares: section 7.6's spacing of the top, 560 um, is kept, since the top
  logic is the L's. Its basis, the share of register inputs with room for a
  two-stage fix from the nearest group, is measured again on the
  derivative's own layout (make spare-reach). The lattice over the band
  gives about eight groups, with more wherever a row point stays beyond
  560 um.
- Scan: the top's four chains are stitched by location in the band after
  global placement, their ends at the bottom pins beside the AXI4-Lite port,
  with a lockup latch wherever a chain passes from one clock to another.
  Each cluster's eight chains have their top pins under the cluster's own
  scan pins at the die edge (the top edge for the upper row). Every port has
  a buffer of the top's own, which stands in the band's nearest row, so a
  cluster chain runs about 1,330 um to the band and back on TopMetal1, as the
  L's lower clusters do, and its hold is repaired in the band.

7.8.3 Pins by edge
~~~~~~~~~~~~~~~~~~

=========  ===============================================  ========================================
Edge       Ports                                            Place
=========  ===============================================  ========================================
left       smp_clk, smp_rst_n, smp_valid, smp_data (11)     Metal3, at the band's middle
bottom     s_axi_* (106), clk, axi_clk, rst_n, axi_rst_n,   TopMetal1, every second free track
           test_mode, scan_en, scan_in[3:0],                between u_cluster_2's straps, nearest
           scan_out[3:0] (120, in 123 slots)                the die's middle, a slot left free
                                                            beside each clock
bottom     scan_in/out[12..27] of u_cluster_1, _2           under each cluster's own scan pins
top        scan_in/out[4..11], [28..35] of u_cluster_0, _3  over each cluster's own scan pins
right      trk_peak_valid, trk_peak_ready, trk_peak_data,   Metal3, at the band's middle
           trk_epoch (67)
=========  ===============================================  ========================================

Hold in shift: the top's scan inputs rise 1,327 um on TopMetal1 like the
L's and keep the L's extra hold margin at the route stage.

7.8.4 Flow
~~~~~~~~~~

The L and the rectangle are laid out by the same stage scripts. What is
special to an outline stands in its settings file: the die and core outline
and the instance places, the pin edges, the extents of the channels, of the
rising corridor's strap cuts and of the spine's blockages and routing
adjustments. The scripts find the rest by query: the band or spine as the
widest rows, the windows from the clusters' pins, the relay regions beside
them. The derivative has no spine outside its logic, so it has no spine
blockage and no spine routing adjustment.

8. Timing budgets
=================

8.1 Main budgets
----------------

The budgets follow from the periods, uncertainty and OCV of section 2.1, and
are listed below. The internal share is the period less the
uncertainty and the external share. Port budgets count from the mean clock
arrival at the registers, except the sample input's, which counts from the
clock at the pin.

============================  ==============  ===============================  ====================================
Path                          External        Internal                         Note
============================  ==============  ===============================  ====================================
512x64 read to register                       section 6.2                      register at the pins, SRAM early
trk\_ in and out              2.75 ns         4.86 ns                          registers at the notch edge, skid
                                                                               buffer on the hand-off
s_axi\_ in and out            7.0 ns          8.45 ns                          on axi_clk
smp\_ in                      27 ns           33.86 ns less the smp_clk tree   into the FIFO's write side
top to cluster                5.6 ns at top   2.0 ns in the cluster            7.6 ns shared, rebudgeted once
channelizer to sample buffer                  exactly 4 cycles                 same in all four instances
============================  ==============  ===============================  ====================================

8.2 Cluster port budgets
------------------------

Each cluster port is registered, with the first or last register close to
the pin, and the top's registers on the other end are also near the pins. A
top-to-cluster path therefore has 7.843 - 0.235 = 7.608 ns, taken as 7.6 ns,
for both sides together. The first cut gives 2.0 ns to the cluster, which has
only a port register and a short wire on each path, and 5.6 ns to the top,
which carries the far instance's job\_, peak\_ and stat\_ wires around the
notch's corner. The cluster's constraints therefore set input and output
delays of 5.6 ns maximum, counted from the mean clock arrival, which leaves
7.843 - 0.235 - 5.6 = 2.008 ns inside.

Hold on these paths depends on how well the top's tree at its port registers
matches the cluster's insertion delay, and the budgets carry minimum delays as
well. Because one cluster netlist must be hold-safe in all four contexts, its
share is set to what a register at the pin meets without delay cells. The top,
which sees each context and has several nanoseconds of setup slack on these
paths, repairs the rest. The input minimum is built up as shown below.

===================================================================  =============
Term                                                                 Value
===================================================================  =============
scan flop's hold at the fast corner, largest in the slew range used  about 0.10 ns
hold uncertainty                                                     0.05 ns
input register clocked late against the cluster's mean arrival       up to 0.15 ns
input minimum delay                                                  0.3 ns
===================================================================  =============

The top must then change a cluster input no earlier than 0.3 ns after the
cluster's mean arrival. A relay register's clock-to-output at the fast corner
is about 0.12 to 0.17 ns, so the top either clocks its port registers 0.15 to
0.2 ns after the cluster's mean arrival or adds delay in the spine.

The output minimum is 0.0 ns. A cluster output changes no earlier than its
register's clock plus the same clock-to-output. With the 0.05 ns uncertainty,
an output register clocked up to about 0.07 ns before the mean arrival meets
it with no delay cells. The top's capture register must then cover its hold
of up to about 0.1 ns and the uncertainty, with its clock at least 0.15 ns
before the cluster's mean arrival or with delay in the spine. Flat timing
checks both directions, setup and hold, in all four instances and all modes,
and its figures drive the one rebudget.

The first flat timing of the routed levels (run 005) found every port's flat
hold slack positive, 0.093 ns or more, but the top changing the stream, epoch
and job inputs as early as 0.17 ns after the cluster's mean arrival at the
fast corner. The scan chains have no register at the top, so scan_in changed
up to 0.03 ns before that arrival, and the top's scan path needed scan_out held
0.14 ns after it. The budgets were therefore moved to what the top delivers,
with margin, and the cluster repairs hold against them.

==========================  ==============  ==============
Port group                  First budget    Rebudget
==========================  ==============  ==============
data inputs, minimum        0.3 ns          0.1 ns
scan_in, minimum            0.3 ns          -0.1 ns
scan_out, minimum           0.0 ns          -0.2 ns
other outputs, minimum      0.0 ns          0.0 ns
rst_n, maximum              5.6 ns          3.0 ns
==========================  ==============  ==============

The reset input's maximum was cut as well. The top drives rst_n from a timed
register beside each port window, while inside the cluster it reaches every
register through a buffer tree of 15 to 17 stages, which missed the 2.0 ns
share by up to 0.52 ns after the clock tree.

The per-port figures of the rebudget, before and after, and the table of
every port's budgets against its flat slack in all four instances are in
Cluster port budgets against flat slack, a document generated from the flat
runs.

Both budgets are counted from the cluster's mean register arrival, so the
top's tree must clock its port registers at that mean. The tree builder
balances a cluster's clk pin by the latest register that the cluster's
timing view gives, and on its own it left the port registers 0.37 to 0.43 ns
after the clusters at the slow corner. The cluster's views therefore record
the mean insertion delay at each corner (1.453 ns at slow, 0.629 ns at fast),
and the top's clock stage puts buffers in front of each cluster's clk pin
until the mean of its port registers lies within 0.05 ns of the cluster's
mean. A relay register at a cluster input then meets the 0.1 ns input
minimum with only its clock-to-output, so every budgeted input whose share
the placement reads less than 0.16 ns over the budget gets a delay cell at
its pin. Flat timing must show every instance within 0.1 ns of its port
registers at both corners (make LEVEL=acq_top clock-balance).

9. Test
=======

9.1 Scan
--------

Every register is on a scan chain. Each cluster has 8 chains with their ports
on its south edge, and the top logic has 4, 36 in all. Their
numbering is given in the interface specification, section 1. The chains are
stitched by location after a first global placement, and scan_en gets a
buffer tree. The modes are listed in section 2.2, and the following rules
apply:

* Where a top chain crosses from one clock domain to another it passes a
  lockup latch, so shift holds whatever the skew between the tester's clocks.
* No chain ends on a synchronizer's first stage. Its output is loaded only by
  the second stage, to avoid cutting its resolution time with a wire to a scan
  port.
* Clock gates are the kit's gate with a test enable, behind the clock_gate
  wrapper. The cluster's gate is held open by test_mode in shift and capture.
  The top's gates are held open by scan_en in shift and follow their enables
  in capture (section 7.5).

9.2 Verification
----------------

The testbench is self-checking at acq_top and takes its expected records from
the reference model. Its runs, the project's checks and the sign-off
checks that cover each finding of the plan's review are named in the design
review.

10. Area estimate
=================

The figures in this section are the plan's estimates, kept for the record.
The first synthesis counts of section 3.4 replace them: the cluster came out
at 0.698 mm2 of cells at TAPS 32, 0.17 mm2 above the estimate.

The register bits that decide the cluster's size at TAPS 32 are listed below,
as scan flops of 63.5 um2.

================================================  ========  ==========
Register set                                      Bits      Area
================================================  ========  ==========
accumulators, 32 taps x 4 bins x 2 x 13 bits      3,328     0.21 mm2
shadow copy of all accumulators (rejected)        3,328     0.21 mm2
one shared shadow set, 32 x 2 x 13 bits           832       0.05 mm2
sample delay 96 x 4 bits and code delay 96 bits   480       0.03 mm2
================================================  ========  ==========

A full shadow copy makes 6,656 bits (0.42 mm2) before any other logic. One
shared set with the bin delay lines makes 4,160 + 480 = 4,640 bits (0.29 mm2).
The resulting estimates are given below. A cluster's region is its cell area
divided by 0.62, plus 0.50 mm2 of macros and about 0.04 mm2 of halos.

==============================  ==================  =====================
Estimate                        Full shadow copy    Shared set (planned)
==============================  ==================  =====================
cell area per cluster           0.69 mm2            0.53 mm2
cluster region at 62%           1.65 mm2            1.39 mm2
L outline                       about 7.6 mm2       about 6.6 mm2
==============================  ==================  =====================

With the shared set the L fits the 7 mm2 outline with about 6% to spare. The
rule of section 3.4 applies if first synthesis does not confirm it.
