source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IMAGE_STAGE)
load_design $stage.odb $stage.sdc

# The grid above M6 would hide the cells, so supplies are left out, and the
# view is cut to the core to leave out the pin markers. Fill and decap
# cells would cover the rows, so they are hidden too.
set image $::env(REPORTS_DIR)/$stage.png
set core [[ord::get_db_block] getCoreArea]
set area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -area {$area} -width 1400 $image
" false
puts "Wrote $image."
