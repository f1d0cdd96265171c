source [file dirname [info script]]/settings.tcl

read_db $global_place_db
source [file dirname [info script]]/read_liberty.tcl
read_sdc [file rootname $global_place_db].sdc
source [file dirname [info script]]/layer_rc.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports_dir

# cells in the keep-out
# Global placement leaves some cells, mostly its own buffers, inside the monitor keep-out, and the legalizer moves
# each to the nearest free row, which can be on the far side from its nets: a front-end buffer ended 500 um east of
# its logic and cost a path 1.6 ns. Each such cell goes first to the mean location of the cells on its nets, or, when
# that lies in the keep-out as well, just outside the keep-out's nearest edge from there.
set block [ord::get_db_block]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the monitor keep-out as the one placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]
      || [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} {
    continue
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set other_box [[$other getInst] getBBox]
        set x [expr {$x + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
        set y [expr {$y + ([$other_box yMin] + [$other_box yMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  set width [$box getDX]
  set height [$box getDY]
  set margin [expr {[$block getDefUnits]}]
  if {$x > [$keepout xMin] && $x < [$keepout xMax] && $y > [$keepout yMin] && $y < [$keepout yMax]} {
    set exits [list [list [expr {$x - [$keepout xMin]}] [expr {[$keepout xMin] - $width - $margin}] $y] \
      [list [expr {[$keepout xMax] - $x}] [expr {[$keepout xMax] + $margin}] $y] \
      [list [expr {[$keepout yMax] - $y}] $x [expr {[$keepout yMax] + $margin}]]]
    lassign [lindex [lsort -real -index 0 $exits] 0] - x y
  } else {
    set x [expr {$x - $width / 2.0}]
    set y [expr {$y - $height / 2.0}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved
}
puts "cells moved out of the keep-out: $moved"
estimate_parasitics -placement

# repair at both corners
# Hold is left to the clock-tree stage, where the clock arrivals are real.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
check_placement
estimate_parasitics -placement

# reports
foreach corner $corner_names {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/3_place_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/3_place_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# supplies of the new buffers
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $place_db
file copy -force [file rootname $global_place_db].sdc [file rootname $place_db].sdc

# picture, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 [setting PLACE_PICTURE runs/3_place.png]

# congestion from a global route; the clock nets are left out until the tree is built
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 20 -verbose \
  -congestion_report_file $reports_dir/3_place_congestion.rpt
save_image -width 800 -display_option {{Heat Maps/Routing Congestion} true} $reports_dir/3_place_congestion.png
