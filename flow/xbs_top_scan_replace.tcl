source flow/common.tcl
load_stage 2_pdn

# every plain flop of the band becomes its scan twin of the same drive, and
# as both have QN only, D, CLK and QN keep their nets
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  # the synchronizers' asynchronous flops have no twin and carry their own
  # scan multiplexer, so they join the chains as they are after placement
  if {[string match DFFASRHQN* $master]} {
    incr kept
    continue
  }

  # a negative-edge flop would need its own place at a chain's end
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^DFF|^DH|^DL} $master]} {
      lappend left "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    lappend left "[$inst getName] $master"
    continue
  }

  # the egress registers keep their region at the east end of the band
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

puts "scan flops $swapped, asynchronous flops kept $kept"
if {[llength $left] > 0} {
  error "storage cells that the band's chains cannot take: [lrange $left 0 20]"
}
connect_supplies

report_stage 3_scan_replace
save_stage 3_scan_replace
