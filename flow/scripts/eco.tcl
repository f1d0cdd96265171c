source [file dirname [info script]]/settings.tcl

# timing ECO on the routed block
# Global-route parasitics read the long nets lighter than the routed wires do: the first routed block went from
# -0.655 ns of setup at global route to -1.029 ns once extracted, behind placement buffers that drive 0.27 pF. This
# stage extracts the routed wires, repairs slew, capacitance, setup and hold against them, and routes the changed nets
# again. Cells that repair leaves alone stay where they are.
set eco_db [setting ECO_DB $results_dir/5_2_eco.odb]
read_db $route_db
source [file dirname [info script]]/read_liberty.tcl
set ::clock_tree_built 1
read_sdc [file rootname $route_db].sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports_dir
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# The extraction reaches timing through SPEF files. The kit's extraction rules are nominal only, and the
# specification's slow and fast corners take maximum and minimum RC, so each corner reads the wires' capacitance
# scaled by 1.12 and 0.88 (flow/util/scale_spef.py).
set ::util_dir [file normalize [file dirname [info script]]/../util]
define_process_corner -ext_model_index 0 X
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
proc extract {stem} {
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $stem.spef
  foreach corner $::corner_names {
    exec python3 $::util_dir/scale_spef.py $stem.spef ${stem}_$corner.spef $::rc_scale($corner)
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
extract [file rootname $eco_db]_before
report_slack "routed, extracted"

# what each instance was before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 0.1] -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -allow_setup_violations

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "instances new or resized by the ECO: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# every net that touches a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same 0
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
  }
  if {$same} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
# The router cannot read back its own wires at the macro pins: run again on a routed block, it stops with DRT-1010 (a
# non-orthogonal wire) on every net that ends on an SRAM pin. Those nets' wires are taken off before each new run.
proc clear_macro_nets {} {
  set cleared 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "wires taken off nets at the macro pins: $cleared"
}
clear_macro_nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# fill and detailed route, then the antenna rounds of the routing stage
filler_placement $fill_cells
global_connect
check_placement
set route_args [list -output_drc $reports_dir/5_2_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 5} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas
  filler_placement $fill_cells
  global_connect
  check_placement
  clear_macro_nets
  detailed_route {*}$route_args
}
check_antennas -report_file $reports_dir/5_2_eco_antennas.rpt

extract [file rootname $eco_db]_after
report_slack "after the ECO, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $eco_db
file copy -force [file rootname $route_db].sdc [file rootname $eco_db].sdc
