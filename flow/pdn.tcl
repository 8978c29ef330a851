# Power grid
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_1_scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "idf_core"} {
  # Partition grid, with the M6 straps as the supply pins that the top joins from M7
  # M5 straps every 1.8 um and M6 every 2.7 um hold the static drop near 0.8% at about 80 mW,
  # against the partition's 1.0% share. The platform's 5.4 um pitches give 1.6% to 1.9%.
  define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
  add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_connect -grid core_grid -layers {M1 M2}
  add_pdn_connect -grid core_grid -layers {M2 M5}
  add_pdn_connect -grid core_grid -layers {M5 M6}

  # Tile buffer macros, fed from the M5 straps that cross their M4 rails
  define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
  add_pdn_connect -grid sram_grid -layers {M4 M5}
} else {
  # Top grid up to M7, with the chip grid on M8 and M9
  # Both chip layers carry nothing else, so their straps are as wide as M8 allows (2 um), 1 um
  # apart, VSS and VDD in turn. Every 16 um bump pad then covers at least two straps of its net
  # on each layer, and the mesh spreads a bump's current before M7 takes it down. The M9 straps
  # are the block's supply pins. pdngen keeps its M1 to M5 straps and vias out of the
  # obstructions over the keep-out, and the rows there are already split, so no rail enters it.
  source [file dirname [info script]]/bumps.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set chip_width 2.0
  set chip_pitch 6.0
  set chip_offset_x [expr {fmod($bump_origin - double([$core xMin]) / $dbu, $chip_pitch)}]
  set chip_offset_y [expr {fmod($bump_origin - double([$core yMin]) / $dbu, $chip_pitch)}]

  # The drop analysis draws a partition's current at the middle of each of its M6 supply pins,
  # so a VDD and a VSS strap on M7 straddle the slots' vertical centre line. The slot columns
  # are 216 um apart, a multiple of the 10.8 um pitch, so one offset serves all four.
  set slot_centre {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "idf_core"} {
      set box [$inst getBBox]
      lappend slot_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set strap_width 0.544
  set strap_pitch 10.8
  set strap_offset [expr {fmod([lindex $slot_centre 0] - $strap_width - double([$core xMin]) / $dbu, $strap_pitch)}]
  foreach centre $slot_centre {
    set miss [expr {abs(fmod($centre - [lindex $slot_centre 0] + 1000 * $strap_pitch, $strap_pitch))}]
    puts [format "Slot centre line at %.3f um, %.3f um off the M7 pattern" $centre [expr {min($miss, $strap_pitch - $miss)}]]
  }

  # M5 and M6 straps every 2.7 um, as in the partition, because the top's own logic draws about
  # 100 mW. At 5.4 um the west region drops 2.3%.
  define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_stripe -grid core_grid -layer M7 -width $strap_width -spacing $strap_width -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER
  add_pdn_stripe -grid core_grid -layer M8 -width $chip_width -spacing [expr {$chip_pitch / 2 - $chip_width}] \
    -pitch $chip_pitch -offset $chip_offset_y -starts_with GROUND
  add_pdn_stripe -grid core_grid -layer M9 -width $chip_width -spacing [expr {$chip_pitch / 2 - $chip_width}] \
    -pitch $chip_pitch -offset $chip_offset_x -starts_with GROUND
  add_pdn_connect -grid core_grid -layers {M1 M2}
  add_pdn_connect -grid core_grid -layers {M2 M5}
  add_pdn_connect -grid core_grid -layers {M5 M6}
  # V6 cuts from the default array stand 34 nm apart and the deck wants 45.
  add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core_grid -layers {M7 M8}
  # V8 cuts need a wider pitch than the array default to stay clean in the GDS.
  add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Partitions, joined on their M6 supply pins
  define_pdn_grid -name slot_grid -voltage_domains CORE -macro -cells idf_core -halo {1 1 1 1}
  add_pdn_connect -grid slot_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Banks and line buffers
  define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} \
    -halo {2 2 2 2}
  add_pdn_connect -grid sram_grid -layers {M4 M5}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out_dir/3_pdn.odb
