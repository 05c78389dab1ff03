# Usage: tclsh setup.tcl PLATFORM_DIR OUTPUT_DIR VT...
# Builds the cell lists of the flow from the installed kit. Every list starts
# from the kit's own settings and may only add restrictions.

lassign $argv platform_dir output_dir
set vt_list [lrange $argv 2 end]
set primary_vt [lindex $vt_list 0]

proc fail {message} {
    puts stderr "tech setup: $message"
    exit 1
}

proc vt_tag {vt} {
    return [string map {VT ""} $vt]
}

# KIT DONT-USE LIST

set kit_config [file join $platform_dir config.mk]
if {![file readable $kit_config]} {
    fail "cannot read $kit_config"
}
set dont_use {}
set handle [open $kit_config]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> patterns]} {
        lappend dont_use {*}$patterns
    }
}
close $handle
if {![llength $dont_use]} {
    fail "no DONT_USE_CELLS found in $kit_config"
}
set kit_dont_use $dont_use

# LIBERTY CELLS BY CORNER

proc read_cells {path} {
    if {[string match *.gz $path]} {
        set handle [open $path rb]
        zlib push gunzip $handle
    } else {
        set handle [open $path r]
    }
    set text [read $handle]
    close $handle
    set cells {}
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        lappend cells $name
    }
    return $cells
}

set lib_dir [file join $platform_dir lib NLDM]
foreach corner {SS FF TT} {
    set cells($corner) {}
    foreach vt $vt_list {
        set files [glob -nocomplain -directory $lib_dir "asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*"]
        set files [lsearch -all -inline -not $files *FAKE*]
        if {[llength $files] < 5} {
            fail "expected five $vt $corner Liberty files in $lib_dir, found [llength $files]"
        }
        foreach path $files {
            lappend cells($corner) {*}[read_cells $path]
        }
    }
}
set usable {}
foreach name $cells(SS) {
    if {$name in $cells(FF)} {
        lappend usable $name
    }
}

proc banned {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc pick {name} {
    upvar usable usable dont_use dont_use
    if {$name ni $usable} {
        fail "$name is missing from the slow or fast Liberty"
    }
    if {[banned $name $dont_use]} {
        fail "$name is on the dont-use list"
    }
    return $name
}

# ADDED RESTRICTIONS

# Synthesis maps plain flops to DFFHQx4, which has no scan twin. Without it,
# flops map to DFFHQN, which the scan swap turns into SDFH.
lappend dont_use DFFHQx4_ASAP7_75t_*

# No scan twin either: negative-edge flops and the asynchronous set/reset flop.
lappend dont_use DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# Repair buffers and inverters stay out of SLVT. They are the most numerous
# cells after repair, and leaving them out keeps SLVT under the cap.
if {"SLVT" in $vt_list} {
    lappend dont_use BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL
}

# SLVT flops and clock gates gain nothing on this clock and leak most.
if {"SLVT" in $vt_list} {
    lappend dont_use DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DH*_ASAP7_75t_SL DL*_ASAP7_75t_SL
}

foreach pattern $kit_dont_use {
    if {$pattern ni $dont_use} {
        fail "kit dont-use pattern $pattern was dropped"
    }
}

# CLOCK-TREE, HOLD AND TIE CELLS

set tag [vt_tag $primary_vt]
set clock_buffers {}
foreach drive {4 8 12f} {
    lappend clock_buffers [pick BUFx${drive}_ASAP7_75t_$tag]
}
set hold_buffer [pick BUFx2_ASAP7_75t_R]
set tie_high [pick TIEHIx1_ASAP7_75t_R]
set tie_low [pick TIELOx1_ASAP7_75t_R]

# SCAN AND CLOCK-GATE CELLS
# These sit on the dont-use list, so that the resizer keeps them. The scan
# swap and the RTL wrapper place them by name.

# Timing repair can still move a flop to SLVT, so an SLVT flop takes the
# scan twin of the primary Vt.
set scan_map {}
foreach vt $vt_list {
    set scan_vt [expr {$vt eq "SLVT" ? $primary_vt : $vt}]
    foreach drive {1 2 3} {
        set plain DFFHQNx${drive}_ASAP7_75t_[vt_tag $vt]
        set scan SDFHx${drive}_ASAP7_75t_[vt_tag $scan_vt]
        if {$plain ni $usable || $scan ni $usable} {
            fail "scan pair $plain / $scan missing from the kit"
        }
        lappend scan_map $plain $scan
    }
}
if {"ICGx1_ASAP7_75t_R" ni $cells(SS) || "ICGx1_ASAP7_75t_R" ni $cells(FF)} {
    fail "ICGx1_ASAP7_75t_R missing from the kit"
}

# OUTPUT

file mkdir $output_dir
set handle [open [file join $output_dir dont_use.txt] w]
puts $handle [join $dont_use " "]
close $handle

# Synthesis reads only the dont-use list and the tie cells, so they are kept
# apart and a change elsewhere does not rerun it.
set handle [open [file join $output_dir synthesis_cells.txt] w]
puts $handle "$tie_high $tie_low"
close $handle

set handle [open [file join $output_dir cells.mk] w]
puts $handle "export CTS_BUF_LIST = [join $clock_buffers " "]"
puts $handle "export HOLD_BUF_CELL = $hold_buffer"
puts $handle "export TIEHI_CELL_AND_PORT = $tie_high H"
puts $handle "export TIELO_CELL_AND_PORT = $tie_low L"
puts $handle "export SCAN_CELL_MAP = $scan_map"
puts $handle "export SLVT_MAX_PERCENT = 32"
close $handle

puts "tech setup: [llength $usable] cells in $vt_list, [llength $dont_use] dont-use patterns, clock [join $clock_buffers " "], hold $hold_buffer"
