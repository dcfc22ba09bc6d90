# Late clock at one crossing flop for the clock skew check

set block [ord::get_db_block]

# Find the xbar_valid register, which captures from clk_core
set flop ""
foreach inst [$block getInsts] {
    if {[string match "u_xbar_egress.xbar_valid*" [$inst getName]]} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "no xbar_valid register found"
}

# Put six buffers in series into its clock wire, next to it
set clock_input [$flop findITerm CLK]
set net [$clock_input getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
$clock_input disconnect
for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block $master "skew_fault_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "skew_fault_net_$index"]
    [$buffer findITerm Y] connect $net
}
$clock_input connect $net
puts "six buffers put into the clock of [$flop getName]"
