# Unit synthesis for the timing check, run as: yosys -c synth_backend.tcl
# Environment: UNIT (top module), UNIT_FILES (RTL files), LIB_DIR (unpacked SS Liberty), OUT_DIR
yosys -import

set unit $::env(UNIT)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs [glob $lib_dir/*_RVT_SS.lib]

# Macros stay black boxes with their own timing views
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -lib $macro_dir/$macro.lib
}
foreach lib $cell_libs {
    read_liberty -lib $lib
}

read_slang --top $unit {*}$::env(UNIT_FILES)
hierarchy -check -top $unit
# Carry chains as parallel-prefix (Kogge-Stone) trees instead of the default ripple form
synth -flatten -top $unit -run begin:fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $unit -run fine:

# Cell mapping, without the kit's weak and scan cells
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty $lib_dir/SEQ_RVT_SS.lib {*}$dont_use
set abc_libs {}
foreach lib $cell_libs {
    lappend abc_libs -liberty $lib
}
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle

# Delay-oriented mapping: SOP balancing between mapping rounds, then buffering and sizing
set script $out_dir/abc.script
set handle [open $script w]
puts $handle "&get -n; &st; &dch; &nf -D 700; &st; &syn2; &if -g -K 6; &synch2; &nf -D 700"
puts $handle "&st; &syn2; &if -g -K 6; &synch2; &nf -D 700; &put"
puts $handle "buffer -c; topo; stime -c; upsize -c; dnsize -c"
close $handle
abc -script $script -constr $constr {*}$abc_libs {*}$dont_use
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets -ports
opt_clean -purge

autoname
tee -o $out_dir/$unit.stat.txt stat {*}$abc_libs
write_verilog -noattr -noexpr $out_dir/$unit.v
