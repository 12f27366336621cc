# Layout picture of the slice

# Read the views and the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Name a macro by its role in the RTL, with the highlight group of that role
proc macro_role {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_data_banks\.g_bank\[(\d+)\]\.u_(low|high)\.} $name -> bank half]} {
        return [list "bank $bank" $half 2]
    }
    if {[regexp {^u_data_banks\.g_bank\[(\d+)\]\.u_wide\.} $name -> bank]} {
        return [list "bank $bank" "256 bits" 2]
    }
    if {[regexp {^u_rmap\.g_macro\[(\d+)\]\.} $name -> index]} {
        return [list "reverse" "map $index" 0]
    }
    if {[string match "u_tag_probe.u_tag.*" $name]} {
        return [list "tag" "" 3]
    }
    if {[string match "u_miss_fifo.*" $name]} {
        return [list "miss" "FIFO" 4]
    }
    error "picture: no role for macro $name"
}

# Label each macro inside, or on its right where it is too narrow for the words
# add_label draws no background, so a label outside a macro is white on the dark core. Labels are
# sized in pixels, so the line step takes the picture's scale in um a pixel.
proc label_macros {font scale} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [macro_role [$inst getName]] first second group
        gui::highlight_inst [$inst getName] $group
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($micron)}]
        set right [expr {[$box xMax] / double($micron)}]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set step [expr {$font * 1.5 * $scale}]
        if {$right - $left < 12.0} {
            set x [expr {$right + 1.0}]
            set anchor "left center"
            set color white
        } else {
            set x [expr {($left + $right) / 2.0}]
            set anchor center
            set color black
        }
        set lines [lsearch -all -inline -not [list $first $second] {}]
        set y [expr {$middle + $step * ([llength $lines] - 1) / 2.0}]
        foreach line $lines {
            add_label -position [list $x $y] -anchor $anchor -color $color -size $font $line
            set y [expr {$y - $step}]
        }
        incr count
    }
    return $count
}

# Show the supply straps from M4 up, the macros and the pin markers at the die edge
# The signal nets stay on for their pin markers, with their wires and vias hidden.
proc draw {} {
    foreach layer {M1 M2 M3 V1 V2 V3} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach kind {{Fill cell} Welltap Endcap Antenna Other} {
        gui::set_display_controls "Instances/Physical/$kind" visible false
    }
    gui::set_display_controls "Shape Types/Routing/Segments" visible false
    gui::set_display_controls "Shape Types/Routing/Vias" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    # Frame the die with room for the pin markers
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set margin 6.0
    set area [list [expr {[$die xMin] / double($micron) - $margin}] [expr {[$die yMin] / double($micron) - $margin}] \
        [expr {[$die xMax] / double($micron) + $margin}] [expr {[$die yMax] / double($micron) + $margin}]]

    # Save the full picture, then the small one with smaller labels
    set span [expr {[lindex $area 2] - [lindex $area 0]}]
    set macros [label_macros 10 [expr {$span / $::env(PICTURE_WIDTH)}]]
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    puts "picture: [file tail $::env(PICTURE_PNG)], $::env(PICTURE_WIDTH) px, $macros macros labelled"
    gui::clear_labels
    label_macros 7 [expr {$span / $::env(PICTURE_SMALL_WIDTH)}]
    save_image -area $area -width $::env(PICTURE_SMALL_WIDTH) $::env(PICTURE_SMALL_PNG)
    puts "picture: [file tail $::env(PICTURE_SMALL_PNG)], $::env(PICTURE_SMALL_WIDTH) px"
}

# Draw in the GUI, which add_label and the display controls need, and come back on an error
gui::show draw false
puts "picture: from [file tail $::env(PICTURE_DEF)]"
