include = "signoff/outwash_blm_layout.toml"
name = "outwash_blm_eco"

# The metal-only ECO adds CONTROL[2], which forces both permits low, from spare cells, on release 2.2's
# final database. It is run in the patched copy of the project, where build/ holds the ECO layout and
# build/frozen release 2.2's.

# the base-layer XOR result against release 2.2's GDS, equal to the one that check-eco-xor has just written

[[rebuilt]]
committed = "views/eco/outwash_blm_xor.txt"
built = "$views/eco/outwash_blm_xor.txt"

# the ECO's spare-cell map, with the cells that each ECO uses

[[rebuilt]]
committed = "views/eco/outwash_blm_spares.csv"
built = "$views/eco/outwash_blm_spares.csv"

[frozen]
start = "build/frozen/7_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO may change wires, vias and their fill, and nothing below Metal1"

# the power goal of release 2.0 holds on the ECO's database too

[[goal]]
figure = "power_mw"
max = 53.3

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
