# Vias take the kit's resistance from the technology LEF, for estimates and extraction
# alike. The platform's layer RC sets them to a tenth of it, and sign-off extracts with the
# kit's values, so this file is sourced right after every layer RC file.
set lef [open $::tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut_layer($layer) 1 }
    if {[info exists cut_layer($layer)] && [regexp {^\s*RESISTANCE\s+([0-9.]+)} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
close $lef
