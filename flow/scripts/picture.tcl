# Layout picture of a DEF
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
# PICTURE_PIXELS sets the picture's width (1600 by default; the README's small picture: 600)
set pixels 1600.0
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_FILE)
