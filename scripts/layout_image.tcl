# Picture of a layout: DEF=... IMAGE=... [VIEW=cells|routed|density|spares] [WIDTH=px] openroad -gui -exit scripts/layout_image.tcl
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef $views/$master.lef
}
read_def $::env(DEF)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "cells"}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]

# cells and pins, without the supply wires that would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

switch $view {
    cells {}
    routed {
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
    }
    density {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_heatmap Placement ShowLegend 1
        gui::set_heatmap Placement rebuild
    }
    spares {
        # spare cells highlighted over the rest, nets hidden
        gui::set_display_controls "Nets/*" visible false
        set spares [get_cells spare_*]
        if {![llength $spares]} { error "no spare cells in $::env(DEF)" }
        select -name spare* -type Inst -highlight 0
    }
    default { error "unknown view $view" }
}

# The viewer finds no extent of its own for a polygon die: name the die's box.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width $width $::env(IMAGE)
