.. ===========================================================================
.. 017_release_1_3.rst  release 1.3: the gated top, released
.. ===========================================================================

=============================================
Run 017: release 1.3
=============================================

Release 1.3 is commit 8803a90: the top with clock gates in its own logic and
release 1.2's late-epoch bound in its RTL, laid out again (run 016), with the
released cluster. Its release run was ``make signoff THREADS=14
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with nothing else
of the project running. It took 69.9 minutes
(build/signoff/make_signoff.times), and every project step passed:

.. code-block:: text

   step                 verdict   seconds
   build_cluster        PASS           42
   build_top            PASS          145
   signoff_cluster      PASS         2015
   signoff_top          FAIL         1715
   power_breakdown      PASS            3
   gating               PASS          185
   equiv_gating         PASS           25
   flat_timing          PASS           22
   budget_record        PASS            0
   scan_cluster         PASS            2
   scan_top             PASS            7
   xprop_cluster        PASS            0
   xprop_top            PASS            2
   floorplan_cluster    PASS            3
   floorplan_top        PASS            5
   stream_latency       PASS            1
   clock_balance        PASS            0
   kit_grid             PASS           19
   total                             4191

The run rebuilt the cluster's final DEF byte for byte as in releases 1.1 and
1.2 (SHA-256 40d7b5f8...), and the top's final DEF is that of run 016's
adopted layout (4214f83d...).

Sign-off verdicts
=================

.. code-block:: text

   signoff_cluster  SIGNOFF PASS acq_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff_top      FAIL  mutants  25 of 30 caught (1 others proved equivalent, 1 set aside)
                    SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: mutants

The top passes every other check at the release bars, record and levels
included, and fails on its mutants alone, the open item of every release
(``signoff/pending``, acq_top:mutants). Its figures equal run 016's: setup
+0.782 ns and hold +0.043 ns over every mode and corner, power 58.50 mW with
the top's own cells at 14.77 mW, IR drop 0.065% (VDD) and 0.072% (VSS). The
power workload took 193 s at the top and 423 s at the cluster, of a 40-minute
limit. The bench's runs took 68 s at each level, over the 40 s asked.

Project steps
=============

Flat timing met every mode with every cluster port within budget in all four
instances (worst margins +0.524 ns maximum and +0.066 ns minimum), every
cluster lies within 0.066 ns of the top's port registers, the stream latency
is 4 cycles in every instance, and scan shift, four-state reset, floorplan
and grid checks passed at both levels. The gate count measured 78 top gates
(and the four cluster gates), none never open or always open, and the
synthesized and final netlists are equal to the RTL with every gate open.

Not run
=======

The kit's extra DRC rules, which a release leaves out; they passed on this
layout in run 016.
