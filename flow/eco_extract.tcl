# Extraction of the routed database for the timing ECO, in a session of its own

# Extraction orders every wire again (odb's orderWires), and the new encoding
# does not keep the drawn geometry: on run r12's routed database the wire
# entries fell from 7,103,891 to 1,325,510 (OpenROAD issue 11471 reports DRC
# faults from the same cause). This session therefore writes only the SPEF and
# no database, and the repair reads the SPEF onto the routed database as drawn.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
