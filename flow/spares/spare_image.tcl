# ===========================================================================
# spare_image.tcl : picture of a level with its spare groups marked
# ===========================================================================

# Run with openroad -gui; the picture is written without a window
read_db $::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name spare_g* -highlight 0

set die [[ord::get_db_block] getDieArea]
save_image -width 1200 -area [list \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(IMAGE_FILE)
exit
