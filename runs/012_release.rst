.. ===========================================================================
.. 012_release.rst  release 1.0: make signoff and the release bars
.. ===========================================================================

=============================================
Run 012: release 1.0
=============================================

The release run was ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` on a
clean clone of commit 3de8557, which rebuilt both levels from nothing to their
hand-off views, ran ``signoff run --release`` on the cluster and then on the
top, and then the project's own checks on those layouts and sign-off's
netlists and parasitics. It took 92.5 minutes at 14 threads
(build/signoff/make_signoff.times):

.. code-block:: text

   step                 verdict   seconds
   build_cluster        PASS           49
   build_top            PASS          178
   signoff_cluster      PASS         3320
   signoff_top          FAIL         1922
   flat_timing          PASS           26
   budget_record        PASS            1
   scan_cluster         PASS            2
   scan_top             PASS           11
   xprop_cluster        PASS            1
   xprop_top            PASS            2
   floorplan_cluster    PASS            4
   floorplan_top        PASS            7
   stream_latency       FAIL            1
   clock_balance        PASS            0
   kit_grid             PASS           25
   total                             5549

A first call with ``--release --record`` stopped at once: sign-off writes its
record only in a run that is not a release, and a release compares its figures
with the record. The target now takes one or the other.

Cluster
=======

The cluster passes the release bars:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed (extra rules left out: a release of over 10,000 cells)
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      10 of 10 items passed
   PASS  mutants      all 90 % (27 of 30), control 90 % (18 of 20)
   PASS  power        10.67 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           VDD 0.078 %, VSS 0.081 % (at most 1.5)
   PASS  goals        die_area_um2 1.3272e+06 (at most 1.328e+06)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS acq_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
===

The top passes 29 checks and fails two:

.. code-block:: text

   PASS  slack        66 of 66 items passed (setup +0.213 ns, hold +0.042 ns)
   PASS  drc          3 of 3 items passed (clusters as checked blocks; extra rules left out)
   PASS  lvs          11 of 11 items passed
   PASS  power        93.25 mW (each cluster with the 10.67 mW of its own run)
   PASS  ir           VDD 0.182 %, VSS 0.176 % (at most 1.5)
   PASS  levels       build/signoff/acq_cluster/report.json says PASS
   PASS  goals        bench_channel_ms_cycles 4088 (at most 4088), die_area_um2 8.5908e+06 (at most 8.591e+06)
   FAIL  mutants      all 83.333 % (at least 85), 25 of 30 caught; control 90 %, 18 of 20
   FAIL  record       wire_length_um: 2.722e+06, recorded as 2.8692e+06 (within 5.74e+04)
   SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: mutants, record

A release allows no open item, so the top's mutants, listed as open, fail it.
The record held run 010's figures, and the balanced layout of run 011 has 5%
less wire. A whole run with ``--record`` on the same layout followed the
release and renewed runs/signoff.csv (below).

Record run
==========

A whole run of the top with ``--record`` on the same layout followed
(``signoff run signoff/acq_top.toml --record -j 14``, 32.7 minutes). It runs
the kit's extra DRC rules as well, and renewed the top's rows of
runs/signoff.csv (setup +0.213 ns, hold +0.042 ns, 93.25 mW, wire 2.722e+06
um):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1512 s (main and extra rules)
   PASS  lvs          11 of 11 items passed
   OPEN  mutants      1 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN acq_top (not signed off): 29 passed; open: mutants

The top's release bars were then run again on the same layout with the
renewed record (``signoff run signoff/acq_top.toml --release -j 14``, 27
minutes). Only the open mutants fail:

.. code-block:: text

   PASS  record       19 of 19 items passed
   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: mutants

Project checks
==============

Flat timing, the clock balance, scan shift through every chain, the
four-state reset runs, the floorplan and scan targets and the GDS grid check
passed, with the figures of run 011 to the last digit:

.. code-block:: text

   instance     max_margin min_margin      setup       hold     skew
   u_cluster_0       1.676      0.096      2.424      0.160    0.066
   u_cluster_3       1.015      0.036      1.881      0.213   -0.060
   PASS: every cluster port meets its budget in all four instances, and flat timing holds in every mode
   PASS: every cluster within 0.1 ns of the top's port registers in every mode at both corners
   SHIFT PASS: 36 chains, 1832 cycles
   PASS: 0 layers with off-grid shapes of the design's own

The stream latency check failed:

.. code-block:: text

   FAIL: lane 0 reaches the clusters ; lane 1 reaches the clusters ; ...

Its netlist walk stopped at every cell named sg13g2_dl*, meant for latches,
and so at the delay cells that run 011 put at the cluster inputs. Delay cells
now pass like buffers. Run again on the release's netlists, the check gives 4
cycles from each lane to its cluster's sample buffer, and it still refuses the
netlist with u_cluster_3's relay bypassed.

Mutants at the top
==================

The top's draw (``signoff run signoff/acq_top.toml --only mutants``) caught
22 of 30 in run 010. Sign-off counts an output in every cycle, valid or not,
so each survivor was worked through to what it changes at the ports in any
cycle. Where the interface left that open, it is now specified (interface
specification, sections 3 and 5) and the bench checks it. Three survivors are
now caught, and the draw gives 25 of 30 (26 asked), with 18 of 20 in control
logic (14 asked). The cluster's draw stays at 27 of 30, control 19 of 20. No
RTL changed, and no seed or kept module was used.

====  ==========================  ==============================================  ===========================================================
No.   Place                       Change                                          Now
====  ==========================  ==============================================  ===========================================================
5     sample_writer, cluster 3    epoch inverted in the choice of buffer half     survives: write and read take the swapped half alike; it
                                                                                  shows only when chan_first meets the epoch, and the
                                                                                  channelizer applies an epoch only with its pipeline empty
7     cluster_control, cluster 3  snapshot_half never reset                       survives: loaded at every settle and read only for channels
                                                                                  planned at that settle
13    sample_reader, cluster 1    word[28] output inverted                        survives: the held bit flips every cycle, and sample 7 is
                                                                                  always read 7 cycles after the load, when the flips cancel
14    correlator, cluster 0       bin 3 negate flag reloaded every cycle          survives: its source changes only between bursts
21    acq_cluster, cluster 1      hold-off counter keeps cycling                  caught by reset_min: round-robin order after a core reset
                                                                                  on a batch that cluster 1 must lead
23    cluster_counters, port 1    channel_ms never reset                          caught by registers: every reset value read after a
                                                                                  test-mode power-on whose reset pulses end before a clock edge
26    sync_bit, sample FIFO       read pointer bit 1 inverted                     caught by epoch_faults: clk held while 12 samples arrive,
                                                                                  and the FIFO must keep exactly 8 (milliseconds 21 and 26)
27    sample_buffer, cluster 1    bank 0 select stuck at 1                        survives: only idle reads that no output takes; sign-off's
                                                                                  set-aside analysis did not finish at this size
====  ==========================  ==============================================  ===========================================================

Each new check failed on its mutant and passed with none. Two are weak: 21
is missed where the record becomes ready while the stuck counter reads zero
(one alignment in four), and 26 where the first clock stop keeps more
samples and the second fewer. The case generator now checks that millisecond
21 holds 1,021 samples and millisecond 26 holds 1,023, and refuses the case
with millisecond 21's slot count one off.

Bench time
==========

The five bench runs took 47 to 51 s in the release run, 49 s on the idle
machine at the top (workload 35.6 s, epoch_faults 6.2 s, registers 2.2 s,
reset_min 2.0 s, reset_cross 3.1 s), and 45 to 56 s in other runs of the day,
against 40 s asked. The workload is 54 ms of simulated time at about 1.5 ms/s.
A study of its windows found that every check it holds needs about 50 ms: the
30 ms time-mark window, then two valid 10 ms windows for the multi-window
jobs, the voided first window after a strong job and the job with no valid
window. Every arrangement tried came to 50 to 57 ms, and the only one that
saves 7 ms drops the second valid window and with it the energy add across
windows. A profile gives nearly all the time to the simulated design and the
simulator's scheduling, so a change to the bench would not help. The item
stays open.

Continuous integration
======================

CI now starts sign-off's source checks of both levels at once and runs the
flows and layout checks beside them. A clean clone of commit 6573c8b ran
``.ci/run`` in 42.1 minutes with rc 0 while the release's top sign-off ran on
the same machine: the layout steps took 11 minutes, the top's source checks 36
and the cluster's 42, almost all of it the mutant runs. A clean clone of
3b66dda, with 5 jobs a level and another mutant run beside it, took 41.6
minutes. The 30 minutes aimed at are not reached; the mutant runs repeat the
bench, so its time sets theirs.

Not run here: the kit's extra DRC rules at either level (a release leaves them
out; they passed in run 010 on the same cluster layout and on the top before
the balance), and CI on a machine with nothing else running.
