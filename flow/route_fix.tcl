# Fixes for violations that a detailed route left (flow/eco.tcl)

# Violations that a detailed route left, from its report, as
# {type sources layer x1 y1 x2 y2} (um). A line of any other form stops the
# stage: an unread report is never taken for an empty one.
proc route_violations {report} {
  if {![file exists $report]} {
    error "eco: no violation report $report"
  }
  set f [open $report]
  set lines [split [read $f] "\n"]
  close $f
  set found {}
  set type ""
  set sources ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> t]} {
      if {$type ne ""} { error "eco: violation without a box in $report" }
      set type $t
      set sources ""
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
      if {$type eq ""} { error "eco: sources before a violation type in $report" }
    } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} { error "eco: box before a violation type in $report" }
      lappend found [list $type $sources $layer $x1 $y1 $x2 $y2]
      set type ""
    } else {
      error "eco: unread line in $report: $line"
    }
  }
  if {$type ne ""} { error "eco: violation without a box in $report" }
  return $found
}

# A violation between a net and a macro that the route's passes did not
# remove: run ab-02 left two in b0, M2 line ends of one net 13 nm from bank
# 0's low macro, where the net ran on the M3 track next to the macro's edge
# and left it by M2 stubs (the stubs' vias sit on that track), through the
# last 13 passes. The net's wires go, and the layer above the violation is
# blocked along that edge, over the violations' span and 0.5 um beyond, from
# the edge to the far side of that layer's first track outside the macro,
# so that the ECO route puts no via on that track. The strip ends one
# minimum spacing short of the next track's wires (a wider strip, 0.05 um
# on both layers, made the wires of three nets on the next M3 track
# illegal in ab-02's trial). The strips are removed after the ECO route.
# Other violations are left to the ECO route as they are.
# Returns the touched nets with the nets whose wires went, and writes the
# strips to strips_file, one "layer x1 y1 x2 y2" (database units) a line.
proc edge_strips {block report strips_file touched} {
  set dbu [$block getDefUnits]
  set reach [expr {round(0.5 * $dbu)}]
  set edges [dict create]
  set left 0
  foreach violation [route_violations $report] {
    lassign $violation type sources layer x1 y1 x2 y2
    set macro ""
    set nets {}
    # Split on spaces, not as a list, so that escaped names keep their
    # backslashes, as the database spells them
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set macro $inst
        }
      } elseif {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
    if {$macro eq "" || [llength $nets] == 0} {
      puts "eco: route violation $type on $layer at ($x1, $y1) is not between a net and a macro; left to the ECO route"
      incr left
      continue
    }
    set box [$macro getBBox]
    lassign [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] vx1 vy1 vx2 vy2
    set gaps [list east [expr {abs($vx1 - [$box xMax])}] west [expr {abs($vx2 - [$box xMin])}] \
                north [expr {abs($vy1 - [$box yMax])}] south [expr {abs($vy2 - [$box yMin])}]]
    set edge ""
    set nearest ""
    foreach {side gap} $gaps {
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set edge $side
      }
    }
    if {$edge in {east west}} {
      set span [list $vy1 $vy2]
    } else {
      set span [list $vx1 $vx2]
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name from the route's violation report"
      }
      set key [list [$macro getName] $edge $layer]
      if {[dict exists $edges $key]} {
        lassign [dict get $edges $key] low high
        set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
      }
      dict set edges $key $span
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {$name ni $touched} {
        lappend touched $name
      }
      puts "eco: route violation $type on $layer at ($x1, $y1) between $name and [$macro getName], $edge edge: the net's wires removed"
    }
  }
  set strips {}
  set tech [[ord::get_db] getTech]
  dict for {key span} $edges {
    lassign $key name edge layer_name
    set box [[$block findInst $name] getBBox]
    lassign $span low high
    set low [expr {$low - $reach}]
    set high [expr {$high + $reach}]
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco: no layer $layer_name from the route's violation report"
    }
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    if {$above eq "NULL"} {
      error "eco: no routing layer above $layer_name for the edge strip of $name"
    }
    # The first track of the layer above that runs along the edge outside
    # the macro, and the strip from the edge to that track's far side
    set along [expr {$edge in {east west} ? "VERTICAL" : "HORIZONTAL"}]
    if {[$above getDirection] ne $along} {
      puts "eco: [$above getName] does not run along the $edge edge of $name: no strip, the net is routed again as it is"
      continue
    }
    set grid [$block findTrackGrid $above]
    if {$grid eq "NULL"} {
      error "eco: no track grid on [$above getName]"
    }
    set tracks [lsort -integer [expr {$along eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]]
    set half [expr {[$above getWidth] / 2}]
    set track ""
    switch $edge {
      east  { foreach t $tracks { if {$t - $half >= [$box xMax]} { set track $t; break } } }
      north { foreach t $tracks { if {$t - $half >= [$box yMax]} { set track $t; break } } }
      west  { foreach t [lreverse $tracks] { if {$t + $half <= [$box xMin]} { set track $t; break } } }
      south { foreach t [lreverse $tracks] { if {$t + $half <= [$box yMin]} { set track $t; break } } }
    }
    if {$track eq ""} {
      error "eco: no [$above getName] track outside the $edge edge of $name"
    }
    switch $edge {
      east  { set rect [list [$box xMax] $low [expr {$track + $half}] $high] }
      west  { set rect [list [expr {$track - $half}] $low [$box xMin] $high] }
      north { set rect [list $low [$box yMax] $high [expr {$track + $half}]] }
      south { set rect [list $low [expr {$track - $half}] $high [$box yMin]] }
    }
    odb::dbObstruction_create $block $above {*}$rect
    lappend strips [list [$above getName] {*}$rect]
    puts "eco: [$above getName] blocked at the $edge edge of $name up to its track at [format %.3f [expr {double($track) / $dbu}]], [format {(%.3f, %.3f) - (%.3f, %.3f)} {*}[lmap v $rect {expr {double($v) / $dbu}}]]"
  }
  puts "eco: [llength $strips] edge strips, $left route violations left as they are"
  set f [open $strips_file w]
  foreach entry $strips {
    puts $f $entry
  }
  close $f
  return $touched
}

