source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(CHECK_SPEF)

# A miss that stands in signoff/pending under its own key is printed but not counted.
set pending_keys {}
if {[info exists ::env(PENDING_FILE)] && [file exists $::env(PENDING_FILE)]} {
    set pending [open $::env(PENDING_FILE)]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $pending
}
set failures 0
set misses 0
proc miss {key message} {
    incr ::misses
    if {[lsearch -exact $::pending_keys $key] >= 0} {
        puts "PENDING ($key): $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

# LAYER RC
# The estimate applies the layer values of the flow to the wire that the
# router laid on each layer, and the via value to each cut. This measures the
# layer values alone. An estimate on the placement would add the error of the
# Steiner tree against the routed path, which no layer value can correct.
# Units here are ohm and fF per um, ohm per cut.

set scene [sta::cmd_scene]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
    set number [$layer getNumber]
    if {[$layer getRoutingLevel] > 0} {
        set kind($number) wire
        set name($number) [$layer getName]
        set resistance($number) [expr {[est::layer_resistance $layer $scene] * 1e-6}]
        set capacitance($number) [expr {[est::layer_capacitance $layer $scene] * 1e9}]
    } elseif {[$layer getType] eq "CUT"} {
        set kind($number) cut
        set resistance($number) [$layer getResistance]
    }
}

# NETS

set minimum_length 20.0
set nets_file [open $::env(REPORTS_DIR)/correlate_rc_nets.csv w]
puts $nets_file "net,layer,length_um,estimated_ff,extracted_ff,estimated_ohm,extracted_ohm"
set skipped 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] || [$db_net getWire] eq "NULL"} {
        continue
    }
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    set length 0.0
    set longest 0.0
    set carrier ""
    set estimated_c 0.0
    set estimated_r 0.0
    for {set number 0} {$number < [llength $lengths]} {incr number} {
        set amount [lindex $lengths $number]
        if {!$amount || ![info exists kind($number)]} {
            continue
        }
        if {$kind($number) eq "cut"} {
            set estimated_r [expr {$estimated_r + $amount * $resistance($number)}]
            continue
        }
        set microns [expr {double($amount) / $dbu}]
        set length [expr {$length + $microns}]
        set estimated_c [expr {$estimated_c + $microns * $capacitance($number)}]
        set estimated_r [expr {$estimated_r + $microns * $resistance($number)}]
        if {$microns > $longest} {
            set longest $microns
            set carrier $name($number)
        }
    }
    if {$length <= $minimum_length} {
        continue
    }
    set extracted_c [expr {[$net wire_capacitance $scene max] * 1e15}]
    set extracted_r [rsz::sum_parasitic_network_resist $net]
    if {$extracted_c <= 0.0 || $extracted_r <= 0.0} {
        incr skipped
        continue
    }
    puts $nets_file [format "%s,%s,%.2f,%.4f,%.4f,%.2f,%.2f" [get_full_name $net] $carrier $length \
        $estimated_c $extracted_c $estimated_r $extracted_r]
    lappend c_error($carrier) [expr {100.0 * ($estimated_c - $extracted_c) / $extracted_c}]
    lappend r_error($carrier) [expr {100.0 * ($estimated_r - $extracted_r) / $extracted_r}]
}
close $nets_file

# An extraction that has lost nets is no basis for a comparison.
if {$skipped} {
    utl::error FLW 971 "$skipped routed nets over $minimum_length um have no extracted parasitics"
}
if {![array size c_error]} {
    utl::error FLW 972 "no routed signal net over $minimum_length um"
}

# PER LAYER
# Errors are estimate against extraction, in percent. A layer value is judged
# by its median error, because the spread around it comes from the neighbours
# of each wire, which no layer value can follow.

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc within {values limit} {
    set count 0
    foreach value $values {
        if {abs($value) <= $limit} {
            incr count
        }
    }
    return [expr {100.0 * $count / [llength $values]}]
}

set c_limit 5.0
set r_limit 10.0
set lines {}
lappend lines "Layer RC of the flow on the routed wire against extraction, signal nets over $minimum_length um"
lappend lines "[file tail $::env(CHECK_ODB)], [file tail $::env(CHECK_SPEF)], $::env(LAYER_PARASITICS_FILE)"
lappend lines ""
lappend lines [format "%-6s %6s | %8s %8s %8s | %8s %8s %8s" layer nets "C median" "C mean" "C <5%" "R median" "R mean" "R <10%"]
set total 0
foreach number [lsort -integer [array names name]] {
    set layer $name($number)
    if {![info exists c_error($layer)]} {
        continue
    }
    set count [llength $c_error($layer)]
    incr total $count
    set c_median [median $c_error($layer)]
    set r_median [median $r_error($layer)]
    lappend lines [format "%-6s %6d | %+7.1f%% %+7.1f%% %7.0f%% | %+7.1f%% %+7.1f%% %7.0f%%" $layer $count \
        $c_median [expr {[tcl::mathop::+ {*}$c_error($layer)] / $count}] [within $c_error($layer) $c_limit] \
        $r_median [expr {[tcl::mathop::+ {*}$r_error($layer)] / $count}] [within $r_error($layer) $r_limit]]
    if {abs($c_median) > $c_limit} {
        miss rc_correlation [format "%s capacitance is %+.1f%% off extraction (median of %d nets)" $layer $c_median $count]
    }
    if {abs($r_median) > $r_limit} {
        miss rc_correlation [format "%s resistance is %+.1f%% off extraction (median of %d nets)" $layer $r_median $count]
    }
}
set report [open $::env(REPORTS_DIR)/correlate_rc.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "correlate rc: $verdict, $total nets, $misses layer values outside 5% (C) or 10% (R), report $::env(REPORTS_DIR)/correlate_rc.rpt"
set result [open $::env(CHECK_RESULT) w]
puts $result $verdict
close $result
