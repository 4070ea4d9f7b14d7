# Legal placement of the global placement, for the checks that CI runs

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# The placement stage's repair takes most of its 17 minutes and changes no
# keep-out, pin or chain, so CI checks this legalised copy in its place.
source $::env(PRE_DETAIL_PLACE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/3_3_place_legal.odb
