# PORT ARCS
# Both sides of the view check time a port as write_timing_model does. An
# input is timed from an arrival of 0 at the port, as margin = data arrival -
# capture clock latency + check, the worst over its endpoints for each capture
# clock. An output is timed as the arrival from each launching clock edge,
# and its transition is the late one at the port. Arcs are dicts of
# {port related_pin timing_type} -> {rise|fall ps}.

proc clock_source {clock} {
    return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

proc tag_clock {tag} {
    if {![regexp {^\S+ (\S+) [v^](?:max|min) (\S+) ([v^]) } $tag -> scene clock mark]} {
        error "arcs: unparsed path tag: $tag"
    }
    return [list $scene $clock $mark]
}

proc merge_arc {arcs_name key rf value side} {
    upvar $arcs_name arcs
    if {[dict exists $arcs $key $rf]} {
        set value [tcl::mathfunc::$side $value [dict get $arcs $key $rf]]
    }
    dict set arcs $key $rf $value
}

proc output_arcs {outputs scene prefix} {
    # The arrivals are read off the vertices, so the search must have run.
    sta::worst_slack_cmd max
    set arcs {}
    foreach port $outputs {
        set name [string range [get_full_name $port] [string length $prefix] end]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach side {max min} {
            foreach rf {rise fall} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    lassign [tag_clock [$path tag]] path_scene clock mark
                    if {$path_scene ne $scene} continue
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
                    if {$side eq "min"} {
                        append type _early
                    }
                    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
                    merge_arc arcs [list $name [clock_source $clock] $type] $rf $time $side
                }
                $paths finish
            }
        }
    }
    return $arcs
}

# The late transition at each output, in ps.
proc output_slews {outputs scene prefix} {
    sta::worst_slack_cmd max
    set slews {}
    foreach port $outputs {
        set name [string range [get_full_name $port] [string length $prefix] end]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            dict set slews $name $rf [$vertex slew_scenes_string $rf [list [sta::find_scene $scene]] max 0 5]
        }
    }
    return $slews
}

proc input_arcs {inputs clocks scene prefix} {
    set arcs {}
    foreach clock $clocks {
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            set name [string range [get_full_name $port] [string length $prefix] end]
            foreach side {max min} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                foreach rf {rise fall} {
                    set ends [find_timing_paths -${rf}_from $port -path_delay $side -scenes $scene \
                        -group_path_count 8 -endpoint_path_count 1]
                    foreach end $ends {
                        if {[get_name [$end target_clk]] ne $clock || [$end is_path_delay]} continue
                        lassign [tag_clock [[$end target_clk_path] tag]] path_scene path_clock mark
                        set type ${check}_[expr {$mark eq "^" ? "rising" : "falling"}]
                        if {$side eq "max"} {
                            set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
                        } else {
                            set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
                        }
                        merge_arc arcs [list $name [clock_source $clock] $type] $rf [expr {$margin * 1e12}] max
                    }
                }
            }
        }
        unset_input_delay -clock [get_clocks $clock] $inputs
    }
    return $arcs
}

proc data_ports {direction} {
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [clock_source [get_name $clock]]
    }
    set ports {}
    foreach port [all_${direction}s] {
        if {[get_full_name $port] ni $clocks} {
            lappend ports $port
        }
    }
    return $ports
}
