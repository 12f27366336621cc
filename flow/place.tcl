# Placement of tl1_slice

# Read the floorplan
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(FUNC_SDC)

# Free the scan enable
# With scan_en held low, repair would leave its net unbuffered and the shift paths unseen. The
# sign-off modes hold it at 0 and 1.
unset_case_analysis [get_ports scan_en]

# Wires and layers
# The platform gives M8 and M9 no resistance, which the power grid analysis of later stages needs.
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# Place once to find where the flops lie
set density $::env(PLACE_DENSITY)
global_placement -density $density
puts "place: first placement done"

# Stitch the scan chains by location
set reports $::env(STAGE_REPORTS)
source $::env(SCAN_STITCH_TCL)

# Place again with the chains, driven by timing
global_placement -timing_driven -density $density -keep_resize_below_overflow $::env(PLACE_KEEP_REPAIRS)
puts "place: timing-driven placement done"

# Move the cells that the IR rule keeps out of the north-west corner
set ::keep_out_mode move
source $::env(KEEP_OUT_TCL)

# Buffer the scan enable as a tree of its own
# The tree goes in after the timing-driven placement, which would otherwise pull its buffers away
# from their pins. The buffers that placement's repair put on the net are taken out first.
source $::env(SCAN_ENABLE_TREE_TCL)

# Repair slew, capacitance and fanout, and buffer the ports
estimate_parasitics -placement
buffer_ports
repair_design

# Place the spare cell groups for later metal-only changes
source $::env(SPARES_TCL)

# Legalize around the fixed spares
detailed_placement
check_placement -verbose
set ::keep_out_mode check
source $::env(KEEP_OUT_TCL)
estimate_parasitics -placement
puts "place: repaired and legalized"

# Check the scan enable tree where it was legalized
# Repair leaves the tree alone, so a net beyond its library limits here stops the stage.
lassign [scan_enable_margins] slew slew_ratio load_ratio
puts [format "scan enable tree: legalized, worst slew %.1f ps (%.0f%% of limit), worst load %.0f%% of limit" \
    $slew [expr {100 * $slew_ratio}] [expr {100 * $load_ratio}]]
if {$slew_ratio > 1.0 || $load_ratio > 1.0} {
    error "scan enable tree: a net is beyond its library limits after legalization"
}

# Report area and paths
with_output_to_variable area {
    report_design_area
}
set summary [open $reports/area.txt w]
puts $summary [string trim $area]
close $summary
puts "place: [string trim $area]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Report the paths from the tag macro's clock through compare and way select
set tag [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
report_checks -path_delay max -from $tag -group_path_count 20 -endpoint_path_count 1 -format end > $reports/tag_paths.txt
report_checks -path_delay max -from $tag -fields {slew cap fanout} -digits 1 >> $reports/tag_paths.txt

# Count the placed instances, with the spare cells apart
set counts [dict create cells 0 taps 0 macros 0 spares 0 slvt 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
    } elseif {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[string match *_SL [$master getName]]} {
            dict incr counts slvt
        }
    }
}
set summary [open $reports/counts.txt w]
dict for {kind count} $counts {
    puts $summary "$kind $count"
}
close $summary
puts [format "place: %d cells, %d taps, %d macros, %d spare cells, SLVT %.1f%% of cells" [dict get $counts cells] \
    [dict get $counts taps] [dict get $counts macros] [dict get $counts spares] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# Sum setup slack by path group, one for each clock
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end
}
set slack {}
foreach line [split $paths "\n"] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
        dict set slack $group [list "" 0.0]
    } elseif {[regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> value]} {
        lassign [dict get $slack $group] worst total
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
        if {$value < 0} {
            set total [expr {$total + $value}]
        }
        dict set slack $group [list $worst $total]
    }
}
set summary [open $reports/slack.txt w]
dict for {group figures} $slack {
    lassign $figures worst total
    puts $summary [format "%s wns %.1f tns %.1f" $group $worst $total]
    puts [format "place: setup of %s, WNS %.1f ps, TNS %.1f ps" $group $worst $total]
}
close $summary

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "place: written [file tail $::env(STAGE_ODB)] and [file tail $::env(STAGE_DEF)]"

# Draw the placement without the power grid in OpenROAD, which reads the DEF
set picture [file rootname $::env(STAGE_DEF)].png
set script [open $::env(STAGE_WORK)/picture.tcl w]
puts $script "read_lef $::env(TECH_LEF)"
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    puts $script "read_lef $lef"
}
puts $script "read_def $::env(STAGE_DEF)"
puts $script "save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture"
close $script
exec env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $::env(STAGE_WORK)/picture.tcl \
    > $::env(STAGE_WORK)/picture.log 2>@1
puts "place: picture in [file tail $picture]"
