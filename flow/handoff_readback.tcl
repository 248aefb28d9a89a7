# Read-back of the hand-off views into OpenSTA, one session for each mode (flow/handoff.sh)

set dir $::env(READBACK_DIR)
set mode $::env(READBACK_MODE)
set libraries $::env(READBACK_LIBS)

proc fail {message} {
  puts "READBACK FAILED: $message"
  exit 1
}

# Bond pads are metal only and have no timing view.
proc untimed {cell} {
  string match bondpad_* $cell
}

# A pad's outside net joins the pad, its bond pad and the port by abutment, and a dummy
# load of the clock tree drives nothing, so these have no wires to extract.
proc unrouted {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {$net eq ""} { return 0 }
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0 }
    set net [$pin net]
    if {$net eq "NULL"} { return 1 }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_IOPad* $cell] && ![untimed $cell]} { return 0 }
  }
  return 1
}

# Worst setup slack (slow corner) and hold slack (fast corner) at each group of signal pins,
# with the pin of the worst path, for the pin timing of the integration notes (func mode).
# A group with no path of a kind gets '-'.
proc port_timing {slow fast out} {
  set groups {
    "UTOPIA outputs" to {utp_in_clav utp_out_data* utp_out_soc utp_out_clav}
    "UTOPIA inputs" from {utp_in_data* utp_in_soc utp_in_enb_n utp_out_enb_n}
    "spi_miso" to {spi_miso}
    "spi_cs_n, spi_mosi" from {spi_cs_n spi_mosi}
    "line outputs" to {line_tx_clk* line_tx_data*}
    "line inputs" from {line_rx_clk* line_rx_data* line_rx_sync*}
    "irq_n" to {irq_n}
  }
  set file [open $out w]
  foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} { error "no port for $group" }
    set row [list $group]
    foreach {delay scene} [list max $slow min $fast] {
      set paths [find_timing_paths -$direction $ports -path_delay $delay -scenes [sta::find_scene $scene] \
        -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend row - -
      } else {
        set path [lindex $paths 0]
        set pin [get_property $path endpoint]
        if {$direction eq "from"} { set pin [get_property $path startpoint] }
        lappend row [format %.3f [get_property $path slack]] [get_full_name $pin]
      }
    }
    puts $file [join $row \t]
    puts "ports: [join $row { | }]"
  }
  close $file
}

if {[catch {

  if {$mode eq "views"} {

    # LVS netlist, linked to the kit's cells. Their Liberty has no supply pins, hence the
    # suppressed warnings.
    foreach file [lindex $libraries 1] {
      read_liberty $file
    }
    suppress_msg 201
    read_verilog $dir/brodnica_ces_lvs.v
    link_design brodnica_ces
    set ports [lmap port [get_ports *] { get_full_name $port }]
    foreach supply {VDD VSS IOVDD IOVSS} {
      if {$supply ni $ports} { fail "the LVS netlist has no supply port $supply" }
    }
    puts "LVS netlist: [llength [get_cells *]] instances, [llength $ports] ports"

    # Timing models, each with a pin for every port
    foreach {corner files} $libraries {
      read_liberty $dir/brodnica_ces_$corner.lib
      set pins [lmap pin [get_lib_pins -quiet brodnica_ces_$corner/brodnica_ces/*] { get_name $pin }]
      set absent [lmap port $ports { if {$port in $pins} continue; set port }]
      if {[llength $absent]} { fail "brodnica_ces_$corner.lib has no pin [lrange $absent 0 4]" }
      puts "model $corner: [llength $pins] pins and buses"
    }

  } else {

    # Netlist at every corner
    define_corners {*}[dict keys $libraries]
    foreach {corner files} $libraries {
      foreach file $files {
        read_liberty -corner $corner $file
      }
    }
    read_verilog $dir/brodnica_ces.v
    link_design brodnica_ces
    set missing {}
    foreach instance [sta::network_leaf_instances] {
      set cell [$instance cell]
      if {[$cell liberty_cell] eq "NULL" && ![untimed [$cell name]]} { lappend missing [$cell name] }
    }
    if {[llength $missing]} { fail "no Liberty for [lsort -unique $missing]" }
    puts "netlist: [llength [get_cells *]] instances"

    # Constraints, read before the parasitics so that the port loads reach the reduced nets
    sta::redirect_string_begin
    set status [catch { read_sdc $dir/brodnica_ces_$mode.sdc } message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} { fail "brodnica_ces_$mode.sdc: $message" }
    if {[string match *Warning* $text]} { fail "brodnica_ces_$mode.sdc does not match the netlist" }

    # Parasitics of each corner
    foreach corner [dict keys $libraries] {
      read_spef -corner $corner $dir/brodnica_ces_$corner.spef
      sta::redirect_string_begin
      report_parasitic_annotation -name $corner -report_unannotated
      set text [sta::redirect_string_end]
      if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { fail "no annotation report for $corner" }
      set wired 0
      foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {[string match Found* $name]} break
        if {$name ne "" && ![unrouted $name]} { incr wired }
      }
      puts "parasitics $corner: $count drivers unannotated, $wired of them on routed nets"
      if {$wired} { fail "brodnica_ces_$corner.spef leaves $wired routed nets without parasitics" }
    }

    # Worst slack of each corner
    set figures [open $dir/logs/readback_$mode.tsv w]
    foreach corner [dict keys $libraries] {
      set scene [sta::find_scene $corner]
      set setup [sta::worst_slack_scene $scene max]
      set hold [sta::worst_slack_scene $scene min]
      if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e-3 || abs($hold) > 1e-3} {
        fail "no timed path at $corner (setup $setup, hold $hold)"
      }
      set setup [format %.6f [expr {$setup * 1e9}]]
      set hold [format %.6f [expr {$hold * 1e9}]]
      puts "slack $mode $corner: setup $setup ns, hold $hold ns"
      puts $figures "$mode\t$corner\t$setup\t$hold"
    }
    close $figures
    if {$mode eq "func"} {
      port_timing slow_1p08V_125C fast_1p32V_m40C $dir/logs/readback_ports.tsv
    }
  }

} message]} {
  fail $message
}
puts "HANDOFF FINISHED"
