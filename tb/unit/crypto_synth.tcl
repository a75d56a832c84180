# Trial synthesis of crypto at the SS corner, run by crypto.mk as: yosys -c crypto_synth.tcl
yosys -import

set out $::env(OUT_DIR)
set cell_libs $::env(CELL_LIBS)
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

# The key window macro stays a black box with its own timing view
read_liberty -lib $::env(SRAM_LIB)
foreach lib $cell_libs {
    read_liberty -lib $lib
}

# read_slang elaborates at once, so the digit width goes in here rather than through chparam
read_slang -G GHASH_DIGIT_BITS=$::env(GHASH_DIGIT_BITS) --top crypto {*}$::env(RTL)
hierarchy -check -top crypto
synth -top crypto -flatten

# Mapping for delay, then buffering and sizing of the wide fanouts
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use

set handle [open $out/abc.constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set handle [open $out/speed.abc w]
puts $handle "strash; &get -n; &fraig -x; &put; scorr; dc2; strash"
puts $handle "&get -n; &dch -f; &nf {D}; &put"
puts $handle "buffer -c; topo; stime -c; upsize -c {D}; dnsize -c {D}"
close $handle

set abc_libs {}
foreach lib $cell_libs {
    lappend abc_libs -liberty $lib
}
abc -script $out/speed.abc -constr $out/abc.constr -D 850 {*}$abc_libs {*}$dont_use
opt_clean

tee -o $out/cells.txt stat {*}$abc_libs -liberty $::env(SEQ_LIB)
write_verilog -noattr $out/crypto.v
