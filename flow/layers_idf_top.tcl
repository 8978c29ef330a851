# Top-level routing layers
# M8 and M9 carry only the chip supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The west slots' outer corners
# Every net between the north margin and the west region turns round u_core0's north-west corner,
# and the south margin's nets round u_core2's south-west corner. Crowded there, the turns leave
# the detailed route with M2 to M5 shorts, end-of-line keep-out and cut spacing faults, so half
# the capacity of M2 to M5 beside each corner spreads them over the margin.
# The boxes keep corner_clear from the slots, since a box whose first or last row of tiles lies
# over a slot has its edges of no capacity wrapped to 65,535 tracks (GRT-0113, GRT-0114).
set corner_reach 10.0
set corner_clear 1.5
set corner_block [ord::get_db_block]
if {$corner_block ne "NULL" && [$corner_block findInst u_core0] ne "NULL" && [$corner_block findInst u_core2] ne "NULL"} {
  set corner_dbu [$corner_block getDbUnitsPerMicron]
  set north_box [[$corner_block findInst u_core0] getBBox]
  set south_box [[$corner_block findInst u_core2] getBBox]
  set north_x [expr {double([$north_box xMin]) / $corner_dbu}]
  set north_y [expr {double([$north_box yMax]) / $corner_dbu}]
  set south_x [expr {double([$south_box xMin]) / $corner_dbu}]
  set south_y [expr {double([$south_box yMin]) / $corner_dbu}]
  foreach layer {M2 M3 M4 M5} {
    set_global_routing_region_adjustment [list [expr {$north_x - $corner_reach}] [expr {$north_y + $corner_clear}] \
      [expr {$north_x + $corner_reach}] [expr {$north_y + $corner_clear + $corner_reach}]] -layer $layer -adjustment 0.5
    set_global_routing_region_adjustment [list [expr {$south_x - $corner_reach}] [expr {$south_y - $corner_clear - $corner_reach}] \
      [expr {$south_x + $corner_reach}] [expr {$south_y - $corner_clear}]] -layer $layer -adjustment 0.5
  }
}
