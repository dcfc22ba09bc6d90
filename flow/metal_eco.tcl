# Metal-only ECO on the routed database

set block_start [clock milliseconds]
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set prefix $::env(SPARE_PREFIX)

proc progress {text} {
    puts [format "metal eco: %s (%.1f s)" $text [expr {([clock milliseconds] - $::block_start) / 1000.0}]]
}

proc refuse {number text} {
    error "metal eco: patch line $number does not apply: $text"
}

# List each signal net's pins
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Read the patch: instance, pin and net, parted by tabs
set records {}
set handle [open $::env(PATCH_FILE)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    set record [split $line \t]
    if {[llength $record] != 3} {
        refuse $number "expected instance, pin and net: $line"
    }
    lappend records [list $number {*}$record]
}
close $handle
progress "patch: [llength $records] pins"

# Check every pin before anything changes. A spare input must be on its group's tie net and a spare output open,
# and the net of a spare output must be new. Any other pin must be an input that moves to a new net.
set start_pins [net_pins $block]
set new_nets {}
set drivers {}
foreach record $records {
    lassign $record number name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        refuse $number "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        refuse $number "$name has no pin $pin"
    }
    set net [$iterm getNet]
    set existing [expr {[$block findNet $net_name] ne "NULL"}]
    if {!$existing} {
        dict set new_nets $net_name 1
    }
    set spare [regexp "^${prefix}_g(\\d+)_" $name -> group]
    if {[$iterm isOutputSignal]} {
        if {!$spare} {
            refuse $number "$name/$pin is an output of a cell that is not a spare"
        }
        if {$net ne "NULL"} {
            refuse $number "spare output $name/$pin is on [$net getName]"
        }
        if {$existing} {
            refuse $number "spare output $name/$pin would drive $net_name, a net of the start"
        }
        if {[dict exists $drivers $net_name]} {
            refuse $number "$net_name has a second driver $name/$pin"
        }
        dict set drivers $net_name "$name/$pin"
    } elseif {$spare} {
        if {$net eq "NULL" || [$net getName] ne "${prefix}_g${group}_lo"} {
            refuse $number "spare input $name/$pin is not on its tie net"
        }
    } else {
        if {$existing} {
            refuse $number "$name/$pin would move to $net_name, a net of the start"
        }
        if {$net eq "NULL"} {
            refuse $number "$name/$pin is open"
        }
    }
}
foreach net_name [dict keys $new_nets] {
    if {![dict exists $drivers $net_name]} {
        error "metal eco: new net $net_name has no spare output to drive it"
    }
}

# Join the pins. The spares are kept from every repair by dont_touch, which also bars an edit, so it is lifted
# for the edit and put back.
foreach record $records {
    lassign $record number name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_kept 0
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Find the nets whose pins changed, and take their wires out
set end_pins [net_pins $block]
set changed {}
dict for {net_name pins} $end_pins {
    if {![dict exists $start_pins $net_name] || [dict get $start_pins $net_name] ne $pins} {
        lappend changed $net_name
    }
}
dict for {net_name pins} $start_pins {
    if {![dict exists $end_pins $net_name]} {
        error "metal eco: net $net_name is gone"
    }
}
set changed [lsort $changed]

# Count each net's shapes by layer, vias by their cut layer
proc layer_shapes {nets} {
    set counts {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getTopLayer] getLowerLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            dict incr counts [$layer getName]
        }
    }
    return $counts
}
set changed_nets [lmap net_name $changed {$block findNet $net_name}]
set start_shapes [layer_shapes $changed_nets]

# A net that only gains pins keeps its wire for the route, which joins the new pins to it, so that its upper
# layers stay as they are. A net that loses a pin is routed anew, since its old wire still reaches that pin.
set grown {}
foreach net_name $changed {
    if {![dict exists $start_pins $net_name]} continue
    set before [dict get $start_pins $net_name]
    set after [dict get $end_pins $net_name]
    if {[llength [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]] == 0} {
        lappend grown $net_name
    }
}
if {$::env(ECO_STEP) eq "load"} {
    set grown {}
}
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getName] ni $grown} {
        odb::dbWire_destroy $wire
    }
}
progress "[llength $changed] nets to route: [dict size $new_nets] new, [llength $grown] that only gain pins and keep\
    their wire, [expr {[llength $changed] - [dict size $new_nets] - [llength $grown]}] routed anew"

