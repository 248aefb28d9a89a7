# Chains of repair buffers in series
#
# repair_timing can string dozens of rebuffer cells, each driving the next alone, on a side
# path and then fail on it. Run 10's tree step left about 50 on an NCO adder's bit 1
# (g_line[4]), 6.3 ns at the slow corner, and both ECO rounds kept them.

proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set previous [[$driver getInst] getName]
    if {[string match rebuffer* $previous]} {
      dict set next $previous $name
      dict set has_previous $name 1
    }
  }

  set members {}
  dict for {head follower} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    set current $head
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      utl::info FLW 95 "rebuffer chain of [llength $chain] from $head"
      lappend members {*}$chain
    }
  }
  return $members
}

# remove_buffers with no argument strips every buffer, the clock tree too. It stops with
# GRT-0703 inside an incremental global route, so it runs before one, and the loads that each
# chain drove are given back as {instance pin} for mark_chain_loads.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set members [rebuffer_chains $min_length]
  set loads {}
  set member_set [dict create]
  foreach name $members {
    dict set member_set $name 1
  }
  foreach name $members {
    foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ![dict exists $member_set $load]} {
        lappend loads [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  utl::info FLW 96 "[llength $members] buffers in rebuffer chains of $min_length or more removed"
  if {[llength $members] > 0} {
    remove_buffers {*}$members
  }
  return $loads
}

# Inside the incremental global route, so that the nets that the chains left get new guides
proc mark_chain_loads {loads} {
  set block [ord::get_db_block]
  foreach load $loads {
    lassign $load inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}
