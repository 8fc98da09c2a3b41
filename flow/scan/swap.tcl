# Scan flop swap, but for the flops that scan_exclude names
#
# The kit's scan flops have other pins than the plain ones, so the master can't
# be swapped in place: each flop is made anew under its own name.

set block [ord::get_db_block]
set db [ord::get_db]

if { ![info exists scan_exclude] } {
  set scan_exclude {}
}
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept left out by name"
