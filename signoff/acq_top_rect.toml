# ============================================================================
# acq_top_rect.toml  sign-off of the rectangular derivative
# ============================================================================

include = "signoff/acq_top_rect.limits.toml"
design  = "designs/acq_top_rect.json"

# Time-outs stay doubled, as set when the gate-level power run took most of an
# hour, so that a loaded machine does not decide a verdict
patience = 2

# The layout's build folder; -D layout=FOLDER judges a trial run
[vars]
layout = "build/acq_top_rect"

[files]
synth = "$layout/synth/acq_top_rect.v"
def   = "$layout/final/acq_top_rect.def"
gds   = "$layout/final/acq_top_rect.gds"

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
lef  = "build/acq_top_rect/abstract/acq_cluster.lef"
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
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another, added by the scan stitching (sg13g2_dllrq_1 with RESET_B tied high)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits 1 and 0 are not decoded (Topshell-ACQ interface specification, section 2)"

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["u_sample_fifo.*"]
to     = ["scan_out*"]
reason = "scan chain 0 ends on a register of the sample FIFO, whichever the stitching by location puts last; in function mode a scan output has no defined value (Topshell-ACQ interface specification, section 1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.read_gray", "u_sample_fifo.write_gray", "u_sample_fifo.read_running", "u_sample_fifo.write_running"]
reason = "the sample FIFO's Gray-coded pointers and each side's running level, each bit into a two-stage synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.dropping"]
to     = ["u_sample_fifo.u_dropping.*"]
reason = "the sample FIFO's loss level on smp_clk, into a two-stage synchronizer on clk; each of its pulses lasts at least one smp_clk cycle, 7.8 clk cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.storage"]
reason = "FIFO words, read only behind the synchronized Gray write pointer, so a word is stable for at least two clk edges before it is read"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n", "smp_rst_n"]
to     = ["u_core_reset.*", "u_axi_reset.*", "u_sample_fifo.u_read_reset.*", "u_sample_fifo.u_write_reset.*", "u_sample_fifo.u_loss_reset.*", "u_sample_fifo.reset_released", "u_sample_fifo.reset_seen"]
gated_by = ["u_sample_fifo.arrival", "u_sample_fifo.written"]
reason = "rst_n and axi_rst_n each enter a two-stage synchronizer on their own clock that takes the assertion and the release alike, so the logic behind them enters and leaves reset at clock edges and every output that a port partner samples changes only at an edge; the sample FIFO's reset is asserted asynchronously on both sides, so that it acts while either clock is stopped, and released through a two-stage synchronizer in each; the FIFO's loss watch takes the level of that reset on smp_clk in reset_seen and reset_released, and passes it to dropping only with a sample arriving or just written, which is the enable of that stage (Topshell-ACQ interface specification, sections 3 and 6.1)"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_relay_*.reset_register"]
reason = "each cluster's reset register is cleared by the pin at once, so every cluster holds its outputs cleared from the moment rst_n falls, and loads the synchronized core reset, which is still low when the pin releases, so every cluster leaves reset on the same clk edge; no cluster output reaches a port within the four cycles before the top logic enters reset (Topshell-ACQ design specification, section 2.3)"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["*"]
reason = "in capture the tester pulses one clock port per cycle and test_mode bypasses the reset synchronizers (Topshell-ACQ specification, section 2.2), so no path between test clocks launches and captures in one cycle"
