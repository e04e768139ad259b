.. ===========================================================================
.. integration.rst  integration notes for Topshell-ACQ
.. ===========================================================================

==============================
Topshell-ACQ integration notes
==============================

1. Block
========

Topshell-ACQ is delivered as one hard block, acq_top, which holds four
instances of the hardened search cluster, acq_cluster. The outline is an L in
a bounding box of 3113.28 x 2759.40 um. The tracking engine fills the notch
above y = 1440.18 um and right of x = 1691.52 um, which leaves 6.715 mm2 for
the block (x = 1686.72 um and 6.709 mm2 in releases 1.1 and 1.2). The cluster
is one layout of 1011.84 x 1311.66 um, placed four times under one constraint
set.

Ports and protocols are given in the interface specification, and the
floorplan, clocks and budgets in the design specification. The figures below
come from the layouts handed over, release 1.4's cluster and the top's layout
of run 026, with their sign-offs of run 026, unless another run is named.

1.1 Releases
------------

==========  ===========================================================
Release     Layout
==========  ===========================================================
1.1         the top's final layout of commit 26ec881
1.2         release 1.1's final layout with the late-bound ECO, which
            moves the late-epoch bound from 128,500 to 128,775 cycles
            (interface specification, section 4.3), commit 24dca3b
1.3         the top laid out again with clock gates in its own logic
            and release 1.2's late bound in its RTL, on release 1.1's
            floorplan, pins, grid and clusters
1.4         both levels laid out again with spare cells (section 8) on
            release 1.3's floorplans, pins, grids and clock structure,
            commit c38351d
1.5         release 1.4's final top with ERROR[4] and STATUS[6] made in
            the metal and via layers from its spare cells (section 8.1);
            the cluster is release 1.4's, commit 12a4a18
1.6         adds acq_top_rect, a rectangular top with release 1.5's
            function on release 1.4's cluster, for a chip whose tracking
            engine sits beside the block's right edge (section 11);
            releases 1.4 and 1.5 are built unchanged, commit 3da8f98
==========  ===========================================================

The current layouts of both top levels (run 026) carry the top's repaired
RTL, which holds release 1.5's register bits in the RTL itself and changes the
reset timing at the ports (section 5.1 and the interface specification,
sections 2.1 and 3). The cluster is release 1.4's, byte for byte, so its views
are release 1.4's. Each top keeps its release's outline, pins, supply grid and
clock structure, so its abstract has the same pins and obstructions, and
every other view is new. ``make handoff-all`` writes the cluster's, the L's
and the rectangular derivative's views. An earlier release's views are built
from its commit with ``make handoff-all``: 1.6 at 3da8f98 (with release 1.5's
top views from ``make LEVEL=acq_top eco-handoff`` after it), 1.4 at c38351d,
1.3 at 8803a90, and release 1.2's with ``make LEVEL=acq_top eco-handoff``
after it at 24dca3b.

2. Hand-off views
=================

2.1 Views
---------

``make handoff-all`` builds both levels from the checkout to their final
layouts and writes every view into ``build/<level>/handoff/``, the cluster
first, since the top is laid out on the cluster's views.
``make LEVEL=<level> handoff`` writes one level. No view is committed. The
views of each level are listed below.

==============  ==============================  ================================================
View            File                            Contents and use
==============  ==============================  ================================================
layout          <level>.gds                     final layout merged with the kit's cells and
                                                SRAMs, the top with the cluster four times
abstract        <level>.lef                     pins with antenna figures, supply straps and
                                                obstructions (section 2.2)
timing          <level>_<corner>.lib            one session per corner from the func SDC
                                                without driving cells, on the extracted layout,
                                                so the chip's drivers apply
insertion       <level>_<corner>_insertion.txt  earliest, mean and latest arrival at the
                                                registers of each clock, from the same session
netlist         <level>.v                       final netlist without fill cells, for timing and
                                                simulation
physical        <level>_physical.v              the same with supply connections and fill cells,
                                                for LVS
parasitics      <level>_<corner>.spef           extraction with the kit's rules in one session
                                                per corner
constraints     <level>_<mode>.sdc              the mode's constraints read on the final layout
                                                and written back with every sourced file and
                                                proc resolved
constraint set  constraints/\*.sdc              the level's constraint set as written, one set
                                                for all four cluster instances
