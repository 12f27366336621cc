# Feed points of the supplies under the bump pads

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the bump array
set bumps {}
set file [open $::env(BUMPS_CSV)]
gets $file header
while {[gets $file line] >= 0} {
    if {$line eq ""} continue
    lappend bumps [split $line ","]
}
close $file

# Write the feed points under the pads
# A pad contacts only its own rail's M9 straps, and each such strap is fed at points a step apart
# along the part that the pad covers, so that the analysis sees the pad's spread and not one point.
set pad $::env(PAD_SIZE)
set step $::env(SOURCE_STEP)
set m9 [$tech findLayer M9]
set points [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump name net_name x y
    set x0 [expr {$x - $pad / 2.0}]
    set x1 [expr {$x + $pad / 2.0}]
    set y0 [expr {$y - $pad / 2.0}]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$centre < $x0 || $centre > $x1} continue
            incr straps
            for {set along [expr {$y0 + $step / 2.0}]} {$along < $y0 + $pad} {set along [expr {$along + $step}]} {
                dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $along]
            }
        }
    }
    if {$straps == 0} {
        error "power grid: no $net_name strap on M9 under bump $name"
    }
}
set out [open $::env(POWER_SOURCES) w]
if {[info exists ::env(BUMP_PLACEMENT)]} {
    puts $out "# Feed points of the supplies under the bump pads in placement $::env(BUMP_PLACEMENT), written by flow/feed_variant.tcl"
} else {
    puts $out "# Feed points of the supplies under the bump pads, written by the floorplan stage (flow/power_grid.tcl)"
}
puts $out "# from the bump list and the M9 straps: $pad um pads, points $step um apart along each own-rail strap"
puts $out "\[power\]"
dict for {net_name list} $points {
    puts $out "sources.$net_name = \["
    foreach point $list {
        puts $out "    $point,"
    }
    puts $out "\]"
}
close $out
puts "power grid: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points under [llength $bumps] pads"
