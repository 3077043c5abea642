rtl/icu_pkg.sv
rtl/icu_regs_pkg.sv
sim/models/ICGx2_ASAP7_75t_L.sv
sim/models/INVx2_ASAP7_75t_R.sv
sim/models/AO22x2_ASAP7_75t_R.sv
sim/models/fakeram_256x128.sv
sim/models/fakeram_256x64.sv
sim/models/fakeram7_64x28.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_64x28.sv
rtl/cdc_handshake.sv
rtl/reg_block.sv
rtl/step_ctrl.sv
rtl/bank_arbiter.sv
tests/unit/control/control_tb.sv
