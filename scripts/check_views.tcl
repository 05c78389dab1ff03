source [file dirname [info script]]/view_arcs.tcl
set_thread_count $::env(VIEW_THREADS)

set mode $::env(CHECK_MODE)
set corners {slow fast}
set libraries [dict create slow $::env(CHECK_SLOW_LIB) fast $::env(CHECK_FAST_LIB)]
set work $::env(CHECK_WORK)
# Shift is timed on the functional models, which also carry arcs that shift
# has no path for (the fetch request and grant data outputs).
set extra_allowed [expr {[info exists ::env(CHECK_EXTRA_ARCS)] && $::env(CHECK_EXTRA_ARCS)}]

# Largest difference between an arc of the model, as the parent times it, and
# the same arc of the routed block, a quarter of the 8 ps hold uncertainty.
# The input checks are scalars and read back to the 5 decimals written. The
# clock-to-output and transition tables are read at the block's 10 fF budget
# load.
set tolerance 2.0

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check views: FAIL $message"
}

# LIBERTY
# Every line must be one of the forms that write_timing_model writes. The
# arcs are read with their scalar values. Tables count as present.

proc liberty_arcs {file} {
    set source [open $file]
    set lines [split [read $source] "\n"]
    close $source
    set arcs {}
    set groups {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*$} $line]} continue
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend groups [list $group $name]
            if {$group eq "pin"} {
                set pin $name
            } elseif {$group eq "timing"} {
                set related ""
                set type ""
                set values {}
            }
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $groups]} {
                error "check views: $file line $number closes no group"
            }
            if {[lindex $groups end 0] eq "timing" && $type ni {min_clock_tree_path max_clock_tree_path}} {
                if {$related eq "" || $type eq ""} {
                    error "check views: $file line $number: timing group of $pin without related_pin or timing_type"
                }
                dict set arcs [list $pin $related $type] $values
            }
            set groups [lrange $groups 0 end-1]
            continue
        }
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$} $line -> attribute value]} {
            if {[lindex $groups end 0] eq "timing"} {
                if {$attribute eq "related_pin"} {
                    set related $value
                } elseif {$attribute eq "timing_type"} {
                    set type $value
                }
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> attribute value]} {
            set group [lindex $groups end 0]
            set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
            if {$attribute eq "values" && [lindex $groups end-1 0] eq "timing" && [dict exists $tables $group]} {
                set rf [dict get $tables $group]
                if {$group in {rise_constraint fall_constraint}} {
                    if {![regexp {^"(-?[0-9.]+)"$} [string trim $value] -> number_value]} {
                        error "check views: $file line $number: check arc without a scalar value"
                    }
                    dict set values $rf $number_value
                } else {
                    dict set values $rf table
                }
            }
            continue
        }
        error "check views: $file line $number is not read: $line"
    }
    if {[llength $groups]} {
        error "check views: $file ends inside [lindex $groups end 0]"
    }
    return $arcs
}

proc block_arcs {file} {
    set source [open $file]
    set lines [split [string trimright [read $source]] "\n"]
    close $source
    set arcs {}
    set clocks {}
    set count 0
    foreach line $lines {
        if {[regexp {^clock (\S+) ([0-9.]+) (\S+)$} $line -> clock period pin]} {
            dict set clocks $clock [list $period $pin]
        } elseif {[regexp {^(nominal|derated) (\S+) (\S+) (\S+) (rise|fall) (-?[0-9.]+)$} $line -> kind port related type rf value]} {
            dict set arcs $kind [list $port $related $type] $rf $value
            incr count
        } elseif {[regexp {^slew (\S+) (rise|fall) ([0-9.]+)$} $line -> port rf value]} {
            dict set arcs slew $port $rf $value
            incr count
        } elseif {[regexp {^end (\d+)$} $line -> written]} {
            if {$written != $count} {
                error "check views: $file has $count of its $written values"
            }
            return [list $clocks $arcs]
        } else {
            error "check views: $file has an unparsed line: $line"
        }
    }
    error "check views: $file has no end line"
}

set block {}
foreach corner $corners {
    set file $work/block_${mode}_$corner.arcs
    if {![file exists $file]} {
        error "check views: $file is missing"
    }
    lassign [block_arcs $file] clocks arcs
    dict set block $corner $arcs
}

