# Path dump of the speed grade

fconfigure stdout -buffering line

proc give_up {message} {
    puts "grade paths: ERROR: $message"
    exit 1
}

# Check the inputs
foreach name {GRADE_STAGE GRADE_DESIGN GRADE_LIBS GRADE_TIMING_SDC GRADE_DUMP TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
foreach name {GRADE_DESIGN GRADE_LIBS GRADE_TIMING_SDC TECH_LEF CELL_LEFS MACRO_LEFS} {
    foreach path $::env($name) {
        if {![file readable $path]} {
            give_up "$name: cannot read $path"
        }
    }
}
set stage $::env(GRADE_STAGE)
if {$stage ni {routed tree placed synth}} {
    give_up "unknown stage $stage"
}
if {$stage in {tree placed}} {
    foreach name {RC_TCL CLOCK_WIRE_LAYER} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            give_up "$name is not set"
        }
    }
}
set spef ""
if {$stage eq "routed"} {
    if {![info exists ::env(GRADE_SPEF)] || ![file readable $::env(GRADE_SPEF)]} {
        give_up "the routed stage needs a readable GRADE_SPEF"
    }
    set spef $::env(GRADE_SPEF)
}
set cones ""
if {[info exists ::env(GRADE_CONES)] && $::env(GRADE_CONES) ne ""} {
    set cones $::env(GRADE_CONES)
    if {![file readable $cones]} {
        give_up "cannot read $cones"
    }
}

# Read the design
puts "grade paths: $stage design [file tail $::env(GRADE_DESIGN)]"
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(GRADE_LIBS) {
        read_liberty $lib
    }
    if {$stage in {routed placed tree}} {
        read_def $::env(GRADE_DESIGN)
    } else {
        read_verilog $::env(GRADE_DESIGN)
        link_design tl1_slice
    }
} error]} {
    give_up "cannot read the design: $error"
}

# Parasitics and constraints
# The routed design is timed on its sign-off extraction with propagated clocks, and a placed design
# on wires estimated from placement, with ideal clocks before the tree and propagated ones after
# it (the clock wires on the layer that the tree stage assumes). The synthesized netlist has ideal
# clocks and no wires, so each net loads its driver with its pins alone.
# Synthesis leaves the buffering of its many-pin nets to layout, and an unbuffered driver of 140
# flops takes some 400 ps at the slow corner, so the drivers that break the libraries' slew and
# capacitance limits are repaired first, as placement would.
if {[catch {
    if {$stage eq "routed"} {
        puts "grade paths: reading [file tail $spef]"
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $::env(GRADE_TIMING_SDC)
    } elseif {$stage in {placed tree}} {
        source $::env(RC_TCL)
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        set ::clock_tree_built [expr {$stage eq "tree"}]
        read_sdc $::env(GRADE_TIMING_SDC)
        estimate_parasitics -placement
    } else {
        read_sdc $::env(GRADE_TIMING_SDC)
        set unrepaired [sta::worst_slack -max]
        puts "grade paths: worst setup slack before repair [format %.2f $unrepaired] ps"
        repair_design
    }
} error]} {
    give_up "cannot set up timing: $error"
}
puts "grade paths: constraints [file tail $::env(GRADE_TIMING_SDC)] read"

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Read the summary figures, in the constraints' unit of ps
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]
set hold [sta::worst_slack -min]
puts "grade paths: setup WNS [format %.2f $wns] ps, TNS [format %.2f $tns] ps, $failing failing endpoints, hold WNS [format %.2f $hold] ps"

set dump [open $::env(GRADE_DUMP).partial w]
puts $dump [join [list design $stage [file tail $::env(GRADE_DESIGN)] [file tail $::env(GRADE_TIMING_SDC)]] "\t"]
puts $dump "summary\tsetup_wns\t[format %.2f $wns]"
puts $dump "summary\tsetup_tns\t[format %.2f $tns]"
puts $dump "summary\tsetup_failing\t$failing"
puts $dump "summary\thold_wns\t[format %.2f $hold]"
if {[info exists unrepaired]} {
    puts $dump "summary\tsetup_wns_unrepaired\t[format %.2f $unrepaired]"
}

# Read the setup slack of every port but the clocks, and find the worst port of each bus
# Slacks are read before any path search, as the clock arrivals are read after them. A port that
# reaches no cell (the unused low address bits) still reads a slack, from its input delay alone,
# so it is listed apart.
set port_worst {}
set unconnected 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        puts $dump [join [list unconnected $name] "\t"]
        incr unconnected
        continue
    }
    set slack [get_property $port slack_max]
    if {$slack > 1e20} {
        continue
    }
    puts $dump [join [list port $name [get_property $port direction] [format %.2f $slack]] "\t"]
    set bus [regsub {(\[\d+\])+$} $name ""]
    if {![dict exists $port_worst $bus] || $slack < [lindex [dict get $port_worst $bus] 1]} {
        dict set port_worst $bus [list $port $slack]
    }
}
puts "grade paths: [dict size $port_worst] constrained port buses, $unconnected ports reach no cell"

