# ------------------------------------------------------------------
# layout_picture.tcl  PNG of a placed or routed database
# ------------------------------------------------------------------
# Usage: PICTURE_ODB=IN.odb PICTURE_PNG=OUT.png openroad -gui -no_init -no_splash scripts/layout_picture.tcl
read_db $::env(PICTURE_ODB)

# cells and macros only
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -width 1600 -area $area $::env(PICTURE_PNG)
exit
