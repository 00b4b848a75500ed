# ============================================================================
# eco.tcl
# Threshold-voltage swaps on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set reports $::env(REPORTS)
set out_dir [file dirname $::env(OUTPUT)]
file mkdir $reports

read_db $::env(INPUT)
read_platform_liberty {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_platform_rc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# From flow/extract.tcl in a session of its own, because extraction drops
# the router's patch wires from the database that this stage writes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The three flavours of a cell share footprint and pins, so a swap keeps
# every wire. Each round moves the cells on the setup paths within the
# margin one flavour faster (R to L, L to SL) while hold stays above its
# margin. No patch that needs new wires is made here, because an
# incremental detailed route on this database rerouted every net.
proc faster_master {master_name} {
  foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
    if {[string match "*$from" $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set db [ord::get_db]
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set candidates [dict create]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      dict set candidates [get_full_name $cell] $cell
    }
  }
  set round_swaps 0
  foreach cell [dict values $candidates] {
    set master_name [get_property $cell ref_name]
    set faster [faster_master $master_name]
    if {$faster eq "" || [string match "*DFF*" $master_name] || [string match "*ICG*" $master_name]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set hold_before [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
    replace_cell $cell $faster
    set hold_after [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      replace_cell $cell $master_name
      continue
    }
    incr round_swaps
  }
  puts "ECO round $round: [llength $paths] failing endpoints, $round_swaps swaps"
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "ECO swaps: $swapped"

# Hold is mended the same way in the other direction: cells on the paths
# that miss hold at the fast corner move one flavour slower (SL to L, L to
# R) while setup keeps its margin.
proc slower_master {master_name} {
  foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
    if {[string match "*$from" $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set hold_swapped 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 400 \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set candidates [dict create]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      dict set candidates [get_full_name $cell] $cell
    }
  }
  set round_swaps 0
  foreach cell [dict values $candidates] {
    set master_name [get_property $cell ref_name]
    set slower [slower_master $master_name]
    if {$slower eq "" || [string match "*DF*" $master_name] || [string match "*ICG*" $master_name]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    replace_cell $cell $slower
    set setup_after [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$setup_after < $setup_margin} {
      replace_cell $cell $master_name
      continue
    }
    incr round_swaps
  }
  puts "Hold ECO round $round: [llength $paths] failing endpoints, $round_swaps swaps"
  incr hold_swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "Hold ECO swaps: $hold_swapped"

# An input port's path to a scan pin can be a single port buffer, already
# of the slowest flavour, so the flip-flops at the ends of the paths that
# still miss hold move one flavour slower, whose hold time is shorter,
# while their own setup checks and the paths that they launch keep the
# setup margin (run 54: scan_in[0] to an SI pin, -0.9 ps at the fast
# corner, -0.03 ps with the flip-flop one flavour slower).
set flop_swapped 0
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 400 \
  -endpoint_path_count 1 -slack_max 0]
foreach path_end $paths {
  set cell [[get_property $path_end endpoint] instance]
  set master_name [get_property $cell ref_name]
  set slower [slower_master $master_name]
  if {$slower eq "" || ![string match "*DF*" $master_name]} {
    continue
  }
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  replace_cell $cell $slower
  set setup_after [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  if {$setup_after < $setup_margin} {
    replace_cell $cell $master_name
    continue
  }
  incr flop_swapped
}
puts "Hold ECO flip-flop swaps: $flop_swapped"

# Drivers of pins over the slew limit at the slow corner move one flavour
# faster while hold keeps its margin, because the stronger flavour drives
# the same wire (run 54: one OA211x2 over 45 um, 326.3 ps against 320).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

set slew_swapped 0
for {set round 0} {$round < 4} {incr round} {
  set violators [slew_violators]
  if {[llength $violators] == 0} {
    break
  }
  set drivers [dict create]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] [$driver instance]
    }
  }
  set round_swaps 0
  foreach cell [dict values $drivers] {
    set master_name [get_property $cell ref_name]
    set faster [faster_master $master_name]
    if {$faster eq "" || [string match "*DF*" $master_name] || [string match "*ICG*" $master_name]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set hold_before [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
    replace_cell $cell $faster
    set hold_after [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      replace_cell $cell $master_name
      continue
    }
    incr round_swaps
  }
  puts "Slew ECO round $round: [llength $violators] pins over, $round_swaps swaps"
  incr slew_swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "Slew ECO swaps: $slew_swapped"

# report_worst_slack keeps a stale figure after replace_cell, so the
# figures after the swaps come from path searches.
proc worst_slack {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] 0]
  format %.1f [get_property $path_end slack]
}
puts "After the ECO"
puts "worst slack max [worst_slack max]"
puts "worst slack min [worst_slack min]"

write_db $::env(OUTPUT)
