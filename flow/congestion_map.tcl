# ============================================================================
# congestion_map.tcl
# Global-route overflow by layer in tiles, as text maps
# ============================================================================

# write_congestion_map FILE LAYERS TILE_UM
# After global_route, sums each layer's overflow (usage over capacity) in
# square tiles of TILE_UM and writes one map a layer, north row first, with
# one character a tile: blank for none, then . : - = + * # % @ for every
# 50 tracks of overflow, @ at 400 and above. The totals a layer follow.
proc write_congestion_map {file layers tile_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] == 0 || [llength $ys] == 0} {
    utl::error FLW 301 "No global-route grid to map."
  }
  set tile [ord::microns_to_dbu $tile_um]
  set die [$block getDieArea]
  set columns [expr {int(ceil(double([$die xMax]) / $tile))}]
  set rows [expr {int(ceil(double([$die yMax]) / $tile))}]
  set out [open $file w]
  puts $out "Global-route overflow in tiles of $tile_um um, north row first."
  puts $out "Blank: none; . : - = + * # % @: each step 50 tracks of overflow."
  foreach name $layers {
    set layer [$tech findLayer $name]
    array unset overflow
    set total 0
    set gcells 0
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set column [expr {[lindex $xs $i] / $tile}]
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
        if {$excess > 0} {
          set key $column,[expr {[lindex $ys $j] / $tile}]
          if {[info exists overflow($key)]} {
            set overflow($key) [expr {$overflow($key) + $excess}]
          } else {
            set overflow($key) $excess
          }
          set total [expr {$total + $excess}]
          incr gcells
        }
      }
    }
    puts $out ""
    puts $out "$name: overflow $total in $gcells gcells"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
      set line ""
      for {set column 0} {$column < $columns} {incr column} {
        set value 0
        if {[info exists overflow($column,$row)]} {
          set value $overflow($column,$row)
        }
        set step [expr {min(9, int(($value + 49) / 50))}]
        append line [string index " .:-=+*#%@" $step]
      }
      puts $out "|$line|"
    }
  }
  close $out
}
