# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Name the cells of a group, small and at regular Vt
# The AND-OR cell makes a two-input mux with the inverter. Every input is tied low, which holds
# each cell in a steady state, so a group needs no tie-high cell. The flop is the design's scan
# flop, so that the flop count and a flop taken into use later match the others.
set spare_kinds {
    nand NAND2x1_ASAP7_75t_R
    nor  NOR2x1_ASAP7_75t_R
    inv  INVx1_ASAP7_75t_R
    buf  BUFx2_ASAP7_75t_R
    ao   AO22x1_ASAP7_75t_R
    xor  XOR2x1_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
    tie  TIELOx1_ASAP7_75t_R
}

# Look up the masters and the width of a group
set group_width 0
dict for {kind name} $spare_kinds {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    foreach pattern $::env(LAYOUT_DONT_USE) {
        if {[string match $pattern $name]} {
            error "spares: $name is a dont-use cell ($pattern)"
        }
    }
    dict set spare_masters $kind $master
    incr group_width [$master getWidth]
}

# Collect the rows and the fixed cells in them
# The rows stop a halo short of every macro, so a group in a row keeps out of the macros and their
# halos. The groups are fixed among the taps, so that later legalization leaves the grid as it is.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $group_width} {
        lappend rows [list [$box yMin] [$box dy] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Find the free spot of a row nearest to a point, as its left edge and squared distance
proc free_spot {row x y width} {
    lassign $row row_y height row_left row_right orient site
    set blocked {}
    if {[dict exists $::taken $row_y]} {
        set blocked [dict get $::taken $row_y]
    }
    set candidates [list [expr {$x - $width / 2}]]
    foreach span $blocked {
        lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    set best ""
    foreach left $candidates {
        set left [expr {max($row_left, min($left, $row_right - $width))}]
        set left [expr {$row_left + int(floor(($left - $row_left) / double($site))) * $site}]
        set free 1
        foreach span $blocked {
            if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set dx [expr {double($left) + $width / 2.0 - $x}]
        set dy [expr {double($row_y) + $height / 2.0 - $y}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $left $distance]
        }
    }
    return $best
}

# Lay a regular grid over the core, no coarser than the pitch
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set lines [expr {int(ceil([$core dy] / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
puts [format "spares: grid of %d by %d sites, %.2f by %.2f um apart" $columns $lines \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# Move each site to the nearest free row area and place a group there
set groups {}
set cells 0
set moved 0.0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
        set best ""
        foreach row $rows {
            set dy [expr {[lindex $row 0] + [lindex $row 1] / 2.0 - $y}]
            if {$best ne "" && $dy * $dy >= [lindex $best 2]} continue
            set spot [free_spot $row $x $y $group_width]
            if {$spot ne "" && ($best eq "" || [lindex $spot 1] < [lindex $best 2])} {
                set best [list $row [lindex $spot 0] [lindex $spot 1]]
            }
        }
        if {$best eq ""} {
            error "spares: no free row area for the site at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
        }
        lassign $best row left distance
        lassign $row row_y height row_left row_right orient
        set moved [expr {max($moved, sqrt($distance) / $dbu)}]

        # Create the cells side by side, and tie their inputs to the group's tie-low cell
        set index [llength $groups]
        set net [odb::dbNet_create $block "spare_${index}_low"]
        set position $left
        dict for {kind master} $spare_masters {
            set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
            $inst setOrient $orient
            $inst setLocation $position $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
                    $iterm connect $net
                }
            }

            # Keep the flop free to be seen by timing and the tree builder
            # A dont-touch flop stops clock tree synthesis, and its clock pin is tied off anyway.
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            incr position [$master getWidth]
            incr cells
        }

        # Hold the tie net as it is, so that later repair does not buffer its 17 pins
        $net setDoNotTouch 1
        dict lappend taken $row_y [list $left $position]
        lappend groups [list $left $row_y $position [expr {$row_y + $height}]]
    }
}
puts [format "spares: %d groups of %d cells, %d cells in all, sites moved up to %.1f um" [llength $groups] \
    [dict size $spare_masters] $cells $moved]

# Find the core point outside the macros farthest from a group, on a 1 um lattice
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set points_x [expr {int(ceil(double([$core dx]) / $dbu))}]
set points_y [expr {int(ceil(double([$core dy]) / $dbu))}]
set worst [list -1 0 0]
for {set j 0} {$j <= $points_y} {incr j} {
    set y [expr {[$core yMin] + double($j) * [$core dy] / $points_y}]
    for {set i 0} {$i <= $points_x} {incr i} {
        set x [expr {[$core xMin] + double($i) * [$core dx] / $points_x}]
        set inside 0
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        set nearest ""
        foreach box $groups {
            lassign $box x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            set distance [expr {$dx * $dx + $dy * $dy}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $x $y]
        }
    }
}
lassign $worst distance x y
set reach [expr {sqrt($distance) / $dbu}]
puts [format "spares: farthest core point from a group %.1f um, at %.1f %.1f um" $reach \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Write the groups
set report [open $reports/spares.txt w]
puts $report "group x y"
set index 0
foreach box $groups {
    puts $report [format "%d %.3f %.3f" $index [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
    incr index
}
puts $report [format "groups %d cells %d reach_um %.2f pitch_um %s" [llength $groups] $cells $reach $::env(SPARE_PITCH)]
close $report
