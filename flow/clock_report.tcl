# Clock arrival report

# Read the arrivals at every register clock pin of a clock, macros included
# Each entry is {pin latency macro}. The latency is taken midway between the early and late arrival
# of the rising edge, as the port budgets count it. Clock gates are no sinks.
proc clock_arrivals {clock scene} {
    set macro_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macro_masters [$master getName]
            }
        }
    }
    set arrivals {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}] [expr {$master in $macro_masters}]]
        }
    }
    return $arrivals
}

# Find the clock pins of the registers on port paths
# Inputs under a delay bound (resets, scan) have no port budget and are left out, as are the clock
# ports themselves.
proc port_register_pins {} {
    set pins {}
    set budgeted {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[string match *_clk $name] || [string match *_rst_n $name] || [string match scan_* $name]} continue
        lappend budgeted $port
    }
    foreach pin [get_fanout -from $budgeted -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            dict set pins [get_full_name $clock_pin] 1
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            dict set pins [get_full_name $pin] 1
        }
    }
    return [dict keys $pins]
}

# Write insertion, skew and the port registers' distance from the mean, per clock and corner
# The mean is taken over the flops alone, as the port budgets take it, and the macros are listed
# against it.
proc write_clock_report {path clocks scenes} {
    set port_pins [port_register_pins]
    set out [open $path w]
    puts $out [format "%-9s %-5s %6s %8s %8s %8s %8s %10s %10s" clock corner sinks min mean max skew port_worst macro_worst]
    set summary {}
    foreach clock $clocks {
        foreach scene $scenes {
            set flops {}
            set macros {}
            set values {}
            foreach arrival [clock_arrivals $clock $scene] {
                lassign $arrival pin latency macro
                if {$macro} {
                    dict set macros $pin $latency
                } else {
                    dict set flops $pin $latency
                }
                lappend values $latency
            }
            if {![dict size $flops]} {
                error "clock report: $clock reaches no register at $scene"
            }
            set mean [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
            set port_worst 0.0
            set port_name ""
            foreach pin $port_pins {
                if {[dict exists $flops $pin]} {
                    set offset [expr {[dict get $flops $pin] - $mean}]
                    if {abs($offset) > abs($port_worst)} {
                        set port_worst $offset
                        set port_name $pin
                    }
                }
            }
            set macro_worst 0.0
            dict for {pin latency} $macros {
                if {abs($latency - $mean) > abs($macro_worst)} {
                    set macro_worst [expr {$latency - $mean}]
                }
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $out [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $clock $scene [llength $values] \
                $low $mean $high [expr {$high - $low}] $port_worst $macro_worst]
            if {$port_name ne ""} {
                puts $out "    worst port register $port_name"
            }
            dict set summary $clock $scene [list $mean [expr {$high - $low}] $port_worst]
        }
    }
    close $out
    return $summary
}