manifest        manifest.txt                    size and SHA-256 of every view, and the commit
==============  ==============================  ================================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). The SPEF of each corner carries the capacitance unit that sign-off
reads, 1.12 pF at slow, 1.0 pF at typ and 0.88 pF at fast, so that the slow
corner is timed with maximum and the fast corner with minimum wire
capacitance. The top's SPEF holds the top's own nets, except the eight nets
of the clusters' peak_data[63:62], which are zero and load nothing. For flat
timing the cluster's netlist and SPEF are read onto each of u_cluster_0 to
u_cluster_3.

The modes are func, shift and capture. Each resolved SDC names a register
clock pin as the reference of every port budget, so it is valid only with the
netlist of the same build. The constraint set as written instead sources the
sign-off command's clock arrival procs, which find that register in any
build.

2.2 Abstracts
-------------

The cluster's pins, as its abstract places them in its own frame (R0), are
listed below.

======  ==============  =====================================  ===================================
Edge    Layers          Pins                                   Place
======  ==============  =====================================  ===================================
north   Metal2, Metal4  clk, rst_n, chan\_, epoch\_, job\_,    port window, x 879.36 to 1005.12 um
                        peak\_, stat\_, test_mode, scan_en
south   Metal2, Metal4  scan_in, scan_out                      x 809.28 to 1007.04 um
frame   TopMetal1       VDD, VSS                               13 VDD and 14 VSS vertical straps,
                                                               2.20 um wide, full height, 37.8 um
                                                               apart in turn
======  ==============  =====================================  ===================================

The cluster's abstract obstructs Metal1 to Metal5 over its whole frame. On
TopMetal1 it holds only the supply straps, so the top routes TopMetal1 wires
between them, and TopMetal2 is free.

The top's pins are listed below. Coordinates are those of the block.

=================  ==============  ===============================  ==================================
Edge               Layers          Pins                             Place
=================  ==============  ===============================  ==================================
bottom             TopMetal1       clk, axi_clk, rst_n, axi_rst_n,  x 1061.84 to 1718.48 um, under
                                   s_axi\_, test_mode, scan_en,     u_cluster_2
                                   scan_in[3:0], scan_out[3:0]
left               Metal3          smp_clk, smp_rst_n, smp_data,    y 1333.50 to 1425.90 um
                                   smp_valid
notch, vertical    Metal3          trk_peak_data, trk_peak_valid,   x 1691.52 um, y 2532.18 to
                                   trk_peak_ready                   2641.38 um
notch, horizontal  Metal2          trk_epoch                        x 1711.68 um, y 1440.18 um
bottom, top        Metal2, Metal4  scan_in[35:4], scan_out[35:4]    under each cluster's south edge,
                                                                    on the top edge for u_cluster_0
all                TopMetal2       VDD, VSS                         45 VDD and 46 VSS horizontal
                                                                    straps, 6.0 um wide, 30 um apart
                                                                    in turn
=================  ==============  ===============================  ==================================

The top's abstract obstructs its L, as the two rectangles of its outline, on
every layer, TopMetal2 around its supply straps included, and leaves the
notch free for the tracking engine. Its SIZE is the L's bounding box, 3113.28 by 2759.40 um.

2.3 Cluster instances
---------------------

The four instances and their orientations are listed below. Each cluster's
port window is at the north-east corner of its frame, and the orientations
put every window on the spine.

===========  ===========  =================  ===============================
Instance     Orientation  DEF orientation    Place
===========  ===========  =================  ===============================
u_cluster_0  MX           FS                 upper left, beside the top logic
u_cluster_1  R0           N                  lower half, west
u_cluster_2  MY           FN                 lower half, middle
u_cluster_3  MY           FN                 lower half, east, under the notch
===========  ===========  =================  ===============================

3. Clocks
=========

3.1 Clock ports
---------------

The chip must deliver the three clocks listed below, each on its own port.

=======  ==========  =========================================================================
Port     Frequency   Requirement
=======  ==========  =========================================================================
clk      127.5 MHz   core clock
axi_clk  63.75 MHz   clk divided by two in the chip's clock generator, rising edges aligned
                     with those of clk and within 0.15 ns of them at the ports
smp_clk  16.368 MHz  from the RF front end, asynchronous to both
=======  ==========  =========================================================================

The block times every path between clk and axi_clk as synchronous, so both
must come from one generator. The 0.15 ns of port skew is part of the
uncertainty of every path between them. In shift and capture the tester drives
each clock port at 25 MHz and may skew its channels by up to 0.5 ns.

