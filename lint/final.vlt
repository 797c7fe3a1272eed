`verilator_config
// Lint waivers for the final revision only (none)
