foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# macros, pins and the cell density; the supply straps would hide them
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
