# Starting utilization fault for the floorplan check

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copy every tenth function cell, unplaced, as a netlist grown by a tenth would add them
set copies 0
set area 0.0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
        [string match $::env(SPARE_PREFIX)_* [$inst getName]]} continue
    if {[incr index] % 10} continue
    odb::dbInst_create $block $master planted_copy_$copies
    incr copies
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "planting: %d function cells copied, %.1f um2 more" $copies $area]