set model {}
foreach corner $corners {
    dict set model $corner [liberty_arcs [dict get $libraries $corner]]
}

# PARENT
# Two instances on the abstract and both models, as the NIC top reads them.

read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $libraries $corner]
}

set master [[ord::get_db] findMaster txsch]
if {$master eq "NULL"} {
    error "check views: the LEF has no txsch"
}
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set width -1
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {[dict exists $buses $name] ? max($bit, [lindex [dict get $buses $name] 1]) : $bit}]
    }
    dict set buses $name [list [string tolower [$mterm getIoType]] $width]
}

set ports {}
set declarations {}
set body {}
dict for {clock properties} $clocks {
    set pin [lindex $properties 1]
    lappend ports $pin
    lappend declarations "  input $pin;"
}
foreach instance {u0 u1} {
    set connections {}
    dict for {name properties} $buses {
        lassign $properties direction width
        if {[dict exists $clocks $name]} {
            lappend connections ".$name\($name\)"
            continue
        }
        set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
        lappend ports ${instance}_$name
        lappend declarations "  $direction $range${instance}_$name;"
        lappend connections ".$name\(${instance}_$name\)"
    }
    lappend body "  txsch $instance ([join $connections {, }]);"
}
set netlist $work/txsch_pair_$mode.v
set sink [open $netlist w]
puts $sink "module txsch_pair ([join $ports {, }]);"
puts $sink [join $declarations "\n"]
puts $sink [join $body "\n"]
puts $sink "endmodule"
close $sink

read_verilog $netlist
link_design txsch_pair

