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
# slack is chosen, whichever start point or endpoint the path has. Clock nets are chosen apart. The slack of each chosen
# net is kept in fill_net_slack.
proc fill_critical_nets {tiers} {
  set block [ord::get_db_block]
  set chosen [dict create]
  set ::fill_net_slack [dict create]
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
        dict set ::fill_net_slack $net $value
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

# clock nets that fill keeps a gap from on their own layer: the trunk from the core_clk pin to each region's tap and
# the tap nets
# Fill beside a tap net delays a whole region's registers, and the skew that it made cost a path with fill 0.11 ns.
# The leaf nets are left to the tree's margins, since a gap at every clock net took Metal2 under its minimum over the
# keep-out.
proc fill_clock_trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [regexp {^clknet_(root|trunk_.*|tap_.*)$} [$net getName]]} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "no trunk or tap net of the core_clk tree"
  }
  return $nets
}

# the density windows that overlap the keep-out, as one box in database units
proc fill_keepout_windows {die keepout units} {
  set window [expr {800 * $units}]
  set step [expr {400 * $units}]
  set box {}
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
      if {$x < [$keepout xMax] && $x + $window > [$keepout xMin] && $y < [$keepout yMax] && $y + $window > [$keepout yMin]} {
        if {$box eq ""} {
          set box [list $x $y [expr {$x + $window}] [expr {$y + $window}]]
        } else {
          lassign $box x1 y1 x2 y2
          set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x + $window)}] \
            [expr {max($y2, $y + $window)}]]
        }
      }
    }
  }
  return $box
}

# room is a dictionary of net and {gap side whole}: the gap on the net's own layer and the side gap on the layers above
# and below it, in um, and whether the side gap holds on Metal2 in the windows over the keep-out as well
proc fill_metal {rules room} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the monitor keep-out as the one placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]

  # wider gap at the chosen nets
  # density_fill reads no obstruction, so their wires are covered, widened by the extra gap, by the special wires of
  # a scratch net while the fill is drawn. Metal2 in the windows over the keep-out is short of its minimum density,
  # so there it keeps no side gap and a narrower gap on its own layer, unless a net's room is whole.
  lassign [fill_keepout_windows $die $keepout $units] window_x1 window_y1 window_x2 window_y2
  set window_metal2_reach [expr {round($::fill_window_metal2_gap * $units)}]
  set scratch [odb::dbNet_create $block fill_keep_away]
  $scratch setSpecial
  set cover [odb::dbSWire_create $scratch ROUTED]
  set tech [ord::get_db_tech]
  set covered 0
  set kept_metal2 0
  dict for {net net_room} $room {
    lassign $net_room gap side whole
    set reach [expr {round($gap * $units)}]
    set side_reach [expr {round($side * $units)}]
    foreach box [net_wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      set level [$layer getRoutingLevel]
      if {$level < 1 || $level > 5} {
        continue
      }
      set in_window [expr {$x1 < $window_x2 && $x2 > $window_x1 && $y1 < $window_y2 && $y2 > $window_y1}]
      # TopMetal1 is left out, so that its fill stays the same in every revision (the frozen check compares it).
      foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        if {$near < 1 || $near > 5} {
          continue
        }
        if {$near == $level && $near == 2 && $in_window && !$whole} {
          set extra [expr {min($reach, $window_metal2_reach)}]
        } elseif {$near == $level} {
          set extra $reach
        } elseif {$side_reach == 0} {
          continue
        } elseif {$near == 2 && $in_window && !$whole} {
          incr kept_metal2
          continue
        } else {
          set extra $side_reach
        }
        set cover_layer [$tech findRoutingLayer $near]
        odb::dbSBox_create $cover $cover_layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] \
          [expr {$y2 + $extra}] NONE
        incr covered
      }
    }
  }
  puts "fill gap widened over $covered shapes of [dict size $room] nets, Metal2 side gap left out at $kept_metal2\
    shapes in the windows over the keep-out"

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
# Metal2 fell under its 25% minimum in the density window over the keep-out, which the worst paths cross. The clock
# tree's trunk and tap nets get 4 um on their own layer. A revision's last round then measures the fill's effect and
# widens the room where it is needed (flow/fill_pass.tcl).
set fill_folder [file dirname [info script]]
set fill_space_to_wires 0.42
set fill_space_to_fill {Metal1=0.42 Metal2=0.42 Metal3=0.42 Metal4=0.42 Metal5=0.6}
set fill_critical_tiers {{0.3 4.0}}
set fill_critical_side_gap 1.0
set fill_clock_gap 4.0
set fill_window_metal2_gap 1.0

proc fill_rules_file {folder} {
  set rules $folder/fill.json
  exec python3 $::fill_folder/util/fill_rules.py $::platform_dir/fill.json $rules \
    --space-to-wires $::fill_space_to_wires --space-to-fill {*}$::fill_space_to_fill
  return $rules
}

proc fill_starting_room {} {
  set room [dict create]
  dict for {net gap} [fill_critical_nets $::fill_critical_tiers] {
    dict set room $net [list $gap $::fill_critical_side_gap 0]
  }
  foreach net [fill_clock_trunk_nets] {
    dict set room $net [list $::fill_clock_gap 0 1]
  }
  return $room
}

proc fill_block {folder} {
  fill_metal [fill_rules_file $folder] [fill_starting_room]
}
