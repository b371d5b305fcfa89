# extraction of a saved database in a session of its own, for the ECO stage
# (flow/common/eco.tcl): extract_parasitics orders every wire again and drops
# the router's patches, so a session that extracts and then routes finds
# violations across the whole die (216,362 at a third of the top's detailed
# route in eco_2); the repair session reads this SPEF instead
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
