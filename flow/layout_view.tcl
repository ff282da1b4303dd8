# -----------------------------------------------------------------------------
# layout_view.tcl : display settings and image of the layout picture
# -----------------------------------------------------------------------------

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Cells named by PICTURE_HIGHLIGHT (glob patterns) are highlighted
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}

# About 480 pixels across the die
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 480.0}] $::env(PICTURE_PNG)
