# ------------------------------------------------------------------
# layout_picture.tcl    Picture of the routed block for the README
# ------------------------------------------------------------------
# Runs in openroad -gui off screen; ODB and PNG come from the environment.

read_db $::env(ODB)
gui::set_display_controls {Layers/*} visible true
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
gui::set_display_controls {Instances/Physical/*} visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 900 $::env(PNG)
