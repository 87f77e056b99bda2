# Result buffer 1 moved one site west. The floorplan comparison must show it.
set inst [[ord::get_db_block] findInst u_resbuf1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 54}] $y
$inst setPlacementStatus FIRM
