source flow/setup.tcl
load_stage 5_place
read_constraints func
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# A clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  global port_of
  if {[info exists port_of($net)]} {
    return $port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set port [clock_port [$pin getNet]]
          break
        }
      }
    }
  }
  set port_of($net) $port
  return $port
}

# First stages of the two-flop synchronisers. A chain must not end on one.
proc first_stage {inst} {
  return [regexp {(^|\.)u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*\.meta} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port [list $inst {*}[centre $inst]]
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops pclk]] on pclk"

# ORDER BY PLACEMENT
# The clk flops are cut into eight bands of equal count from south to north.
# Each band is walked in strips, west along the first and east along the
# next, so that a chain starts and ends at the east edge, where its ports are.
set strips_per_band 4
proc serpentine {members strips} {
  set members [lsort -integer -index 2 $members]
  set count [llength $members]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set row [lrange $members $first $last]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $row]
    } else {
      lappend order {*}[lsort -integer -index 1 $row]
    }
  }
  return $order
}

set chains {}
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  lappend chains [serpentine $band $strips_per_band]
}

# The pclk flops sit together by the east edge: nearest neighbour from the
# scan input pin.
proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [pin_centre {scan_in[8]}] x y
set left [dict get $flops pclk]
set order {}
while {[llength $left]} {
  set best 0
  set best_distance -1
  set index 0
  foreach member $left {
    set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set member [lindex $left $best]
  lappend order $member
  lassign [lrange $member 1 2] x y
  set left [lreplace $left $best $best]
}
lappend chains $order

# No chain ends on a synchroniser's first stage: the last such flop swaps
# places with the nearest earlier flop that is not one.
set index 0
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[first_stage [lindex $chain $last 0]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![first_stage [lindex $chain $other 0]]} break
    }
    set swap [lindex $chain $other]
    lset chain $other [lindex $chain $last]
    lset chain $last $swap
    lset chains $index $chain
  }
  incr index
}

# STITCH
# SDFHx1 has only QN, so every link inverts. The shift data is inverted at
# each flop, which the tester takes into account.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Chain order for the shift simulation: one line a flop, chain index then
# instance name, from scan_in to scan_out
set order_file [open $build/6_1_stitch_chains.txt w]
set index 0
set wire 0.0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set last_x ""
  foreach member $chain {
    lassign $member inst x y
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan: [$inst getName]/SI is already connected"
    }
    $scan_input connect $previous
    set previous [output_net $inst]
    puts $order_file "$index [$inst getName]"
    if {$last_x ne ""} {
      set wire [expr {$wire + double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
    }
    set last_x $x
    set last_y $y
  }

  # The scan output leaves the shared tie net for the chain's end.
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  $scan_output disconnect
  $scan_output connect $previous
  set tail [lindex $chain end 0]
  puts [format "scan: chain %d, %d flops, %s to %s" $index [llength $chain] [[lindex $chain 0 0] getName] [$tail getName]]
  incr index
}
close $order_file
puts [format "scan: %.0f um of flop-to-flop distance in all" $wire]

# Every scan flop is on exactly one chain.
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan: [$inst getName] is on no chain"
    }
    incr stitched
  }
}
puts "scan: $stitched flops stitched"

# PORT BUFFERS
# buffer_ports skips inputs under case analysis and ports that drove nothing
# at placement, so the scan ports and scan_en get their buffers here.
set port_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
proc buffer_port {name} {
  global block port_buffer
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  # Names without brackets: parasitics readers do not find an escaped
  # bracket inside a name (scan_in\[3\]_port:A in SPEF).
  set base [string map {[ _ ] {}} $name]
  set inner [odb::dbNet_create $block "${base}_buffered"]
  set buffer [odb::dbInst_create $block $port_buffer "${base}_port"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  # At the pin, pulled inside the core for the legaliser
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
foreach index {0 1 2 3 4 5 6 7 8} {
  buffer_port "scan_in\[$index\]"
  buffer_port "scan_out\[$index\]"
}
buffer_port scan_en

# REPAIR
# scan_en is constant in both modes, so it is freed while its 10,000 loads
# get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
save_stage 6_1_stitch

report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_1_stitch_drv.rpt
