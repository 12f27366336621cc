# Clock trees of tl1_slice

# Read the placement at the slow and fast corners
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
read_db $::env(PLACE_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(CLOCK_REPORT_TCL)

# Free the scan enable, as in placement
unset_case_analysis [get_ports scan_en]

# Wires and layers
# The platform estimates clock wires at the mean of all layers. The tree runs on M5, whose
# resistance is less than half of that.
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# Left on, the SRAMs would get a macro tree of their own that is clocked well before the flops.
# They are hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set clock_nets {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
        lappend clock_nets [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    }

    # Take the write clock of a two-port macro along, which its view does not mark
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            lappend sram_pins [list $iterm [$iterm getNet]]
        }
    }
}
foreach entry $sram_pins {
    [lindex $entry 0] disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock nets"

# Build the trees
# Small sink clusters keep each leaf buffer near its own registers, so that leaves do not pile up
# in large cells beside the macro clusters, where the supply drop is highest.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW) \
    -sink_clustering_size $::env(CLOCK_LEAF_SINKS) -sink_clustering_max_diameter $::env(CLOCK_LEAF_SPAN)
puts "cts: trees built"

# Find the cells of a tree that drive register clock pins, the spare cells left out
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set child [$output getNet]
                    lappend next $child
                    foreach load [$child getITerms] {
                        if {[string match spare_* [[$load getInst] getName]]} continue
                        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
                            lappend leaves $inst
                            break
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $leaves]
}

