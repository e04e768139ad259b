# ============================================================================
# acq_top.toml  sign-off of the acquisition engine top level
# ============================================================================

include = "signoff/acq_top.limits.toml"
design  = "designs/acq_top.json"

# The layout's build folder; -D layout=FOLDER judges a trial run
[vars]
layout = "build/acq_top"

[files]
synth = "$layout/synth/acq_top.v"
def   = "$layout/final/acq_top.def"
gds   = "$layout/final/acq_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acq_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/acq_top/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's own SRAM Liberty: the platform's copy of the 512x64 view gives
# A_DOUT a max_capacitance that no load meets

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The cluster's memories need their entries at this level too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "acq_cluster"
lef  = "build/acq_cluster/views/acq_cluster.lef"
gds  = "build/acq_cluster/views/acq_cluster.gds"
lib  = { slow = "build/acq_cluster/views/acq_cluster_slow.lib", typical = "build/acq_cluster/views/acq_cluster_typ.lib", fast = "build/acq_cluster/views/acq_cluster_fast.lib" }

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Port drivers, scan ports and the test modes
# ----------------------------------------------------------------------------

# Drivers and loads of every port, as the integrator's wiring
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan ports, on the tester's clock in every mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their functional delays in the test modes
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name     = ["smp_data", "smp_valid"]
modes    = ["shift", "capture"]
input_ns = [0.0, 27.0]

[[timing.port]]
name      = ["trk_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.75]
output_ns = [0.0, 2.75]
