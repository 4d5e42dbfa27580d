# Metal-only ECO, first stage: the service state of reply byte 23 built from spare cells,
# and the changed nets routed globally. No cell is added, removed, resized or moved.

source flow/eco_common.tcl
source flow/metal_settings.tcl
load_eco_stage $metal_start
set block [ord::get_db_block]
set db [ord::get_db]

write_cells $reports_dir/metal_start_cells.tsv

# names
# A register keeps its RTL name with the suffix that synthesis adds ($_DFF_PN0_ and so on).
# The database keeps the brackets of such names escaped.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

foreach inst [$block getInsts] {
    if {[regexp {^(.+)\$_DFFE?_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] -> base]} {
        set register($base) $inst
    }
}

proc find_inst {name} {
    if {[info exists ::register($name)]} { return $::register($name) }
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return [expr {$count + [$net getBTermCount]}]
}

proc upper_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 3} { set found 1 }
    }
    return $found
}

# the change
# Existing signals are the Q of a register or the net on a named pin, where a second pin
# that carries the same value may give another net to tap. Each gate is a spare of the
# named function, with its inputs given by pin.
set signals [dict create \
    next_valid   {q u_merge.next_valid} \
    next_path_b  {q u_merge.next_path_b} \
    read_path_b  {q u_merge.read_path_b} \
    dec_played   {q u_merge.dec_played} \
    dec_flow_0   {q u_merge.dec_flow[0]} \
    dec_flow_1   {q u_merge.dec_flow[1]} \
    dec_flow_2   {q u_merge.dec_flow[2]} \
    state_0      {q u_mgmt.state[0]} \
    state_1      {q u_mgmt.state[1]} \
    read_q       {q u_mgmt.read_q} \
    opcode_0     {pin u_egress.reply_held[160] D} \
    flow_0       {pin u_egress.reply_held[168] D u_egress.reply_flow_held[0] D} \
    flow_1       {pin u_egress.reply_held[169] D u_egress.reply_flow_held[1] D} \
    flow_2       {pin u_egress.reply_held[170] D u_egress.reply_flow_held[2] D} \
    reply_held_0 {pin u_egress.reply_held[184] D} \
    reply_held_1 {pin u_egress.reply_held[185] D}]
set flows 0
while {[info exists register(u_merge.synced\[$flows\])]} {
    dict set signals synced_$flows [list q "u_merge.synced\[$flows\]"]
    incr flows
}
if {$flows != 8} { fail "$flows flows where the patch is written for 8" }

set gates {}
proc gate {name function pins {near {}}} {
    lappend ::gates $name
    set ::gate_function($name) $function
    set ::gate_pins($name) $pins
    set ::gate_near($name) $near
}

# Gates take spares in the order they are listed here. Each group takes the free spares
# nearest one place, so that it fills the clusters there in turn: the last-path logic
# between the registered decision and the synchronized bits, the held state at the
# management unit's state and the reply bits at the reply registers. The selections
# follow their inputs. A flop sits by its
# next-state multiplexer.

# the path of a play, loaded into the read sequencer in the cycle before
set here {dec_played synced_0}
gate played_b mux2 {A0 read_path_b A1 next_path_b S next_valid} $here

# the flow of a registered play decision
foreach bit {0 1 2} { gate dec_flow_n$bit inv [list A dec_flow_$bit] $here }
foreach low {0 1 2 3} {
    gate low_n$low nand2 [list A [expr {$low & 2 ? "dec_flow_1" : "dec_flow_n1"}] \
                               B [expr {$low & 1 ? "dec_flow_0" : "dec_flow_n0"}]] $here
}
foreach high {0 1} {
    gate high_n$high nand2 [list A [expr {$high ? "dec_flow_2" : "dec_flow_n2"}] B dec_played] $here
}

# last path of each flow
for {set flow 0} {$flow < $flows} {incr flow} {
    gate write_$flow nor2 [list A low_n[expr {$flow & 3}] B high_n[expr {$flow >> 2}]] $here
    gate last_b_next_$flow mux2 [list A0 last_b_$flow A1 played_b S write_$flow] $here
    gate last_b_$flow flop [list D last_b_next_$flow]
    set gate_register(last_b_$flow) "u_merge.gen_state\[$flow\].last_b"
}

