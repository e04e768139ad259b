# ============================================================================
# acq_cluster.toml  sign-off of the hardened search cluster
# ============================================================================

include = "signoff/acq_cluster.limits.toml"
design  = "designs/acq_cluster.json"

# Time-outs stay doubled, as set when the gate-level power run took most of an
# hour, so that a loaded machine does not decide a verdict
patience = 2

[files]
synth = "build/acq_cluster/synth/acq_cluster.v"
def   = "build/acq_cluster/final/acq_cluster.def"
gds   = "build/acq_cluster/final/acq_cluster.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acq_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/acq_cluster/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's own SRAM Liberty: the platform's copy of the 512x64 view gives
# A_DOUT a max_capacitance that no load meets

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power comes from the first 5 ms of the workload's sustained stretch, in which
# every cluster runs its passes through the 30 ms time-mark window. The bench's
# own workload run keeps every check and the throughput figure.
[power]
workload = "+test=workload +power_ms=5"
from_ns  = "sustained_from_ns"
to_ns    = "sustained_to_ns"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["job_data[10]", "job_data[11]", "job_data[12]"]
reason = "bits 12 to 10 are reserved in both job words that the cluster receives (Topshell-ACQ interface specification, section 4.1)"

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# Of the 7.6 ns shared top-to-cluster path the cluster keeps 2.0 ns, and
# the minimum delays hold the registers near the pins on both sides. The
# minimums and the reset's share were moved once, to what flat timing found.
[[timing.port]]
name     = ["rst_n"]
input_ns = [0.1, 3.0]

[[timing.port]]
name     = ["scan_in*"]
input_ns = [-0.1, 5.6]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [-0.2, 5.6]

[[timing.port]]
name      = ["*"]
input_ns  = [0.1, 5.6]
output_ns = [0.0, 5.6]
driver    = "sg13g2_buf_4"
load_ff   = 10
