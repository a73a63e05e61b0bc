-f rtl/files.f
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_fd_sc_hd__mux2_4.v
tb/models/sky130_fd_sc_hd__sdlclkp_4.v
model/touba_model_pkg.sv
tb/touba_stim_pkg.sv
tb/touba_demod_tb.sv
