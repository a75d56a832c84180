# Parser synthesis at the ASAP7 SS corner
yosys -import

set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set rtl_dir $::env(RTL_DIR)
set cell_libs [glob $lib_dir/*_RVT_SS.lib]

foreach lib $cell_libs {
    read_liberty -lib $lib
}

set units {parser message_control header_parser frame_stream payload_parser byte_aligner}
set files {}
foreach unit $units {
    lappend files $rtl_dir/$unit.sv
}
read_slang --top parser {*}$files
hierarchy -check -top parser

# Assertions are for simulation only.
chformal -remove
synth -flatten -top parser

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

# Delay-oriented mapping, then buffering and sizing of high fanout nets
set script $out_dir/abc.script
set handle [open $script w]
puts $handle "&get -n; &st; &dch; &nf; &st; &syn2; &if -g -K 6; &synch2; &nf"
puts $handle "&st; &syn2; &if -g -K 6; &synch2; &nf; &put"
puts $handle "buffer -c; topo; stime -c; upsize -c; dnsize -c"
close $handle
abc -D 1000 -script $script -constr $constr {*}$abc_libs {*}$dont_use
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets -ports
opt_clean -purge

autoname
tee -o $out_dir/parser.stat.txt stat {*}$abc_libs
write_verilog -noattr -noexpr $out_dir/parser.v
