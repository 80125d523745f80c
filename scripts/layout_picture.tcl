# Layout picture
# Usage: DEF=layout.def PNG=picture.png [WIDTH=pixels] openroad -exit -no_init -no_splash scripts/layout_picture.tcl

set kit build/blr/kit/lef

# read the views and the layout
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(DEF)

# draw cells, macros and pins over a faint power grid
# WIDTH, where given, sets the picture's width in pixels in place of 1.5 um a pixel.
if {[info exists ::env(WIDTH)]} {
  set scale [list -width $::env(WIDTH)]
} else {
  set scale [list -resolution 1.5]
}
save_image {*}$scale \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PNG)
