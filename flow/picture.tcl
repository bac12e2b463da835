foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros over the upper straps, without the rails that hide them
set options {}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
