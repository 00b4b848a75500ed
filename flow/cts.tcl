# ============================================================================
# cts.tcl
# Clock tree, port budgets after the tree, timing repair
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports

read_db $::env(INPUT)
read_platform_liberty {slow fast}
read_sdc $::env(SDC)
read_platform_rc
set_dont_use $dont_use_cells

# The platform takes clock wires at 51 ohm/um, while the tree runs on M5
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers that feed them. They join the register tree
# after it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  set clock_net [$pin getNet]
  $pin disconnect
  lappend sram_pins $pin
}
utl::info FLW 10 "[llength $sram_pins] SRAM clock pins held off the tree."

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate's enable is timed against the gate's own clock pin, which the tree
# puts earlier than the registers by the delay of the gate and of any tree
# below it. Each gate is therefore cloned until every copy drives at most
# CTS_GATE_SINKS registers directly, in groups cut by location, so that no
# gate needs a tree of its own and every gate sits at the leaves.
# A gate is a leaf driver, so its group is also cut until its bounding box
# spans at most the tree's cluster diameter (width plus height), and every
# copy stands at the centre of its group. Placement had left gates 20 to
# 41 um from their registers, and the worst leaf reached 67.8 ps of slew at
# the typical corner against 60 ps (runs/route.rst, section 3).
proc sink_groups {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [sink_groups [lrange $sorted $half end] $limit $span]]
}

proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set span [expr {[ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]}]
  set groups [sink_groups $sinks $::env(CTS_GATE_SINKS) $span]
  foreach sink [concat {*}[lrange $groups 1 end]] {
    $sink disconnect
  }
  place_at_centre $gate [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    incr clones
    set name clock_gate_clone_$clones
    set clone [odb::dbInst_create $block $gate_master $name]
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink connect $clone_net
    }
    place_at_centre $clone $group
  }
}
utl::info FLW 13 "[llength $gates] clock gates cloned into [expr {[llength $gates] + $clones}],\
  each driving at most $::env(CTS_GATE_SINKS) registers within $::env(CTS_CLUSTER_DIAMETER) um."
detailed_placement

# The tree is built over every register as if none were gated, so that the
# gated registers are clustered and balanced with the free ones. Each gate
# then takes the leaf that drives most of its registers, and the registers
# go back behind their gate. A gated register thus lags a free one by the
# delay of its gate alone.
set all_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend all_gates $inst
  }
}
set gated_sinks {}
foreach gate $all_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set clock_net [[$gate findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 15 "Clock gate [$gate getName] is behind another clock gate."
    }
  }
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated_sinks [list $iterm $gate]
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  [$gate findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    lappend clock_nets [[$port getNet] getName]
  }
}

step_start
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets \
  -dont_use_dummy_load
step_report "Clock tree"

# ----------------------------------------------------------------------------
# Clock gates onto the leaves
# ----------------------------------------------------------------------------

set leaf_votes [dict create]
foreach item $gated_sinks {
  lassign $item iterm gate
  dict lappend leaf_votes $gate [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [[$gate findITerm GCLK] getNet]
}
foreach gate $all_gates {
  set counts [dict create]
  foreach name [dict get $leaf_votes $gate] {
    dict incr counts $name
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  [$gate findITerm CLK] connect [$block findNet $best]
}
utl::info FLW 14 "[llength $all_gates] clock gates placed on the leaves of their registers."

# ----------------------------------------------------------------------------
# SRAM clock pins onto the nearest leaf
# ----------------------------------------------------------------------------

# A leaf is the output net of a tree buffer that drives flip-flop clock
# pins and that traces back to the clock port through tree and delay
# buffers alone, not through a clock gate. Each SRAM takes the leaf whose
# driver is nearest to its clock pin among the leaves that no other SRAM
# took. Two SRAMs on one BUFx8 leaf, 39 and 29 um away, gave its flip-flops
# 69.7 ps of clock slew at the typical corner, against 60 ps.
proc on_free_tree {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    if {[llength [$input getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

proc leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![on_free_tree $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach load [$net getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
          lappend leaves [list $net [$inst getLocation]]
          break
        }
      }
    }
  }
  return $leaves
}

set leaves [leaf_nets]
if {[llength $sram_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 11 "No leaf of the clock tree found for the SRAM clock pins."
}
if {[llength $sram_pins] > [llength $leaves]} {
  utl::error FLW 15 "[llength $sram_pins] SRAM clock pins for [llength $leaves] leaves of the clock tree."
}
set taken {}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    if {[$net getName] in $taken} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  lappend taken [$best_net getName]
  $pin connect $best_net
  utl::info FLW 12 "[[$pin getInst] getName]/clk on [$best_net getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver."
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $reports/5_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/5_cts_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
step_report "Repair after the tree"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
step_report "Detailed placement"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/5_cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
report_design_area

write_db $::env(OUTPUT)
