# ASAP7 views shared by every stage

# Liberty of the kit has output timing groups that the timer reports and ignores
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_names {fakeram7_256x256 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# Liberty by corner, first Vt first
proc corner_libs {corner} {
  global lib_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The fast corner's SIMPLE group comes in two releases, and the platform names the first.
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $files
}

set slow_libs [corner_libs SS]
set typical_libs [corner_libs TT]
set fast_libs [corner_libs FF]
set slow_seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] 0]

# Slow and fast corners for the stages from the clock tree on
# The partition's views come from env BLOCK_LIBS (slow) and BLOCK_FAST_LIBS. The macros have a
# typical view only, which both corners read.
proc read_corner_libraries {} {
  global slow_libs fast_libs macro_libs
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs $::env(BLOCK_LIBS)] {
    read_liberty -corner slow $lib
  }
  set block_fast_libs [expr {[info exists ::env(BLOCK_FAST_LIBS)] ? $::env(BLOCK_FAST_LIBS) : ""}]
  foreach lib [concat $fast_libs $macro_libs $block_fast_libs] {
    read_liberty -corner fast $lib
  }
}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set fill_cells {}
foreach tag $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Delay cells for hold repair
# The larger ones add over 100 ps at the slow corner, which breaks setup where a hold path shares
# its start with a long one.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Legalization reach in um
# Repair buffers long top nets along their route, also over a partition, whose middle lies 68 um
# from its edge. The default reach of 500 sites and 100 rows (27 um) can leave one unplaced.
set max_displacement {110 110}

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Read an SDC and stop on any timer warning, such as a name that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $text warning]} {
    error "constraints: $warning"
  }
}

# Slack and size after a stage, with the worst paths at both corners
proc write_stage_reports {out_dir stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report $out_dir/reports/$stage.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} >> $report
  report_clock_skew >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set core [$block getCoreArea]
  set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set handle [open $out_dir/reports/${stage}_summary.txt w]
  puts $handle "stage $stage"
  puts $handle "cells $cells"
  puts $handle [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * $used / $core_um2}]]
  foreach corner {slow fast} {
    puts $handle [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $handle [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  }
  puts $handle [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  close $handle
  puts [exec cat $out_dir/reports/${stage}_summary.txt]
}
