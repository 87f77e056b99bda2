source flow/corners.tcl

# Three steps, each saved: the tree, timing repair in the functional mode,
# and hold repair of the shift paths in the shift mode.
set step $::env(CTS_STEP)
set block ""

if {$step eq "tree"} {
  load_stage 6_1_stitch
  read_constraints func
  set_wire_estimates
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]

  # MACRO CLOCK PINS
  # The tree builder would put the macros on a tree of their own, clocked
  # well apart from the registers. Their clock pins leave the net now and
  # join the register tree once it is built.
  set macro_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  foreach iterm $macro_pins {
    $iterm disconnect
  }
  puts "cts: [llength $macro_pins] macro clock pins held off the tree"

  # TRUNK
  # clk enters at the south-west corner, under result buffer 0. The trunk
  # runs east along the south edge past that macro, then to the centre of
  # the register mass, with a buffer every 60 um or so.
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$net ne $clock_net && ($driver eq "" || ![string match ICG* [[$driver getMaster] getName]])} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  set centre_x [expr {round($sum_x / $sinks)}]
  set centre_y [expr {round($sum_y / $sinks)}]
  puts [format "cts: %d clk registers, centre of mass at (%.1f, %.1f) um" $sinks [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

  set resbuf0 ""
  foreach inst [$block getInsts] {
    if {[string match "*u_resbuf0.u_macro" [$inst getName]]} {
      set resbuf0 $inst
    }
  }
  set core [$block getCoreArea]
  set start_x [expr {[[$resbuf0 getBBox] xMax] + round(3.0 * $dbu)}]
  set start_y [expr {[$core yMin] + round(0.5 * $dbu)}]
  set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $dbu / 60.0)))}]

  # The trunk buffers are of a size that the tree builder does not use, so
  # that it takes them as part of the netlist and builds on from their end.
  # Nets added here never share a cell's name, which a netlist reader
  # refuses.
  set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
  set driver_net $clock_net
  set loads {}
  foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
  }
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$start_x + ($centre_x - $start_x) * $stage / $stages}]
    set y [expr {$start_y + ($centre_y - $start_y) * $stage / $stages}]
    set buffer [odb::dbInst_create $block $trunk_buffer "clk_trunk_$stage"]
    set net [odb::dbNet_create $block "clk_trunk_${stage}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$trunk_buffer getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set driver_net $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_net
  }
  puts [format "cts: trunk of %d buffers over %.0f um from (%.1f, %.1f)" [expr {$stages + 1}] [expr {double($length) / $dbu}] \
    [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}]]
  detailed_placement
  foreach stage [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clk_trunk_*] {
    [$block findInst $stage] setPlacementStatus FIRM
  }

  # CLOCK GATES
  # Each clock gate drives the root of its own subtree. The RTL's x1 gate,
  # placed by its enable logic, spent 80 ps on the wire to that root, so
  # every gate moves to the centre of its registers and takes the x4 size.
  set gate_master [$db findMaster ICGx4_ASAP7_75t_L]

  # A gate of over 600 registers spread across the block gave a subtree
  # 50 ps deep from its first register to its last. The gates of 512
  # registers kept 15 to 19 ps of spread below them and reached their
  # registers up to 17 ps after the aim even from the trunk (run a0-10).
  # A gate of over 500 registers is split into four copies, each with the
  # registers of one quarter of its spread, by halving the longer side
  # twice. The copies share the gate's clock, enable and test enable.
  proc halves {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  }
  set split 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] <= 500} continue
    set quarters {}
    foreach half [halves $sinks] {
      lappend quarters {*}[halves $half]
    }
    foreach quarter [lrange $quarters 1 end] copy {1 2 3} {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      $clone setLocation {*}[$inst getLocation]
      $clone setPlacementStatus PLACED
      foreach sink $quarter {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    puts [format "cts: %s split into four gates of %s registers" [$inst getName] [join [lmap quarter $quarters {llength $quarter}] ", "]]
    incr split
  }

  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    $inst swapMaster $gate_master
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
  detailed_placement

  # TREE
  # A balanced tree from the end of the trunk. Gated branches get trees of
  # their own, since no net list is given. The builder's latency balancing
  # is undone in the next step, and -delay_buffer_derate 0 does not stop it.
  set_wire_estimates
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -delay_buffer_derate 0
  detailed_placement

  # FAR LEAVES
  # With LEAF_SPLIT_UM set (both revisions), a leaf buffer of the tree that
  # is more than that far (Manhattan, um) from one of its sinks is moved or
  # split. The builder's sink clusters are at most 40 um across, and every
  # clustered leaf of b0's tree lies within 54 um of its sinks; but the tree of a
  # clock gate whose registers lie on both sides of a macro can put a leaf
  # over the macro, which legalisation then moves to the macro's corner: in
  # run b0-07 one leaf of u_return0's data gate, at the south-west corner of
  # bank 0's low macro, drove sinks 40 um and 45 um away in the bank's
  # channel, and its clock pins saw 95 ps of slew at TT. A leaf whose sinks
  # fit in the limit (width plus height) moves to their centre. Otherwise
  # its sinks are split in two by nearest centre (from the sinks nearest and
  # farthest from the buffer); the buffer moves to the centre of one group
  # and a second buffer of its size, on the same input net, drives the
  # other from its centre. The builder's dummy loads (buffers with no
  # output net) count as sinks. Up to three passes, until no leaf is over
  # the limit.
  proc leaf_centre {sinks} {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    return [list [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]]
  }
  proc leaf_place {inst centre} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  if {[info exists ::env(LEAF_SPLIT_UM)]} {
    set limit [expr {round($::env(LEAF_SPLIT_UM) * $dbu)}]
    for {set pass 0} {$pass < 3} {incr pass} {
      set changed 0
      set over 0
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
          }
          set load [$iterm getInst]
          if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
            set leaf 0
          }
          lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
        if {!$leaf || $driver eq "" || [llength $sinks] == 0} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        lassign [lrange [$driver getAvgXY] 1 2] bx by
        set far ""
        set near ""
        foreach sink $sinks {
          set distance [expr {abs([lindex $sink 1] - $bx) + abs([lindex $sink 2] - $by)}]
          if {$far eq "" || $distance > [lindex $far 0]} {
            set far [list $distance {*}[lrange $sink 1 2]]
          }
          if {$near eq "" || $distance < [lindex $near 0]} {
            set near [list $distance {*}[lrange $sink 1 2]]
          }
        }
        if {[lindex $far 0] <= $limit} continue
        incr over
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $limit || [llength $sinks] == 1} {
          set centre [leaf_centre $sinks]
          leaf_place $buffer $centre
          puts [format "cts: leaf %s reached %.1f um; its buffer moves to its %d sinks at (%.1f, %.1f) um" [$net getName] \
            [expr {double([lindex $far 0]) / $dbu}] [llength $sinks] [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}]]
          incr changed
          continue
        }
        set centres [list [lrange $near 1 2] [lrange $far 1 2]]
        for {set round 0} {$round < 10} {incr round} {
          set groups {{} {}}
          foreach sink $sinks {
            lassign [lrange $sink 1 2] x y
            set d0 [expr {abs($x - [lindex $centres 0 0]) + abs($y - [lindex $centres 0 1])}]
            set d1 [expr {abs($x - [lindex $centres 1 0]) + abs($y - [lindex $centres 1 1])}]
            lset groups [expr {$d1 < $d0 ? 1 : 0}] end+1 $sink
          }
          if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
          set centres [list [leaf_centre [lindex $groups 0]] [leaf_centre [lindex $groups 1]]]
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
          puts "cts: leaf [$net getName] is over the limit and does not split"
          continue
        }
        set master [$buffer getMaster]
        set clone [odb::dbInst_create $block $master "[$buffer getName]_far$pass"]
        set clone_net [odb::dbNet_create $block "[$net getName]_far$pass"]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect [[$buffer findITerm A] getNet]
        [$clone findITerm Y] connect $clone_net
        foreach sink [lindex $groups 1] {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $clone_net
        }
        leaf_place $buffer [lindex $centres 0]
        leaf_place $clone [lindex $centres 1]
        puts [format "cts: leaf %s reached %.1f um; split into %d sinks at (%.1f, %.1f) um and %d on %s at (%.1f, %.1f) um" [$net getName] \
          [expr {double([lindex $far 0]) / $dbu}] [llength [lindex $groups 0]] \
          [expr {double([lindex $centres 0 0]) / $dbu}] [expr {double([lindex $centres 0 1]) / $dbu}] \
          [llength [lindex $groups 1]] [$clone getName] \
          [expr {double([lindex $centres 1 0]) / $dbu}] [expr {double([lindex $centres 1 1]) / $dbu}]]
        incr changed
      }
      puts "cts: far leaves, pass $pass: $over over [format %.0f $::env(LEAF_SPLIT_UM)] um, $changed moved or split"
      if {$changed == 0} break
      detailed_placement
    }
    if {$over > 0 && $changed == 0} {
      puts "cts: $over leaves stay over the limit"
    }
  }
  check_placement
  global_connect
  save_stage 6_2_0_tree
  exit
}

