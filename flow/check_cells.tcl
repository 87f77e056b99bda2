read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# LIMITS
# SLVT is the specification's limit. The specification sizes the outline for
# 44% utilization by the synthesized cells and sets no ceiling after
# placement, so the default ceiling is the floorplan check's placed limit.
set slvt_max [expr {[info exists ::env(SLVT_MAX)] ? $::env(SLVT_MAX) : 0.25}]
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 0.70}]

# CELLS BY THRESHOLD VOLTAGE
# Taps, fillers, decaps and endcaps are not counted, and neither are macros.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {L 0 SL 0 R 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in $physical} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    incr count($vt)
  } else {
    incr unknown
    puts "  [$inst getName] is a [$master getName], of no known threshold voltage"
  }
}
puts "cells: $cells in all, $count(L) LVT, $count(R) RVT, $count(SL) SLVT"
result "cells" [expr {$cells > 0 && $unknown == 0}] "$unknown cells of no known threshold voltage"

set share [expr {$cells ? double($count(SL)) / $cells : 1.0}]
result "SLVT" [expr {$share <= $slvt_max}] [format "%.2f%% of cells (at most %.2f%%)" [expr {100 * $share}] [expr {100 * $slvt_max}]]

# UTILIZATION
# Standard-cell area over the core area less the macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
puts [format "area: core %.1f um2, macros %.1f um2, standard cells %.1f um2" $core_area $macro_area $cell_area]
if {$free_area <= 0 || $cell_area <= 0} {
  result "utilization" 0 "no core area or no cells to measure"
} else {
  set utilization [expr {$cell_area / $free_area}]
  result "utilization" [expr {$utilization <= $utilization_max}] [format "%.2f%% of the core less macros (at most %.2f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}

puts "cell check: $failures failures"
if {$failures} {
  exit 1
}
