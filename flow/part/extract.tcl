set corners {SS}
source [file join [file dirname [info script]] corners.tcl]

# ROUTED PARASITICS FOR THE ECO
# Extraction drops the router's patches from the wires in the session, and a router started after
# it saw the block as hundreds of thousands of violations, so the ECO reads this file instead.
read_db $out/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