3.2 Cluster insertion delay
---------------------------

Inside the cluster the clk tree starts at the clk pin. Its arrival at the
cluster's 4,436 registers, from the cluster's timing views of release 1.4, is
given below in ns, with release 1.3's in parentheses. The SRAM clock pins are
clocked earlier and are left out (section 7). The spare flops are on no clock
net and are not counted.

======  =============  =============  =============
Corner  Earliest       Mean           Latest
======  =============  =============  =============
slow    0.880 (0.782)  1.598 (1.453)  1.700 (1.499)
typ     0.562 (0.493)  1.020 (0.930)  1.100 (0.976)
fast    0.387 (0.328)  0.698 (0.629)  0.772 (0.672)
======  =============  =============  =============

The clock tree path arcs of the timing views give the earliest and latest
figures. The port budgets of section 6.2 count from the mean.

3.3 Balance at the top
----------------------

The top's clk tree drives its own registers, through 78 clock gates for most
of them (design specification, section 7.5), and the clk pin of each cluster.
The tree is built through the gates, so gated and free registers share one
mean arrival, and the cluster port registers on the top's side stay on the
free clock. After the tree is built, eight-drive buffers are put in front of
each cluster's clk pin until the cluster's mean insertion delay, read from its
insertion record, and the mean arrival at the top's registers at that
cluster's ports meet within 0.05 ns at the slow corner. The port registers on
both sides are then clocked near the same mean arrival, which the port
budgets of section 6.2 assume. The table below gives the flat timing of the
L's layout of run 026, in ns at the func mode.

===========  ======  ============  ==============  ======
Instance     Corner  Cluster mean  Port registers  Gap
===========  ======  ============  ==============  ======
u_cluster_0  slow    2.781         2.757           -0.023
u_cluster_0  fast    1.171         1.151           -0.021
u_cluster_1  slow    2.774         2.742           -0.032
u_cluster_1  fast    1.167         1.143           -0.025
u_cluster_2  slow    2.716         2.756           +0.040
u_cluster_2  fast    1.136         1.151           +0.015
u_cluster_3  slow    2.739         2.701           -0.038
u_cluster_3  fast    1.136         1.125           -0.012
===========  ======  ============  ==============  ======

``make LEVEL=acq_top clock-balance`` repeats the table from a flat run and
fails beyond 0.1 ns. The derivative's figures are in section 11.4.

The tracking engine's registers at the trk\_ pins must be clocked from the
same clk tree at the top's mean arrival, which ``acq_top_<corner>_insertion.txt``
gives for each corner.

4. Power
========

4.1 Grids and supply pins
-------------------------

The grid of each level is listed below.

===========  =========================================================================
Level        Grid
===========  =========================================================================
acq_cluster  Metal1 rails of 0.44 um, horizontal Metal5 straps of 1.60 um at 25.2 um
             pitch over the SRAMs, crossing their vertical Metal4 supply pins (VDD!,
             VDDARRAY!, VSS!), and vertical TopMetal1 straps of 2.20 um at 75.6 um
             pitch, which are the block's supply pins
acq_top      Metal1 rails, vertical TopMetal1 straps of 2.20 um at 75.6 um pitch in the
             top's rows, Metal5 straps over the two queues, and horizontal TopMetal2
             straps of 6.0 um at 60 um pitch that cross every cluster's TopMetal1 pins
===========  =========================================================================

The block's supply pins are its TopMetal2 straps. TopMetal2 is the kit's top
metal, so the chip's grid must join them in TopMetal2, at the straps' ends on
the left and right edges or along them. The straps above y = 1440.18 um end at
the notch.

4.2 Static IR drop
------------------

A cluster's cells see the drop of both grids in series, so the limit of 3%
per rail is shared as 1.5% in each level. The limits and the drops of the
sign-offs of run 026 are given below.

=================  =======  ========  ========
Part               Limit    VDD       VSS
=================  =======  ========  ========
acq_cluster        1.5%     0.074%    0.079%
acq_top            1.5%     0.082%    0.108%
both in series     3%       0.156%    0.187%
=================  =======  ========  ========

Both drops are estimates. Sign-off fed each level's grid over all its supply
pins, since the chip's connection points were not known, and it took the power
of the first 5 ms of the testbench's sustained workload at the typical corner
(10.96 mW in each cluster). The drop in the chip's grid up to the pins lies
outside this limit.

