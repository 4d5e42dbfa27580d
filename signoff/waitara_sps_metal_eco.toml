# Sign-off of the Waitara-SPS block after the metal-only functional ECO: the service state in
# reply byte 23, made with spare cells on the kit update ECO's database
include = ["signoff/waitara_sps.limits.toml", "signoff/waitara_sps.common.toml"]
design = "build/patched/design.json"
# as for the closed block: the kit's extra DRC rules run flat on one thread
patience = 8

# The patched RTL, synthesized and given the kit update's replacements, is the reference.
[files]
synth = "build/metal/synth/synth.v"
def = "build/metal/results/final.def"
gds = "build/metal/results/final.gds"

# the kit update's Liberty and extraction rules, as for the kit update ECO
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

# Every cell, pin and clock net stays as the kit update ECO left them, and so do the top
# metals. New nets route on Metal2 and Metal3, but the existing nets that the change taps
# are routed again there too, and those that ran on Metal4 and Metal5 leave those layers,
# so the masks of Metal4, Via3, Metal5 and Via4 change as well.
[frozen]
start = "build/eco/results/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a functional change taken in metal on the kit update ECO's database: spare cells are connected in place"
# The spare flops that become the new registers take the register names of the patched
# netlist, so the clock tree lists them under new names on the same clock nets.
except = ["spare_*_sdfrbpq_1_*", "u_merge.gen_state*.last_b*", "u_mgmt.service*"]

# what the ECO changed, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
