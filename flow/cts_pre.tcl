# SRAM clock pins leave the register tree
#
# The SRAMs need about 1.06 ns of input hold at the slow corner, so their clock pins are fed
# about 1 ns ahead of the register tree by a short tree of their own (flow/sram_clock.tcl,
# after clock_tree_synthesis). The tree builder must not see them as sinks.

set ::sram_clock_pins {}
set ::sram_clock_root ""

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 40 "[$inst getName]/$pin is not connected"
    }
    if {$::sram_clock_root eq ""} {
      set ::sram_clock_root [$net getName]
    } elseif {$::sram_clock_root ne [$net getName]} {
      utl::error FLW 41 "SRAM clock pins on two nets: $::sram_clock_root and [$net getName]"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}

utl::info FLW 42 "[llength $::sram_clock_pins] SRAM clock pins taken off $::sram_clock_root before the tree"

# scan_clk shares the core clock pad, and the tree builder stops on two clocks at one pin
# (CTS-0114). The tree is built for the functional clocks; flow/cts_post.tcl reads the
# whole SDC again afterwards.
delete_clock [get_clocks scan_clk]
