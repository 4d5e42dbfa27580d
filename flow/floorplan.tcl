# Floorplan: the L outline, SRAMs, pins and tracks

source flow/common.tcl

read_kit_lef
read_libraries $place_corners
read_verilog $::env(NETLIST)
link_design $design
source $platform_dir/setRC.tcl
source flow/kit_vias.tcl
set_dont_use $dont_use_cells
read_modes
check_constraints

# tie cells
# Every kit flop has a reset pin, and synthesis ties those of about 12,000 flops without
# a reset to one tie cell. Each load gets its own tie beside it, so no constant crosses
# the die on a buffer tree that repair sizes by estimate while sign-off reads its slew.
foreach tie_cell $tie_cells {
    lassign $tie_cell cell_name port_name
    set tie_lib [get_name [get_property [lindex [get_lib_cells $cell_name] 0] library]]
    repair_tie_fanout -separation $tie_separation $tie_lib/$cell_name/$port_name
}

# cell area of the scan netlist
# Flops are swapped to their scan twins after the floorplan, so the outline is sized for
# the twins' area already.
set db [ord::get_db]
proc master_area {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach {plain scan} $scan_swap {
    set scan_growth($plain) [expr {[master_area $scan] - [master_area $plain]}]
}
set cell_area 0.0
set sram_area 0.0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[info exists scan_growth([$master getName])]} {
        set cell_area [expr {$cell_area + $scan_growth([$master getName])}]
        incr swapped
    }
}
set target_area [expr {($cell_area + $sram_area) / $utilization}]

# outline
# Find the height whose L core holds the target area, then round the die to two rows in y
# and two sites in x so that the notch falls on the row and site grid.
foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set core_site $found }
}
set row_height [ord::dbu_to_microns [$core_site getHeight]]
set site_width [ord::dbu_to_microns [$core_site getWidth]]
proc l_core_area {height} {
    set width [expr {$::aspect_ratio * $height}]
    set mx $::core_margin_x
    set my $::core_margin_y
    return [expr {($width - 2 * $mx) * ($height / 2.0 - 2 * $my) + ($width / 2.0 - 2 * $mx) * $height / 2.0}]
}
set low 100.0
set high 100000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2.0}]
    if {[l_core_area $middle] < $target_area} { set low $middle } else { set high $middle }
}
set die_height [expr {round($high / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {round($aspect_ratio * $die_height / (2 * $site_width)) * 2 * $site_width}]
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set mx $core_margin_x
set my $core_margin_y
set core_x0 $mx
set core_y0 $my
set core_x1 [expr {$die_width - $mx}]
set core_y1 [expr {$die_height - $my}]
set corner_x [expr {$notch_x - $mx}]
set corner_y [expr {$notch_y - $my}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $corner_y $corner_x $corner_y \
                     $corner_x $core_y1 $core_x0 $core_y1]

# tracks
# Metal1 to Metal5 follow the cells' grid, 0.48 across and 0.42 along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAMs
# Path A's data block sits in the lower right quarter, flush with the right edge, the bottom
# edge and the notch; path B's in the upper left quarter, flush with the left and top edges.
# Each block's rows face each other across the channel, which opens towards the path's pins.
set data_width [ord::dbu_to_microns [[$db findMaster $data_sram] getWidth]]
set data_height [ord::dbu_to_microns [[$db findMaster $data_sram] getHeight]]
set desc_width [ord::dbu_to_microns [[$db findMaster $desc_sram] getWidth]]
set channel [expr {$corner_y - $core_y0 - 2 * $data_height}]
if {$channel < $min_channel} {
    fail [format "the data SRAM channel is %.1f um, under %.1f um" $channel $min_channel]
}

set block_width [expr {2 * $data_width + $macro_column_gap}]
set column_x(a,near) [expr {$core_x1 - $block_width}]
set column_x(a,far) [expr {$core_x1 - $data_width}]
set column_x(b,near) [expr {$core_x0 + $data_width + $macro_column_gap}]
set column_x(b,far) $core_x0
set row_y(a,bottom) $core_y0
set row_y(a,top) [expr {$corner_y - $data_height}]
set row_y(b,bottom) [expr {$core_y1 - 2 * $data_height - $channel}]
set row_y(b,top) [expr {$core_y1 - $data_height}]
set data_slot(0) {near bottom}
set data_slot(1) {far bottom}
set data_slot(2) {near top}
set data_slot(3) {far top}

# Descriptor SRAMs stand on the bottom edge and end at the inner corner, path A's nearer it.
set desc_x(a) [expr {$corner_x - $desc_width}]
set desc_x(b) [expr {$corner_x - 2 * $desc_width - $macro_column_gap}]

proc to_grid {value} {
    set grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
    return [expr {round($value / $grid) * $grid}]
}

set placed 0
foreach inst [macros] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {u_dline_([ab])[./]} $name -> path]} { fail "$name belongs to no delay line" }
    if {$master eq $data_sram && [regexp {[./]u_data_([0-3])[./]} $name -> index]} {
        lassign $data_slot($index) column row
        set x $column_x($path,$column)
        set y $row_y($path,$row)
        set orient $data_orient($row)
    } elseif {$master eq $desc_sram && [regexp {[./]u_desc[./]} $name]} {
        set x $desc_x($path)
        set y $core_y0
        set orient $desc_orient
    } else {
        fail "$name ($master) has no place in the floorplan"
    }
    place_macro -macro_name $name -location [list [to_grid $x] [to_grid $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
check_macros

# keep-outs
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [macros] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Each edge takes its pins evenly over its free stretch, in the order of the pin file.
proc expand_pins {entry} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base first last]} {
        set names {}
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
        return $names
    }
    return [list $entry]
}
set edge {}
set stream [open $pin_order_file]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(\w+)\]$} $line -> edge]} continue
    if {$edge eq ""} { fail "$pin_order_file: $line stands before any edge" }
    lappend edge_pins($edge) {*}[expand_pins $line]
}
close $stream

