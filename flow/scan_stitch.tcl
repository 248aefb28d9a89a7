# Scan chain stitching after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The flow skips its first global placement when every port has a pin, which the bond
# pads give them. The chains are ordered by place, so the cells get a rough one here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set gate_masters {sg13g2_slgcp_1}
set clock_domains {core_clk core utopia_clk utopia spi_sclk spi}

unset -nocomplain ::clock_sources

proc pad_cell {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 60 "No port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 61 "Port $port reaches no pad"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock source of a net as {port inverted}, or {"" reason}
proc clock_source {net} {
  global clock_sources
  set start [$net getName]
  if {[info exists clock_sources($start)]} {
    return $clock_sources($start)
  }
  set inverted 0
  set result [list "" "no port within 64 cells of [$net getName]"]
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set result [list [[lindex $bterms 0] getName] $inverted]
      break
    }
    set source [driver_of $net]
    if {$source eq ""} {
      set result [list "" "net [$net getName] has no driver"]
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "PAD_INPUT"} {
      set input pad
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set input A
    } elseif {[string match sg13g2_inv_* $master]} {
      set input A
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set input CLK
    } elseif {[string match sg13g2_mux2* $master] && [string match *clock_mux* [$inst getName]]} {
      # A0 is the functional clock, A1 the test clock
      set input A0
    } else {
      set result [list "" "[$inst getName] ($master) drives the clock"]
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      set result [list "" "[$inst getName] $input is unconnected"]
      break
    }
  }
  set clock_sources($start) $result
  return $result
}

# Nearest-neighbour order of units {x y exit_x exit_y members}, from a start point.
# Units sit in square buckets of about four, searched ring by ring.
proc order_units {units start_x start_y} {
  set count [llength $units]
  if {$count == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]
  set pitch [expr {max(1.0, sqrt(4.0 * $width * $height / $count))}]
  set columns [expr {int($width / $pitch) + 1}]
  set rows [expr {int($height / $pitch) + 1}]

  array set bucket {}
  set index 0
  foreach unit $units {
    lassign $unit x y
    lappend bucket([expr {int(($x - $x_min) / $pitch)}],[expr {int(($y - $y_min) / $pitch)}]) $index
    incr index
  }

  set ordered {}
  set x $start_x
  set y $start_y
  set last_ring [expr {max($columns, $rows)}]
  for {set step 0} {$step < $count} {incr step} {
    set column [expr {min($columns - 1, max(0, int(($x - $x_min) / $pitch)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $y_min) / $pitch)))}]
    set best -1
    set best_key ""
    set best_distance 0
    for {set ring 0} {$ring <= $last_ring} {incr ring} {
      # a bucket in ring r lies at least (r - 1) pitches away
      if {$best >= 0 && $best_distance <= ($ring - 1) * $pitch} {
        break
      }
      for {set row_step -$ring} {$row_step <= $ring} {incr row_step} {
        set bucket_row [expr {$row + $row_step}]
        if {$bucket_row < 0 || $bucket_row >= $rows} {
          continue
        }
        if {abs($row_step) == $ring} {
          set column_steps {}
          for {set column_step -$ring} {$column_step <= $ring} {incr column_step} {
            lappend column_steps $column_step
          }
        } else {
          set column_steps [list -$ring $ring]
        }
        foreach column_step $column_steps {
          set key [expr {$column + $column_step}],$bucket_row
          if {![info exists bucket($key)]} {
            continue
          }
          foreach candidate $bucket($key) {
            lassign [lindex $units $candidate] unit_x unit_y
            set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
              set best $candidate
              set best_key $key
              set best_distance $distance
            }
          }
        }
      }
    }
    set remaining [lsearch -all -inline -not -exact $bucket($best_key) $best]
    if {[llength $remaining] > 0} {
      set bucket($best_key) $remaining
    } else {
      unset bucket($best_key)
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set x [lindex $unit 2]
    set y [lindex $unit 3]
  }
  return $ordered
}

