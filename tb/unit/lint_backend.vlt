`verilator_config
// Lint waivers of the match, seqcheck, image and events units
