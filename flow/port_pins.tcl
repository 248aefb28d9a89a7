# Signal port pins on Metal5, the top signal routing layer
#
# The pad flow gives each bonded port a pin that covers its bond pad on TopMetal2. The bond
# pad is one piece of metal from Metal2 to TopMetal2, so the same square on Metal5 is the
# same conductor; with it there, no signal shape stands above the signal layers. Supply
# ports keep their TopMetal2 pins. Running it again changes nothing.

proc move_signal_port_pins {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "port_pins: no layer $layer_name"
  }
  set level [$layer getRoutingLevel]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set high {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $level} {
          lappend high [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$high eq {}} {
        continue
      }
      set status [$bpin getPlacementStatus]
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] <= $level} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach rect [lsort -unique $high] {
        odb::dbBox_create $bpin $layer {*}$rect
      }
      foreach box $kept {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr moved
    }
  }
  puts "port_pins: $moved signal port pins moved to $layer_name"
}

move_signal_port_pins Metal5
