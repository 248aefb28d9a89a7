# Hold endpoints that repair_timing leaves
#
# repair_timing -hold stops with a few endpoints short (RSZ-0064): run 8's tree step left the
# scan inputs' first chain flops, which share their pad's wire with a bounded line input, up
# to 0.62 ns under. Each endpoint still under the margin whose setup slack can take a delay
# cell gets one at its pin, pass after pass.

proc mend_hold {hold_margin setup_margin passes} {
  set cell sg13g2_dlygate4sd3_1
  # the cell's delay at the slow corner, with some load
  set cell_delay 0.8
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    # endpoint names first, since a slack query can free the path ends
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_margin] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set pins {}
    foreach name [lsort -unique $endpoints] {
      set setup_slack [get_property [get_pins $name] slack_max]
      if {$setup_slack ne "" && $setup_slack < $cell_delay + $setup_margin} {
        continue
      }
      lappend pins $name
    }
    if {$pins eq {}} {
      break
    }
    foreach name $pins {
      set pin [get_pins $name]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name hold_mend_$added -net_name hold_mend_net_$added
      incr added
    }
    utl::info FLW 90 "hold mend pass $pass: [llength $pins] endpoints, $added delay cells so far"
    detailed_placement
  }
  estimate_parasitics -placement
  utl::info FLW 91 "hold mend: $added delay cells"
}
