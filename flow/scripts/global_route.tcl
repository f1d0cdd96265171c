source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macros.tcl

read_db $cts_db
source [file dirname [info script]]/read_liberty.tcl
set ::clock_tree_built 1
read_sdc [file rootname $cts_db].sdc
source [file dirname [info script]]/layer_rc.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports_dir

# buffer chains
# Setup repair can string dozens of rebuffer cells along a side path, one after another, and then fail on that path.
# Each cell of such a chain drives only the next, so the chains are taken out and the path is repaired again below.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [llength [$output getITerms]] != 2} {
    continue
  }
  set neighbours 0
  foreach iterm [concat [$output getITerms] [$input getITerms]] {
    if {[$iterm getInst] ne $inst && [string match *rebuffer* [[$iterm getInst] getName]]} {
      incr neighbours
    }
  }
  if {$neighbours == 2} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer cells inside chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

# tie cells and diodes at the macros (flow/macro_diodes.tcl)
source [file dirname [info script]]/../macro_diodes.tcl
macro_ties_to_pins
macro_pin_diodes antenna

global_connect
detailed_placement

# The tree's non-default rules are taken off. With them the router disabled one clock net's rule after each 30 passes
# and began again, for hours.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
# Lower capacity on Metal2 and Metal3 leaves room for pin access and keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 $grt_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $grt_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-Metal5 $grt_adjustment(Metal4)

# The channel between u_ped_p0 and the keep-out carries every vertical wire of the phi side, so it keeps its full
# Metal2 and Metal3 capacity.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]
lassign [macro_box u_ped_p0/u_macro] - - table_east table_top
foreach blockage [[ord::get_db_block] getBlockages] {
  set keepout [$blockage getBBox]
}
# The region stays 20 um clear of the macro and 10 um clear of the keep-out, since the router's reduction underflows
# (GRT-0113) on a tile that has no capacity.
set slot [list [expr {$table_east + $macro_halo}] [expr {double([$core yMin]) / $dbu + 10}] \
  [expr {double([$keepout xMin]) / $dbu - 10}] [expr {$table_top + $macro_halo}]]
foreach layer {Metal2 Metal3} {
  set_global_routing_region_adjustment $slot -layer $layer -adjustment 0.1
}
proc route_globally {report} {
  # the router writes no report when nothing overflows, so an older one must not stand in
  file delete -force $report
  pin_access
  global_route -congestion_iterations 30 -verbose -allow_congestion -congestion_report_file $report
}
route_globally $reports_dir/5_1_grt_congestion.rpt
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {{Heat Maps/Routing Congestion} true} $reports_dir/5_1_grt_congestion.png

# repair with global-route parasitics
# Each repair is followed by a new global route of the whole block. An incremental route after the first repair
# renegotiated the remaining overflow for more than 45 minutes (endIncremental, mazeRouteMSMD) and did not end; a
# whole route takes about 5 minutes.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
route_globally $reports_dir/5_1_grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -allow_setup_violations

# Hold buffers come after the slew repair above, and on the last run they were the worst capacitance drivers at
# sign-off (518 fF at one of them), so slew and capacitance are repaired again on the finished netlist.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
route_globally $reports_dir/5_1_grt_congestion_repaired.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement

# reports
estimate_parasitics -global_routing
foreach corner $corner_names {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/5_1_grt_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/5_1_grt_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $global_route_db
file copy -force [file rootname $cts_db].sdc [file rootname $global_route_db].sdc
# The route guides are kept in the database, which the router reads; the guide file is a copy for inspection. Its
# write once stopped the stage with a Tcl error ('invalid command name') that a separate session did not repeat, so
# a failure there is reported and the database stands.
if {[catch {write_guides [file rootname $global_route_db].guide} message]} {
  puts "WARNING: guide file not written: $message"
}