# Scan ports: chain k enters on line_rx_data[k] and leaves on line_tx_data[k]
set test_mode_net [[[pad_cell test_mode] findITerm p2c] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [pad_cell "line_rx_data\[$chain\]"]
  set scan_in($chain) [[$pad findITerm p2c] getNet]
  set pad_location($chain) [$pad getLocation]

  set out_pad [pad_cell "line_tx_data\[$chain\]"]
  set source [driver_of [[$out_pad findITerm c2p] getNet]]
  if {$source eq "" || ![string match sg13g2_mux2* [[[$source getInst] getMaster] getName]]
      || [[[$source getInst] findITerm S] getNet] ne $test_mode_net} {
    utl::error FLW 68 "line_tx_data\[$chain\] is not driven by a test_mode mux"
  }
  set scan_out($chain) [[$source getInst] findITerm A1]
  set tie_net [$scan_out($chain) getNet]
  set tie [expr {$tie_net eq "NULL" ? "" : [driver_of $tie_net]}]
  if {$tie eq "" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
    utl::error FLW 69 "The scan output mux of line_tx_data\[$chain\] is not tied low; is the design stitched already?"
  }
}

# Sequential cells: scan flops are chained, clock gates and SRAMs are not
set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $master] && $master ni $gate_masters} {
    lappend unknown "[$inst getName] ($master)"
  }
}
if {[llength $unknown] > 0} {
  foreach item [lrange $unknown 0 19] {
    utl::warn FLW 62 "Sequential cell outside the scan plan: $item"
  }
  utl::error FLW 63 "[llength $unknown] sequential cells that the scan plan does not know"
}
if {[llength $flops] == 0} {
  utl::error FLW 64 "No scan flops in the design"
}

# Clock domain of every flop
set faults {}
foreach flop $flops {
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend faults "[$flop getName] has no clock"
    continue
  }
  lassign [clock_source $clock_net] port detail
  if {$port eq "" || ![dict exists $clock_domains $port]} {
    lappend faults "[$flop getName]: no clock domain, [expr {$port eq "" ? $detail : "clocked from port $port"}]"
  } elseif {$detail} {
    lappend faults "[$flop getName] has an inverted clock from $port"
  } else {
    set domain($flop) [dict get $clock_domains $port]
  }
  if {![$flop isPlaced]} {
    lappend faults "[$flop getName] is not placed"
  }
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    utl::warn FLW 65 $fault
  }
  utl::error FLW 66 "[llength $faults] flops cannot be chained"
}

# Synchronizers: each first stage travels with its own second stage, so that its Q
# keeps a single load and no chain ends on it
array set second_stage {}
array set paired {}
foreach flop $flops {
  if {![string match {*.stage1_q*} [$flop getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} {
      lappend loads $iterm
    }
  }
  set load_inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  if {$load_inst eq "" || [[[lindex $loads 0] getMTerm] getName] ne "D"
      || ![info exists domain($load_inst)] || $domain($load_inst) ne $domain($flop)} {
    utl::error FLW 67 "Synchronizer first stage [$flop getName] does not drive exactly one second stage"
  }
  set second_stage($flop) $load_inst
  set paired($load_inst) $flop
}
if {[array size second_stage] == 0} {
  utl::error FLW 74 "No synchronizer first stage (stage1_q) found"
}

# Chain units by domain
array set units {core {} utopia {} spi {}}
array set flop_count {core 0 utopia 0 spi 0}
foreach flop $flops {
  if {[info exists paired($flop)]} {
    continue
  }
  set members [list $flop]
  if {[info exists second_stage($flop)]} {
    lappend members $second_stage($flop)
  }
  lassign [[lindex $members 0] getLocation] x y
  lassign [[lindex $members end] getLocation] exit_x exit_y
  lappend units($domain($flop)) [list $x $y $exit_x $exit_y $members]
  incr flop_count($domain($flop)) [llength $members]
}

# Core flops in seven vertical stripes of equal flop count, west to east. The stripes
# go to chains 0 to 6 in the order of their scan input pads, west to east and then
# south to north.
set core_units [lsort -integer -index 0 $units(core)]
set core_total $flop_count(core)
set scan_pads {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend scan_pads [list $chain {*}$pad_location($chain)]
}
set chain_order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $scan_pads]] {lindex $item 0}]
array set stripe_units {0 {} 1 {} 2 {} 3 {} 4 {} 5 {} 6 {}}
set placed 0
foreach unit $core_units {
  set size [llength [lindex $unit 4]]
  lappend stripe_units([expr {min(6, (2 * $placed + $size) * 7 / (2 * $core_total))}]) $unit
  incr placed $size
}