4.3 Power
---------

The block's power at the typical corner over the first 5 ms of the
testbench's sustained workload is given below, from the sign-offs of release
1.4 (run 018) and of the L's layout of run 026. The top's own registers are
clocked through 78 clock gates. Both levels carry spare cells, whose inputs
are tied and which draw leakage alone (0.13 uW in a cluster, 0.05 uW at the
top).

==========================  ===========  ===========
Part                        Release 1.4  Run 026
==========================  ===========  ===========
top's clock network         5.81 mW      5.50 mW
top's registers             7.85 mW      8.07 mW
top's combinational logic   2.08 mW      2.08 mW
top's own cells             15.74 mW     15.65 mW
four clusters               43.84 mW     43.84 mW
block                       59.58 mW     59.49 mW
==========================  ===========  ===========

5. Resets and test
==================

5.1 Resets
----------

Each clock domain has an active-low reset. rst_n and axi_rst_n are each taken
by a two-stage synchronizer on their own clock for the assertion and the
release alike, and clk and axi_clk must run while either is low. The AXI4-Lite
slave enters reset at the second rising axi_clk edge after axi_rst_n falls and
leaves it at the second after the pin rises. The core enters reset at the
fourth rising clk edge after rst_n falls and leaves it at the fourth after the
pin rises. The clusters' reset registers are cleared by the rst_n pin
directly. The sample FIFO's reset is asserted asynchronously and released
through a two-stage synchronizer on each side. The resets may be asserted and
released in any order. Their minimum lengths at the ports are given below.

==========  =====================================  ===================================
Reset       Minimum length                         Clocks on which it is sampled
==========  =====================================  ===================================
rst_n       8 clk cycles and 4 smp_clk cycles      clk, axi_clk, smp_clk
axi_rst_n   4 axi_clk cycles                       axi_clk, clk
smp_rst_n   4 smp_clk cycles                       smp_clk, clk
==========  =====================================  ===================================

No port accepts a transfer while the logic behind it is in reset, and every
output that a port partner samples changes only at a rising edge of its own
clock. The AXI4-Lite ready signals are low from the second axi_clk edge after
axi_rst_n falls. At a core reset they are low from the third axi_clk edge
after rst_n falls, so the last transfer is accepted no later than the core's
entry edge, and they can rise again from the fifth axi_clk edge after rst_n
rises. A transfer whose response is not yet valid at the second axi_clk edge
after rst_n falls ends with SLVERR (interface specification, section 2.1). A
record on trk_peak_data that is not taken at the clk edge at which the core
enters reset is withdrawn whole just after it, and trk_epoch and smp_valid are
ignored. The clusters leave reset two clk cycles after the top's logic, all in
the same cycle. A core reset clears TIME_VALID, and the host must aid time
again (section 9). While smp_clk is stopped, the sample side stays in reset
after rst_n until smp_clk runs again. What each reset alone does is given in
the interface specification, section 3.

5.2 Test modes and scan
-----------------------

The modes are selected at the ports as listed below.

=======  =========  =======  =====================================================
Mode     test_mode  scan_en  Clocks and resets
=======  =========  =======  =====================================================
func     0          0        as in section 3.1
shift    1          1        25 MHz on every clock port, reset synchronizers bypassed
capture  1          0        25 MHz on every clock port, one clock port pulsed per
                             capture cycle, reset synchronizers bypassed
=======  =========  =======  =====================================================

test_mode must be held at 0 in function, where each scan output shows the last
register of its chain and has no defined value. In shift and capture the
tester owns the resets. The 36 chains are listed below, with their lengths
from the chain records of the final layouts.

============================  ==================  ==============================  ==============
Chains                        Through             Pins                            Flops a chain
============================  ==================  ==============================  ==============
0 to 3                        top's own logic     bottom edge, TopMetal1          1,779 or 1,780
4 + 8c to 11 + 8c             u_cluster_c         bottom edge under the cluster,  553 or 554
                                                  top edge for u_cluster_0
============================  ==================  ==============================  ==============

In the L's layout of run 026 chain 0 passes two lockup latches, where it
changes clock domain, and chains 1 to 3 none; the derivative's chains pass one
each, but chain 1 none. The cluster chains pass through the top with no
register.

6. Timing budgets
=================

6.1 Top-level ports
-------------------

