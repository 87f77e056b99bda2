# Usage: tclsh tests/cases/route_fix.tcl [READER]
# The reader of a detailed route's violation report (flow/route_fix.tcl) must
# return each violation of a well-formed report with its net names as the
# database spells them, and stop on a stray line, a violation without a box,
# and a missing report.
source [expr {$argc > 0 ? [lindex $argv 0] : "flow/route_fix.tcl"}]
set work [file join [pwd] build route_fix_case]
file mkdir $work
set failed 0
proc write_case {path text} {
  set f [open $path w]
  puts -nonewline $f $text
  close $f
}

write_case $work/good.rpt "violation type: Metal Spacing\n\tsrcs: inst:u_linebuf.u_bank0_lo.u_macro net:bank_write_data\\\[657\\\]\n\tbbox = (70.2900, 109.3860) - (70.3030, 109.4040) on Layer M2\nviolation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0000, 2.0000) - (3.0000, 4.0000) on Layer M3\n"
set found [route_violations $work/good.rpt]
if {[llength $found] != 2} {
  puts "route_fix case: [llength $found] violations read from a report of 2"
  set failed 1
} else {
  lassign [lindex $found 0] type sources layer x1 y1 x2 y2
  if {$type ne "Metal Spacing" || $layer ne "M2" || $x1 != 70.29 || $y2 != 109.404} {
    puts "route_fix case: first violation read as $type $layer $x1 $y1 $x2 $y2"
    set failed 1
  }
  if {[lindex [split $sources " "] 1] ne {net:bank_write_data\[657\]}} {
    puts "route_fix case: sources read as $sources"
    set failed 1
  }
}
write_case $work/empty.rpt ""
if {[llength [route_violations $work/empty.rpt]] != 0} {
  puts "route_fix case: an empty report gave violations"
  set failed 1
}

set bad(stray) "violation type: Short\n\tsrcs: net:a\n\tstray line\n\tbbox = (1.0000, 2.0000) - (3.0000, 4.0000) on Layer M3\n"
set bad(nobox) "violation type: Short\n\tsrcs: net:a\n"
foreach name [array names bad] {
  write_case $work/$name.rpt $bad($name)
  if {![catch {route_violations $work/$name.rpt} err]} {
    puts "route_fix case: the $name report was read without an error"
    set failed 1
  } else {
    puts "route_fix case: the $name report stops the reader: $err"
  }
}
if {![catch {route_violations $work/missing.rpt} err]} {
  puts "route_fix case: a missing report was read without an error"
  set failed 1
} else {
  puts "route_fix case: a missing report stops the reader: $err"
}

if {$failed} {
  puts "ROUTE FIX FAIL"
  exit 1
}
puts "ROUTE FIX PASS: 2 violations read, an empty report gives none, three bad inputs stop the reader"