# Hang each SRAM on a leaf of the register tree
# Each SRAM gets a cell of its own beside the nearest leaf of its old net: the same cell, driven
# from the same net. The SRAM then sees the leaves' arrival, and its 25 fF load stays off them.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $sram_pins {
    lassign $entry iterm root
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf [tree_leaves $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $leaf]
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf of [$root getName] for [$inst getName]"
    }
    set leaf [lindex $nearest 1]

    # Take the level above the leaf for the SRAMs that are clocked early
    # Their inputs come straight from registers beside them and must be held 50 ps past the edge,
    # which took about three hold buffers a bit at the leaf's arrival. Their reads start the tag
    # and reverse-map paths, which gain the same time.
    if {[[$inst getMaster] getName] in $::env(EARLY_SRAMS)} {
        set parent [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$parent ne "NULL" && [regexp {^(BUF|INV)} [[[$parent getInst] getMaster] getName]]} {
            set leaf [$parent getInst]
        }
    }

    # Share one cell between the pins of a macro
    set key [$inst getName]
    if {[info exists sram_net($key)]} {
        $iterm connect $sram_net($key)
        continue
    }
    set cell [odb::dbInst_create $block [$leaf getMaster] "sram_clock_leaf_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    foreach pin [$leaf getITerms] {
        if {[$pin isInputSignal]} {
            [$cell findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        } elseif {[$pin isOutputSignal]} {
            [$cell findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    $iterm connect $net
    set sram_net($key) $net

    # Put the cell outside the keep-out, on the side of the pin
    set box [$inst getBBox]
    set offset [expr {round(3.0 * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
    puts "cts: [$inst getName] hung on [$leaf getName]'s net [[[$leaf findITerm A] getNet] getName]"
    incr index
}

# Time the built trees in both modes
# The port budgets now count from the mean arrival at the registers, so the constraints are read
# again. The shift mode is timed beside the functional one, because only it holds the scan inputs
# to their budgets.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
set clocks {core_clk l2_clk}
write_clock_report $reports/clock_tree_built.txt $clocks {slow fast}
puts "cts: arrivals of the built trees in clock_tree_built.txt"

# Lift the latest leaves one level up their tree
# The plan's insertion target is met on the mean but not at the latest sinks: the data-bank SRAMs,
# hung on a copy of a leaf, and the registers at the end of the deepest gated branches. A leaf cell
# (or an SRAM's copy of one) whose latest sink arrives after the aim at the slow corner is moved
# from its parent's output to the parent's input, which takes one buffer out of its path. Only a
# buffer is moved, and only onto a buffer's input net, so that no sink crosses a clock gate.
# CLOCK_LIFT_AIM gives each clock its aim in ps.
set lift_aims $::env(CLOCK_LIFT_AIM)
set lifted {}
set parents [dict create]
foreach clock $clocks {
    if {![dict exists $lift_aims $clock]} {
        error "cts: CLOCK_LIFT_AIM gives no aim for $clock"
    }
    set lift_aim [dict get $lift_aims $clock]
    set leaf_latest [dict create]
    foreach arrival [clock_arrivals $clock slow] {
        lassign $arrival pin latency macro
        set sta_pin [get_pins $pin]
        if {[get_property [get_cells -of_objects $sta_pin] ref_name] in $::env(EARLY_SRAMS)} continue
        set driver [[[sta::sta_to_db_pin $sta_pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        set name [$leaf getName]
        if {![dict exists $leaf_latest $name] || $latency > [lindex [dict get $leaf_latest $name] 0]} {
            dict set leaf_latest $name [list $latency $leaf]
        }
    }
    dict for {name entry} $leaf_latest {
        lassign $entry latency leaf
        if {$latency <= $lift_aim || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        set input [$leaf findITerm A]
        set parent [[$input getNet] getFirstOutput]
        if {$parent eq "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} continue
        set up [[[$parent getInst] findITerm A] getNet]
        if {$up eq "NULL"} continue
        $input disconnect
        $input connect $up
        lappend lifted [format "%s %s %.1f ps, from %s to %s" $clock $name $latency [[$parent getNet] getName] [$up getName]]
        dict set parents [[$parent getInst] getName] [list $clock $parent $up]
    }
}

# Lift a leaf left alone behind its parent too, and remove the parent
# CLOCK_LIFT_LONE set to 1 does so. Once its siblings are lifted, the last leaf still has the
# parent's extra stage: in the wide-bank derivative a translation-cache entry's leaf estimated just
# under the aim arrived 15 ps after it routed, when its five siblings had been lifted.
if {$::env(CLOCK_LIFT_LONE)} {
    dict for {name entry} $parents {
        lassign $entry clock parent up
        set loads {}
        foreach iterm [[$parent getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set input [lindex $loads 0]
        set leaf [$input getInst]
        if {![regexp {^BUF} [[$leaf getMaster] getName]] || [[$input getMTerm] getName] ne "A"} continue
        set sinks 0
        foreach load [[[$leaf findITerm Y] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {!$sinks} continue
        set old_net [$parent getNet]
        $input disconnect
        $input connect $up
        lappend lifted [format "%s %s alone behind %s, from %s to %s" $clock [$leaf getName] $name [$old_net getName] [$up getName]]
        odb::dbInst_destroy [$parent getInst]
        odb::dbNet_destroy $old_net
    }
}
estimate_parasitics -placement
set lift_report [open $reports/clock_lift.txt w]
puts $lift_report "aims $lift_aims (ps at the slow corner), [llength $lifted] leaves lifted one level"
foreach line $lifted {
    puts $lift_report $line
}
close $lift_report
write_clock_report $reports/clock_tree_lifted.txt $clocks {slow fast}
puts "cts: [llength $lifted] leaves later than their aim ($lift_aims) lifted one level, arrivals in clock_tree_lifted.txt"

# Repair setup and hold at both corners, and legalize
repair_clock_nets
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: repaired and legalized"

# Report the trees and timing
set summary [write_clock_report $reports/clock_tree.txt $clocks {slow fast}]
dict for {clock scenes} $summary {
    dict for {scene figures} $scenes {
        lassign $figures mean skew port
        puts [format "cts: %s at %s, insertion %.1f ps, skew %.1f ps, port registers within %.1f ps" \
            $clock $scene $mean $skew [expr {abs($port)}]]
    }
}
report_cts -out_file $reports/cts.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
with_output_to_variable area {
    report_design_area
}
puts "cts: [string trim $area]"
foreach side {max min} word {setup hold} {
    with_output_to_variable wns {
        report_wns -$side
    }
    with_output_to_variable tns {
        report_tns -$side
    }
    puts "cts: $word WNS [lindex $wns end] ps, TNS [lindex $tns end] ps"
}

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "cts: written [file tail $::env(STAGE_ODB)] and [file tail $::env(STAGE_DEF)]"
