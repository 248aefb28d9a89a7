# SRAM clock arrival against the registers' mean, at each corner

lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
set sram_arrivals {}
set sram_arrival_by_name {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin
  if {$pin ne "A_CLK"} {
    continue
  }
  set vertex [lindex [[get_pins $inst_name/A_CLK] vertices] 0]
  set corners [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
  dict for {corner time} $corners {
    dict lappend sram_arrivals $corner [sta::time_sta_ui $time]
    dict set sram_arrival_by_name $inst_name $corner [sta::time_sta_ui $time]
  }
}

set report_lines {}
dict for {corner mean} $register_means {
  set mean [sta::time_sta_ui $mean]
  set earliest [tcl::mathfunc::min {*}[dict get $sram_arrivals $corner]]
  set latest [tcl::mathfunc::max {*}[dict get $sram_arrivals $corner]]
  lappend report_lines [format "%s: registers' mean %.3f ns, SRAM clock pins %.3f to %.3f ns, lead %.3f to %.3f ns" \
    $corner $mean $earliest $latest [expr {$mean - $latest}] [expr {$mean - $earliest}]]
}
dict for {inst_name corners} $sram_arrival_by_name {
  lappend report_lines [format "%-50s %s" $inst_name [join [lmap {corner time} $corners {format "%s %.3f ns" $corner $time}] ", "]]
}
foreach line $report_lines {
  utl::info FLW 46 $line
}
set report [open $::env(REPORTS_DIR)/sram_clock.rpt w]
puts $report [join $report_lines \n]
close $report
