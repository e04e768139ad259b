.. ===========================================================================
.. 024_release_1_6.rst  release run of release 1.6
.. ===========================================================================

=============================
Run 024: release 1.6
=============================

Run
===

Release 1.6 is commit 3da8f98. Its release run was ``make signoff THREADS=14
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with nothing else
of this project running, and took 121.5 minutes:

.. code-block:: text

   # make signoff at 14 threads on 3da8f98 --release
   step                 verdict   seconds
   build_cluster        PASS           36
   build_top            PASS          199
   signoff_cluster      PASS         1785
   signoff_top          FAIL         1406
   power_breakdown      PASS            4
   gating               PASS          167
   equiv_gating         PASS           23
   flat_timing          PASS           17
   budget_record        PASS            0
   scan_cluster         PASS            1
   scan_top             PASS            6
   xprop_cluster        PASS            1
   xprop_top            PASS            2
   floorplan_cluster    PASS            3
   floorplan_top        PASS            5
   spares_cluster       PASS            2
   spares_top           PASS            2
   stream_latency       PASS            1
   clock_balance        PASS            0
   kit_grid             PASS           17
   build_eco            PASS          284
   signoff_eco          FAIL         1456
   flat_timing_eco      PASS           18
   stream_latency_eco   PASS            0
   clock_balance_eco    PASS            0
   scan_eco             PASS            7
   xprop_eco            PASS            2
   floorplan_eco        PASS           11
   spares_eco           PASS            3
   gating_eco           PASS           14
   kit_grid_eco         PASS           19
   build_rect           PASS          287
   signoff_rect         FAIL         1428
   power_breakdown_rect PASS            4
   equiv_gating_rect    PASS           22
   flat_timing_rect     PASS           19
   stream_latency_rect  PASS            1
   clock_balance_rect   PASS            0
   scan_rect            PASS            7
   xprop_rect           PASS            2
   floorplan_rect       PASS            5
   spares_rect          PASS            4
   kit_grid_rect        PASS           20
   total                             7291

Every project step passed: flat timing, stream latency, clock balance, scan
shift, four-state reset, floorplan, spares, gating and the kit grid at each
top, release 1.5's ECO and the rectangular derivative included.

Builds
======

The clean build gave the same final DEFs, byte for byte, as runs 021 and 023:

.. code-block:: text

   a38864de96b2...  build/acq_cluster/final/acq_cluster.def     as run 021
   a02e6147669...   build/acq_top/final/acq_top.def             release 1.4's top, as run 021
   ac1fb62199ed...  build/time_overwrite/final/acq_top.def      release 1.5's top, as run 021
   4106c7caa260...  build/acq_top_rect/final/acq_top_rect.def   the derivative, as run 023

Sign-off
========

.. code-block:: text

   SIGNOFF PASS acq_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL acq_top_time_overwrite (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   SIGNOFF FAIL acq_top_rect (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The cluster passed its release bars. Each top passed every other check, the
record check included, and failed on its mutants alone: 25 of 30 caught, the
same five survivors inside the clusters' RTL, with every mutant of the
control draw caught. The derivative's figures are run 023's:

=====================  ===========  ===========  ==========  =======  ========
Level                  Setup ns     Hold ns      Power mW    IR %     Bench s
=====================  ===========  ===========  ==========  =======  ========
acq_cluster            +0.565       +0.119       10.96       0.079    72.4
acq_top (1.4)          +0.873       +0.093       59.58       0.103    67.8
acq_top (1.5 ECO)      +0.830       +0.088       59.62       0.103    66.5
acq_top_rect           +1.218       +0.079       59.50       0.070    76.5
=====================  ===========  ===========  ==========  =======  ========

The IR column is the worse rail. The bench column is sign-off's simulation
time of the five runs, against 40 s.

The derivative's flat timing read every cluster port within its budget in all
four instances (worst margins +1.107 and +0.057 ns), its clusters within
0.1 ns of their port registers, and its stream 4 cycles in every instance.
``make handoff-all`` wrote its views in build/acq_top_rect/handoff.

Not run
=======

The sign-offs of a release run leave the kit's extra DRC rules out, as in
earlier releases; run 023's sign-off of the same layout ran them. Neither run
checked metal density.
