# ------------------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the filled layout for the ECO
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that saves nothing but the SPEF.

source flow/common.tcl

read_kit_corners
load_stage 11_fill
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/11_fill.spef
