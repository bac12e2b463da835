# nets wired straight between a port and a partition pin, with no row near
# them for a buffer
proc straight_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
