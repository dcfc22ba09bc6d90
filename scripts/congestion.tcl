# Congestion map before detailed routing

# Time both modes as the routing stages do, because the router weighs each net by its slack
set ::clock_tree_built 1
set ::shift_mode 1
source flow/corners.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Read usage and capacity of every gcell on every signal layer into an array, and clear the map, so that no
# figure can come from an earlier route. The router counts as used every track that a wire, an obstruction, a
# supply strap, a pin or the layer reserve takes.
proc read_map {name layers} {
    upvar $name map
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL" || [llength [$grid getGridX]] == 0 || [llength [$grid getGridY]] == 0} {
        error "the global route left no gcell grid in the database"
    }
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set total 0.0
    foreach layer $layers {
        set layer_name [$layer getName]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set map(capacity,$layer_name,$column,$row) [$grid getCapacity $layer $column $row]
                set map(usage,$layer_name,$column,$row) [$grid getUsage $layer $column $row]
                set total [expr {$total + $map(usage,$layer_name,$column,$row)}]
            }
        }
    }
    if {$total == 0} {
        error "the global route left no usage on any gcell"
    }
    set lines [list [$grid getGridX] [$grid getGridY]]
    $grid resetGrid
    return $lines
}
proc clear_map {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid ne "NULL"} {
        $grid resetGrid
    }
}

# List the signal layers with their directions
set layers {}
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= $bottom && $level <= $top} {
        lappend layers $layer
        set direction([$layer getName]) [string index [$layer getDirection] 0]
    }
}

