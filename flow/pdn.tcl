# Power grid of lassen_psr

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
source [file join [file dirname [info script]] supplies.tcl]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, M5, M6 and M8 straps on the stock 5.4 um pitch, and M9
# straps that are the block's supply pins over their full length. M7 carries
# signals only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 takes its supply from M5 through via stacks at their crossings, so M7
# only gets landings as wide as an M5 strap. A connect from M6 to M8 would
# put a via the length of the strap on M7, far over the deck's 640 nm limit
# on horizontal M7 width. pdngen drops the stacks wherever an M6 strap lies
# under M8, so M8 is offset by half a pitch.
# Default via arrays above M6 break the cut spacing rules, hence the pitches.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each SRAM's M4 supply pins run across the macro, and the M5 straps above
# them take them to the core grid.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_32x46} \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid sram -layers {M4 M5}
