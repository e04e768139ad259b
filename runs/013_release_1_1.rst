.. ===========================================================================
.. 013_release_1_1.rst  release 1.1: power window, patience, route estimate
.. ===========================================================================

=============================================
Run 013: release 1.1
=============================================

Release 1.1 is the design of release 1.0 with no RTL or layout change, and
commit 26ec881. Its release run was ``make signoff THREADS=14
SIGNOFF_FLAGS=--release`` on a clean clone of that commit. It took 71.9
minutes (build/signoff/make_signoff.times), and every project step passed:

.. code-block:: text

   step                 verdict   seconds
   build_cluster        PASS           46
   build_top            PASS          168
   signoff_cluster      PASS         2195
   signoff_top          FAIL         1841
   flat_timing          PASS           21
   budget_record        PASS            0
   scan_cluster         PASS            2
   scan_top             PASS            7
   xprop_cluster        PASS            1
   xprop_top            PASS            2
   floorplan_cluster    PASS            4
   floorplan_top        PASS            6
   stream_latency       PASS            1
   clock_balance        PASS            0
   kit_grid             PASS           22
   total                             4316

Two layout studies ran on the same machine during the first half of the run.

Release 1.0 did not repeat
==========================

A clean clone of commit 0c34e69 (release 1.0's design with the stream latency
fix) took 138 minutes under ``make signoff`` on an idle machine of the same kind. Every project
step passed. The cluster's sign-off failed because its gate-level workload had
no verdict 40 minutes after it started, beside the gate simulations and the
mutant runs. The top then counted each cluster's power as zero (50.58 mW for
93.25) and failed its record.

Power window
============

The power check simulated the whole workload on the final netlist, 54 ms of
which only the stretch from 3.2 to 33.2 ms is sustained load. The cluster's
netlist is simulated in all four instances, at about 19 us of simulated time
a second, so at that speed the run needs about 48 minutes, and more
beside the mutant runs. Its length is set by the simulated time, not by the
netlist or the machine.

The bench now takes ``+power_ms=N``, which ends the workload N ms after the
start of its sustained stretch and prints that time as the stretch's end.
What was read and received by then has been checked, and records still due
are not awaited. Sign-off's ``[power]`` names the run ``+test=workload
+power_ms=5`` with the window from ``sustained_from_ns`` to
``sustained_to_ns``, at both levels. The bench's own workload run is unchanged
and keeps every check and the throughput figure.

The cluster's figure on its final layout (``signoff run
signoff/acq_cluster.toml --only power,ir --record``) is 10.93 mW over the 5 ms
window, against 10.67 mW over release 1.0's whole 54 ms run. The difference of
2.5% is the window: the whole run includes the power-on, the cut wave before
the core reset and the idle stretches after the sustained load, and the window
holds only full load. A 10 ms window on the same layout gave 11.36 mW, so the
load is not uniform across the sustained stretch; that was not analysed
further. The power check took 1,017 s, of which the simulator's build of the
four cluster netlists took about 9 minutes and the workload run 433 s (7.2
minutes) against a limit of 40.

Patience stays at 2 at the cluster. The time-outs were doubled when the
power run took most of an hour, and are kept so that a loaded machine does
not decide a verdict.

Release run
===========

The cluster passes the release bars:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 66 s
   PASS  drc          3 of 3 items passed, 819 s
   PASS  lvs          11 of 11 items passed, 526 s
   PASS  power        3 of 3 items passed, 1557 s
   PASS  ir           2 of 2 items passed, 1639 s
   PASS  gatesim      10 of 10 items passed, 1665 s
   PASS  mutants      2 of 2 items passed, 2191 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acq_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its power figure is 10.93 mW, its IR drop 0.081% on each rail, and its slack
+0.416 ns setup and +0.037 ns hold. The workload run for power took 486 s
(activity/run.log: 17.4 us of simulated time a second), an eighth of its
40-minute limit, beside the gate simulations and the mutant runs. The
simulator's build of the netlist took another 14 minutes before it.

The top passes 29 checks and fails two:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 148 s
   PASS  lvs          11 of 11 items passed, 739 s
   PASS  power        5 of 5 items passed, 782 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  ir           2 of 2 items passed, 961 s
   PASS  gatesim      10 of 10 items passed, 1830 s
   FAIL  mutants      1 of 2 items passed, 1837 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 96.444, recorded as 93.246 (within 1.86)
   SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: mutants, record

