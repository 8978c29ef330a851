# Final netlists of one level for the hand-off, with and without physical-only cells
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(ODB) holds [$block getName], not $design"
}

# Physical-only masters
# Fill, tap and decap cells have supply pins alone. Tie cells drive their nets, so they stay in the
# logical netlist, and antenna diodes are dropped although they have a signal pin.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
  if {![llength $signals] || [$master getType] eq "CORE_ANTENNACELL"} {
    dict incr physical [$master getName]
  }
}
if {![dict size $physical]} {
  error "$design has no fill, tap or decap cell, so its database is not a final one"
}
dict for {name count} $physical {
  puts "physical-only $name $count"
}

write_verilog -remove_cells [dict keys $physical] $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v
