# Design set-up

set_thread_count $::env(THREADS)

# Read the kit and the macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}

# Keep cells out of repairs
set_dont_use $::env(LAYOUT_DONT_USE)

# Read the design: the netlist at the floorplan, the previous stage's database after it
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(INPUT_DB)
}

# Read the constraints and the wire values
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep signals to the specified layers, once the rows and tracks exist
if {![info exists ::env(NETLIST)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Source the stage's tool hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# Scan twin of a flop: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN, in the same threshold voltage
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
        return "SDF${edge}x${size}_${suffix}"
    }
    return ""
}