# Route on the gcell grid with the flow's layers and reserves, after clearing the map and the overflow markers
# that the database holds from the stage that wrote it. The router's report lists old markers as its own when it
# stores none.
clear_map
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    puts "congestion: [$markers getMarkerCount] overflow markers of the stage's own routes cleared"
    odb::dbMarkerCategory_destroy $markers
}
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(PIN_ACCESS_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(UPPER_ROUTING_ADJUSTMENT)
set overflow_report $::env(CONGESTION_DIR)/overflow.rpt
file delete -force $overflow_report
global_route -allow_congestion -congestion_report_file $overflow_report
set overflow_markers 0
if {[file exists $overflow_report]} {
    set channel [open $overflow_report]
    set text [read $channel]
    close $channel
    set overflow_markers [llength [regexp -all -inline -line {^violation type} $text]]
    if {$overflow_markers == 0 && [string trim $text] ne ""} {
        error "unparsed overflow report $overflow_report"
    }
}

# Read the grid lines
set grid [$block getGCellGrid]
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
puts [format "congestion: %d x %d gcells of %.3f um, overflow: %s" $columns $rows \
    [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] \
    [expr {$overflow_markers ? "$overflow_markers entries" : "none"}]]
set grid_lines [read_map routed $layers]

# Route again with every net left out, which leaves the tracks blocked before any wire. A gcell layer with
# none free then is full whatever the wires do, as under a macro or a supply strap.
global_route -allow_congestion -skip_large_fanout_nets 0
if {[read_map blocked $layers] ne $grid_lines} {
    error "the route without nets made another gcell grid"
}
foreach key [array names routed capacity,*] {
    set gcell_layer [string range $key [string length capacity,] end]
    set capacity($gcell_layer) $routed($key)
    set usage($gcell_layer) $routed(usage,$gcell_layer)
    set open($gcell_layer) [expr {$blocked(usage,$gcell_layer) < $capacity($gcell_layer)}]
    if {!$open($gcell_layer) && $usage($gcell_layer) < $capacity($gcell_layer)} {
        error "gcell layer $gcell_layer is blocked without wires but has a free track in the route"
    }
}
array unset routed
array unset blocked
set blocked_count [llength [lmap key [array names open] {expr {$open($key) ? [continue] : 1}}]]
puts "congestion: $blocked_count of [array size open] gcell layers have no track free before routing"

# List the macros
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the staging column and its pin edge from the SRAM instances
set stage_rams {}
foreach macro $macros {
    if {[lindex $macro 1] eq "fakeram7_64x256"} {
        lappend stage_rams $macro
    }
}
if {[llength $stage_rams] != 4} {
    error "expected 4 staging SRAMs (fakeram7_64x256), found [llength $stage_rams]"
}
set stage_rams [lsort -integer -index 3 $stage_rams]
set column_left [lindex $stage_rams 0 2]
set column_right [lindex $stage_rams 0 4]
foreach ram $stage_rams {
    if {[lindex $ram 2] != $column_left || [lindex $ram 4] != $column_right} {
        error "the staging SRAMs do not stand in one column: [lindex $ram 0]"
    }
}
set pin_x 0.0
set pin_count 0
foreach ram $stage_rams {
    foreach iterm [[$block findInst [lindex $ram 0]] getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
        incr pin_count
    }
}
set pin_x [expr {$pin_x / $pin_count}]
if {abs($pin_x - $column_right) > abs($pin_x - $column_left)} {
    error "the staging SRAMs' pins do not face east"
}

# Make the staging face window: the strip of the halo and the placement keep-out beyond the pin edge, and the
# gaps between the SRAMs across their width
set strip_depth [expr {round(($::env(MACRO_HALO) + $::env(STAGE_FACE_KEEPOUT)) * $dbu)}]
set windows(staging_face) [list [list $column_right [lindex $stage_rams 0 3] \
    [expr {$column_right + $strip_depth}] [lindex $stage_rams end 5]]]
foreach lower [lrange $stage_rams 0 end-1] upper [lrange $stage_rams 1 end] {
    lappend windows(staging_face) [list $column_left [lindex $lower 5] $column_right [lindex $upper 3]]
}

# Make the rest of the channel beyond that strip, to the core edge, a window of its own
set core [$block getCoreArea]
set windows(staging_channel) [list [list [expr {$column_right + $strip_depth}] [lindex $stage_rams 0 3] \
    [$core xMax] [lindex $stage_rams end 5]]]

# Make the lookup window and the register port window from their units' cells: the box from the 5th to the
# 95th percentile of their centres on each axis
proc rank {sorted share} {
    lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
}
proc unit_window {unit} {
    set centres_x {}
    set centres_y {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $unit.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend centres_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend centres_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $centres_x] == 0} {
        error "no cell of $unit is placed"
    }
    set sorted_x [lsort -integer $centres_x]
    set sorted_y [lsort -integer $centres_y]
    set box [list [rank $sorted_x 0.05] [rank $sorted_y 0.05] [rank $sorted_x 0.95] [rank $sorted_y 0.95]]
    set inside 0
    lassign $box left bottom right upper
    foreach x $centres_x y $centres_y {
        incr inside [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $upper}]
    }
    list $box $inside [llength $centres_x]
}
lassign [unit_window u_lookup_window] lookup_box inside window_cells
set windows(lookup_window) [list $lookup_box]
lassign [unit_window u_register_port] port_box port_inside port_cells
set windows(register_port) [list $port_box]

# Collect the gcells that each window overlaps
proc gcell_index {lines value} {
    set index 0
    while {$index < [llength $lines] - 2 && [lindex $lines [expr {$index + 1}]] <= $value} {
        incr index
    }
    return $index
}
proc overlapped {boxes} {
    global grid_x grid_y columns rows
    set found {}
    foreach box $boxes {
        lassign $box left bottom right upper
        for {set column [gcell_index $grid_x $left]} {$column < $columns && [lindex $grid_x $column] < $right} \
            {incr column} {
            if {[lindex $grid_x [expr {$column + 1}]] <= $left} continue
            for {set row [gcell_index $grid_y $bottom]} {$row < $rows && [lindex $grid_y $row] < $upper} {incr row} {
                if {[lindex $grid_y [expr {$row + 1}]] <= $bottom} continue
                lappend found "$column,$row"
            }
        }
    }
    lsort -unique $found
}
set all_gcells {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend all_gcells "$column,$row"
    }
}
set regions [list block $all_gcells]
foreach name {staging_face staging_channel lookup_window register_port} {
    lappend regions $name [overlapped $windows($name)]
}

