.. ===========================================================================
.. 016_top_clock_gating.rst  clock gates in the top's own logic
.. ===========================================================================

=============================================
Run 016: clock gating of the top logic
=============================================

The specification asks for full scan and clock gating. The cluster gates its
correlation engine, but the top's own logic had no clock gate, and its 7,069
flops ran on the free 127.5 MHz clock. This run puts the top's register
groups behind clock gates, lays the top out again on release 1.1's floorplan,
pins, grid and clusters, and signs it off. The RTL of rtl/top/ changes after
the freeze for this reason. The cluster and its released layout and views are
reused as they are, and the testbench and the workload are unchanged.

Power before the change
=======================

The breakdown of release 1.1's top was made by ``scripts/power_breakdown.py``
from the sign-off run of run 015 (release 1.1's top rebuilt unchanged, with
the power run's activity at the typical corner), and is kept in
``runs/016_power_before.txt``. The top's own cells took 52.71 mW of the
96.44 mW, and the four clusters 10.93 mW each.

.. code-block:: text

   group                 release 1.1
   clock network         13.370 mW
   registers             37.248 mW
   combinational logic    2.094 mW
   SRAMs                  0.000 mW (leakage only)
   top's own             52.713 mW
   clusters (4 x 10.93)  43.731 mW

The four channelizer lanes took 30.9 mW (59%), the job senders 8.8 mW, the
scheduler core, result unit, register file and peak hand-off 6.0 mW, and the
counters and peak capture registers 4.8 mW. Almost all of it is the clock
pins of flops that hold their value, 5.3 uW a flop, and the clock tree that
drives them.

The groups chosen for gating hold 5,850 of the 7,069 flops (82.8%), and their
enables are open in at most 13% of the workload's cycles. Their registers and
their share of the clock tree come to about 42 mW, so gating can recover
about 36 mW, which leaves about 17 mW of the top's own. The target was set
before the change at a third of the top's own power, at most 35 mW of its own
(about 79 mW in all with the clusters unchanged).

Design review
=============

The gating plan was reviewed before the change by a reviewer who read only the
requirements and the plan. Five of its sixteen findings were serious. The
test enable moved from test_mode to scan_en, so that capture observes every
gate's enable (G1). The cluster counters were checked to take their events
from free port registers (G5). A proof that each enable covers its registers'
load conditions was added (G6), and a count of each gate's open cycles that
fails on a gate that never opens or never closes (G11). The table of the
design review, section 3, gives each finding with its test or run.

Gates
=====

78 gates (sg13g2_slgcp_1 behind the clock_gate wrapper) serve 5,850 flops,
from 20 to 256 each. ``make LEVEL=acq_top gating`` counted each gate's open
cycles over the workload's 6,850,930 clk cycles: the channel phase and sum
gates and the sequencer's input gate are open 12.81% (one cycle per input
sample), the lanes' output gates 4.3 to 4.9%, the pass counters 9.8 to 10.4%,
and every other gate a few hundred cycles or fewer. The table of each group
is in the design specification, section 7.5.

``make LEVEL=acq_top equiv-gating`` and ``equiv-gating-final`` prove the
synthesized and final netlists equal to the same RTL with every gate open
(13 s each), and a copy with one enable short of a term is refused.

Layout
======

The top is laid out again from synthesis. The route stage takes the layer
resistance and capacitance of the kit's extraction rules (a minimum-width
wire with one neighbour) in place of the platform's values, and keeps no
TopMetal1 share outside the clusters, as run 013 measured. That setting alone
left u_cluster_2's scan outputs, whose pins face the die's lower edge, routed
along that edge and over the cluster on TopMetal1: sign-off read 391 and 395
fF on scan_out[0] and scan_out[6] against the cluster's 300 fF limit (run
013 had run only the slack check on it). TopMetal1 now keeps a share of 0.3
over the clusters alone, and the electrical check passes. A share of 0.6 left
shorts at the AXI4-Lite pins that rise over u_cluster_2.

.. code-block:: text

                           route          eco            final          cells    cell area
   release 1.1             -0.426/0.094   0.138/0.029    0.138/0.269    38,704   728,286 um2
   gated, no share         +0.577/0.090   0.518/0.090    0.518/0.299    38,919   732,849 um2
   gated, 0.3 over         +0.090/0.090   0.699/0.025    0.699/0.345    38,919   732,849 um2
   adopted (below)         +0.090/0.090   0.704/0.043    0.704/0.346    38,925   732,932 um2

