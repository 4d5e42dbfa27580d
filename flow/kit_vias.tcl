# The platform's layer RC sets the vias to a tenth of the kit's resistance, for estimates.
# Extraction for sign-off figures takes the kit's values, as sign-off does, from the
# technology LEF.
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut_layer($layer) 1 }
    if {[info exists cut_layer($layer)] && [regexp {^\s*RESISTANCE\s+([0-9.]+)} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $lef
