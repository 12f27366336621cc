# Hand-off views of tl1_slice

# Read the final design at one corner
# Every job has a session of its own, and each timing model its own corner, because with several
# corners loaded the fast view takes the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
set job $::env(VIEW_JOB)

# Abstract, from the database alone
if {$job eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    puts "views: abstract written"
    exit
}

read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)

# Constraints of one mode, resolved against this layout's clock arrivals
if {$job eq "constraints"} {
    write_sdc -digits 4 $::env(VIEW_OUT)
    puts "views: constraints of [file rootname [file tail $::env(VIEW_SDC)]] written"
    exit
}

# Power at the typical corner with the bench's activity
if {$job eq "power"} {
    read_saif -scope $::env(VIEW_SAIF_SCOPE) $::env(VIEW_SAIF)
    report_activity_annotation > $::env(VIEW_OUT).annotation
    report_power -digits 4 > $::env(VIEW_OUT)
    report_power -digits 4 -format json > [file rootname $::env(VIEW_OUT)].json
    puts "views: power with [file tail $::env(VIEW_SAIF)] written"
    exit
}

# Timing model
set corner $::env(VIEW_CORNER)
write_timing_model -library_name tl1_slice_$corner -cell_name tl1_slice $::env(VIEW_OUT)
puts "views: timing model of the $corner corner written"

# Time each port of the flat design as the model counts it
# The model's setup and hold figures keep the slice's own derates, which a top cannot apply to a
# check, while its output delays leave them to the top's derates on the instance. Uncertainty and
# port delays stay out of both, and input paths start at an ideal edge at the pin.
set_clock_uncertainty 0 [all_clocks]
set skipped [lmap port [get_ports $::env(VIEW_UNCOMPARED_PORTS)] {get_full_name $port}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] in $skipped || $direction ni {input output}} {
        continue
    }
    set clock ""
    foreach {prefix name} $::env(VIEW_PORT_CLOCKS) {
        if {[string match $prefix* [get_name $port]]} {
            set clock $name
            break
        }
    }
    if {$clock eq ""} {
        error "views: no clock for port [get_name $port]"
    }
    if {$direction eq "input"} {
        unset_input_delay -clock [get_clocks $clock] $port
        set_input_delay 0 -clock [get_clocks $clock] $port
        lappend inputs $port $clock
    } else {
        lappend outputs $port $clock
    }
}

proc macro_flag {pin} {
    expr {[get_property [get_cells -of_objects $pin] is_macro] ? "macro" : "cell"}
}

# Write the setup and hold margins of the inputs, one line a port and check
set out [open $::env(VIEW_PORTS) w]
puts $out "# port\tdirection\tclock\tfigure\trise_ps\tfall_ps\tregister\tkind"
foreach {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach figure {setup hold} side {max min} {
        set values {}
        set register ""
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                lappend values -
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            lappend values [format %.3f [expr {$side eq "max" ? $period - $slack : -$slack}]]
            set register [get_property $end endpoint]
        }
        if {$register ne ""} {
            puts $out [join [list [get_name $port] input $clock $figure {*}$values [get_full_name $register] \
                [macro_flag $register]] \t]
        }
    }
}

# Write the clock-to-output delays, early and late, without derates
unset_timing_derate
foreach {port clock} $outputs {
    with_output_to_variable text {
        report_arrival -digits 3 $port
    }
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        continue
    }
    scan [string range $text $at+[string length $head] end] "%f:%f f %f:%f" rise_early rise_late fall_early fall_late
    set register [get_property [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0] startpoint]
    foreach figure {late early} rise [list $rise_late $rise_early] fall [list $fall_late $fall_early] {
        puts $out [join [list [get_name $port] output $clock $figure $rise $fall [get_full_name $register] \
            [macro_flag $register]] \t]
    }
}
close $out
puts "views: [expr {[llength $inputs] / 2}] inputs and [expr {[llength $outputs] / 2}] outputs of the $corner corner timed flat"