set stripe 0
foreach chain $chain_order {
  lassign $pad_location($chain) pad_x pad_y
  set chain_units($chain) [order_units $stripe_units($stripe) $pad_x $pad_y]
  incr stripe
}

# Chain 7: UTOPIA flops, then the lockup latch, then SPI flops
if {[llength $units(utopia)] == 0 || [llength $units(spi)] == 0} {
  utl::error FLW 75 "Chain 7 needs both UTOPIA and SPI flops"
}
lassign $pad_location(7) pad_x pad_y
set chain_units(7) [order_units $units(utopia) $pad_x $pad_y]
set spi_units [order_units $units(spi) {*}[lrange [lindex $chain_units(7) end] 2 3]]

# The latch is transparent while the UTOPIA clock is low, so it holds the last UTOPIA
# flop's value through the high phase, when the first SPI flop may capture late.
set last_utopia [lindex [lindex $chain_units(7) end 4] end]
set first_spi [lindex [lindex $spi_units 0 4] 0]
foreach name {scan_lockup_latch scan_lockup_tie} {
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 70 "Instance $name exists already"
  }
}
lassign [$first_spi getLocation] latch_x latch_y
set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_latch]
set lockup_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
foreach cell [list $latch $lockup_tie] {
  $cell setLocation $latch_x $latch_y
  $cell setPlacementStatus PLACED
}
set reset_net [odb::dbNet_create $block scan_lockup_reset_n]
[$lockup_tie findITerm L_HI] connect $reset_net
[$latch findITerm RESET_B] connect $reset_net
[$latch findITerm GATE_N] connect [[$last_utopia findITerm CLK] getNet]
set latch_q [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $latch_q
lappend chain_units(7) [list $latch_x $latch_y $latch_x $latch_y [list $latch]] {*}$spi_units
global_connect

# Stitch: each element's scan input takes the previous element's Q
set total_wire 0
for {set chain 0} {$chain < 8} {incr chain} {
  set elements {}
  foreach unit $chain_units($chain) {
    lappend elements {*}[lindex $unit 4]
  }
  set previous $scan_in($chain)
  lassign [[lindex $elements 0] getLocation] previous_x previous_y
  set wire 0
  foreach element $elements {
    set input [expr {$element eq $latch ? "D" : "SCD"}]
    set iterm [$element findITerm $input]
    if {$element ne $latch} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [[$element findITerm Q] getNet]
    lassign [$element getLocation] x y
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
  }

  # last Q replaces the tie at the scan output mux
  set tie_net [$scan_out($chain) getNet]
  set tie_cell [[driver_of $tie_net] getInst]
  $scan_out($chain) disconnect
  $scan_out($chain) connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }

  set chain_elements($chain) $elements
  set total_wire [expr {$total_wire + $wire}]
  set domains {}
  foreach element $elements {
    set element_domain [expr {$element eq $latch ? "lockup latch" : $domain($element)}]
    if {$element_domain ni $domains} {
      lappend domains $element_domain
    }
  }
  utl::info FLW 71 [format "Chain %d: %d elements (%s), first %s, last %s, %.1f mm between elements" \
    $chain [llength $elements] [join $domains ", "] [[lindex $elements 0] getName] \
    [[lindex $elements end] getName] [expr {$wire / 1000.0 / $dbu}]]
}
utl::info FLW 72 [format "Stitched %d flops (%d synchronizer pairs kept together) and one lockup latch into 8 chains, %.1f mm between elements" \
  [llength $flops] [array size second_stage] [expr {$total_wire / 1000.0 / $dbu}]]

# Chain order for the shift simulation
if {[info exists ::env(REPORTS_DIR)]} {
  set chain_file [file join $::env(REPORTS_DIR) scan_chains.txt]
} else {
  set chain_file scan_chains.txt
}
set stream [open $chain_file w]
puts $stream "# chain position domain instance; position 0 is next to line_rx_data\[chain\]"
for {set chain 0} {$chain < 8} {incr chain} {
  set position 0
  foreach element $chain_elements($chain) {
    set element_domain [expr {$element eq $latch ? "lockup" : $domain($element)}]
    puts $stream "$chain $position $element_domain [$element getName]"
    incr position
  }
}
close $stream
utl::info FLW 73 "Chain order written to $chain_file"
