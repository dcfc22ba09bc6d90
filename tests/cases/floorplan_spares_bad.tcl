# Spare cell faults for the floorplan check

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Find the groups and their middles
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^(${prefix}_g\\d+)_" [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set middles {}
foreach group [lsort [dict keys $groups]] {
    set boxes [lmap inst [dict get $groups $group] {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set middles $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Pick the group farthest from its nearest neighbour, whose loss leaves cells out of reach
set lonely ""
set lonely_distance -1
foreach {group middle} $middles {
    set nearest ""
    foreach {other point} $middles {
        if {$other eq $group} continue
        lassign $point x y
        set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $lonely_distance} {
        set lonely $group
        set lonely_distance $nearest
    }
}

# Pick the group nearest the middle of the staging face strip
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set strip [$blockage getBBox]
    }
}
set strip_x [expr {([$strip xMin] + [$strip xMax]) / 2}]
set strip_y [expr {([$strip yMin] + [$strip yMax]) / 2}]
set facing ""
set facing_distance ""
foreach {group middle} $middles {
    if {$group eq $lonely} continue
    set distance [expr {abs([lindex $middle 0] - $strip_x) + abs([lindex $middle 1] - $strip_y)}]
    if {$facing_distance eq "" || $distance < $facing_distance} {
        set facing $group
        set facing_distance $distance
    }
}
set others [lmap group [lsort [dict keys $groups]] {expr {$group in [list $lonely $facing] ? [continue] : $group}}]
lassign $others short renamed opened

# Remove the last cell of one group
set cell [$block findInst ${short}_buf_0]
puts "planting: ${short}_buf_0 removed"
odb::dbInst_destroy $cell

# Rename a spare flop outside the pattern
set flop [$block findInst ${renamed}_sdfh_0]
$flop rename ${renamed}_flop
puts "planting: ${renamed}_sdfh_0 renamed ${renamed}_flop"

# Leave one spare input open
[[$block findInst ${opened}_nand2_0] findITerm B] disconnect
puts "planting: ${opened}_nand2_0/B open"

# Move a group 1.08 um west into the strip, on the same row
foreach inst [dict get $groups $facing] {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] - round(1.08 * $dbu)}] [lindex $location 1]
    $inst setPlacementStatus FIRM
}
puts [format "planting: %s moved into the staging face strip, %.3f to %.3f um" $facing \
    [expr {[$strip xMin] / double($dbu)}] [expr {[$strip xMax] / double($dbu)}]]

# Remove the whole lonely group and its tie net
foreach inst [dict get $groups $lonely] {
    odb::dbInst_destroy $inst
}
odb::dbNet_destroy [$block findNet ${lonely}_lo]
puts [format "planting: %s removed, %.2f um from its nearest neighbour" $lonely \
    [expr {$lonely_distance / double($dbu)}]]
