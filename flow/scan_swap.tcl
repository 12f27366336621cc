# Scan flop swap

# Find the scan enable
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

# Swap every plain flop for the scan flop of its size and flavour
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $master"
    }

    # Make the twin and move the nets over
    # SDFH, like DFFHQN, stores QN = !D, so the data path keeps its polarity. A chain from QN to SI
    # inverts at every stage. SI stays open until the chains are stitched after global placement.
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan swap: $plain DFFHQN flops left"
}
puts "scan swap: $swapped flops now SDFH"
