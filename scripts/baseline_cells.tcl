# Timing of the cells without function

fconfigure stdout -buffering line

proc give_up {message} {
    puts "baseline timing: ERROR: $message"
    exit 1
}

# Check the inputs
foreach name {BASELINE_TASK BASELINE_DEF BASELINE_LIBS BASELINE_SDC BASELINE_REQUESTS BASELINE_TABLE TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
foreach name {BASELINE_DEF BASELINE_LIBS BASELINE_SDC BASELINE_REQUESTS TECH_LEF CELL_LEFS MACRO_LEFS} {
    foreach path $::env($name) {
        if {![file readable $path]} {
            give_up "$name: cannot read $path"
        }
    }
}
set task $::env(BASELINE_TASK)
if {$task ni {hold registers repair}} {
    give_up "unknown task $task"
}
set spef ""
if {[info exists ::env(BASELINE_SPEF)] && $::env(BASELINE_SPEF) ne ""} {
    set spef $::env(BASELINE_SPEF)
    if {![file readable $spef]} {
        give_up "cannot read $spef"
    }
}

# Read the layout
puts "baseline timing: $task on [file tail $::env(BASELINE_DEF)]"
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(BASELINE_LIBS) {
        read_liberty $lib
    }
    read_def $::env(BASELINE_DEF)
} error]} {
    give_up "cannot read the layout: $error"
}

# Parasitics and constraints
# The routed layout is timed on its extracted parasitics with propagated clocks. The placement is
# timed as the placement stage saw it, on estimated wires with ideal clocks and scan_en free.
if {[catch {
    if {$task eq "repair"} {
        read_sdc $::env(BASELINE_SDC)
        unset_case_analysis [get_ports scan_en]
        source $::env(RC_TCL)
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
        estimate_parasitics -placement
    } else {
        if {$spef eq ""} {
            give_up "the $task task needs BASELINE_SPEF"
        }
        puts "baseline timing: reading [file tail $spef]"
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $::env(BASELINE_SDC)
    }
} error]} {
    give_up "cannot set up timing: $error"
}
puts "baseline timing: constraints [file tail $::env(BASELINE_SDC)] read"

# Read the requests, one a line with tab-separated fields
set requests {}
set handle [open $::env(BASELINE_REQUESTS)]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        lappend requests [split $line "\t"]
    }
}
close $handle
if {![llength $requests]} {
    give_up "no request in $::env(BASELINE_REQUESTS)"
}
puts "baseline timing: [llength $requests] requests"

proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        give_up "no single pin or port $name"
    }
    return $pin
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Find the worst hold path of a chain of hold buffers
# A chain that ends on one register or macro pin is timed to that pin, which is fast, and a chain
# that ends in logic through its last buffer. The hold buffers' own delay is summed along the path,
# so that the slack without them can be estimated. The start cell is kept for its launch clock
# arrival; the capture clock delay, hold time and required time give the CRPR credit.
proc hold_path {through to} {
    if {$to ne "-"} {
        set options [list -to [pin_of $to]]
    } else {
        set options [list -through [pin_of $through]]
    }
    set ends [find_timing_paths -path_delay min {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set delay 0.0
    set count 0
    set previous ""
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^hold\d+/Y$} $name] && $previous ne ""} {
            set delay [expr {$delay + $arrival - $previous}]
            incr count
        }
        set previous $arrival
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set cell "-"
    regexp {^(.*)/[^/]+$} $start -> cell

    # Read the capture clock only, because the timer crashes on the start clock of an unclocked start
    set capture_clock [get_property $end endpoint_clock]
    return [list [ps [$end slack]] $cell [ps [$end target_clk_delay]] [ps [$end margin]] \
        [ps [$end data_required_time]] [format %.2f $delay] $count $start $finish \
        [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}]]
}

set table [open $::env(BASELINE_TABLE).partial w]

