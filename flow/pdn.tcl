# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 stripes over the SRAMs

source flow/common.tcl
load_stage scan_swap $place_corners

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_m5_width -pitch $core_m5_pitch \
    -offset $core_m5_offset -spacing $core_m5_spacing -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 stripes cross them and reach the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
check_macros
check_constraints 1
save_stage pdn 1
