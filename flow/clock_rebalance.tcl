# ============================================================================
# clock_rebalance.tcl
# Tap balance and port-register arrivals on global-route parasitics
# ============================================================================

# The clock stage balances the top's taps on the placement estimate, which
# times the clock's wires as M5. Once routed, run 44's taps no longer
# agreed: at the slow corner the middle tap's registers arrived 43 ps
# before the hub tap's and the east spine tap's 46 ps after them, although
# the clock stage had balanced the taps within 23 ps. The large taps'
# trees had grown slower than their estimate (hub +41 ps, east +71 ps, east
# spine +88 ps against the clock stage's figures), the middle tap's nine
# delay buffers, which sit together, hardly at all. The registers on port
# paths then spread 76.5 ps about their mean against 44.4 ps
# (runs/place_top.rst, section 51).
#
# The global-route stage therefore balances the taps again on the global
# route's parasitics, and then reads the port registers' arrivals. It can
# also move the port registers that still arrive far from their mean (an
# early one behind a delay buffer of its own, a late one up to the net
# ahead of its leaf buffer), but that is not in use: on the clock stage's
# database and the placement estimate, two rounds left their spread at
# 46.0 ps against 44.6 ps, since legalization put the new buffers in the
# crowded hub up to 56 um from their registers. Each edit is placed and
# routed incrementally before the next reading.

source [file dirname [info script]]/top_clock.tcl

# A clock tree buffer or inverter, the tree builder's dummy loads included
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The registers below a clock net, through its tree's buffers and
# inverters and through clock gates, whose gated registers the clock stage
# had counted to their tap
proc tree_sinks {net} {
  set sinks {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc tap_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_(.+)$} [$inst getName] -> group]} {
      dict set groups $group [tree_sinks [[$inst findITerm Y] getNet]]
    }
  }
  if {[dict size $groups] == 0} {
    utl::error FLW 440 "No clock tap found to balance."
  }
  return $groups
}

# Numbering of new instances continues after the clock stage's
proc next_clock_index {prefix} {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index] && $index > $last} {
      set last $index
    }
  }
  return $last
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# New delay buffers go behind a tap, between it and what it drove, and take
# the tap's master, so that the tap's load keeps its driver's strength.
# The nets of the trunk stay as they were routed. In a trial that put the
# buffers ahead of the taps' chains, beside the trunk buffers, the global
# route took the changed trunk nets up again, and the east side's taps
# then read 70 ps earlier with no buffer added to them: the first global
# route had taken the trunk nets round the crowded spine (run 44's routed
# root net is 287 um long between pins 175 um apart, 128 um of it on M7).
# A tap's output net is local: the tree's first buffer or the two slice
# clock pins of its column.
proc delay_behind_tap {tap count master} {
  set output [$tap findITerm Y]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$tap getLocation] x y
  foreach iterm $loads {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
  }
  for {set i 0} {$i < $count} {incr i} {
    incr ::clock_delay_count
    set net [clock_buffer clock_delay_$::clock_delay_count $master \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}

# Each round reads every tap's latency on the global route's parasitics at
# the slow corner and puts delay buffers behind the taps that are early
# against the tap that was latest in the first reading, one for each step
# (rounded down in the first round, from three quarters of a step in
# later ones); the change is then placed and routed. A tap's step starts at
# step_ps and is then what its last buffers gave, so that a round does not
# overshoot, and the target does not chase an overshoot upwards. The clock
# stage's buffers stay: removing one merges two nets under the incremental
# route, which stopped a trial with GRT-0013 (runs/place_top.rst,
# section 48).
proc rebalance_taps {rounds step_ps} {
  set block [ord::get_db_block]
  set delay_master [clock_master $::env(CTS_ROOT_BUFFER)]
  set insertion [slice_insertion_delay]
  set groups [tap_groups]
  set ::clock_delay_count [next_clock_index clock_delay]
  set first $::clock_delay_count
  set steps [dict create]
  set added [dict create]
  set previous [dict create]
  set reference ""
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    worst_slack -max
    set latencies [dict create]
    dict for {group sinks} $groups {
      set latency [group_latency $sinks 200]
      if {[string match column_* $group]} {
        set latency [expr {$latency + $insertion}]
      }
      dict set latencies $group $latency
      if {[dict exists $added $group]} {
        set gained [expr {($latency - [dict get $previous $group]) / [dict get $added $group]}]
        dict set steps $group [expr {min(80.0, max(5.0, $gained))}]
      } elseif {![dict exists $steps $group]} {
        dict set steps $group $step_ps
      }
    }
    if {$reference eq ""} {
      set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
    }
    set target [dict get $latencies $reference]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - [tcl::mathfunc::min {*}[dict values $latencies]]}]
    set added [dict create]
    dict for {group latency} $latencies {
      set step [dict get $steps $group]
      # A tap that overshoots cannot be taken back, since only buffers are
      # added: the first round rounds down, and later ones add a buffer
      # only for three quarters of a step (in a trial on the placement
      # estimate, a buffer for 16.3 ps of gap gave 39.4 ps)
      set count [expr {int(($target - $latency) / $step + ($round == 0 ? 0.0 : 0.25))}]
      if {$round == $rounds} {
        set count 0
      }
      utl::info FLW 441 "Tap balance on the global route, round $round: tap $group at\
        [format %.1f $latency] ps against [format %.1f $target] ps (tap $reference),\
        step [format %.1f $step] ps, [expr {max(0, $count)}] delay buffers."
      if {$count > 0} {
        dict set added $group $count
      }
    }
    utl::info FLW 447 "Tap balance, round $round: taps [format %.1f $spread] ps apart."
    if {[dict size $added] == 0} {
      break
    }
    set previous $latencies
    global_route -start_incremental
    dict for {group count} $added {
      delay_behind_tap [$block findInst clock_tap_$group] $count $delay_master
    }
    hold_new_clock_buffers clock_delay $first
    detailed_placement
    global_route -end_incremental -verbose
    step_report "Tap balance, round $round"
  }
  utl::info FLW 442 "Delay buffers added behind the taps: [expr {$::clock_delay_count - $first}]."
}

