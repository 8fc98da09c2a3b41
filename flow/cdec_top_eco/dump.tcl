# Netlist dump of the loaded block for scripts/eco_cone.py: cells with their
# master and place, signal pins with their direction and net, and ports
proc eco_dump { path } {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out "# netlist of [$block getName]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set location [$inst getLocation]
    puts $out [join [list I [$inst getName] [$master getName] [$master getType] \
      [lindex $location 0] [lindex $location 1]] "\t"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set direction [expr { [$iterm isOutputSignal] ? "out" : "in" }]
      puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName]] "\t"]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set direction [expr { [$bterm getIoType] eq "OUTPUT" ? "out" : "in" }]
    puts $out [join [list B [$bterm getName] $direction [$net getName]] "\t"]
  }
  close $out
}
