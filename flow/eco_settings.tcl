# Kit update ECO settings, read after flow/settings.tcl

# start and kit update
# The ECO starts from the closed block's final database. The updated cell Liberty, layer RC
# and extraction rules are made at build time from the installed views (make kit-update).
set eco_start $::env(ECO_START)
set kit_update_dir $::env(KIT_UPDATE)
foreach view {slow typ fast} suffix {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set corner_libs($view) [lreplace $corner_libs($view) 0 0 $kit_update_dir/lib/sg13g2_stdcell_$suffix.lib]
}
set layer_rc_file $kit_update_dir/setRC.tcl
set rcx_rules $kit_update_dir/rcx/IHP_rcx_patterns.rules

set banned_cells {
    sg13g2_mux4_1 sg13g2_a21oi_1 sg13g2_a221oi_1 sg13g2_a22oi_1 sg13g2_o21ai_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
}
set dont_use_cells [concat $dont_use_cells $banned_cells]

# replacements
# Each banned cell becomes a first stage and an output cell that keeps the instance name, so
# every register and output net stays as it was. The output stages take the drive-2 AOI.
#   a22oi  !(A1 A2 + B1 B2)      = a21oi_2(A1, A2, and2(B1, B2))
#   a221oi !(A1 A2 + B1 B2 + C1) = a21oi_2(A1, A2, a21o(B1, B2, C1))
#   o21ai  !((A1 + A2) B1)       = nand2(or2(A1, A2), B1)
# master: first-stage cell, its pin map (own pin, old pin), output cell, its pin map with
# the first stage's output as "-"
set replace_rules {
    sg13g2_a22oi_1  {sg13g2_and2_1 {A B1 B B2} X sg13g2_a21oi_2 {A1 A1 A2 A2 B1 - Y Y}}
    sg13g2_a221oi_1 {sg13g2_a21o_1 {A1 B1 A2 B2 B1 C1} X sg13g2_a21oi_2 {A1 A1 A2 A2 B1 - Y Y}}
    sg13g2_o21ai_1  {sg13g2_or2_1 {A A1 B A2} X sg13g2_nand2_1 {A - B B1 Y Y}}
}

# same function, other size
set resize_rules {
    sg13g2_a21oi_1       sg13g2_a21oi_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
