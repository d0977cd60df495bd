# Timing view of one corner, and the abstract LEF where VIEWS_LEF is set
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name mpi_engine $::env(VIEWS_LIBERTY)

if {[info exists ::env(VIEWS_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
