# ----------------------------------------------------------------------
# top_finish.tcl          Top fill, parasitics, netlist and GDS
# ----------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set views_dir    $::env(QUADRANT_VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set reports      $build_dir/reports
file mkdir $reports

source flow/scripts/libraries.tcl
read_liberty -corner slow $views_dir/quadrant_ss.lib
read_liberty -corner fast $views_dir/quadrant_ff.lib
read_db $::env(FINISH_SOURCE)
source flow/scripts/timing.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------ fill
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
}
filler_placement $fill_cells
check_placement -verbose

global_connect

# ------------------------------------------------------------ net names
source flow/scripts/rename_nets.tcl

# Extraction drops the router's patches, so the database and the DEF
# for the GDS are written before it.
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# ------------------------------------------------------------ netlist
# Taps, fill and decaps have no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# ------------------------------------------------------------ parasitics
# The kit has one set of extraction rules, so one SPEF serves both
# corners. It is read for each of them, or the fast corner keeps the
# estimate.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
file delete -force regfile.totCap

read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

puts [format "Extracted              setup slow %8.1f ps  tns %10.1f ps  |  hold fast %8.1f ps  tns %10.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 \
  -fields {slew cap fanout} > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

# ------------------------------------------------------------ GDS
# The quadrant's GDS is merged whole. Without it the stage stops here,
# after the database, netlist and parasitics are written.
set quadrant_gds [expr {[info exists ::env(QUADRANT_GDS)] ? $::env(QUADRANT_GDS) : "build/quadrant/final.gds"}]
if {![file exists $quadrant_gds]} {
  error "quadrant GDS $quadrant_gds is missing: the quadrant must be routed and streamed first"
}

# KLayout reads the DEF with the platform's layer map. The technology
# file names its LEFs relative to the DEF's folder, or the GDS loses its
# vias with a warning only, so a copy is written beside the DEF. The
# uniform macros have no GDS in the kit and stay empty.

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $::env(VT_FLAVOURS) {
  set tag [string map {SLVT SL LVT L RVT R} $flavour]
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
lappend lefs $platform_dir/lef/fakeregfile_128x64.lef $views_dir/quadrant.lef
lappend gds_files $quadrant_gds

proc relative {path base} {
  set from [file split [file normalize $base]]
  set to   [file split [file normalize $path]]
  while {[llength $from] && [llength $to] && [lindex $from 0] eq [lindex $to 0]} {
    set from [lrange $from 1 end]
    set to   [lrange $to 1 end]
  }
  return [file join {*}[lrepeat [llength $from] ..] {*}$to]
}

set input [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $input]
close $input
set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [relative $lef $build_dir]}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set output [open $build_dir/final.lyt w]
puts -nonewline $output $technology
close $output

set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
exec klayout -zz \
  -rd design_name=regfile \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

report_design_area
