read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# A test case edits the database before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# LIMITS
set base_utilization_max [expr {[info exists ::env(BASE_UTILIZATION_MAX)] ? $::env(BASE_UTILIZATION_MAX) : 0.45}]
set placed_utilization_max 0.70
set halo 2.0
set top_layer M7
set row [expr {round(0.27 * $dbu)}]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

# MACROS
proc macro {leaf} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$leaf.u_macro" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set macros {}
set leaves {u_bank0_lo u_bank0_hi u_bank1_lo u_bank1_hi u_resbuf0 u_resbuf1 u_uoptab0 u_uoptab1 u_payload_lo u_payload_hi}
foreach leaf $leaves {
  set inst [macro $leaf]
  result "macro $leaf" [expr {$inst ne ""}] "found"
  if {$inst eq ""} continue
  dict set macros $leaf $inst
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  result "macro $leaf" [expr {$status in {FIRM LOCKED COVER}}] "status $status"
  result "macro $leaf" [expr {$orient in {R0 MY}}] "orientation $orient"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result "macro $leaf" $inside "inside the core"

  # Every macro's pins sit 0.012 um off a multiple of the M4 pitch, as do
  # the M4 tracks, so the pins are on track when the origin is on the pitch.
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$box yMin] % $m4_pitch == 0}]
  result "macro $leaf" $on_grid "on the manufacturing grid, pins on M4 tracks"
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
result "macros" [expr {$block_count == [llength $leaves]}] "$block_count macros in the design"

set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [[dict get $macros [lindex $names $i]] getBBox]
    set b [[dict get $macros [lindex $names $j]] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      result "macro overlap" 0 "[lindex $names $i] and [lindex $names $j]"
    }
  }
}

# Placement by the data flow
proc box_of {leaf} {
  global macros
  return [[dict get $macros $leaf] getBBox]
}
proc orient_of {leaf} {
  global macros
  return [[dict get $macros $leaf] getOrient]
}
if {[dict size $macros] == [llength $leaves]} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach bank {0 1} {
    set lo [box_of u_bank${bank}_lo]
    set hi [box_of u_bank${bank}_hi]
    set facing [expr {[orient_of u_bank${bank}_lo] eq "MY" && [orient_of u_bank${bank}_hi] eq "R0" && [$lo xMax] < [$hi xMin]}]
    result "line buffer bank $bank" $facing "pin edges face a shared channel"
    result "line buffer bank $bank" [expr {[$core yMax] - [$lo yMax] < $row && [$core yMax] - [$hi yMax] < $row}] "in the north band"
    set centre [expr {([$lo xMin] + [$hi xMax]) / 2}]
    result "line buffer bank $bank" [expr {$bank == 0 ? $centre < $middle : $centre > $middle}] "in the [expr {$bank == 0 ? "west" : "east"} ] half"
  }
  set resbuf0 [box_of u_resbuf0]
  set resbuf1 [box_of u_resbuf1]
  result "result buffer 0" [expr {[$resbuf0 xMin] == [$core xMin] && [$resbuf0 yMin] == [$core yMin] && [orient_of u_resbuf0] eq "MY"}] "south-west corner, pins east"
  result "result buffer 1" [expr {[$resbuf1 xMax] == [$core xMax] && [$resbuf1 yMin] == [$core yMin] && [orient_of u_resbuf1] eq "R0"}] "south-east corner, pins west"
  foreach leaf {u_payload_lo u_payload_hi} {
    set box [box_of $leaf]
    result "op payload $leaf" [expr {[$box xMin] - [$core xMin] < 20 * $dbu && [orient_of $leaf] eq "MY"}] "on the west edge, pins east"
  }
  set bank0 [box_of u_bank0_lo]
  foreach leaf {u_uoptab0 u_uoptab1} {
    set box [box_of $leaf]
    result "micro-op table $leaf" [expr {[$box xMax] <= [$bank0 xMin] && [$core yMax] - [$box yMax] < $row}] "north-west, beside the request pins"
  }
}

# KEEP-OUTS
# Rows are judged on every database. Cells are judged once they are legal,
# since global placement lets cells overlap fixed objects.
proc near_macro {box} {
  global macros halo dbu
  set margin [expr {round($halo * $dbu) - 1}]
  dict for {leaf macro} $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin && \
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      return $leaf
    }
  }
  return ""
}
set rows_in 0
foreach row [$block getRows] {
  if {[near_macro [$row getBBox]] ne ""} {
    incr rows_in
  }
}
result "keep-outs" [expr {$rows_in == 0}] "$rows_in rows within $halo um of a macro"
if {[catch {check_placement} message]} {
  puts "NOTE keep-outs: cells are not legally placed yet ($message), so only rows are judged"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set leaf [near_macro [$inst getBBox]]
    if {$leaf ne ""} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within $halo um of $leaf"
      }
    }
  }
  result "keep-outs" [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set placed [expr {$cell_area / $free_area}]
result "utilization" [expr {$placed <= $placed_utilization_max}] [format "placed %.1f%% of the core less macros (at most %.0f%%)" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]
set property [odb::dbDoubleProperty_find $block base_utilization]
if {$property eq "NULL"} {
  result "utilization" 0 "the floorplan recorded no base utilization"
} else {
  set base [$property getValue]
  result "utilization" [expr {$base <= $base_utilization_max}] [format "synthesis area is %.1f%% of the core less macros (at most %.0f%%)" [expr {100 * $base}] [expr {100 * $base_utilization_max}]]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
result "outline" [expr {$aspect > 1.5 && $aspect < 1.7}] [format "aspect %.2f, long edges north and south" $aspect]

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set sides {
  {^l1d_} north
  {^vrf_wr} south
  {^clk$} south
  {^(disp_|rob_|rst_n$)} west
  {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|test_mode|scan_en|scan_in|scan_out)} east
}
set misplaced 0
set unplaced 0
set layer_misses 0
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
    incr layer_misses
  }
  set want ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq "" || [edge_of $box] ne $want} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $name is on the [edge_of $box] edge, wanted [expr {$want eq "" ? "a rule" : $want}]"
    }
  }
}
result "pins" [expr {$unplaced == 0}] "$unplaced ports without a place"
result "pin sides" [expr {$misplaced == 0}] "$misplaced ports on the wrong edge"
result "pin layers" [expr {$layer_misses == 0}] "$layer_misses ports above $top_layer"

