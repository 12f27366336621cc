# Power grid of tl1_slice

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
# The rails sit on the row pitch, so their drop is set by the spacing of the M5 straps that tap them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.3

# Top straps
# M8 and M9 carry power only. VDD and VSS straps of the widest width interleave at the closest
# spacing that the deck allows beside a long edge, so each rail takes a third of each layer.
set width $::env(TOP_STRAP_WIDTH)
set spacing $::env(TOP_STRAP_SPACING)
set pair [expr {2 * ($width + $spacing)}]
set top_offset [expr {$width / 2 + $spacing / 2}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pair -offset $top_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pair -offset $top_offset -starts_with POWER

# Connect the layers
# The stock via arrays break the V5 to V8 spacing rules, hence the cut pitches. The stacks from M5
# to M8 keep few rows, so that their M6 landings stay under the 0.64 um width limit of M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the macros' M4 supply pins with M5 straps
# Over each macro the M5 straps stand closer than over the cells, so that every supply pin of a
# narrow macro is crossed several times along its length, and each strap gets its own stacks.
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells [list {*}$::env(MACROS)] -halo [list $halo $halo $halo $halo] \
    -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 -pitch $::env(MACRO_M5_PITCH) -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(STACK_ROWS)
pdngen

# Find the data array and the crossbar strip
# The region runs from the west edge of the data macros to the core's east edge, over the height
# of the two macro rows.
set array {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(DATA_MACRO)} continue
    set box [$inst getBBox]
    set edges [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
    if {$array eq ""} {
        set array $edges
    } else {
        set array [list [expr {min([lindex $array 0], [lindex $edges 0])}] [expr {min([lindex $array 1], [lindex $edges 1])}] \
            [expr {max([lindex $array 2], [lindex $edges 2])}] [expr {max([lindex $array 3], [lindex $edges 3])}]]
    }
}
if {$array eq ""} {
    error "power grid: no data macros found"
}
lset array 2 $core_x1
puts [format "power grid: data array and crossbar strip %.1f %.1f to %.1f %.1f um" {*}$array]

# Thin the stacks there
# Over the macros M6 is the only east-west signal layer, and each stack's M6 and M7 landings take
# its tracks, so stacks stand only on every second own-rail M8 strap over the array and the strip.
# The stack's vias go with the landing patches that the grid generator adds beside them.
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}
set removed 0
set kept 0
foreach net_name {VDD VSS} rail_offset [list 0 [expr {$width + $spacing}]] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] ? [via_bottom $box] ni {M5 M6 M7} : [[$box getTechLayer] getName] ni {M6 M7}} continue
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$x < [lindex $array 0] || $x > [lindex $array 2] || $y < [lindex $array 1] || $y > [lindex $array 3]} continue
            set strap [expr {round(($y - $core_y0 - $top_offset - $rail_offset) / $pair)}]
            if {$strap % 2 == 1} {
                odb::dbSBox_destroy $box
                incr removed
            } else {
                incr kept
            }
        }
    }
}
puts "power grid: $removed stack vias and landings removed over the array and strip, $kept kept"

# Check that each rail is in one piece
check_power_grid -net VDD
check_power_grid -net VSS

# Check the landings against the width rules
# M6 runs east-west and M7 north-south; no landing may be wider across its layer than 0.64 um.
set widest [dict create M6 0 M7 0]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            foreach shape [$box getViaBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer eq "M6"} {
                    dict set widest M6 [expr {max([dict get $widest M6], [$shape yMax] - [$shape yMin])}]
                } elseif {$layer eq "M7"} {
                    dict set widest M7 [expr {max([dict get $widest M7], [$shape xMax] - [$shape xMin])}]
                }
            }
        }
    }
}
dict for {layer dbu} $widest {
    set across [ord::dbu_to_microns $dbu]
    puts [format "power grid: widest %s landing %.3f um across the layer" $layer $across]
    if {$across > 0.64} {
        error "power grid: $layer landings of $across um break the 0.64 um width limit"
    }
}

# Feed points under the bump pads
source [file join [file dirname [info script]] feed_points.tcl]