# Give one gcell's horizontal and vertical loads, usage over capacity summed over the layers of each direction:
# over every layer, or over those with a track free before routing
proc direction_loads {gcell open_only} {
    global layers direction capacity usage open
    set sums {H,usage 0.0 H,capacity 0.0 V,usage 0.0 V,capacity 0.0}
    foreach layer $layers {
        set name [$layer getName]
        if {$open_only && !$open($name,$gcell)} continue
        dict set sums $direction($name),usage [expr {[dict get $sums $direction($name),usage] + $usage($name,$gcell)}]
        dict set sums $direction($name),capacity \
            [expr {[dict get $sums $direction($name),capacity] + $capacity($name,$gcell)}]
    }
    set loads {}
    foreach side {H V} {
        set total [dict get $sums $side,capacity]
        lappend loads [expr {$total > 0 ? [dict get $sums $side,usage] / $total : ""}]
    }
    return $loads
}

# Give the figures of one series of loads: gcells, maximum, 99th percentile (nearest rank) and gcells at 100%
proc figures {loads where} {
    if {[llength $loads] == 0} {
        error "no gcell with capacity in $where"
    }
    set sorted [lsort -real -decreasing $loads]
    set full 0
    foreach load $sorted {
        if {$load < 1.0} break
        incr full
    }
    set count [llength $sorted]
    set percentile [lindex $sorted [expr {$count - int(ceil(0.99 * $count))}]]
    format "%7d %6.1f%% %6.1f%% %7d" $count [expr {100 * [lindex $sorted 0]}] [expr {100 * $percentile}] $full
}

# Give the loads of a window on one layer, or on the larger direction
proc layer_loads {gcells layer_name open_only} {
    global capacity usage open
    set loads {}
    foreach gcell $gcells {
        if {$capacity($layer_name,$gcell) <= 0 || ($open_only && !$open($layer_name,$gcell))} continue
        lappend loads [expr {$usage($layer_name,$gcell) / double($capacity($layer_name,$gcell))}]
    }
    return $loads
}
proc larger_loads {gcells open_only} {
    set loads {}
    foreach gcell $gcells {
        set larger [lindex [lsort -real [lmap load [direction_loads $gcell $open_only] {
            expr {$load eq "" ? [continue] : $load}}]] end]
        if {$larger ne ""} {
            lappend loads $larger
        }
    }
    return $loads
}

# Report every window by layer and by the larger of the horizontal and vertical loads, over all gcells and
# over those with a track free before routing
set report [open $::env(REPORT_FILE) w]
puts $report "Gcell usage of $::env(INPUT_DB), routed again on the global grid with the flow's layers and reserves"
puts $report [format "%d x %d gcells of %.2f um, global route overflow: %s" $columns $rows \
    [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] \
    [expr {$overflow_markers ? "$overflow_markers entries in $overflow_report" : "none"}]]
puts $report "Usage counts the tracks of wires, obstructions, supply straps, pins and the layer reserve. An open gcell\
    has a track free on the layer before routing."
puts $report ""
puts $report [format "%-15s %8s %8s %8s %8s" window "x0 um" "y0 um" "x1 um" "y1 um"]
foreach {name gcells} $regions {
    if {$name eq "block"} {
        set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    } else {
        set boxes $windows($name)
    }
    foreach box $boxes {
        lassign $box left bottom right upper
        puts $report [format "%-15s %8.2f %8.2f %8.2f %8.2f" $name [microns $left] [microns $bottom] [microns $right] \
            [microns $upper]]
    }
}
puts $report [format "The lookup window box holds %d of the %d u_lookup_window cells." $inside $window_cells]
puts $report [format "The register port box holds %d of the %d u_register_port cells." $port_inside $port_cells]
puts $report ""
puts $report [format "%-15s %-5s %3s  %-31s  %s" "" "" "" "all gcells" "open gcells"]
puts $report [format "%-15s %-5s %3s  %7s %7s %7s %7s  %7s %7s %7s %7s" window layer dir gcells max p99 "at 100%" \
    gcells max p99 "at 100%"]