# Late latency of the rising edge of clk at each clk sink, at one corner,
# grouped by the clock gate above it ("free" for none)
proc sink_latencies {corner} {
  set block [ord::get_db_block]
  set found {}
  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $corner \\^max clk \\^ \\(clock prop\\)" [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set group [expr {[[$inst getMaster] isBlock] ? "macro" : [gate_of $inst]}]
    dict lappend found $group [list $latest [get_full_name $pin]]
  }
  return $found
}

# The clock gate that drives a register's clock, through buffers
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

proc report_latencies {corner} {
  set all {}
  dict for {group members} [sink_latencies $corner] {
    set times [lsort -real [lmap member $members {lindex $member 0}]]
    set count [llength $times]
    puts [format "latency %s %-45s %5d sinks, %6.1f to %6.1f ps, median %6.1f" $corner $group $count \
      [lindex $times 0] [lindex $times end] [lindex $times [expr {$count / 2}]]]
    lappend all {*}$times
  }
  set all [lsort -real $all]
  puts [format "latency %s all: %d sinks, %.1f to %.1f ps, skew %.1f ps" $corner [llength $all] [lindex $all 0] [lindex $all end] \
    [expr {[lindex $all end] - [lindex $all 0]}]]
}

if {$step eq "survey"} {
  load_stage $::env(SURVEY_STAGE)
  set ::clock_tree_built 1
  read_constraints func
  set_wire_estimates
  estimate_parasitics -placement
  report_latencies slow
  report_latencies fast
  exit
}

