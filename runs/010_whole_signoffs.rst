.. ===========================================================================
.. 010_whole_signoffs.rst  whole sign-offs, flat timing in test modes, DRC
.. ===========================================================================

==================================================
Run 010: whole sign-offs on the final layouts
==================================================

The layouts are those of run 009 (cluster) and top_e of run 008. The top was
laid out again from the committed flow at 8 threads and its DEF is identical
to top_e. No RTL changed.

Flat timing in the test modes
=============================

Run 009 left shift and capture 0.186 ns short on u_cluster_3's reset. In
those modes the synchronizers are bypassed, and the tester's reset reaches
every register through the cluster's reset tree, while the top's constraints
still bounded it by the functional 7.843 ns. The bound in shift and capture
is now one period of the 25 MHz test clock. The flat script also judged every
port against its group's budget and missed the per-port lines of the
rebudget (rst_n 3.0 ns, scan_in -0.1 ns, scan_out -0.2 ns). It now reads them
in order.

Flat timing of the same netlists and parasitics (``make LEVEL=acq_top
flat-timing``, top_e and the cluster's run 009 sign-off):

.. code-block:: text

   mode     corner  setup_ns   hold_ns
   func     slow      0.2809    0.1090
   func     fast      3.2344    0.0658
   shift    slow      2.9494    0.1090
   shift    fast      4.8301    0.0732
   capture  slow      2.9493    0.1090
   capture  fast      4.8301    0.0732
   instance     max_margin min_margin      setup       hold     skew
   u_cluster_0       1.118     -0.065      2.822      0.178    0.457
   u_cluster_1       1.325     -0.030      2.169      0.137    0.445
   u_cluster_2       0.467     -0.155      1.515      0.118   -0.466
   u_cluster_3       0.274      0.041      1.944      0.225   -0.481

Flat setup and hold are met in every mode at both corners. Nine cluster
outputs (job_ready, peak_data[5] and the stat\_ pulses) still miss their
minimum budget of 0.0 ns by up to 0.155 ns at the slow corner, where the top's
registers are clocked 0.34 to 0.42 ns after the clusters' mean arrival. Flat
hold at those ports is 0.118 ns or more, so the miss is in the split of the
budget and not in the paths. It stays open.

Design rules at the top
=======================

The top's whole sign-off of run 008 ran the kit's extra rules on the merged
GDS for 2.5 hours before its run was killed. The top now runs the main deck
alone, as a release of this size does (``signoff run --only drc``, 47
minutes). One rule fails:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2847 s
         fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...'
         note: the kit's extra rules were not run: decks.extra_rules is false

Every marker is a corner of a 0.6 um metal1 pin square 1 nm off the 5 nm grid
in the kit's own SRAM layouts (cell RM_IHPSG13_1P_BLDRV, 128 squares in each
256x32 and 256 in each 512x64). Sign-off takes the kit's SRAMs as black boxes
where a level places them, as at the cluster and for the top's two queues.
This run was made before the cluster's whole sign-off had passed on its final
GDS, so the clusters were read flat with their SRAMs. Once that run passed,
the top's whole sign-off took each cluster as a black box checked at its own
level, and the rule passed there.

The merged GDS that goes to integration still holds these squares.
``make LEVEL=acq_top kit-grid`` shows, in CI, that every off-grid vertex
belongs to an unchanged kit SRAM and none to the design's own shapes:

.. code-block:: text

   SRAM instances: RM_IHPSG13_1P_256x32_c2_bm_bist 18, RM_IHPSG13_1P_512x64_c2_bm_bist 8
   pass  layer 8/2: 17408 off-grid markers, 17408 from the kit's SRAMs, 0 outside them

It refuses a copy of the GDS with one off-grid pin square added to the
cluster (``kit-grid-refuses``).

With the clusters taken as checked blocks, the kit's extra rules were run on
the top as well (``signoff run --only drc`` with the extra rules on, 37
minutes): all three items pass. The top's configuration runs them again from
now on.

Cluster
=======

The cluster's whole sign-off ran on its final layout of run 009 and the bench
of this run (``signoff run signoff/acq_cluster.toml --record``, 60 minutes at
14 cores) and passes:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed (main and extra rules)
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
         all: 90 % (at least 85), 27 of 30 caught (2 set aside)
         control: 95 % (at least 70), 19 of 20 caught
   PASS  power        10.67 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           VDD 0.078 %, VSS 0.081 % (at most 1.5)
   SIGNOFF PASS acq_cluster: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup slack is +0.416 ns and hold +0.037 ns, both at the scan path into
the dump unit. The bench's five runs took 42 s on the loaded machine, over
the 40 s asked. The gate-level workload for power took 56 minutes, beyond
the 40-minute default time-out, so both levels double their time-outs.

Mutants
=======

The bench gained checks for the mutants that had survived: every reserved
address written with ones and read as zero, epochs placed exactly at the early
and late bounds, multi-window jobs with different window counts on
neighbouring channels, a code start carried over the wrap by three long
milliseconds, and round-robin order checks on uneven batches. They catch two
of the cluster's survivors (window count demultiplexer, code wrap compare) and
two of the top's (bias table address decode, late-epoch input). The remaining
cluster survivors are an extra bank read that no output uses, a register that
every job loads before use, and one plan bit not analysed.

Top
===

The top's whole sign-off ran next on its final layout, with each cluster taken
as a black box that passed at its own level (``signoff run
signoff/acq_top.toml --record``, 35 minutes at 14 cores):

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  drc          3 of 3 items passed (main deck; the extra rules passed
                      in their own run above)
   PASS  lvs          11 of 11 items passed
   PASS  levels       build/signoff/acq_cluster/report.json says PASS
   PASS  power        93.48 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           VDD 0.103 %, VSS 0.135 % (at most 1.5)
   OPEN  mutants      all: 73.333 % (at least 85), 22 of 30 caught
   OPEN  goals        bench_channel_ms_cycles: 4088 (at most 2044)
   SIGNOFF OPEN acq_top (not signed off): 28 passed; open: mutants, goals

Setup slack is +0.281 ns and hold +0.066 ns in every mode. The eight mutant
survivors are listed with their analysis in the open items. The throughput
goal assumes TAPS 32, while first synthesis set TAPS 16 (run 001).

The bench alone, on a machine running one other single-core job, took 41 s
for its five runs (``signoff run --only bench``), over the 40 s asked.
