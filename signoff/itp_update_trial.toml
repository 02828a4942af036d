# ==============================================================================
# itp_update_trial.toml
# Measures the trial of the router's netlist update (runs record R10)
# ==============================================================================

# Not a release: the trial takes the routed 1.0 database to the resynthesized
# 1.1 netlist with the router's own update command, outside the 1.1 build.
# Only the frozen and equivalence checks are run on it, to count what the
# update changed against the same frozen table as release 1.1.
include = "signoff/itp.limits.toml"
name    = "itp-1.1-update-trial"
design  = "eco/design.json"

# The power and IR drop run is the functional workload. The BIST run is
# selected with -D power_mode=mbist -D power_workload=test=mbist.
[vars]
power_mode     = "func"
power_workload = "test=workload"

# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------

# The resynthesized patched RTL, and the routed 1.0 database after the update
[files]
synth = "build/eco/synth/itp.v"
def   = "build/update-trial/final.def"

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/itp_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/itp_mbist.sdc"]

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
model = ["build/eco/src/tb/models/itp_sram_fault_pkg.sv", "build/eco/src/tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/src/tb/models/itp_sram_fault_pkg.sv", "build/eco/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/tb/models/itp_sram_fault_pkg.sv", "build/eco/src/tb/models/fakeram7_128x64.v"]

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
from   = ["u_cfg_port.we_q", "u_cfg_port.addr_q", "u_cfg_port.wdata_q", "u_cfg_port.rdata_hold_q"]
reason = "held stable while the request or acknowledge that qualifies them is high"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]",
    "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]",
    "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
    "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
    "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
    "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
    "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
    "cfg_wdata[31]"
]
reason = "write data bits 31:3 are held by no register, since CONTROL has three fields and BIST_CONTROL one"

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

# The frozen table of release 1.1 without its except list, so that every
# start cell that the update removed or moved is counted.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
