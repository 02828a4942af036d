# ==============================================================================
# itp_eco.toml
# Sign-off configuration of the release 1.1 ECO
# ==============================================================================

include = "signoff/itp.limits.toml"
name    = "itp-1.1"
design  = "eco/design.json"

# The power and IR drop run is the functional workload. The BIST run is
# selected with -D power_mode=mbist -D power_workload=test=mbist.
[vars]
power_mode     = "func"
power_workload = "test=workload"

# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------

# The resynthesized patched RTL, and the routed 1.0 database after the patch
[files]
synth = "build/eco/synth/itp.v"
def   = "build/eco/pnr/final.def"
gds   = "build/eco/pnr/final.gds"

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

# The start is the routed 1.0 database that make rebuilds. The patch routes
# on M2 to M7, and M8 and M9 carry only the supply grid. The cells excepted
# are the 1.0 gates that the patch leaves without loads and removes, as the
# patch script lists them (build/eco/patch/patch.txt, "removed" lines).
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "1.0 gates of the checkpoint-full flag, the fold select and the target and history selects that the patch replaces"
except = [
    "_30725_", "_30782_", "_30783_", "_30784_", "_30785_", "_30786_",
    "_30787_", "_30789_", "_30790_", "_30799_", "_30805_", "_30809_",
    "_30813_", "_30817_", "_30818_", "_30819_", "_30820_", "_30821_",
    "_30822_", "_30823_", "_30824_", "_30830_", "_30831_", "_30837_",
    "_30838_", "_30839_", "_30841_", "_30842_", "_30843_", "_30844_",
    "_30846_", "_30847_", "_30851_", "_35183_", "_39352_", "_39353_",
    "_39354_", "_39371_", "_39372_", "_39373_", "_39375_", "_39376_",
    "_39377_", "_39410_", "_39411_", "_39412_", "_39429_", "_39430_",
    "_39431_", "_39435_", "_39454_", "_39473_", "_39477_", "_39495_",
    "_39513_", "_39532_", "_39550_", "_39570_", "_39588_", "_39606_",
    "_39624_", "_39642_", "_39659_", "_39677_", "_39695_", "_39713_",
    "_39730_", "_39748_", "_39766_", "_39784_", "_39802_", "_39819_",
    "_39837_", "_39854_", "_39872_", "_39890_", "_39908_", "_39926_",
    "_39958_", "_39976_", "_39994_", "_39995_", "_39997_", "_39998_",
    "_40014_", "_40015_", "_40031_", "_40032_", "_40048_", "_40049_",
    "_40050_", "_40051_", "_40052_", "_40053_", "_40055_", "_40057_",
    "_40059_", "_40254_", "_40262_", "_40263_", "_40264_", "_40265_",
    "_40266_", "_40267_", "_40268_", "_40269_", "_40270_", "_40271_",
    "_40272_", "_40273_", "_40274_", "_40275_", "_40276_", "_40277_",
    "_40278_", "_40279_", "_40280_", "_40281_", "_40282_", "_40283_",
    "_40284_", "_40285_", "_40286_", "_40287_", "_40288_", "_40289_",
    "_40290_", "_40291_", "_40292_", "_40293_", "_40294_", "_40295_",
    "_40296_", "_40297_", "_40298_", "_40299_", "_40300_", "_40301_",
    "_40302_", "_40303_", "_40304_", "_40305_", "_40306_", "_40307_",
    "_41285_", "hold7291", "rebuffer1565", "rebuffer1566", "rebuffer1601",
    "rebuffer1602", "rebuffer2983", "rebuffer2992", "rebuffer3461",
    "rebuffer3467", "rebuffer3468", "rebuffer3469", "rebuffer3470",
    "rebuffer3471", "rebuffer3472", "rebuffer5092", "rebuffer5190",
    "rebuffer5191", "remap4826", "remap4827", "remap4835", "remap6856",
    "remap6857", "remap6858"
]

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# Bounds from the netlist patch, before any layout: it adds 212 cells,
# removes 168 and touches 768 nets. The layout may add up to two repair
# cells for each patch cell, since the patch lies on the select stage, moves
# no start cell, and may reroute up to three nets for each net touched.
[[goal]]
figure = "cells_added"
max    = 636

[[goal]]
figure = "cells_removed"
max    = 168

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2304

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The 1.0 fold on a full checkpoint file, planted in the patched RTL, must
# fail the directed cases of the checkpoints run.
[[fault]]
patch = "tests/faults/fold_on_full_file.patch"
fails = "bench:run/test=checkpoints"
