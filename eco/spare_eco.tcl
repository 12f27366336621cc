# Functional ECO of tl1_slice on spare cells

# Read the routed release at the slow and fast corners, in both modes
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
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(CLOCK_REPORT_TCL)
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Record every instance's master and place, to show afterwards that none changed
proc placement_list {block} {
    set places {}
    foreach inst [$block getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $places]
}
set places_before [placement_list $block]

# Reconnect a pin, creating its new net when needed, and note the nets it touches
set touched {}
proc eco_connect {instance pin net_name} {
    global block touched
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $instance"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "eco: net $net_name created"
    }
    # Spare cells and their tie nets are kept from repair: lift that for the change and restore it
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend touched $net_name
    puts "eco: $instance/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Connect the spare cells as the plan says
global_route -start_incremental
source $::env(ECO_PLAN_TCL)
set touched [lsort -unique $touched]

# Take the wires off the touched nets and route them again
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets to route: [join $touched { }]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1
set markers 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match -nocase "*violation type*" $line]} {
        incr markers
    }
}
close $drc
puts "eco: detailed routing done, $markers violations left"

# Stop if any instance was added, removed, moved or resized
if {[placement_list $block] ne $places_before} {
    error "eco: the instances differ from the release's"
}
puts "eco: [llength $places_before] instances as in the release"

# Save the database, its DEF, the routed netlist and the constraints
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] $::env(STAGE_NETLIST)
write_sdc $::env(STAGE_SDC)
set out [open $reports/touched_nets.txt w]
puts $out [join $touched "\n"]
close $out
puts "eco: written [file tail $::env(STAGE_ODB)], [file tail $::env(STAGE_DEF)], [file tail $::env(STAGE_NETLIST)] and [file tail $::env(STAGE_SDC)]"

# Give the cut layers the platform's via resistances in ohms, and extract
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_SPEF)
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(STAGE_SPEF)
}
puts "eco: wires extracted"

# Report timing and the clock trees
set summary [write_clock_report $reports/clock_tree.txt {core_clk l2_clk} {slow fast}]
set out [open $reports/summary.txt w]
foreach side {max min} word {setup hold} {
    with_output_to_variable worst {
        report_worst_slack -$side
    }
    puts "eco: $word worst slack [lindex $worst end] ps"
    puts $out "${word}_wns_ps [lindex $worst end]"
}
close $out
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/setup_paths_$name.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/hold_paths_$name.txt
}
foreach name $touched {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            report_checks -through [get_pins [$iterm getName]] -path_delay max -digits 1 >> $reports/touched_setup.txt
            report_checks -through [get_pins [$iterm getName]] -path_delay min -digits 1 >> $reports/touched_hold.txt
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Draw the layout without the power grid in OpenROAD, which reads the DEF
set script [open $::env(STAGE_WORK)/final_picture.tcl w]
puts $script "read_lef $::env(TECH_LEF)"
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    puts $script "read_lef $lef"
}
puts $script "read_def $::env(STAGE_DEF)"
puts $script "save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_PICTURE)"
close $script
exec env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $::env(STAGE_WORK)/final_picture.tcl \
    > $::env(STAGE_WORK)/final_picture.log 2>@1
puts "eco: picture in [file tail $::env(STAGE_PICTURE)]"