# Bus bits in order along their edge, and each return port above its bank
proc bus_x {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend found [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lsort -integer -index 0 $found]
}
proc ascending {pairs} {
  set last -1
  foreach pair $pairs {
    if {[lindex $pair 1] <= $last} {
      return 0
    }
    set last [lindex $pair 1]
  }
  return [expr {[llength $pairs] > 0}]
}
if {[dict size $macros] == [llength $leaves]} {
  foreach port {0 1} {
    set data [bus_x l1d_ret${port}_data]
    set lo [box_of u_bank${port}_lo]
    set hi [box_of u_bank${port}_hi]
    set xs [lmap pair $data {lindex $pair 1}]
    set above [expr {[llength $xs] == 512 && [tcl::mathfunc::min {*}$xs] >= [$lo xMin] && [tcl::mathfunc::max {*}$xs] <= [$hi xMax]}]
    result "return port $port" $above "data pins above bank $port"
    result "return port $port" [ascending $data] "data pins in window byte order"
    set data [bus_x vrf_wr${port}_data]
    result "VRF port $port" [ascending $data] "data pins in byte order"
    set resbuf [box_of u_resbuf$port]
    set xs [lmap pair $data {lindex $pair 1}]
    set between [expr {$port == 0 ? [tcl::mathfunc::min {*}$xs] >= [$resbuf xMax] && [tcl::mathfunc::max {*}$xs] <= $middle : [tcl::mathfunc::min {*}$xs] >= $middle && [tcl::mathfunc::max {*}$xs] <= [$resbuf xMin]}]
    result "VRF port $port" $between "between result buffer $port and the middle"
  }
  set request_east 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^l1d_req} [$bterm getName]]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set request_east [expr {max($request_east, [$box xMax])}]
    }
  }
  result "request pins" [expr {$request_east <= [[box_of u_bank0_lo] xMin]}] "north-west of the line buffer"
}
set clock [pin_box clk]
if {$clock eq ""} {
  result "clock pin" 0 "clk has no pin"
} else {
  set corner [expr {[$clock xMin] - [$die xMin] + [$clock yMin] - [$die yMin]}]
  result "clock pin" [expr {$corner <= 10 * $dbu}] [format "clk %.1f um from the south-west corner" [um $corner]]
}

# ROUTING LAYERS
set settings [open flow/place.tcl]
set text [read $settings]
close $settings
set signal_layers [regexp -inline {set_routing_layers -signal (M[0-9])-(M[0-9]) -clock (M[0-9])-(M[0-9])} $text]
if {![llength $signal_layers]} {
  result "routing layers" 0 "flow/place.tcl sets no routing layers"
} else {
  lassign $signal_layers -> signal_bottom signal_top clock_bottom clock_top
  set within 1
  foreach layer [list $signal_bottom $signal_top $clock_bottom $clock_top] {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > $top_number} {
      set within 0
    }
  }
  result "routing layers" $within "signals $signal_bottom-$signal_top, clock $clock_bottom-$clock_top, within M1-$top_layer"
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
        incr high_wires
      }
    }
  }
}
result "supply layers" [expr {$high_wires == 0}] "$high_wires supply shapes above $top_layer"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
result "supplies" [expr {$open_supplies == 0}] "$open_supplies supply pins without a net"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result "supply $name" 0 "no net"
    continue
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} {
          incr pins
        }
      }
    }
  }
  result "supply $name" [expr {$pins > 0}] "$pins block pins on $top_layer"

  # Each macro has vias from the M5 straps down to its M4 supply pins.
  dict for {leaf macro} $macros {
    set keep [$macro getBBox]
    set vias 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        if {[$box xMin] >= [$keep xMin] && [$box xMax] <= [$keep xMax] && [$box yMin] >= [$keep yMin] && [$box yMax] <= [$keep yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      result "supply $name" 0 "no strap reaches $leaf"
    }
  }
}

# SCAN
# The enable reaches each scan flop through the buffer tree of repair.
set scan_enable [[$block findBTerm scan_en] getNet]
proc source_net {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set plain 0
set scan_flops 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
  if {[regexp {^SDF} $master]} {
    incr scan_flops
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
      incr loose
    }
  }
}
result "scan" [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain flops without scan"
result "scan" [expr {$loose == 0}] "$loose scan flops whose enable is not scan_en"

puts "floorplan check: $failures failures"
if {$failures} {
  exit 1
}