The chip must meet the port budgets below. Each counts from the mean clock
arrival at the block's registers, except the sample input's, which counts
from smp_clk at the pin in function mode. Every port is constrained with an
sg13g2_buf_4 driver and a 10 fF load.

===============  ==========================  =========  =========  =========
Interface        Ports                       Clock      Maximum    Minimum
===============  ==========================  =========  =========  =========
AXI4-Lite        s_axi\_                     axi_clk    7.0 ns     0.0 ns
sample input     smp_data, smp_valid         smp_clk    27.0 ns    0.0 ns
tracking engine  trk\_                       clk        2.75 ns    0.0 ns
scan             scan_in, scan_out           clk        2.0 ns     0.0 ns
===============  ==========================  =========  =========  =========

The budgets are the same in shift and capture, where the sample input counts
from the mean arrival of the tester's smp_clk. Each reset input is bounded by
7.843 ns in function and by one 25 MHz period in the test modes.

6.2 Cluster ports
-----------------

The top-to-cluster path has 7.6 ns, shared between the two levels. The
cluster's budgets below are the top's share, counted from the cluster's mean
clock arrival, after the one rebudget from flat timing.

============  ===========================================  =========  =========
Group         Ports                                        Maximum    Minimum
============  ===========================================  =========  =========
data inputs   chan\_, epoch\_, job_valid, job_data,         5.6 ns     0.1 ns
              peak_ready
reset         rst_n                                        3.0 ns     0.1 ns
scan input    scan_in                                      5.6 ns     -0.1 ns
data outputs  job_ready, peak_valid, peak_data, stat\_       5.6 ns     0.0 ns
scan output   scan_out                                     5.6 ns     -0.2 ns
============  ===========================================  =========  =========

The budget of every cluster port against its flat slack, in all four
instances, every mode and both corners, is given in the generated document
Cluster port budgets against flat slack. The worst figures of each instance
in the flat timing of the L's layout of run 026 are given below in ns.

===========  ==========  ==========  ======  =====
Instance     Max margin  Min margin  Setup   Hold
===========  ==========  ==========  ======  =====
u_cluster_0  0.493       0.073       1.474   0.308
u_cluster_1  1.488       0.079       2.367   0.285
u_cluster_2  0.958       0.015       1.442   0.221
u_cluster_3  0.947       0.011       2.165   0.342
===========  ==========  ==========  ======  =====

Every port meets both budgets in all four instances. The inputs with a
0.1 ns minimum that need it carry a delay cell at the pin (section 3.3).

7. SRAM clocks and hold
=======================

Every SRAM clock pin is clocked about 0.5 ns ahead of the registers around
it, which adds margin to the 512x64 read and to input hold at once. The
advance reached in the layouts is listed below.

===========  ===============================  ===============  ===============================
Level        Macros                           Advance          Source
===========  ===============================  ===============  ===============================
acq_cluster  4 of 256x32, 2 of 512x64         0.37 to 0.54 ns  clock tree record of the run
                                                               009 layout
acq_top      2 of 256x32 (job and peak        0.349 ns         run 004
             queues)
===========  ===============================  ===============  ===============================

The hold that the SRAM inputs need at each corner is given below.

======  =====================================  ===========================
Corner  Input hold of the macros               Left after the early clock
======  =====================================  ===========================
slow    about 1.0 ns, 1.38 ns at the table's   about 0.3 ns
        edge
fast    0.4 to 0.64 ns                         under 0.1 ns
======  =====================================  ===========================

The remainder is repaired with both corners loaded, in the cluster with
0.1 ns more hold uncertainty at the SRAM clock pins than elsewhere and at the
top with 0.1 ns of hold margin. The whole sign-offs of run
010 gave +0.037 ns of hold in the cluster and +0.066 ns in the top. The SRAMs
are inside the block and no chip path reaches them.

8. Spare cells
==============

Release 1.4 carries groups of spare cells at both levels, for a fix after
tape-out in the metal and via layers alone (design specification, section
7.6). Each group holds 26 cells in two rows, 361.09 um2:

