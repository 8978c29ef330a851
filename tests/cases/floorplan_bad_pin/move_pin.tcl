# Bad case for the floorplan check: one pin of a placed database moved to the north edge
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $::env(PIN)]
if {$bterm eq "NULL"} {
  error "no pin $::env(PIN)"
}

# The pin keeps its layer and shape, turned to stand on the north edge at the die's middle.
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {min([$box getDX], [$box getDY])}]
set depth [expr {max([$box getDX], [$box getDY])}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
write_db $::env(OUT_ODB)
puts "moved $::env(PIN) to the north edge at x [expr {$x / 1000.0}] um on [$layer getName]"
