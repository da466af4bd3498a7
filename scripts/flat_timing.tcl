# ----------------------------------------------------------------------
# flat_timing.tcl         Flat timing of the top and four quadrants
# ----------------------------------------------------------------------

set started [clock seconds]

# Run settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode             [setting FLAT_MODE]
set corner           [setting FLAT_CORNER]
set clocks           [setting FLAT_CLOCKS propagated]
set top_netlist      [setting FLAT_TOP_NETLIST]
set top_spef         [setting FLAT_TOP_SPEF]
set top_sdc          [setting FLAT_TOP_SDC constraints/regfile_$mode.sdc]
set quadrant_netlist [setting FLAT_QUADRANT_NETLIST]
set quadrant_spef    [setting FLAT_QUADRANT_SPEF]
set reports          [setting FLAT_REPORTS build/flat/timing/$mode-$corner]
set annotation_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set library_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set quadrants {u_quadrant_0 u_quadrant_1 u_quadrant_2 u_quadrant_3}
set failures  {}
set summary   {}

file mkdir $reports

# Summary and verdict
proc fail {reason} {
  lappend ::failures $reason
}

proc note {format args} {
  set line [format $format {*}$args]
  lappend ::summary $line
  puts $line
}

proc finish {} {
  set elapsed [expr {[clock seconds] - $::started}]
  if {[llength $::failures]} {
    set verdict "FLAT TIMING FAIL $::mode $::corner: [join $::failures {, }] ($elapsed s)"
  } else {
    set verdict "FLAT TIMING PASS $::mode $::corner ($elapsed s)"
  }
  set channel [open $::reports/summary.rpt w]
  puts $channel [join $::summary \n]
  puts $channel $verdict
  close $channel
  puts $verdict
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc step {name} {
  puts [format "%-40s %5d s" $name [expr {[clock seconds] - $::started}]]
}

# ------------------------------------------------------------ inputs

# Corner, mode and clocks
switch $corner {
  slow    { set process SS }
  fast    { set process FF }
  default { fail "corner $corner is neither slow nor fast"; finish }
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
  finish
}
if {$clocks ni {ideal propagated}} {
  fail "clocks $clocks are neither ideal nor propagated"
  finish
}

note "Flat timing, mode $mode, corner $corner ($process Liberty, setup and hold), $clocks clocks"

# Design files and Liberty
set design [list \
  "top netlist"      $top_netlist \
  "top SPEF"         $top_spef \
  "quadrant netlist" $quadrant_netlist \
  "quadrant SPEF"    $quadrant_spef \
  "top SDC"          $top_sdc]
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries \
    $library_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
lappend libraries $library_dir/fakeregfile_128x64.lib

foreach {name file} $design {
  note "%-40s %s" [string totitle $name 0 0] $file
  if {$file eq "" || ![file readable $file]} {
    fail "no $name[expr {$file eq "" ? "" : " at $file"}]"
  }
}
foreach file $libraries {
  if {![file readable $file]} {
    fail "no Liberty file $file"
  }
}
if {[llength $failures]} {
  finish
}

# ------------------------------------------------------------ libraries

# The kit repeats the same note for thousands of output pins
suppress_msg 1212

define_corners $corner
foreach library $libraries {
  read_liberty $library
}
step "Liberty read"

# ------------------------------------------------------------ netlists

if {[catch {
  read_verilog $quadrant_netlist
  read_verilog $top_netlist
  link_design regfile
} message]} {
  fail "netlists do not link: $message"
  finish
}
step "Netlists linked"

# Physical cells (taps, fillers) have neither Liberty nor pins. Any other
# cell without a Liberty view is a black box, which breaks its paths.
set black_boxes {}
set viewed [dict create quadrant 1]
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {![dict exists $viewed $cell]} {
    dict set viewed $cell [expr {[get_lib_cells -quiet */$cell] ne ""}]
  }
  if {![dict get $viewed $cell] && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend black_boxes [get_full_name $instance]
  }
}
note "%-40s %8d" "Black boxes with pins" [llength $black_boxes]
foreach name [lrange $black_boxes 0 9] {
  note "  %s" $name
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] black boxes"
}

