# Power of one workload at the typical corner

# Read the routed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
puts "power: design read with [llength [get_cells *]] instances"

# Annotate the activity
read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT)/annotation.txt
puts "power: [string map {\n { }} [string trim [read [set handle [open $::env(POWER_OUT)/annotation.txt]]]]]"
close $handle

# Report power by group
report_power -digits 6 > $::env(POWER_OUT)/power.rpt
report_power -digits 6 -format json > $::env(POWER_OUT)/power.json

# Write the origin of the activity that each pin's power was taken with
# The timer gives a clock pin that its propagation did not reach the full rate of its clock, whatever
# the activity file says, so each such pin is listed with its net for a check against the file.
set origins [dict create]
set out [open $::env(POWER_OUT)/clock_pins.tsv w]
puts $out "pin\tnet\tdensity"
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ni {input output inout}} {
            continue
        }
        lassign [get_property $pin activity] density duty origin
        dict incr origins $origin
        if {$origin eq "clock"} {
            set net [get_nets -quiet -of_objects $pin]
            puts $out [join [list [get_full_name $pin] [expr {$net eq "" ? "" : [get_full_name $net]}] $density] \t]
        }
    }
}
close $out
set out [open $::env(POWER_OUT)/origins.tsv w]
puts $out "origin\tpins"
dict for {origin count} $origins {
    puts $out "$origin\t$count"
}
close $out
puts "power: activity origins of the pins: $origins"
puts "power: report of [file tail $::env(POWER_SAIF)] written"
