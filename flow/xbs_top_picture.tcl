foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# partitions, pins and the band's cell density; the supply mesh would hide it
set options {
  {Layers/* false}
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {{Heat Maps/Placement Density} true}
  {{Misc/Scale bar} true}
}

# routing: signal and clock wires on every layer, without fill and supplies
if {[info exists ::env(PICTURE)] && $::env(PICTURE) eq "routing"} {
  set options {
    {Layers/* true}
    {Nets/Power false}
    {Nets/Ground false}
    {Instances/Physical/* false}
    {{Misc/Scale bar} true}
  }
}

set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -width $::env(IMAGE_WIDTH) {*}$display $::env(IMAGE)
