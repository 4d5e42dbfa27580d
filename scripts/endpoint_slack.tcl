# Setup and hold slack at chosen endpoint pins, at one corner, from a sign-off run's
# layout and parasitics. Used for the run records' margin notes, not as a check.
#   RUN=build/signoff/NAME CORNER=slow_1p08V_125C LIBS="a.lib b.lib" PINS="inst/pin ..." \
#       openroad -no_splash -exit scripts/endpoint_slack.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RUN)/layout/final.odb
read_spef $::env(RUN)/parasitics/$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach pin $::env(PINS) {
    foreach {kind flag} {setup max hold min} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay $flag]
        if {[llength $paths] == 0} { puts "$pin $kind: no path"; exit 1 }
        puts [format "%s %s %s slack %.4f" $::env(CORNER) $pin $kind [get_property [lindex $paths 0] slack]]
    }
}
