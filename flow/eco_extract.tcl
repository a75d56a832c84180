# Parasitics of a routed database for the ECO, in a session of its own
# OpenRCX reorders the wires of the database that it extracts, and a
# database written after that lost 13 M2 patches at flops in run 08 (sign-off's
# gds/wires), so the ECO never extracts its own database in memory.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
