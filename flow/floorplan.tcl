# Floorplan of tl1_slice

# Read the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tl1_slice
read_sdc $::env(FUNC_SDC)

# Outline
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Find the macros by master
proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Name each macro by its role
# A data macro's bank is the first index in its name, and its high half has "hi" in the name of
# its own level.
set roles {}
foreach name [macros_of fakeram_256x128] {
    set plain [string map {\\ {}} $name]
    if {![regexp {\[(\d+)\]} $plain -> bank]} {
        error "floorplan: no bank index in $name"
    }
    set half [expr {[regexp -nocase {hi[a-z]*$|\.[a-z_]*hi[a-z_]*\.} $plain] ? "high" : "low"}]
    dict set roles data_${bank}_$half $name
}
dict set roles tag [macros_of fakeram7_64x256]
dict set roles miss_fifo [macros_of fakeregfile_128x64]
foreach name [macros_of fakeram7_256x32] index {0 1} {
    dict set roles rmap_$index $name
}

# Place the macros on their sites
source $::env(PLAN_TCL)
if {[lsort [dict keys $roles]] ne [lsort [dict keys $macro_site]]} {
    error "floorplan: macros [lsort [dict keys $roles]] do not match the sites [lsort [dict keys $macro_site]]"
}
dict for {role name} $roles {
    if {[llength $name] != 1} {
        error "floorplan: $role is taken by [llength $name] macros"
    }
    lassign [dict get $macro_site $role] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts "floorplan: $role $name at $x $y $orientation"
}

# Place the pins by interface and edge
suppress_message PPL 70
source $::env(PINS_TCL)

# Cut the rows around the macros and place taps
# The rows stop a halo short of each macro, which is the keep-out for standard cells.
set halo $::env(MACRO_HALO)
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $::env(TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 0.513

# Read the bump array
set bumps [open $::env(BUMPS_CSV)]
set columns {}
set rows {}
foreach line [lrange [split [read $bumps] "\n"] 1 end] {
    if {$line eq ""} continue
    lassign [split $line ","] name net x y
    lappend columns $x
    lappend rows $y
}
close $bumps
set columns [lsort -real -unique $columns]
set rows [lsort -real -unique $rows]
set pitch $::env(BUMP_PITCH)

# Upper straps under the bumps
# Each bump column has a VDD and a VSS strap on M9 on either side of its centre, so that a bump of
# either net lands on its own strap. M8 carries pairs at half the bump pitch to spread the current
# across the M5 straps below. The offsets of pdngen count to a strap's centre.
set width $::env(UPPER_STRAP_WIDTH)
set spacing $::env(UPPER_STRAP_SPACING)
set pair [expr {$width + $spacing}]
set m9_offset [expr {[lindex $columns 0] - $margin - $pair / 2}]
set m8_pitch [expr {$pitch / 2.0}]
set m8_offset [expr {[lindex $rows 0] - $margin - $pair / 2}]
if {$m9_offset < $width || $m8_offset < $width} {
    error "floorplan: the first bump column or row lies too close to the core edge for its straps"
}
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $m9_offset -starts_with POWER

# Connect the layers
# Vias from M5 up to M8 stand at 78 nm and between M8 and M9 at 114 nm, because the stock via
# arrays break the V6, V7 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins on M4 join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells [list {*}$::env(MACROS)] -halo [list $halo $halo $halo $halo] \
    -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Swap the flops for scan flops
source $::env(SCAN_SWAP_TCL)

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "floorplan: written [file tail $::env(STAGE_ODB)] and [file tail $::env(STAGE_DEF)]"
