source flow/setup.tcl

# Two steps, each saved: global placement with the constraint checks, then
# repair and detailed placement.
set step $::env(PLACE_STEP)
load_stage [expr {$step eq "global" ? "4_pdn" : "5_1_global"}]
read_constraints func
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

if {$step eq "global"} {

  # GLOBAL PLACEMENT
  # Port buffers go in first, so that the placer takes those behind the north
  # pins out from over the line buffer.
  buffer_ports -inputs -outputs

  # LINE BUFFER CHANNELS
  # Each bank's two macros face each other across a 20 um channel that
  # opens only to the south. With CHANNEL_MAX_DENSITY set (both revisions), the placer
  # keeps each channel at most that percentage usable, through a partial
  # blockage that lives only for this placement: the legaliser would take a
  # partial blockage as a hard one.
  set channel_blockages {}
  if {[info exists ::env(CHANNEL_MAX_DENSITY)]} {
    foreach bank {0 1} {
      set found {}
      foreach half {lo hi} {
        foreach inst [$block getInsts] {
          if {[[$inst getMaster] isBlock] && [string match "*u_bank${bank}_$half.u_macro" [$inst getName]]} {
            lappend found $inst
          }
        }
      }
      if {[llength $found] != 2} {
        error "place: bank $bank has [llength $found] line buffer macros"
      }
      set lo [[lindex $found 0] getBBox]
      set hi [[lindex $found 1] getBBox]
      set blockage [odb::dbBlockage_create $block [$lo xMax] [$lo yMin] [$hi xMin] [$lo yMax]]
      $blockage setMaxDensity $::env(CHANNEL_MAX_DENSITY)
      lappend channel_blockages $blockage
      puts [format "place: bank %d channel (%.2f %.2f) (%.2f %.2f) um at most %s%% usable" $bank \
        {*}[lmap v [list [$lo xMax] [$lo yMin] [$hi xMin] [$lo yMax]] {expr {double($v) / [$block getDbUnitsPerMicron]}}] $::env(CHANNEL_MAX_DENSITY)]
    }
  }
  global_placement -timing_driven -routability_driven -density 0.60
  foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
  estimate_parasitics -placement

  # Port buffers and the placer's own buffers need their supplies.
  global_connect
  save_stage 5_1_global

  # Every input has a delay, every register a clock, and no loop is cut by
  # the timer. Any report fails the run.
  tee -variable setup_log {check_setup -verbose -no_clock -no_input_delay -loops -generated_clocks}
  if {[regexp {\S} $setup_log]} {
    error "constraints: check_setup found problems"
  }

  # Every endpoint is constrained, except scan inputs that the chains will
  # drive once they are stitched. Those are counted. The database escapes
  # brackets in instance names, and the timer's report does not.
  tee -quiet -variable endpoint_log {check_setup -verbose -unconstrained_endpoints}
  set unstitched 0
  set unconstrained 0
  foreach line [split $endpoint_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    set slash [string last / $endpoint]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $endpoint 0 [expr {$slash - 1}]]]]
    set pin [string range $endpoint [expr {$slash + 1}] end]
    if {$slash > 0 && $pin eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unstitched
    } else {
      incr unconstrained
      puts "unconstrained endpoint: $endpoint"
    }
  }
  puts "constraints: $unconstrained unconstrained endpoints, $unstitched scan inputs not stitched yet"
  if {$unconstrained} {
    error "constraints: $unconstrained unconstrained endpoints"
  }

  report_worst_slack -max -digits 1
  report_tns -digits 1
  exit
}

# REPAIR
# scan_en is constant in the functional mode, and repair_design leaves a
# constant net alone. It is freed here so that its 10,000 scan enables get a
# buffer tree, and held again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# FANOUT
# A select of the rotate stage went to 107 loads from one BUFx24 in run
# a0-10. Its routed wire, 125 um of M2 and M3 with 377 vias, took the slew
# from 29 to 289 ps and the wire delay from the 62 ps that global route had
# estimated to 96 ps. The resizer's own fanout repair built chains of up to
# eight buffers on such nets (setup -41.6 ps after placement). So every
# signal net of more than 32 loads is split here into groups of at most 32,
# by halving the longer side of their spread, each group behind a buffer at
# its centre. The driver's net is split again until it too has 32 loads or
# fewer. Clock pins are left to the clock tree.
set fanout_limit 32
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$middle - 1}]] $limit] [load_groups [lrange $sorted $middle end] $limit]]
}

set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set split_buffers 0
set split_nets 0
for {set level 0} {$level < 4} {incr level} {
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$driver ne "" && !$clock && [llength $loads] > $fanout_limit} {
      lappend wide [list $net $loads]
    }
  }
  if {![llength $wide]} break
  foreach entry $wide {
    lassign $entry net loads
    foreach group [load_groups $loads $fanout_limit] {
      set buffer [odb::dbInst_create $block $split_master "split_${level}_$split_buffers"]
      set output [odb::dbNet_create $block "split_${level}_${split_buffers}_out"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split_buffers
    }
    incr split_nets
  }
}
puts "fanout: $split_nets nets split, $split_buffers buffers"
global_connect
estimate_parasitics -placement

# The limit stays set, so that timing repair does not merge the groups
# again.
set_max_fanout $fanout_limit [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
save_stage 5_place

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded > $build/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_drv.rpt
report_cell_usage -file $build/5_place_cells.rpt

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed cells %d, cell area %.0f um2, utilization %.1f%% of the core less macros, SLVT %d (%.1f%%)" \
  $cells $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] $slvt [expr {100.0 * $slvt / $cells}]]
