foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# placement: macros, pins and the cell density; the supply straps would hide them
set options {
  {Layers/* false}
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {{Heat Maps/Placement Density} true}
  {{Misc/Scale bar} true}
}

# routing: the signal and clock wires of every layer, without fill and supplies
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
