# Sign-off of qrt revision B0, the timing ECO on the routed A0 database

include = ["signoff/qrt.limits.toml", "signoff/qrt_bumps.toml"]
design = "design.json"

# 127,000 cells flat: every tool gets three times its usual time
patience = 3

# Result folders of the A0 flow and of the B0 stage
[vars]
a0 = "build/flow/base/results/asap7/qrt/base"
b0 = "build/flow/b0/results/asap7/qrt/base"

# B0 constraints: the A0 modes with 10 ps of hold uncertainty and 140 ps of
# transition on data nets
[[mode]]
name = "func"
sdc = ["flow/constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/b0/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# The ECO changes no function, so the synthesised netlist is A0's.
[files]
synth = "$a0/1_2_yosys.v"
odb = "$b0/6_final.odb"
gds = "$b0/6_final.gds"

# Hold buffers, resized cells and the legalisation of both change the netlist
# and the placement, so only what the ECO never touches is kept. M8, M9 and
# the vias to them carry only the power grid.
[frozen]
start = "$a0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset port enters the two-flop synchroniser of its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; scan_en low gives the functional design"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage", "u_regs.acknowledge_toggle"]
to = ["u_reg_if.u_core_reset_sync.first_stage", "u_reg_if.u_acknowledge_sync.first_stage"]
reason = "the core reset and the acknowledge toggle enter clk_reg through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset_sync.second_stage", "u_reg_if.request_toggle"]
to = ["u_regs.u_reg_reset_sync.first_stage", "u_regs.u_request_sync.first_stage"]
reason = "the register-port reset and the request toggle enter clk_core through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.request_write", "u_reg_if.request_address", "u_reg_if.request_wdata"]
reason = "the request is held from before its toggle flips until it is acknowledged, and clk_core takes it one cycle after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data is held from before the acknowledge toggle flips until the next request, and clk_reg takes it after the synchronised toggle"

# Synthesis removes two bits of each engine notice hold as constants, so the
# comparison with the RTL has no netlist register to pair them with.
[[retimed]]
registers = ["g_engine[*].u_notice_hold.out_data[45]", "g_engine[*].u_notice_hold.out_data[46]"]
reason = "every engine notice sets node_free and map_clear, and these bits have no reset, so synthesis replaces these two bits of each notice hold with constants"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "no register holds more than eight bits, so reg_wdata[31:8] is ignored as the register map states"

[[allow]]
what = "unread_input"
names = ["feed_data[2]", "feed_data[3]", "feed_data[5]", "feed_data[6]", "feed_data[7]"]
reason = "feed word bits 7:5 and 3:2 are reserved and ignored, as the feed word format states"

# The four-state reset check must see an unknown control output when a reset is lost
[[fault]]
patch = "tests/faults/rank_valid_no_reset.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"

# The B0 change count must fail on a moved SRAM and on too many moved cells
[[fault]]
name = "b0_changes_frozen"
build = "openroad -exit -no_init tests/faults/b0_changes_frozen.tcl"
command = "make b0-changes"
says = "b0_changes FAIL"
needs = ["$a0/6_final.odb", "$b0/6_final.odb"]

# The cell-share checks, on the B0 database
[[fault]]
name = "b0_metrics_slvt"
build = "FAULT_ODB=build/flow/b0/results/asap7/qrt/base/6_final.odb openroad -exit -no_init tests/faults/metrics_slvt.tcl"
command = "make metrics-slvt METRICS_FINAL=build/flow/b0/results/asap7/qrt/base/6_final.odb"
says = "slvt FAIL"
needs = ["$b0/6_final.odb"]

[[fault]]
name = "b0_metrics_hold"
build = "FAULT_ODB=build/flow/b0/results/asap7/qrt/base/6_final.odb openroad -exit -no_init tests/faults/metrics_hold.tcl"
command = "make metrics-hold METRICS_FINAL=build/flow/b0/results/asap7/qrt/base/6_final.odb"
says = "hold_buffers FAIL"
needs = ["$b0/6_final.odb"]