# Write one path with its points
# The capture clock arrival is the network latency at the capture clock pin. The launch arrival is
# read at the start cell's clock pin once every path is found, with the same late derate. A path
# under a maximum delay that ignores clock latency is marked by its type.
set start_cells {}
proc write_path {dump kind key end} {
    global start_cells
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [$end target_clk]
    set launch_name [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}]
    set capture_name [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}]
    set period [expr {$capture_clock eq "" ? "-" : [ps [$capture_clock period]]}]
    if {[$end is_path_delay]} {
        set type path_delay
    } elseif {[$end is_output_delay]} {
        set type output_delay
    } elseif {[$end is_gated_clock]} {
        set type clock_gate
    } else {
        set type check
    }
    puts $dump [join [list path $kind $key [ps [$end slack]] $start $finish $launch_name $capture_name \
        [ps [$end target_clk_delay]] $period $type \
        [ps [$end data_arrival_time]] [ps [$end data_required_time]]] "\t"]
    if {[regexp {^(.*)/[^/]+$} $start -> cell]} {
        dict set start_cells $cell 1
    }
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [string first / $name] < 0} {
            set ref port
            set direction [get_property $port direction]
        } else {
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            set direction [get_property $pin direction]
        }
        puts $dump [join [list point $name $ref $direction [format %.3f [get_property $point arrival]]] "\t"]
    }
}

# Write the worst path of each failing endpoint
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts "grade paths: [llength $ends] endpoints at or under zero slack"
set written 0
foreach end $ends {
    write_path $dump failing - $end
    if {[incr written] % 1000 == 0} {
        puts "grade paths: $written of [llength $ends] paths written"
    }
}

# Write the worst path of each port bus
# A port held by case analysis (scan_en) reads a slack too, but has no path, and is listed apart.
foreach bus [dict keys $port_worst] {
    set port [lindex [dict get $port_worst $bus] 0]
    if {[get_property $port direction] eq "input"} {
        set found [find_timing_paths -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1]
    } else {
        set found [find_timing_paths -path_delay max -to $port -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $found]} {
        puts $dump [join [list nopath $bus [get_full_name $port]] "\t"]
        continue
    }
    set worst [lindex $found 0]
    foreach end $found {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    write_path $dump port $bus $worst
    incr written
}
puts "grade paths: worst paths of [dict size $port_worst] port buses written"

# Write the worst path of each requested cone
# A request line gives the cone's key and two regular expressions, one for the start and one for
# the end. Each expression is matched against every register, macro and port of this design.
if {$cones ne ""} {
    set members {}
    foreach cell [all_registers -cells] {
        lappend members [get_full_name $cell] $cell
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
        lappend members [get_full_name $cell] $cell
    }
    foreach port [get_ports *] {
        lappend members [get_full_name $port] $port
    }
    proc matching {pattern members} {
        set found {}
        foreach {name object} $members {
            if {[regexp -- $pattern $name]} {
                lappend found $object
            }
        }
        return $found
    }
    set handle [open $cones]
    set requests {}
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend requests $line
        }
    }
    close $handle
    if {![llength $requests]} {
        give_up "no request in $cones"
    }
    puts "grade paths: [llength $requests] cones requested"
    set done 0
    foreach request $requests {
        lassign [split $request "\t"] key from to
        set starts [matching $from $members]
        set finishes [matching $to $members]
        if {![llength $starts] || ![llength $finishes]} {
            puts $dump [join [list missing cone $key [llength $starts] [llength $finishes]] "\t"]
            continue
        }
        set found [find_timing_paths -path_delay max -from $starts -to $finishes -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
            puts $dump [join [list missing cone $key [llength $starts] [llength $finishes]] "\t"]
            continue
        }
        set worst [lindex $found 0]
        foreach end $found {
            if {[$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        write_path $dump cone $key $worst
        incr written
        if {[incr done] % 20 == 0} {
            puts "grade paths: $done of [llength $requests] cones timed"
        }
    }
}

# Read the launch clock arrivals at the start cells
# Pin arrivals are read only now, because reading one between two path searches crashes the timer.
# Ideal clocks arrive at zero. Their pin arrivals are not read, because with two clocks of no common
# period a pin can read the arrival of a later edge.
foreach cell [dict keys $start_cells] {
    if {$stage in {synth placed}} {
        puts $dump [join [list clock $cell 0.000] "\t"]
        continue
    }
    set arrival ""
    foreach pin_name [list "$cell/CLK" "$cell/clk"] {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] == 1} {
            set arrival [format %.3f [get_property $pin arrival_max_rise]]
            break
        }
    }
    if {$arrival eq ""} {
        give_up "no clock pin on the start cell $cell"
    }
    puts $dump [join [list clock $cell $arrival] "\t"]
}
puts "grade paths: launch clock arrivals of [dict size $start_cells] start cells"

# Close the dump with its count, so that a cut run is seen
puts $dump "end\t$written"
close $dump
file rename -force $::env(GRADE_DUMP).partial $::env(GRADE_DUMP)
puts "grade paths: wrote $written paths to [file tail $::env(GRADE_DUMP)]"
