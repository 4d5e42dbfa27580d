# Hold slack at every SRAM input pin in mode func at one corner, from a sign-off run's layout
# and parasitics, one line a pin, worst first. Exits 1 where a pin is below MARGIN (ns).
#   RUN=build/signoff/NAME CORNER=fast_1p32V_m40C LIBS="a.lib b.lib" MARGIN=0.1 OUT=pins.tsv \
#       openroad -no_splash -exit scripts/sram_input_hold.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RUN)/layout/final.odb
read_spef $::env(RUN)/parasitics/$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set found {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set paths [find_timing_paths -to $pin -path_delay min]
        if {![llength $paths]} continue
        lappend found [list [get_property [lindex $paths 0] slack] [get_full_name $pin]]
    }
}
if {![llength $found]} { puts "no SRAM input pin has a hold path"; exit 1 }

set margin $::env(MARGIN)
set below 0
set out [open $::env(OUT) w]
puts $out "pin\thold_slack_ns"
foreach entry [lsort -real -index 0 $found] {
    lassign $entry slack name
    puts $out [format "%s\t%.4f" $name $slack]
    if {$slack < $margin} { incr below }
}
close $out
lassign [lindex [lsort -real -index 0 $found] 0] worst name
puts [format "%s: %d SRAM input pins, worst %.4f ns at %s, %d below %.3f ns" \
    $::env(CORNER) [llength $found] $worst $name $below $margin]
if {$below} { exit 1 }