==========================  =====  ==============================================
Cells                       Count  Use
==========================  =====  ==============================================
sg13g2_sdfrbpq_1            2      resettable scan flops
sg13g2_mux2_1               3      multiplexers, or a load enable
sg13g2_nand2_1, nor2_1      2 + 2  enable terms and decoding
sg13g2_a21oi_1, o21ai_1     1 + 1  set and clear, conditioned enables
sg13g2_xnor2_1              2      comparator bits
sg13g2_inv_1                2      polarity
sg13g2_buf_4                1      a long new net, or a new flop's clock
sg13g2_dlygate4sd3_1        1      hold delay at a new flop's input
sg13g2_antennanp            2      diodes for a rerouted net
sg13g2_tielo, tiehi         6 + 1  ties of the inputs, and a spare constant 1
==========================  =====  ==============================================

The groups are listed below, with the largest distance along x plus y from
a register to the nearest group. Their places are in
``build/<level>/spares/report.txt`` after ``make LEVEL=<level> spares``, and
the instances are named spare_gNN_<cell>_<k>.

===========  ======  ===========================================  ===================
Level        Groups  Where                                        Farthest register
===========  ======  ===========================================  ===================
acq_cluster  32      every 245 um over the cluster's rows, none    234 um (245 allowed)
                     under the SRAMs' halos
acq_top      11      six along the spine, five in the top          527 um (560 allowed)
                     logic's region, none in the channels or the
                     relay regions
===========  ======  ===========================================  ===================

Every spare input, the flops' CLK, RESET_B, SCD and SCE included, is tied low,
so the flops are held in reset, on no clock net and in no scan chain. The
outputs are open. The spares are fixed, filler cells stand only around them,
and they are in the netlists and the physical netlists of section 2.1, where
the equivalence proof and LVS take them as they are.

A metal-only fix takes a spare's inputs off its tie net and onto the fix's
nets, and gives its output a net of its own. A spare flop takes the clock of
the logic it fixes, from a leaf with fewer than 8 sinks or through the
group's sg13g2_buf_4 in place of one sink of a full leaf. The delay cell
mends hold at its input, and a diode mends an antenna fault of a rerouted
net. A fix inside the cluster changes all four instances, since they share
one layout, and a fix for one instance alone is made at the top, at its port
window. The fix's sign-off keeps the base layers frozen, fill and fillers
included, with the spares that it uses listed as exceptions.

Release 1.4 changes every view of both levels but the abstracts' pins: the
cluster and the top are laid out again, so their layouts, netlists,
parasitics, timing views and insertion delays are new. The outlines, pins,
supply pins and obstructions of both abstracts are release 1.3's.

8.1 Release 1.5 register fix
----------------------------

Release 1.5 adds ERROR[4] TIME_OVERWRITE and STATUS[6] ERROR_ANY (interface
specification, section 4.4) to release 1.4's top with 27 of its spares, and
changes nothing else seen at the ports. The base layers, fill included, are
release 1.4's, so only the masks of the layers below change.

===================  =========================================================
Masks                Layers
===================  =========================================================
cut again            Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
                     Metal5
kept                 every base layer, TopVia1, TopMetal1, TopVia2, TopMetal2
===================  =========================================================

The views of release 1.5 are listed below against release 1.4's.

==========================  ==================================================
View                        Release 1.5
==========================  ==================================================
acq_top GDS                 new: the metal and via layers of the fix
acq_top netlist, physical   new: 27 spares connected, two read data pins and
netlist                     two hold buffers' inputs moved
acq_top SPEF, Liberty       new: extracted and characterized again
acq_top LEF                 unchanged, release 1.4's byte for byte
acq_top SDC and the         unchanged
constraint set
acq_cluster, every view     release 1.4's, byte for byte
==========================  ==================================================

The three new flops are in scan chain 1, which has 1,770 flops in release 1.5
(1,767 in 1.4), so the top's longest chain is two flops longer. Scan patterns
must be made again from release 1.5's netlist: those of release 1.4 shift one
to three bits late on chain 1. The two read registers have no reset, like the
response word that they join, and load at every access.

The fix takes these spares, and the rest stay tied as placed.

=======  ========================================================  ====================
Group    Taken                                                     Left free
=======  ========================================================  ====================
g02      both flops, three mux2, two nand2, two nor2, a21oi,       both antennanp, the
         o21ai, two xnor2, both inv, buf_4 and the delay cell      tiehi, the tielo
g06      one flop, two mux2, two nand2, two nor2, both inv and     one flop, one mux2,
         the delay cell                                            a21oi, o21ai, two
                                                                   xnor2, buf_4, both
                                                                   antennanp, the
                                                                   tiehi, the tielo
others   none                                                      every cell of the
                                                                   nine other groups
=======  ========================================================  ====================

9. Bring-up
===========

