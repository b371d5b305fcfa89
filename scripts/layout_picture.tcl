# placement view of a database as a PNG, for the README and run records
# usage: QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/layout_picture.tcl
#        with PICTURE_ODB, PICTURE_PNG and PICTURE_WIDTH_UM in the environment
read_db $::env(PICTURE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# one pixel per resolution step, so the picture is about 800 pixels wide
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 800.0}]
save_image -resolution $resolution $::env(PICTURE_PNG)
exit