# Selection by the request's flow. Each multiplexer takes the spare nearest its data
# inputs, so the tree follows the bits it selects. With the last-path logic filling the
# clusters beside the synchronized bits, one place for the whole tree spread it over
# clusters far apart, and the flow index then found no repeater in reach.
proc selection {kind} {
    set here {}
    for {set pair 0} {$pair < 4} {incr pair} {
        gate ${kind}_select0_$pair mux2 [list A0 ${kind}_[expr {2 * $pair}] A1 ${kind}_[expr {2 * $pair + 1}] S flow_0] $here
    }
    foreach pair {0 1} {
        gate ${kind}_select1_$pair mux2 [list A0 ${kind}_select0_[expr {2 * $pair}] A1 ${kind}_select0_[expr {2 * $pair + 1}] S flow_1] $here
    }
    gate ${kind}_selected mux2 [list A0 ${kind}_select1_0 A1 ${kind}_select1_1 S flow_2] $here
}
selection synced

# held from the issue (synchronized bit) and the counters' read (last path)
set here {state_0 state_1 read_q}
gate state_n0 inv {A state_0} $here
gate issue nor2 {A state_1 B state_n0} $here
gate state_and_read nand2 {A state_1 B read_q} $here
gate counter_read nor2 {A state_and_read B state_0} $here
gate service_next_0 mux2 {A0 service_0 A1 synced_selected S issue} $here
gate service_next_1 mux2 {A0 service_1 A1 last_b_selected S counter_read} $here
foreach bit {0 1} {
    gate service_$bit flop [list D service_next_$bit]
    set gate_register(service_$bit) "u_mgmt.service\[$bit\]"
}

# reply byte 23, zero but for a read of flow counters
gate read_n inv {A read_q} $here
gate flow_read nor2 {A read_n B opcode_0} $here
foreach bit {0 1} {
    gate reply_n$bit nand2 [list A service_$bit B flow_read] [list reply_held_$bit]
    gate reply_$bit inv [list A reply_n$bit] [list reply_held_$bit]
}
selection last_b

set sinks [list \
    [list u_egress.reply_held\[184\] D reply_0] \
    [list u_egress.reply_held\[185\] D reply_1]]

# register names in the patched netlist
set stream [open $metal_reference]
set reference [read $stream]
close $stream
foreach {name rtl} [array get gate_register] {
    if {![regexp "\\\\?([string map {[ \\[ ] \\] . \\.} $rtl]\\\$_DFFE?_\[A-Z0-9\]+_)\\s" $reference -> full]} {
        fail "the patched netlist has no register $rtl"
    }
    set gate_name($name) $full
}

# existing signals
proc signal_nets {name} {
    set spec [dict get $::signals $name]
    set nets {}
    if {[lindex $spec 0] eq "q"} {
        set pins [list [lindex $spec 1] Q]
    } else {
        set pins [lrange $spec 1 end]
    }
    foreach {inst_name pin} $pins {
        set net [[[find_inst $inst_name] findITerm $pin] getNet]
        if {$net eq "NULL"} { fail "$inst_name has nothing on $pin" }
        lappend nets $net
    }
    return $nets
}

foreach name [dict keys $signals] {
    set signal_alternatives($name) [signal_nets $name]
    set net [lindex $signal_alternatives($name) 0]
    set signal_net($name) $net
    set driver [$net getFirstOutput]
    set signal_place($name) [centre [expr {$driver ne "NULL" ? [$driver getInst] : [find_inst [lindex [dict get $signals $name] 1]]}]]
}

# free spares
# A spare is free while its output drives nothing but the scan chain and its inputs sit on
# the cluster's ties.
foreach {function master} $spare_masters {
    set free($function) {}
    set function_of($master) $function
}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    if {![info exists function_of($master)]} continue
    set function $function_of($master)
    if {$function eq "flop"} {
        set d_net [[$inst findITerm D] getNet]
        if {$d_net eq "NULL" || ![string match "${spare_prefix}_*" [$d_net getName]]} continue
    } else {
        set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$out getNet] ne "NULL"} continue
    }
    set spare_cluster_of($inst) $cluster
    lappend free($function) $inst
}
set free(buf) [concat $free(buf) $free(and_or)]
set free(and_or) {}

# Repeaters are drive-4 buffers first. An AND-OR whose AND inputs stay on their ties passes
# B1 through, and serves where no buffer is left in reach.
proc buffer_input {inst} {
    return [expr {[string match "*buf*" [[$inst getMaster] getName]] ? "A" : "B1"}]
}

proc weaker {inst} {
    return [expr {[buffer_input $inst] eq "A" ? 0.0 : $::metal_weak_repeater_cost}]
}

