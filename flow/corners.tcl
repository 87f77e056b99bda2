set design vlsu
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $platform/liberty_suppressions.tcl

# The macro views are read once a corner, and the second read of a library
# name only warns.
suppress_message STA 1140

# CORNERS
# From the clock tree on, every stage times and repairs the slow corner (SS,
# 0.63 V, 100 C) and the fast one (FF) together. The kit has one set of
# extraction rules, so both corners take the same wire resistance and
# capacitance.
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib

  # The macros have a typical view only, read at both corners.
  foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty -corner $corner $libdir/$macro.lib
  }
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_R}

# Fillers of every threshold voltage in the layout: LVT cells, SLVT repair
# cells and the RVT taps
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# STAGES
proc load_stage {name} {
  global build dont_use
  read_db $build/$name.odb
  set_dont_use [get_lib_cells $dont_use]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Any warning while the SDC is read fails the stage.
proc read_constraints {mode} {
  global design
  set sdc [file normalize constraints/$design.$mode.sdc]
  tee -variable log [list read_sdc $sdc]
  set problems [regexp -all -line -inline -nocase {^.*(?:warning|error|not found).*$} $log]
  if {[llength $problems]} {
    error "$sdc: [join $problems "\n"]"
  }
}

# The constraints and the extracted parasitics of both corners. The port
# budgets count from the clock pin of a register whose arrival is nearest the
# mean (at_mean_arrival, read with the SDC), so the parasitics that the pin is
# chosen with matter: with PARASITICS_FIRST set (both revisions), the SPEF is read first,
# as sign-off chooses its pin from the final parasitics. Read the other way
# on b0-07's final database, the pin was another register's and the worst
# hold slack at FF +4.85 ps where sign-off measured -4.9 ps.
proc read_constraints_and_parasitics {mode spef} {
  if {[info exists ::env(PARASITICS_FIRST)]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_constraints $mode
  } else {
    read_constraints $mode
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}

proc set_wire_estimates {} {
  global platform
  source $platform/setRC.tcl

  # The clock runs on M5 and above, at 19 ohm/um.
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Cells without taps, fill and macros, and the SLVT share
proc cell_count {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# Worst setup and hold slack and TNS at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
}

# Slew and capacitance repair with scan_en free. scan_en is constant in the
# functional mode, and repair_design leaves a constant net alone, so its
# tree of 10,000 loads was repaired only after placement, with placement
# parasitics. Routed, it reached 520 ps at SS against the 320 ps limit (run
# a0-11).
proc repair_design_with_scan {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
