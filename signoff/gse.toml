# ============================================================================
# gse.toml : sign-off configuration of the gse block
# ============================================================================

include = ["signoff/gse.limits.toml", "signoff/gse_bumps.toml"]
design  = "design.json"
patience = 3

related_clocks = [["clk_core", "clk_cfg"]]

[vars]
layout  = "build/flow/final"
netlist = "build/syn/gse.v"

[files]
synth = "$netlist"
def   = "$layout/gse.def"
gds   = "$layout/gse.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The Liberty views are run-time copies without power groups, so that each
# macro counts at the power of the specification alone.

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
lib   = { slow = "build/kit/fakeram7_64x256.lib", typical = "build/kit/fakeram7_64x256.lib", fast = "build/kit/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib   = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib   = { slow = "build/kit/fakeram_256x64.lib", typical = "build/kit/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64.lib" }

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------

# The scan ports carry nothing while scan_en is low. They keep the host
# ports' budget so that every port and register stays timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset pins, each taken into its own clock domain by a two-stage synchronizer; shift mode leaves scan_en free, so the synchronizers' data inputs are timed there too"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# Standard-cell power of the workload run, SRAMs aside. The bound of the
# specification (section 13) is on the hand-off layout, so the frozen
# layout's figure is recorded beside it without one.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the slave answers every access with OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "protection bits and the byte offset within a 32-bit register are ignored, as the interface specification states"
