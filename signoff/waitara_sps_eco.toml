# Sign-off of the Waitara-SPS block after the kit update ECO, from the layout that make eco builds
include = ["signoff/waitara_sps.limits.toml", "signoff/waitara_sps.common.toml"]
design = "design.json"
# as for the closed block: the kit's extra DRC rules run flat on one thread
patience = 8

# Equivalence compares with the closed block's synthesized netlist after the same cell
# replacements (make eco writes it), since the original holds banned cells.
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

# the kit update, made by make kit-update: Liberty without the banned cells, and extraction
# rules with Metal2 to Metal5 capacitance raised by 8% under the kit's file name
[[corner]]
name = "slow_1p08V_125C"
lib = "build/eco/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/eco/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/eco/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/eco/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/eco/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/eco/kit/rcx/IHP_rcx_patterns.rules"

# Outline, pins, clock trees and the grid's TopMetal1 stay as closed. The SRAMs are held
# to their places by the ECO's list of changes.
[frozen]
start = "build/flow/results/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the kit update is taken on the closed database: only standard cells and their wiring change"

# what the ECO changed, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
