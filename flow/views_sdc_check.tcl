# Hand-off constraints read alone

set sdc $::env(HANDOFF_SDC)
puts "reading $sdc in a plain timer session"

# Refuse a file that reads another
set input [open $sdc]
set text [read $input]
close $input
if {[regexp -line {^\s*source\s} $text]} {
    puts "FAIL  $sdc sources another file"
    exit 1
}

# Read one corner's libraries and the routed netlist
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)

# Read the constraints, keeping every message that they raise
with_output_to_variable messages [list read_sdc $sdc]
set complaints [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
foreach line $complaints {
    puts "FAIL  $line"
}

# Write them back as the timer holds them, and find every port in them
set echo $::env(CHECK_DIR)/[file rootname [file tail $sdc]]_read.sdc
write_sdc $echo
set input [open $echo]
set held [read $input]
close $input
set named {}
foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $held] {
    dict set named $port 1
}
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $named $name]} {
        lappend missing $name
    }
}
puts "ports: [llength [get_ports *]], named by the constraints: [dict size $named]"
if {[llength $missing]} {
    puts "FAIL  ports that no constraint names: [lrange $missing 0 9]"
}
if {[llength $complaints] || [llength $missing]} {
    exit 1
}
puts "[file tail $sdc] reads alone and names every port"
