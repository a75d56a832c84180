`verilator_config
// Lint waivers of the match, seqcheck, image and events units

// Commit events no longer carry the copy bit. The port stays in the unit interface until the top
// stops driving it.
lint_off -rule UNUSEDSIGNAL -file "*rtl/events.sv" -match "*copy_bits*"
