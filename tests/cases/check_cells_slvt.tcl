# Swaps every third logic cell of CHECK_DB to its SLVT twin and writes the
# result to CASE_DB, about a third SLVT against the limit of a quarter.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_db $::env(CHECK_DB)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"
write_db $::env(CASE_DB)
