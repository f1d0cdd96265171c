set script_dir [file dirname [info script]]
source $script_dir/../flow/scripts/settings.tcl
# The core (fixed_core_rows by fixed_core_sites) was sized at RTL freeze, when the synthesized cells without buffers
# took 1,254,772 um2 and the macros 1,125,425 um2, 52.08% of it; a later RTL change does not resize it. The frozen
# cell area is this check's own input and no stage reads it.
set freeze_cell_area 1254771.9
source $script_dir/../flow/scripts/macros.tcl

# targets of the specification
set spec_utilization 0.52
set spec_aspect_ratio 1.3
set spec_keepout_fraction 0.06
set spec_halo 20.0
set spec_orients {R0 MX}
set spec_frontend_channel 260.0
set spec_cluster_channel 150.0
set spec_loader_channel 90.0
set spec_keepout_channel 60.0
set spec_corridor 200.0
set limits_file [setting LIMITS_FILE signoff/vendace.limits.toml]
set database [setting CHECK_DB $place_db]

set checks 0
set failures 0

proc judge {passed message} {
  incr ::checks
  if {$passed} {
    puts "pass: $message"
  } else {
    incr ::failures
    puts "FAIL: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc limits_value {file section key} {
  set current ""
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set current $name
    } elseif {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      return $value
    }
  }
  error "no $key under \[$section\] in $file"
}

# cell area of the synthesized netlist, buffers excluded as in the floorplan
proc netlist_area {file top} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set keywords {module input output inout wire reg assign endmodule supply0 supply1 tri}
  set module ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+(\\?\S+?)\s*[(;]} $line -> name]} {
      set module [string trimleft $name "\\"]
      set children($module) {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*(\\?[A-Za-z_][\w$.\[\]]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type -]} {
      set type [string trimleft $type "\\"]
      if {[lsearch -exact $keywords $type] < 0} {
        lappend children($module) $type
      }
    }
  }
  if {![info exists children($top)]} {
    error "module $top not found in $file"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set pending [list $top]
  set cells 0.0
  set macros 0.0
  while {[llength $pending] > 0} {
    set pending [lassign $pending module]
    foreach type $children($module) {
      if {[info exists children($type)]} {
        lappend pending $type
        continue
      }
      set master [[ord::get_db] findMaster $type]
      if {$master eq "NULL"} {
        error "cell $type of the netlist is not in the libraries"
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } elseif {![string match sg13g2_buf_* $type]} {
        set cells [expr {$cells + $area}]
      }
    }
  }
  return [list $cells $macros]
}

