# ============================================================================
# flat_timing.tcl
# Flat OpenSTA timing of the top with every slice
# ============================================================================

# Every result goes to stdout as one "FLAT" line, and full path reports go
# to the report file. Any error ends the session with exit status 1.

proc flat {args} {
  puts "FLAT [join $args { }]"
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
}

# A driver whose net has no load has nothing to annotate: SPEF writers
# leave such nets out, and no path runs through them. A name that is
# neither a pin nor a port counts as loaded, so that it still fails.
proc driver_without_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 0
  }
  if {![llength $net]} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] == 0 && [llength $outputs] == 0}]
}

proc ui_time {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set status [catch {

  # --------------------------------------------------------------------------
  # Settings
  # --------------------------------------------------------------------------

  set corner        $::env(CORNER)
  set top_design    $::env(TOP_DESIGN)
  set slice_master  $::env(SLICE_MASTER)
  set top_netlist   $::env(TOP_NETLIST)
  set slice_netlist $::env(SLICE_NETLIST)
  set sdc_file      $::env(SDC)
  set top_spef      $::env(TOP_SPEF)
  set slice_spef    $::env(SLICE_SPEF)
  set path_count    $::env(PATH_COUNT)
  set report_file   $::env(REPORT)

  set corner_tags {slow SS fast FF typical TT}
  if {![dict exists $corner_tags $corner]} {
    error "unknown corner $corner"
  }
  set tag [dict get $corner_tags $corner]
  flat CORNER $corner $tag

  # --------------------------------------------------------------------------
  # Liberty, as the flow reads it
  # --------------------------------------------------------------------------

  # The kit's Liberty carries timing groups on output pins that OpenSTA warns
  # about once per cell and flavour.
  suppress_msg 1212

  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {R L SL} {
    lappend libraries \
      $library_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }

  # The SRAM has a typical view only, so the same file serves every corner
  lappend libraries $library_dir/fakeram_256x64.lib

  foreach library $libraries {
    require_file $library
    read_liberty $library
    flat READ liberty $library
  }

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------

  foreach netlist [list $slice_netlist $top_netlist] {
    require_file $netlist
    read_verilog $netlist
    flat READ netlist $netlist
  }
  link_design $top_design

  set slices [get_cells -hierarchical -filter "ref_name == $slice_master" *]
  set slice_names {}
  foreach slice $slices {
    lappend slice_names [get_full_name $slice]
  }
  flat SLICES [llength $slices] {*}$slice_names
  flat INSTANCES [llength [get_cells -hierarchical *]]

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------

  require_file $sdc_file
  read_sdc $sdc_file
  flat READ sdc $sdc_file

  # The top's constraints derate cells by 5%. The SRAMs inside the slices
  # take the slice's 10%, because their Liberty is typical only.
  set srams [get_lib_cells -quiet */fakeram_256x64]
  if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late  -cell_delay 1.10 $srams
    flat DERATE fakeram_256x64 0.90 1.10
  }

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  if {$top_spef eq "" && $slice_spef eq ""} {
    flat PARASITICS none
  } else {
    require_file $top_spef
    require_file $slice_spef
    read_spef $top_spef
    flat READ spef $top_spef path top
    foreach name $slice_names {
      read_spef -path $name $slice_spef
      flat READ spef $slice_spef path $name
    }
    report_parasitic_annotation -report_unannotated > $report_file.annotation
    set unannotated 0
    set partial 0
    set loadless 0
    set section ""
    set channel [open $report_file.annotation]
    foreach line [split [read $channel] \n] {
      if {[regexp {^Found (\d+) unannotated drivers\.} $line -> unannotated]} {
        set section unannotated
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> partial]} {
        set section partial
      } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        if {[driver_without_loads $name]} {
          incr loadless
        }
      }
    }
    close $channel
    flat ANNOTATION unannotated $unannotated partial $partial loadless $loadless
  }

  # --------------------------------------------------------------------------
  # Whole design
  # --------------------------------------------------------------------------

  foreach {check min_max} {setup max hold min} {
    set worst [ui_time [worst_slack -$min_max]]
    set total [ui_time [total_negative_slack -$min_max]]
    flat SLACK $check worst $worst tns $total
  }

  report_checks -path_delay max -format full_clock_expanded -digits 2 > $report_file
  report_checks -path_delay min -format full_clock_expanded -digits 2 >> $report_file

  # --------------------------------------------------------------------------
  # Paths through slice pins
  # --------------------------------------------------------------------------

  set slice_pins [get_pins -of_objects $slices]
  flat BOUNDARY pins [llength $slice_pins]

  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths -through $slice_pins -path_delay $min_max -sort_by_slack \
                -group_path_count $path_count -endpoint_path_count 1]
    set listed 0
    foreach end $ends {
      if {$listed >= $path_count} {
        break
      }
      incr listed
      set start_pin [get_full_name [get_property $end startpoint]]
      set end_pin   [get_full_name [get_property $end endpoint]]
      flat PATH $check [ui_time [get_property $end slack]] $start_pin $end_pin
    }
    flat PATHS $check $listed
    report_checks -through $slice_pins -path_delay $min_max -format full_clock_expanded -digits 2 >> $report_file
  }

  flat DONE
} message]

if {$status} {
  puts "FLAT ERROR [string map {\n { }} $message]"
  exit 1
}
exit 0
