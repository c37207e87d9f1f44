# Layout picture of a placed level

read_db $::env(INPUT)

# Draw cells and macros without the supply and signal wiring. Below about
# 560 pixels the viewer leaves out the cells, so draw larger and shrink.
# AREA (x0 y0 x1 y1 in um) draws part of the level, at 1,400 pixels.
set full_image [file rootname $::env(IMAGE)]_full.png
if {[info exists ::env(AREA)]} {
    save_image -area $::env(AREA) -width 1400 -display_option {Nets/* false} $full_image
} else {
    save_image -width 600 -display_option {Nets/* false} $full_image
}
exec env FULL_IMAGE=$full_image klayout -b -r flow/scripts/shrink_picture.py >@ stdout
file delete $full_image