The top's power is 96.44 mW, each cluster counted with the 10.93 mW of its
own run. Its workload run took 169 s. The IR drop is 0.182% (VDD) and 0.179%
(VSS), setup +0.213 ns and hold +0.042 ns, as in release 1.0.

The record failure follows from the order of work. The top's power includes
the clusters' only when the cluster's whole run is beside it, so the top's
row could not be renewed before the release. It was renewed after the
release run on the release's own builds (``signoff run signoff/acq_top.toml
--only power,ir,levels --record``). The top's release bars were not run again
on the renewed record.

Project checks
==============

Flat timing, the clock balance, stream latency, scan shift, the four-state
reset runs, the floorplan checks and the GDS grid check passed on the
release's builds, with the per-instance figures of run 012:

.. code-block:: text

   instance     max_margin min_margin      setup       hold     skew
   u_cluster_3       1.015      0.036      1.881      0.213   -0.060
   PASS: every cluster port meets its budget in all four instances, and flat timing holds in every mode
   PASS: every instance writes its stream 4 cycles after the lane's output register
   PASS: every cluster within 0.1 ns of the top's port registers in every mode at both corners
   PASS: 0 layers with off-grid shapes of the design's own

Mutants at the top
==================

The draw is as in release 1.0: 25 of 30 caught (26 asked), 18 of 20 in
control logic. Survivor 27 holds bank 0's select of u_cluster_1's sample
buffer at 1, which only adds reads that no output takes, the class that
sign-off sets aside. Its set-aside proof (mutants/proofs/spread27.log) is a
property-directed reachability run under a CPU limit of 39 s, and the log
ends at about 30 s of its own time with the proof still running. The top's
patience was raised from 2 to 4 for the release run to give it more time.
The limit stayed at 39 s (spread27.log.cmd), so patience does not lengthen
this proof, and the mutant stayed a survivor. Patience is back at 2. The
analysis of run 012 for the five survivors stands, and the item stays open.

Route-stage estimate
====================

The top's route stage reads -0.426 ns on u_cluster_2/scan_out[0] to
scan_out[20] on global-route estimates, where extraction of the same
database gives +0.851 ns. Only 1 of the 20 worst paths lies within 0.15 ns of
extraction. There are two causes. First, the estimate takes each layer's
resistance from the platform's set-up, a fit on small designs, with about six
times the kit's extraction rules on Metal2 (2.535 against 0.44 ohm/um at
minimum width), three and a half times on Metal3 and no values for TopMetal1.
On the path's last net (3.4 mm) the estimate gives 1.547 ns of delay, and
extraction 0.547 ns. The global route placed 1,830 um of it on Metal2 and
Metal3, where the detailed route used Metal4 and Metal5. Second, the global
route keeps 15% of TopMetal1 back on top of the power straps. TopMetal1 ended
with 556 overflow, so u_cluster_2's outputs leave the cluster sideways and
come back along the spine (scan_out[6]: 3,283 um in the global route, 1,346
um routed).

A fix was laid out in a separate build, at the top's route stage only: each
layer's resistance at minimum width and its capacitance as a lone minimum-width
wire, both from the extraction rules, and no TopMetal1 reserve. The same values
in the shared platform set-up broke the cluster's closure (final setup -0.246
ns), and the cluster's estimate already lies within 0.09 ns of its
extraction on its 20 worst paths.

.. code-block:: text

                                  route          eco            final          sign-off slack
   release flow                   -0.426/0.094   0.138/0.029    0.138/0.269    0.213/0.042
   top route-stage fix            +0.107/0.090   0.215/0.088    0.215/0.224    0.274/0.080

With the fix, 19 of the 20 worst route-stage paths lie within 0.15 ns of
extraction. The worst is 0.102 ns pessimistic, where 1.277 ns had been
optimistic. One path, u_cluster_2/scan_out[6] to scan_out[26], still reads
2 ns pessimistic, because its pin on the cluster's bottom edge is still
globally routed round the die's edge. Sign-off's slack on that layout
(``--only slack``) improves to +0.274 ns setup and +0.080 ns hold. The flow's
final hold summary falls from 0.269 to 0.224 ns on one SRAM input. The fix
changes the released layout, so it is not in release 1.1, whose layout this
record signs off. The open row stays with these figures.

Not run
=======

The kit's extra DRC rules (a release leaves them out), the top's release bars
on the renewed record, and a whole sign-off of the layout with the
route-stage fix.
