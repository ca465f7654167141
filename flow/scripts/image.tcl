# The image needs the GUI, so the script opens the database, starts the GUI
# without a window and sources itself there.
if { ![gui::enabled] } {
  read_db $::env(IMAGE_ODB)
  gui::show "source [info script]" false
  exit
}

# Cells, macros, pads and the keep-out's obstructions, without wires.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Below about 900 pixels the GUI leaves out the standard cells.
save_image -width 900 $::env(IMAGE_PNG)
