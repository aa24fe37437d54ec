# ----------------------------------------------------------------------------
# cmb_slice.toml
# Sign-off configuration of the hardened cache slice
# ----------------------------------------------------------------------------

include = "signoff/cmb_slice.limits.toml"
name    = "cmb_slice$suffix"
design  = "designs/cmb_slice.json"

# Release 1.1's layout by default; the compact arrangement of release 1.2
# with -D build=build/compact -D suffix=-compact, recorded under a name of
# its own
[vars]
build  = "build"
suffix = ""

[files]
synth = "$build/cmb_slice/synth/cmb_slice.v"
def   = "$build/cmb_slice/final/cmb_slice.def"
gds   = "$build/cmb_slice/final/cmb_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cmb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmb_slice.shift.sdc"]

# In shift the fabric port's copy of the scan clock carries the lag of the
# top's fabric tree behind its core tree, with the scan clock's own bars
[[timing.clock]]
name           = "scan_fab_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays outside the slice, from its mean clock arrival. Shift drives the same
# trees from the scan clock, so the figures hold in both modes.

[[timing.port]]
name     = ["mem0_rdata", "mem1_rdata"]
input_ns = [0.090, 0.250]

[[timing.port]]
name      = ["mem0_*", "mem1_*"]
output_ns = [-0.025, 0.175]

[[timing.port]]
name      = ["fab_rst", "sp_ar_*", "sp_fill_*"]
input_ns  = [0.020, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["core_rst", "sp_*", "scan_in", "scan_out"]
input_ns  = [0.020, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Memories seen by the testbench
# ----------------------------------------------------------------------------

# The slice is tested where it stands in the top, next to its data macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched after placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lock-up latches join chain segments of the core and fabric trees"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_mreq.u_fifo.wr_gray*", "u_mreq.u_fifo.rd_gray*", "u_fill.u_done_fifo.wr_gray*", "u_fill.u_done_fifo.rd_gray*"]
to       = ["*.u_sync.sync_stage[0]*"]
gated_by = ["core_rst_q", "fab_rst_q"]
reason   = "Gray pointers of the miss request and completed-fill queues, each bit through a two-flop cmb_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_mreq.u_fifo.g_entry*.entry_q*", "u_fill.u_done_fifo.g_entry*.entry_q*"]
reason = "FIFO words are read only at entries that the synchronised write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["u_fill.g_entry*"]
reason = "the fill buffer is read only for entry numbers that have crossed through the completed-fill queue"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
