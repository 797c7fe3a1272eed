`verilator_config
// Lint waivers for the base revision only

// The base has no masked fills, so the mask and the masked flag are unread.
lint_off -rule UNUSEDSIGNAL -file "*/tbs_fill_in.sv" -match "*'fill_mask'*"
lint_off -rule UNUSEDSIGNAL -file "*/tbs_fill_queue.sv" -match "*'wr_mask*'*"
lint_off -rule UNUSEDSIGNAL -file "*/tbs_fill_ctrl.sv" -match "*'head_masked'*"
lint_off -rule UNUSEDSIGNAL -file "*/tbs_bank.sv" -match "*'wr_mask*'*"

// ERROR and COUNTER_CTRL take only bits 1:0 of a written word.
lint_off -rule UNUSEDSIGNAL -file "*/tbs_ahb_regs.sv" -match "*'ahb_hwdata'[31:2]*"