dict for {clock properties} $clocks {
    lassign $properties period pin
    create_clock -name $clock -period $period [get_ports $pin]
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

proc instance_ports {direction instance} {
    set ports {}
    foreach port [data_ports $direction] {
        if {[string match ${instance}_* [get_full_name $port]]} {
            lappend ports $port
        }
    }
    return $ports
}

set parent {}
set parent_slews {}
foreach instance {u0 u1} {
    set outputs [instance_ports output $instance]
    foreach corner $corners {
        dict set parent $corner $instance [output_arcs $outputs $corner ${instance}_]
        dict set parent_slews $corner $instance [output_slews $outputs $corner ${instance}_]
    }
}
foreach instance {u0 u1} {
    set inputs [instance_ports input $instance]
    foreach corner $corners {
        dict set parent $corner $instance [dict merge [dict get $parent $corner $instance] \
            [input_arcs $inputs [dict keys $clocks] $corner ${instance}_]]
    }
}

# COMPARISON
# Every arc of the block against the same arc of each instance, and the
# Liberty as written against what the parent read.

set report [open $::env(CHECK_REPORT) w]
puts $report "mode $mode, tolerance $tolerance ps"
foreach corner $corners {
    set nominal [dict get $block $corner nominal]
    set written [dict get $model $corner]
    set compared 0
    set extra 0
    set worst {0 none}
    foreach instance {u0 u1} {
        set timed [dict get $parent $corner $instance]
        foreach key [lsort -unique [concat [dict keys $nominal] [dict keys $timed]]] {
            if {[string match *_early [lindex $key 2]]} continue
            if {![dict exists $nominal $key]} {
                if {$extra_allowed} {
                    incr extra
                } else {
                    fail "$mode $corner $instance: the model has an arc that the block lacks: $key"
                }
                continue
            }
            if {![dict exists $timed $key]} {
                fail "$mode $corner $instance: the model lacks the arc $key"
                continue
            }
            if {![dict exists $written $key]} {
                fail "$mode $corner: the Liberty has no timing group for $key"
                continue
            }
            incr compared
            foreach rf {rise fall} {
                set present [list [dict exists $nominal $key $rf] [dict exists $timed $key $rf] [dict exists $written $key $rf]]
                if {$present eq {0 0 0}} continue
                if {$present ne {1 1 1}} {
                    fail "$mode $corner $instance: $key $rf present in block, parent and Liberty: $present"
                    continue
                }
                set difference [expr {[dict get $timed $key $rf] - [dict get $nominal $key $rf]}]
                if {abs($difference) > [lindex $worst 0]} {
                    set worst [list [expr {abs($difference)}] "$key $rf"]
                }
                set line [format "%s %-6s %-24s %-8s %-13s %s block %9.3f model %9.3f difference %7.3f" \
                    $corner $instance {*}$key $rf [dict get $nominal $key $rf] [dict get $timed $key $rf] $difference]
                puts $report $line
                if {abs($difference) > $tolerance} {
                    fail "$mode $corner $instance: $line"
                }
                set value [dict get $written $key $rf]
                if {$value ne "table" && abs($value - [dict get $timed $key $rf]) > 0.001} {
                    fail "$mode $corner $instance: $key $rf reads [dict get $timed $key $rf] ps from $value ps written"
                }
            }
        }
        foreach key [dict keys $written] {
            if {![dict exists $timed $key]} {
                fail "$mode $corner $instance: the Liberty arc $key is not timed in the parent"
            }
        }
    }

    # Output transitions
    set slews [dict get $block $corner slew]
    set transitions 0
    set worst_slew {0 none}
    foreach instance {u0 u1} {
        set timed [dict get $parent_slews $corner $instance]
        foreach port [lsort -unique [concat [dict keys $slews] [dict keys $timed]]] {
            foreach rf {rise fall} {
                if {![dict exists $slews $port $rf] || ![dict exists $timed $port $rf]} {
                    fail "$mode $corner $instance: $port $rf transition present in block and parent: [dict exists $slews $port $rf] [dict exists $timed $port $rf]"
                    continue
                }
                incr transitions
                set difference [expr {[dict get $timed $port $rf] - [dict get $slews $port $rf]}]
                if {abs($difference) > [lindex $worst_slew 0]} {
                    set worst_slew [list [expr {abs($difference)}] "$port $rf"]
                }
                set line [format "%s %-6s %-24s transition    %s block %9.3f model %9.3f difference %7.3f" \
                    $corner $instance $port $rf [dict get $slews $port $rf] [dict get $timed $port $rf] $difference]
                puts $report $line
                if {abs($difference) > $tolerance} {
                    fail "$mode $corner $instance: $line"
                }
            }
        }
    }
    if {$transitions == 0} {
        fail "$mode $corner: no output transition compared"
    }

    # What the model leaves to the parent: the block's derates, and the early
    # clock-to-output, since the model has the late one only.
    set derated [dict get $block $corner derated]
    set ocv {0 none}
    set early {0 none}
    dict for {key values} $nominal {
        dict for {rf value} $values {
            if {![dict exists $derated $key $rf]} {
                fail "$mode $corner: the derated block lacks $key $rf"
                continue
            }
            set type [lindex $key 2]
            if {[string match *_early $type]} {
                set late [list [lindex $key 0] [lindex $key 1] [string range $type 0 end-6]]
                set spread [expr {[dict get $nominal $late $rf] - [dict get $derated $key $rf]}]
                if {$spread > [lindex $early 0]} {
                    set early [list $spread "$key $rf"]
                }
                continue
            }
            set added [expr {[dict get $derated $key $rf] - $value}]
            if {$added > [lindex $ocv 0]} {
                set ocv [list $added "$key $rf"]
            }
        }
    }

    set summary [format "%s %s: %d arcs compared, %d on each instance, largest difference %.3f ps (%s)" \
        $mode $corner $compared [expr {$compared / 2}] {*}$worst]
    if {$extra_allowed} {
        append summary [format ", %d arcs of the model not timed in %s" [expr {$extra / 2}] $mode]
    }
    puts $report $summary
    puts "check views: $summary"
    set summary [format "%s %s: %d output transitions compared, largest difference %.3f ps (%s)" \
        $mode $corner $transitions {*}$worst_slew]
    puts $report $summary
    puts "check views: $summary"
    set note [format "%s %s: note: the block's derates add up to %.1f ps to an arc (%s)" $mode $corner {*}$ocv]
    puts $report $note
    puts "check views: $note"
    set note [format "%s %s: note: the derated early clock-to-output is up to %.1f ps below the model's (%s)" $mode $corner {*}$early]
    puts $report $note
    puts "check views: $note"
    if {$compared == 0} {
        fail "$mode $corner: no arc compared"
    }
}
close $report

set result [open $::env(CHECK_RESULT) w]
puts $result [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $result
