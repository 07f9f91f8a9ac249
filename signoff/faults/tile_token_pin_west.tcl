# Deliberate test bug: the placed tile's token pin is moved from the east edge to the west edge.
read_db build/hsr_tile/5_place.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set box [lindex [[lindex [[$block findBTerm token] getBPins] 0] getBoxes] 0]
set width [expr {[$box getDX] / $micron}]
set height [expr {[$box getDY] / $micron}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]

place_pin -pin_name token -layer M4 -location [list 0 $y] -pin_size [list $width $height] -force_to_die_boundary
write_db build/hsr_tile/5_place.odb
