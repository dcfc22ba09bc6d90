# Spare cells

proc spare_env {name} {
    if {![info exists ::env($name)]} {
        error "spares: $name is not set"
    }
    return $::env($name)
}

proc spare_dbu {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

# Row height, the same in every row
proc spare_row_height {} {
    set heights [lsort -unique [lmap row [[ord::get_db_block] getRows] {[$row getSite] getHeight}]]
    if {[llength $heights] != 1} {
        error "spares: rows of heights '$heights', the groups need one"
    }
    return $heights
}

# The cells of one group, tie first, and the width of the group in database units
proc spare_group_masters {} {
    set masters {}
    foreach name [concat [list [spare_env SPARE_TIE]] [spare_env SPARE_CELLS]] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        lappend masters $master
    }
    return $masters
}

proc spare_group_width {} {
    set width 0
    foreach master [spare_group_masters] {
        incr width [$master getWidth]
    }
    return $width
}

# The regions: name, number of groups and the instance patterns that find the region's cells
proc spare_regions {} {
    set regions {}
    foreach spec [split [spare_env SPARE_REGIONS] ";"] {
        set spec [string trim $spec]
        if {$spec eq ""} continue
        set patterns [lassign $spec name count]
        if {![string is integer -strict $count] || $count < 1 || [llength $patterns] == 0} {
            error "spares: bad region '$spec' in SPARE_REGIONS"
        }
        lappend regions [list $name $count $patterns]
    }
    return $regions
}

# Create one group's instances and tie net, unplaced. Keep the specification's names, because other stages and
# the project's checks find the spares by them.
proc spare_create_group {number} {
    set block [ord::get_db_block]
    set group [format "%s_g%03d" [spare_env SPARE_PREFIX] $number]
    set net [odb::dbNet_create $block ${group}_lo]
    set insts {}
    set counts {}
    foreach master [spare_group_masters] {
        set cell [string tolower [lindex [split [$master getName] x] 0]]
        if {[$master getType] eq "CORE_TIELOW" || [string match TIELO* [$master getName]]} {
            set name ${group}_tie
        } else {
            dict incr counts $cell
            set name ${group}_${cell}_[expr {[dict get $counts $cell] - 1}]
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[string match TIELO* [$master getName]] && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
        lappend insts $inst
    }
    $net setDoNotTouch 1
    return [list $group $insts]
}

# Fixed shapes that a group may not overlap, by row: fixed instances and every blockage
proc spare_row_pieces {} {
    set block [ord::get_db_block]
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth] [$box xMin]]
    }
    return $pieces
}

proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Free spans of each row piece, as {x0 x1 y orient site origin}. Obstacles are sorted into the rows they cross.
proc spare_free_spans {} {
    set row_height [spare_row_height]
    set by_row {}
    foreach box [spare_obstacles] {
        lassign $box bx0 by0 bx1 by1
        for {set r [expr {$by0 / $row_height}]} {$r * $row_height < $by1} {incr r} {
            dict lappend by_row $r [list $bx0 $by0 $bx1 $by1]
        }
    }
    set spans {}
    foreach piece [spare_row_pieces] {
        lassign $piece x0 y0 x1 y1 orient site origin
        set cuts {}
        set candidates {}
        for {set r [expr {$y0 / $row_height}]} {$r * $row_height < $y1} {incr r} {
            if {[dict exists $by_row $r]} {
                lappend candidates {*}[dict get $by_row $r]
            }
        }
        foreach box $candidates {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
            lappend cuts [list $bx0 $bx1]
        }
        set start $x0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut c0 c1
            if {$c0 > $start} {
                lappend spans [list $start $c0 $y0 $orient $site $origin]
            }
            set start [expr {max($start, $c1)}]
        }
        if {$start < $x1} {
            lappend spans [list $start $x1 $y0 $orient $site $origin]
        }
    }
    return $spans
}

