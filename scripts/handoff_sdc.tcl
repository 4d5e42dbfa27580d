# Reference pin of each clock's port budgets, as the sign-off command's SDC helper picks it
# on a hand-off set's own SPEF, for scripts/handoff_sdc.py. Run by OpenSTA from the
# project's root:
#   VIEWS_DIR=build/handoff/closed WORK_DIR=build/handoff-work/closed MODE=func CORNERS="slow typ fast" OUT=x.tsv
#   sta -exit scripts/handoff_sdc.tcl

source flow/settings.tcl
if {[info exists ::env(KIT_UPDATE)]} {
    set corner_libs(slow) [lreplace $corner_libs(slow) 0 0 $::env(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set corner_libs(typ) [lreplace $corner_libs(typ) 0 0 $::env(KIT_UPDATE)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    set corner_libs(fast) [lreplace $corner_libs(fast) 0 0 $::env(KIT_UPDATE)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
}
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set mode $::env(MODE)
set corners $::env(CORNERS)
array set rc_corner {slow max typ nominal fast min}

# netlist and parasitics, one scene a corner
foreach corner $corners {
    foreach lib $corner_libs($corner) { read_liberty $lib }
}
read_verilog $views_dir/$design.v
link_design $design

# The helper measures every scene of the session, so the scenes must exist before the SDC
# is read. A first read of an empty file creates the mode for them.
set empty [file join $work_dir empty_${mode}_[join $corners _].sdc]
close [open $empty w]
read_sdc -mode $mode $empty
foreach corner $corners {
    read_spef -name $corner $views_dir/${design}_rc_$rc_corner($corner).spef
    define_scene $corner -mode $mode -liberty $corner_libs($corner) -spef $corner
}

# the committed constraints, with the helper, as sign-off reads them
set ::clock_tree_built 1
read_sdc -mode $mode constraints/$mode.sdc

# the reference pins that the port delays now hold
set written [file join $work_dir ${mode}_[join $corners _]_as_read.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
set text [string map [list "\\\n" ""] $text]
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} continue
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
        error "a port delay on $clock has no reference pin: $line"
    }
    dict set reference $clock $pin 1
}
file delete $written $empty

# mean arrival at each corner, and the chosen pin's offset from it, midway between early and late
set out [open $::env(OUT) w]
puts $out "session\tmode\tclock\tcorner\tmean_ns\tpin\toffset_ns"
foreach clock [lsort [dict keys $reference]] {
    set pins [dict keys [dict get $reference $clock]]
    if {[llength $pins] != 1} { error "$clock has [llength $pins] reference pins: $pins" }
    set pin [lindex $pins 0]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 6 [get_pins $pin]
        set report [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $report -> early late]} {
            error "no rising arrival of $clock at $pin at $corner: $report"
        }
        set offset [expr {($early + $late) / 2.0 - $mean}]
        puts $out [format "%s\t%s\t%s\t%s\t%.6f\t%s\t%+.6f" [join $corners ,] $mode $clock $corner $mean $pin $offset]
    }
}
close $out
