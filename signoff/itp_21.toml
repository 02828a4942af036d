# ==============================================================================
# itp_21.toml
# Sign-off configuration of release 2.1, spare-cell change of 2.0
# ==============================================================================

include = "signoff/itp_20.limits.toml"
name    = "itp-2.1"
design  = "design21.json"

# The power and IR drop run is the functional workload, which the bench runs
# at 1.000 ns. The BIST run is selected with -D power_mode=mbist
# -D power_workload=test=mbist,period_ns=1.000.
[vars]
power_mode     = "func"
power_workload = "test=workload,period_ns=1.000"

# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------

# The 2.1 RTL synthesized at the 1.000 ns constraints, against which
# equivalence proves the routed netlist, and the routed 2.0 layout with the
# spare cells of the change wired
[files]
synth = "build/r21/synth/itp.v"
def   = "build/r21/pnr/final.def"
gds   = "build/r21/pnr/final.gds"

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

# clk runs at 1.000 ns in func and mbist. Shift keeps 10 ns.
[[mode]]
name = "func"
sdc  = ["constraints/itp21_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/itp21_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/itp_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beside the specification's
# ------------------------------------------------------------------------------

# Scan, test and BIST pins at the west edge take the south edge figure
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "mbist_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clock and reset pins are bounded by the clock and by set_max_delay
[[timing.port]]
name      = "clk"
modes     = ["func", "mbist"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
modes     = ["func", "mbist"]
driver    = "BUFx4_ASAP7_75t_R"

# The tester drives and samples every pin on clk with 2 ns outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["build/r21/src/tb/models/itp_sram_fault_pkg.sv", "build/r21/src/tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/r21/src/tb/models/itp_sram_fault_pkg.sv", "build/r21/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/r21/src/tb/models/itp_sram_fault_pkg.sv", "build/r21/src/tb/models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, release through itp_reset_sync in the reset's own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the reset pins are timed inputs on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.req_q", "u_cfg_port.ack_q", "u_cfg_port.clk_in_reset_q"]
reason = "control port request, acknowledge and clk reset state through itp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.we_q", "u_cfg_port.addr_q", "u_cfg_port.wdata_q", "u_cfg_port.rdata_hold_q", "spare_2_SDFHx1"]
reason = "held stable while the request or acknowledge that qualifies them is high; spare_2_SDFHx1 holds write data bit 3"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]",
    "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]",
    "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
    "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
    "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
    "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
    "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
    "cfg_wdata[31]"
]
reason = "write data bits 31:4 are held by no register, since CONTROL has four fields and BIST_CONTROL one"

[[allow]]
what   = "unread_input"
names  = ["lu_req_pc[0]", "lu_req_pc[1]", "rt_pc[0]", "rt_pc[1]", "redir_target[0]", "redir_target[1]"]
reason = "bits 1:0 of a PC or target take part in no hash, index or tag"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "$power_mode"
workload = "$power_workload"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start is the routed 2.0 database that make rebuilds. Only metal and
# via masks may differ: cells, fill, pins and the supply layers above M7
# stay. The two spare flops of the change join clock leaves of the tree.
[frozen]
start  = "build/r20/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "spare_2_SDFHx1 (write data bit 3) joins clknet_leaf_0__10172_ and spare_9_SDFHx1 (CONTROL bit 3) joins clknet_leaf_96_clk"
except = ["spare_2_SDFHx1", "spare_9_SDFHx1"]

# ------------------------------------------------------------------------------
# Goals of the derivative
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.000

# Bounds from the spare map, before any layout: no cell is added, removed,
# resized or moved, and the map touches 30 nets. The router may reroute up
# to two neighbours of each touched net as well.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 90

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The 2.0 response, with bit 3 of CONTROL ignored, planted in the 2.1 RTL,
# must fail the directed global-only cases of the registers run.
[[fault]]
patch = "tests/faults/global_only_ignored.patch"
fails = "bench:run/test=registers,period_ns=1.000"
