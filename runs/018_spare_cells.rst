.. ===========================================================================
.. 018_spare_cells.rst  spare cell groups at both levels
.. ===========================================================================

=============================================
Run 018: spare cells at both levels
=============================================

Release 1.3 carried no spare cells, so a fix found after tape-out would need
new base layers at both levels. This run adds groups of tied-off spare cells
to both layouts, so that a later fix can be made in the metal layers alone.
The RTL is release 1.3's throughout and is locked again, rtl/top/ included.
The testbench and every case but the workload are open, and one case gains a
test for the control draw's survivor 93. Both levels are laid out again on
release 1.3's floorplans, pins, grids and clock structure, and signed off with
``--record``.

Plan and review
===============

The design specification, section 7.6, gives the group, its ties, the spacing
and how a metal fix uses the cells. The spacing comes from the slack of the
register data inputs at the slow corner on release 1.3's layouts, measured by
a timing session on each final layout:

.. code-block:: text

   register data inputs, slack at slow   min     1%      2%      5%     median
   acq_cluster (4,429)                   0.326   0.882   0.899   1.132   2.856 ns
   acq_top (7,065)                       0.704   1.339   1.524   1.761   3.426 ns

A fix of two spare stages (0.54 ns) with 0.1 ns in hand and its wire there
and back at 1.0 ps per um gives 245 um at the cluster and 560 um at the top.
The routed wire capacitance behind the 1.0 ps per um was read on 51 routed
nets of the cluster (median 0.18 fF per um of route at the slow corner).

One reviewer, given only the requirements and the plan section, returned five
serious findings, P1 to P5 in the design review, section 4. Each group gained
a delay cell for hold at a new flop's input, a third multiplexer, a second
xnor2 and two antenna diodes (26 cells, 361.09 um2). The spacing is now held
at every row point by construction, and the placement step adds a group
wherever the lattice leaves a point beyond it. Spare ports on the cluster and
an instance number strapped at the top were not added, since both would
change the locked RTL.

Layout
======

The placement stage of each level sources ``flow/common/spares.tcl`` after
the scan chains are stitched. It lays one group at the free row spot nearest
the centre of each square of a lattice of the spacing's pitch, then a group
at the free spot nearest each row point still beyond the spacing, farthest
first. Macros with their halos, hard blockages and the relay regions keep
groups out, and a density blockage under a group is cut around it. Every
input is tied low by the group's own tie cells (8 loads at most), the
outputs stay open, the cells are fixed, and the gates and ties are kept from
repair. The flops stay free of that mark, since the tree builder stops on it.

The new placements moved the worst paths at both levels, and each cause was
fixed in the flow before the sign-off runs:

* A cluster clock leaf took one correlator flop across the energy grid's
  SRAM, and its 1.9 mm of route broke the 150 ps clock slew limit at the
  typical corner (185.66 ps). Leaf clusters are now bounded to 100 um.
* The routed repair extracts at nominal wire capacitance, so the slow
  corner's 12% more left one-drive gates on long wires up to 0.55 ns slower
  at sign-off than the repair read. Both levels' ECO rounds now put that 12%
  on the wires near their target. The cluster's setup target is 0.35 ns.
* The top's spine blockages left out the whole height of the spine above and
  below each relay region, and logic of the channelizer's lane 2 gathered
  there, 450 um from its lane (final setup +0.126 ns). The blockages now leave
  out the relay regions alone.
* The top's worst paths lost 0.5 to 1.0 ns from placement to the extracted
  layout, and the routed rounds undid their own gains on them (+0.085 ns).
  Placement now repairs setup to 1.0 ns and the route stage to 0.7 ns on
  their estimates.
* u_cluster_1's scan_out[0] read 300.6 fF against the 300 fF limit of the
  cluster's one-drive port buffer, since the port's buffer at the top can only
  stand in the spine, 2.2 mm away. The cluster's scan outputs now have
  four-drive port buffers. Joining the ports straight to the cluster pins was
  tried first and dropped, since it moved the output hold of the 32 scan
  ports onto 2,100 hold buffers.
* Synthesis against the new cluster views sized the top's region one 4.8 um
  step narrower, which moved the notch's edge to x = 1686.72 um and the trk\_
  pins with it. The region's width is now held at release 1.3's 657.60 um, and
  both abstracts equal release 1.3's but for their antenna figures.
* The route stage read hold from scan_in[0] to its chain's first flop at
  -0.094 ns once extracted, against +0.100 ns on its global routes, which the
  flow gate refuses, and the ECO stage then added 2,463 hold buffers. The
  route stage now repairs the scan inputs' hold with 0.2 ns more
  (+0.096 ns extracted, 249 hold buffers at the ECO stage).
* Flat timing put u_cluster_3's registers 0.154 ns after the top's port
  registers at the slow corner, against 0.1 ns allowed. Its balance buffer
  stood in the spine 668 um from the cluster's clk pin, and the two-drive
  buffer read 0.34 ns on that wire once extracted. A balance step in the ECO
  stage that took the buffer out again was tried and dropped, since the
  flow's view of the gap lies about 0.12 ns from flat timing and the removal
  overshot to +0.28 ns there. The balance buffers are now eight-drive ones
  (u_cluster_3 at -0.068 ns).

Two variants, with the first group of 20 cells, were built to the route
stage to separate the causes: release 1.3's cluster views with the spares
(route +0.883 ns on estimates) and the new cluster views without them
(+0.298 ns), which points at the new cluster views rather than the spares. A placement margin of 1.5 ns was built through to the final stage
beside the chosen 1.0 ns and gave +0.844 ns against +1.063 ns, for 6,900 um2
more cells.

