# Sign-off of the Waitara-SPS block, flat, from the layout that make builds
include = ["signoff/waitara_sps.limits.toml", "signoff/waitara_sps.common.toml"]
design = "design.json"
# The kit's extra DRC rules run flat on one thread; on this 12 mm2 die the NWell and
# latch-up parts ran past the 180 minutes that a patience of 3 gives.
patience = 8

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

