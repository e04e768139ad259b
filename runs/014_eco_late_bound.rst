.. ===========================================================================
.. 014_eco_late_bound.rst  the late-bound ECO on release 1.1's top
.. ===========================================================================

================================================
Run 014: late-epoch bound ECO (release 1.2)
================================================

Release 1.2 moves the late-epoch bound of the epoch monitor from 128,500 to
128,775 cycles (1 ms and 10 us at 127.5 MHz). An epoch up to 128,775 cycles
after the previous one is on time; ERROR.EPOCH_LATE is set and TIME_VALID is
cleared when more than 128,775 cycles pass without one. Nothing else changes.
The change is an ECO on release 1.1's final top database: the released RTL
and flow stay as they are, and ``eco/epoch_late_bound/`` holds the RTL and
case patches, the ECO script, its flow gate and its make include.

Figures below come from the build of commit 659c49f on this machine
(``make LEVEL=acq_top eco-all``, then the ECO's sign-off with ``--record``,
build/signoff/acq_top_epoch_late_bound, about 50 minutes at -j 8), unless another run is
named. The release run of 1.2 is recorded in run 015.

Size of the change, derived before the layout
=============================================

The epoch monitor was synthesized alone, released and patched, with the
top's synthesis settings (``make LEVEL=acq_top eco-synth``,
build/epoch_late_bound/size.txt). The late registers are the 19 flops whose
next state depends on the bound: since_epoch, epoch_late and time_valid.

.. code-block:: text

   figure         released  patched
   cone_flops           19       19
   cone_cells           77       75
   cone_nets            77       75
   cone_leaves          21       21

The ECO's sign-off goals were written from these figures, each with a
quarter more for the repair buffers and resized cells that a layout adds to
a cone, and committed with the ECO's configuration before its layout ran
(commit 395ee31): cells moved 0, cells added at most 94 (75 x 1.25), cells
removed at most 97 (77 x 1.25), nets rerouted at most 217 ((75 + 77 + 21) x
1.25).

The ECO
=======

``eco/epoch_late_bound/eco.tcl`` on build/acq_top/final/acq_top.odb, in
order: the late registers and their released fan-in cone are found by
query; the cone's cells that feed nothing else go (85, nine of them repair
buffers of the released layout, and nine cells of the cone stay because
they also feed other registers); the patched cone of synthesis is copied in
(75 cells) and joined to the same 21 register outputs; each new cell is
placed at the mean of what it connects to and legalized with every released
cell locked; the 102 touched nets are routed with every other net near the
change held; fill, antenna check and the router's own check follow. The
layout step takes 15 s.

.. code-block:: text

   figure                derived bound   ECO   sign-off [frozen]
   cells_moved                       0     0   0
   cells_added                      94    75   75
   cells_removed                    97    85   85
   cells_resized                     -     0   0
   nets_rerouted                   217   102   202 (102 routed, 85 deleted,
                                                    15 untouched nets moved)
   router markers                    -    67   the released layout's 67 at the notch

The frozen check keeps placement, clock tree, pins, pin order, outline,
ports and the TopVia2/TopMetal2 grid: 0 changes in each.

Holding the untouched nets
--------------------------

The first ECO layout (commit 395ee31) let the router rework wires near the
change: it moved 73 nets that the ECO did not touch, three of them clock
nets, and sign-off counted 258 nets rerouted against the bound of 217. In
this run every other net whose wire lies within 30 um of the change is held
while the router works (7,701 nets): its shapes become special wiring and
its own wire is set aside, then given back once the route is done. A signal
net whose wire crosses a new cell stays free, since the router may need its
tracks to reach the cell's pins (173 nets, of which 15 moved). Clock nets
are always held; so that no new cell's pin lies under a clock wire, their
Metal1 and Metal2 wires are placement blockages while the new cells are
legalized. Tried and left: holding the clock nets without the blockages
stopped the router on a pin with no access (eco_late_bound186/A); cells
snapped to the sites of the removed cone left a chain of new cells 600 um
apart in turns and a setup slack of -0.257 ns.

Timing before and after
=======================

