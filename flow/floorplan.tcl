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
# A data macro's bank is the first index in its name. A bank of two macros has "hi" in the name of
# its high half's own level, and a bank of one 256-bit macro takes the bank's role alone.
set roles {}
foreach name [macros_of $::env(DATA_MACRO)] {
    set plain [string map {\\ {}} $name]
    if {![regexp {\[(\d+)\]} $plain -> bank]} {
        error "floorplan: no bank index in $name"
    }
    if {$::env(DATA_MACRO) eq "fakeram7_256x256"} {
        dict set roles data_$bank $name
        continue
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

# Power grid
source $::env(POWER_GRID_TCL)

# Swap the flops for scan flops
source $::env(SCAN_SWAP_TCL)

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "floorplan: written [file tail $::env(STAGE_ODB)] and [file tail $::env(STAGE_DEF)]"
