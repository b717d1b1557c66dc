set source $::env(SOURCE)
set target $::env(TARGET)

# Three faults on the good database: lane 3 loses the pin of receive bit 7, transmit bit 0 of
# lane 0 moves to the south edge of the die, and receive bit 20 of lanes 1 and 2 trade places.
read_db $source
set block [ord::get_db_block]

proc shapes {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend found [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

proc replace_shapes {name found} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach shape $found {
        lassign $shape layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
    }
}

replace_shapes {serdes_rx3_data[7]} {}

lassign [lindex [shapes {serdes_tx0_data[0]}] 0] layer x0 y0 x1 y1
replace_shapes {serdes_tx0_data[0]} [list [list $layer $x0 0 $x1 [expr {$y1 - $y0}]]]

set lane1 [shapes {serdes_rx1_data[20]}]
set lane2 [shapes {serdes_rx2_data[20]}]
replace_shapes {serdes_rx1_data[20]} $lane2
replace_shapes {serdes_rx2_data[20]} $lane1

write_db $target
