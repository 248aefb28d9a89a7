# Pad ring: 88 pads, each side's core supply pair at mid-edge

# pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# The pad of a port is the pad cell on the port's net
proc pad_of_port {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL"} {
    utl::error FLW 1 "No port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 2 "Port $port_name reaches no pad"
}

# Supply pads are found by cell and side name
proc supply_pads {side} {
  set names {}
  foreach master {sg13g2_IOPadIOVdd sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVss} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match "*_$side" [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 3 "Expected one $master on the $side side, found [llength $found]"
    }
    lappend names {*}$found
  }
  return $names
}

proc line_ports {first last} {
  set ports {}
  for {set line $first} {$line <= $last} {incr line} {
    foreach name {line_rx_clk line_rx_data line_rx_sync line_tx_clk line_tx_data} {
      lappend ports "$name\[$line\]"
    }
  }
  return $ports
}

proc bus_ports {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# Pads are spread evenly along their row, in order, with the supply pads in the middle.
# The gaps take I/O filler, so no supply pad abuts another pad.
proc place_side {row side first_half second_half} {
  set pads {}
  foreach port $first_half {
    lappend pads [pad_of_port $port]
  }
  lappend pads {*}[supply_pads $side]
  foreach port $second_half {
    lappend pads [pad_of_port $port]
  }

  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set corner [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH)}]
  set row_length [expr {double([$die dx]) / $dbu - 2 * $corner}]
  set pitch [expr {$row_length / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set width [expr {double([[[[ord::get_db_block] findInst $pad] getMaster] getWidth]) / $dbu}]
    set start [expr {$corner + ($index + 0.5) * $pitch - $width / 2}]
    place_pad -row $row -location [expr {round($start)}] $pad
    incr index
  }
}

# south, west to east: lines 1 to 4
place_side IO_SOUTH south [line_ports 0 1] [line_ports 2 3]

# east, south to north: lines 5 to 8
place_side IO_EAST east [line_ports 4 5] [line_ports 6 7]

# west, south to north: SPI and UTOPIA cell-in
place_side IO_WEST west \
  {spi_sclk spi_cs_n spi_mosi spi_miso utopia_clk utp_in_soc utp_in_enb_n utp_in_clav} \
  [bus_ports utp_in_data 0 7]

# north, west to east: UTOPIA cell-out and chip control
place_side IO_NORTH north \
  [bus_ports utp_out_data 0 7] \
  {utp_out_soc utp_out_clav utp_out_enb_n core_clk rst_n test_mode scan_en irq_n}

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# A bond pad on every signal and supply pad. place_bondpad finds its pads by name
# pattern, which misses the escaped names of the generated bus pads, so the pads are
# handed over as database objects.
set bonded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend bonded $inst
  }
}
pad::place_bondpads [pad::find_master $::env(IO_BONDPAD_NAME)] $bonded R0 \
  [ord::microns_to_dbu 5.0] [ord::microns_to_dbu [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# The nets between ports and pads belong to the board. The ports have no physical
# pins, so the resizer would take them for long wires and buffer them outside the pads.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch 1
  }
}
