rtl/qrt_pkg.sv
tb/macros/fakeram_256x128.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/qrt_sram_256x128.sv
rtl/qrt_clock_gate.sv
rtl/qrt_engine.sv
tb/unit/qrt_engine_tb.sv
