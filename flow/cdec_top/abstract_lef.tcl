# LEF abstract of the routed top, in the session of the slow views
#
# write_abstract_lef gives each supply net as a pin on every layer of the grid
# and blocks every layer in use, the bump layers too, where the chip's bumps
# must land. The abstract keeps the supply pins on the layers above the signal
# routing alone, and obstructions only below them.
set raw $::env(RESULTS_DIR)/cdec_top.full.lef
write_abstract_lef -bloat_occupied_layers $raw

set signal_top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layers {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $signal_top } {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
puts "abstract: supply pins on $supply_layers"

# supply pins, and the layers of each via definition
set in [open $raw]
set lines [split [read $in] \n]
close $in
set supply_pins {}
set via_layers {}
foreach line $lines {
  regexp {^VIA (\S+)} $line -> via
  regexp {^  PIN (\S+)} $line -> pin
  if { [regexp {^\s+LAYERS (.*) ;} $line -> layers] } {
    dict set via_layers $via $layers
  }
  if { [regexp {^\s+USE (POWER|GROUND) ;} $line] } {
    lappend supply_pins $pin
  }
}

set out [open $::env(RESULTS_DIR)/cdec_top.lef w]
set section ""
set keep 1
foreach line $lines {
  if { [regexp {^  PIN (\S+)} $line -> pin] } {
    set section pin
    set supply [expr { $pin in $supply_pins }]
    set keep 1
  } elseif { [regexp {^  OBS} $line] } {
    set section obstruction
    set keep 1
  } elseif { [regexp {^  END} $line] } {
    set section ""
    set keep 1
  }
  set layer_line [regexp {^\s+LAYER (\S+)} $line -> layer]
  if { $section eq "pin" && $supply } {
    if { $layer_line } {
      set keep [expr { $layer in $supply_layers }]
    } elseif { [regexp {^\s+VIA \S+ \S+ (\S+)} $line -> via] } {
      # A via that the file does not define is the technology's or the
      # grid's own, and stays out.
      set outside [expr { ![dict exists $via_layers $via] }]
      if { $outside } {
        continue
      }
      foreach via_layer [dict get $via_layers $via] {
        set type [[[ord::get_db_tech] findLayer $via_layer] getType]
        if { $type eq "ROUTING" && $via_layer ni $supply_layers } {
          set outside 1
        }
      }
      if { !$outside } {
        puts $out $line
      }
      continue
    }
  } elseif { $section eq "obstruction" && $layer_line } {
    set keep [expr { $layer ni $supply_layers }]
  }
  if { $keep || !($layer_line || [regexp {^\s+RECT} $line]) } {
    puts $out $line
  }
}
close $out
file delete $raw
