# Placement picture of PICTURE_ODB as PICTURE_PNG, drawn by KLayout from a DEF

read_db $::env(PICTURE_ODB)
set def [file rootname $::env(PICTURE_PNG)].def
write_def $def
set ::env(PICTURE_DEF) $def
set ::env(PICTURE_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r flow/picture.py > [file rootname $::env(PICTURE_PNG)].log 2>@1
file delete $def
puts "Picture: $::env(PICTURE_PNG)"
