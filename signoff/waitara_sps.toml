# Sign-off of the Waitara-SPS block, flat, from the layout that make builds
include = "signoff/waitara_sps.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# receive FIFO pointers and handshake levels, each through its own sync_cell
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.write_gray*", "u_rx_a.read_gray*", "u_rx_a.write_enable", "u_rx_a.core_ready",
        "u_rx_b.write_gray*", "u_rx_b.read_gray*", "u_rx_b.write_enable", "u_rx_b.core_ready"]
reason = "Gray pointers and level handshakes of the receive FIFOs"

# FIFO words are read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_rx_a.entry*", "u_rx_b.entry*"]
reason = "receive FIFO words, read once the Gray write pointer has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_a_n", "rst_rx_b_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_a_n", "rst_rx_b_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the resets straight to the flops, bypassing reset_sync"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*", "scan_in*"]
stage = "layout"
reason = "the eight scan chains are stitched by location after the first global placement"

[power]
mode = "func"
workload = "test=workload"
