read_db $::env(LIST_DB)
if {[info exists ::env(LIST_CASE)] && $::env(LIST_CASE) ne ""} {
  source $::env(LIST_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# OUTLINE
set lines {}
lappend lines "die [box_um [$block getDieArea]]"
lappend lines "core [box_um [$block getCoreArea]]"

# PINS
# Name, layer and shape of every pin, supply pins included
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}

# MACROS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend lines "macro [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]"
  }
}

set out [open $::env(LIST_OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "list: [llength $lines] lines from $::env(LIST_DB)"
