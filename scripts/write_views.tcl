source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(VIEW_THREADS)

# ROUTED BLOCK
# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output. The SDC is sourced after the extraction is read, so
# that the port budgets' reference registers are picked on extracted clock
# arrivals, as sign-off picks them.

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# MODE CONSTRAINTS
# The parent times the model with its own drivers and loads. Kept,
# write_timing_model counts the port driver into every arc, and the SDC's
# 10 fF output load into the clock-to-output tables once more on top of
# their own load axis (34 ps at SS on run r18), so set_driving_cell and
# set_load are skipped while the mode's SDC is sourced.

foreach command {set_driving_cell set_load} {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
}
foreach sdc $::env(VIEW_SDC) {
    source $sdc
}
foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::kept_$command ::$command
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL

# The clock-to-output tables leave out the block's wire from the output driver
# to the pin, so the model is written outside the views and shifted onto the
# block's arrivals by correct_output_arcs.py.
if {[info exists ::env(VIEW_LIBRARY)]} {
    set liberty $::env(VIEW_LIBERTY)
    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name txsch $liberty

    # write_timing_model leaves the area attribute without its semicolon,
    # which stricter Liberty readers reject.
    set source [open $liberty]
    set text [read $source]
    close $source
    regsub -line {^(\s*area\s*:\s*[0-9.eE+-]+)\s*$} $text {\1;} text
    set sink [open $liberty w]
    puts -nonewline $sink $text
    close $sink
}

# ABSTRACT

# The top places the block R0, MX, MY or R180, never turned by a quarter,
# because its pins and M9 supply pins are laid for a long side running east
# to west. write_abstract_lef gives no SYMMETRY, so it is added after SIZE.
if {[info exists ::env(VIEW_LEF)]} {
    set lef $::env(VIEW_LEF)
    write_abstract_lef -bloat_occupied_layers $lef

    set source [open $lef]
    set text [read $source]
    close $source
    if {[regexp -line {^[ \t]*SYMMETRY\M.*$} $text line]} {
        if {![regexp {^\s*SYMMETRY\s+X\s+Y\s*;\s*$} $line]} {
            error "views: the abstract has $line, the top needs SYMMETRY X Y"
        }
    } elseif {![regsub -line {^([ \t]*)(SIZE[ \t]+[0-9.]+[ \t]+BY[ \t]+[0-9.]+[ \t]*;)[ \t]*$} $text "\\1\\2\n\\1SYMMETRY X Y ;" text]} {
        error "views: the abstract has no SIZE line to add SYMMETRY after"
    }
    set sink [open $lef w]
    puts -nonewline $sink $text
    close $sink
}

# HAND-OFF SDC
# The mode's files in sign-off order, with the kit-side helper resolved: each
# at_mean_arrival becomes the register clock pin that it picked here, so the
# file needs no project path. Any other source or environment lookup stops
# the view.

if {[info exists ::env(VIEW_SDC_OUT)]} {
    set chosen {}
    foreach key [array names ::clock_arrival::chosen] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        dict lappend chosen $clock $pin
    }
    set sink [open $::env(VIEW_SDC_OUT) w]
    foreach sdc $::env(VIEW_SDC) {
        set source [open $sdc]
        set lines [split [string trimright [read $source]] "\n"]
        close $source
        foreach line $lines {
            if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
                continue
            }
            while {[regexp {\[at_mean_arrival\s+(\S+)\]} $line -> clock]} {
                set pins [lsort -unique [dict get $chosen $clock]]
                if {[llength $pins] != 1} {
                    error "views: $clock has [llength $pins] reference pins: $pins"
                }
                set words "\[list -clock $clock -reference_pin \[get_pins {[lindex $pins 0]}\]\]"
                set line [string map [list "\[at_mean_arrival $clock\]" $words] $line]
            }
            if {[regexp {\msource\M|\$::env|mean_clock_arrival|at_mean_arrival} $line]} {
                error "views: $sdc needs the project to be read: $line"
            }
            puts $sink $line
        }
        puts $sink ""
    }
    close $sink
}

set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