A first whole sign-off of the third layout read +0.015 ns of hold at the fast
corner in shift, from scan_in[1] to the first flop of its chain on the gated
axi_clk branch, where the flow had kept its 0.05 ns margin. The ECO stage now
repairs the scan inputs' hold with 0.05 ns more, which leaves the stages
before it unchanged. Its reroute left one TopMetal1 spacing marker on a net
away from the notch, which the router's own mending did not clear. Such a
net now loses its wire and is routed again with the marker's layer closed to
the global route within 20 um, and the layout ends with the 67 notch markers
alone. A larger ECO hold margin everywhere (0.1 ns) gave the same marker.

The clock tree of clk has 1,371 buffers against 1,058, since every gate starts a
branch of its own, and reaches the gates up to 0.71 ns before its last
register. Gated and free registers share one mean arrival.

The route stage meets timing (+0.090 ns), and its flow-gate row goes. Its
estimate is still off: 7 of the 20 worst endpoints lie within 0.15 ns of
extraction, against 19 asked. The endpoints behind clock gates read 0.3 to
0.75 ns optimistic, and u_cluster_2's scan outputs 0.6 to 0.7 ns pessimistic.
The new row flow_acq_top_route_estimate_within_count holds the figures.

Flat timing and the project's checks
====================================

On the adopted layout and its sign-off parasitics:

.. code-block:: text

   flat timing       every cluster port within budget in all four instances, every mode
                     worst margins +0.524 ns (max), +0.066 ns (min); flat setup +0.415, hold +0.038 ns
   clock balance     every cluster within 0.066 ns of the top's port registers
   stream latency    4 cycles in every instance
   scan shift        36 chains, 4 at the top of 1,767 and 1,768 flops
   four-state reset  no unknown output
   floorplan         every target met
   kit grid          no off-grid shape of the design's own
   equivalence       final netlist equal to the RTL; synthesized and final netlists equal to
                     the RTL with every gate open; the copy with one enable short refused

Sign-off
========

The adopted layout was signed off whole with ``--record`` (``signoff run
signoff/acq_top.toml --record -j 13``, 35 minutes), which renewed the top's
rows of ``runs/signoff.csv``. 28 checks pass, DRC with the kit's extra rules
among them. The mutants stay open: 25 of 30 caught (26 asked), control 18 of
20. The survivors of the main draw are release 1.1's five, renumbered, and
the control draw has one new survivor in the top (93, bit 9 of a held word
2, which no workload job sets), analysed in ``signoff/pending``. The levels
check failed only because the cluster's report dates from before the top's
RTL changed. The release run signs the cluster off again first.

.. code-block:: text

                             release 1.1 (run 015)   release 1.3 (run 016)
   setup, every mode         +0.213 ns               +0.782 ns
   hold, every mode          +0.042 ns               +0.043 ns (shift and capture, fast)
   clock skew                0.154 ns                0.217 ns
   clock latency             2.475 ns                2.489 ns
   cells                     38,704                  38,925
   cell area                 728,286 um2             732,932 um2
   IR drop VDD / VSS         0.182 / 0.179 %         0.065 / 0.072 %
   power                     96.44 mW                58.50 mW
   top's own                 52.71 mW                14.77 mW
   power workload run        166 s                   188 s (limit 40 minutes)

Power after the change
======================

``runs/016_power_after.txt`` is the breakdown of this run.

.. code-block:: text

   group                 before     after
   clock network         13.370     4.857 mW
   registers             37.248     7.850 mW
   combinational logic    2.094     2.063 mW
   top's own             52.713    14.770 mW  (target at most 35 mW)

   unit                  before     after
   channelizer lanes     30.929     8.101 mW
   job senders            8.792     1.522 mW
   scheduler core         1.942     0.593 mW
   register file          1.567     0.157 mW
   result unit            1.523     0.345 mW
   peak hand-off          0.941     0.039 mW
   cluster counters       2.853     0.368 mW
   peak capture           1.965     2.008 mW
   stream relays          0.650     0.666 mW

The top's own power falls by 37.9 mW (72%), past the target, and the block's
from 96.44 to 58.50 mW. The 78 gates themselves take 0.21 mW. The largest
free consumers are now the peak capture registers, 2.0 mW, which stay on the
free clock as the clusters' port registers. The SRAMs' rows hold leakage
alone in both runs, because the power window holds no access to the two
queues.

Not run
=======

The gating proofs and the gate count run on this run's RTL and netlists, but
the gate count was not repeated on the adopted layout, whose RTL it shares.
No whole sign-off of the cluster was made in this run.
