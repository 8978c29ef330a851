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
  # against the partition's 1.0% share. The platform's 5.4 um pitches gave 1.6% to 1.9%.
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
  # M9 straps repeat every 25 um, VDD and VSS in turn, so that each lies under its own bumps,
  # which are on a 50 um pitch and interleaved. The M9 straps are the block's supply pins.
  # pdngen keeps its M1 to M5 straps and vias out of the obstructions over the keep-out, and
  # the rows there are already split, so no rail enters it.
  define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
  add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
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