proc take_spare {function place} {
    set best ""
    set best_distance Inf
    foreach inst $::free($function) {
        set distance [distance [centre $inst] $place]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { fail "no free spare $function is left" }
    set ::free($function) [lsearch -all -inline -not -exact $::free($function) $best]
    return $best
}

# mapping
# In order of the list, each gate takes the free spare nearest the mean place of what it
# connects to: the gates and signals named as near, else its data inputs.
proc source_place {source} {
    if {[info exists ::gate_inst($source)]} { return [centre $::gate_inst($source)] }
    if {[info exists ::signal_place($source)]} { return $::signal_place($source) }
    return ""
}

foreach gate $gates {
    set points {}
    set near $gate_near($gate)
    if {![llength $near]} {
        foreach {pin source} $gate_pins($gate) {
            if {$pin ne "S"} { lappend near $source }
        }
    }
    foreach source $near {
        set place [source_place $source]
        if {$place ne ""} { lappend points $place }
    }
    if {![llength $points]} { fail "gate $gate has no placed neighbour" }
    set gate_inst($gate) [take_spare $gate_function($gate) [mean $points]]
}

# new nets
# Each net is a driver and its loads, as {instance pin}. A gate's output or an existing
# signal drives the gates that name it.
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
    }
}

set nets {}
foreach gate $gates {
    lappend nets $gate
    set net_driver($gate) [list $gate_inst($gate) [output_pin $gate_inst($gate)]]
    set net_loads($gate) {}
}
foreach name [dict keys $signals] { set signal_loads($name) {} }
foreach gate $gates {
    foreach {pin source} $gate_pins($gate) {
        if {[info exists net_loads($source)]} {
            lappend net_loads($source) [list $gate_inst($gate) $pin]
        } elseif {[info exists signal_loads($source)]} {
            lappend signal_loads($source) [list $gate_inst($gate) $pin]
        } else {
            fail "gate $gate reads $source, which is neither a gate nor a signal"
        }
    }
}
foreach sink $sinks {
    lassign $sink inst_name pin source
    lappend net_loads($source) [list [find_inst $inst_name] $pin]
}

proc load_places {loads} {
    return [lmap load $loads { centre [lindex $load 0] }]
}

# the mapping, for the run record
set stream [open $reports_dir/metal_mapping.tsv w]
puts $stream "gate\tfunction\tspare\tcluster\tx_um\ty_um"
foreach gate $gates {
    set inst $gate_inst($gate)
    puts $stream [join [list $gate $gate_function($gate) [$inst getName] $spare_cluster_of($inst) {*}[centre $inst]] \t]
}
close $stream

