# Pin access probe for a register file turned in the row.
#
# Places two fakeregfile_128x64 side by side, 0.54 um apart, in the
# orientation ORIENT (R0, MY, R270, MXR90, ...), connects the pins named in
# PINS (a Tcl list) to nets of their own and runs the detailed router's pin
# access alone. The router stops with DRT-0073 at the first pin of an
# instance for which it finds no access point.
#
#   ORIENT=R270 PINS="rdata_out\[1\] rdata_out\[16\]" \
#     openroad -no_init -exit scripts/pin_access_probe.tcl
#
# FLOW_HOME defaults to the installed OpenROAD-flow-scripts.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
foreach name {ORIENT PINS} {
    if {![info exists ::env($name)]} {
        puts stderr "pin_access_probe: $name is not set"
        exit 2
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

set netlist [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] pin_access_probe_[pid].v]
set out [open $netlist w]
puts $out "module probe;\n  fakeregfile_128x64 u0 ();\n  fakeregfile_128x64 u1 ();\nendmodule"
close $out
read_verilog $netlist
link_design probe
file delete $netlist
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeregfile_128x64]
set insts [list [$block findInst u0] [$block findInst u1]]
initialize_floorplan -die_area {0 0 100 40} -core_area {5 5 95 35} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set x 10000
foreach inst $insts {
    $inst setOrient $::env(ORIENT)
    $inst setLocation $x 6080
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getHeight] + 540}]
}
set n 0
foreach inst $insts {
    foreach pin $::env(PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            puts stderr "pin_access_probe: no pin $pin"
            exit 2
        }
        $iterm connect [odb::dbNet_create $block net$n]
        incr n
    }
}
set_routing_layers -signal M2-M7
pin_access
puts "pin_access_probe: every connected pin has an access point"
