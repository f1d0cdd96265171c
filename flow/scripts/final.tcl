source [file dirname [info script]]/settings.tcl

read_db $route_db
source [file dirname [info script]]/read_liberty.tcl
set ::clock_tree_built 1
read_sdc [file rootname $route_db].sdc
source [file dirname [info script]]/layer_rc.tcl
file mkdir $reports_dir [file dirname $final_db]

# metal fill around the keep-out
# The rules are the kit's with TopMetal2 taken out, since that layer belongs to the chip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
}
# The area above the keep-out stays 1 um clear of the other two, since fill drawn up to a shared edge from both sides
# broke the kit's fill spacing (M1Fil.b to M5Fil.b, 87 places on the first routed block).
set gap [$block getDefUnits]
set fill_areas [list \
  [list [$die xMin] [$die yMin] [$keepout xMin] [$die yMax]] \
  [list [$keepout xMax] [$die yMin] [$die xMax] [$die yMax]] \
  [list [expr {[$keepout xMin] + $gap}] [$keepout yMax] [expr {[$keepout xMax] - $gap}] [$die yMax]]]
foreach area $fill_areas {
  density_fill -rules [setting FILL_RULES [file dirname $final_db]/fill.json] \
    -area [lmap value $area {expr {double($value) / [$block getDefUnits]}}]
}
# Fill takes no account of a port pin whose net has no wire, and the routed block had fill over the unread input
# htrans[0] (a short at sign-off). Fill within 1 um of any port pin on its layer is taken out; the pins lie on the
# die's edge, so only fill near the edge is compared.
proc clear_fill_at_pins {} {
  set block [ord::get_db_block]
  set reach [$block getDefUnits]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  set edge [expr {20 * $reach}]
  set removed 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$rect xMin] > [$die xMin] + $edge && [$rect xMax] < [$die xMax] - $edge \
      && [$rect yMin] > [$die yMin] + $edge && [$rect yMax] < [$die yMax] - $edge} {
      continue
    }
    set layer [[$fill getTechLayer] getName]
    foreach pin $pins {
      lassign $pin pin_layer x1 y1 x2 y2
      if {$pin_layer eq $layer && [$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "fill shapes taken out beside port pins: $removed"
}
clear_fill_at_pins
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $final_db
file copy -force [file rootname $route_db].sdc [file rootname $final_db].sdc

# netlist and DEF for the stream and the hand-off views
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters [file rootname $final_db].v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file rootname $final_db].def

# extraction and timing
# The SPEF beside the database is the nominal extraction, for the hand-off. The kit's rules are nominal only, and the
# specification's slow and fast corners take maximum and minimum RC, so the reports read the wires' capacitance scaled
# by 1.12 and 0.88 (flow/util/scale_spef.py).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [file rootname $final_db].spef
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
foreach corner $corner_names {
  exec python3 [file dirname [info script]]/../util/scale_spef.py [file rootname $final_db].spef \
    [file rootname $final_db]_$corner.spef $rc_scale($corner)
  read_spef -corner $corner [file rootname $final_db]_$corner.spef
}
foreach corner $corner_names {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/6_final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/6_final_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_clock_skew > $reports_dir/6_final_skew.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# picture, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 [setting FINAL_PICTURE runs/6_final.png]

# revision B preview
# The same block against the 8.5 ns core clock: the endpoints that the ECO rounds must mend.
set ::env(CORE_PERIOD) 8.5
read_sdc [file rootname $final_db].sdc
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports_dir/6_final_setup_8p5.rpt
puts [format "at 8.5 ns: setup wns %.3f ns, tns %.3f ns, %d endpoints miss" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
  [sta::endpoint_violation_count max]]
