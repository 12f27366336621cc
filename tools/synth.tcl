# Synthesis of tl1_slice

# Take the netlist, reports folder, constraints and sources from the command line
lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the slow corner, flavours in order of preference and the macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)
read_lef {*}$::env(MACRO_LEFS)

# Keep flops that have a scan twin
# DFFHQx4 has no scan twin, and the fractional sizes crowd the rows. Scan flops come in after the
# floorplan, and the design has no latches.
set_dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFL* DHL* DLL*}

# Keep registers as written
# Registers that are constant, equal or complementary from reset on would otherwise be dropped or
# joined, which the register check of sign-off cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie each constant port on its own, so that scan stitching can take the scan outputs over
set_tie_cells -per_port

# Read the design
set_reset_inputs {core_rst_n l2_rst_n}
set defines {}
foreach name $::env(RTL_DEFINES) {
    lappend defines -define $name
}
read_rtl -top tl1_slice -ignore_assertions {*}$defines {*}$sources
read_sdc -read_dir [file dirname $::env(SIGNOFF_HELPER)] $sdc

# Keep every instantiated clock gate, the always-enabled ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $reports/stages
write_netlist $netlist

# Reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 5 > $reports/paths.txt
report_estimate > $reports/estimate.txt

# Count flops by clock domain
set out [open $reports/flops.txt w]
foreach clock {core_clk l2_clk} {
    set flops 0
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match DFFHQN* [get_property $cell ref_name]]} {
            incr flops
        }
    }
    puts $out "$clock $flops"
}
close $out
