# Metal-only ECO settings, read after flow/settings.tcl and flow/eco_settings.tcl

# start and reference
# The change is made on the kit update ECO's final database, with its Liberty and RC. The
# patched netlist gives the new registers their names.
set metal_start $::env(METAL_START)
set metal_reference $::env(METAL_REFERENCE)

# spares by function
set spare_masters {
    flop  sg13g2_sdfrbpq_1
    mux2  sg13g2_mux2_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    buf   sg13g2_buf_4
    and_or sg13g2_a21o_1
}

# new wires
# A drive-1 spare reaches its load limit on about 1.3 mm of Metal3 at the slow corner after
# the kit update, and the flow keeps every net under 800 um. A new net whose pins need more
# than 700 um of wire, by their rectilinear spanning tree, is repeated through a spare
# drive-4 buffer, leaving room for detours. Loads further than 300 um from the driver of a
# net that they tap take a buffer of their own beside that driver, so the tapped net grows
# little.
set metal_max_length 700.0

# A drive-1 AND-OR that passes B1 stands in for a buffer where none is in reach. It counts
# as this much further away than a buffer would.
set metal_weak_repeater_cost 150.0
set metal_tap_distance 300.0
set metal_fanout_limit 8

# A tapped net is routed again. One that runs above Metal3 counts as this much further from
# the new loads, so that a net on the lower layers is taken where one lies near.
set metal_upper_layer_cost 1000.0

# the layers of the changed nets
set metal_route_layers Metal2-Metal3
set metal_held_layers Metal2-Metal3