if {$step eq "taps"} {
  load_stage 6_2_0_tree
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set_routing_layers -signal M2-M7 -clock M4-M7

  # BALANCE
  # The tree builder's own balancing put 13 delay buffers ahead of the
  # ungated registers and more on gated branches, which took the latest
  # sinks to 500 ps. Its delay buffers go. Each clock gate is moved to the
  # level of the gate tree that brings its registers nearest to the ungated
  # ones, once the macros are on.
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "cts: $removed delay buffers of the tree builder removed"

  # STRAY SINKS
  # The tree builder's clustering left a register 77 um from its leaf
  # buffer, beside 23 sinks within 11 um of it, and the routed wire took
  # that clock pin to 61.3 ps of slew at TT, against the limit of 60 (run
  # a0-12). A register farther than the clustering's diameter of 40 um from
  # its leaf buffer moves to the nearest leaf buffer of the same tree. Where
  # that one is more than 50 um away, the register gets a buffer of its own
  # beside it, so that the long wire ends at a buffer input and not at a
  # clock pin. Clock gates are left alone, since the level step below hangs
  # each of them again.
  set stray_limit [expr {40 * $dbu}]
  set alone_limit [expr {50 * $dbu}]
  set stray_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
  set stray_buffers 0
  set trees {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
      lassign [$inst getLocation] x y
      dict lappend trees $tree [list $inst $x $y [[$inst findITerm Y] getNet]]
    }
  }
  set strays 0
  dict for {tree leaves} $trees {
    foreach leaf $leaves {
      lassign $leaf leaf_inst leaf_x leaf_y leaf_net
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm getInst] eq $leaf_inst || [string match clk_stray_* [[$iterm getInst] getName]]} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $stray_limit} continue
        set best_net $leaf_net
        set best_distance -1
        foreach other $leaves {
          lassign $other other_inst other_x other_y other_net
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best_net $other_net
          }
        }
        if {$best_distance > $alone_limit} {
          set buffer [odb::dbInst_create $block $stray_buffer "clk_stray_$stray_buffers"]
          set output [odb::dbNet_create $block "clk_stray_${stray_buffers}_out"]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $best_net
          [$buffer findITerm Y] connect $output
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set best_net $output
          incr stray_buffers
        }
        if {$best_net ne $leaf_net} {
          $iterm disconnect
          $iterm connect $best_net
          incr strays
          puts [format "cts: stray sink %s/%s, %.1f um from %s, joins %s at %.1f um" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}] [$leaf_inst getName] \
            [$best_net getName] [expr {double($best_distance) / $dbu}]]
        }
      }
    }
  }
  puts "cts: $strays stray sinks moved to a nearer leaf, $stray_buffers of them behind a buffer of their own"

  # MACRO TAPS
  # Macro clock pins hang on the first level of the ungated register tree,
  # through a strong buffer of their own beside the macro. The first tree
  # showed that the ungated registers lie in the south and middle, 70 to
  # 90 um from the line buffer, and a leaf net there reached the macros at
  # 400 ps, the latest of all sinks. Pins closer than 20 um share a
  # buffer.
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
        set box [$iterm getBBox]
        lappend macro_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set groups {}
  foreach pin $macro_pins {
    lassign $pin iterm x y
    set joined 0
    set index 0
    foreach group $groups {
      lassign [lindex $group 0] other other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) < 20 * $dbu} {
        lset groups $index [linsert $group end $pin]
        set joined 1
        break
      }
      incr index
    }
    if {!$joined} {
      lappend groups [list $pin]
    }
  }

  # First-level nets of the ungated register tree
  set branches {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_1_[0-9]+_[0-9]+_clk_trunk_[0-9]+_out_regs$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend branches [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $branches]} {
    error "cts: the ungated register tree has no first-level nets"
  }
  puts "cts: [llength $branches] first-level nets in the register tree"

  set tap_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      set x [expr {$x + [lindex $pin 1]}]
      set y [expr {$y + [lindex $pin 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set best ""
    set best_distance -1
    foreach branch $branches {
      lassign $branch net branch_x branch_y
      set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block $tap_buffer "clk_macro_tap_$index"]
    set net [odb::dbNet_create $block "clk_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set names {}
    foreach pin $group {
      [lindex $pin 0] connect $net
      lappend names "[[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]"
    }
    puts [format "cts: tap %d on %s, %.1f um away: %s" $index [$best getName] [expr {double($best_distance) / $dbu}] [join $names " "]]
    incr index
  }
  detailed_placement

  # GATE AND MACRO LEVELS
  # A clock gate or macro tap buffer moves to the net of the ungated tree
  # whose arrival, plus the delay below the pin and about 0.15 ps for every
  # um of new wire, comes nearest to the middle of the ungated registers'
  # spread.
  # Macros aim at the same time. Where even a leaf is too early, buffers
  # of about 14 ps each go in front of the pin.
  # Run a0-10 clocked the macros 15 ps ahead, for hold at their inputs.
  # Their inputs still needed 12 to 63 ps of hold repair at seven of the
  # ten macros before repair, more than the 80 ps skew limit leaves beside
  # the registers' own spread, and the taps came out up to 19 ps earlier
  # on the routed database than estimated, so the earliest macro set the
  # skew at 85.8 ps. Hold at the macro inputs is left to hold repair.
  set ::clock_tree_built 1
  read_constraints func
  set_wire_estimates

  # Each move changes the load, and so the arrival, of the nets involved,
  # so the levels are chosen again from fresh arrivals, four times.
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set latencies [sink_latencies slow]
    set free [lsort -real [lmap member [dict get $latencies free] {lindex $member 0}]]
    set target [expr {([lindex $free 0] + [lindex $free end]) / 2.0}]
    puts [format "cts: ungated registers from %.1f to %.1f ps, gates aim at %.1f" [lindex $free 0] [lindex $free end] $target]

    proc pin_arrival {pin} {
      set latest ""
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \^max clk \^ \(clock prop\)} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
      $paths finish
      return $latest
    }

    proc sta_pin {iterm} {
      return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }

    set root_net ""
    set root_stage -1
    foreach net [$block getNets] {
      if {[regexp {^clk_trunk_([0-9]+)_out$} [$net getName]  -> stage] && $stage > $root_stage} {
        set root_net $net
        set root_stage $stage
      }
    }

    # Candidate nets: the trunk's end and every net of the gate tree and the
    # ungated register tree that drives buffers, with their driver's arrival
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      if {$net ne $root_net && ![regexp {^clknet_.*clk_trunk_[0-9]+_out(_regs)?$} [$net getName]]} continue
      set driver ""
      set buffers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          incr buffers
        }
      }
      if {$driver eq "" || $buffers == 0} continue
      set arrival [pin_arrival [sta_pin $driver]]
      if {$arrival eq ""} continue
      set box [[$driver getInst] getBBox]
      lappend candidates [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    puts "cts: [llength $candidates] candidate nets for gates and macro taps"

    # The branch buffer's own delay, at the slow corner with a long wire
    set branch_delay 20.0
    set moves {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set group [dict get $latencies [$inst getName]]
        set input [$inst findITerm CLK]
        set aim $target
      } elseif {[string match clk_macro_tap_* [$inst getName]]} {
        set group {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend group [list [pin_arrival [sta_pin $iterm]]]
          }
        }
        set input [$inst findITerm A]
        set aim $target
      } else {
        continue
      }
      set times [lsort -real [lmap member $group {lindex $member 0}]]
      set below [expr {[lindex $times [expr {[llength $times] / 2}]] - [pin_arrival [sta_pin $input]]}]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # The branch buffer and its wire, as measured on the last pass: from
      # the branch buffer's input to the pin, less the delay buffers between
      set chain 0
      set driver ""
      set net [$input getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} break
        incr chain
        set net [[$driver findITerm A] getNet]
      }
      set approach ""
      if {$driver ne "" && [string match clk_branch_* [$driver getName]]} {
        set branch_box [$driver getBBox]
        set branch_distance [expr {double(abs(([$branch_box xMin] + [$branch_box xMax]) / 2 - $x) + abs(([$branch_box yMin] + [$branch_box yMax]) / 2 - $y)) / $dbu}]
        set approach [expr {[pin_arrival [sta_pin $input]] - [pin_arrival [sta_pin [$driver findITerm A]]] - 14.0 * $chain}]
      }

      set best ""
      set best_error ""
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        if {$approach eq ""} {
          set predicted [expr {$arrival + $branch_delay + 0.15 * $distance + $below}]
        } else {
          set predicted [expr {$arrival + $approach + 0.15 * ($distance - $branch_distance) + $below}]
        }
        set error [expr {abs($predicted - $aim)}]
        if {$best_error eq "" || $error < $best_error} {
          set best [list $net $predicted]
          set best_error $error
        }
      }
      # A macro tap stays where it is unless the best net is predicted to
      # come nearer to the aim than the tap's measured arrival by more than
      # TAP_MOVE_MARGIN (ps, when set). The prediction of a new net is off by
      # up to about 30 ps where its wire is long, and without the margin
      # b0's taps changed nets in every pass, the last move unmeasured
      # (run b0-02).
      set measured [lindex $times [expr {[llength $times] / 2}]]
      if {[string match clk_macro_tap_* [$inst getName]] && [info exists ::env(TAP_MOVE_MARGIN)]} {
        set now_error [expr {abs($measured - $aim)}]
        if {$best_error > $now_error - $::env(TAP_MOVE_MARGIN)} {
          puts [format "cts: pass %d, %s stays, measured %.1f ps for %.1f; best other %s predicted %.1f" $pass [$inst getName] $measured $aim [[lindex $best 0] getName] [lindex $best 1]]
          continue
        }
      }
      lappend moves [list $inst $input {*}$best $aim]
    }

    set delay_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
    set branch_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
    set added 0
    set branches 0
    foreach move $moves {
      lassign $move inst input net predicted aim
      set chain [expr {max(0, int(round(($aim - $predicted) / 14.0)))}]

      # A branch buffer beside the net's driver takes the wire to the gate
      # or tap, so that the registers on that net keep their arrival.
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set buffer [odb::dbInst_create $block $branch_buffer "clk_branch_${pass}_$branches"]
      set output [odb::dbNet_create $block "clk_branch_${pass}_${branches}_out"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      incr branches
      set source $output
      for {set stage 0} {$stage < $chain} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_buffer "clk_delay_${pass}_$added"]
        set output [odb::dbNet_create $block "clk_delay_${pass}_${added}_out"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set source $output
        incr added
      }
      $input disconnect
      $input connect $source
      puts [format "cts: pass %d, %s on %s, %d delay buffers, predicted %.1f ps for %.1f" $pass [$inst getName] [$net getName] $chain $predicted $aim]
    }
    puts "cts: $added delay buffers in front of gates and macro taps"

    # Delay buffers of an earlier pass that now drive nothing
    set unused 1
    while {$unused} {
      set unused 0
      foreach inst [$block getInsts] {
        if {![string match clk_delay_* [$inst getName]] && ![string match clk_branch_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set unused 1
      }
    }
    detailed_placement
  }

  # LEAF PADDING
  # After the levels, the registers of the ungated tree alone still spread
  # over 48 ps, and every clk sink over 77 ps, with placement parasitics on
  # the bab9c64 placement. Routing moved the early end of run a0-10 another
  # 20 ps earlier. A leaf buffer or macro tap whose earliest sink arrives
  # more than 50 ps before the latest of all gets delay buffers in front of
  # it, as many as keep its own latest sink no later than the latest of all.
  # Two passes, each from fresh arrivals.
  set window 50.0
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Sinks by the buffer that drives them
    set leaves {}
    set latest_all 0.0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        if {[regexp {^(BUF|ICG|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
        lappend sinks $iterm
      }
      if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
      set times {}
      foreach iterm $sinks {
        set time [pin_arrival [sta_pin $iterm]]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} continue
      set times [lsort -real $times]
      lappend leaves [list $driver [lindex $times 0] [lindex $times end]]
      set latest_all [expr {max($latest_all, [lindex $times end])}]
    }

    set floor [expr {$latest_all - $window}]
    set padded 0
    set pads 0
    foreach leaf $leaves {
      lassign $leaf driver earliest latest
      if {$earliest >= $floor} continue
      set count [expr {min(int(ceil(($floor - $earliest) / 14.0)), int(floor(($latest_all - $latest) / 14.0)))}]
      if {$count <= 0} continue
      set input [$driver findITerm A]
      set source [$input getNet]
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_buffer "clk_pad_${pass}_$pads"]
        set output [odb::dbNet_create $block "clk_pad_${pass}_${pads}_out"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set source $output
        incr pads
      }
      $input disconnect
      $input connect $source
      incr padded
    }
    puts [format "cts: padding pass %d, latest sink %.1f ps, %d leaves from below %.1f ps get %d delay buffers" $pass $latest_all $padded $floor $pads]
    detailed_placement
  }

  detailed_placement
  check_placement
  global_connect
  save_stage 6_2_1_taps
  estimate_parasitics -placement
  report_latencies slow
  report_latencies fast
  report_corners taps
  exit
}

