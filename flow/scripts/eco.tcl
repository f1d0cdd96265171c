source [file dirname [info script]]/settings.tcl

set start_db [setting ECO_START_DB $final_db]
set eco_db [setting ECO_DB $results_dir/eco/6_final.odb]
set spef_dir [setting ECO_SPEF_DIR build/signoff/vendace/parasitics]
set edits_file [setting ECO_EDITS ""]
set repairs [setting ECO_REPAIR [expr {$edits_file eq "" ? "design setup hold" : ""}]]
set eco_setup_margin [setting ECO_SETUP_MARGIN 0.05]
set eco_hold_margin [setting ECO_HOLD_MARGIN $hold_margin]
file mkdir $reports_dir [file dirname $eco_db]

# start database
# The round reads the routed database directly and must not extract parasitics before the router runs. Extraction
# rewrites every net's wires in place as one ordered path with junctions, which the router then reads wrongly
# (877,938 violations on the unchanged block), so the slack of the start comes from sign-off's extraction instead.
read_db $start_db

# names with an escaped slash
# The tree builder escapes the slashes in its names (clknet_3_2__leaf_u_regs\/read_clk) and sign-off writes them
# plain, so such names are made plain while its extraction is in use and are escaped again before the database is
# written.
set escaped_names {}
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    lappend escaped_names $object [$object getName]
    $object rename $plain
  }
}
puts "names with an escaped slash: [expr {[llength $escaped_names] / 2}]"
source [file dirname [info script]]/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source [file dirname [info script]]/layer_rc.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# sign-off's extraction, one file a corner
# Its files name hierarchy with '|', so the divider is set from each file's header while it is read. Nets that repair
# changes have no parasitics until the result is extracted (EST-0027), since the tool refuses a placement estimate
# mixed with a read extraction (EST-0104).
proc read_corner_spef {corner file} {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line - divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef -corner $corner $file
  sta::set_path_divider /
}
foreach corner $corner_names {
  set files [glob -nocomplain $spef_dir/${corner}_*.spef]
  if {[llength $files] != 1} {
    error "expected one $corner extraction in $spef_dir, found [llength $files]"
  }
  read_corner_spef $corner [lindex $files 0]
}

# slack and limits
proc report_round {stage} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts [format "%s: slew violations %d, capacitance violations %d" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
report_round "start"

# frozen clock tree
# Every net that the tree carries and every buffer or inverter on it are marked not to be touched while the round
# runs. A clock gate is left unmarked, since its enable is a data pin that repair must be free to buffer; the only
# gate cells are on the dont-use list, so no gate can be resized, and a check below stops the round if one changes.
set block [ord::get_db_block]
set clock_nets [dict create]
set clock_drivers [dict create]
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach name [dict keys $clock_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$iterm getInst]
    dict set clock_drivers [$inst getName] 1
    set data_inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![dict exists $clock_nets [[$pin getNet] getName]]} {
        incr data_inputs
      }
    }
    if {$data_inputs == 0} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
puts "clock nets held: [dict size $clock_nets], cells driving them: [dict size $clock_drivers],\
  of them held: [llength $held_cells]"

# A register cannot be marked like the buffers, since repair then refuses to buffer any net that it loads (RSZ-3006).
# Registers are kept at their size by the dont-use list instead, so that their clock pins stay where they are.
# buf_1 is kept out as well: as a wire buffer of the slew repair it left SRAM data inputs over their slew limit.
set_dont_use {sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_buf_1}

# fill out of the way
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers

# the block as it stands
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set old_masters [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_places [$inst getName] [$inst getLocation]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# edits
set_global_routing_layer_adjustment Metal2 $grt_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $grt_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-Metal5 $grt_adjustment(Metal4)
global_route -start_incremental -allow_congestion
set clock_tree_held 1
if {$edits_file ne ""} {
  source $edits_file
}
if {"design" in $repairs} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -allow_setup_violations \
    -skip_buffer_removal
}

# diodes for the nets at macro pins that the round made (flow/macro_diodes.tcl)
source [file dirname [info script]]/../macro_diodes.tcl
macro_pin_diodes eco_antenna