The host brings the block up over AXI4-Lite in the steps below. Register names
are those of the interface specification, section 2.2.

1. Release the resets. Read ID and check its value once the slave accepts
   transfers.
2. Write QUANT if the requantizer threshold differs from its reset value.
3. Aid time. Write TIME with the millisecond count of the millisecond that
   starts at the next epoch, and wait until STATUS.TIME_VALID is set.
4. Write the bias table, BIAS0 to BIAS13, for slots -7 to +6.
5. Push jobs, three words each, to JOB, with each job's energy shift chosen
   from its window count as the design specification, section 5.3, derives.
   Read LEVELS to keep the job queue from overflowing.
6. Set CTRL.DEAL_EN. Jobs are then dealt at epochs, and each returns one
   record on trk_peak_data.

ERROR and STATUS show invalid milliseconds, epochs out of time and queue
overflow. EPOCH_LATE is set when more than 128,500 cycles (release 1.1) or
128,775 cycles (release 1.2) pass without an epoch. After EPOCH_LATE or a
core reset, TIME_VALID is clear, no job is dealt, and the host must aid time
again from step 3. The counters PASSc, CHMSc and TAILc give the sustained
rate of each cluster.

10. Open items and estimates
============================

The block is not signed off. The cluster passes its whole sign-off (run 026),
and each top's sign-off is open on its mutants alone (run 026). The items of
the layouts handed over that are open are listed below.

=====================================  ===============================================  ========
Item                                   Figure                                           Source
=====================================  ===============================================  ========
mutants at each top                    25 of 30 caught at the L and at the derivative,  run 026
                                       26 asked, control 20 of 20; four survivors
                                       inside the clusters' RTL and one in the sample
                                       loss watch's reset show nothing at the ports by
                                       analysis
testbench time                         91 to 105 s for the six runs at the tops and     run 026
                                       106 s at the cluster, 40 s asked
router markers at the trk\_ pins       67 at the L, where the pins touch the notch's    run 026
                                       edge; a fault of the router, shown by a small
                                       case; sign-off's routing check passes
route-stage estimates                  9 of the 20 worst endpoints within 0.15 ns of    run 026
                                       extraction at the L and 12 at the derivative,
                                       19 asked; both layouts meet timing
samples lost without a mark            a sample at the edge just before a sample reset  run 025
                                       and up to three after its release (interface
                                       specification, section 6.1)
records in a core reset's first edges  a record taken at the four clk edges before the  run 026
                                       core enters reset is not checked by the
                                       testbench
slave in test_mode                     the slave follows rst_n through its              run 026
                                       synchronizer while the core takes the pin, so
                                       a transfer can be accepted for up to two
                                       axi_clk edges with the core in reset; not
                                       simulated
partly cleared response or record      not shown by the zero-delay testbench, whose     run 025
                                       port checks show the causes
off-grid pins in the merged GDS        metal1 pin squares 1 nm off grid, all inside     run 026
                                       the kit's SRAM layouts
spare ports of the cluster             none: a fix that one cluster instance alone      run 018
                                       needs is made at the top (section 8)
undecided proof of one netlist edit    the top's first AND gate made an OR gate is      run 018
                                       not decided in 300 s; another edit is refused
proof of one cluster netlist edit      the cluster's first AND gate made an OR gate is  run 022
                                       refused in 3 of 9 runs and undecided in 6; the
                                       check refuses another edit in every run
=====================================  ===============================================  ========

The open items of earlier releases' own layouts are given in their run
records.

The figures below are estimates, because they rest on an abstract or on one
corner alone.

* The top's sign-off timing reads each cluster through its timing view, so
  paths inside the clusters are left out. Flat timing reads both levels'
  netlists and parasitics.
* The top's DRC and LVS take each cluster as a block checked at its own level.
* Power is computed at the typical corner only, with the workload's activity,
  and the IR drops of section 4.2 rest on it.
* The kit gives the SRAMs' fast view at -55 C and the cells' at -40 C, and
  both are timed together as the fast corner.

11. Rectangular derivative
==========================

11.1 Block
----------

acq_top_rect is the top level for a chip whose tracking engine sits beside
the block's right edge. Its RTL is acq_top's with the top module renamed
acq_top_rect, so its ports, protocols, budgets and registers are acq_top's.
The cluster is release 1.4's layout with its timing views, placed four times.
The outline is a rectangle of 2072.64 x 3235.68 um, 6.706 mm2, with the top
logic in a band across the die between two rows of two clusters (design
specification, section 7.8). The figures below come from run 026's layout and
sign-off.

