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
# The ten spare flops that become the new registers take the register names of the
# patched netlist, so the clock tree sees each of them removed under its spare name and
# added under its register name, on the same clock net. They are listed by name, as the
# metal ECO's change list gives them (make metal, laid out at THREADS=8), so that every
# other spare flop is still compared.
except = [
    "spare_01_sdfrbpq_1_1",
    "spare_01_sdfrbpq_1_0",
    "spare_01_sdfrbpq_1_3",
    "spare_01_sdfrbpq_1_2",
    "spare_02_sdfrbpq_1_2",
    "spare_02_sdfrbpq_1_1",
    "spare_02_sdfrbpq_1_0",
    "spare_02_sdfrbpq_1_3",
    "spare_31_sdfrbpq_1_3",
    "spare_31_sdfrbpq_1_0",
    "u_merge.gen_state[0].last_b$_DFFE_PN0P_",
    "u_merge.gen_state[1].last_b$_DFFE_PN0P_",
    "u_merge.gen_state[2].last_b$_DFFE_PN0P_",
    "u_merge.gen_state[3].last_b$_DFFE_PN0P_",
    "u_merge.gen_state[4].last_b$_DFFE_PN0P_",
    "u_merge.gen_state[5].last_b$_DFFE_PN0P_",
    "u_merge.gen_state[6].last_b$_DFFE_PN0P_",
    "u_merge.gen_state[7].last_b$_DFFE_PN0P_",
    "u_mgmt.service[0]$_DFFE_PN0P_",
    "u_mgmt.service[1]$_DFFE_PN0P_",
]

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
