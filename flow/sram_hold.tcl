# Hold at the SRAM inputs before repair

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
estimate_parasitics -global_routing

# Read a pin's mid rising arrival at a corner
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Read the worst setup slack at the slow corner through some pins
proc worst_setup {direction pins} {
    with_output_to_variable text [list report_checks -path_delay max -scenes slow $direction $pins -format end]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            set worst $slack
        }
    }
    return $worst
}

# Read the hold slack of every endpoint at the fast corner
proc hold_slacks {pins} {
    with_output_to_variable text [list report_checks -path_delay min -scenes fast -to $pins -format end \
        -group_path_count 1000000 -endpoint_path_count 1]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

# Measure the registers' clock arrivals at the fast corner, sampled at every fortieth flop
set register_arrivals {}
set index 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} continue
    if {[incr index] % 40} continue
    lappend register_arrivals [rise_arrival [$inst getName]/CLK fast]
}
set register_arrivals [lsort -real $register_arrivals]
set earliest [lindex $register_arrivals 0]
set latest [lindex $register_arrivals end]

set report [open $::env(REPORT_FILE) w]
puts $report "Hold at the SRAM inputs of $::env(INPUT_DB), fast corner, before repair, on global routes"
puts $report [format "registers clocked %.1f to %.1f ps (%d sampled)" $earliest $latest [llength $register_arrivals]]
puts $report [format "%-48s %8s %6s %6s %9s %9s %9s %9s %9s %9s" SRAM "clock ps" pins missing "worst ps" \
    "deficit" "-20 ps" "-40 ps" "setup in" "setup out"]

# For each SRAM, count the input pins that miss hold, their summed deficit, and how many would miss if the
# SRAM were clocked 20 or 40 ps earlier, against the worst setup slack into and out of it at the slow corner
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set slacks [hold_slacks $inputs]
    set missing 0
    set deficit 0.0
    set early_20 0
    set early_40 0
    foreach slack $slacks {
        set need [expr {$::env(HOLD_MARGIN) - $slack}]
        if {$need > 0} {
            incr missing
            set deficit [expr {$deficit + $need}]
        }
        incr early_20 [expr {$need > 20}]
        incr early_40 [expr {$need > 40}]
    }
    set worst [expr {[llength $slacks] ? [lindex [lsort -real $slacks] 0] : "none"}]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    puts $report [format "%-48s %8.1f %6d %6d %9s %9.0f %9d %9d %9s %9s" $name [rise_arrival $name/clk fast] \
        [llength $slacks] $missing $worst $deficit $early_20 $early_40 [worst_setup -to $inputs] \
        [worst_setup -from $outputs]]
}
close $report
puts "sram hold: written to $::env(REPORT_FILE)"
