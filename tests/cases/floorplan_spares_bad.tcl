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

# Number the region groups, which come first, and keep them for the region fault alone
set region_parts {}
set number 0
foreach spec [split $::env(SPARE_REGIONS) ";"] {
    lassign [string trim $spec] name count
    if {$name eq ""} continue
    set own {}
    for {set k 0} {$k < $count} {incr k} {
        lappend own [format "%s_g%03d" $prefix $number]
        incr number
    }
    lappend region_parts $own
}
set region_groups [concat {*}$region_parts]
set lattice [lmap group [lsort [dict keys $groups]] {expr {$group in $region_groups ? [continue] : $group}}]

# Pick the group farthest from its nearest neighbour, whose loss leaves cells out of reach
set lonely ""
set lonely_distance -1
foreach {group middle} $middles {
    if {$group ni $lattice} continue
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
    if {$group eq $lonely || $group ni $lattice} continue
    set distance [expr {abs([lindex $middle 0] - $strip_x) + abs([lindex $middle 1] - $strip_y)}]
    if {$facing_distance eq "" || $distance < $facing_distance} {
        set facing $group
        set facing_distance $distance
    }
}
set others [lmap group $lattice {expr {$group in [list $lonely $facing] ? [continue] : $group}}]
lassign $others short renamed opened driving movable swapped spaced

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

# Let an unused spare drive the input of the function cell nearest it, its own inputs still tied
set spare [$block findInst ${driving}_inv_0]
lassign [dict get $middles $driving] spare_x spare_y
set load_pin ""
set load_distance ""
foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $spare_x) +
        abs(([$box yMin] + [$box yMax]) / 2 - $spare_y)}]
    if {$load_distance ne "" && $distance >= $load_distance} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set load_pin $iterm
            set load_distance $distance
            break
        }
    }
}
set load_name "[[$load_pin getInst] getName]/[[$load_pin getMTerm] getName]"
set old_net [[$load_pin getNet] getName]
$load_pin disconnect
set net [odb::dbNet_create $block planted_spare_output]
[$spare findITerm Y] connect $net
$load_pin connect $net
puts "planting: ${driving}_inv_0/Y drives $load_name in place of $old_net"

# Leave one group movable
foreach inst [dict get $groups $movable] {
    $inst setPlacementStatus PLACED
}
puts "planting: $movable left PLACED"

# Swap the first NAND2 and NOR2 of one group, still abutted
set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [dict get $groups $swapped]]
set nand [lsearch -exact $insts [$block findInst ${swapped}_nand2_0]]
set nor [lsearch -exact $insts [$block findInst ${swapped}_nor2_0]]
set nand_cell [lindex $insts $nand]
lset insts $nand [lindex $insts $nor]
lset insts $nor $nand_cell
set box [[lindex $insts 0] getBBox]
set x [$box xMin]
set y [$box yMin]
foreach inst $insts {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}
puts "planting: ${swapped}_nand2_0 and ${swapped}_nor2_0 swapped"

# Move the last cell of one group a site east
set cell [$block findInst ${spaced}_buf_0]
set location [$cell getLocation]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$cell setPlacementStatus PLACED
$cell setLocation [expr {[lindex $location 0] + $site}] [lindex $location 1]
$cell setPlacementStatus FIRM
puts [format "planting: %s_buf_0 moved %.3f um east" $spaced [expr {$site / double($dbu)}]]

# Swap the two nearest groups of one region between their parts
set pair {}
set pair_distance ""
foreach own $region_parts {
    foreach a [lrange $own 0 end-1] b [lrange $own 1 end] {
        lassign [dict get $middles $a] ax ay
        lassign [dict get $middles $b] bx by
        set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
        if {$pair_distance eq "" || $distance < $pair_distance} {
            set pair [list $a $b]
            set pair_distance $distance
        }
    }
}
lassign $pair a b
set places {}
set moves {}
foreach group $pair {
    set insts [dict get $groups $group]
    set x0 [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
    dict set places $group [list $x0 [[lindex $insts 0] getBBox] [[lindex $insts 0] getOrient]]
}
foreach {group other} [list $a $b $b $a] {
    lassign [dict get $places $group] x0
    lassign [dict get $places $other] other_x0 other_box orient
    foreach inst [dict get $groups $group] {
        set offset [expr {[[$inst getBBox] xMin] - $x0}]
        dict lappend moves $group [list $inst [expr {$other_x0 + $offset}] [$other_box yMin] $orient]
    }
}
foreach {group moved} $moves {
    foreach move $moved {
        lassign $move inst x y orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
puts [format "planting: %s and %s swapped between their parts, %.2f um apart" $a $b \
    [expr {$pair_distance / double($dbu)}]]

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
