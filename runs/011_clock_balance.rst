.. ===========================================================================
.. 011_clock_balance.rst  cluster clocks balanced, budgets met flat
.. ===========================================================================

=====================================================
Run 011: cluster clocks balanced and budgets met flat
=====================================================

Run 010 left nine cluster outputs short of their 0.0 ns minimum budget by up
to 0.155 ns at the slow corner. This run found the cause in the top's clock
tree, balanced each cluster against the top's registers at its ports, and
padded the few inputs that then fell short of their 0.1 ns minimum budget.
No RTL and no cluster constraint changed. The cluster's layout is that of
run 009.

Cause
=====

Flat timing now records, for each instance, the mean clock arrival at the
top's registers that launch into its inputs or capture its outputs (126 in
each instance), beside the mean arrival at the cluster's own registers.
``make LEVEL=acq_top clock-balance`` reports the difference. On the layout of
run 010 it was:

.. code-block:: text

   instance     mode     corner registers  cluster_mean     port_mean      gap
   u_cluster_0  func     slow         126         2.412         2.781   +0.370
   u_cluster_0  func     fast         126         1.038         1.147   +0.109
   u_cluster_2  func     slow         126         2.396         2.801   +0.405
   u_cluster_3  func     slow         126         2.338         2.771   +0.433
   u_cluster_3  func     fast         126         0.979         1.131   +0.152

The same records on the layouts of run 005, built again from their commit,
give +0.18 to +0.23 ns at slow and +0.05 to +0.07 ns at fast. Between the two
runs the port registers moved 0.15 ns later and the clusters up to 0.09 ns
earlier. The ECO and repair rounds did not move them: the flow's extraction
gives the same gaps on the routed and on the final database of run 010
(+0.486 and +0.487 ns for u_cluster_0). The cluster's timing view gives the
tree builder an insertion delay of 1.43 ns at slow, which is the latest of
its registers, against 1.52 ns in run 005, so the view alone would have made
the clusters later, not earlier. The top's tree is rebuilt by every layout,
and nothing in the flow held the port registers to the clusters' mean; the
only balance step matched axi_clk against clk. The drift came between run
005 and the top's relayout of run 008, whose flow changes (via resistance in
the LEF, long wires split at 400 um, port buffers) were not measured one at a
time here.

Fix
===

The cluster's timing views now also record the earliest, mean and latest
insertion delay to its registers at each corner (1.453 ns mean at slow,
0.629 ns at fast). After the tree is built, the top's clock stage takes each
cluster's clk pin arrival plus that mean, compares it with the mean of the
top's registers at the cluster's ports, and puts buffers in front of the pin
until the two meet at the slow corner within 0.05 ns. One buffer each was
enough:

.. code-block:: text

   instance     step registers  slow_gap  fast_gap
   u_cluster_0     0       126     0.162     0.063
   u_cluster_0     1       126     0.015     0.006
   u_cluster_3     0       126     0.187     0.078
   u_cluster_3     1       126     0.041     0.022

With the clusters clocked later, four epoch inputs then missed their 0.1 ns
minimum budget at the fast corner by up to 0.019 ns in flat timing, and
eleven after the next tree. Their relay registers sit beside the cluster and
meet its own hold check with room to spare. The clock stage now gives every
budgeted data input whose share, by the placement's estimate, lies less than
0.16 ns over the budget a delay cell at its pin (84 inputs of 224). A first
try with 0.06 ns padded 4 inputs and left 11 misses, since the placement's
estimate reads the share about 0.09 ns high against extraction.

Results
=======

Sign-off's slack check on the new top layout passes in every mode (setup
+0.213 ns, hold +0.042 ns), and its placement, routing, antenna, electrical,
structure, crossing, grid and macro checks pass too (``signoff run --only``,
build/signoff/acq_top.quick). Flat timing of both levels' sign-off netlists
and parasitics (``make LEVEL=acq_top flat-timing``):