foreach {name gcells} $regions {
    foreach layer $layers {
        set layer_name [$layer getName]
        puts $report [format "%-15s %-5s %3s  %s  %s" $name $layer_name $direction($layer_name) \
            [figures [layer_loads $gcells $layer_name 0] "$name on $layer_name"] \
            [figures [layer_loads $gcells $layer_name 1] "the open gcells of $name on $layer_name"]]
    }
    puts $report [format "%-15s %-5s %3s  %s  %s" $name "H|V" "" \
        [figures [larger_loads $gcells 0] "$name in either direction"] \
        [figures [larger_loads $gcells 1] "the open gcells of $name in either direction"]]
    puts "congestion: $name reported, [llength $gcells] gcells"
}

# Report the routing margin of every window in free tracks (capacity less usage) per gcell and layer, over the
# open gcells: the fewest, the 1st percentile (nearest rank) and the median, and the gcells with none free
puts $report ""
puts $report "Free tracks per open gcell after the route"
puts $report [format "%-15s %-5s %3s  %7s %7s %7s %7s %7s" window layer dir gcells fewest p1 median "none"]
foreach {name gcells} $regions {
    foreach layer $layers {
        set layer_name [$layer getName]
        set free {}
        foreach gcell $gcells {
            if {$capacity($layer_name,$gcell) <= 0 || !$open($layer_name,$gcell)} continue
            lappend free [expr {$capacity($layer_name,$gcell) - $usage($layer_name,$gcell)}]
        }
        if {[llength $free] == 0} {
            puts $report [format "%-15s %-5s %3s  %7d %7s %7s %7s %7s" $name $layer_name $direction($layer_name) 0 \
                - - - -]
            continue
        }
        set sorted [lsort -real $free]
        set none [llength [lmap track $sorted {expr {$track <= 0 ? 1 : [continue]}}]]
        puts $report [format "%-15s %-5s %3s  %7d %7.0f %7.0f %7.0f %7d" $name $layer_name $direction($layer_name) \
            [llength $sorted] [lindex $sorted 0] [rank $sorted 0.01] [rank $sorted 0.5] $none]
    }
}
close $report

# Write the map for the picture: the die, the macros, the windows and each gcell's two loads over its open layers
set map [open $::env(MAP_FILE) w]
puts $map [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] \
    [microns [$die yMax]]]
foreach macro $macros {
    lassign $macro name master left bottom right upper
    puts $map [format "macro %.3f %.3f %.3f %.3f" [microns $left] [microns $bottom] [microns $right] [microns $upper]]
}
foreach name {staging_face lookup_window} {
    foreach box $windows($name) {
        lassign $box left bottom right upper
        puts $map [format "window %.3f %.3f %.3f %.3f" [microns $left] [microns $bottom] [microns $right] \
            [microns $upper]]
    }
}
foreach gcell $all_gcells {
    lassign [split $gcell ,] column row
    lassign [direction_loads $gcell 1] horizontal vertical
    puts $map [format "gcell %.3f %.3f %.3f %.3f %s %s" [microns [lindex $grid_x $column]] \
        [microns [lindex $grid_y $row]] [microns [lindex $grid_x [expr {$column + 1}]]] \
        [microns [lindex $grid_y [expr {$row + 1}]]] [expr {$horizontal eq "" ? "-" : $horizontal}] \
        [expr {$vertical eq "" ? "-" : $vertical}]]
}
close $map
puts "congestion: report in $::env(REPORT_FILE), map in $::env(MAP_FILE)"
