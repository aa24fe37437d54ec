# ----------------------------------------------------------------------------
# cmb_cache.toml
# Sign-off configuration of the cache top level
# ----------------------------------------------------------------------------

include = ["signoff/cmb_cache.limits.toml", "signoff/cmb_cache.bumps_$layout.toml"]
name    = "cmb_cache$suffix"
design  = "design.json"

# The compact top's shift session at SS ran past the 60-minute time-out
# while writing its path table, with other runs on the machine (TOC1);
# every tool gets three times as long
patience = 3

# Release 1.1's layouts by default; the compact arrangement of release 1.2
# with -D build=build/compact -D layout=compact -D suffix=-compact, recorded
# under a name of its own
[vars]
build  = "build"
layout = "rows"
suffix = ""

[files]
synth = "$build/cmb_cache/synth/cmb_cache.v"
def   = "$build/cmb_cache/final/cmb_cache.def"
gds   = "$build/cmb_cache/final/cmb_cache.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cmb_cache.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmb_cache.shift.sdc"]

# ----------------------------------------------------------------------------
# Shift-mode clocks
# ----------------------------------------------------------------------------

# In shift the scan clock reaches the host and fabric ports under names of
# their own, so that those ports count from their own trees, with the scan
# clock's period and bars
[[timing.clock]]
name           = "scan_host_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "scan_fab_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Shift-mode port budgets
# ----------------------------------------------------------------------------

# Shift drives the same trees from the scan clock, so the functional port
# budgets hold in it too. Scan data gets half the shift period each side.

[[timing.port]]
name      = ["host_*"]
modes     = ["shift"]
input_ns  = [0.060, 0.650]
output_ns = [-0.040, 0.650]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name   = "cmb_slice"
lef    = "$build/cmb_slice/abstract/cmb_slice.lef"
gds    = "$build/cmb_slice/final/cmb_slice.gds"
lib    = { slow = "$build/cmb_slice/abstract/cmb_slice_SS.lib", typical = "$build/cmb_slice/abstract/cmb_slice_TT.lib", fast = "$build/cmb_slice/abstract/cmb_slice_FF.lib" }
report = "$build/signoff-slice/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "cmb_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched after placement, through the slices' scan inputs, which nothing reads while scan_en is 0"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lock-up latches join chain segments of the host, core and fabric trees"

# ----------------------------------------------------------------------------
# Unused input bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "host_req_hdr[88]", "host_req_hdr[89]", "host_req_hdr[90]", "host_req_hdr[91]", "host_req_hdr[92]",
  "host_req_hdr[93]", "host_req_hdr[94]", "host_req_hdr[95]", "host_req_hdr[96]", "host_req_hdr[97]",
  "host_req_hdr[98]", "host_req_hdr[99]", "host_req_hdr[100]", "host_req_hdr[101]",
  "host_req_hdr[102]", "host_req_hdr[103]", "host_req_hdr[104]", "host_req_hdr[105]",
  "host_req_hdr[106]", "host_req_hdr[107]", "host_req_hdr[108]", "host_req_hdr[109]",
  "host_req_hdr[110]", "host_req_hdr[111]", "host_req_hdr[112]", "host_req_hdr[113]",
  "host_req_hdr[114]", "host_req_hdr[115]", "host_req_hdr[116]", "host_req_hdr[117]",
  "host_req_hdr[118]", "host_req_hdr[119]", "host_req_hdr[120]", "host_req_hdr[121]",
  "host_req_hdr[122]", "host_req_hdr[123]", "host_req_hdr[124]", "host_req_hdr[125]",
  "host_req_hdr[126]", "host_req_hdr[127]"
]
reason = "header bits 127 to 88 are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]"]
reason = "OKAY and EXOKAY both count as success and SLVERR and DECERR both as error, so only bit 1 is read"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY neither, so only bit 1 is read"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["host_rst_n", "core_rst_n", "fab_rst_n"]
reason = "each raw reset is asynchronous and every domain takes all three through two-flop cmb_sync stages"

[[crossing]]
scheme   = "synchroniser"
from     = ["*"]
to       = ["*sync.sync_stage[0]*"]
gated_by = ["*entry_line*", "*port_rst*", "*trst*"]
reason   = "Gray pointer bits and single-bit levels (reset sequencing, enable, idle, snapshot handshake), each into the first stage of a two-flop cmb_sync"

[[crossing]]
scheme = "qualified"
from   = ["*.u_fifo.g_entry*.entry_q*", "*.u_beats.g_entry*.entry_q*"]
reason = "FIFO words are read only at entries that the synchronised write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["*snapshot*"]
reason = "the counter copy is held while the acknowledge is high and taken only after the acknowledge has crossed"

[[crossing]]
scheme = "qualified"
from   = ["*win_base*", "*win_size*"]
reason = "the splitter copies window base and size only in the first core cycle of each rise of the synchronised enable, and the registers change only while CTRL.ENABLE is 0 and STATUS.IDLE is 1, so they are still from before the CTRL write whose enable is crossing"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Memory power as the specification takes it for IR analysis
macro_mw.fakeram_256x128  = 3.0
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x64   = 2.0
