# SRAM clock pins on the register tree
#
# The tree builder would put the SRAMs' clock pins on a tree of their own,
# which arrives well before the registers' and costs hold buffers on every
# SRAM input. The pins are taken off the clock before the tree is built and
# then each gets a leaf buffer of its own, fed from the net above the nearest
# leaf of the register tree that no clock gate feeds. A macro's clock pin loads
# as much as fifty flops, so on a shared leaf it arrived about 40 ps after the
# registers and slowed them too.
# Sourced before and after the tree, in one session.
set block [ord::get_db_block]

if { ![info exists ::sram_clock_pins] } {
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "cdec_slice" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk} } {
        lappend ::sram_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
  puts "SRAM clocks: [llength $::sram_clock_pins] pins taken off before the tree"
  return
}

proc sram_clock_ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      if { [sram_clock_ungated $net] } {
        lappend leaves [list $net {*}[$driver getAvgXY]]
      }
      break
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
if { [info exists ::env(CTS_BUF_LIST)] } {
  set buffer_name [lindex $::env(CTS_BUF_LIST) 0]
}
set index 0
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net found leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }

  # leaf buffer west of the pin, clear of the macro's halo
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  if { ![info exists buffer_name] } {
    set buffer_name [[$leaf_driver getMaster] getName]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation [expr { $x - 4 * $dbu }] $y
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "SRAM clocks: %s/%s on %s from %s, near %s" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$buffer getName] [$parent getName] [$leaf_driver getName]]
}
global_connect
