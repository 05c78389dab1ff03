# Stitches the scan flops into chains by location. Chains 0 to N-2 take the
# clk flops in equal shares, chain N-1 takes the reg_clk flops.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Source port of a clock pin, traced back through buffers, inverters and
# clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# A flop whose D comes straight from a flop of another clock is the first
# stage of a synchronizer.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set clock_pin [$source findITerm CLK]
        if {$clock_pin ne "NULL"} {
            return [expr {[clock_root $clock_pin] ne $clock}]
        }
        set input [$source findITerm A]
        if {$input eq "NULL" || [llength [[$source getMaster] getMTerms]] > 4} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# West to east along the lower half of the strip and back along the upper
# half, so that every chain starts and ends near its west-edge pins.
proc strip_order {entries} {
    set by_height [lsort -integer -index 2 $entries]
    set half [expr {[llength $by_height] / 2}]
    set lower [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
    return [concat $lower $upper]
}

# FLOPS BY CLOCK

set by_clock [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $by_clock $clock]} {
        utl::error FLW 921 "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend by_clock $clock [list $inst {*}[location $inst]]
}

# CHAIN ORDER

set scheduler_flops [lsort -integer -index 2 [dict get $by_clock clk]]
set share [expr {double([llength $scheduler_flops]) / ($chain_count - 1)}]
set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set first [expr {round($chain * $share)}]
    set last [expr {round(($chain + 1) * $share) - 1}]
    lappend chains [list clk [strip_order [lrange $scheduler_flops $first $last]]]
}
lappend chains [list reg_clk [strip_order [dict get $by_clock reg_clk]]]

# STITCHING

set chain 0
foreach entry $chains {
    lassign $entry clock members
    set insts {}
    foreach member $members {
        lappend insts [lindex $member 0]
    }

    # The chain must not end on a synchronizer's first stage.
    set tries [llength $insts]
    while {$tries > 0 && [first_stage [lindex $insts end] $clock]} {
        set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
        incr tries -1
    }
    if {$tries == 0} {
        utl::error FLW 922 "scan chain $chain has only synchronizer first stages"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_${position}"]
            $output connect $previous
        }
        incr position
    }

    # scan_out is tied low until the chain end takes it over.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        set tie [output_iterm $tied]
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            if {$tie ne "NULL"} {
                odb::dbInst_destroy [$tie getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $insts] flops on $clock"
    incr chain
}

# SCAN PORT BUFFERS
# The flow buffers the ports before global placement, when the scan ports have
# no loads yet, so each chain's ports get their buffers here: scan_in drives
# only a buffer, and scan_out is driven by a buffer of its own and not by the
# chain's last net, which also carries the flop's functional loads (run r15:
# 14 scan ports met a flop with no buffer between). Each buffer starts at the
# flop it serves and is legalized with the rest.
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if {$port_buffer eq "NULL"} {
    utl::error FLW 923 "no master $::env(SCAN_PORT_BUFFER) for the scan port buffers"
}
proc scan_port_buffer {block master name location} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        utl::error FLW 924 "scan_in\[$chain\] has [llength $loads] loads after stitching"
    }
    set load [lindex $loads 0]
    set buffer [scan_port_buffer $block $port_buffer scan_in_buffer_$chain [[$load getInst] getLocation]]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    $load disconnect
    $load connect $buffered
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set chain_net [$scan_out getNet]
    set driver [output_iterm $chain_net]
    if {$driver eq "NULL"} {
        utl::error FLW 925 "scan_out\[$chain\] has no driver after stitching"
    }
    set buffer [scan_port_buffer $block $port_buffer scan_out_buffer_$chain [[$driver getInst] getLocation]]
    set port_side [odb::dbNet_create $block scan_out_buffered_$chain]
    $scan_out disconnect
    $scan_out connect $port_side
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_side
    incr port_buffers 2
}
puts "scan ports: $port_buffers buffers"

# Port buffers and timing-driven repair added cells after the grid was built.
global_connect
