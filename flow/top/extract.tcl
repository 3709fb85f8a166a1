source [file dirname [info script]]/setup.tcl

# ROUTED PARASITICS FOR THE ECO
# Extraction drops the router's patches from the wires in the session, so the ECO reads this file
# and routes on the database as the router left it.
read_db $out/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
