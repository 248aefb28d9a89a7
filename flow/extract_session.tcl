# Extraction of the routed database in an OpenROAD session of its own, for flow/eco.tcl
#
# extract_parasitics drops the router's patches from the wires that it reads: on run 15's
# base_eco2 database 132,407 patches (RECT in the DEF's routes) were 40 after it. A database
# written after the extraction then misses them, as run 15's base_eco3 did where nothing
# was upsized and rerouted after it (18,902 minimum-area and 12 Metal2 spacing errors at the
# sign-off's routing check). The extraction therefore runs in an OpenROAD session of its own,
# on a copy of the database, and the ECO's session reads only its SPEF; there the database
# kept all 132,407 patches.
proc extract_in_own_session {spef} {
  set results $::env(RESULTS_DIR)
  set copy $results/eco_routed_extract.odb
  set script $results/eco_routed_extract.tcl
  set log_dir $::env(REPORTS_DIR)
  if {[info exists ::env(LOG_DIR)]} {
    set log_dir $::env(LOG_DIR)
  }
  set log $log_dir/6_0_eco_extract.log
  file delete -force $spef
  write_db $copy
  set out [open $script w]
  puts $out "read_db $copy"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "adjust_rc -cc_factor 1.2 -gndc_factor 1.2"
  puts $out "write_spef $spef"
  close $out
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  if {[catch {exec $openroad -no_init -exit $script > $log 2>@1} message]} {
    error "eco: the extraction session failed ($message), see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: the extraction session wrote no SPEF, see $log"
  }
  file delete -force $copy
}

