source flow/corners.tcl

# Insertion delay and skew of clk over every register and macro clock pin,
# at the slow corner. Parasitics come from CHECK_SPEF when it is given, else
# from placement.
set insertion_max [expr {[info exists ::env(INSERTION_MAX_PS)] ? $::env(INSERTION_MAX_PS) : 350}]
set skew_max [expr {[info exists ::env(SKEW_MAX_PS)] ? $::env(SKEW_MAX_PS) : 80}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A test case edits the database before the check.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set ::clock_tree_built 1
read_constraints func
set_wire_estimates
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  # A net or pin that the SPEF names and the design lacks leaves that wire
  # without parasitics, so any warning fails the check.
  tee -variable spef_log [list read_spef -corner slow $::env(CHECK_SPEF)]
  set spef_problems [llength [regexp -all -line -inline {^\[WARNING.*$} $spef_log]]
  set source "SPEF ([file tail $::env(CHECK_SPEF)])"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# SINKS
# Register clock pins leave out clock gates. Every clock pin of every macro
# is a sink too, whether or not its view calls it a register.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    dict set sinks [get_full_name $pin] $pin
    incr macro_pins
  }
}

# Late arrival of the rising edge of clk at the slow corner
proc arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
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

# Arrivals are searched once the timing is updated.
sta::worst_slack_cmd max
set failures 0
if {[info exists spef_problems] && $spef_problems} {
  puts "FAIL parasitics: $spef_problems warnings while the SPEF was read"
  incr failures
}
set counted 0
set unreached {}
set earliest ""
set latest ""
dict for {name pin} $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    # pclk sinks are reached by pclk only; any other sink must see clk.
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq "pclk"} continue
    lappend unreached $name
    continue
  }
  incr counted
  if {$earliest eq "" || $time < [lindex $earliest 0]} {
    set earliest [list $time $name]
  }
  if {$latest eq "" || $time > [lindex $latest 0]} {
    set latest [list $time $name]
  }
}

puts "check_clock: $counted clk sinks with $source parasitics, $macro_pins of them macro clock pins"
foreach name [lrange $unreached 0 9] {
  puts "  $name is not reached by clk"
}
if {[llength $unreached]} {
  puts "FAIL sinks: [llength $unreached] clock pins not reached by clk"
  incr failures
}
if {$counted == 0 || $macro_pins == 0} {
  puts "FAIL sinks: $counted clk sinks found, $macro_pins macro clock pins"
  incr failures
} else {
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "  earliest %.1f ps at %s" {*}$earliest]
  puts [format "  latest %.1f ps at %s" {*}$latest]
  set verdict [expr {$insertion <= $insertion_max ? "PASS" : "FAIL"}]
  puts [format "%s insertion: %.1f ps, at most %s" $verdict $insertion $insertion_max]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set verdict [expr {$skew <= $skew_max ? "PASS" : "FAIL"}]
  puts [format "%s skew: %.1f ps, at most %s" $verdict $skew $skew_max]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

if {$failures} {
  puts "check_clock: $failures failures"
  exit 1
}
puts "check_clock: pass"
