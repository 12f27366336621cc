# Synthesis of one unit for an equivalence proof

# Take the top, netlist, stages folder and period from the command line
lassign $argv top netlist stages period
set sources [lrange $argv 4 end]
set_thread_count $::env(THREADS)

# Read the slow corner as the flow does
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFL* DHL* DLL*}

# Keep every register of the source under its own name and polarity, so that the proof pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions {*}$sources
synthesize -period $period -stages $stages
write_netlist $netlist
report_cell_usage -flat
