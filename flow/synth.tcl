# ============================================================================
# synth.tcl
# Yosys synthesis of one level for ASAP7
# ============================================================================

yosys -import

# ----------------------------------------------------------------------------
# Level and paths
# ----------------------------------------------------------------------------

set design    $::env(DESIGN)
set rtl_files $::env(RTL_FILES)
set out_dir   $::env(OUT_DIR)
set work_dir  $::env(WORK_DIR)
file mkdir $out_dir $work_dir

set black_boxes {}
if {[info exists ::env(BLACK_BOXES)]} {
  set black_boxes $::env(BLACK_BOXES)
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set clock_period_ps $::env(CLOCK_PERIOD_PS)
set vt_list         $::env(VT_LIST)

# The first flavour gives the flip-flops, ties and port buffers
set primary_vt  [lindex $vt_list 0]
set primary_tag [dict get {LVT L RVT R SLVT SL} $primary_vt]

# DFFHQx4 and the other flip-flops named here have no scan twin. Registers
# map to DFFHQNx1 to x3, which the floorplan swaps for SDFHx1 to x3.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set liberty {}
foreach vt $vt_list {
  lappend liberty \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_liberty $lib_dir/asap7sc7p5t_SEQ_${primary_vt}_SS_nldm_220123.lib

foreach lib $liberty {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/fakeram_256x64.lib

set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design

# Yosys-slang copies the genvars of a black box's body onto its instances
# as parameters. They are removed, because the hardened block takes none.
foreach module $black_boxes {
  set listing [tee -q -s result.string dump */t:$module]
  foreach line [split $listing \n] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name */t:$module
    }
  }
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set constraint_file $work_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $channel "set_load 3.898"
close $channel

# No adder map is used, so carry chains are mapped from plain gates rather
# than the slow full-adder cells. Three rounds of delay-driven restructuring
# (&syn2, &if -g, &synch2) come before the final mapping, sizing and buffering.
set restructure "&st;&syn2;&if -g -K 6;&synch2;&nf"
set abc_script "+&get -n;&st;&dch;&nf;$restructure;$restructure;$restructure;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"

proc map_to_cells {} {
  global design seq_liberty liberty_args dont_use_args clock_period_ps constraint_file abc_script primary_tag

  synth -top $design -noabc -run begin:check
  chformal -remove
  delete t:\$print

  # Flip-flops are named after the register bit that they hold, so that
  # equivalence and the scan and constraint scripts can find them by name.
  splitnets
  yosys rename -wire -suffix _reg t:*DFF*
  opt -purge

  dfflibmap -liberty $seq_liberty {*}$dont_use_args
  opt
  abc -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args -script $abc_script

  setundef -zero
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
  insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
}

design -save elaborated

# ----------------------------------------------------------------------------
# Cell counts by unit
# ----------------------------------------------------------------------------

# Each unit is mapped on its own so that its cells can be counted. The result
# is flattened and counted again, because flattening removes logic whose
# loads were all in another unit, and no register, clock gate or macro may go.
map_to_cells
tee -q -o $out_dir/stat_units.json stat -json
flatten
opt_clean -purge
tee -q -o $out_dir/stat_units_flat.json stat -json

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

# The netlist is mapped flat. On the slice this gave a quarter of the negative
# slack of the unit-by-unit mapping, with 4% fewer cells.
design -load elaborated
flatten
map_to_cells
tee -q -o $out_dir/stat_netlist.json stat -json
tee -o $out_dir/synth_check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