.. code-block:: text

   mode     corner  setup_ns   hold_ns  mean clk arrival: top u_cluster_0..3
   func     slow      0.2121    0.1685  2.475 2.5153 2.5145 2.4932 2.5159
   func     fast      3.3048    0.0129  1.0123 1.0629 1.0624 1.0469 1.0577
   shift    slow      3.4662    0.1686  same
   capture  fast      5.0034    0.0129  same

   instance     max_margin min_margin      setup       hold     skew
   u_cluster_0       1.676      0.096      2.424      0.160    0.066
   u_cluster_1       1.717      0.104      2.371      0.259    0.054
   u_cluster_2       1.617      0.086      1.168      0.234    0.062
   u_cluster_3       1.015      0.036      1.881      0.213   -0.060

   PASS: every cluster port meets its budget in all four instances, and flat timing holds in every mode

The clusters now lie within 0.040 ns of the top's port registers at both
corners:

.. code-block:: text

   u_cluster_0  func     slow    2.515   2.506   -0.009
   u_cluster_0  func     fast    1.063   1.034   -0.029
   u_cluster_3  func     slow    2.516   2.495   -0.020
   u_cluster_3  func     fast    1.058   1.017   -0.040
   PASS: every cluster within 0.1 ns of the top's port registers in every mode at both corners

============================  ======================  ======================
Figure                        Run 010                 Run 011
============================  ======================  ======================
Worst minimum port margin     -0.155 ns               +0.036 ns
Worst maximum port margin     +0.274 ns               +1.015 ns
Port registers after cluster  +0.37 to +0.43 ns       -0.04 to +0.02 ns
Top setup, hold (sign-off)    +0.281, +0.066 ns       +0.213, +0.042 ns
Top cells, cell area          38,560, 726,255 um2     38,704, 728,286 um2
============================  ======================  ======================

The worst flat hold, +0.013 ns at the fast corner, is the output
trk_peak_data[33] against the top's own minimum output budget; every
cluster port's worst hold is 0.160 ns or more. The clock balance check
refuses the clock records of run 010's layout (tests/cases/clock_unbalanced,
``make LEVEL=acq_top clock-balance-refuses``, now in CI).

Rebudget record
===============

The per-port record of the one rebudget is generated from flat figures of two
runs (``make LEVEL=acq_top budget-record``). Run 005 kept only its summary,
so its layouts were built again from commit 6b4f420 at 3 threads, signed off
with ``--only slack`` at both levels, and timed flat with the present scripts
and that commit's budgets. The per-instance table equals run 005's to the
last digit (u_cluster_0 1.428, -0.325, 2.121, 0.093, 0.191). Whole-design
setup in shift and capture differs (3.530 ns against 0.507 ns) only because
the top's reset bound in those modes is now the 40 ns test period. The
figures are runs/005_flat_ports.txt and runs/011_flat_ports.txt, and the
document is the budget table of the hand-off. The generator stops on a
missing mode and corner record, a field that is not a number, a row with the
wrong number of fields and a missing table (each tried once).

The bits job_data[12:10] and peak_data[63:62] have no timed path in any mode:
the cluster ignores the first and drives the second with constants. In shift
and capture each cluster's rst_n comes from the top's port with the
synchronizers bypassed, so its margins there are counted from a port with no
clock and do not test the budget; its func figures do.

Router markers at the notch
===========================

The 67 markers of every top layout lie one at each ``trk_`` pin on the notch's
edges (66 on Metal3, 1 on Metal2), each a 2 nm sliver exactly on the edge,
and the router's own log gives them as pins against a notch of the die. A
small case (tests/cases/notch_pin) places the same pin on a 60 um L and on
its left column alone:

.. code-block:: text

   notch_pin: outline l, gap 0.000 um, 2 router markers, 2 of them between a pin and the notch
   notch_pin: outline rectangle, gap 0.000 um, 0 router markers, 0 of them between a pin and the notch

Set back by 0.21 um the pins route clean, in the case and in the whole top
(one unrelated TopMetal1 marker), but they then no longer lie on the
notch's edges, and the floorplan check fails them (67 pins misplaced). The
markers are listed as a fault of the router. Sign-off's routing check passes
the layout.

Abstract of the top
===================

The top's LEF blocked its whole bounding box, notch included, on every layer
but TopMetal1, which the views step opened for the cluster's sake at both
levels. It now blocks the L as its two rectangles on every layer, TopMetal1
included, and only the cluster's LEF opens TopMetal1. The cluster's LEF and
Liberty views are byte for byte unchanged.

Not run here: the whole sign-offs of this layout, which the release run
makes. Flat timing read the sign-off netlists of ``--only slack`` runs
(build/signoff/acq_cluster.slack and acq_top.slack).