Nothing differs at the ports from acq_top but the module's name and the pins'
places. The derivative's LEF macro, GDS cell and Liberty cell are all named
acq_top_rect.

11.2 Cluster instances
----------------------

The cluster's abstract has no SYMMETRY statement, and u_cluster_3 is turned
by 180 degrees, so the derivative's flow and sign-off read a copy of it with
``SYMMETRY X Y`` added (``build/acq_top_rect/abstract/acq_cluster.lef``). A
chip-level tool that checks orientations against the abstract needs the same
copy. The instances are listed below.

===========  ======================  ===========  ===============================
Instance     Lower-left corner (um)  Orientation  Window and scan pins
===========  ======================  ===========  ===============================
u_cluster_0  (10.08, 1916.46)        MX           window south-east; scan on top
u_cluster_1  (10.08, 7.56)           R0           window north-east; scan on bottom
u_cluster_2  (1050.72, 7.56)         MY           window north-west; scan on bottom
u_cluster_3  (1050.72, 1916.46)      R180         window south-west; scan on top
===========  ======================  ===========  ===============================

11.3 Pins
---------

The pins are listed below by edge. Coordinates are those of the block, and
each range gives the pins' centres.

=======  ==============  ==================================  ====================================
Edge     Layers          Pins                                Place
=======  ==============  ==================================  ====================================
left     Metal3          smp_clk, smp_rst_n, smp_valid,      x 0, y 1608.60 to 1625.40 um
                         smp_data
bottom   TopMetal1       clk, axi_clk, rst_n, axi_rst_n,     y 0, x 1061.84 to 1675.16 um, under
                         s_axi\_, test_mode, scan_en         u_cluster_2
bottom   TopMetal1       scan_in[3:0], scan_out[3:0]         y 0, x 1679.72 to 1718.48 um
bottom   Metal2, Metal4  scan_in/out[19:12] (u_cluster_1)    y 0, x 819.36 to 1017.12 um
bottom   Metal2, Metal4  scan_in/out[27:20] (u_cluster_2)    y 0, x 1055.52 to 1253.28 um
top      Metal2, Metal4  scan_in/out[11:4] (u_cluster_0)     y 3235.68, x 819.36 to 1017.12 um
top      Metal2, Metal4  scan_in/out[35:28] (u_cluster_3)    y 3235.68, x 1055.52 to 1253.28 um
right    Metal3          trk_peak_valid, trk_peak_ready,     x 2072.64, y 1561.56 to 1672.44 um
                         trk_peak_data, trk_epoch
all      TopMetal2       VDD, VSS                            53 VDD and 54 VSS horizontal
                                                             straps, 6.0 um wide, 30 um apart
                                                             in turn, across the whole width
=======  ==============  ==================================  ====================================

The abstract obstructs the whole rectangle on every layer, TopMetal2 around
its supply straps included. The supply straps are pins along their whole
length. Sign-off's static analysis feeds them along their length; a chip grid
that feeds them from one end only would see a larger drop than the figures
below.

11.4 Timing views and figures
-----------------------------

``make LEVEL=acq_top_rect handoff`` writes the views of section 2.1 into
build/acq_top_rect/handoff/. The mean insertion delay to the registers is
given below in ns.

=======  =======  =======  =======
Corner   clk      axi_clk  smp_clk
=======  =======  =======  =======
slow     2.922    2.645    0.390
fast     1.193    1.097    0.169
=======  =======  =======  =======

The figures of the derivative's sign-off are listed below.

===============================  ===============================================
Figure                           Value
===============================  ===============================================
setup, every mode                +0.875 ns (func, slow)
hold, every mode                 +0.092 ns (fast)
cluster ports, flat              every port within budget in all four
                                 instances; worst margins +1.639 and +0.024 ns
cluster balance                  within 0.013 ns of the top's port registers
stream latency                   4 cycles in every instance
static IR drop                   VDD 0.066%, VSS 0.060%
power, typical corner            59.98 mW; the top's own 16.13 mW
scan                             4 chains of 1,779 or 1,780 flops and 32
                                 through the clusters
===============================  ===============================================

The derivative is not signed off: its sign-off is open on its mutants alone,
25 of 30 caught, with the L's survivors (section 10).
