# Hand-off views of the finished chip: abstract LEF, netlist, SPEF, SDC and a timing model
#
# Runs once for each corner (make run RUN_SCRIPT=flow/handoff.tcl CORNERS=slow, then fast),
# since with both corners loaded the fast model takes the slow corner's delays.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)
file mkdir $out

set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name brodnica_ces_$corner $out/brodnica_ces_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/brodnica_ces.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/brodnica_ces.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $out/brodnica_ces.spef
  write_sdc -no_timestamp $out/brodnica_ces.sdc
}
