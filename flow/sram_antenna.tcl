# Antenna diodes at the SRAMs
#
# The SRAMs' LEF gives their pins no antenna values, so neither the flow's antenna repair nor
# the sign-off's check sees a long wire into an SRAM input, or one from an SRAM output into a
# gate that only a higher metal joins to its driver. Run 8's GDS had 12 such gates over the
# kit's ratio by a stricter copy of its antenna deck, 6 of them near an SRAM. Before global
# routing a diode goes beside each SRAM input and beside each gate input that an SRAM output
# drives. Run 7 tried this on a floorplan whose global route stalled for other reasons.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm getIoType] eq "INPUT"} {
      lappend places [$iterm getBBox]
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$gate ne $sram && [$load getIoType] eq "INPUT" && ![[$gate getMaster] isBlock]} {
          lappend places [$gate getBBox]
        }
      }
    }
    foreach box $places {
      set diode [odb::dbInst_create $block $diode_master sram_antenna_$diode_count]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diode_count
    }
  }
}
utl::info FLW 70 "$diode_count antenna diodes at SRAM pins and at the gates that SRAMs drive"

detailed_placement
check_placement -verbose
global_connect
