# Revision b0: a0's configuration and locked limits, with b0's design file
# and a0's final layout as the frozen start
include = "signoff/vlsu.toml"

[frozen]
start = "build/vlsu_a0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "b0 keeps a0's ports, pin shapes, pin order and outline; its logic, cells and wires are its own"
