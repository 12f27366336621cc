# Drop of each layer of the power grid

# Read the routed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_ODB)

# Take the kit's resistances
# The platform's RC settings give each layer's resistance per um at its minimum width, in kilohms,
# and each via's per cut. The analysis wants ohms a square. M8 and M9 have no figure there and take
# M7's sheet resistance.
set tech [ord::get_db_tech]
set sheet [dict create]
set settings [open $::env(RC_TCL)]
while {[gets $settings line] >= 0} {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance ([-\d.eE+]+)} $line -> layer kilohms]} {
        dict set sheet $layer [expr {$kilohms * 1e3 * [[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance ([-\d.eE+]+)} $line -> via kilohms]} {
        dict set sheet $via [expr {$kilohms * 1e3}]
    }
}
close $settings
foreach layer {M8 M9} {
    dict set sheet $layer [dict get $sheet M7]
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $sheet $name]} {
        error "ir layers: no resistance for $name in $::env(RC_TCL)"
    }
}
puts "ir layers: ohms a square or a cut: [dict map {name ohms} $sheet {format %.3f $ohms}]"

# Make chosen layers and vias nearly ideal
proc apply_resistances {ideal} {
    dict for {name ohms} $::sheet {
        [$::tech findLayer $name] setResistance [expr {$name in $ideal ? $ohms * 1e-3 : $ohms}]
    }
}

# Take each instance's power from the sign-off run
set powers [open $::env(IR_POWERS)]
gets $powers header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    error "ir layers: $::env(IR_POWERS) has no instance and total_w columns"
}
set block [ord::get_db_block]
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set count 0
set total 0.0
set missing 0.0
while {[gets $powers line] >= 0} {
    set fields [split $line "\t"]
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} {
        error "ir layers: unreadable power in '$line'"
    }
    set cell [lindex $fields 1]
    if {[dict exists $::env(IR_MACRO_MW) $cell]} {
        set watts [expr {$watts + [dict get $::env(IR_MACRO_MW) $cell] * 1e-3}]
    }
    if {$watts <= 0} continue
    if {![dict exists $by_name [lindex $fields 0]]} {
        set missing [expr {$missing + $watts}]
        continue
    }
    set_pdnsim_inst_power -inst [[dict get $by_name [lindex $fields 0]] getName] -power $watts
    set total [expr {$total + $watts}]
    incr count
}
close $powers
puts [format "ir layers: %d instances, %.1f mW, %.2f mW on instances that this layout lacks" $count [expr {$total * 1e3}] [expr {$missing * 1e3}]]
if {$missing > 0.02 * $total} {
    error "ir layers: the powers do not belong to this layout"
}

# Write the feed points as voltage sources
# Each point of the sign-off configuration becomes a small square source on M9.
set supply $::env(IR_SUPPLY)
set text [read [open $::env(IR_SOURCES)]]
foreach net {VDD VSS} volts [list $supply 0] {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} {
        error "ir layers: no sources.$net in $::env(IR_SOURCES)"
    }
    set vsrc [open $::env(IR_WORK)/$net.vsrc w]
    set points 0
    foreach {-> x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $list] {
        puts $vsrc "$x, $y, $::env(IR_SOURCE_SIZE), $volts"
        incr points
    }
    close $vsrc
    puts "ir layers: $points feed points of $net"
}

# Solve each rail with the whole grid, then with the groups made ideal one after another
# The groups go from the feed points down to the cells, and each group's share is the drop that
# goes when it becomes ideal on top of the groups before it, so the shares add up to the whole.
# M8 and M9 form one group, because with either one ideal the other carries no current.
proc worst_drop {net {voltages ""}} {
    set options [expr {$voltages eq "" ? {} : [list -voltage_file $voltages]}]
    set report [with_output_to_variable output {
        analyze_power_grid -net $net -vsrc $::env(IR_WORK)/$net.vsrc {*}$options
    }]
    if {![regexp {Worstcase IR drop: *([-\d.eE+]+)} $output -> volts]} {
        error "ir layers: no worst drop in the report of $net"
    }
    return [expr {$volts * 1e3}]
}
set groups {
    "M8 and M9 straps, V8" {M9 M8 V8}
    "M5-M8 stacks" {M6 M7 V5 V6 V7}
    "M5 straps" {M5}
    "rails and their vias" {M1 M2 M3 M4 V1 V2 V3 V4}
}
set table [open $::env(IR_TABLE) w]
puts $table "net,group,worst_mv_after,share_mv"
foreach net {VDD VSS} {
    apply_resistances {}
    set whole [worst_drop $net $::env(IR_WORK)/$net.voltage.csv]
    puts [format "ir layers: %s worst drop %.2f mV with the whole grid" $net $whole]
    puts $table [format "%s,whole grid,%.3f," $net $whole]
    if {!$::env(IR_ABLATE)} continue
    set ideal {}
    set before $whole
    foreach {name layers} $groups {
        lappend ideal {*}$layers
        apply_resistances $ideal
        set after [worst_drop $net]
        puts [format "ir layers: %s %-22s %.2f mV (%.2f mV left)" $net $name [expr {$before - $after}] $after]
        puts $table [format "%s,%s,%.3f,%.3f" $net $name $after [expr {$before - $after}]]
        set before $after
    }
}
close $table
