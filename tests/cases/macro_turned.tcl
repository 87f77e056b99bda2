# Bank 0's high half turned to R180 and one return data pin moved to the
# south edge. The floorplan check must fail on both.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*u_bank0_hi.u_macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}
set bpin [lindex [[[ord::get_db_block] findBTerm {l1d_ret0_data[7]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 50000 0 50024 240