# The signal nets that the violations of a route's report name, each once,
# as the database spells them. A violation that names none (only power,
# ground, cells or macros) is printed and left.
proc violation_nets {block report} {
  set names {}
  foreach violation [route_violations $report] {
    lassign $violation type sources layer x1 y1 x2 y2
    set found 0
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name from the route's violation report"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      set found 1
      if {$name ni $names} {
        lappend names $name
      }
    }
    if {!$found} {
      puts "eco: route violation $type on $layer at ($x1, $y1) names no signal net ($sources); left as it is"
    }
  }
  return $names
}

# A violation between a signal net's wire and a supply shape on the same
# routing layer: in run ab-04 the ECO route left three M3 spacings of 3 nm
# between a net and the M3 pads of VDD via stacks under an M5 strap
# (x = 75.06 and 177.66 um), on the first M3 track outside the pads, and
# routing the nets again put them back on that track, round after round.
# Blocking that one track moved one net to a clean track and the other to
# the track beside the VSS pads of the next strap, 15 nm from them. So every
# track of the layer that passes a supply shape closer than the layer's
# minimum spacing, within 0.6 um across and 0.5 um along the violations, is
# blocked there, as wide as the track's wire: such a track is usable only
# between the pads, and the strip keeps one minimum spacing from the wires
# on the tracks to either side (a strip from the pads' edge came 15 nm from
# the wires that run between the pads on the track under their edge, and
# the route stood at 30 violations after four passes). Wires of other nets
# that then touch a strip are the route's to move. Returns the strips as
# obstructions, for the caller to remove after the last route.
proc rail_strips {block report} {
  set dbu [$block getDefUnits]
  set reach [expr {round(0.5 * $dbu)}]
  set across [expr {round(0.6 * $dbu)}]
  set tech [[ord::get_db] getTech]
  # Windows around the violations between one signal net and one supply net
  set windows {}
  foreach violation [route_violations $report] {
    lassign $violation type sources layer_name x1 y1 x2 y2
    set supply 0
    set signal 0
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name from the route's violation report"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        incr supply
      } else {
        incr signal
      }
    }
    if {$supply != 1 || $signal != 1} continue
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      error "eco: no routing layer $layer_name from the route's violation report"
    }
    lassign [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] vx1 vy1 vx2 vy2
    if {[$layer getDirection] eq "VERTICAL"} {
      lappend windows [list $layer_name [expr {$vx1 - $across}] [expr {$vx2 + $across}] [expr {$vy1 - $reach}] [expr {$vy2 + $reach}]]
    } else {
      lappend windows [list $layer_name [expr {$vy1 - $across}] [expr {$vy2 + $across}] [expr {$vx1 - $reach}] [expr {$vx2 + $reach}]]
    }
  }
  # Tracks that pass a supply shape inside a window closer than the minimum
  # spacing, each with the span along it to block
  set blocked [dict create]
  foreach window $windows {
    lassign $window layer_name c1 c2 a1 a2
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "eco: no track grid on $layer_name"
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set found 0
    foreach supply [list [$block findNet VDD] [$block findNet VSS]] {
      if {$supply eq "NULL"} {
        error "eco: no supply net VDD or VSS"
      }
      foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          if {$vertical} {
            set lo [$box xMin]; set hi [$box xMax]; set b1 [$box yMin]; set b2 [$box yMax]
          } else {
            set lo [$box yMin]; set hi [$box yMax]; set b1 [$box xMin]; set b2 [$box xMax]
          }
          if {$hi < $c1 || $lo > $c2 || $b2 < $a1 || $b1 > $a2} continue
          incr found
          foreach t $tracks {
            if {$t < $lo - $spacing - 2 * $half || $t > $hi + $spacing + 2 * $half} continue
            set gap [expr {max($lo - ($t + $half), ($t - $half) - $hi)}]
            if {$gap > 0 && $gap < $spacing} {
              set key [list $layer_name $t]
              if {[dict exists $blocked $key]} {
                lassign [dict get $blocked $key] s1 s2
                dict set blocked $key [list [expr {min($s1, $a1)}] [expr {max($s2, $a2)}]]
              } else {
                dict set blocked $key [list $a1 $a2]
              }
            }
          }
        }
      }
    }
    puts "eco: $found supply shapes on $layer_name near the violation at [format {%.3f %.3f} [expr {double($c1 + $across) / $dbu}] [expr {double($a1 + $reach) / $dbu}]]"
  }
  set strips {}
  dict for {key span} $blocked {
    lassign $key layer_name t
    lassign $span a1 a2
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set rect [list [expr {$t - $half}] $a1 [expr {$t + $half}] $a2]
    } else {
      set rect [list $a1 [expr {$t - $half}] $a2 [expr {$t + $half}]]
    }
    lappend strips [odb::dbObstruction_create $block $layer {*}$rect]
    puts "eco: $layer_name track beside supply shapes blocked, [format {(%.3f, %.3f) - (%.3f, %.3f)} {*}[lmap v $rect {expr {double($v) / $dbu}}]]"
  }
  return $strips
}
