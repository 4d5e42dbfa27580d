# Scan flops: every flop becomes its scan twin, scan enable on SCE, SCD open until stitching

source flow/common.tcl
load_stage floorplan $place_corners

set block [ord::get_db_block]
set db [ord::get_db]
foreach {plain scan} $scan_swap {
    set twin($plain) [$db findMaster $scan]
    if {$twin($plain) eq "NULL"} { fail "no scan master $scan" }
}

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} { fail "no port $scan_enable_port" }
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
}

# swap
# The twin has two pins more, so each flop is made anew under its own name and takes over
# the nets of the old one.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin($master) ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Every register but the SRAMs and clock gates must now be a scan flop.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$inst findITerm SCE] eq "NULL"} { lappend plain "[$inst getName] ([$master getName])" }
}
set plain [lsearch -all -inline -not $plain "*slgcp*"]
if {[llength $plain]} { fail "flops left without scan: [lrange $plain 0 9]" }
puts "scan flops: $swapped"

check_constraints 1
report_stage scan_swap
save_stage scan_swap 1
