# Clock tree insertion and skew check

package require json::write
fconfigure stdout -buffering line

# Targets and caps in ps
set targets {insertion 250.0 skew 50.0}
set caps {insertion 350.0 skew 80.0 port_skew 30.0}

# Name the result file
if {![info exists ::env(CLOCK_TREE_JSON)]} {
    puts "clock tree: ERROR: CLOCK_TREE_JSON is not set"
    exit 1
}
set result_file $::env(CLOCK_TREE_JSON)
set source_file ""
if {[info exists ::env(DESIGN_DEF)]} {
    set source_file $::env(DESIGN_DEF)
}

# Write the result file, also for a run that could not finish
proc write_result {status message items figures} {
    set rows {}
    foreach item $items {
        set fields {}
        dict for {key value} $item {
            if {[string is double -strict $value]} {
                lappend fields $key $value
            } elseif {$value in {true false}} {
                lappend fields $key $value
            } else {
                lappend fields $key [json::write string $value]
            }
        }
        lappend rows [json::write object {*}$fields]
    }
    set numbers {}
    dict for {key value} $figures {
        lappend numbers $key $value
    }
    file mkdir [file dirname $::result_file]
    set out [open $::result_file w]
    puts $out [json::write object check [json::write string clock_tree] status [json::write string $status] \
        source [json::write string $::source_file] message [json::write string $message] \
        figures [json::write object {*}$numbers] items [json::write array {*}$rows]]
    close $out
}

proc give_up {message} {
    puts "clock tree: ERROR: $message"
    write_result error $message {} {}
    exit 1
}

# Leave an error behind until the check ends
write_result error "the check did not finish" {} {}

# Check the inputs
foreach name {DESIGN_DEF TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FUNC_SDC RC_TCL} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            give_up "$name: cannot read $path"
        }
    }
}
set spef ""
if {[info exists ::env(DESIGN_SPEF)] && [file readable $::env(DESIGN_SPEF)]} {
    set spef $::env(DESIGN_SPEF)
}
set excluded_ports {core_rst_n l2_rst_n scan_en scan_in* scan_out*}
if {[info exists ::env(CLOCK_TREE_SKIP_PORTS)]} {
    set excluded_ports $::env(CLOCK_TREE_SKIP_PORTS)
}

# Read the design at the slow corner
if {[catch {
    puts "clock tree: reading [file tail $source_file]"
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_def $::env(DESIGN_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
} error]} {
    give_up "cannot read the design: $error"
}

# Find the port registers
# An input port's registers are the timing endpoints in its fanout, an output port's the startpoints
# in its fanin. Reset, scan and clock ports are left out.
puts "clock tree: tracing the port registers"
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers [dict create]
set register_ports [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set skip [expr {$name in $clock_ports || $direction ni {input output}}]
    foreach pattern $excluded_ports {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} continue
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
            dict set port_registers [get_full_name $clock_pin] $clock_pin
            dict lappend register_ports [get_full_name $clock_pin] $name
        }
    }
}
if {![dict size $port_registers]} {
    give_up "no port register found"
}

# Load or estimate the parasitics
# Without extraction the clock wires are estimated on a middle layer, because the platform's
# default clock wire is far more resistive than the layers that the tree is routed on.
if {[catch {
    if {$spef ne ""} {
        puts "clock tree: reading [file tail $spef]"
        read_spef $spef
        set parasitics "extracted"
    } else {
        source $::env(RC_TCL)
        set layer M5
        if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
            set layer $::env(CLOCK_WIRE_LAYER)
        }
        set_wire_rc -clock -layer $layer
        estimate_parasitics -placement
        set parasitics "estimated from placement, clock wires on $layer"
    }
} error]} {
    give_up "cannot load parasitics: $error"
}
puts "clock tree: parasitics $parasitics"

# Find a pin's rise arrival in ps, midway between early and late, or nothing where no clock reaches it
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || $vertex eq "NULL"} {
        return ""
    }
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            return ""
        }
        set time [$path arrival]
        if {![string is double -strict $time] || abs($time) > 1e-6} {
            return ""
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}]
}

# Collect the sinks of each clock
# Register clock pins and every clock pin of a macro are sinks. Clock gates and buffers are part of
# the tree and are left out.
puts "clock tree: timing the clock network"
set clock_names [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clock_names]} {
    give_up "the constraints define no clock"
}
set sinks [dict create]
set early [dict create]
set early_masters [expr {[info exists ::env(EARLY_SRAMS)] ? $::env(EARLY_SRAMS) : {}}]
set unclocked {}
set spares {}
set sink_pins [get_pins -hierarchical -filter "is_register_clock == 1"]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
foreach master $macro_masters {
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
                lappend sink_pins $pin
            }
        }
    }
}
foreach pin $sink_pins {
    set clocks [get_property $pin clocks]

    # Leave out the spare flops, whose clock pins are tied off until a change takes one into use
    if {![llength $clocks] && [string match spare_* [get_full_name [$pin instance]]]} {
        lappend spares [get_full_name $pin]
        continue
    }
    if {[llength $clocks] != 1} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set master [get_property [$pin instance] ref_name]
    set is_macro [expr {$master in $macro_masters}]

    # Keep apart the SRAMs that the tree clocks early on purpose
    if {$master in $early_masters} {
        dict lappend early [get_name [lindex $clocks 0]] [list [get_full_name $pin] $time]
        continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] [list [get_full_name $pin] $time $is_macro]
}
if {[llength $unclocked]} {
    puts "clock tree: [llength $unclocked] sinks have no single clock arrival, such as [lrange $unclocked 0 4]"
}
puts "clock tree: [llength $spares] spare flops unclocked, left out of the sinks"

