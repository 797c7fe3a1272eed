`verilator_config
// Lint waivers for every revision

// The layout stitches the scan chains, so the RTL leaves scan_in unread.
lint_off -rule UNUSEDSIGNAL -file "*/intrados_tbs.sv" -match "*'scan_in'*"

// AHB-Lite: NONSEQ and SEQ are handled alike and BUSY like IDLE, so htrans[0] is unread.
lint_off -rule UNUSEDSIGNAL -file "*/tbs_ahb_regs.sv" -match "*'ahb_htrans'[0]*"

// ROWS documents the geometry; the RTL sizes everything from ADDR_BITS.
lint_off -rule UNUSEDPARAM -file "*/tbs_pkg.sv" -match "*'ROWS'*"
