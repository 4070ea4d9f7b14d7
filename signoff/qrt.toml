# Sign-off of qrt, closed flat on ASAP7

include = ["signoff/qrt.limits.toml", "signoff/qrt_bumps.toml"]
design = "design.json"

# 127,000 cells flat: every tool gets three times its usual time
patience = 3

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[files]
synth = "build/flow/base/results/asap7/qrt/base/1_2_yosys.v"
odb = "build/flow/base/results/asap7/qrt/base/6_final.odb"
gds = "build/flow/base/results/asap7/qrt/base/6_final.gds"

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

# The scan shift simulation must fail on a broken chain and on a flop whose
# scan enable is stuck low
[[fault]]
name = "scan_shift_broken_chain"
build = "make scan-shift-netlist && python3 tests/faults/scan_shift_broken_chain.py"
command = "make scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/base/results/asap7/qrt/base/6_final.odb"]

[[fault]]
name = "scan_shift_stuck_enable"
build = "make scan-shift-netlist && python3 tests/faults/scan_shift_stuck_enable.py"
command = "make scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/base/results/asap7/qrt/base/6_final.odb"]

# Each of the project's own target checks must fail on a database that misses it
[[fault]]
name = "metrics_utilization"
build = "openroad -exit -no_init tests/faults/metrics_utilization.tcl"
command = "make metrics-utilization"
says = "utilization FAIL"
needs = ["build/flow/base/results/asap7/qrt/base/2_floorplan.odb", "build/flow/base/results/asap7/qrt/base/6_final.odb"]

[[fault]]
name = "metrics_slvt"
build = "openroad -exit -no_init tests/faults/metrics_slvt.tcl"
command = "make metrics-slvt"
says = "slvt FAIL"
needs = ["build/flow/base/results/asap7/qrt/base/6_final.odb"]

[[fault]]
name = "metrics_hold"
build = "openroad -exit -no_init tests/faults/metrics_hold.tcl"
command = "make metrics-hold"
says = "hold_buffers FAIL"
needs = ["build/flow/base/results/asap7/qrt/base/6_final.odb"]

[[fault]]
name = "metrics_clock"
build = "openroad -exit -no_init tests/faults/metrics_clock.tcl"
command = "make metrics-clock"
says = "clock FAIL"
needs = ["build/flow/base/results/asap7/qrt/base/6_final.odb", "build/flow/base/results/asap7/qrt/base/6_final.spef"]
