.. ===========================================================================
.. 009_cluster_relayout_and_flat.rst  cluster on the frozen RTL, flat timing
.. ===========================================================================

===================================================
Run 009: cluster on the frozen RTL, flat timing
===================================================

The cluster was laid out again on the RTL of commit 661f833, which adds the
running code offset and the constant part-selects of run 007. This commit is
the RTL freeze: later RTL changes need a reason from a report, a review or a
failing test.

Hold budgets and the reset
==========================

Flat timing of run 005 showed the top changing the cluster's data inputs as
early as 0.17 ns after the cluster's mean clock arrival at the fast corner,
against the minimum budget of 0.3 ns. The budgets were moved once, as the
specification's section 8.2 plans: 0.1 ns for data inputs, -0.1 ns for
scan_in, -0.2 ns for scan_out. On the new RTL the cluster's reset tree of 15
to 17 stages then missed its 2.0 ns share by 0.52 ns after the clock tree, so
rst_n got 3.0 ns outside and 4.6 ns inside.

=======================  ================  ===============
Figure                   before (run 006)  after
=======================  ================  ===============
flow setup, final        +0.445 ns         +0.326 ns
flow hold, final         +0.095 ns         +0.059 ns
sign-off setup           +0.445 ns         +0.416 ns
sign-off hold            +0.095 ns         +0.037 ns
cell area                506,679 um2       506,871 um2
=======================  ================  ===============

The sign-off figures of the new layout come from ``--only
slack,electrical,clocks`` (all 106 items pass) and ``--only sdc`` (29 of
29). The whole sign-off of the new layout was not run.

Flat timing
===========

Both final netlists with their sign-off parasitics, the top's last layout
(top_e of run 008), all four instances, every mode at both corners:

.. code-block:: text

   mode     corner  setup_ns   hold_ns
   func     slow      0.2809    0.1090
   func     fast      3.2344    0.0658
   shift    slow     -0.1863    0.1090
   capture  slow     -0.1863    0.1090
   instance     max_margin min_margin      setup       hold     skew
   u_cluster_0       1.977     -0.105      1.292      0.178    0.457
   u_cluster_1       2.199     -0.030      1.723      0.137    0.445
   u_cluster_2       0.467     -0.155      1.089      0.118   -0.466
   u_cluster_3       1.456      0.041     -0.186      0.225   -0.481

In shift and capture the tester's rst_n goes straight into u_cluster_3's
reset tree, and the path misses setup by 0.186 ns. Eleven ports, mostly the
cluster's stat\_ and job_ready outputs at the slow corner, miss their minimum
budgets by up to 0.155 ns, while flat hold slack is 0.118 ns or more at every
port. Both stay open.
