# Final stage of tl1_slice

# Read the routed design at the slow and fast corners, in both modes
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
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(CLOCK_REPORT_TCL)
set reports $::env(STAGE_REPORTS)

# Fill any gap that is left, and join the fill to the supplies
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
puts "finish: rows filled"

# Save the final database, its DEF and the routed netlist
# They are written before extraction, which drops the router's metal patches.
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] $::env(STAGE_NETLIST)
write_sdc $::env(STAGE_SDC)
puts "finish: written [file tail $::env(STAGE_ODB)], [file tail $::env(STAGE_DEF)], [file tail $::env(STAGE_NETLIST)] and [file tail $::env(STAGE_SDC)]"

# Give the cut layers the platform's via resistances in ohms
# Extraction takes resistance from the technology, which gives the vias none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the wires and time them at each corner
# ASAP7 has one set of extraction rules, so every scene reads the same file. Each reads it on its
# own, or the fast corner keeps the slow corner's wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_SPEF)
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(STAGE_SPEF)
}
puts "finish: wires extracted"

# Report the clock trees
set summary [write_clock_report $reports/clock_tree.txt {core_clk l2_clk} {slow fast}]
dict for {clock scenes} $summary {
    dict for {scene figures} $scenes {
        lassign $figures mean skew port
        puts [format "finish: %s at %s, insertion %.1f ps, skew %.1f ps, port registers within %.1f ps" \
            $clock $scene $mean $skew [expr {abs($port)}]]
    }
}

# Report timing, limits and area
set figures {}
foreach side {max min} word {setup hold} {
    with_output_to_variable worst {
        report_worst_slack -$side
    }
    with_output_to_variable total {
        report_tns -$side
    }
    dict set figures $word [list [lindex $worst end] [lindex $total end]]
    puts "finish: $word worst slack [lindex $worst end] ps, TNS [lindex $total end] ps"
}
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/setup_paths_$name.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/hold_paths_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
with_output_to_variable area {
    report_design_area
}
puts "finish: [string trim $area]"

# Count the instances
set counts [dict create cells 0 taps 0 fill 0 macros 0 slvt 0]
set fill_pattern [join [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] |]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[regexp "^($fill_pattern)\$" [$master getName]]} {
        dict incr counts fill
    } else {
        dict incr counts cells
        if {[string match *_SL [$master getName]]} {
            dict incr counts slvt
        }
    }
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
puts [format "finish: %d cells, %d taps, %d fill cells, %d macros, SLVT %.1f%% of cells" [dict get $counts cells] \
    [dict get $counts taps] [dict get $counts fill] [dict get $counts macros] $slvt_share]

# Write the figures of the run
set out [open $reports/summary.txt w]
lassign [dict get $figures setup] setup setup_total
lassign [dict get $figures hold] hold hold_total
puts $out "setup_wns_ps $setup"
puts $out "setup_tns_ps $setup_total"
puts $out "hold_wns_ps $hold"
puts $out "hold_tns_ps $hold_total"
puts $out "area [string trim $area]"
dict for {kind count} $counts {
    puts $out "${kind} $count"
}
puts $out [format "slvt_pct %.1f" $slvt_share]
dict for {clock scenes} $summary {
    dict for {scene values} $scenes {
        lassign $values mean skew port
        puts $out [format "%s_%s insertion_ps %.1f skew_ps %.1f port_offset_ps %.1f" $clock $scene $mean $skew $port]
    }
}
close $out

# Draw the layout without the power grid in OpenROAD, which reads the DEF
set script [open $::env(STAGE_WORK)/final_picture.tcl w]
puts $script "read_lef $::env(TECH_LEF)"
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    puts $script "read_lef $lef"
}
puts $script "read_def $::env(STAGE_DEF)"
puts $script "save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_PICTURE)"
close $script
exec env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $::env(STAGE_WORK)/final_picture.tcl \
    > $::env(STAGE_WORK)/final_picture.log 2>@1
puts "finish: picture in [file tail $::env(STAGE_PICTURE)]"
