# Turned SRAM for the floorplan check's self-test

read_db build/flow/results/asap7/map_detector/base/3_place.odb

# Turn the first SRAM to R90
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts "turning [$inst getName] to R90"
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}
write_db build/checks/turned_sram.odb
