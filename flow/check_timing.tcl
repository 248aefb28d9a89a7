# Constraint checks of one mode on a placed database, for CI
#
# Environment: CHECK_ODB (the database), CHECK_MODE (func, bist, shift or flow).
# Fails on an SDC command that matches nothing or warns, and on an endpoint that no
# clock or bound constrains. Prints the mode's worst slacks at the slow corner.

set mode $::env(CHECK_MODE)
set failures 0

read_db $::env(CHECK_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# SDC warnings are errors
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc} read_error]
set read_log [sta::redirect_string_end]
puts $read_log
if {$read_failed} {
  puts "FAIL $mode: SDC read stopped: $read_error"
  incr failures
}
foreach line [split $read_log "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    puts "FAIL $mode: SDC: $line"
    incr failures
  }
}

estimate_parasitics -placement

# Unconstrained endpoints. check_setup lists the asynchronous inputs' synchronizers and
# irq_n too, which only a set_max_delay bounds: those pass when a bound times them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_log "\n"] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set bounded 0
  if {$pin ne ""} {
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      if {[get_property $path_end slack] ne "INF"} {
        set bounded 1
      }
    }
  }
  if {!$bounded} {
    puts "FAIL $mode: unconstrained endpoint $name"
    incr unconstrained
  }
}
incr failures $unconstrained

# Registers that two clocks reach, except in the merged flow mode, where scan_clk
# and the functional clocks share the registers by design
if {$mode ne "flow"} {
  sta::redirect_string_begin
  check_setup -verbose -multiple_clock -generated_clocks -loops
  set clock_log [sta::redirect_string_end]
  if {[string trim $clock_log] ne ""} {
    puts $clock_log
    puts "FAIL $mode: clock structure"
    incr failures
  }
}

# Figures at the slow corner
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "FIGURE %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

if {$failures > 0} {
  puts "CHECK FAIL $mode: $failures"
  exit 1
}
puts "CHECK PASS $mode"
