# HOLD MENDING
# Stitching by location joins scan flops behind differently gated branches,
# whose clocks arrive up to 150 ps apart, and repair_timing gives up on some of
# these shift paths (RSZ-0064, 764 left in run r12). Each endpoint still short
# of the hold margin gets one more hold buffer at its own pin per round, and
# only where its setup slack can pay for it.

# insert_buffer stops with signal 11 on these pins in this OpenROAD, so the
# buffers are put in by odb.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set mend_rounds 0
set mend_buffers 0
while {$mend_rounds < $::env(HOLD_MEND_ROUNDS)} {
    incr mend_rounds
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::env(HOLD_SLACK_MARGIN)] {
        lappend endpoints [$path pin]
    }

    # Paths are gone once timing is updated, so pins are taken first.
    set loads {}
    foreach pin $endpoints {
        if {![$pin is_top_level_port] && [get_property $pin slack_max] > $::env(HOLD_MEND_SETUP_RESERVE)} {
            lappend loads [sta::sta_to_db_pin $pin]
        }
    }
    if {![llength $loads]} {
        break
    }
    foreach iterm $loads {
        set net [$iterm getNet]
        set location [[$iterm getInst] getLocation]
        set buffer [odb::dbInst_create $block $buffer_master hold_mend_$mend_buffers]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block hold_mend_net_$mend_buffers]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        incr mend_buffers
    }
    estimate_parasitics -placement
    puts "hold mending: round $mend_rounds, [llength $loads] buffers"
}
puts "hold mending: $mend_buffers buffers in $mend_rounds rounds"
