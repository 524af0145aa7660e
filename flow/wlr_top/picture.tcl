# PICTURE
# Standard cells are drawn at 0.2 um a pixel, which keeps the spine's logic
# visible between the macros.
read_db $::env(PICTURE_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution 0.2 $::env(PICTURE_PNG)
