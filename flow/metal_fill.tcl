# metal fill of a routed block, shared by the final stage and the ECO rounds
# The block must be loaded with its timing. The rules come from flow/util/fill_rules.py.

# the wires of a net, as {layer xMin yMin xMax yMax} in database units
proc net_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# nets that fill keeps a wider gap from, as a dictionary of net and gap in um
# Each tier is {slack gap}: a signal net whose driver has less setup slack than the tier's figure at the loaded
# period gets the tier's gap, and the first tier that a net falls under is taken, so the tiers go from the least slack
# up. The slack of a driver is that of the worst path through its net, so every net of every path within a tier's
# slack is chosen, whichever start point or endpoint the path has. Clock nets are left to the tree's own margins.
proc fill_critical_nets {tiers} {
  set block [ord::get_db_block]
  set chosen [dict create]
  set counts [dict create]
  set limit_top [tcl::mathfunc::max {*}[lmap tier $tiers {lindex $tier 0}]]
  # the driving cell pins and the input ports, each with its slack and a command that finds its net when needed
  set drivers {}
  foreach pin [get_pins -hierarchical -quiet -filter "direction == output" *] {
    lappend drivers [list $pin pin]
  }
  foreach port [all_inputs] {
    lappend drivers [list $port port]
  }
  if {[llength $drivers] == 0} {
    error "no driver pin to take the slack of"
  }
  set timed 0
  foreach driver $drivers {
    lassign $driver object kind
    set value [get_property $object slack_max]
    if {![string is double -strict $value]} {
      continue
    }
    incr timed
    if {$value >= $limit_top} {
      continue
    }
    if {$kind eq "pin"} {
      set sta_net [get_nets -quiet -of_objects $object]
      if {$sta_net eq ""} {
        continue
      }
      set net [sta::sta_to_db_net $sta_net]
    } else {
      set bterm [$block findBTerm [get_full_name $object]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL" || $net eq ""} {
      error "no net in the database for the driver [get_full_name $object]"
    }
    if {[$net getSigType] ne "SIGNAL" || [dict exists $chosen $net]} {
      continue
    }
    foreach tier $tiers {
      lassign $tier limit gap
      if {$value < $limit} {
        dict set chosen $net $gap
        dict incr counts $limit
        break
      }
    }
  }
  if {$timed == 0} {
    error "no driver pin has a setup slack, so the timing is not loaded"
  }
  foreach tier $tiers {
    lassign $tier limit gap
    puts [format "fill keeps %.2f um from %d nets whose setup slack is under %.2f ns" $gap       [expr {[dict exists $counts $limit] ? [dict get $counts $limit] : 0}] $limit]
  }
  return $chosen
}

proc fill_metal {rules critical_nets} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the monitor keep-out as the one placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]

  # wider gap at the critical nets
  # density_fill reads no obstruction, so their wires are covered, widened by the extra gap, by the special wires of
  # a scratch net while the fill is drawn.
  set scratch [odb::dbNet_create $block fill_keep_away]
  $scratch setSpecial
  set cover [odb::dbSWire_create $scratch ROUTED]
  set tech [ord::get_db_tech]
  set covered 0
  set side_reach [expr {round($::fill_critical_side_gap * $units)}]
  dict for {net critical_gap} $critical_nets {
    set reach [expr {round($critical_gap * $units)}]
    foreach box [net_wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      set level [$layer getRoutingLevel]
      if {$level < 1 || $level > 5} {
        continue
      }
      # the gap on the wire's own layer, and a narrower one on the layers above and below it, where only fill over
      # the wire and just beside it adds much capacitance
      # TopMetal1 is left out, so that its fill stays the same in every revision (the frozen check compares it).
      foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        if {$near < 1 || $near > 5} {
          continue
        }
        set extra [expr {$near == $level ? $reach : $side_reach}]
        set cover_layer [$tech findRoutingLayer $near]
        odb::dbSBox_create $cover $cover_layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] \
          [expr {$y2 + $extra}] NONE
        incr covered
      }
    }
  }
  puts "fill gap widened over $covered shapes of [dict size $critical_nets] nets"

  # three areas around the keep-out
  # The area above the keep-out stays 1 um clear of the other two, since fill drawn up to a shared edge from both
  # sides broke the kit's fill spacing (M1Fil.b to M5Fil.b, 87 places on the first routed block).
  set gap $units
  set areas [list \
    [list [$die xMin] [$die yMin] [$keepout xMin] [$die yMax]] \
    [list [$keepout xMax] [$die yMin] [$die xMax] [$die yMax]] \
    [list [expr {[$keepout xMin] + $gap}] [$keepout yMax] [expr {[$keepout xMax] - $gap}] [$die yMax]]]
  foreach area $areas {
    density_fill -rules $rules -area [lmap value $area {expr {double($value) / $units}}]
  }
  odb::dbNet_destroy $scratch

  # no fill at port pins
  # Fill takes no account of a port pin whose net has no wire, and the routed block had fill over the unread input
  # htrans[0] (a short at sign-off). Fill within 1 um of any port pin on its layer is taken out; the pins lie on the
  # die's edge, so only fill near the edge is compared.
  set reach $units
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

  # fill area by layer
  set filled [dict create]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    dict incr filled [[$fill getTechLayer] getName] [expr {[$rect dx] * [$rect dy]}]
  }
  set die_area [expr {double([$die dx]) * [$die dy]}]
  dict for {layer area} $filled {
    puts [format "fill on %s: %.0f um2, %.1f%% of the die" $layer [expr {$area / double($units) / $units}] \
      [expr {100.0 * $area / $die_area}]]
  }
}

# fill of the loaded block, with its rules written into the given folder
# Fill stands at the kit's minimum of 0.42 um from every wire and pin, and from other fill but on Metal5, which is free
# over the macros and would pass the kit's maximum density. Every signal net with less than 0.3 ns of setup slack at
# the loaded period gets a further 4 um on its own layer and 1 um on the layers above and below it, so that fill adds
# little to the paths that the closing margins are set for. Within 0.6 ns the worst slack with fill was the same, and
# Metal2 fell under its 25% minimum in the density window over the keep-out, which the worst paths cross. An ECO
# round chooses the nets from sign-off's extraction of its start; the final stage has only the placement estimate,
# which misses long nets, but the first round takes its fill off.
set fill_folder [file dirname [info script]]
set fill_space_to_wires 0.42
set fill_space_to_fill {Metal1=0.42 Metal2=0.42 Metal3=0.42 Metal4=0.42 Metal5=0.6}
set fill_critical_tiers {{0.3 4.0}}
set fill_critical_side_gap 1.0

proc fill_block {folder} {
  set rules $folder/fill.json
  exec python3 $::fill_folder/util/fill_rules.py $::platform_dir/fill.json $rules \
    --space-to-wires $::fill_space_to_wires --space-to-fill {*}$::fill_space_to_fill
  fill_metal $rules [fill_critical_nets $::fill_critical_tiers]
}
