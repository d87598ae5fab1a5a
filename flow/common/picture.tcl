# PLACED LAYOUT PICTURE
# Reads the DEF with the views named in LEFS, technology first, and writes a small PNG.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(PNG)
