.. ===========================================================================
.. 025_top_repairs.rst  both top levels laid out again with the repaired RTL
.. ===========================================================================

====================================================
Run 025: the top's repairs, both top levels laid out
====================================================

Starting point
==============

The lock was copied as given. It no longer holds eight files of the top's
RTL, and ``signoff lock`` passes over 31 files. The machine's build folder was
empty, so the cluster was rebuilt from its own scripts (``make
LEVEL=acq_cluster handoff THREADS=8``): its final DEF equals release 1.4's
byte for byte (a38864de96b2...), and its final stage now runs the wiring check
(0 faults).

Release 1.5's patches were applied to ``rtl/``, ``tb/``, ``model/`` and the
cases, so the tree holds release 1.5's function, and release 1.5's ECO left
the build, CI and ``make signoff``.

Repairs
=======

==========================  =================================================
Fault                       Repair
==========================  =================================================
sample reset                a sample FIFO loss watch under the core reset
                            alone; each lane marks every channel's
                            millisecond and mutes it to the next epoch
time aided in an epoch gap  epoch_time_valid held low at the first epoch
                            after EPOCH_LATE
core reset at the ports     rst_n through a two-stage synchronizer for
                            assertion and release; the AXI4-Lite slave's
                            ready registers reset by the host reset alone
host reset at the access    axi_rst_n through a two-stage synchronizer; the
                            request's fields carry no reset
flow gate                   notch markers held to their pending figure, all
                            other markers and wiring faults never listed
==========================  =================================================

Trials on the way:

* The first loss watch took any sample reset as a loss. The locked
  workload's resets in silent stretches then voided its windows. The watch
  now counts a valid sample that arrives at an edge at which the reset is
  asserted, or one written at the edge before. A sample at the edge just
  before the reset, which the workload leaves uncertain, is not counted.
* With the core reset synchronized, the clusters' reset registers first took
  the synchronized reset too. The four-state run then saw the clusters'
  assertions fire while the synchronizer filled from unknown, so they are
  cleared by the pin directly, as before.
* Once the host reset no longer cleared the ready registers at once, a master
  that dropped valid in its own reset left the slave doing a write. The slave
  now counts a handshake only with valid high at the edge.
* The first layouts read -0.086 ns at the L's clock tree stage and -0.054 ns
  at the derivative's route stage, on host request paths into the register
  file that carry about 30 hold buffers for the test modes' 0.55 ns of port
  skew. Both stages now repair setup again after the hold repair.

Layouts
=======

Both top levels were laid out from synthesis on their release 1.4 and 1.6
floorplans by the same stage scripts (``make LEVEL=acq_top layout
THREADS=4``, then ``LEVEL=acq_top_rect``). Synthesis gives 31,235 cells
(31,066 in release 1.4). The stages read as follows.

=========  =====================  =====================
Stage      acq_top setup / hold   acq_top_rect
=========  =====================  =====================
place      +1.267 / -0.262 ns     +1.481 / -0.394 ns
cts        +0.227 / +0.019 ns     +0.017 / +0.100 ns
route      +0.757 / +0.075 ns     +1.241 / +0.096 ns
eco        +0.770 / +0.104 ns     +1.246 / +0.096 ns
final      +0.770 / +0.331 ns     +1.246 / +0.321 ns
=========  =====================  =====================

The L ends with 40,629 cells and the derivative with 40,314. The final
stages count 67 router markers at the L, all at trk\_ pins on the notch's
edges, and none at the derivative; both have no wiring fault. The route
stage's estimate of the 20 worst endpoints lies within 0.15 ns of extraction
for 20 of 20 at the L (1 before) and 11 of 20 at the derivative (5 before).
``scripts/flow_gate.tcl`` passes both levels at every stage.

The final DEFs are a3b5c14cd1df97a4... (acq_top) and 48c0cb4652a4c3bb...
(acq_top_rect).

After the first sign-off of the L failed its crossings check (scan chain 0
ended on a Gray pointer synchronizer's first stage, since two such stages
stood last side by side and the stitching's swap with the one before left
the other at the end), the stitching now puts the chain's last member that is
no synchronizer first stage at the end. The L was laid out again with it
(final +0.578 / +0.248 ns, DEF 81049e524fb3b349...); the derivative's layout
is byte for byte the same with the new script (48c0cb4652a4c3bb...).

Sign-off
========

=====================  =========================  =========================  =========================
Figure                 acq_cluster                acq_top                    acq_top_rect
=====================  =========================  =========================  =========================
run                    whole, --record            whole, --record            every check but mutants,
                                                                             --record
verdict                SIGNOFF PASS, 29 checks    FAIL: 28 pass, crossings                  29 pass (PARTIAL)
setup / hold           +0.565 / +0.119 ns         +0.772 / +0.071 ns                       +1.312 / +0.096 ns
power (typical)        10.96 mW                   59.20 mW                       59.24 mW
IR drop VDD / VSS      0.074% / 0.079%            0.080% / 0.112%                      0.077% / 0.070%
mutants                27 of 30, control 18 of    25 of 30, control 20 of                     not run
                       20
bench, six runs        104 s                      85 s                       not recorded
=====================  =========================  =========================  =========================

The derivative's run left out the mutants to save time. Its RTL and bench are
the L's, with the top module renamed.

The L's whole run failed its crossings check: chain 0 of the new layout ends
on u_sample_fifo.write_running, and the synchroniser entry of the crossing
listing, which names that register, took its path to scan_out[0] before the
scan output entry could. With the scan output entry first, an ``--only
crossings`` run of the same layout passes 11 of 11 (the derivative's too).
The mutants' survivors at the L are 6, 14, 15 and 29 inside the clusters'
RTL, as in earlier releases, and 18, the sample loss watch's reset held
released, which no test of this run shows (signoff/pending).

.. code-block:: text

   SIGNOFF PASS acq_cluster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: crossings; open: mutants
   SIGNOFF PARTIAL acq_top_rect (not signed off): 29 passed; not run: mutants, frozen
   PASS  crossings    11 of 11 items passed, 32 s       (acq_top, --only crossings, listing reordered)

Project checks
==============

Both tops, on the layouts above: floorplan, spares, scan shift of 36 chains,
four-state reset, final-netlist proof, gating proof of the final netlist, kit
grid and the flow gate pass, and each bad case is refused. Flat timing meets
every cluster port budget in all four instances of both (L: min margin
+0.002 ns at u_cluster_2; derivative: +0.040 ns), and the stream latency is 4
cycles in every instance. Clock balance misses its 0.1 ns at one cluster in
each: the L's u_cluster_3 is clocked 0.123 ns after its port registers and the
derivative's u_cluster_2 0.101 ns before them, at the slow corner. Both are
pending rows. The top's own power in the derivative is 15.40 mW.

Not run
=======

* Mutants at the derivative.
* ``make signoff`` as one target; its steps were run one by one on the same
  builds.
* A release run on a clean clone.
