# Floorplan faults for the floorplan check

set block [ord::get_db_block]

# Turn one staging SRAM back to R0, so its pins face west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# Move link_valid to the east edge
set die [$block getDieArea]
foreach pin [[$block findBTerm link_valid] getBPins] {
    foreach shape [$pin getBoxes] {
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        set layer [$shape getTechLayer]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm link_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] 100000 [$die xMax] [expr {100000 + $height}]

# Widen the die by one site column on the east
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
