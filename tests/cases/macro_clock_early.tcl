# Bank 0's low line buffer macro takes clk straight from the port, ahead of
# the trunk and the tree. The clock check must fail on insertion skew.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*u_bank0_lo.u_macro" [$inst getName]]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect [[$block findBTerm clk] getNet]
  }
}
