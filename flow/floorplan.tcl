# Floorplan

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros snap to 0.432 um across and 2.16 um up, common multiples of the site, the row and the M4 and M5
# track pitches, so that their pins stay on the routing tracks
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Sum the cell area with every flop as its scan twin, and the macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Take the frozen outline
set core_width [snap $::env(CORE_WIDTH) 0.432]
set core_height [snap $::env(CORE_HEIGHT) 2.16]
set margin $::env(CORE_MARGIN)
puts [format "cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# Make the die and the rows
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find the macros by their masters, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
set route_rams [macros_of fakeram_256x64]
set flow_rams [macros_of fakeram7_256x32]
set stage_rams [macros_of fakeram7_64x256]
if {[llength $route_rams] != 4 || [llength $flow_rams] != 2 || [llength $stage_rams] != 4} {
    error "expected 4 route, 2 flow and 4 staging SRAMs, found [llength $route_rams], [llength $flow_rams] and [llength $stage_rams]"
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size fakeram_256x64] route_width table_height
lassign [master_size fakeram7_256x32] flow_width
lassign [master_size fakeram7_64x256] stage_width stage_height

# Place the table SRAMs in the south-west corner, one bank a row: both paths of the bank (the route SRAMs are
# named by bank, then path), then the flow SRAM of the same bank. Every pin edge is mirrored to face east,
# towards the lookup and selection logic, across a pin-access channel.
set channel $::env(TABLE_CHANNEL)
set row_pitch [expr {ceil($table_height / 2.16) * 2.16}]
foreach row {0 1} {
    set x $core_left
    set y [expr {$core_bottom + $row * $row_pitch}]
    set rams [list [lindex $route_rams [expr {2 * $row}]] [lindex $route_rams [expr {2 * $row + 1}]] \
        [lindex $flow_rams $row]]
    foreach ram $rams width [list $route_width $route_width $flow_width] {
        place_macro -macro_name $ram -location [list $x $y] -orientation MY
        set x [snap [expr {$x + $width + $channel}] 0.432]
    }
}

# Measure the table array as placed
set table_right 0.0
set table_top 0.0
foreach ram [concat $route_rams $flow_rams] {
    set box [[$block findInst $ram] getBBox]
    set table_right [expr {max($table_right, [microns [$box xMax]])}]
    set table_top [expr {max($table_top, [microns [$box yMax]])}]
}

# Order the staging column by data half, high half south, each half with bank 0 below bank 1. Both banks of one
# half take the same write data and feed the same crossbar register bits, so stacking them keeps those wires
# within two SRAM heights of each other. In name order the two banks of a half stood two SRAMs apart, and their
# wires along the channel overflowed global routing at the pin face.
set stage_order {}
foreach half {high low} {
    foreach ram $stage_rams {
        if {[string match "*_${half}.*" $ram]} {
            lappend stage_order $ram
        }
    }
}

# Place the staging column near the east edge, pins mirrored east into the channel of the crossbar register
# Leave a gap between the SRAMs, because the lowest M4 pin of an SRAM lies too close to the obstruction and supply
# pin of one that abuts it below for the M4 spacing rule.
set gap $::env(STAGE_GAP)
set x [snap [expr {$core_right - $::env(STAGE_CHANNEL) - $stage_width}] 0.432]
set y [snap [expr {$core_bottom + ($core_height - 4 * $stage_height - 3 * $gap) / 2}] 2.16]
foreach ram $stage_order {
    place_macro -macro_name $ram -location [list $x $y] -orientation MY
    set y [snap [expr {$y + $stage_height + $gap}] 0.27]
}

# Fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Block the pin-access channels between the table SRAMs, which are too narrow for tapped rows
set halo $::env(MACRO_HALO)
odb::dbBlockage_create $block \
    [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($table_right * $dbu)}] [expr {round($table_top * $dbu)}]

# Keep cells off a strip of the channel beyond the halo of the staging pin face during global placement. Each
# staging SRAM has a pin on every M4 track of its data bands, and without the strip the global routes from those
# pins turned back over the SRAMs on M6 and overflowed there.
set face_box [[$block findInst [lindex $stage_order 0]] getBBox]
set top_box [[$block findInst [lindex $stage_order end]] getBBox]
set face_strip [odb::dbBlockage_create $block \
    [expr {[$face_box xMax] + round($halo * $dbu)}] [$face_box yMin] \
    [expr {[$face_box xMax] + round(($halo + $::env(STAGE_FACE_KEEPOUT)) * $dbu)}] [$top_box yMax]]
$face_strip setSoft

# Cut the rows round the macros and place the taps. Row pieces under 14 um, as in the channels, get no tap and
# are dropped.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Place the spare cells, clear of the taps and blockages
source flow/spares.tcl
spares_floorplan

# Build the power grid
source flow/pdn.tcl

# Place the pins where release 1.2 put them, so that the top's wires still meet them. They were placed from
# constraints then (link layer west above the table SRAMs, crossbar east, register port and scan south,
# phase_zero beside clk_core), and the pin placer moves them with any change of the netlist.
source flow/pins.tcl

# Report the starting utilization: cells with scan flops, spares, taps and macros over the core
set tap_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $::env(TAP_CELL)} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "starting utilization %.2f%%: cells %.1f, spares %.1f, taps %.1f and macros %.1f um2 in a core of %.1f um2" \
    [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / ($core_width * $core_height)}] \
    $cell_area $spare_area $tap_area $macro_area [expr {$core_width * $core_height}]]
puts [format "starting utilization without spares %.2f%%" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

# Report and save
report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
