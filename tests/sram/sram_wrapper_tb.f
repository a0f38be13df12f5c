../../sim/kit_cells.sv
../../rtl/common/clock_gate.sv
../../rtl/macro_models/fakeram_256x128.v
../../rtl/macro_models/fakeregfile_128x64.v
../../rtl/sram/sram_sp_256x128.sv
../../rtl/sram/sram_tp_128x64.sv
sram_wrapper_tb.sv
