# Hand-off views of the final database, one OpenROAD session for each view set (flow/handoff.sh)

set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

# Layout and netlists
#
# These need no Liberty, so they are written in a session of their own.
if {$view eq "layout"} {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $out/brodnica_ces.lef

  # cells with supply pins only
  set block [ord::get_db_block]
  set supply_only {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} { lappend supply_only [$master getName] }
  }
  write_verilog -remove_cells $supply_only $out/brodnica_ces.v

  # Decap cells, supply pads, corners and pad fillers hold devices (the fillers and corners
  # their substrate taps), so the LVS netlist keeps them. Only the core fill cells are empty.
  set empty [lsearch -all -inline $supply_only sg13g2_fill_*]
  write_verilog -include_pwr_gnd -remove_cells $empty $out/brodnica_ces_lvs.v
} else {

  # Timing model of one corner
  #
  # Only this corner's Liberty is loaded. With several corners in one session the model
  # takes the slow corner's clock-to-output delays for every corner, which hides hold misses.
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_ODB)
  read_sdc $out/brodnica_ces_func.sdc
  read_spef $out/brodnica_ces_$view.spef
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  write_timing_model -library_name brodnica_ces_$view -cell_name brodnica_ces $out/brodnica_ces_$view.lib
}
puts "HANDOFF FINISHED"
