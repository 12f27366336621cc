# Scan shift mode of tl1_slice

set_cmd_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name l2_clk -period 10000 [get_ports l2_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk l2_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk l2_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Chain clocks
# Each chain shifts on the clock of its first flop, which is looked up before scan_en is held
# high, because OpenSTA passes no edge through a clock gate whose SE input is constant 1.
# Chains that are not stitched yet drive nothing and get no budget.
set chain_clocks {}
for {set chain 0} {[llength [get_ports -quiet scan_in[$chain]]]} {incr chain} {
    foreach pin [get_fanout -from [get_ports scan_in[$chain]] -endpoints_only -flat] {
        set clock_pins [get_pins -of_objects [$pin instance] -filter "is_register_clock"]
        foreach clock [get_property $clock_pins clocks] {
            dict set chain_clocks $chain [get_name $clock]
        }
    }
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan held on
# Scan enable is high for the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets from the mean clock arrival
# Sign-off sources its helper itself. Other sessions find it through SIGNOFF_HELPER, which the
# Makefile sets beside the sign-off command.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_HELPER)
}
set core [at_mean_arrival core_clk]
set l2 [at_mean_arrival l2_clk]

# Core clock ports
set inputs [get_ports {req_* rsp_* mmu_*} -filter "direction == input"]
set outputs [get_ports {req_* rsp_* mmu_*} -filter "direction == output"]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs

# L2 clock ports
set inputs [get_ports {l2_req_* l2_fill_* l2_inv_*} -filter "direction == input"]
set outputs [get_ports {l2_link_up l2_req_* l2_fill_* l2_inv_*} -filter "direction == output"]
set_input_delay {*}$l2 -max 3000 $inputs
set_input_delay {*}$l2 -min 0 $inputs
set_output_delay {*}$l2 -max 3000 $outputs
set_output_delay {*}$l2 -min 0 $outputs

# Scan ports
dict for {chain clock} $chain_clocks {
    set outside [expr {$clock eq "core_clk" ? $core : $l2}]
    set_input_delay {*}$outside -max 3000 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 3000 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# Resets
# Both reset pins are asynchronous and go straight to their reset synchronizers. The bound keeps
# the pin-to-synchronizer wire within half a core cycle, and hold means nothing for them.
# The input delays of zero give each pin a launch clock, so that no endpoint is left unconstrained;
# the maximum delay then takes the place of the setup check.
set resets [get_ports {core_rst_n l2_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock l2_clk [get_ports l2_rst_n]
set_max_delay 500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock domain crossings
# Gray pointers cross through three-flop synchronizers and link states through two; fill, request
# and invalidation slots are read only after their pointer has crossed. The bound of 800 ps from
# the plan, section Clock crossings, 33 ps below the l2_clk period, lets the bits of a pointer that
# steps on two consecutive l2_clk edges arrive in the order of their steps, and lets slot data
# settle before their pointer. Clock latency is left out of the bound, and hold has no meaning here.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks l2_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks l2_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks l2_clk]
set_false_path -hold -from [get_clocks l2_clk] -to [get_clocks core_clk]
