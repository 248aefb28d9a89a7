# Timing ECO on the routed database
#
# Runs in the flow's environment (make run RUN_SCRIPT=flow/eco.tcl FLOW_VARIANT=...) on a
# copy of the routed and filled database, and writes 6_1_fill.odb for the flow's final report
# and GDS steps. Repair reads the sign-off's parasitics of the routed database at each
# corner; the final report extracts the result again.
# Decap and fill come out for the repair and go back before the incremental detailed route,
# so that the router sees the decap's Metal1. Antenna diodes go in first, into the sites that
# the decap leaves free.

# 6_eco_in.sdc sources the committed constraints/flow.sdc (flow/run_full.sh), not the
# routed database's copy, so that a constraint added since the database was built is
# repaired too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The sign-off's own parasitics of the routed database, one SPEF for each corner
# (ECO_PARASITICS: its parasitics folder, with files named CORNER_*.spef). The flow's own
# extraction read run 7's worst setup path 0.8 ns better than the sign-off did.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set found [glob -nocomplain -directory $::env(ECO_PARASITICS) ${corner}_*.spef]
    if {[llength $found] != 1} {
      error "eco: expected one ${corner}_*.spef in $::env(ECO_PARASITICS), found [llength $found]"
    }
    puts "eco: corner $corner from [lindex $found 0]"
    read_spef -corner $corner [lindex $found 0]
  }
}

proc report_slack {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# timing before. The repair has no estimate for the nets that it changes (EST-0027), and
# mixing estimates with the SPEF stops it (EST-0104), so it works with margins.
set_propagated_clock [all_clocks]
read_parasitics
report_slack "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_before.rpt

# where every instance stands and what it connects, to find what the repair changes
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

array set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set before([$inst getName]) [instance_state $inst]
  }
}

# The last round (ECO_STRIP_CHAINS=1) removes the repair's buffer chains first.
set strip_chains [expr {[info exists ::env(ECO_STRIP_CHAINS)] && $::env(ECO_STRIP_CHAINS)}]
set chain_loads {}
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl
if {$strip_chains} {
  set chain_loads [remove_rebuffer_chains 4]
}

global_route -start_incremental
mark_chain_loads $chain_loads
remove_fillers

# The last round (ECO_PORT_CLOCKS: a list of clocks) moves registers that drive output ports
# and are clocked late onto leaves near the clock's mean arrival (flow/port_clock.tcl). The
# nets that lose a register lose their wires with the touched nets below.
set ::port_clock_nets {}
if {[info exists ::env(ECO_PORT_CLOCKS)]} {
  source $::env(PROJECT_DIR)/flow/port_clock.tcl
  foreach clock $::env(ECO_PORT_CLOCKS) {
    lappend ::port_clock_nets {*}[move_late_port_registers $clock 0.25 400]
  }
}

# registers far from their clock net's driver get a clock buffer of their own
# (flow/clock_leaves.tcl); the nets that change are routed again below
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
buffer_far_clock_registers 200

# antenna repair on the detailed wires, as the flow does after detailed routing: a diode
# beside each gate that check_antennas names, in the sites that the decap left free. The
# diodes' nets count as touched below, so they are routed again with the repaired ones.
# With a ratio margin of 30%, nets near the limit take a diode too: run 7's ECO repaired
# 310 nets at the limit itself, and 39 broke it again once routed anew.
check_antennas -report_file $reports/eco_antennas_before.log
repair_antennas -ratio_margin 30
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

# repair, with the route's parasitics. The design-rule margins are wider than the flow's
# (10%): nets that take diodes or lose their wires here are routed anew after the repair,
# and run 7's ECO left 29 slews up to 19% over the limit (2.98 ns against 2.51), most on
# nets with new diodes, and 31 capacitances over it.
repair_design -slew_margin 40 -cap_margin 30 -verbose

# The last round repairs setup without buffering, which is what strings the chains.
set setup_flags {}
if {$strip_chains} {
  set setup_flags -skip_buffering
}
repair_timing -setup {*}$setup_flags -setup_margin 0.02 -repair_tns 100 -verbose
# The nets that the repair changes have only estimates, and run 9's second round read +0.031 ns
# of hold that way and -0.032 ns at the sign-off, so hold is repaired to 0.1 ns.
repair_timing -hold -hold_margin 0.1 -verbose
report_slack "repaired, changed nets estimated"