set clear $pin_corner_clearance
set a_block_left [expr {$column_x(a,near) - $macro_halo}]
set desc_left [expr {$desc_x(b) - $macro_halo}]
set depth(Metal2) [lindex $pin_size(Metal2) 1]
set depth(Metal3) [lindex $pin_size(Metal3) 0]
set vertical $pin_layer(horizontal_edge)
set horizontal $pin_layer(vertical_edge)
# edge: layer, fixed coordinate of the pin centre, stretch along the edge from the first pin
set edges [list \
    notch_bottom [list $vertical [expr {$notch_y - $depth($vertical) / 2}] [expr {$notch_x + $clear}] [expr {$a_block_left - $clear}]] \
    notch_side [list $horizontal [expr {$notch_x - $depth($horizontal) / 2}] [expr {$notch_y + $clear}] [expr {$die_height - $clear}]] \
    left [list $horizontal [expr {$depth($horizontal) / 2}] [expr {$notch_y - $clear}] $clear] \
    bottom [list $vertical [expr {$depth($vertical) / 2}] $clear [expr {$desc_left - $clear}]]]

set ports_placed {}
foreach {name spec} $edges {
    if {![info exists edge_pins($name)]} { fail "$pin_order_file has no \[$name\]" }
    lassign $spec layer fixed start end
    set pins $edge_pins($name)
    set count [llength $pins]
    set pitch [expr {$layer eq $vertical ? $track_pitch_x : $track_pitch_y}]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    if {abs($step) < 2 * $pitch} { fail "edge $name has no room for $count pins" }
    set index 0
    foreach pin $pins {
        if {[get_ports -quiet $pin] eq ""} { fail "$pin_order_file names $pin, which the design lacks" }
        set along [expr {round(($start + $index * $step) / $pitch) * $pitch}]
        if {$layer eq $vertical} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $pin_size($layer)
        lappend ports_placed $pin
        incr index
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $ports_placed} { fail "port $name has no place in $pin_order_file" }
}

# report
set outline_report [open $reports_dir/floorplan.txt w]
puts $outline_report [format "die %.2f x %.2f um, notch corner (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]
puts $outline_report [format "core L %.0f um2, cells %.0f um2 (%d flops to swap), SRAMs %.0f um2" \
    [core_area] $cell_area $swapped $sram_area]
puts $outline_report [format "utilization %.4f, target %.2f" [expr {($cell_area + $sram_area) / [core_area]}] $utilization]
puts $outline_report [format "data SRAM channel %.2f um" $channel]
close $outline_report
set outline_report [open $reports_dir/floorplan.txt]
puts [read $outline_report]
close $outline_report

save_stage floorplan 1