# legalize the changed cells only
# Unchanged cells are locked while the legalizer runs, so that only new and resized cells move.
proc lock_unchanged {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::old_masters $name]
      && [dict get $::old_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement

# what the round changed
proc compare_instances {} {
  set ::added {}
  set ::resized {}
  set ::moved {}
  set ::removed {}
  set current [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set current $name 1
    if {![dict exists $::old_masters $name]} {
      lappend ::added [list $name $master]
      continue
    }
    if {[dict get $::old_masters $name] ne $master} {
      lappend ::resized [list $name [dict get $::old_masters $name] $master]
    }
    if {[dict get $::old_places $name] ne [$inst getLocation]} {
      lappend ::moved [list $name {*}[dict get $::old_places $name] {*}[$inst getLocation]]
    }
  }
  dict for {name master} $::old_masters {
    if {![dict exists $current $name]} {
      lappend ::removed [list $name $master]
    }
  }
  puts "instances added [llength $::added], resized [llength $::resized], moved [llength $::moved],\
    removed [llength $::removed]"
}
compare_instances
set touched_insts [dict create]
foreach entry [concat $added $resized $moved] {
  dict set touched_insts [lindex $entry 0] 1
}

# wires of the changed nets
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched_insts [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend changed_nets $net
  }
}
set changed_clock_nets [lmap net $changed_nets {
  if {![dict exists $clock_nets [$net getName]]} continue
  $net getName
}]
set changed_clock_cells [lmap entry [concat $resized $moved] {
  if {![dict exists $clock_drivers [lindex $entry 0]]} continue
  lindex $entry 0
}]
# A round's script may open the tree (clock_tree_held 0) for revision A alone, whose tree is not yet frozen.
if {[llength $changed_clock_nets] > 0 || [llength $changed_clock_cells] > 0} {
  if {$clock_tree_held} {
    error "the round changed the clock tree: nets [lrange $changed_clock_nets 0 9],\
      cells [lrange $changed_clock_cells 0 9]"
  }
  puts "clock nets changed by the round: [llength $changed_clock_nets], clock cells resized or moved:\
    [llength $changed_clock_cells]"
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $changed_nets]"

# route the changed nets
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $reports_dir/eco_route_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args

# antennas
# A second run of the router in one session stopped with DRT-1010 on nets that end on an SRAM pin or a port in the
# route stage, so their wires are taken off before it and routed again from their guides. Unchanged cells stay locked
# while the diodes are placed.
proc clear_pin_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] [$bterm getNet]
    }
  }
  dict for {name net} $nets {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  set locked [lock_unchanged]
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
  unlock $locked
  check_placement
  clear_pin_nets
  detailed_route {*}$route_args
}
check_antennas -report_file $reports_dir/eco_antennas.rpt
compare_instances
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# fill cells and metal fill
# The nets are chosen with the start's extraction, which the changed nets lack. A revision's last round leaves the
# metal fill to its fill passes (flow/fill_pass.tcl), which choose the nets on the routed result.
filler_placement $fill_cells

# decaps west of the keep-out
# The Activ of the density window at (400, 0) um is short of 25% with fill cells alone, and its rows lie west of the
# keep-out, so decaps take the filler gaps there, in the windows over the keep-out. East of the keep-out the window
# at (800, 0) stays under 25% with a decap in every gap, and the decaps took its Metal1 under 25%, so none go there.
source [file dirname [info script]]/../metal_fill.tcl
source [file dirname [info script]]/../decap_fill.tcl
set keepout [[lindex [$block getBlockages] 0] getBBox]
lassign [fill_keepout_windows [$block getDieArea] $keepout [$block getDefUnits]] window_x1 window_y1 - window_y2
place_decaps [list $window_x1 $window_y1 [$keepout xMin] $window_y2]
global_connect
check_placement
if {[setting ECO_FILL_PASSES 0] == 0} {
  fill_block [file dirname $eco_db]
}
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# database, netlist, DEF and the list of touched instances
# The database is written before the extraction below, which rewrites the wires in the form that the router misreads.
foreach {object name} $escaped_names {
  $object rename $name
}
write_db $eco_db
file copy -force $sdc_file [file rootname $eco_db].sdc
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters [file rootname $eco_db].v
set touched [open [file rootname $eco_db]_touched.txt w]
foreach entry $added {
  puts $touched "added [join $entry]"
}
foreach entry $resized {
  puts $touched "resized [join $entry]"
}
foreach entry $moved {
  puts $touched "moved [join $entry]"
}
foreach entry $removed {
  puts $touched "removed [join $entry]"
}
puts $touched "count added [llength $added] resized [llength $resized] moved [llength $moved]\
  removed [llength $removed]"
close $touched
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file rootname $eco_db].def

# extraction and timing of the result
# As in the final stage: the kit's nominal rules, the capacitance scaled by 1.12 and 0.88 for the slow and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [file rootname $eco_db].spef
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
foreach corner $corner_names {
  exec python3 [file dirname [info script]]/../util/scale_spef.py [file rootname $eco_db].spef \
    [file rootname $eco_db]_$corner.spef $rc_scale($corner)
  read_spef -corner $corner [file rootname $eco_db]_$corner.spef
}
foreach corner $corner_names {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/eco_hold_$corner.rpt
}
report_round "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_electrical.rpt
