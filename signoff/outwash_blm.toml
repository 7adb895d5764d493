include = "signoff/outwash_blm_layout.toml"

# Release 1.1 is release 1.0's final database with the metal-only ECO of the test-mode exit, made
# from spare cells. build/base holds release 1.0, rebuilt from its RTL.

[frozen]
start = "build/base/src/build/pnr/7_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO may change wires, vias and their fill, and nothing below Metal1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the base-layer XOR result against release 1.0's GDS, equal to the one that check-xor has just written

[[rebuilt]]
committed = "views/outwash_blm_xor.txt"
built = "$views/outwash_blm_xor.txt"