if {$::env(ECO_STEP) eq "route"} {
    set file [open $reports/nets.txt w]
    puts $file [join $changed \n]
    close $file

    # Hold every other wire. The router moves wires of regular nets to make way, clock trunks too, so each held
    # net becomes special, with its shapes as special wires, for the route of the changed nets alone. Only this
    # scratch session holds them so, and the load step takes the changed nets' routes into the start.
    set held 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -sorted $changed [$net getName]] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "metal eco: net [$net getName] has a via that is not the technology's"
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    progress "$held nets held as special wires"

    # Route the changed nets within the ECO's layers
    set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
    global_route -guide_file $reports/route.guide -critical_nets_percentage 0 -verbose
    detailed_route -no_timing -output_drc $reports/route_drc.rpt -verbose 1
    progress "routed"
    write_def $::env(ROUTED_DEF)
} else {
    # Take the routes of the changed nets into the start. An incremental DEF read passes NETS by, so each route
    # is encoded again as the DEF gives it: paths of points, where * repeats a coordinate, vias and rects.
    set tech [[ord::get_db] getTech]
    set handle [open $::env(ROUTES_DEF)]
    set text [read $handle]
    close $handle
    regexp {\nNETS \d+ ;\n(.*)\nEND NETS} $text -> entries
    foreach entry [regexp -all -inline -- {- [^;]*;} $entries] {
        set net_name [string map {\\ {}} [lindex $entry 1]]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [lsearch -sorted $changed $net_name] < 0} {
            error "metal eco: the routes name $net_name, which is not a changed net"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            error "metal eco: $net_name has a non-default rule, which this reading of its route does not keep"
        }
        if {![regexp {\+ ROUTED ([^+;]*)} $entry -> routing]} {
            error "metal eco: no route for $net_name"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach path [split [regsub -all {\mNEW\M} [string map {( " ( " ) " ) "} $routing] \x01] \x01] {
            set words [regexp -all -inline {\S+} $path]
            set layer [$tech findLayer [lindex $words 0]]
            if {$layer eq "NULL"} {
                error "metal eco: $net_name: no layer [lindex $words 0]"
            }
            $encoder newPath $layer ROUTED
            set x ""
            set y ""
            set index 1
            while {$index < [llength $words]} {
                set word [lindex $words $index]
                if {$word eq "("} {
                    set close [lsearch -start $index $words ")"]
                    set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
                    if {[lindex $values 0] ne "*"} {set x [lindex $values 0]}
                    if {[lindex $values 1] ne "*"} {set y [lindex $values 1]}
                    if {[llength $values] == 3} {
                        $encoder addPoint $x $y [lindex $values 2]
                    } elseif {[llength $values] == 2} {
                        $encoder addPoint $x $y
                    } else {
                        error "metal eco: $net_name: point ( $values ) not understood"
                    }
                    set index [expr {$close + 1}]
                } elseif {$word eq "RECT"} {
                    lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                    if {[lindex $words [expr {$index + 1}]] ne "(" || [lindex $words [expr {$index + 6}]] ne ")"} {
                        error "metal eco: $net_name: RECT not understood"
                    }
                    $encoder addRect $x1 $y1 $x2 $y2
                    incr index 7
                } elseif {$word eq "TAPER"} {
                    incr index
                } else {
                    set via [$tech findVia $word]
                    if {$via eq "NULL"} {
                        error "metal eco: $net_name: $word is no via of the technology"
                    }
                    $encoder addTechVia $via
                    incr index
                }
            }
        }
        $encoder end
    }
    set unrouted [lmap net $changed_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    if {[llength $unrouted]} {
        error "metal eco: [llength $unrouted] changed nets have no route: [lrange $unrouted 0 9]"
    }
    set end_shapes [layer_shapes $changed_nets]
    set file [open $reports/layers.txt w]
    puts $file [format "%-6s %8s %8s" layer start end]
    foreach layer [lsort -unique [concat [dict keys $start_shapes] [dict keys $end_shapes]]] {
        puts $file [format "%-6s %8d %8d" $layer [expr {[dict exists $start_shapes $layer] ? [dict get $start_shapes $layer] : 0}] \
            [expr {[dict exists $end_shapes $layer] ? [dict get $end_shapes $layer] : 0}]]
    }
    close $file
    progress "routes of [llength $changed] nets taken in"

    # Check the wires by metal and the rules
    set faults [check_wiring]
    detailed_route -check_only -output_drc $reports/drc.rpt
    progress "wiring faults $faults"
    if {$faults} {
        error "metal eco: $faults wiring faults"
    }
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
}
