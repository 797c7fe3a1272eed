`verilator_config
// Lint waivers for the final with ECO 2

// ERROR, with its bit 2 for writes to read-only registers, and COUNTER_CTRL take only bits 2:0 of a written word.
lint_off -rule UNUSEDSIGNAL -file "*/tbs_ahb_regs.sv" -match "*'ahb_hwdata'[31:3]*"
