# Options that only the layout tool takes, read by flow/common.tcl

# Hold repair on routed wires pads no end that meets its margin already. Without this the
# tool pads some 4,000 ends for crosstalk, which sign-off does not time.
set routed_hold_options {-hold_missed_only}
