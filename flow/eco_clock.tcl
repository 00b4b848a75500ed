# ============================================================================
# eco_clock.tcl
# Tap balance by threshold-voltage swaps on the top's routed database
# ============================================================================

# The clock stage balances the top's taps on the placement estimate, and
# the routed taps then drift apart: run 44's middle tap arrived 43 ps
# before the hub tap at the slow corner and the east spine tap 46 ps after
# it, with the taps balanced within 23 ps on the estimate
# (runs/place_top.rst, section 51). The global route's estimate of the
# clock does not hold either: in run 45 it moved taps that had not been
# changed by up to 69 ps from one incremental route to the next
# (runs/place_top.rst, section 52). This stage therefore balances the taps
# on the routed database and its extraction, where a wire no longer moves.
#
# The three flavours of a cell share footprint and pins, so a swap keeps
# every wire and the extraction stays valid (as for flow/eco.tcl). Each
# tap's own buffers (its delay chain, the tap and the tree below it, level
# by level from the top, so that all its registers move together) take a
# slower flavour where the tap is early and a faster one where it is late,
# against the middle of the earliest and latest tap at each corner, one
# step at a time, until the tap is within the tolerance at both corners; a
# step that does not bring the larger of its two errors nearer is taken
# back. The corners do not move alike: balanced at the slow corner alone,
# run 44's taps came within 14.5 ps there but its port registers spread
# to 52.4 ps before their mean at the fast corner. The trunk's buffers,
# which every tap shares, keep theirs.

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT)
read_platform_liberty {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_platform_rc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
source [file dirname [info script]]/clock_rebalance.tcl

# The tap's own buffers, in the order in which they are swapped: the delay
# chain from the trunk, the tap, then each level of the tree below it
proc tap_swap_steps {tap} {
  set steps {}
  set chain {}
  set head $tap
  while 1 {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    set head [$driver getInst]
    set chain [linsert $chain 0 $head]
  }
  foreach inst $chain {
    lappend steps [list $inst]
  }
  lappend steps [list $tap]
  set level [list [[$tap findITerm Y] getNet]]
  while {[llength $level] > 0} {
    set buffers {}
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    if {[llength $buffers] > 0} {
      lappend steps $buffers
    }
    set level $next
  }
  return $steps
}

proc flavour_of {master_name} {
  if {[regexp {_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# Swaps every instance of a step one flavour in the direction given; returns
# the number swapped
proc swap_step {step direction} {
  set order {R L SL}
  set swapped 0
  foreach inst $step {
    set master_name [[$inst getMaster] getName]
    set flavour [flavour_of $master_name]
    set index [lsearch -exact $order $flavour]
    if {$index < 0} {
      continue
    }
    set index [expr {$index + ($direction eq "slower" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $order]} {
      continue
    }
    set new_name [regsub {_75t_(R|L|SL)$} $master_name _75t_[lindex $order $index]]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $new_name
    $inst setDoNotTouch $held
    incr swapped
  }
  return $swapped
}

# The core clock's arrival at a clock pin, midway between its early and
# late paths as sign-off reads it, by corner in ps
proc corner_arrivals {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $arrivals clk] {sta::time_sta_ui $seconds}]
}

# The slices' own insertion delay at each corner, as the mean of the
# shortest and longest clock path that their view of that corner gives
proc view_insertion_delays {} {
  set delays [dict create]
  foreach corner {slow fast} {
    set file [open $::env(BLOCK_LIB_[string toupper $corner])]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 457 "No $type in the slice's $corner view."
      }
      lappend values $value
    }
    dict set delays $corner [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  return $delays
}

# A tap's mean latency at each corner over a sample of its sinks, with the
# slices' own insertion delay added for a column tap
proc tap_latency {group sinks insertion} {
  set totals [dict create slow 0.0 fast 0.0]
  set count 0
  set step [expr {max(1, [llength $sinks] / 200)}]
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    set arrivals [corner_arrivals [lindex $sinks $i]]
    if {![dict exists $arrivals slow] || ![dict exists $arrivals fast]} {
      continue
    }
    foreach corner {slow fast} {
      dict set totals $corner [expr {[dict get $totals $corner] + [dict get $arrivals $corner]}]
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 456 "No clock arrival found at tap $group."
  }
  set column [string match column_* $group]
  return [dict map {corner total} $totals {
    expr {$total / $count + ($column ? [dict get $insertion $corner] : 0.0)}
  }]
}

# How far a tap is from the targets: the larger error of the two corners,
# signed as that corner's error
proc tap_error {latency targets} {
  set worst 0.0
  foreach corner {slow fast} {
    set error [expr {[dict get $latency $corner] - [dict get $targets $corner]}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

proc tap_spread {latencies corner} {
  set values [lmap {group latency} $latencies {dict get $latency $corner}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set block [ord::get_db_block]
set groups [tap_groups]
set insertion [view_insertion_delays]
set tolerance $::env(TAP_TOLERANCE)

worst_slack -max
set latencies [dict create]
dict for {group sinks} $groups {
  dict set latencies $group [tap_latency $group $sinks $insertion]
}
set targets [dict create]
foreach corner {slow fast} {
  set values [lmap {group latency} $latencies {dict get $latency $corner}]
  dict set targets $corner [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
}
utl::info FLW 450 "Taps before the swaps: [format %.1f [tap_spread $latencies slow]] ps apart at\
  the slow corner and [format %.1f [tap_spread $latencies fast]] ps at the fast one."

# Each step is kept only if it brings the tap nearer its targets
set total 0
dict for {group latency} $latencies {
  set tap [$block findInst clock_tap_$group]
  set error [tap_error $latency $targets]
  set start $error
  set direction [expr {$error < 0 ? "slower" : "faster"}]
  set swapped 0
  foreach step [tap_swap_steps $tap] {
    if {abs($error) <= $tolerance} {
      break
    }
    set masters [lmap inst $step {[$inst getMaster] getName}]
    if {[swap_step $step $direction] == 0} {
      continue
    }
    worst_slack -max
    set new_latency [tap_latency $group [dict get $groups $group] $insertion]
    set new_error [tap_error $new_latency $targets]
    if {abs($new_error) >= abs($error)} {
      foreach inst $step master_name $masters {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] $master_name
        $inst setDoNotTouch $held
      }
      worst_slack -max
      continue
    }
    incr swapped [llength $step]
    set latency $new_latency
    set error $new_error
  }
  dict set latencies $group $latency
  incr total $swapped
  utl::info FLW 451 "Tap $group: [format %+.1f $start] ps to [format %+.1f $error] ps from its\
    targets, $swapped buffers made $direction."
}
utl::info FLW 452 "Taps after $total swaps: [format %.1f [tap_spread $latencies slow]] ps apart at\
  the slow corner and [format %.1f [tap_spread $latencies fast]] ps at the fast one."

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# With the taps balanced, the registers on port paths still spread within
# their tap's tree: on run 44's routed database the mode controller's
# registers at the hub's east edge arrived 51 ps before the port
# registers' mean. Each port register that arrives more than the window
# from the mean of all registers has the buffers on its clock path, from its leaf up towards
# its tap, swapped one at a time (slower where it is early, faster where
# it is late), while the buffer's tree holds at most SUBTREE_LIMIT
# registers, until it is inside the window at both corners. A swap is
# taken back unless it passes the test of proc improves.
proc subtree_size {inst} {
  return [llength [tree_sinks [[$inst findITerm Y] getNet]]]
}

proc path_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clock_* [$inst getName]]} {
      break
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

# The signed larger error of a register's two corners against the means
proc register_error {arrivals means} {
  set worst 0.0
  foreach corner {slow fast} {
    set error [expr {[dict get $arrivals $corner] - [dict get $means $corner]}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

# A swap is kept only if it brings the larger error nearer and takes
# neither corner further out than the window or than it was: the corners
# do not move alike, and on run 44's routed database a swap kept for the
# larger error alone took one register from inside the window at the slow
# corner to 54.3 ps after the mean
proc improves {before after means window} {
  if {abs([register_error $after $means]) >= abs([register_error $before $means])} {
    return 0
  }
  foreach corner {slow fast} {
    set old [expr {abs([dict get $before $corner] - [dict get $means $corner])}]
    set new [expr {abs([dict get $after $corner] - [dict get $means $corner])}]
    if {$new > max($window, $old)} {
      return 0
    }
  }
  return 1
}

# Sign-off reads the port registers against the mean arrival of all the
# clock's registers (run 44's whole run: core_reset_reg at 550.9 ps
# against a mean of 617.5 ps at SS), not against their own mean, which
# lay 9.9 ps later. The constraints' own proc gives that mean by corner.
proc register_means {} {
  lassign [::clock_arrival::measure clk] clock_name pins means
  if {[dict size $means] == 0} {
    utl::error FLW 458 "No mean arrival of the core clock."
  }
  return [dict map {corner seconds} $means {sta::time_sta_ui $seconds}]
}

proc balance_port_registers {registers window rounds subtree_limit} {
  set swapped [dict create]
  set sizes [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    worst_slack -max
    set arrivals [dict create]
    dict for {name inst} $registers {
      set iterm [clock_iterm $inst]
      if {$iterm eq ""} {
        continue
      }
      set corners [corner_arrivals $iterm]
      if {![dict exists $corners slow] || ![dict exists $corners fast]} {
        continue
      }
      dict set arrivals $name [list $corners $iterm]
    }
    set means [register_means]
    set outliers {}
    dict for {name item} $arrivals {
      lassign $item corners iterm
      set error [register_error $corners $means]
      if {abs($error) > $window} {
        lappend outliers [list [expr {abs($error)}] $iterm]
      }
    }
    utl::info FLW 453 "Port registers, swap round $round: means [format %.1f [dict get $means slow]]\
      and [format %.1f [dict get $means fast]] ps, [llength $outliers] outside $window ps at a corner."
    if {[llength $outliers] == 0} {
      break
    }
    foreach outlier [lsort -real -index 0 -decreasing $outliers] {
      set iterm [lindex $outlier 1]
      set old_arrivals [corner_arrivals $iterm]
      set error [register_error $old_arrivals $means]
      if {abs($error) <= $window} {
        continue
      }
      set direction [expr {$error < 0 ? "slower" : "faster"}]
      foreach inst [path_buffers $iterm] {
        set name [$inst getName]
        if {![dict exists $sizes $name]} {
          dict set sizes $name [subtree_size $inst]
        }
        if {[dict get $sizes $name] > $subtree_limit} {
          break
        }
        if {[dict exists $swapped $name]} {
          continue
        }
        set master_name [[$inst getMaster] getName]
        if {[swap_step [list $inst] $direction] == 0} {
          continue
        }
        worst_slack -max
        set new_arrivals [corner_arrivals $iterm]
        set new_error [register_error $new_arrivals $means]
        if {![improves $old_arrivals $new_arrivals $means $window]} {
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          replace_cell [get_cells $name] $master_name
          $inst setDoNotTouch $held
          worst_slack -max
          continue
        }
        dict set swapped $name $direction
        set error $new_error
        set old_arrivals $new_arrivals
        if {abs($error) <= $window} {
          break
        }
      }
    }
  }
  utl::info FLW 454 "Port registers: [dict size $swapped] clock buffers swapped."
}

# The spread of the port registers' arrivals about their mean at a corner
proc port_register_spread {registers corner} {
  worst_slack -max
  set values {}
  dict for {name inst} $registers {
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals clk $corner]} {
      lappend values [sta::time_sta_ui [dict get $arrivals clk $corner]]
    }
  }
  set mean [dict get [register_means] $corner]
  return [list $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}

proc report_port_register_spread {registers label} {
  foreach corner {slow fast} {
    lassign [port_register_spread $registers $corner] mean low high
    utl::info FLW 455 "Port registers $label, $corner corner: registers' mean [format %.1f $mean] ps,\
      [format %+.1f $low] to [format %+.1f $high] ps."
  }
}

set registers [port_registers]
report_port_register_spread $registers "before their swaps"
balance_port_registers $registers $::env(TOP_PORT_REGISTER_WINDOW) $::env(PORT_REGISTER_ROUNDS) \
  $::env(SUBTREE_LIMIT)
report_port_register_spread $registers "after their swaps"

# The port registers' arrivals, read only. The reading estimates the
# parasitics from the global route first; here the extraction stands, so
# that estimate is left out for the call.
rename estimate_parasitics estimate_parasitics_flow
proc estimate_parasitics {args} {}
adjust_port_registers 0 $::env(TOP_PORT_REGISTER_WINDOW) 25
rename estimate_parasitics ""
rename estimate_parasitics_flow estimate_parasitics

write_db $::env(OUTPUT)
