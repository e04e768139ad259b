# ============================================================================
# settings.tcl  acq_top flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set cluster_master   acq_cluster
set queue_master     RM_IHPSG13_1P_256x32_c2_bm_bist

# Repair keeps to buffers and sizes; no plain flop comes back for a scan flop
set dont_use         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp* sg13g2_dfrbpq* sg13g2_dlygate*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Places, pins and extents of the level's outline
source [file join [file dirname [info script]] [dict get {acq_top outline_l.tcl acq_top_rect outline_rect.tcl} $level]]

set relay_pattern    {u_relay_%d[./]*}
set job_queue_match  {*job*}
set peak_queue_match {*peak*}

# Margins from the die edge, in um (x in sites of 0.48, y in rows of 3.78)
set site_width       0.48
set row_height       3.78
set edge_margin_x    10.08
set edge_margin_y    7.56

# Keep-outs around blocks, in um
set cluster_halo     1.50
set sram_halo        10.08

# The two queues face each other across a band that holds their logic
set queue_band       90.72

# The top's own utilization at the start, and the rounding of the top region's width
set target_utilization 0.62
set region_step        4.80

# Relay regions beside each port window, sized for this utilization
set relay_utilization  0.40
set relay_depth        30.24

# Signal layers and pins
set min_route_layer  Metal2
set max_route_layer  TopMetal1
set pin_layer_h      Metal3
set pin_layer_v      Metal2
set pin_layer_rise   TopMetal1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44
set strap_tm1_width   2.20
set strap_tm1_pitch   75.60
set strap_tm1_offset  13.60
set strap_tm2_width   6.00
set strap_tm2_pitch   60.00
set strap_tm2_offset  20.00
set sram_m5_width     2.20
set sram_m5_pitch     11.20
set sram_m5_offset    5.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.70

# Longest wire that repair leaves unbuffered, in um, and the share of each
# pin's capacitance limit kept free for routing, in percent. An SRAM output
# estimated within its 64 fF after placement reached 68 fF once routed.
set max_wire_length   400
set cap_margin        20

# Setup slack aimed for on placement estimates. The top's worst paths lost
# 0.5 to 1.0 ns from placement to the extracted final layout, most of it on
# long nets of one-drive gates that only placement can shorten.
set place_setup_margin 1.0

set place_pad_left    1
set place_pad_right   1
set top_chains        4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves within the kit's fanout limit of 8, skew bounded so that none is spent
# on timing at the port registers
set cts_cluster_size  8
set cts_max_skew      0.15

# The queues' clock pins lead the registers around them, for read margin and input hold
set sram_clock_lead   0.5

# axi_clk and clk trees meet within this, by buffers at the earlier root
set balance_master    sg13g2_buf_2
set balance_buffers   12
set balance_tolerance 0.06

# Each cluster's registers within this of the top's registers at its ports.
# A balance buffer stands in the nearest rows, the spine's, up to 670 um from
# the far cluster's clk pin, where a two-drive one read 0.34 ns once extracted
# and left u_cluster_3 0.154 ns late in flat timing, so it has eight drives.
set cluster_balance_master    sg13g2_buf_8
set cluster_balance_buffers   8
set cluster_balance_tolerance 0.05

# The cluster's minimum input budget of its data inputs, and the margin kept
# over it at the fast corner by a delay cell at the pin
set cluster_hold_budget_ports {rst_n chan_* epoch_* job_* peak_ready}
set cluster_hold_budget       0.1
set cluster_hold_margin       0.16
set cluster_hold_master       sg13g2_dlygate4sd1_1

# Hold repair margin at both corners; the SRAM inputs need it
set hold_margin       0.1
set setup_margin      0.1

# Setup on global routes is repaired to the slack that the top is signed off
# at, since once routed only sizes and buffers can be changed, and those undid
# their own gains on the long paths of the result unit and the channelizer
set route_setup_margin 0.7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Diode beside every cluster input and every gate that a cluster drives
set diode_master      sg13g2_antennanp

# Share of each layer's tracks kept from the global router; Metal2 carries
# the cells' pin access, so it is kept emptiest. TopMetal1 keeps no share
# outside the clusters, since a share there sent the clusters' outputs round
# the spine.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}

# Over the clusters TopMetal1 is kept for the wires that must cross them. The
# scan outputs of u_cluster_2, whose pins face the die's lower edge, were
# otherwise routed along that edge and over the cluster, and loaded the pins
# with 395 fF against the cluster's 300 fF limit. A share of 0.6 left shorts
# at the AXI4-Lite pins that rise over u_cluster_2.
set cluster_adjustments {TopMetal1 0.3}

set antenna_margin    10

# ----------------------------------------------------------------------------
# ECO and final
# ----------------------------------------------------------------------------

# Rounds of repair on extracted wires, and the hold margin kept there
set eco_rounds        3
set eco_hold_margin   0.05

# The rounds extract at nominal wire capacitance, which reads one-drive gates
# on long wires up to 0.55 ns faster than the slow corner's 12% more, so that
# 12% is put on the wires near the target. Setup is repaired to within 0.1 ns
# of the 0.782 ns that sign-off gave the top of release 1.3.
set eco_wire_share    0.012
set eco_setup_margin  0.7

# Fill cells only: the kit's decap cells break Metal1 spacing beside routed pins
set fill_masters      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
