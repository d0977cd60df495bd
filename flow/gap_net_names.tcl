# Renames the mouth buffers' nets of a finished database made before the gap script
# renamed them itself, and writes its netlist and extracted parasitics again. Placement
# and wires are untouched, so the GDS stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] gap.tcl]
set renamed [rename_gap_mouth_nets]
utl::info FLW 825 "$renamed mouth nets renamed."

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