# Quadrant instances
foreach quadrant $quadrants {
  set instance [get_cells -quiet $quadrant]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    fail "$quadrant is not linked to a quadrant netlist"
  }
}
if {[llength $failures]} {
  finish
}

# ------------------------------------------------------------ connectivity
# Every quadrant pin must be connected at the top, and every top net with
# a load must reach a driver in the flat netlist. A port width that
# differs between the levels leaves pins open, and the linker only warns.
# A quadrant output that drives nothing is listed but allowed, as is an
# input that the quadrant does not use.
proc flat_ends {object} {
  set drivers 0
  set loads   0
  set iterator [$object connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical]} {
      continue
    }
    if {[$other is_driver]} {
      incr drivers
    }
    if {[$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return [list $drivers $loads]
}

# Top nets and quadrant pins
set broken {}
set unused {}
foreach net [get_nets *] {
  lassign [flat_ends $net] drivers loads
  if {$drivers == 0 && $loads > 0} {
    lappend broken "[get_full_name $net] (undriven net)"
  }
}
foreach quadrant $quadrants {
  foreach pin [get_pins $quadrant/*] {
    lassign [flat_ends $pin] drivers loads
    if {[$pin net] eq "NULL" || [$pin net] eq ""} {
      lappend broken "[get_full_name $pin] (open at the top)"
    } elseif {$drivers == 0} {
      lappend broken "[get_full_name $pin] (undriven pin)"
    } elseif {$loads == 0} {
      lappend unused [get_full_name $pin]
    }
  }
}
note "%-40s %8d" "Open or undriven nets and pins" [llength $broken]
foreach name [lrange $broken 0 9] {
  note "  %s" $name
}
if {[llength $broken]} {
  fail "[llength $broken] open or undriven nets and pins"
}
note "%-40s %8d" "Unused quadrant pins" [llength $unused]

set listing [open $reports/connectivity.rpt w]
puts $listing "Open or undriven\n  [join $broken "\n  "]\nUnused\n  [join $unused "\n  "]"
close $listing
step "Connectivity checked"

# ------------------------------------------------------------ parasitics
# The top's SPEF goes first. A quadrant's SPEF adds its port nets to the
# top nets they join, and a top SPEF read later would replace them.
if {[catch {
  read_spef $top_spef
  foreach quadrant $quadrants {
    read_spef -path $quadrant $quadrant_spef
  }
} message]} {
  fail "SPEF does not read: $message"
  finish
}
step "Parasitics read"

# ------------------------------------------------------------ constraints

# The functional SDC holds scan_enable low only where SIGNOFF_MODE is set
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $top_sdc} message]} {
  fail "SDC does not read: $message"
  finish
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

write_sdc -digits 4 $reports/constraints.sdc
step "Constraints read"

# Derates and uncertainty are read back as the timer holds them. One that
# is missing counts as 1.0 or 0, so the check fails.
set derate [dict create]
set uncertainty [dict create]
set sdc [open $reports/constraints.sdc r]
while {[gets $sdc line] >= 0} {
  if {[regexp {^set_timing_derate (-cell_delay |-net_delay )?-(early|late) (\S+)( \[get_lib_cells \{(\S+)\}\])?$} \
         $line -> type side value -> cell]} {
    set types [expr {$type eq "" ? {cell_delay net_delay} : [string range [string trim $type] 1 end]}]
    foreach type $types {
      dict set derate $cell,$type,$side $value
    }
  } elseif {[regexp {^set_clock_uncertainty (-(setup|hold) )?(\S+) (\S+)$} $line -> -> side value clock]} {
    foreach side [expr {$side eq "" ? {setup hold} : $side}] {
      dict set uncertainty $clock,$side $value
    }
  }
}
close $sdc

# Cells and nets at 5%, the macro's typical view at 10%
set macro fakeregfile_128x64/fakeregfile_128x64
foreach {cell type margin} [list "" cell_delay 0.05 "" net_delay 0.05 $macro cell_delay 0.10] {
  foreach side {early late} {
    set $side [expr {[dict exists $derate $cell,$type,$side] ? [dict get $derate $cell,$type,$side] : 1.0}]
  }
  set name [expr {$type eq "net_delay" ? "nets" : "cells"}]
  if {$cell ne ""} {
    set name [lindex [split $cell /] 0]
  }
  note "%-40s %8.3f %8.3f" "Derate $name" $early $late
  if {$early > 1.0 - $margin + 1e-6 || $late < 1.0 + $margin - 1e-6} {
    fail "$name derate under [expr {round(100 * $margin)}]%"
  }
}
foreach clock [all_clocks] {
  set clock [get_name $clock]
  foreach side {setup hold} {
    set value [expr {[dict exists $uncertainty $clock,$side] ? [dict get $uncertainty $clock,$side] : 0}]
    note "%-40s %8.1f ps" "Uncertainty $clock $side" $value
    if {$value <= 0} {
      fail "no $side uncertainty on $clock"
    }
  }
}

# ------------------------------------------------------------ timing
# Setup and hold are both checked at either corner. The core clock is
# specified at SS with hold at FF as well, so the assembly must also
# meet hold at SS and setup at FF.
set checks {setup max hold min}

foreach {check delay} $checks {
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  note "%-40s %8.1f ps" "Worst $check slack" $slack
  note "%-40s %8.1f ps" "Total negative $check slack" $total
  if {$slack < 0} {
    fail "$check slack [format %.1f $slack] ps"
  }
}
step "Timing updated"

# Worst and failing paths
foreach {check delay} $checks {
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${check}_paths.rpt
  report_checks -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $reports/${check}_failing.rpt
}

# ------------------------------------------------------------ constrained

# Flags of check_timing_cmd: no input delay, no output delay, multiple
# clocks, no clock, unconstrained endpoints, loops, generated clocks
set checked {
  unconstrained_endpoints {0 0 0 0 1 0 0}
  no_clock                {0 0 0 1 0 0 0}
  no_input_delay          {1 0 0 0 0 0 0}
  no_output_delay         {0 1 0 0 0 0 0}
  multiple_clock          {0 0 1 0 0 0 0}
  loops                   {0 0 0 0 0 1 0}
  generated_clocks        {0 0 0 0 0 0 1}
}
set listing [open $reports/check_setup.rpt w]
foreach {name flags} $checked {
  set count 0
  foreach error [sta::check_timing_cmd {*}$flags] {
    puts $listing [lindex $error 0]
    foreach object [lrange $error 1 end] {
      puts $listing "  $object"
      incr count
    }
  }
  note "%-40s %8d" "Check [string map {_ " "} $name]" $count
  if {$count} {
    fail "$count [string map {_ " "} $name]"
  }
}
close $listing
step "Constraints checked"

# ------------------------------------------------------------ annotation
# Tie cells, unloaded ports and drivers without a load (the clock tree's
# dummy loads) carry no delay, and neither does a clock net while clocks
# are ideal. Every other driver needs its parasitics, which counts a
# driver that lacks some of its loads. Load pins are listed under their
# driver with a deeper indent.
report_parasitic_annotation -report_unannotated > $reports/unannotated.rpt

# Clock source ports
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_full_name [get_property $clock sources]]
}

# Unannotated drivers
set excused   0
set counted   {}
set annotated [open $reports/unannotated.rpt r]
while {[gets $annotated line] >= 0} {
  if {![string match " *" $line] || [string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin  [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net   [get_nets -quiet $name]
    set inert [expr {$net eq "" || [lindex [flat_ends $net] 1] == 0}]
    set ideal [expr {$clocks eq "ideal" && $name in $sources}]
  } else {
    set net   [get_nets -quiet -of_objects $pin]
    set inert [expr {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] ||
                     $net in {"" NULL} || [lindex [flat_ends $net] 1] == 0}]
    set ideal [expr {$clocks eq "ideal" && [sta::is_clock $pin]}]
  }
  if {$inert || $ideal} {
    incr excused
  } else {
    lappend counted $name
  }
}
close $annotated
note "%-40s %8d (limit %d, %d excused)" "Unannotated drivers" [llength $counted] $annotation_limit $excused
foreach name [lrange $counted 0 9] {
  note "  %s" $name
}
if {[llength $counted] > $annotation_limit} {
  fail "[llength $counted] unannotated drivers"
}
step "Annotation checked"

# ------------------------------------------------------------ release loop

# The worst path as {slack startpoint endpoint}. Path ends do not outlive
# the next search, so only their names are kept.
proc worst_path {delay args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc quadrant_pins {patterns} {
  set pins {}
  foreach quadrant $::quadrants {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $quadrant/$pattern]]
    }
  }
  return $pins
}

# The ready flags leave quadrant registers and pass the top's AND and
# allocation into the release and dispatch registers, and the release
# register selects the output collector in every quadrant. A path from a
# ready flag straight into a quadrant input would close the loop within
# one cycle, which the pipeline does not have.
set ready    [quadrant_pins collector_ready*]
set release  [quadrant_pins release_*]
set dispatch [quadrant_pins {release_* dispatch_*}]

set legs [list \
  "ready to top"        [list -through $ready] \
  "release to quadrant" [list -through $release] \
  "ready to quadrant"   [list -through $ready -through $dispatch]]
foreach {check delay} $checks {
  foreach {name arguments} $legs {
    set path [worst_path $delay {*}$arguments]
    if {![llength $path]} {
      note "%-40s %8s" "Release loop $check, $name" none
      continue
    }
    lassign $path slack from to
    note "%-40s %8.1f ps  %s -> %s" "Release loop $check, $name" $slack $from $to
    if {$slack < 0} {
      fail "release loop $name $check [format %.1f $slack] ps"
    }
  }

  # Loop paths in full
  report_checks -path_delay $delay -through $ready -fields {slew cap fanout} -digits 1 \
    > $reports/release_loop_$check.rpt
  report_checks -path_delay $delay -through $release -fields {slew cap fanout} -digits 1 \
    >> $reports/release_loop_$check.rpt
}
step "Release loop reported"

# ------------------------------------------------------------ boundary groups

# Port groups of the quadrant
set groups {
  core_rst_n           in  {core_rst_n}
  dispatch             in  {dispatch_*}
  uniform              in  {uniform_valid uniform_collector* uniform_data*}
  release              in  {release_*}
  load                 in  {load_valid load_warp* load_dst*}
  load_lanes           in  {load_mask* load_data*}
  alu_wb               in  {alu_wb_*}
  debug_request        in  {debug_valid debug_write debug_warp* debug_register* debug_lane*
                            debug_wdata* debug_wstrb*}
  scan_in              in  {scan_enable scan_in*}
  collector_ready      out {collector_ready*}
  uniform_wb           out {uniform_wb_*}
  uniform_load         out {uniform_load_*}
  load_done            out {load_done}
  load_stall           out {load_stall}
  load_clear           out {load_clear_*}
  alu_clear            out {alu_clear_*}
  debug_done           out {debug_done debug_rdata*}
  debug_stall          out {debug_stall}
  counts               out {conflict_count* merge_count*}
  operand              out {operand_*}
  scan_out             out {scan_out*}
}

# Every quadrant pin but the clock belongs to exactly one group
set grouped [dict create]
foreach {name direction patterns} $groups {
  foreach pin [quadrant_pins $patterns] {
    dict lappend grouped [get_full_name $pin] $name
  }
}
foreach pin [quadrant_pins *] {
  set full [get_full_name $pin]
  if {[string match */core_clk $full]} {
    continue
  }
  if {![dict exists $grouped $full] || [llength [dict get $grouped $full]] != 1} {
    fail "$full is not in exactly one boundary group"
  }
}

# Worst path and failing endpoints of each group
note [format "%-18s %-4s %-5s %6s %10s %8s  %s" "Boundary group" "Dir" "Check" "Pins" "Slack (ps)" "Failing" "Worst path"]
foreach {check delay} $checks {
  foreach {name direction patterns} $groups {
    set pins [quadrant_pins $patterns]
    set path [worst_path $delay -through $pins]
    if {![llength $path]} {
      note [format "%-18s %-4s %-5s %6d %10s" $name $direction $check [llength $pins] "none"]
      continue
    }
    lassign $path slack from to
    set failing [llength [find_timing_paths -path_delay $delay -through $pins -slack_max 0 \
                            -group_path_count 100000 -endpoint_path_count 1]]
    note [format "%-18s %-4s %-5s %6d %10.1f %8d  %s -> %s" \
            $name $direction $check [llength $pins] $slack $failing $from $to]
    if {$slack < 0} {
      fail "boundary $name $check [format %.1f $slack] ps"
    }
  }
}
step "Boundary groups reported"

finish
