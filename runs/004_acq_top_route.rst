.. ===========================================================================
.. 004_acq_top_route.rst  top clock tree, routing, ECO and final stages
.. ===========================================================================

============================================
Run 004: acq_top routed on the cluster views
============================================

The top was taken through the clock tree, routing, ECO and final stages, first
on the placed cluster views and then on the routed ones. Each stage takes
seconds to a few minutes with 4 threads: tree 15 s, routing 1.5 to 3.6 min,
ECO 3.6 min, final 4 s.

Spine congestion
================

With the 16-row (60 um) spine, global routing stopped with overflow along the
spine west of the top region::

    [WARNING GRT-1285] 786 nets must cross the edge of the area from (1008.0, 0.0)
    to (1800.0, 2714.0) um, but at these settings the router counts 472 tracks across it
    violation type: Horizontal congestion ... capacity:20 usage:41

The port windows of u_cluster_0 and u_cluster_1 meet the top logic across the
spine, so about 330 wires run along it beside the relays and the sample input,
against about 245 tracks on Metal3 and Metal5. The spine was widened to 28 rows
(105.84 um), with its own routing adjustments of 0.1 on Metal3 and 0.05 on
Metal5. The region narrowed to keep 62% starting utilization, and the L stayed
at 6.692 mm2. The floorplan check now holds the spine to 100 to 110 um.

On the routed cluster views the overflow moved to the spine east of the
region, where the top's counters and the AXI read data had spread. The
placement blockage now starts 30 um beyond the region instead of 150 um, and
the rising AXI4-Lite pins are centred under the top region (123 pins in 187
free TopMetal1 slots, x 1052.7 to 1709.4 um), so their wires rise straight
into it. Global routing then passed.

Reset recovery
==============

The first routed run missed recovery on the synchronized core reset::

    -3.709   13.695     63  u_core_reset.stage2$_DFF_PN0_/Q -> u_channelizer.g_lane[3].u_lane.stage3_first$_DFF_PP0_/RESET_B

repair_design on global routes had split the reset net against crosstalk into
chains of one-fanout buffers (load_slew*), about 40 stages more than after the
tree, where the same path had +2.07 ns. The routing stage no longer runs
repair_design. Limits that routing breaks are left to the ECO stage.

Results
=======

The table gives the stage figures of the last run, timed by the flow at both
corners (ECO on extracted wires).

==========  =========  =========  =========  ========  ==============
Stage       WNS (ns)   TNS (ns)   hold (ns)  markers   cell area um2
==========  =========  =========  =========  ========  ==============
cts         0.518      0.000      0.104                711,060
route       -0.466     -0.466     0.091      67        713,420
eco         0.049      0.000      0.066      67        713,932
final       0.049      0.000      0.231      67        713,932
==========  =========  =========  =========  ========  ==============

The 67 router markers are the trk\_ pins on the notch's edges, each reported as
touching the outside of the L. Sign-off's own routing check passed the routed
DEF (6 of 6 items, 139 s). The scan enable tree reaches 7,078 pins with a
fanout of 8 at most, but in 53 levels of buffers.

The trees after balancing: SRAM clock pins 0.349 ns ahead of the core
registers' mean (asked 0.5), axi_clk 0.190 ns ahead of clk at the final stage
(balanced to 0.008 ns right after the tree, before the hold repair moved it).

Short sign-off
==============

``signoff run signoff/acq_top.toml --only slack,electrical,clocks`` on the
final layout::

    PASS  clocks       33 of 33 items passed
    FAIL  electrical   fail port_buffers: 94 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/slow_1p08V_125C: -0.50777 ns, g_sender[3] send_mask to job_data
                       hold/shift/fast_1p32V_m40C: -0.1976 ns, register_file.response_data to axi_slave.s_axi_rdata

The setup miss is on the far cluster's job sender, whose cells spread along the
spine towards u_cluster_3. The hold misses lie between clk and axi_clk, which
are separate tester clocks in shift and capture and are not balanced there.
These stand in signoff/pending. A whole sign-off was not run.
