# Hand-off views of tl1_slice

# Read the final design at one corner
# Each corner has a session of its own, because with several corners loaded the fast view takes
# the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)

# Write the timing model
set corner $::env(VIEW_CORNER)
write_timing_model -library_name tl1_slice_$corner -cell_name tl1_slice $::env(VIEW_LIB)
puts "views: timing model of the $corner corner written"

# Write the abstract once
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: abstract written"
}