proc hold_new_clock_buffers {prefix first} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index] && $index > $first} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fxu_slice)} [[$inst getMaster] getName]]
}

# Clock gates and the slices end a port path but are no port registers:
# sign-off leaves clock gates and macros out of the clock's sinks.
proc is_port_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Registers on port paths of the core clock: the first register behind
# each input and the last ahead of each output, through combinational
# logic. The clock ports, the APB ports, the scan enable and the reset are
# left out: the first two belong to the APB clock, the other two reach
# their registers through synchronizers or as constants of a mode.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match apb_* $name] || $name in {clk scan_en rst_n}
        || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
          if {[is_port_register $inst]} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL"} {
            continue
          }
          if {$forward && [$other isOutputSignal]} {
            lappend stack $other_net
          } elseif {!$forward && [$other isInputSignal] && [$other_net getSigType] eq "SIGNAL"} {
            lappend stack $other_net
          }
        }
      }
    }
  }
  return $found
}

# The port registers furthest from the mean, with their leaf's driver
proc report_port_register_outliers {arrivals mean count} {
  set rows {}
  dict for {name item} $arrivals {
    lassign $item arrival iterm
    lappend rows [list [expr {abs($arrival - $mean)}] [expr {$arrival - $mean}] $name $iterm]
  }
  foreach row [lrange [lsort -real -index 0 -decreasing $rows] 0 [expr {$count - 1}]] {
    lassign $row distance offset name iterm
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
    utl::info FLW 448 "Port register [format %+.1f $offset] ps: $name at\
      ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]]) um,\
      leaf [$net getName] from $driver_name with [llength [$net getITerms]] pins."
  }
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

# The core clock's rising arrival at a clock pin at the slow corner, midway
# between its early and late paths, in ps; empty where it has none
proc core_clock_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# Each round reads the port registers' arrivals, then puts the early ones
# of each leaf net behind delay buffers of their own and hangs each late
# one on the net ahead of its leaf buffer. Returns the spread after the
# last reading.
proc adjust_port_registers {rounds threshold_ps step_ps} {
  set block [ord::get_db_block]
  set delay_master [clock_master $::env(CTS_DELAY_BUFFER)]
  set registers [port_registers]
  set first [next_clock_index clock_port_delay]
  set index $first
  set moved 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    worst_slack -max
    set arrivals [dict create]
    dict for {name inst} $registers {
      set iterm [clock_iterm $inst]
      if {$iterm eq ""} {
        continue
      }
      set arrival [core_clock_arrival $iterm]
      if {$arrival ne ""} {
        dict set arrivals $name [list $arrival $iterm]
      }
    }
    if {[dict size $arrivals] == 0} {
      utl::error FLW 443 "No port register has an arrival of the core clock."
    }
    set values [lmap item [dict values $arrivals] {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$values] - $mean}] \
      [expr {$mean - [tcl::mathfunc::min {*}$values]}]]
    set early [dict create]
    set late {}
    dict for {name item} $arrivals {
      lassign $item arrival iterm
      if {$arrival < $mean - $threshold_ps} {
        dict lappend early [[$iterm getNet] getName] [list $arrival $iterm]
      } elseif {$arrival > $mean + $threshold_ps} {
        lappend late [list $arrival $iterm]
      }
    }
    set early_count [llength [concat {*}[dict values $early]]]
    utl::info FLW 444 "Port registers, round $round: [dict size $arrivals] with a mean of\
      [format %.1f $mean] ps, spread [format %.1f $spread] ps, $early_count early and\
      [llength $late] late by more than $threshold_ps ps."
    if {$round == $rounds || ($early_count == 0 && [llength $late] == 0)} {
      report_port_register_outliers $arrivals $mean 10
      break
    }
    global_route -start_incremental
    # Early registers: delay buffers between their leaf net and them, at
    # their centre, one per step of their mean gap
    dict for {net_name items} $early {
      set gap [expr {$mean - [tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
      set count [expr {max(1, int($gap / $step_ps + 0.5))}]
      set x 0.0
      set y 0.0
      foreach item $items {
        lassign [[[lindex $item 1] getInst] getLocation] inst_x inst_y
        set x [expr {$x + [ord::dbu_to_microns $inst_x] / [llength $items]}]
        set y [expr {$y + [ord::dbu_to_microns $inst_y] / [llength $items]}]
      }
      set net [$block findNet $net_name]
      for {set i 0} {$i < $count} {incr i} {
        incr index
        set net [clock_buffer clock_port_delay_$index $delay_master $x $y $net]
      }
      foreach item $items {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $net
      }
    }
    # Late registers: one level up, where the leaf's driver is a buffer of
    # the tree builder's and not a tap
    foreach item $late {
      set iterm [lindex $item 1]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(clkbuf_|clock_port_delay_)} [[$driver getInst] getName]]} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent eq "NULL"} {
        continue
      }
      $iterm disconnect
      $iterm connect $parent
      incr moved
    }
    hold_new_clock_buffers clock_port_delay $first
    detailed_placement
    global_route -end_incremental -verbose
    step_report "Port-register arrivals, round $round"
  }
  utl::info FLW 445 "Port registers: [expr {$index - $first}] delay buffers added, $moved clock pins moved up."
  return $spread
}
