# Keep named cells out of the corner where the supply drop is highest
#
# Release 1.2's IR hot points at the 1.1 GHz grade (run 25) lie in the north-west corner, at the miss
# FIFO macro, its clock leaves and the TLB's MMU link registers. The reverse map's one-hot set copy
# and its clock gate are new current that no path needs there, so after the timing-driven placement
# each of them that lies inside the box moves to the nearest point outside it, and legalization
# follows. KEEP_OUT_BOX is x0 y0 x1 y1 in um on the die, and KEEP_OUT_CELLS names instance patterns.
# With ::keep_out_mode set to check, as after legalization, a cell inside the box stops the stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(KEEP_OUT_BOX) x0 y0 x1 y1
# A moved cell lands 2 um clear of the box, so that legalization keeps it out
foreach name {x0 y0 x1 y1} {
    set $name [expr {round([set $name] * $dbu)}]
}
set clear [expr {2 * $dbu}]
set core [$block getCoreArea]
set kept 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern $::env(KEEP_OUT_CELLS) {
        if {[string match $pattern $name]} {
            set hit 1
            break
        }
    }
    if {!$hit} {
        continue
    }
    incr kept
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set width [$box dx]
    set height [$box dy]
    # The cell is inside when any part of it overlaps the box
    if {$left + $width <= $x0 || $left >= $x1 || $bottom + $height <= $y0 || $bottom >= $y1} {
        continue
    }
    # Move out across the nearest edge that leads into the core
    set choices {}
    if {$x1 + $clear + $width <= [$core xMax]} {
        lappend choices [list [expr {$x1 - $left}] [expr {$x1 + $clear}] $bottom]
    }
    if {$x0 - $clear - $width >= [$core xMin]} {
        lappend choices [list [expr {$left + $width - $x0}] [expr {$x0 - $clear - $width}] $bottom]
    }
    if {$y0 - $clear - $height >= [$core yMin]} {
        lappend choices [list [expr {$bottom + $height - $y0}] $left [expr {$y0 - $clear - $height}]]
    }
    if {$y1 + $clear + $height <= [$core yMax]} {
        lappend choices [list [expr {$y1 - $bottom}] $left [expr {$y1 + $clear}]]
    }
    if {![llength $choices]} {
        error "keep-out: no way out of the box for $name"
    }
    if {$::keep_out_mode eq "check"} {
        error [format "keep-out: %s lies inside the box at %.2f %.2f after legalization" $name \
            [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
    $inst setLocation $x $y
    lappend moved [format "%s %.2f %.2f -> %.2f %.2f" $name \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {!$kept} {
    error "keep-out: no instance matches $::env(KEEP_OUT_CELLS)"
}
if {$::keep_out_mode eq "check"} {
    puts "keep-out: $kept cells named, none inside the box after legalization"
    return
}
set report [open $::env(STAGE_REPORTS)/keep_out.txt w]
puts $report "keep-out box $::env(KEEP_OUT_BOX) um, $kept cells named, [llength $moved] moved"
foreach line $moved {
    puts $report $line
}
close $report
puts "keep-out: $kept cells named, [llength $moved] moved out of the box"