if {$task eq "hold"} {

    # Find the early clock arrival at a start cell's clock pin
    # Pin arrivals are read only once every path is found, because reading one between two path
    # searches crashes the timer.
    proc launch_arrival {cell} {
        foreach name [list "$cell/CLK" "$cell/clk"] {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1} {
                return [format %.2f [get_property $pin arrival_min_rise]]
            }
        }
        return "-"
    }

    # Time every chain with the derates, then without them
    set rows {}
    set done 0
    foreach request $requests {
        lassign $request key through to
        dict set rows $key [hold_path $through $to]
        if {[incr done] % 500 == 0} {
            puts "baseline timing: $done of [llength $requests] hold paths"
        }
    }

    # Launch arrivals, with the derates as the paths were timed
    puts "baseline timing: clock arrivals at the start cells"
    set arrivals {}
    foreach request $requests {
        lassign $request key
        set cell [lindex [dict get $rows $key] 1]
        if {$cell ne "" && $cell ne "-" && ![dict exists $arrivals $cell]} {
            dict set arrivals $cell [launch_arrival $cell]
        }
    }

    puts "baseline timing: derates taken off"
    unset_timing_derate
    set nominals {}
    foreach request $requests {
        lassign $request key through to
        dict set nominals $key [hold_path $through $to]
    }
    set nominal_arrivals {}
    foreach cell [dict keys $arrivals] {
        dict set nominal_arrivals $cell [launch_arrival $cell]
    }
    foreach request $requests {
        lassign $request key
        set nominal [dict get $nominals $key]
        set found [dict get $rows $key]
        if {![llength $found]} {
            puts $table [join [concat [list $key] [lrepeat 14 -]] "\t"]
            continue
        }
        lassign $found slack cell capture hold required delay count start finish capture_clock
        set launch [expr {[dict exists $arrivals $cell] ? [dict get $arrivals $cell] : "-"}]
        lassign [expr {[llength $nominal] ? $nominal : [lrepeat 11 -]}] nominal_slack - nominal_capture - nominal_required
        set nominal_launch [expr {[dict exists $nominal_arrivals $cell] ? [dict get $nominal_arrivals $cell] : "-"}]
        puts $table [join [list $key $slack $nominal_slack $launch $capture $hold $required $delay $count $start \
            $finish $capture_clock $nominal_launch $nominal_capture $nominal_required] "\t"]
    }
    puts "baseline timing: [dict size $rows] hold paths written"

} elseif {$task eq "registers"} {

    # Setup slack at D, and the clock arrival at the register and at its leaf buffer's input
    set done 0
    foreach request $requests {
        lassign $request register leaf
        set data [get_pins -quiet "$register/D"]
        set clock [get_pins -quiet "$register/CLK"]
        if {[llength $data] != 1 || [llength $clock] != 1} {
            give_up "no D or CLK pin on $register"
        }
        set slack [get_property $data slack_max]
        set at_register [get_property $clock arrival_max_rise]
        set at_leaf "-"
        if {$leaf ne "-"} {
            set at_leaf [format %.2f [get_property [pin_of $leaf] arrival_max_rise]]
        }
        puts $table [join [list $register [format %.2f $slack] [format %.2f $at_register] $at_leaf] "\t"]
        if {[incr done] % 2000 == 0} {
            puts "baseline timing: $done of [llength $requests] registers"
        }
    }

} else {

    # Record the buffered nets' setup slack at their drivers
    set block [ord::get_db_block]
    set buffered {}
    foreach request $requests {
        lassign $request net_name cells
        set net [get_nets -quiet $net_name]
        if {[llength $net] != 1} {
            give_up "no net $net_name"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        dict set buffered $net_name [expr {[llength $driver] == 1 ? [format %.2f [get_property $driver slack_max]] : "-"}]
    }

    # Take the repair cells out, hanging their loads back on the first net
    # An inverter pair becomes a plain wire, and a load behind an odd number of inverters reads the
    # other polarity; that changes no load, slew or wire, which are what is judged here.
    set removed 0
    foreach request $requests {
        lassign $request net_name cells
        set root [sta::sta_to_db_net [get_nets $net_name]]
        set tree {}
        foreach cell $cells {
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                give_up "no repair cell $cell"
            }
            lappend tree $inst
        }
        foreach inst $tree {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal] || [lsearch -exact $cells [[$load getInst] getName]] >= 0} continue
                    $load disconnect
                    $load connect $root
                }
                foreach bterm [$net getBTerms] {
                    $bterm disconnect
                    $bterm connect $root
                }
            }
        }
        foreach inst $tree {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    puts "baseline timing: $removed repair cells taken out"
    estimate_parasitics -placement

    # Slew, span and setup slack of each first net, whole again
    # The limits are judged from the cells' views by the report step.
    set dbu [$block getDbUnitsPerMicron]
    foreach request $requests {
        lassign $request net_name cells
        set net [get_nets $net_name]
        set pins [get_pins -quiet -of_objects $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set slew 0.0
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set slack [expr {[llength $driver] == 1 ? [format %.2f [get_property $driver slack_max]] : "-"}]
        set bbox [[sta::sta_to_db_net $net] getTermBBox]
        set wire [format %.2f [expr {double([$bbox dx] + [$bbox dy]) / $dbu}]]
        puts $table [join [list $net_name [format %.2f $slew] [expr {[llength $pins] - [llength $driver]}] \
            $wire $slack [dict get $buffered $net_name]] "\t"]
    }
}

# Close the table with its end line, so that a cut run is seen
puts $table "end"
close $table
file rename -force $::env(BASELINE_TABLE).partial $::env(BASELINE_TABLE)
puts "baseline timing: wrote [file tail $::env(BASELINE_TABLE)]"
