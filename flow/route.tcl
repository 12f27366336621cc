# Routing of tl1_slice

# Read the clock trees at the slow and fast corners, in both modes
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func
unset_case_analysis [get_ports scan_en]
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(LAYOUT_DONT_USE)
set reports $::env(STAGE_REPORTS)

# Print setup and hold slack over both corners
proc report_slack {stage} {
    set figures {}
    foreach side {max min} word {setup hold} {
        with_output_to_variable worst {
            report_worst_slack -$side
        }
        with_output_to_variable total {
            report_tns -$side
        }
        lappend figures [lindex $worst end] [lindex $total end]
        puts "$stage: $word worst slack [lindex $worst end] ps, TNS [lindex $total end] ps"
    }
    return $figures
}

# Layers
# Signals and clocks stay on M2 to M7, so that M8 and M9 carry the power grid alone. Capacity is
# taken off a layer only where the congestion report of an earlier run asked for it.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
}

# Route globally
# Overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "route: global routing done, no overflow"

# Repair timing on the global routes
estimate_parasitics -global_routing
report_slack "route: global routes"
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
lassign [report_slack "route: global routes repaired"] setup setup_total hold hold_total
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

# Save the global routes
write_db $::env(GRT_ODB)
write_def [file rootname $::env(GRT_ODB)].def
puts "route: written [file tail $::env(GRT_ODB)]"

# Start detailed routing only on timing that is nearly met
set limit $::env(ROUTE_SLACK_LIMIT)
if {$setup < -$limit || $hold < -$limit} {
    error "route: slack of $setup ps in setup and $hold ps in hold is beyond -$limit ps, so detailed routing is not started"
}

# Fill the rows with decap cells
# They go in ahead of detailed routing, so that their M1 is routed around. Every decap spans an
# even number of sites, and plain fill closes the odd gaps.
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
puts "route: rows filled"

# Route in detail
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1
set markers 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match -nocase "*violation type*" $line]} {
        incr markers
    }
}
close $drc
puts "route: detailed routing done, $markers violations left"

# Save the routed design
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "route: written [file tail $::env(STAGE_ODB)] and [file tail $::env(STAGE_DEF)]"