# wire length
# Lengths are measured as the rectilinear spanning tree of a net's pins, which is never
# shorter than the shortest tree that joins them.
proc span {places} {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc tree_length {places} {
    set inside [list [lindex $places 0]]
    set outside [lrange $places 1 end]
    set length 0.0
    while {[llength $outside]} {
        set best Inf
        set best_index 0
        foreach place $outside index [lsearch -all $outside *] {
            foreach joined $inside {
                set step [distance $place $joined]
                if {$step < $best} { set best $step; set best_index $index }
            }
        }
        set length [expr {$length + $best}]
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return $length
}

proc groups_of {loads} {
    set places [load_places $loads]
    if {[llength $loads] == 1 || [span $places] <= $::metal_max_length / 2} { return [list $loads] }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap load $loads { list $load [lindex [centre [lindex $load 0]] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups_of [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }]] \
                   [groups_of [lmap item [lrange $sorted $half end] { lindex $item 0 }]]]
}

proc take_repeater {kept_places target} {
    set best ""
    set best_distance Inf
    foreach inst $::free(buf) {
        set place [centre $inst]
        if {[tree_length [concat $kept_places [list $place]]] > $::metal_max_length} continue
        set distance [expr {[distance $place $target] + [weaker $inst]}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq "" || [distance [centre $best] $target] >= [distance [lindex $kept_places 0] $target]} {
        fail "no free spare buffer within reach of [lindex $kept_places 0] leads towards $target"
    }
    set ::free(buf) [lsearch -all -inline -not -exact $::free(buf) $best]
    return $best
}

# taps
# A signal is tapped on its own net or on the output of a buffer that it drives, the one
# nearest its new loads with room for them. A net routed above Metal3 counts as further
# away by a fixed length, since tapping it routes it again on the upper layers.

# A tap buffer is the free spare buffer within the tap distance of the tap that makes the
# shortest way from the tap to the new loads. Where none brings them nearer, the loads
# join the tapped net directly.
proc take_tap_buffer {tap target} {
    set best ""
    set best_cost Inf
    foreach inst $::free(buf) {
        set place [centre $inst]
        if {[distance $tap $place] > $::metal_tap_distance} continue
        set cost [expr {[distance $tap $place] + [distance $place $target] + [weaker $inst]}]
        if {$cost < $best_cost} { set best $inst; set best_cost $cost }
    }
    if {$best eq "" || [distance [centre $best] $target] >= [distance $tap $target]} { return "" }
    set ::free(buf) [lsearch -all -inline -not -exact $::free(buf) $best]
    return $best
}

# A signal's new loads are cut into groups as for repeaters, and each group taps the net
# nearest it, so that loads spread over the block do not hang on one tapped net.
set buffers {}
foreach name [dict keys $signals] {
    set signal_taps($name) {}
    if {![llength $signal_loads($name)]} continue
    set candidates [lsort -unique $signal_alternatives($name)]
    for {set k 0} {$k < [llength $candidates]} {incr k} {
        foreach iterm [[lindex $candidates $k] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend candidates $out }
        }
    }
    set added [dict create]
    set part 0
    foreach loads [groups_of $signal_loads($name)] {
        set target [mean [load_places $loads]]
        set best ""
        set best_cost Inf
        foreach net $candidates {
            set extra [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
            if {[loads_of $net] + $extra + 1 > $metal_fanout_limit} continue
            set driver [[$net getFirstOutput] getInst]
            set cost [expr {[distance [centre $driver] $target] + [upper_layers $net] * $metal_upper_layer_cost}]
            if {$cost < $best_cost} { set best $net; set best_cost $cost }
        }
        if {$best eq ""} { fail "$name has no net with room for [llength $loads] more loads" }
        set tap_place [centre [[$best getFirstOutput] getInst]]
        set extra [expr {[dict exists $added $best] ? [dict get $added $best] : 0}]

        # Far loads take one buffer beside the tap, so the tapped net gains one short
        # branch, and so do loads that would take the tapped net past its fanout limit.
        set buffer ""
        if {[distance $tap_place $target] > $metal_tap_distance} {
            set buffer [take_tap_buffer $tap_place $target]
        }
        if {$buffer eq "" && [loads_of $best] + $extra + [llength $loads] > $metal_fanout_limit} {
            set buffer [take_spare buf $tap_place]
        }

        # Loads joined to the tapped net directly are not repeated. Where they would need
        # more wire than the length limit, a repeater drives them instead: the free buffer
        # within the limit of the tap that lies nearest them. Its net is repeated like any
        # new net.
        if {$buffer eq "" && [tree_length [concat [list $tap_place] [load_places $loads]]] > $metal_max_length} {
            set buffer [take_repeater [list $tap_place] $target]
        }
        if {$buffer ne ""} {
            set net tap_${name}_$part
            lappend nets $net
            set net_driver($net) [list $buffer X]
            set net_loads($net) $loads
            set loads [list [list $buffer [buffer_input $buffer]]]
            lappend buffers $buffer
        }
        dict incr added $best [llength $loads]
        lappend signal_taps($name) [list $best $loads]
        incr part
    }
}

# repeaters
# A new net is kept within the wire length limit. Loads are cut into groups of at most
# half the limit, and the net keeps the groups nearest its driver while its tree stays
# within the limit. Each other group is driven by the free spare buffer that keeps the
# tree within the limit and lies nearest the group, and that buffer's net is repeated in
# turn.
proc trial_repeaters {driver_place kept far} {
    foreach group $far {
        set buffer [take_repeater [concat [list $driver_place] [load_places $kept]] [mean [load_places $group]]]
        lappend kept [list $buffer [buffer_input $buffer]]
    }
}

for {set k 0} {$k < [llength $nets]} {incr k} {
    if {$k > 500} { fail "repeating the new nets does not converge" }
    set net [lindex $nets $k]
    set driver_place [centre [lindex $net_driver($net) 0]]
    if {[tree_length [concat [list $driver_place] [load_places $net_loads($net)]]] <= $metal_max_length} continue
    set groups [lmap group [groups_of $net_loads($net)] { list [distance $driver_place [mean [load_places $group]]] $group }]
    set kept {}
    set far {}
    foreach item [lsort -real -index 0 $groups] {
        set group [lindex $item 1]
        if {![llength $far] && [tree_length [concat [list $driver_place] [load_places [concat $kept $group]]]] <= $metal_max_length} {
            lappend kept {*}$group
        } else {
            lappend far $group
        }
    }
    # Where the near groups leave no room for the buffers, every group goes behind one.
    # Where the groups lie on both sides of the driver, so that their buffers do not fit
    # in one tree either, a single buffer toward all the loads takes the whole net, and
    # its own net is repeated in turn.
    set before $free(buf)
    if {[llength $far] && [catch { trial_repeaters $driver_place $kept $far }]} {
        set free(buf) $before
        set far [groups_of $net_loads($net)]
        set kept {}
        if {[catch { trial_repeaters $driver_place $kept $far }]} {
            set far [list $net_loads($net)]
        }
    }
    set free(buf) $before
    foreach group $far {
        set buffer [take_repeater [concat [list $driver_place] [load_places $kept]] [mean [load_places $group]]]
        set repeated ${net}_r[llength $buffers]
        lappend nets $repeated
        set net_driver($repeated) [list $buffer X]
        set net_loads($repeated) $group
        lappend buffers $buffer
        lappend kept [list $buffer [buffer_input $buffer]]
    }
    set net_loads($net) $kept
}

# connections
# Every pin that changes is written to the change list with its old and new net.
set changes [open $reports_dir/metal_connections.tsv w]
puts $changes "instance\tcell\tcluster\tpin\told_net\tnew_net"
set changed_nets [dict create]

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed_nets $old_name $old
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
    set cluster [expr {[info exists ::spare_cluster_of($inst)] ? $::spare_cluster_of($inst) : "-"}]
    puts $::changes [join [list [$inst getName] [[$inst getMaster] getName] $cluster $pin $old_name [$net getName]] \t]
}

foreach inst [concat [lmap gate $gates { set gate_inst($gate) }] $buffers] { $inst setDoNotTouch 0 }

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# gate outputs: a flop keeps the net of its Q, which the scan chain reads, under the
# register's RTL name
foreach net $nets {
    lassign $net_driver($net) inst pin
    if {[info exists gate_function($net)] && $gate_function($net) eq "flop"} {
        set odb_net($net) [[$inst findITerm Q] getNet]
        $odb_net($net) rename [db_name $gate_register($net)]
        dict set changed_nets [$odb_net($net) getName] $odb_net($net)
    } else {
        set odb_net($net) [odb::dbNet_create $block eco_$net]
        reconnect $inst $pin $odb_net($net)
    }
}
foreach name [dict keys $signals] {
    foreach tap $signal_taps($name) {
        lassign $tap net loads
        foreach load $loads { reconnect {*}$load $net }
    }
}
foreach net $nets {
    foreach load $net_loads($net) { reconnect {*}$load $odb_net($net) }
}

# flops: the core reset from the nearest leaf of its tree with room, and the register's name
set reset_root [[[find_inst u_core_reset.u_bypass] findITerm X] getNet]
set reset_nets [list $reset_root]
for {set k 0} {$k < [llength $reset_nets]} {incr k} {
    foreach iterm [[lindex $reset_nets $k] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend reset_nets $out }
    }
}
foreach gate $gates {
    if {$gate_function($gate) ne "flop"} continue
    set inst $gate_inst($gate)
    set best ""
    set best_distance Inf
    foreach net $reset_nets {
        if {[loads_of $net] + 1 > $metal_fanout_limit || [upper_layers $net]} continue
        set distance [distance [centre [[$net getFirstOutput] getInst]] [centre $inst]]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { fail "no leaf of the core reset has room for $gate" }
    reconnect $inst RESET_B $best
    puts $changes [join [list [$inst getName] [[$inst getMaster] getName] $spare_cluster_of($inst) name [$inst getName] [db_name $gate_name($gate)]] \t]
    $inst rename [db_name $gate_name($gate)]
}
close $changes

# The changed nets, ties and tapped nets among them, route again on the lower layers, and
# every other net that lies there now keeps to them where the router moves it.
keep_nets_to_layers [dict values $changed_nets] \
    $metal_route_layers $max_wire_length
set low_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $changed_nets [$net getName]]} continue
    if {[$net getWire] ne "NULL" && ![upper_layers $net]} { lappend low_nets $net }
}
keep_nets_to_layers $low_nets $metal_held_layers 0
puts "nets held to $metal_held_layers: [llength $low_nets]"
global_route -end_incremental -congestion_report_file $reports_dir/metal_congestion.rpt

set destroyed 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "spares connected: [llength $gates] gates and [llength $buffers] buffers; nets to route: [dict size $changed_nets], $destroyed of them routed before"

set stream [open $reports_dir/metal_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] \n]
close $stream

connect_supplies
check_supplies
check_macros
estimate_parasitics -global_routing
check_constraints
check_exceptions
report_stage metal_cells
save_stage metal_cells
