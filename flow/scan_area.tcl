# Cell area of an instance once the scan swap has replaced its flop, in um2.
proc scan_swapped_area {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    set map $::env(SCAN_CELL_MAP)
    set index [lsearch -exact $map $name]
    if {$index >= 0 && $index % 2 == 0} {
        set master [[ord::get_db] findMaster [lindex $map [expr {$index + 1}]]]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
