# ROUTED LAYOUT PICTURE
# Reads the DEF with the views named in LEFS, technology first. The image is drawn four
# times larger than it is kept, since the viewer leaves out cells that come out smaller
# than a few pixels, and the make step cuts it down.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  -display_option {Misc/Instances/names false} \
  $::env(PNG)
