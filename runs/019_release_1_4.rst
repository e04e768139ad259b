.. ===========================================================================
.. 019_release_1_4.rst  release 1.4: spare cells at both levels, released
.. ===========================================================================

=============================================
Run 019: release 1.4
=============================================

Release 1.4 is commit c38351d: both levels with their spare cells, laid out
again on release 1.3's floorplans, pins, grids and clock structure (run 018).
Its release run was ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` on a
clean clone of that commit, with nothing else of the project running. It took
64.6 minutes (build/signoff/make_signoff.times), and every project step
passed:

.. code-block:: text

   step                 verdict   seconds
   build_cluster        PASS           35
   build_top            PASS          188
   signoff_cluster      PASS         1790
   signoff_top          FAIL         1561
   power_breakdown      PASS            3
   gating               PASS          201
   equiv_gating         PASS           26
   flat_timing          PASS           21
   budget_record        PASS            0
   scan_cluster         PASS            2
   scan_top             PASS            6
   xprop_cluster        PASS            1
   xprop_top            PASS            2
   floorplan_cluster    PASS            3
   floorplan_top        PASS            6
   spares_cluster       PASS            2
   spares_top           PASS            3
   stream_latency       PASS            2
   clock_balance        PASS            0
   kit_grid             PASS           22
   total                             3874

The clean build gave the same final DEFs, byte for byte, as run 018's builds
(SHA-256 a38864de... for the cluster and a02e6147... for the top), so the
figures of run 018 hold for the release.

.. code-block:: text

   SIGNOFF PASS acq_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The cluster passed its release bars. The top passed 30 checks, record and
levels included, and failed on its mutants alone: 25 of 30 caught, 26 asked,
with the same five survivors as release 1.1, and control 19 of 20. The
cluster's draws caught 27 of 30 and 19 of 20. Setup and hold, power, IR drop
and the spares' share equal run 018's: cluster +0.565/+0.119 ns, 10.96 mW,
0.074%/0.079%; top +0.873/+0.093 ns, 59.58 mW (its own 15.74 mW),
0.072%/0.103%. The power runs took 1273 s (cluster) and 719 s (top) of their
40 minutes. Flat timing kept every cluster port within budget in all four
instances (worst margins +0.792 ns max and +0.017 ns min), and the clusters
stayed within 0.068 ns of their port registers.

The bench's five runs took 78 s at the cluster and 70 s at the top in this
run, against 68 s in release 1.3's, beside the other checks of the run. In
run 018's sign-offs they took 68 s at each level. The bench time stays open
in signoff/pending.
