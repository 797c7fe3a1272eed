rtl/tbs_pkg.sv
rtl/final/tbs_rev_pkg.sv
rtl/tbs_clock_gate.sv
rtl/tbs_sram_256x128.sv
rtl/tbs_sync.sv
rtl/tbs_reset_sync.sv
rtl/tbs_fill_in.sv
rtl/tbs_fill_queue.sv
rtl/tbs_fill_ctrl.sv
rtl/tbs_bank.sv
rtl/tbs_read_ctrl.sv
rtl/tbs_read_xbar.sv
rtl/tbs_token.sv
rtl/tbs_scoreboard.sv
rtl/tbs_ahb_regs.sv
rtl/tbs_cdc.sv
rtl/intrados_tbs.sv
