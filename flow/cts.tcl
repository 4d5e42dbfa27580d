# Clock trees, then setup and hold repair against port budgets measured from the trees

source flow/common.tcl
load_stage detail_place $tree_corners
set db [ord::get_db]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# channel feeds
# The tree builder prices a clock wire by its straight length, but no wire crosses a data
# SRAM block: Metal1 to Metal4 are blocked over the macros and Metal5 runs along their rows.
# A branch from below path B's block into its channel went round the block's end, 2.2 mm of
# wire where 0.7 mm was priced, and left those registers 0.45 ns late. So the loads of each
# clock net inside a channel hang on a buffer of their own at the channel's mouth, whose
# branch the tree builder balances as it balances one behind a clock gate.
set block [ord::get_db_block]
set notch_x [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2.0}]
set channels {}
foreach path {a b} {
    set rects {}
    foreach inst [macros] {
        if {[string match "u_dline_${path}.u_data_*" [$inst getName]]} { lappend rects [inst_rect $inst] }
    }
    if {[llength $rects] != 4} { fail "path $path has [llength $rects] data SRAMs where four are expected" }
    set xs {}
    set bottoms {}
    set tops {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend bottoms $y0
        lappend tops $y1
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$tops]
    set y1 [tcl::mathfunc::max {*}$bottoms]
    set mouth_x [expr {abs($x1 - $notch_x) < abs($x0 - $notch_x) ? $x1 + $channel_feed_offset : $x0 - $channel_feed_offset}]
    lappend channels [list $path $x0 $y0 $x1 $y1 $mouth_x [expr {($y0 + $y1) / 2.0}]]
}

proc inside_channel {inst channel} {
    lassign $channel path x0 y0 x1 y1
    lassign [inst_rect $inst] u0 v0 u1 v1
    set x [expr {($u0 + $u1) / 2.0}]
    set y [expr {($v0 + $v1) / 2.0}]
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# the core clock's own net and the nets behind its clock gates
set clock_nets [list [[$block findBTerm clk_core] getNet]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend clock_nets $gated }
}

set feed_master [$db findMaster $channel_feed_buffer]
set feeds 0
foreach net $clock_nets {
    foreach channel $channels {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[inside_channel [$iterm getInst] $channel]} { lappend loads $iterm }
        }
        if {[llength $loads] < 2} continue
        lassign $channel path x0 y0 x1 y1 mouth_x mouth_y
        set name channel_feed_${path}_$feeds
        set feed [odb::dbInst_create $block $feed_master $name]
        $feed setLocation [ord::microns_to_dbu $mouth_x] [ord::microns_to_dbu $mouth_y]
        $feed setPlacementStatus PLACED
        set feed_net [odb::dbNet_create $block ${name}_clk]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $feed_net
        }
        [$feed findITerm A] connect $net
        [$feed findITerm X] connect $feed_net
        incr feeds
        puts "channel feed $name: [llength $loads] loads of [$net getName] in path $path's channel"
    }
}
connect_supplies
detailed_placement

# trees
# The tree builder trades skew for slack unless it is bounded, and the port budgets ask for
# registers close to the mean arrival. Leaves take eight sinks at most, the cells' fanout limit.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# SRAM clock pins
# The tree leaves every SRAM's clock pin 0.07 to 0.22 ns ahead of its read data registers
# at the slow corner, since those registers sit behind a clock gate, whose branch the tree
# builder balances only coarsely. A buffer in front of each clock pin takes back about
# half of that.
set delay_master [$db findMaster $sram_clock_buffer]
foreach inst [macros] {
    set pin [$inst findITerm $sram_clock_pin]
    set net [$pin getNet]
    set name sram_clock_[string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $delay_master $name]
    lassign [$pin getAvgXY] found x y
    if {!$found} { fail "[$inst getName] $sram_clock_pin has no shape" }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_net]
    $pin disconnect
    $pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    $buffer setDoNotTouch 1
}
connect_supplies
detailed_placement

# Spare flops are held from repair once the tree reaches them, as the spare gates are
# from their stage on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Port delays count from the mean arrival at the registers, so the constraints are read
# again now that the trees exist.
set ::clock_tree_built 1
reread_modes
estimate_parasitics -placement

# repair
# The SRAMs' inputs need more hold than the cells' timing suggests.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/cts_placement.rpt

connect_supplies
check_supplies
check_macros
estimate_parasitics -placement
check_constraints
check_exceptions
report_clock_skew > $reports_dir/cts_skew.rpt
report_stage cts
save_stage cts 1
