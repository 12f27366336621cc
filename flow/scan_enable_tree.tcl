# Scan enable buffer tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sink_limit $::env(SCAN_ENABLE_SINKS)
set span_limit [expr {round($::env(SCAN_ENABLE_SPAN) * $dbu)}]

# Buffers of the tree, smallest first, and the children and span in um of a buffer above the leaves
# Each level above the leaves may span twice the side of the one below, up to the trunk span. The
# estimated wire costs 32 ohm/um, so a branch much longer than 50 um from its buffer misses the slew
# aim whatever the cell.
set tree_masters {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set branch_limit 6
set trunk_span [expr {round(100 * $dbu)}]

# Aim each net at half the library's slew limit and 60% of its driver's capacitance limit
# Later repair leaves the tree alone, so the margin has to cover routed wires and the fast corner.
set slew_share 0.5
set capacitance_share 0.6

foreach name $tree_masters {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "scan enable tree: no master $name"
    }
    foreach pattern $::env(LAYOUT_DONT_USE) {
        if {[string match $pattern $name]} {
            error "scan enable tree: $name is a dont-use cell ($pattern)"
        }
    }
}

# Find the port net
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan enable tree: no net on port scan_en"
}
set root_net [$port getNet]

# Collect the scan enable pins behind any buffers and inverters on the port net
# Earlier repair may have buffered the net, and those cells go. A pin behind an odd number of
# inverters would need the inverse, which no scan enable pin of this design takes.
set sinks {}
set stripped_cells {}
set stripped_nets {}
set front [list [list $root_net 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend stripped_cells $inst
                set inverted [expr {[string match INV* $master] ? !$parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stripped_nets [$output getNet]
                        lappend next [list [$output getNet] $inverted]
                    }
                }
                continue
            }
            if {[string match spare_* [$inst getName]]} continue
            if {[[$iterm getMTerm] getName] ne "SE" || ![regexp {^(SDFH|ICG)} $master]} {
                error "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] ($master) is on the scan enable net"
            }
            if {$parity} {
                error "scan enable tree: [$inst getName]/SE is behind an odd number of inverters"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend sinks [list $x $y $iterm [$inst getName]]
        }
    }
    set front $next
}

# Take out the old buffering, so that every pin hangs on the port net until the tree takes it
foreach sink $sinks {
    [lindex $sink 2] disconnect
}
foreach inst $stripped_cells {
    odb::dbInst_destroy $inst
}
foreach net $stripped_nets {
    odb::dbNet_destroy $net
}
puts "scan enable tree: [llength $sinks] scan enable pins, [llength $stripped_cells] earlier buffers removed"
if {[llength $sinks] == 0} {
    error "scan enable tree: no scan enable pins found"
}

# Split located items into groups of at most a count and within a span
# Each cut is at the median of the longer side, and it divides the items in proportion to the
# number of groups that each side will need, so that the groups come out nearly full.
proc split_groups {items limit span} {
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set count [llength $items]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1 && max($width, $height) <= $span || $count <= 1} {
        return [list $items]
    }
    set groups [expr {max($groups, 2)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -dictionary -index 3 $items]]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    set cut [expr {max(1, min($count - 1, $cut))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [split_groups [lrange $sorted $cut end] $limit $span]]
}

# Find the mean point of a group, moved out of the macros and their halos
set macro_boxes {}
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $::macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
            set moved 1
        }
        if {!$moved} break
    }
    set x [expr {max([$::core xMin], min($x, [$::core xMax]))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax]))}]
    return [list $x $y]
}

# Build one level: a buffer at the centre of each group, driving the group's pins
# Items are {x y iterm name}; the buffers come back as items for the level above.
set tree_cells {}
set tree_nets {}
proc build_level {groups level} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::tree_masters 0]]
    set parents {}
    set index 0
    foreach group $groups {
        set name scan_enable_l${level}_$index
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        lassign [group_centre $group] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm Y] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lappend ::tree_cells $inst
        lappend ::tree_nets $net
        lappend parents [list $x $y [$inst findITerm A] $name]
        incr index
    }
    return $parents
}

# Build the leaves, then levels above them until a single buffer remains
# Where the trunk span stops a level from merging any groups, buffers are paired instead.
set level 1
set items [build_level [split_groups $sinks $sink_limit $span_limit] $level]
set level_counts [list [llength $items]]
set span $span_limit
while {[llength $items] > 1} {
    incr level
    set span [expr {min(2 * $span, $trunk_span)}]
    set groups [split_groups $items $branch_limit $span]
    if {[llength $groups] == [llength $items]} {
        set groups [split_groups $items 2 [expr {[$core dx] + [$core dy]}]]
    }
    set items [build_level $groups $level]
    lappend level_counts [llength $items]
}

