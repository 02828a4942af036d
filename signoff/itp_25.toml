# ==============================================================================
# itp_25.toml
# Sign-off configuration of release 2.5, the clk reset one edge after the ports
# ==============================================================================

include = "signoff/itp_22.limits.toml"
name    = "itp-2.5"
design  = "design25.json"

# The power and IR drop run is the functional workload, which the bench runs
# at 1.000 ns. The BIST run is selected with -D power_mode=mbist
# -D power_workload=test=mbist,period_ns=1.000.
[vars]
power_mode     = "func"
power_workload = "test=workload,period_ns=1.000"

# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------

# The 2.5 RTL synthesized at the 1.000 ns constraints and the routed 2.5
# layout
[files]
synth = "build/r25/synth/itp.v"
def   = "build/r25/pnr/final.def"
gds   = "build/r25/pnr/final.gds"

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

# clk runs at 1.000 ns in func and mbist. Shift keeps 10 ns. Each mode
# reads the file that the layout flow reads in that mode, the 2.4
# constraints, which 2.5 keeps.
[[mode]]
name = "func"
sdc  = ["constraints/itp24_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/itp24_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/itp24_shift.sdc"]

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
model = ["build/r25/src/tb/models/itp_sram_fault_pkg.sv", "build/r25/src/tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/r25/src/tb/models/itp_sram_fault_pkg.sv", "build/r25/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/r25/src/tb/models/itp_sram_fault_pkg.sv", "build/r25/src/tb/models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, release through itp_reset_sync in the reset's own domain; the clk registers take the clk reset one register stage (u_unit_reset) after it"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the reset pins are timed inputs on clk"

# The port reset clears the control port's cfg_clk copy of it
[[crossing]]
scheme = "reset"
from   = ["u_port_reset_sync.stable_q"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion into the cfg_clk reset synchronizer u_clk_reset_cfg_sync, release through its two flops"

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
# Goals of the derivative
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.000

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# A gate left always enabled changes power, not function, so the testbench
# cannot see it. The LHT bank 2 gate of the routed netlist, with its enable
# tied high, must fail the project's gating bench on that netlist.
[[fault]]
name    = "open_macro_gate"
build   = "python3 checks/gating.py plant --netlist build/r25/pnr/final.v --out build/r25/planted.v --macro u_lht.u_bank2 --fault open && mv build/r25/planted.v build/r25/pnr/final.v"
command = "make r22-gating-netlist R22_GATING_NETLIST=build/r25/pnr/final.v R22_GATING_NETLIST_DIR=build/r25/gating/netlist-pnr-final"
says    = "more pulses than accessed cycles"
needs   = ["build/r25/pnr/final.v"]

# lu_req_ready taken from its register alone, as in 2.2, must fail the
# clk reset run of 2.5.
[[fault]]
patch = "tests/faults/ready_after_reset_25.patch"
fails = "bench:run/test=reset_clk,period_ns=1.000"

# The control port closed only through the synchronized clk reset state, as
# in 2.2, must fail the clk reset run.
[[fault]]
patch = "tests/faults/control_open_in_reset_25.patch"
fails = "bench:run/test=reset_clk,period_ns=1.000"

# ------------------------------------------------------------------------------
# Pins of the 2.0 slot
# ------------------------------------------------------------------------------

# A top level built for the 2.0 slot takes 2.5 unchanged, so every port,
# pin shape, the pin order on each edge and the outline equal the routed
# 2.0 layout. Everything inside the block is new.
[frozen]
start  = "build/r20/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.5 is a new layout of the 2.5 netlist on the pins of the 2.0 slot"
