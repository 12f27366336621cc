# Picture of the ECO's nets

# Read the ECO's layout in the GUI, offscreen
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highlight the nets of the patch in one colour and the router's other moves in another
set box {}
set file [open $::env(RE_ROUTED)]
foreach line [split [read $file] "\n"] {
    lassign $line name kind
    if {$name eq ""} {
        continue
    }
    select -type Net -name $name -highlight [expr {$kind eq "patch" ? 0 : 1}]
    foreach iterm [[$block findNet $name] getITerms] {
        set bounds [[$iterm getInst] getBBox]
        lappend box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
}
close $file

# Frame the nets with a margin and draw cells and highlights only
set margin [expr {5 * $dbu}]
set x0 [expr {max(0, [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]] - $margin) / double($dbu)}]
set y0 [expr {max(0, [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]] + $margin) / double($dbu)}]
save_image -area [list $x0 $y0 $x1 $y1] -width 700 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
puts [format "picture: ECO nets from %.1f %.1f to %.1f %.1f um in %s" $x0 $y0 $x1 $y1 [file tail $::env(PICTURE_PNG)]]