# Only new and resized cells move in legalisation: every other cell is locked for it, so
# that the routes of the untouched nets stand
proc legalise_changed {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] && [lindex $::before($name) 2] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells locked in legalisation"
  check_placement -verbose
}

# nets whose pins were added, moved or changed lose their wires
proc remove_touched_wires {} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {[info exists ::before($name)] && $::before($name) eq [instance_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $::port_clock_nets {
    dict set touched [$net getName] $net
  }
  set ::port_clock_nets {}
  set wires 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "eco: [dict size $touched] nets touched, $wires wires removed"
  return [dict size $touched]
}

# The touched nets are routed with decap back in the free sites first. The reroute can
# break the antenna rule again on nets that the repair never saw (run 8's second round: 4
# nets, up to a ratio of 242.7). Those take diodes and are routed once more, up to
# ECO_ANTENNA_ROUNDS times (flow/run_full.sh sets 0 for its first round, whose leftovers the
# second round repairs).
proc route_touched {tag} {
  set reports $::env(REPORTS_DIR)
  global_route -end_incremental -allow_congestion
  source $::env(PROJECT_DIR)/flow/decap.tcl
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
  detailed_route -output_drc $reports/eco_route_drc$tag.rpt -verbose 1

  set antenna_rounds 3
  if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
  }
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_nets [check_antennas -report_file $reports/eco_antennas_routed${tag}_$round.log]
    puts "eco: $antenna_nets antenna nets after detailed route, check $round"
    if {$antenna_nets == 0} {
      break
    }
    repair_antennas -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $reports/eco_route_drc_antenna${tag}_$round.rpt -verbose 1
  }
}

legalise_changed
remove_touched_wires
route_touched ""

# A net that the repair creates has no parasitics in it, so its driver was sized for the
# pins alone. In run 13 the third round's fanout25095 (sg13g2_buf_1) was rerouted over 1.39
# mm for an 0.49 mm span and carried 308.9 fF at the sign-off against 300 fF. The last round
# (ECO_ROUTED_REPAIR=1) therefore extracts its own wires and upsizes the driver of every net
# over a slew or capacitance limit there. repair_design cannot do this, since it sizes from
# its own estimate of the net's span. The kit's extraction read that net 10% below the
# sign-off, so its capacitances are scaled by 1.2 first.
proc upsize_driver {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return 0
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $size} {
      continue
    }
    set candidate [[ord::get_db] findMaster ${base}_$larger]
    if {$candidate eq "NULL"} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern ${base}_$larger]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      $inst swapMaster $candidate
      return 1
    }
  }
  return 0
}

proc upsize_violating_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    if {[upsize_driver $inst]} {
      puts "eco: $name upsized to [[$inst getMaster] getName]"
      incr resized
    } else {
      puts "eco: $name ([[$inst getMaster] getName]) has no larger size"
    }
  }
  return $resized
}

# The extraction runs in an OpenROAD session of its own (flow/extract_session.tcl), since
# extract_parasitics drops the router's patches from the database that it reads.
source $::env(PROJECT_DIR)/flow/extract_session.tcl

if {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR)} {
  extract_in_own_session $results/eco_routed.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/eco_routed.spef
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv_routed.rpt
  report_slack "rerouted, extracted, capacitance times 1.2"

  array unset before
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set before([$inst getName]) [instance_state $inst]
    }
  }
  global_route -start_incremental
  remove_fillers
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {[upsize_violating_drivers] == 0} {
      break
    }
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_upsized.rpt
  legalise_changed
  if {[remove_touched_wires] > 0} {
    route_touched "_upsized"
  } else {
    global_route -end_incremental -allow_congestion
    source $::env(PROJECT_DIR)/flow/decap.tcl
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The pad flow leaves the signal port pins on TopMetal2, above the signal layers, so the
# first round moves them onto Metal5 over the same bond pads.
source $::env(PROJECT_DIR)/flow/port_pins.tcl

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
