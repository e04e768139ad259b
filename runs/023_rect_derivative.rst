.. ===========================================================================
.. 023_rect_derivative.rst  first layout and sign-off of acq_top_rect
.. ===========================================================================

=====================================================
Run 023: the rectangular derivative, acq_top_rect
=====================================================

Starting point
==============

The lock was copied as given. It adds the derivative's limits (the top's, with
an outline of at most 7,000,000 um2) and fixes release 1.5's register patch;
``signoff lock`` passes over 39 files.

A clean clone of bffefa4 (the lock commit) ran ``make handoff-all THREADS=8``
in 336 s, and a clean clone of 9de0272 (the stage scripts split by outline,
the derivative's level added, the ECO reroute's spacing rule) ran it at
6 threads in 341 s. Both gave the final DEFs of run 021 byte for byte:

.. code-block:: text

   a38864de96b2...  build/acq_cluster/final/acq_cluster.def
   a02e6147669...   build/acq_top/final/acq_top.def            release 1.4's top
   ac1fb62199ed...  build/time_overwrite/final/acq_top.def     release 1.5's top

In the working tree, every stage DEF of the L from floorplan to final was also
compared with the clean clone's after the split, stage by stage, and all were
equal.

Plan and review
===============

Design specification section 7.8 was written before the first script. The
issue's first idea, a column of top logic through the middle, does not hold
the two 416.64 um queues at 62% utilization (a column of 354 to 394 um), and a
column as wide as a queue leaves 50.6 to 55.3% utilization. The plan takes a
band of top logic across the die between two rows of two clusters, each row
with a 28.8 um plain channel, all four windows meeting at the band's middle.

One reviewer, given the requirements and the chapter alone, returned four
serious findings (design review, section 6), each with its run below.

First placement and global route
================================

``make LEVEL=acq_top_rect place`` (8 threads) gave +1.514 ns setup on
placement estimates, a placed utilization of 65.5% (65.1% without the
spares) and 62.1% at the start. The relay regions stand at the band's edges
in front of the four windows.

.. image:: ../doc/images/acq_top_rect_place.png
   :width: 320