if {$step eq "repair"} {
  load_stage 6_2_1_taps
  set_routing_layers -signal M2-M7 -clock M4-M7

  # With the tree built, the port budgets count from it.
  set ::clock_tree_built 1
  read_constraints func
  set_wire_estimates
  estimate_parasitics -placement
  report_corners tree

  # REPAIR
  # Setup at the slow corner and hold at both. The kit's delay cells are
  # barred with the fractional drives; they are freed for hold, where one
  # gives the delay of three small buffers.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_design_with_scan
  repair_timing -setup -repair_tns 100
  set before [llength [get_cells -quiet hold*]]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  puts "cts: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers in the functional mode"
  repair_timing -setup -repair_tns 100

  # Hold buffers crowd the line buffer channels, which open only to the
  # south, 47 um (173 rows) away. The legaliser may move cells that far.
  detailed_placement -max_displacement {1000 250}
  optimize_mirroring
  check_placement
  global_connect
  estimate_parasitics -placement
  save_stage 6_2_2_repair

  report_corners repair
  cell_count
  report_latencies slow
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -scenes slow > $build/6_2_2_repair_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -scenes fast > $build/6_2_2_repair_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_2_2_repair_drv.rpt
  exit
}

if {$step eq "shift"} {
  load_stage 6_2_2_repair
  set_routing_layers -signal M2-M7 -clock M4-M7

  # SHIFT MODE
  # Scan shift paths from QN to SI are timed only with scan_en at 1.
  set ::clock_tree_built 1
  read_constraints shift
  set_wire_estimates
  estimate_parasitics -placement
  report_corners shift

  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  set before [llength [get_cells -quiet hold*]]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  puts "cts: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers in the shift mode"

  detailed_placement -max_displacement {1000 250}
  check_placement
  global_connect
  estimate_parasitics -placement
  save_stage 6_2_cts
  report_corners shift
  cell_count
  exit
}