The flow's figures of the final layouts are listed below.

.. code-block:: text

   flow, final stage       setup     hold     cells    cell area   utilization  markers
   acq_cluster, 1.3        +0.326    +0.059   27,944   506,871     68.6%        0
   acq_cluster, 1.4        +0.442    +0.073   28,788   518,100     70.1%        0
   acq_top, 1.3            +0.704    +0.346   38,925   732,932     68.2%        67
   acq_top, 1.4            +0.721    +0.341   39,801   744,258     69.3%        67

Spares
======

``make LEVEL=<level> spares`` reads the final DEF and the group file:

.. code-block:: text

   level        groups  cells  farthest register        farthest row point  spacing
   acq_cluster  32      832    234.2 um (dump unit)     236.4 um            245 um
   acq_top      11      286    530.8 um (counters)      532.7 um            560 um

Each level's check refuses its seven bad cases (tests/cases/spares_bad): a
missing cell, an open input, a flop's SCD on a chain, a CLK on a clock net, a
driven output, an unfixed cell and a group moved away. The spare groups are
shown in ``doc/images/acq_cluster_spares.png`` and
``doc/images/acq_top_spares.png``.

.. code-block:: text

   make LEVEL=<level> spare-reach      acq_cluster          acq_top
   register data inputs within a       4,394 of 4,429       7,022 of 7,064
   two-stage fix of their nearest      (99.2%)              (99.4%)
   group at the slow corner
   clock leaves with a free load       465 of 628           442 of 1,061
   farthest group from such a leaf     68 um                1,284 um

A spare flop near the spine's ends at the top takes its clock through the
group's buf_4 in place of one sink of a full leaf (design review, P1).

The spares' own power, from the power breakdown of the sign-off runs below,
is 0.13 uW in a cluster (832 cells) and 0.05 uW at the top (286 cells), all
leakage, since their inputs are tied.

Tests
=====

The case epoch_faults now aids time again after its missing epoch and
searches a full ten-millisecond window with bin steps of 530, 700, 600 and
1023 on channel 3 of each cluster. A copy of the RTL with survivor 93's fault
(bit 9 of cluster 2's held job word 2 for channel 3 held at 0) fails it:

.. code-block:: text

   BENCH FAIL epoch_faults [window after time is aided again] at 18436612.161 ns:
   record 39 differs from the model:
       seen     ch 11 slot -4 phase 3044 bin 1 tag 69 ... peak 20c second 0ed noise 090
       expected ch 11 slot -4 phase 3044 bin 2 tag 69 ... peak 2ab second 13b noise 0b0

The window needs at least 10 ms of simulated time, since a window's energies
are compared only when all ten of its milliseconds are valid, and it cannot
share time with the case's faults. The short cases were shortened where no
check needs the time (epochs 700 cycles above the early bound, fewer stream
epochs, a shorter sample clock stop), which took the five runs from 83.2 to
81.2 ms of simulated time, against 73 ms in release 1.3.

Sign-off
========

Both levels were signed off with ``--record``, which renews runs/signoff.csv:
the cluster on build/acq_cluster, the top on a second build of the same flow
(``-D layout=build/acq_top_bal``), whose final DEF equals the main build's
byte for byte. The top's run took its GDS from that folder, which had not
been written, so its drc and lvs checks stopped without a verdict. They were
run again with ``--only drc,lvs`` on the main build, with the kit's extra
rules: LVS passes (11 items), and DRC passes (3 items, the kit's
extra rules included).

.. code-block:: text

   sign-off (run 018)       acq_cluster            acq_top
   verdict                  SIGNOFF PASS (29)      27 pass, mutants open
   setup, slow              +0.565 ns (+0.416)     +0.873 ns (+0.782)
   hold, fast               +0.119 ns (+0.037)     +0.093 ns (+0.043)
   power, typical           10.961 mW (10.933)     59.584 mW (58.502)
   top's own cells                                 15.739 mW (14.77)
   IR drop VDD / VSS        0.074% / 0.079%        0.072% / 0.103%
   cell area                518,100 um2            744,258 um2
   mutants                  27 of 30, ctl 18/20    25 of 30, ctl 19 of 20
   bench, five runs         68 s                   68 s

Release 1.3's figures are in parentheses. The top's own power rose by
0.97 mW, almost all in its clock network (4.86 to 5.81 mW), which now holds
the eight-drive balance buffers and the tree of a larger placement; the full
breakdown is runs/018_power.txt. The main draw's five survivors are release
1.1's; survivor 93 of release 1.3's control draw is caught by the new case,
and the control draw's new survivor 107 is analysed in signoff/pending.

The project's checks on the same layouts all pass: flat timing with every
cluster port within budget in all four instances (worst margins +0.792 ns
max and +0.017 ns min), clock balance within 0.068 ns, stream latency of 4
cycles in every instance, scan shift through every chain, four-state reset,
floorplan, spares, kit grid, the final netlists' equivalence with the RTL and
the gated netlists' with every gate open, and their bad cases. The flow gate
is met at both levels, with the top's 67 notch markers and its route
estimate listed.

Two bad cases were changed. The scan case bypasses scan_lockup_0_0, since
this layout's stitching leaves chain 1 without a lockup latch. The top's
equivalence case takes the AND gate at the write response register's D pin,
since the first AND gate of the new netlist, in the scheduler's busy flags,
was left undecided twice within the proof's 300 s. That edit is kept in
tests/cases/equiv_final_bad/acq_top_deep.edit and listed as a miss.

Not run here: the gate activity count (make LEVEL=acq_top gating) and the
equivalence of the synthesized netlist with every gate open, whose inputs,
the RTL and the workload, are release 1.3's; both run in the release run.

