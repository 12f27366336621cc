# Placement gates of tl1_slice

# Read the placed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set findings 0

# Report a finding with the first of its objects
proc finding {message {objects {}}} {
    incr ::findings
    puts "gates: FAIL $message"
    foreach object [lrange $objects 0 9] {
        puts "gates:     $object"
    }
    if {[llength $objects] > 10} {
        puts "gates:     and [expr {[llength $objects] - 10}] more"
    }
}

# Write the netlist for the equivalence check
# Taps have neither function nor timing view, so they stay out of it.
if {[info exists ::env(GATE_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$cell getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(GATE_NETLIST)
    puts "gates: netlist [file tail $::env(GATE_NETLIST)] written without [llength $physical] physical cells"
}

# Read the constraints of both modes, each timed at the slow corner
# A name that matches no object leaves its constraint without effect, and read_sdc only warns of it.
foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    with_output_to_variable messages {
        read_sdc -mode $mode $sdc
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched] > 0} {
        finding "$mode: [llength $unmatched] constraints in [file tail $sdc] match nothing" $unmatched
    } else {
        puts "gates: $mode: every name in [file tail $sdc] matches"
    }
}

# Check each mode for unconstrained endpoints, missing port delays, unclocked registers and loops
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable report {
        check_setup -verbose
    }
    set groups {}
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} {
            lappend groups $warning {}
        } elseif {[string trim $line] ne "" && [llength $groups] > 0} {
            lset groups end [concat [lindex $groups end] [list [string trim $line]]]
        }
    }
    foreach {warning objects} $groups {
        # Pass the spare flops, whose clock pins are tied off until a change takes one into use
        set others [lsearch -all -inline -not -glob $objects spare_*]
        if {[string match "*unclocked register*" $warning] && [llength $objects] && ![llength $others]} {
            puts "gates: $mode: [llength $objects] spare flops are unclocked, as they should be"
            continue
        }
        finding "$mode: $warning" $objects
    }
    if {[string trim $report] eq ""} {
        puts "gates: $mode: check_setup is clean"
    } elseif {[llength $groups] == 0} {
        finding "$mode: check_setup says [string trim $report]"
    }
}

# Check the macros against the core, the grids and each other's halo
set dbu [$tech getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set boxes {}
set unplaced {}
set outside {}
set off_grid {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced $name
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x_min y_min x_max y_max
    dict set boxes $name $corners
    if {$x_min < [$core xMin] || $y_min < [$core yMin] || $x_max > [$core xMax] || $y_max > [$core yMax]} {
        lappend outside $name
    }
    set column [expr {$x_min - [$core xMin]}]
    set row [expr {$y_min - [$core yMin]}]
    if {$x_min % $grid || $y_min % $grid || $x_max % $grid || $y_max % $grid} {
        lappend off_grid "$name at [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] off the manufacturing grid"
    } elseif {$column % $site_width || $row % $row_height} {
        lappend off_grid "$name at [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] off the site and row grid"
    }
}
set close {}
set names [dict keys $boxes]
foreach one $names {
    lassign [dict get $boxes $one] x_min y_min x_max y_max
    foreach other [lrange $names [expr {[lsearch -exact $names $one] + 1}] end] {
        lassign [dict get $boxes $other] other_x_min other_y_min other_x_max other_y_max
        if {$x_min < $other_x_max + $halo && $other_x_min < $x_max + $halo
            && $y_min < $other_y_max + $halo && $other_y_min < $y_max + $halo} {
            lappend close "$one and $other"
        }
    }
}
foreach {objects message} [list $unplaced "macros are not placed" $outside "macros lie outside the core" \
                               $off_grid "macros are off the grid" $close "macro pairs lie within a halo of each other"] {
    if {[llength $objects] > 0} {
        finding "[llength $objects] $message" $objects
    }
}
if {[llength $unplaced] + [llength $outside] + [llength $off_grid] + [llength $close] == 0} {
    puts "gates: [dict size $boxes] macros inside the core, on the grid and a halo of $::env(MACRO_HALO) um apart"
}

# List the supply pins that are not on their net
proc open_supply_pins {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind eq "POWER"} {
                set supply VDD
            } elseif {$kind eq "GROUND"} {
                set supply VSS
            } else {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $supply} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $open
}

# Connect the supply pins by the design's own rules, then check every instance
# Flops swapped for scan flops and cells added by repair come in without supply connections, which
# routing and finishing give them with the same rules.
set before [llength [open_supply_pins $block]]
global_connect
set open [open_supply_pins $block]
puts "gates: global_connect joined [expr {$before - [llength $open]}] supply pins"
if {[llength $open] > 0} {
    finding "[llength $open] supply pins are not on VDD or VSS" $open
} else {
    puts "gates: every supply pin is on VDD or VSS"
}

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || $result != 1} {
        finding "check_power_grid on $net: $result"
    } else {
        puts "gates: $net grid is connected"
    }
}

if {$findings > 0} {
    puts "gates: $findings findings"
    exit 1
}
puts "gates: passed"
