.. ===========================================================================
.. 015_release_1_2.rst  release 1.2: the late-bound ECO, released
.. ===========================================================================

=============================================
Run 015: release 1.2
=============================================

Release 1.2 is commit 24dca3b: release 1.1's design, rebuilt unchanged, with
the late-bound ECO of run 014 on its final top layout. Its release run was
``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` on a clean clone of that
commit, with nothing else of the project running. It took 104.4 minutes
(build/signoff/make_signoff.times), and every project step passed:

.. code-block:: text

   step                 verdict   seconds
   build_cluster        PASS           41
   build_top            PASS          165
   signoff_cluster      PASS         1948
   signoff_top          FAIL         1727
   flat_timing          PASS           20
   budget_record        PASS            0
   scan_cluster         PASS            2
   scan_top             PASS            8
   xprop_cluster        PASS            1
   xprop_top            PASS            2
   floorplan_cluster    PASS            3
   floorplan_top        PASS            5
   stream_latency       PASS            1
   clock_balance        PASS            0
   kit_grid             PASS           24
   build_eco            PASS          389
   signoff_eco          FAIL         1842
   flat_timing_eco      PASS           27
   scan_eco             PASS            9
   xprop_eco            PASS            2
   floorplan_eco        PASS           16
   stream_latency_eco   PASS            2
   clock_balance_eco    PASS            0
   kit_grid_eco         PASS           27
   total                             6261

Release 1.1 rebuilds unchanged
==============================

The run rebuilt both levels from nothing with release 1.1's scripts. The
final DEF files are byte for byte those of release 1.1's own run (SHA-256
c6b90c1b... for the top, 40d7b5f8... for the cluster), and the ECO's final
DEF is that of run 014 (86fd050c...).

Sign-off verdicts
=================

.. code-block:: text

   signoff_cluster  SIGNOFF PASS acq_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff_top      FAIL  mutants  25 of 30 caught (1 others proved equivalent, 1 set aside)
                    SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: mutants
   signoff_eco      FAIL  mutants  25 of 30 caught (1 others proved equivalent, 1 set aside)
                    SIGNOFF FAIL acq_top_epoch_late_bound (not signed off): 31 passed; failed: mutants

The top of release 1.1 now passes its release bars on every check but its
mutants, the power record renewed after run 013 included (96.444 mW). The
ECO's configuration fails on the same item and nothing more: the same draw,
the same survivors 5, 7, 13, 14 and 27, each in a cluster that the ECO does
not touch. Its frozen table and goals pass: 75 cells added (at most 94), 85
removed (at most 97), 0 moved or resized, 202 nets rerouted (at most 217).

.. code-block:: text

   figure               cluster   top 1.1   top 1.2 (ECO)
   setup slack (ns)     +0.416    +0.213    +0.257
   hold slack (ns)      +0.037    +0.042    +0.043
   power (mW)           10.933    96.444    96.449
   power run (s)        479       166       166

The power runs are the gate-level workload's wall time in each sign-off's
activity/run.log, against a limit of 40 minutes: an eighth of it at the
cluster and a fourteenth at both tops.

Project checks
==============

Flat timing of both tops with the four clusters met every mode at both
corners with every cluster port within budget: worst min margin +0.036 ns
for 1.1 and +0.043 ns for 1.2. The ECO's build step passed its flow gate,
its equivalence with the patched RTL (EQUIVALENT) and the refusal of its
edited netlist (NOT-EQUIVALENT), and its bench: the patched cases pass on the
patched RTL and the ECO's netlist and fail on the released netlist, and the
released late_bound case passes on the released netlist and fails on the
ECO's.
