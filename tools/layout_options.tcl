# Options that only the layout tool takes, read by flow/common.tcl

# Hold repair on routed wires pads no end that meets its margin already. Without this the
# tool pads some 4,000 ends for crosstalk, which sign-off does not time.
set routed_hold_options {-hold_missed_only}

# The metal ECO's changed nets keep to the lower layers and the wire length limit in both
# routers (set_net_routing); OpenROAD has no such hold, and routes them on any layer.
proc keep_nets_to_layers {nets layers max_length} {
    set_net_routing -layers $layers -max_length $max_length $nets
}
