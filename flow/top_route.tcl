# ============================================================================
# top_route.tcl
# FastRoute with the full M6 over the slices
# ============================================================================

# FastRoute halves a layer's capacity wherever a macro obstructs the layer
# below, if the layer's default via is wider than 0.8 of its track pitch.
# VIA67 is (54 nm on a 64 nm pitch), so M6 lost half of its tracks over
# every slice, whose abstract obstructs M5. With every other default via
# marked OR_DEFAULT, M6 has no default via and keeps its full capacity.
# The marks stand only while FastRoute runs, because antenna repair builds
# its wires from the same via table.
set full_m6_vias {VIA12 VIA23 VIA34 VIA45 VIA56 VIA78 VIA89 VIA9Pad}

proc mark_default_vias {marked} {
  set tech [ord::get_db_tech]
  foreach name $::full_m6_vias {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      utl::error FLW 501 "No via $name in the technology."
    }
    set property [odb::dbStringProperty_find $via OR_DEFAULT]
    if {$marked && $property eq "NULL"} {
      odb::dbStringProperty_create $via OR_DEFAULT ""
    } elseif {!$marked && $property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
  }
}

# Every whole route may end with overflow, which the overflow gate ahead of
# detailed routing reads from the last congestion table. Its overflow
# passes stop after TOP_ROUTE_ITERATIONS: the top's later passes took up
# to 4 minutes each.
rename global_route global_route_default
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    lappend args -allow_congestion -congestion_iterations $::env(TOP_ROUTE_ITERATIONS)
  }
  mark_default_vias 1
  set failed [catch {global_route_default {*}$args} message options]
  mark_default_vias 0
  return -options $options $message
}
