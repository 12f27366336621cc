# Timing ECO on the routed design of tl1_slice

# Read the routed design at the slow and fast corners, in both modes
# The modes keep scan_en held, as sign-off holds it, so that the ECO works on the paths that
# sign-off times and nothing more.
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
read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func

# Wires and layers
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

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

# Count the buffers that repair has put in so far
proc count_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(hold|rebuffer|load_slew)} [$inst getName]]} {
            incr count
        }
    }
    return $count
}
set before [count_buffers]

# Give the cut layers the platform's via resistances in ohms
# Extraction takes resistance from the technology, which gives the vias none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Time the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_WORK)/eco.spef
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(STAGE_WORK)/eco.spef
}
report_slack "eco: extracted"

# Make room for the repair
# The rows were filled ahead of detailed routing. The fill goes, and the finishing stage fills
# the rows again.
remove_fillers

# Repair on extracted wires, route the changes and extract again
# The repair is the router's own command, kept with the tools. Its hold margin covers the
# difference between this extraction and sign-off's.
source $::env(ROUTED_REPAIR_TCL)
lassign [report_slack "eco: repaired"] setup setup_total hold hold_total

puts "eco: [expr {[count_buffers] - $before}] buffers added"

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "eco: written [file tail $::env(STAGE_ODB)] and [file tail $::env(STAGE_DEF)]"