# Sum up each clock
set items {}
set figures [dict create spare_flops [llength $spares]]
set failed [expr {[llength $unclocked] > 0}]
set means [dict create]
puts ""
puts "clock tree: rise arrivals midway between early and late, at the slow corner"
puts [format "%-10s %7s %10s %8s %8s %8s %8s  %s" clock sinks "macro pins" "min ps" "mean ps" "max ps" "skew ps" \
    verdict]
foreach clock $clock_names {
    if {![dict exists $sinks $clock]} {
        give_up "no sink of $clock has an arrival"
    }
    set times [lmap sink [dict get $sinks $clock] {lindex $sink 1}]
    set macros [llength [lsearch -all -index 2 [dict get $sinks $clock] 1]]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    dict set means $clock $mean
    set verdicts {}
    foreach {kind value} [list insertion $latest skew $skew] {
        set target [dict get $targets $kind]
        set cap [dict get $caps $kind]
        if {$value > $cap} {
            set verdict "over cap"
            set failed 1
        } elseif {$value > $target} {
            set verdict "over target"
        } else {
            set verdict met
        }
        lappend verdicts "$kind $verdict"
        lappend items [dict create key clock_${kind}_$clock value [format %.1f $value] unit ps target $target \
            cap $cap met [expr {$verdict eq "met" ? "true" : "false"}] \
            text [format "%.0f ps against a target of %.0f ps and a cap of %.0f ps" $value $target $cap]]
    }
    dict set figures ${clock}_sinks [llength $times]
    dict set figures ${clock}_macro_pins $macros
    dict set figures ${clock}_insertion_mean_ps [format %.1f $mean]
    dict set figures ${clock}_insertion_max_ps [format %.1f $latest]
    dict set figures ${clock}_skew_ps [format %.1f $skew]
    puts [format "%-10s %7d %10d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $times] $macros $earliest $mean \
        $latest $skew [join $verdicts ", "]]
}

# Compare the early SRAMs with their clock's mean arrival
# They hang one level above a leaf, and their offset is held to the skew cap.
foreach clock $clock_names {
    if {![dict exists $early $clock]} continue
    set cap [dict get $caps skew]
    set worst 0.0
    foreach entry [dict get $early $clock] {
        lassign $entry name time
        set offset [expr {$time - [dict get $means $clock]}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        puts [format "  early SRAM %-48s %s %+.1f ps from the mean" $name $clock $offset]
    }
    set met [expr {abs($worst) <= $cap}]
    if {!$met} {
        set failed 1
    }
    dict set figures ${clock}_early_sram_pins [llength [dict get $early $clock]]
    dict set figures ${clock}_early_sram_offset_ps [format %.1f $worst]
    lappend items [dict create key early_sram_$clock value [format %.1f $worst] unit ps cap $cap \
        met [expr {$met ? "true" : "false"}] \
        text [format "SRAMs clocked early on purpose, worst %+.0f ps from the mean against a cap of %.0f ps" $worst $cap]]
}

# Compare each port register with its clock's mean arrival
# Each register's offset and its ports go to a table beside the result file, for the port report.
puts ""
set offsets [dict create]
set outliers {}
set ports_file [file rootname $result_file]_ports.tsv
set ports_table [open $ports_file w]
puts $ports_table [join {register clock offset_ps ports} "\t"]
dict for {name pin} $port_registers {
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {[llength $clocks] != 1 || $time eq ""} {
        give_up "port register $name has no single clock arrival"
    }
    set clock [get_name [lindex $clocks 0]]
    set offset [expr {$time - [dict get $means $clock]}]
    puts $ports_table [join [list $name $clock [format %.2f $offset] [join [lsort -unique [dict get $register_ports $name]] " "]] "\t"]
    dict lappend offsets $clock $offset
    if {abs($offset) > [dict get $caps port_skew]} {
        lappend outliers [list $offset $name $clock]
    }
}
close $ports_table
puts [format "%-10s %9s %12s %12s %8s  %s" clock registers "earliest ps" "latest ps" outside verdict]
foreach clock $clock_names {
    if {![dict exists $offsets $clock]} continue
    set values [dict get $offsets $clock]
    set worst [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    set outside [llength [lsearch -all -index 2 $outliers $clock]]
    set cap [dict get $caps port_skew]
    set met [expr {$worst <= $cap}]
    if {!$met} {
        set failed 1
    }
    puts [format "%-10s %9d %+12.1f %+12.1f %8d  %s" $clock [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $outside [expr {$met ? "met" : "over cap"}]]
    dict set figures ${clock}_port_registers [llength $values]
    dict set figures ${clock}_port_skew_ps [format %.1f $worst]
    lappend items [dict create key port_skew_$clock value [format %.1f $worst] unit ps cap $cap \
        met [expr {$met ? "true" : "false"}] \
        text [format "%d of %d port registers beyond %.0f ps of the mean arrival, worst %.0f ps" $outside \
            [llength $values] $cap $worst]]
}
set ranked [lmap entry $outliers {list [expr {abs([lindex $entry 0])}] {*}$entry}]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $entry size offset name clock
    puts [format "  %-60s %s %+.1f ps from the mean" $name $clock $offset]
}

# Report the verdict
set status [expr {$failed ? "fail" : "pass"}]
set message "[expr {[llength $sink_pins] - [llength $spares]}] sinks and [llength $spares] spare flops, parasitics $parasitics"
if {[llength $unclocked]} {
    append message ", [llength $unclocked] sinks without a single clock"
}
write_result $status $message $items $figures
puts ""
puts "clock tree: [string toupper $status] ($message), written [file tail $result_file]"
exit $failed
