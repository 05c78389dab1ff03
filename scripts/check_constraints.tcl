# Holds the placed design to its constraints and supplies: every endpoint
# constrained, every object in the SDC found, macros legally placed, every
# supply pin connected.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# SDC OBJECTS
# Every query in the SDC must find something.

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [unchecked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "SDC: COMMAND $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "SDC: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename unchecked_$command $command
}

# ENDPOINTS

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    fail "timing setup:\n$report"
}

# Each crossing exception must cover real paths.
foreach {from to} {reg_clk clk clk reg_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
    if {![llength $paths]} {
        fail "no path from $from to $to for the crossing exception"
    }
}

# MACROS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macros in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
        fail "macro $name is off the site grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# SUPPLIES

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        fail "supply net $net_name missing"
        continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    if {!$pins} {
        fail "supply net $net_name has no block pin"
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "$open_supplies supply pins are not connected in all"
}
foreach net_name {VDD VSS} {
    sta::redirect_string_begin
    set status [catch {check_power_grid -net $net_name -floorplanning} message]
    set report [sta::redirect_string_end]
    if {$status || [regexp -nocase {unconnected|floating|not connected} $report]} {
        fail "power grid $net_name: $message [string range $report 0 2000]"
    }
}

# RESULT

set result [open $::env(CHECK_RESULT) w]
if {[llength $failures]} {
    puts $result FAIL
    puts "check_constraints: [llength $failures] failures"
} else {
    puts $result PASS
    puts "check_constraints: PASS"
}
close $result
