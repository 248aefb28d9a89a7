# Cell count and area by kind in one database (ODB), for run records
#
# Usage: ODB=path openroad -no_init -exit flow/cell_area.tcl

read_db $::env(ODB)

array set area {}
array set count {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master getType] ne "CORE" && [$master getType] ne "CORE_SPACER" && [$master getType] ne "CORE_ANTENNACELL"} {
    set kind pad_ring
  } elseif {[string match *fill* $name]} {
    set kind fill
  } elseif {[string match *decap* $name]} {
    set kind decap
  } elseif {[string match *antenna* $name]} {
    set kind diode
  } elseif {[string match *dlygate* $name]} {
    set kind delay
  } elseif {[string match *_buf_* $name] || [string match *_inv_* $name]} {
    set kind buffer_inverter
  } else {
    set kind logic
  }
  if {![info exists area($kind)]} {
    set area($kind) 0.0
    set count($kind) 0
  }
  set area($kind) [expr {$area($kind) + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  incr count($kind)
}

set cells 0.0
foreach kind [lsort [array names area]] {
  puts [format "%-16s %8d %12.1f um2" $kind $count($kind) $area($kind)]
  if {$kind in {logic buffer_inverter delay diode}} {
    set cells [expr {$cells + $area($kind)}]
  }
}
puts [format "%-16s %8s %12.1f um2" "cells" "" $cells]