The global route left 4,710 tracks over the adjusted capacity on 4,000 gcell
edges (release 1.4's L: 5,188 on 3,509), 3,646 of them on TopMetal1, with
the tightest area at the rising AXI4-Lite pins under u_cluster_2
(1137.6, 14.4) um. The map (``make LEVEL=acq_top_rect congestion-map``, drawn
from the router's report by ``scripts/congestion_map.py``) shows the shortage
in columns of TopMetal1 over u_cluster_2's west part, where the 120 rising
pins share the gaps between the cluster's straps, and along the bottom and
right margins of u_cluster_2, which some AXI4-Lite read-data nets take
instead. The band itself has only scattered edges one or two tracks short,
around the queues.

.. image:: ../doc/images/acq_top_rect_congestion.png
   :width: 320

The same corridor and the same kind of shortage are in release 1.4's L,
whose detailed routing ends clean, so the flow went on to detailed routing.
The detour of the read data costs nothing that sign-off sees: its budget is
7 ns of the 15.686 ns axi_clk period.

Detailed routing: one TopMetal1 marker
======================================

The first route ended with one marker:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:s_axi_bresp[0] net:s_axi_bresp[1]
     bbox = (1352.2200, 1318.8200) - (1352.8600, 1320.8800) on Layer TopMetal1

The two wires rise from pins 4.56 um apart (every second TopMetal1 track),
but move over the cluster to the tracks above their loads and end on
neighbouring tracks, 2.28 um apart, where a 1.64 um wide wire leaves 0.64 um
against the 1.64 um rule. The ECO stage's reroute of marker nets, which closes
the marker's layer nearby, gave the same wires again, since they cannot leave
TopMetal1 over the cluster. The reroute now also gives those nets twice the
layer's spacing, which cleared the marker.

Writing that rule showed that the form ``{Metal2:0.42 ...}`` of release
1.5's ECO stage is not read by the router: its rule in release 1.5's
database holds a spacing of 0 on every layer, so the fix's wires keep each
layer's minimum spacing. The rule here is given as layer and value pairs,
checked in the database. Release 1.5's layout is left as it is; its sign-off
read it as drawn, and specification section 7.7 now says so.

Final layout
============

.. image:: ../doc/images/acq_top_rect_final.png
   :width: 320

=========  ========  ========  ========  ========  ======  =====================
Stage      WNS ns    TNS ns    Hold ns   Overflow  DRC     Cell area um2
=========  ========  ========  ========  ========  ======  =====================
place      +1.514    0         -0.273    -         -       700,148
cts        +0.037    0         +0.100    -         -       737,906
route      +1.252    0         +0.101    4,710     -       745,118
eco        +1.157    0         +0.085    -         -       747,181
final      +1.157    0         +0.289    -         0       747,181
sign-off   +1.218    0         +0.079    -         0       747,181
=========  ========  ========  ========  ========  ======  =====================

The clock tree stage's setup figure comes from one path, the AXI slave's
address register to the register file's bias words (41 stages across the
clk and axi_clk trees), which the route stage's repair to 0.7 ns lifts. The
route stage's estimate is within 0.15 ns of extraction at 5 of the 20 worst
endpoints (release 1.4's L: 1), so the flow gate holds the row in
``signoff/pending``; the other 15 read 0.155 to 0.381 ns optimistic.

Sign-off
========

``signoff run signoff/acq_top_rect.toml --record -j 14`` on the final layout
(commit c03bf7b, build of the same inputs), 30 minutes:

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL acq_top_rect (not signed off): 29 passed; failed: mutants;
     not applicable: frozen, rebuilt, faults, record

The five survivors are release 1.1's five inside the clusters' RTL
(sample_writer, cluster_control, sample_reader, correlator, sample_buffer),
the same draw as release 1.5's ECO; the control draw caught all of its
mutants.

==============================  ====================================================
Figure                          Value
==============================  ====================================================
setup, func slow                +1.218 ns (shift and capture +3.270 ns)
hold, fast                      +0.079 ns (shift +0.079 ns)
clock skew, latency             0.146 ns, 2.635 ns at slow
power, typical corner           59.50 mW; the top's own 15.66 mW, of it 5.48 mW
                                in the clock network
IR drop                         VDD 0.070%, VSS 0.050% (estimate 0.3%)
die                             2,072.64 x 3,235.68 um, 6,706,400 um2
cells                           31,064 at synthesis, 40,284 placed
bench                           10 of 10, 4,088 cycles per channel-millisecond
==============================  ====================================================

Project checks on the layout
============================

=============================  ===============================================================
Check                          Result
=============================  ===============================================================
floorplan                      every target met: rectangle, 6.706 mm2, 62.1% at the start,
                               two plain channels of 28.80 um with no cells, 262 pins on
                               their edges, orientations MX, R0, MY and R180, band holding
                               every cell, relays beside their windows, 4 + 32 chains
flat timing                    every cluster port within budget in all four instances, in
                               every mode at both corners; worst margins +1.107 ns (max,
                               u_cluster_2) and +0.057 ns (min, u_cluster_2); flat setup
                               +0.933 ns, hold +0.079 ns
clock balance                  every cluster within 0.062 ns of the top's port registers
stream latency                 4 cycles in all four instances
scan shift                     36 chains, with axi_clk and smp_clk 0.5 ns either side of clk
four-state reset               no unknown output, netlist and RTL
spares                         11 groups, farthest register 464.5 of 560 um; every register
                               input within a two-stage fix of its nearest group
gating proofs                  synthesized and final netlists equal to the RTL with every
                               gate open
final-netlist proof            equivalent to the patched RTL; the bad case is refused
kit grid                       no off-grid shape outside the kit's 26 SRAMs
power breakdown                as above
=============================  ===============================================================

Each check's bad case of the derivative was refused: a turned macro, a cut
chain and a bypassed lockup latch, a reset held open, and the write response
gate made an OR gate.

Open
====

- Mutants: 25 of 30, the same five survivors as the L's releases.
- Route-stage estimate: 5 of 20 within 0.15 ns (pending row).
- The bench's five runs took 99 s in this sign-off, against 40 s.