# Drive the top of the tree through a chain of buffers from the port
# The port lies on the edge, far from the top buffer in the middle of the core. The chain keeps
# each step within half the trunk span and starts beside the port.
set pin_box [$port getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [lindex $items 0] top_x top_y
set steps [expr {max(1, int(ceil(2.0 * (abs($top_x - $port_x) + abs($top_y - $port_y)) / $trunk_span)))}]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set item [lindex $items 0]
    lset item 0 [expr {$port_x + ($top_x - $port_x) * $step / $steps}]
    lset item 1 [expr {$port_y + ($top_y - $port_y) * $step / $steps}]
    incr level
    set items [build_level [list [list $item]] $level]
    lappend level_counts 1
}
[lindex $items 0 2] connect $root_net
puts "scan enable tree: [lindex $level_counts 0] leaves, $level levels, buffers a level [join $level_counts {, }]"

# Read a net's worst load slew and driver capacitance against their limits
proc net_margins {net} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]
    }
    set section ""
    set slew 0.0
    set slew_ratio 0.0
    set cap_ratio 0.0
    foreach line [split $report "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} continue
        if {[regexp {^\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((MET|VIOLATED)\)} $line -> limit value]} {
            if {$section eq "slew"} {
                set slew [expr {max($slew, $value)}]
                set slew_ratio [expr {max($slew_ratio, $value / $limit)}]
            } elseif {$section eq "capacitance"} {
                set cap_ratio [expr {max($cap_ratio, $value / $limit)}]
            }
        }
    }
    if {$slew == 0.0 || $cap_ratio == 0.0} {
        error "scan enable tree: no slew or capacitance check found on [$net getName]"
    }
    return [list $slew $slew_ratio $cap_ratio]
}

# Size each buffer from the leaves up, the smallest that meets both aims
# The first pass sees the levels above still at the smallest cell, so a second pass sizes again
# with their slews, and a last one only grows cells, which a level below can never undo.
estimate_parasitics -placement
set by_level [lsort -dictionary -index 0 [lmap inst $tree_cells {
    regexp {_l(\d+)_} [$inst getName] -> number
    list $number $inst
}]]
foreach pass {first second last} {
    foreach entry $by_level {
        set inst [lindex $entry 1]
        set net [[$inst findITerm Y] getNet]
        set start [expr {$pass eq "last" ? [lsearch $tree_masters [[$inst getMaster] getName]] : 0}]
        foreach name [lrange $tree_masters $start end] {
            if {[[$inst getMaster] getName] ne $name} {
                replace_cell [$inst getName] $name
            }
            lassign [net_margins $net] slew slew_ratio cap_ratio
            if {$slew_ratio <= $slew_share && $cap_ratio <= $capacitance_share} break
        }
    }
}

# Find the worst slew and load of the tree's nets, as {slew slew_ratio load_ratio}
proc scan_enable_margins {} {
    set worst {0.0 0.0 0.0}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match scan_enable_*_out [$net getName]]} continue
        foreach value [net_margins $net] index {0 1 2} {
            lset worst $index [expr {max([lindex $worst $index], $value)}]
        }
    }
    return $worst
}

# Check the whole tree once sized, since a larger cell loads the level above it
lassign [scan_enable_margins] worst_slew worst_slew_ratio worst_cap_ratio
set masters [dict create]
foreach inst $tree_cells {
    dict incr masters [[$inst getMaster] getName]
}
lassign [net_margins $root_net] port_slew
puts [format "scan enable tree: worst slew %.1f ps (%.0f%% of limit), worst load %.0f%% of limit, port net slew %.1f ps" \
    $worst_slew [expr {100 * $worst_slew_ratio}] [expr {100 * $worst_cap_ratio}] $port_slew]
puts "scan enable tree: cells [lsort -stride 2 -index 0 $masters]"
foreach inst $tree_cells {
    set net [[$inst findITerm Y] getNet]
    lassign [net_margins $net] slew slew_ratio cap_ratio
    if {$slew_ratio > $slew_share || $cap_ratio > $capacitance_share} {
        error [format "scan enable tree: %s misses its aim at %s, slew %.1f ps" [$net getName] [[$inst getMaster] getName] $slew]
    }
}

# Keep later repair off the tree
# Repair would otherwise buffer the leaves again in pieces. The margins above stand for it.
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
