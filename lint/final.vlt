`verilator_config
// Lint waivers for the final revision and the final with ECO 1

// ERROR and COUNTER_CTRL take only bits 1:0 of a written word.
lint_off -rule UNUSEDSIGNAL -file "*/tbs_ahb_regs.sv" -match "*'ahb_hwdata'[31:2]*"