.. code-block:: text

   figure                              released 1.1   ECO
   flow, setup slow / fast (ns)        0.138 / 3.308  0.182 / 3.307
   flow, hold slow / fast (ns)         0.269 / 0.029  0.269 / 0.030
   sign-off setup, every mode (ns)     +0.213         +0.257
   sign-off hold, every mode (ns)      +0.042         +0.043
   flat setup / hold (ns)              0.212 / 0.013  0.256 / 0.013
   flat worst port margin max / min    +0.976 / +0.036  +0.976 / +0.043

Flow figures are the released final stage's and the ECO script's, both
extracted by the flow (build/epoch_late_bound/final/summary.txt). Sign-off
slack is release 1.1's run 013 against this run. Flat timing is ``make
LEVEL=acq_top eco-flat`` on the ECO's sign-off netlist and parasitics with
the cluster's from its release run (build/epoch_late_bound/flat): every
cluster port within budget in all four instances in every mode at both
corners; clock balance within 0.036 ns (``eco-clock-balance``); every
instance writes its stream 4 cycles after the lane (``eco-stream-latency``).

Sign-off
========

.. code-block:: text

   PASS  lock design size bench structure crossings antenna grid placement
         equiv frozen electrical slack coverage routing exceptions clocks
         constrained sdc lvs power ir drc gatesim levels
   FAIL  mutants  25 of 30 caught (26 asked), survivors 5, 7, 13, 14, 27
   FAIL  goals    6 of 7: the only failure was the pending row for
                  nets_rerouted, which no longer fails and was removed
   N/A   record   17 figures written to runs/signoff.csv
   SIGNOFF FAIL acq_top_epoch_late_bound: 29 passed; failed: mutants, goals

Power 96.449 mW (release 1.1: 96.444). Its gate-level workload run took
171 s (activity/run.log), under a tenth of its 40-minute limit. IR drop
passes. The mutant draw gives release 1.1's figure
and survivors, since the ECO changes no cluster: that is release 1.1's open
item, listed for this configuration as ``acq_top_epoch_late_bound:mutants``.

Equivalence
===========

- The ECO's final netlist equals the patched RTL: eqcheck, registers free,
  scan_en held at 0, 34 s (``make LEVEL=acq_top eco-equiv``; sign-off's
  equiv and rtl checks pass as well).
- The same netlist with one gate of the patched cone changed
  (eco_late_bound323 from nor2 to nand2) is refused: NOT-EQUIVALENT, 9 s.
- Released RTL against the ECO's netlist: not decided. With registers free
  the search ran out at its budget (423 s of 600, INCONCLUSIVE); the first
  state in which the two differ lies 128,501 cycles after an epoch, which no
  search from reset reaches. Register-by-register comparison was refused:
  with either polarity it needs plain resets, which the test-mode reset
  bypass breaks, and with the same polarity registers have no partner.
  Simulation shows the difference instead (next section), and the ECO's
  netlist is proved equal to the patched RTL, which differs from the
  released RTL there.

Simulation
==========

``make LEVEL=acq_top eco-bench``: the patched registers case places epochs
128,501 and 128,775 cycles after the previous one (on time) and one 128,776
cycles after (late, TIME_VALID cleared), and the patched copy regenerates the
late_bound case at the new bound. Both pass, with epoch_faults, on the
patched RTL and on the ECO's netlist. The patched registers case fails on
the released netlist at its late-bound step (4 failures). Release 1.1's bench
held no epoch between 128,500 and 128,775 cycles (its late check placed one
at exactly 128,500, and epoch_faults one at about 130,000), so it could not
tell the two bounds apart. The new released case late_bound places one at
128,500 (on time) and one at 128,501 (late): it passes on the released RTL
and netlist and fails on the ECO's netlist at "one cycle past the late
bound" (2 failures), as the make target requires.

Project checks on the ECO's layout
==================================

Scan shift through all 36 chains (``eco-scan``), four-state reset on the
netlist and the patched RTL (``eco-xprop``), the floorplan's targets on the
ECO's final DEF (``eco-floorplan``), the kit's grid in the merged GDS
(``eco-kit-grid``) and the ECO's flow gate with its bad case
(``eco-gate``, ``eco-gate-refuses``) pass. ``make LEVEL=acq_top eco-handoff``
writes the views to build/epoch_late_bound/handoff/; the LEF equals release
1.1's.
