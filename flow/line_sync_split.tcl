# Line synchronizer leaves, one for each synchronizer
#
# Run 9's tree step hung each line's six synchronizer flops on one leaf buffer, and the leaf's
# wire to flops far apart gave up to 420 ps of clock slew. Each such leaf is split here, on a
# routed database, into one leaf for each synchronizer on the same input net, beside its two
# flops. A database whose tree step already made one leaf per synchronizer is left as it is.

set block [ord::get_db_block]
set split 0
set removed {}
foreach leaf [$block getInsts] {
  if {![string match line_sync_clk_leaf_* [$leaf getName]]} {
    continue
  }
  set input_net [[$leaf findITerm A] getNet]
  set output_net [[$leaf findITerm X] getNet]
  array unset groups
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {\.(u_sync_\w+)\.(stage1_)?q\$} [[$iterm getInst] getName] -> sync]} {
      lappend groups($sync) $iterm
    }
  }
  if {[array size groups] < 2} {
    continue
  }

  # A new leaf for each synchronizer, and the old one goes, so that legalisation, which
  # holds every unchanged cell where it stands, places them all.
  foreach sync [lsort [array names groups]] {
    set name "[$leaf getName]_$sync"
    set target [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$target findITerm A] connect $input_net
    [$target findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $groups($sync) {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $groups($sync)]
    $target setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $target setPlacementStatus PLACED
    incr split
  }
  lappend removed $leaf $output_net
}
foreach {leaf net} $removed {
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
}
utl::info FLW 86 "[expr {[llength $removed] / 2}] line synchronizer leaves split into $split"
