source flow/common.tcl
load_stage 2_pdn

# every flop becomes its scan twin of the same drive; the twins have QN only,
# as the plain flops do, so D, CLK and QN keep their nets
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    if {[regexp {^DFF|^DH|^DL} $master]} {
      lappend left "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    lappend left "[$inst getName] $master"
    continue
  }
  set name [$inst getName]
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
  incr swapped
}

puts "scan flops $swapped"
if {[llength $left] > 0} {
  error "storage cells without a scan twin: [lrange $left 0 20]"
}
connect_supplies

report_stage 3_scan_replace
save_stage 3_scan_replace
