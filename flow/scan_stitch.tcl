# Scan chain stitching by location

set block [ord::get_db_block]

# The RTL declares one scan_in and one scan_out port a chain. The first SCAN_CORE_CHAINS chains are
# on core_clk, with their ports on the south edge; the rest are on l2_clk, with their ports on the
# north edge.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set planned_core_chains $::env(SCAN_CORE_CHAINS)

# Trace a clock pin back through buffers and clock gates to its clock port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set through [$inst findITerm CLK]
        if {$through eq "NULL"} {
            set through [$inst findITerm A]
        }
        if {$through eq "NULL"} break
        set net [$through getNet]
    }
    return ""
}

# Group the scan flops by clock
# Spare flops stay off the chains, so that a later change may take one into use by metal alone.
set flops [dict create core_clk {} l2_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}
set core_count [llength [dict get $flops core_clk]]
set l2_count [llength [dict get $flops l2_clk]]
puts "scan stitch: $core_count flops on core_clk, $l2_count on l2_clk"

# Split the chains between the clocks
# Each clock takes chains in proportion to its flops. Of the two splits next to that proportion,
# the one whose longest chain is shortest against its shortest wins, and it must be the split that
# the pins were placed for.
set share [expr {double($chain_count) * $core_count / ($core_count + $l2_count)}]
set best ""
foreach core_chains [lsort -unique [list [expr {int(floor($share))}] [expr {int(ceil($share))}]]] {
    set l2_chains [expr {$chain_count - $core_chains}]
    if {$core_chains < 1 || $l2_chains < 1} continue
    set longest [expr {max(($core_count + $core_chains - 1) / $core_chains, ($l2_count + $l2_chains - 1) / $l2_chains)}]
    set shortest [expr {min($core_count / $core_chains, $l2_count / $l2_chains)}]
    set ratio [expr {double($longest) / $shortest}]
    if {$best eq "" || $ratio < [lindex $best 1]} {
        set best [list $core_chains $ratio]
    }
}
lassign $best core_chains ratio
if {$ratio > 1.10} {
    error "scan stitch: the longest chain would be [format %.3f $ratio] times the shortest"
}
if {$core_chains != $planned_core_chains} {
    error "scan stitch: $core_count and $l2_count flops want $core_chains core chains of $chain_count, the pins were placed for $planned_core_chains"
}
set chains_of [dict create core_clk $core_chains l2_clk [expr {$chain_count - $core_chains}]]

# Find the synchronizer first stages
# A chain must not end on a flop that captures from the other clock or from a reset pin. The data
# input is traced back through up to three levels of logic for either.
set asynchronous_pins {core_rst_n l2_rst_n}
proc captures_across {inst clock} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $::asynchronous_pins} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL" && [$driver findITerm QN] ne "NULL"} {
                    if {[clock_root $clock_pin] ne $clock} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Find the clock gate that drives a flop, or none
proc gate_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            return [$net getName]
        }
    }
    return ""
}

# Order a half slab along y, one clock gate's flops after another
# Neighbours behind one gate share its clock edge, so the shift path between them needs no hold
# buffer. Each gate's flops take the place of their mean y, and flops without a gate stand alone.
proc gate_order {part direction} {
    set units [dict create]
    foreach member $part {
        lassign $member x y inst
        set key [gate_net $inst]
        if {$key eq ""} {
            set key "flop:[$inst getName]"
        }
        dict lappend units $key $member
    }
    set placed {}
    dict for {key members} $units {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 1]
        }
        lappend placed [list [expr {$sum / [llength $members]}] [lsort -integer $direction -index 1 $members]]
    }
    set order {}
    foreach unit [lsort -integer $direction -index 0 $placed] {
        foreach member [lindex $unit 1] {
            lappend order [lindex $member 2]
        }
    }
    return $order
}

# Cut each clock's flops into slabs from west to east, one slab a chain
# Within a slab a core chain runs north along its west half and back south along its east half, so
# that both ends lie near its scan pins on the south edge. An L2 chain runs south and back north,
# toward its pins on the north edge. Flops named as spares are on no chain.
set chains {}
dict for {clock members} $flops {
    set count [dict get $chains_of $clock]
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    set start 0
    for {set slab 0} {$slab < $count} {incr slab} {
        set size [expr {$total / $count + ($slab < $total % $count ? 1 : 0)}]
        set part [lrange $members $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {$size / 2}]
        set outward [expr {$clock eq "core_clk" ? "-increasing" : "-decreasing"}]
        set inward [expr {$clock eq "core_clk" ? "-decreasing" : "-increasing"}]
        set order [concat [gate_order [lrange $part 0 [expr {$half - 1}]] $outward] \
            [gate_order [lrange $part $half end] $inward]]

        # Move a flop that captures from the other clock off the end
        set last [expr {[llength $order] - 1}]
        set swap $last
        while {$swap > 0 && [captures_across [lindex $order $swap] $clock]} {
            incr swap -1
        }
        if {$swap != $last} {
            set end [lindex $order $swap]
            set order [lreplace $order $swap $swap [lindex $order $last]]
            lset order $last $end
        }
        if {[captures_across [lindex $order end] $clock]} {
            error "scan stitch: no flop of a $clock chain may end it"
        }
        set middle [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
        lappend chains [list $middle $clock $order]
    }
}

# Number the core chains from west to east, then the L2 chains from west to east, in the order of
# their pins along each edge
set chains [concat \
    [lsort -integer -index 0 [lsearch -all -inline -index 1 $chains core_clk]] \
    [lsort -integer -index 0 [lsearch -all -inline -index 1 $chains l2_clk]]]

# Give a port its own net
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Give a flop output a net
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains
# The scan outputs are tied low in the RTL. Their tie cells go, and each port moves onto the output
# net of its chain's last flop.
set report [open $::env(STAGE_REPORTS)/scan_chains.txt w]
puts $report "chain clock length first last"
set number 0
foreach chain $chains {
    lassign $chain middle clock order
    set previous [port_net "scan_in\[$number\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set out [$block findBTerm "scan_out\[$number\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIELO* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        $out disconnect
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $out connect $previous
    puts $report "$number $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    incr number
}
close $report
puts "scan stitch: [llength $chains] chains, $core_chains on core_clk, longest against shortest [format %.3f $ratio]"
