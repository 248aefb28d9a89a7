# Clock buffers over the kit's fanout limit of 8
#
# The tree builder gave the root buffer of some small gated trees 16 loads (run 6: the SPI
# root clock and seven playout cache clocks). Each such buffer is cloned, the clone taking
# the loads nearest to it, so that no buffer drives more than 8 and the branch keeps its
# depth. Where the net above has no room for another load, the loads go under a new level
# of buffers instead.

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most $limit loads, by a sweep around their centroid
proc split_loads {loads limit} {
  set sx 0; set sy 0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set cx [expr {double($sx) / [llength $loads]}]
  set cy [expr {double($sy) / [llength $loads]}]
  set keyed {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend keyed [list [expr {atan2($y - $cy, $x - $cx)}] $iterm]
  }
  set sorted [lsort -real -index 0 $keyed]
  set count [expr {int(ceil(double([llength $loads]) / $limit))}]
  set size [expr {int(ceil(double([llength $loads]) / $count))}]
  set groups {}
  for {set i 0} {$i < [llength $sorted]} {incr i $size} {
    set group {}
    foreach entry [lrange $sorted $i [expr {$i + $size - 1}]] {
      lappend group [lindex $entry 1]
    }
    lappend groups $group
  }
  return $groups
}

proc place_at_loads {inst loads} {
  set sx 0; set sy 0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  $inst setLocation [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
  $inst setPlacementStatus PLACED
}

proc repair_clock_fanout {limit} {
  set block [ord::get_db_block]
  set fixed 0
  set serial 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set upper [$input getNet]
    if {$net eq "NULL" || $upper eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [clock_net_loads $net]
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [split_loads $loads $limit]
    set room [expr {$limit - [llength [clock_net_loads $upper]]}]
    if {$room >= [llength $groups] - 1} {
      # clones beside the original, fed from the same net
      foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block $master clkfanout_$serial]
        set clone_net [odb::dbNet_create $block clkfanout_${serial}_net]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $upper
        [$clone findITerm X] connect $clone_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $clone_net
        }
        place_at_loads $clone $group
        incr serial
      }
    } else {
      # a new level under the original
      foreach group $groups {
        set leaf [odb::dbInst_create $block $master clkfanout_$serial]
        set leaf_net [odb::dbNet_create $block clkfanout_${serial}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        place_at_loads $leaf $group
        incr serial
      }
    }
    utl::info FLW 60 "[$inst getName]: [llength $loads] loads split into [llength $groups] groups"
    incr fixed
  }
  utl::info FLW 61 "$fixed clock buffers over a fanout of $limit repaired, $serial buffers added"
  return $fixed
}
