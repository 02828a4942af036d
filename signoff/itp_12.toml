# ==============================================================================
# itp_12.toml
# Sign-off configuration of release 1.2, the 1.0 GHz grade of release 1.1
# ==============================================================================

include = "signoff/itp.limits.toml"
name    = "itp-1.2"
design  = "eco/design12.json"

# The power and IR drop run is the functional workload, which the bench runs
# at 1.000 ns. The BIST run is selected with -D power_mode=mbist
# -D power_workload=test=mbist,period_ns=1.000.
[vars]
power_mode     = "func"
power_workload = "test=workload,period_ns=1.000"

# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------

# The resynthesized 1.1 RTL, against which equivalence proves the ECO
# netlist, and the routed 1.1 database after the timing ECO
[files]
synth = "build/eco/synth/itp.v"
def   = "build/eco12/pnr/final.def"
gds   = "build/eco12/pnr/final.gds"

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

# clk runs at 1.000 ns in func and mbist. Shift keeps 10 ns.
[[mode]]
name = "func"
sdc  = ["constraints/itp12_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/itp12_mbist.sdc"]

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

# The start is the routed 1.1 database that make rebuilds. A timing ECO
# changes sizes and adds buffers only, and keeps the clock tree. Signals
# route on M2 to M7, and M8 and M9 carry only the supply grid. The cells
# excepted are the 79 start cells that the size pass made larger where they
# no longer fit their sites, so that the legalizer moved them to the
# nearest free sites with every other start cell locked. The list is the
# output of flow/moved_cells.py on the 1.1 and 1.2 DEF of run R10.
[frozen]
start  = "build/eco/pnr/final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "resized cells that no longer fit their sites and were legalized to the nearest free sites"
except = [
    "_29121_", "_29128_", "_29366_", "_29587_", "_29593_", "_29611_",
    "_29616_", "_29620_", "_29628_", "_29907_", "_29920_", "_30722_",
    "_31443_", "_31916_", "_32145_", "_32322_", "_33028_", "_33243_",
    "_33263_", "_38848_", "rebuffer1928", "rebuffer2188", "rebuffer2191",
    "rebuffer2299", "rebuffer2893", "rebuffer2973", "rebuffer5192",
    "remap6862", "u_chooser.head_index_q[2]$_DFFE_PP_",
    "u_lht.u_bank0.capture_q[0]$_DFF_P_",
    "u_lht.u_bank0.capture_q[10]$_DFF_P_",
    "u_lht.u_bank0.capture_q[11]$_DFF_P_",
    "u_lht.u_bank0.capture_q[12]$_DFF_P_",
    "u_lht.u_bank0.capture_q[15]$_DFF_P_",
    "u_lht.u_bank0.capture_q[1]$_DFF_P_",
    "u_lht.u_bank0.capture_q[25]$_DFF_P_",
    "u_lht.u_bank0.capture_q[29]$_DFF_P_",
    "u_lht.u_bank0.capture_q[2]$_DFF_P_",
    "u_lht.u_bank0.capture_q[30]$_DFF_P_",
    "u_lht.u_bank0.capture_q[5]$_DFF_P_",
    "u_lht.u_bank0.capture_q[7]$_DFF_P_",
    "u_lht.u_bank1.capture_q[0]$_DFF_P_",
    "u_lht.u_bank1.capture_q[10]$_DFF_P_",
    "u_lht.u_bank1.capture_q[11]$_DFF_P_",
    "u_lht.u_bank1.capture_q[12]$_DFF_P_",
    "u_lht.u_bank1.capture_q[14]$_DFF_P_",
    "u_lht.u_bank1.capture_q[15]$_DFF_P_",
    "u_lht.u_bank1.capture_q[1]$_DFF_P_",
    "u_lht.u_bank1.capture_q[20]$_DFF_P_",
    "u_lht.u_bank1.capture_q[22]$_DFF_P_",
    "u_lht.u_bank1.capture_q[24]$_DFF_P_",
    "u_lht.u_bank1.capture_q[25]$_DFF_P_",
    "u_lht.u_bank1.capture_q[28]$_DFF_P_",
    "u_lht.u_bank1.capture_q[29]$_DFF_P_",
    "u_lht.u_bank1.capture_q[2]$_DFF_P_",
    "u_lht.u_bank1.capture_q[30]$_DFF_P_",
    "u_lht.u_bank1.capture_q[4]$_DFF_P_",
    "u_lht.u_bank1.capture_q[5]$_DFF_P_",
    "u_lht.u_bank1.capture_q[6]$_DFF_P_",
    "u_lht.u_bank2.capture_q[0]$_DFF_P_",
    "u_lht.u_bank2.capture_q[15]$_DFF_P_",
    "u_lht.u_bank2.capture_q[20]$_DFF_P_",
    "u_lht.u_bank2.capture_q[26]$_DFF_P_",
    "u_lht.u_bank2.capture_q[5]$_DFF_P_",
    "u_lht.u_bank3.capture_q[10]$_DFF_P_",
    "u_lht.u_bank3.capture_q[11]$_DFF_P_",
    "u_lht.u_bank3.capture_q[12]$_DFF_P_",
    "u_lht.u_bank3.capture_q[14]$_DFF_P_",
    "u_lht.u_bank3.capture_q[19]$_DFF_P_",
    "u_lht.u_bank3.capture_q[1]$_DFF_P_",
    "u_lht.u_bank3.capture_q[22]$_DFF_P_",
    "u_lht.u_bank3.capture_q[25]$_DFF_P_",
    "u_lht.u_bank3.capture_q[27]$_DFF_P_",
    "u_lht.u_bank3.capture_q[31]$_DFF_P_",
    "u_lht.u_bank3.capture_q[8]$_DFF_P_", "u_lookup.l1_pc_q[17]$_DFF_P_",
    "u_lookup.l1_pc_q[5]$_DFF_P_", "u_lookup.l1_pc_q[8]$_DFF_P_",
    "u_ltc.lookup_data_q2[43]$_DFFE_PP_"
]

# ------------------------------------------------------------------------------
# Goals of the 1.0 GHz grade and the size of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.000

# Bounds from the failing endpoints of the routed 1.1 database at 1.000 ns,
# before any repair (run R10, section 2): 260 endpoints fail setup in func
# or mbist at SS, and none fails hold. The ECO may resize up to two cells
# for each failing endpoint and add one buffer for every two, removes no
# cell, moves at most one resized cell for every two failing endpoints, and
# may reroute the nets of the cells it sizes or adds, up to four nets each.
[[goal]]
figure = "cells_resized"
max    = 520

[[goal]]
figure = "cells_added"
max    = 130

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 130

[[goal]]
figure = "nets_rerouted"
max    = 2600

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The 1.0 fold on a full checkpoint file, planted in the 1.1 RTL, must fail
# the directed cases of the checkpoints run.
[[fault]]
patch = "tests/faults/fold_on_full_file.patch"
fails = "bench:run/test=checkpoints,period_ns=1.000"
