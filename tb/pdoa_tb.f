rtl/pdoa_pkg.sv
rtl/pdoa_sync.sv
rtl/pdoa_reset_sync.sv
rtl/pdoa_clock_gate.sv
rtl/pdoa_sram.sv
rtl/pdoa_handshake.sv
rtl/pdoa_sine_rom.sv
rtl/pdoa_tracker.sv
rtl/pdoa_derotator.sv
rtl/pdoa_accumulator.sv
rtl/pdoa_search.sv
rtl/pdoa_cordic.sv
rtl/pdoa_angle.sv
rtl/pdoa_control.sv
rtl/pdoa_ahb.sv
rtl/pdoa.sv
tb/fakeram_256x64.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/pdoa_tb.sv