# whether any segment, via or patch of a routed wire lies inside a box
proc wire_enters {wire x1 y1 x2 y2} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  set found 0
  while {!$found} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set half [expr {$layer eq "NULL" ? 0 : [$layer getWidth] / 2}]
      if {$last eq {}} {
        set last $point
      }
      lassign $last ax ay
      lassign $point bx by
      set lx [expr {min($ax, $bx) - $half}]
      set ux [expr {max($ax, $bx) + $half}]
      set ly [expr {min($ay, $by) - $half}]
      set uy [expr {max($ay, $by) + $half}]
      if {$lx < $x2 && $ux > $x1 && $ly < $y2 && $uy > $y1} {
        set found 1
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lassign $last ax ay
      if {$last ne {} && $ax > $x1 && $ax < $x2 && $ay > $y1 && $ay < $y2} {
        set found 1
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}

if {[catch {
  read_db $database
  source $script_dir/../flow/scripts/read_liberty.tcl
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  puts "checking $database"

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_lx [microns [$die xMin]]
  set die_ly [microns [$die yMin]]
  set die_ux [microns [$die xMax]]
  set die_uy [microns [$die yMax]]
  set die_area [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]
  set middle_y [expr {($die_ly + $die_uy) / 2}]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set core_area [expr {$core_width * $core_height}]

  # outline, sized at RTL freeze and fixed from then on
  lassign [netlist_area $netlist vendace] synth_cells synth_macros
  set start [expr {($freeze_cell_area + $synth_macros) / $core_area}]
  judge [expr {abs($start - $spec_utilization) <= 0.005}] \
    [format "outline at %.2f%% of the frozen RTL's synthesized cells and the macros of %s (target %.0f%%)" [expr {100 * $start}] $netlist [expr {100 * $spec_utilization}]]
  set site [[lindex [$block getRows] 0] getSite]
  set rows [expr {[$core dy] / [$site getHeight]}]
  set sites [expr {[$core dx] / [$site getWidth]}]
  judge [expr {$rows == $fixed_core_rows && $sites == $fixed_core_sites}] \
    "core of $rows rows by $sites sites (fixed at RTL freeze: $fixed_core_rows by $fixed_core_sites)"
  puts [format "note: the synthesized cells and macros of %s fill %.2f%% of the core" $netlist [expr {100 * ($synth_cells + $synth_macros) / $core_area}]]
  judge [expr {abs($core_width / $core_height - $spec_aspect_ratio) <= 0.01}] \
    [format "core %.2f x %.2f um, ratio %.3f (target %.1f)" $core_width $core_height [expr {$core_width / $core_height}] $spec_aspect_ratio]
  judge [expr {abs(($die_ux - $die_lx) / ($die_uy - $die_ly) - $spec_aspect_ratio) <= 0.01}] \
    [format "die %.2f x %.2f um, ratio %.3f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "note: placed utilization %.2f%% (cells and macros over the core)" [expr {100 * $placed_area / $core_area}]]

  # macros: the floorplan table's order, orientation and halos
  set west_order {u_ped_r0/u_macro R0 u_ped_r1/u_macro MX u_ped_p0/u_macro R0 u_ped_p1/u_macro MX}
  set east_order {u_clu_r0/u_macro R0 u_clu_r1/u_macro MX u_geom/u_macro R0 u_clu_p0/u_macro R0 u_clu_p1/u_macro MX}
  set grid [$tech getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macro_insts {}
  set faults(orient) {}
  set faults(fixed) {}
  set faults(grid) {}
  set faults(core) {}
  set faults(halo) {}
  set faults(table) {}
  foreach {order side} [list $west_order west $east_order east] {
    set previous ""
    foreach {path orient} $order {
      set inst [find_macro $path]
      lappend macro_insts $inst
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      set halo [$inst getHalo]
      if {[lsearch -exact $spec_orients [$inst getOrient]] < 0} {
        lappend faults(orient) "$path [$inst getOrient]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults(fixed) "$path [$inst getPlacementStatus]"
      }
      if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults(grid) $path
      }
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults(core) $path
      }
      if {$halo eq "NULL" || [microns [$halo xMin]] < $spec_halo || [microns [$halo yMin]] < $spec_halo ||
          [microns [$halo xMax]] < $spec_halo || [microns [$halo yMax]] < $spec_halo} {
        lappend faults(halo) $path
      }
      if {[$inst getOrient] ne $orient} {
        lappend faults(table) "$path not $orient"
      }
      if {$side eq "west" && [$box xMin] != [$core xMin]} {
        lappend faults(table) "$path off the west edge"
      }
      if {$side eq "east" && [$core xMax] - [$box xMax] >= 2 * $site_width} {
        lappend faults(table) "$path off the east edge"
      }
      if {$previous ne "" && [$box yMax] >= [[[find_macro $previous] getBBox] yMin]} {
        lappend faults(table) "$path not south of $previous"
      }
      set previous $path
    }
  }
  judge [expr {[llength $faults(orient)] == 0}] "macros R0 or MX only ($faults(orient))"
  judge [expr {[llength $faults(fixed)] == 0}] "macros fixed ($faults(fixed))"
  judge [expr {[llength $faults(grid)] == 0}] "macros on the manufacturing grid ($faults(grid))"
  judge [expr {[llength $faults(core)] == 0}] "macros inside the core ($faults(core))"
  judge [expr {[llength $faults(halo)] == 0}] "macro halos of $spec_halo um ($faults(halo))"
  judge [expr {[llength $faults(table)] == 0}] "macros in the floorplan table's columns, order and orientation ($faults(table))"
  set other_blocks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $macro_insts $inst] < 0} {
      incr other_blocks
    }
  }
  judge [expr {$other_blocks == 0}] "no macro beyond the nine ($other_blocks found)"

  proc gap {upper lower} {
    return [microns [expr {[[[find_macro $upper] getBBox] yMin] - [[[find_macro $lower] getBBox] yMax]}]]
  }
  foreach {upper lower minimum name} [list \
      u_ped_r0/u_macro u_ped_r1/u_macro $spec_frontend_channel "r front-end channel" \
      u_ped_p0/u_macro u_ped_p1/u_macro $spec_frontend_channel "phi front-end channel" \
      u_clu_r0/u_macro u_clu_r1/u_macro $spec_cluster_channel "r cluster channel" \
      u_clu_p0/u_macro u_clu_p1/u_macro $spec_cluster_channel "phi cluster channel" \
      u_geom/u_macro u_clu_p0/u_macro $spec_loader_channel "loader channel"] {
    set width [gap $upper $lower]
    judge [expr {$width >= $minimum}] [format "%s %.2f um (at least %.0f)" $name $width $minimum]
  }

  set halo_dbu [expr {int($spec_halo * $dbu)}]
  set near_cells 0
  set near_rows 0
  foreach macro $macro_insts {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo_dbu + 1}]
    set y1 [expr {[$box yMin] - $halo_dbu + 1}]
    set x2 [expr {[$box xMax] + $halo_dbu - 1}]
    set y2 [expr {[$box yMax] + $halo_dbu - 1}]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
        incr near_rows
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        incr near_cells
      }
    }
  }
  judge [expr {$near_rows == 0}] "no row inside a macro halo ($near_rows found)"
  judge [expr {$near_cells == 0}] "no cell inside a macro halo ($near_cells found)"

  # keep-out
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [microns [$box getDX]] * [microns [$box getDY]] > 0.02 * $die_area} {
      lappend keepout $box
    }
  }
  judge [expr {[llength $keepout] == 1}] "one hard placement blockage for the keep-out ([llength $keepout] found)"
  set keepout [lindex $keepout 0]
  set kx1 [$keepout xMin]
  set ky1 [$keepout yMin]
  set kx2 [$keepout xMax]
  set ky2 [$keepout yMax]
  set fraction [expr {[microns [$keepout getDX]] * [microns [$keepout getDY]] / $die_area}]
  judge [expr {abs($fraction - $spec_keepout_fraction) <= 0.005}] \
    [format "keep-out %.2f x %.2f um at (%.2f, %.2f), %.2f%% of the outline" [microns [$keepout getDX]] [microns [$keepout getDY]] \
      [microns $kx1] [microns $ky1] [expr {100 * $fraction}]]
  judge [expr {[microns $ky2] <= $middle_y}] "keep-out in the lower half"

  set west_column 0
  foreach {path -} $west_order {
    set west_column [expr {max($west_column, [[[find_macro $path] getBBox] xMax])}]
  }
  set channel [expr {[microns [expr {$kx1 - $west_column}]] - $spec_halo}]
  judge [expr {$channel >= $spec_keepout_channel}] \
    [format "routing channel of %.2f um beside the west column's halo (at least %.0f)" $channel $spec_keepout_channel]
  set corridor 1e9
  foreach {path -} $east_order {
    set box [[find_macro $path] getBBox]
    if {[$box yMin] < $ky2} {
      set corridor [expr {min($corridor, [microns [expr {[$box xMin] - $kx2}]] - $spec_halo)}]
    }
  }
  judge [expr {$corridor >= $spec_corridor}] [format "corridor of %.2f um to the east column's halo (at least %.0f)" $corridor $spec_corridor]

  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
        set covered 1
      }
    }
    judge $covered "routing blockage over the keep-out on [$layer getName]"
  }

  set inside_cells 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
      incr inside_cells
    }
  }
  judge [expr {$inside_cells == 0}] "no cell in the keep-out ($inside_cells found)"
  set inside_rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx1 $ky1 $kx2 $ky2]} {
      incr inside_rows
    }
  }
  judge [expr {$inside_rows == 0}] "no row in the keep-out ($inside_rows found)"
  set inside_grid 0
  set inside_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $kx1 $ky1 $kx2 $ky2]} {
          incr inside_grid
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_enters $wire $kx1 $ky1 $kx2 $ky2]} {
      incr inside_wires
    }
  }
  judge [expr {$inside_grid == 0}] "no grid shape in the keep-out ($inside_grid found)"
  judge [expr {$inside_wires == 0}] "no signal wire in the keep-out ($inside_wires nets)"

  # pins by edge
  set r_channel [list [[[find_macro u_ped_r1/u_macro] getBBox] yMax] [[[find_macro u_ped_r0/u_macro] getBBox] yMin]]
  set phi_channel [list [[[find_macro u_ped_p1/u_macro] getBBox] yMax] [[[find_macro u_ped_p0/u_macro] getBBox] yMin]]
  set east_middle [list [[[find_macro u_geom/u_macro] getBBox] yMax] [[[find_macro u_clu_r1/u_macro] getBBox] yMin]]
  set north_span [list $west_column [[[find_macro u_clu_r0/u_macro] getBBox] xMin]]
  set bus_patterns {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
  set lowest_point 1e12
  set highest_bus -1e12
  set misplaced {}
  set unplaced 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      incr unplaced
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set ydbu [expr {([$box yMin] + [$box yMax]) / 2}]
    set xdbu [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set side west
      set ok [expr {$layer eq $pin_layer_horizontal}]
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
      set ok [expr {$layer eq $pin_layer_horizontal}]
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
      set ok [expr {$layer eq $pin_layer_vertical}]
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
      set ok [expr {$layer eq $pin_layer_vertical}]
    } else {
      set side none
      set ok 0
    }
    set bus 0
    foreach pattern $bus_patterns {
      if {[string match $pattern $name]} {
        set bus 1
      }
    }
    if {[string match r_raw_* $name]} {
      set ok [expr {$ok && $side eq "west" && $y > $middle_y && $ydbu > [lindex $r_channel 0] && $ydbu < [lindex $r_channel 1]}]
    } elseif {[string match phi_raw_* $name]} {
      set ok [expr {$ok && $side eq "west" && $y < $middle_y && $ydbu > [lindex $phi_channel 0] && $ydbu < [lindex $phi_channel 1]}]
    } elseif {$name in {core_clk core_rst_n}} {
      set ok [expr {$ok && $side eq "west" && abs($y - $middle_y) <= 0.05 * ($die_uy - $die_ly)}]
    } elseif {[string match sp_* $name]} {
      set ok [expr {$ok && $side eq "east" && $ydbu > [lindex $east_middle 0] && $ydbu < [lindex $east_middle 1]}]
      set lowest_point [expr {min($lowest_point, $y)}]
    } elseif {$bus} {
      set ok [expr {$ok && $side eq "east" && $ydbu > [lindex $east_middle 0] && $ydbu < [lindex $east_middle 1]}]
      set highest_bus [expr {max($highest_bus, $y)}]
    } elseif {[string match scan_* $name]} {
      set ok [expr {$ok && $side eq "north" && $xdbu > [lindex $north_span 0] && $xdbu < [lindex $north_span 1]}]
    } else {
      set ok 0
    }
    if {!$ok} {
      lappend misplaced "$name ($side, $layer)"
    }
  }
  judge [expr {$unplaced == 0}] "every signal pin placed ($unplaced of $pin_count not)"
  judge [expr {[llength $misplaced] == 0}] "pins on their edges and layers ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
  judge [expr {$lowest_point > $highest_bus}] [format "space-point pins above the AHB pins (lowest %.2f um, highest %.2f um)" $lowest_point $highest_bus]

  # scan flops
  set flops 0
  set plain {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    incr flops
    if {[[get_lib_cells -of_objects $cell] test_cell] eq "NULL"} {
      lappend plain [get_full_name $cell]
    }
  }
  judge [expr {$flops > 0 && [llength $plain] == 0}] "every flop a scan flop ([llength $plain] of $flops not: [lrange $plain 0 2])"

  # routing layers
  set top_layer [limits_value $limits_file routing top_layer]
  set top_supply_layer [limits_value $limits_file routing top_supply_layer]
  set max_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  judge [expr {[lindex [split $signal_layers -] 1] eq $top_layer}] "flow's signal layers $signal_layers end on $top_layer"
  judge [expr {[$block getMaxRoutingLayer] == $max_level}] "database's top routing layer is level [$block getMaxRoutingLayer] ($top_layer is $max_level)"
  judge [expr {$supply_pin_layer eq $top_supply_layer}] "flow's supply pins on $supply_pin_layer ($top_supply_layer)"
  set high_supply 0
  set high_signal 0
  set supply_pins_ok 1
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $supply_level} {
          incr high_supply
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::new_dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
          if {[[$decoder getLayer] getRoutingLevel] > $max_level} {
            incr high_signal
          }
        }
      }
      odb::delete_dbWireDecoder $decoder
    }
    if {[$net getSigType] in {POWER GROUND}} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_supply_layer} {
              set supply_pins_ok 0
            }
          }
        }
      }
    }
  }
  judge [expr {$high_supply == 0}] "no grid shape above $top_supply_layer ($high_supply found)"
  judge [expr {$high_signal == 0}] "no signal wire above $top_layer ($high_signal paths)"
  judge $supply_pins_ok "supply pins only on $top_supply_layer"
} message]} {
  puts "FAIL: the check could not run: $message"
  puts "check_floorplan: FAIL"
  exit 1
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures of $checks checks)"
  exit 1
}
puts "check_floorplan: PASS ($checks checks)"
exit 0