# Take a placed group's spot out of the free spans
proc spare_take_spot {spans spot width} {
    lassign $spot x y
    set taken {}
    foreach span $spans {
        lassign $span s0 s1 sy orient site origin
        if {$sy == $y && $s0 <= $x && $x + $width <= $s1} {
            if {$x > $s0} {
                lappend taken [list $s0 $x $sy $orient $site $origin]
            }
            if {$x + $width < $s1} {
                lappend taken [list [expr {$x + $width}] $s1 $sy $orient $site $origin]
            }
        } else {
            lappend taken $span
        }
    }
    return $taken
}

# The spot nearest (x, y) by Manhattan distance where a group fits, as {x y orient distance}, or {} when none
# lies within reach. Positions snap to the row's sites.
proc spare_find_spot {spans x y width reach} {
    set best {}
    set best_distance $reach
    set row_height [spare_row_height]
    foreach span $spans {
        lassign $span s0 s1 sy orient site origin
        set dy [expr {abs($sy + $row_height / 2 - $y)}]
        if {$dy >= $best_distance} continue
        if {$s1 - $s0 < $width} continue
        set left [expr {$origin + int(ceil(double($s0 - $origin) / $site)) * $site}]
        set right [expr {$origin + int(floor(double($s1 - $width - $origin) / $site)) * $site}]
        if {$right < $left} continue
        set want [expr {$x - $width / 2}]
        set gx [expr {$origin + round(double($want - $origin) / $site) * $site}]
        set gx [expr {min(max($gx, $left), $right)}]
        set distance [expr {abs($gx + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $gx $sy $orient $distance]
        }
    }
    return $best
}

# Place one group at a spot, fixed, its cells abutted from the left
proc spare_place_group {insts spot} {
    lassign $spot x y orient
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

proc spare_center {insts} {
    set first [[lindex $insts 0] getBBox]
    set last [[lindex $insts end] getBBox]
    list [expr {([$first xMin] + [$last xMax]) / 2}] [expr {([$first yMin] + [$last yMax]) / 2}]
}

# Floorplan: create the region groups unplaced, and place lattice groups until every row is within reach.
# Lattice points stand on a checkerboard of SPARE_PITCH, whose diamonds of that Manhattan radius tile the core.
# Rows still out of reach after the lattice get a group at the nearest spot.
proc spares_floorplan {} {
    set block [ord::get_db_block]
    set dbu [spare_dbu]
    set pitch [expr {round([spare_env SPARE_PITCH] * $dbu)}]
    set reach [expr {round([spare_env SPARE_REACH] * $dbu)}]
    set width [spare_group_width]
    set core [$block getCoreArea]
    set number 0

    # Region groups, placed after global placement
    foreach region [spare_regions] {
        lassign $region name count
        for {set k 0} {$k < $count} {incr k} {
            lassign [spare_create_group $number] group insts
            puts "spares: $group for region $name, placed after global placement"
            incr number
        }
    }

    # Lattice groups
    set spans [spare_free_spans]
    set centers {}
    set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    for {set j 0} {$j <= $rows} {incr j} {
        for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
            set x [expr {[$core xMin] + $i * $pitch}]
            set y [expr {[$core yMin] + $j * $pitch}]
            set spot [spare_find_spot $spans $x $y $width [expr {$pitch / 2}]]
            if {$spot eq ""} continue
            lassign [spare_create_group $number] group insts
            spare_place_group $insts $spot
            lappend centers [spare_center $insts]
            puts [format "spares: %s on the lattice at %.2f %.2f" $group \
                [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
            incr number
            set spans [spare_take_spot $spans $spot $width]
        }
    }

    # Fill: walk every fourth row every 2 um and place a group where a point is out of reach, less 1.5 um for
    # the rows and points between those walked
    set margin [expr {$reach - round(1.5 * $dbu)}]
    set step [expr {2 * $dbu}]
    set row_height [spare_row_height]
    foreach piece [lsort -integer -index 1 [spare_row_pieces]] {
        lassign $piece x0 y0 x1 y1
        if {($y0 / $row_height) % 4} continue
        for {set x $x0} {$x <= $x1} {incr x $step} {
            set y [expr {($y0 + $y1) / 2}]
            set near 0
            foreach center $centers {
                lassign $center cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $margin} {
                    set near 1
                    break
                }
            }
            if {$near} continue
            set spot [spare_find_spot $spans $x $y $width $margin]
            if {$spot eq ""} {
                error [format "spares: no room for a group within %.1f um of %.2f %.2f" \
                    [expr {$margin / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            lassign [spare_create_group $number] group insts
            spare_place_group $insts $spot
            lappend centers [spare_center $insts]
            puts [format "spares: %s to fill at %.2f %.2f" $group \
                [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
            incr number
            set spans [spare_take_spot $spans $spot $width]
        }
    }
    spares_report
    if {$number != [spare_env SPARE_GROUPS]} {
        error "spares: $number groups made, the plan has [spare_env SPARE_GROUPS]"
    }
}

# Placement: put each region's groups among the region's cells. The region's cells are split along its longer
# side into as many parts as it has groups, each group going to the nearest free spot to the middle of its
# part. Movable cells are ignored here, since legalization follows.
proc spares_place_regions {} {
    set block [ord::get_db_block]
    set dbu [spare_dbu]
    set width [spare_group_width]
    set prefix [spare_env SPARE_PREFIX]
    set spans [spare_free_spans]
    set number 0
    foreach region [spare_regions] {
        lassign $region name count patterns
        set points {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[string match ${prefix}_* $inst_name] || [[$inst getMaster] isBlock]} continue
            foreach pattern $patterns {
                if {[string match $pattern $inst_name]} {
                    set box [$inst getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}]]
                    break
                }
            }
        }
        if {[llength $points] < $count} {
            error "spares: region $name finds [llength $points] cells by $patterns"
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set size [expr {double([llength $points]) / $count}]
        for {set k 0} {$k < $count} {incr k} {
            set part [lrange $points [expr {int($k * $size)}] [expr {int(($k + 1) * $size) - 1}]]
            set px [lsort -integer [lmap point $part {lindex $point 0}]]
            set py [lsort -integer [lmap point $part {lindex $point 1}]]
            set x [lindex $px [expr {[llength $px] / 2}]]
            set y [lindex $py [expr {[llength $py] / 2}]]
            set group [format "%s_g%03d" $prefix $number]
            set insts [lmap inst [$block getInsts] {
                expr {[string match ${group}_* [$inst getName]] ? $inst : [continue]}
            }]
            set spot [spare_find_spot $spans $x $y $width [expr {40 * $dbu}]]
            if {$spot eq ""} {
                error "spares: no room for $group within 40 um of region $name"
            }
            spare_place_group [spare_order $insts] $spot
            set spans [spare_take_spot $spans $spot $width]
            puts [format "spares: %s in region %s (%d cells) at %.2f %.2f, %.1f um from the part's middle" \
                $group $name [llength $points] [expr {[lindex $spot 0] / double($dbu)}] \
                [expr {[lindex $spot 1] / double($dbu)}] [expr {[lindex $spot 3] / double($dbu)}]]
            incr number
        }
    }
    spares_report
}

# A group's instances in the order of SPARE_CELLS, tie first
proc spare_order {insts} {
    set order {}
    foreach master [spare_group_masters] {
        foreach inst $insts {
            if {[[$inst getMaster] getName] eq [$master getName] && $inst ni $order} {
                lappend order $inst
                break
            }
        }
    }
    if {[llength $order] != [llength $insts]} {
        error "spares: a group has [llength $insts] cells, the plan [llength $order]"
    }
    return $order
}

proc spares_report {} {
    set block [ord::get_db_block]
    set prefix [spare_env SPARE_PREFIX]
    set groups {}
    set cells 0
    set placed 0
    set area 0.0
    set dbu [spare_dbu]
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_g* [$inst getName]]} continue
        regexp "^(${prefix}_g\\d+)_" [$inst getName] -> group
        dict incr groups $group
        incr cells
        if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
            incr placed
        }
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    puts [format "spares: %d groups, %d cells (%d placed), %.1f um2" [dict size $groups] $cells $placed $area]
}
