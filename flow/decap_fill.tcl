# decap cells in the filler gaps of a routed block
# Only fillers are replaced, so the keep-out and the macro halos stay as the rows leave them.

# Metal1 boxes of a master placed at x y with orient, as {xMin yMin xMax yMax}
proc master_metal1_boxes {master orient x y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  set placed {}
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch $orient {
      R0 {}
      MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
      MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
      R180 {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      default {error "cannot place [$master getName] in orientation $orient"}
    }
    lappend placed [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $placed
}

# area is {xMin yMin xMax yMax} in database units; only runs of fillers inside it are replaced
proc place_decaps {area} {
  lassign $area area_x1 area_y1 area_x2 area_y2
  set db [ord::get_db]
  set block [ord::get_db_block]
  set decap_names {sg13g2_decap_8 sg13g2_decap_4}
  set filler_names {sg13g2_fill_2 sg13g2_fill_1}
  foreach name [concat $decap_names $filler_names] {
    set master($name) [$db findMaster $name]
    if {$master($name) eq "NULL"} {
      error "no master $name in the loaded libraries"
    }
  }
  set metal1 [[$db getTech] findLayer Metal1]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  foreach name [concat $decap_names $filler_names] {
    set sites($name) [expr {[$master($name) getWidth] / $site_width}]
    if {[$master($name) getWidth] % $site_width || [$master($name) getHeight] != $row_height} {
      error "$name does not fit the rows' $site_width by $row_height sites"
    }
  }

  # supply rails of a row
  # Metal1 between a row's rails is compared, and the rails themselves, shared by every cell in the row, are not. The
  # rails are those of the fill cell, which has no other Metal1.
  set rails [lsort -integer -index 1 [master_metal1_boxes $master(sg13g2_fill_1) R0 0 0]]
  set band_low [lindex $rails 0 3]
  set band_high [lindex $rails end 1]
  if {[llength $rails] != 2 || $band_low >= $band_high || $band_low + $band_high != $row_height} {
    error "sg13g2_fill_1 does not hold two rails symmetric about the row's middle"
  }

  # decap shapes and the clearance they need
  # The decaps' fingers are wider than 0.3 um and run over 1 um, so the wider spacing of the Metal1 table (0.22 um, the
  # kit's M1.e) is kept to every shape, not the 0.18 um of M1.b.
  set widest 0
  foreach name $decap_names {
    foreach orient {R0 MX} {
      set inner {}
      foreach box [master_metal1_boxes $master($name) $orient 0 0] {
        lassign $box x1 y1 x2 y2
        if {$y2 <= $band_low || $y1 >= $band_high} {
          continue
        }
        lappend inner [list $x1 [expr {max($y1, $band_low)}] $x2 [expr {min($y2, $band_high)}]]
        set widest [expr {max($widest, min($x2 - $x1, $y2 - $y1))}]
      }
      set decap_boxes($name,$orient) $inner
    }
  }
  set clearance [$metal1 getSpacing $widest [expr {$band_high - $band_low}]]

  # rows by their height index
  set rows_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  foreach row [$block getRows] {
    set orient [$row getOrient]
    if {$orient ni {R0 MX}} {
      error "row [$row getName] has orientation $orient"
    }
    set offset [expr {[[$row getBBox] yMin] - $rows_y0}]
    if {$offset % $row_height} {
      error "row [$row getName] is off the $row_height grid of the rows"
    }
    set row_orient([expr {$offset / $row_height}]) $orient
  }

  # routed Metal1 of every net, binned by row and 10 um of x
  # Signals run on Metal2 and up, so the routed Metal1 is the bottom of the vias to it, and the supply's Metal1 the
  # rails and the bottom of the grid's via stacks.
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set routed_boxes {}
  set wired 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [$piece cget -shape]
          if {![$shape isVia]} {
            if {[$shape getTechLayer] eq $metal1} {
              lappend routed_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[$via getBottomLayer] ne $metal1} {
            continue
          }
          set point [$piece cget -point]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $metal1} {
              lappend routed_boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
            }
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $metal1} {
            lappend routed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] ne $metal1} {
          continue
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $metal1} {
            lappend routed_boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
              [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
          }
        }
      }
    }
  }
  if {$wired == 0} {
    error "no net of the block has a routed wire, so Metal1 conflicts cannot be judged"
  }
  foreach box $routed_boxes {
    lassign $box x1 y1 x2 y2
    set first [expr {max(0, ($y1 - $rows_y0 - $band_high) / $row_height + 1)}]
    set last [expr {($y2 - $rows_y0 - $band_low) / $row_height}]
    for {set level $first} {$level <= $last} {incr level} {
      set bottom [expr {$rows_y0 + $level * $row_height + $band_low}]
      set top [expr {$rows_y0 + $level * $row_height + $band_high}]
      if {$y2 <= $bottom || $y1 >= $top} {
        continue
      }
      set clipped [list $x1 [expr {max($y1, $bottom)}] $x2 [expr {min($y2, $top)}]]
      for {set column [expr {($x1 - $clearance) / $bin}]} {$column <= ($x2 + $clearance) / $bin} {incr column} {
        lappend routed($level,$column) $clipped
      }
    }
  }

  # cells by row, in x order
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set level [expr {([$box yMin] - $rows_y0) / $row_height}]
    lappend cells($level) [list [$box xMin] [$box xMax] $inst]
  }

  # filler runs, each with the cells that border it
  set filled 0
  set runs {}
  foreach level [array names cells] {
    set run {}
    set before ""
    foreach entry [lsort -integer -index 0 $cells($level)] {
      lassign $entry x1 x2 inst
      set filler [expr {[[$inst getMaster] getName] in $filler_names}]
      incr filled $filler
      if {$filler && ([llength $run] == 0 || [lindex $run end 1] == $x1)} {
        lappend run $entry
        continue
      }
      if {[llength $run] > 0} {
        set after ""
        if {[lindex $run end 1] == $x1} {
          set after $inst
        }
        lappend runs [list $level $run $before $after]
      }
      set run {}
      set before $inst
      if {$filler} {
        set run [list $entry]
        set before ""
      }
    }
    if {[llength $run] > 0} {
      lappend runs [list $level $run $before ""]
    }
  }
  if {$filled == 0} {
    error "the block has no [join $filler_names { or }] cell to replace"
  }

  # decaps in each run, leftmost first, the larger where it fits
  # Where a decap's Metal1 between the rails would come within the clearance of a neighbour's Metal1 or of routed
  # Metal1, the smaller decap is tried and then the next site, which leaves a fill cell in between.
  set placed(sg13g2_decap_8) 0
  set placed(sg13g2_decap_4) 0
  set replaced 0
  set new_fillers 0
  set conflict_runs 0
  set serial 0
  foreach entry $runs {
    lassign $entry level run before after
    set orient $row_orient($level)
    set y [expr {$rows_y0 + $level * $row_height}]
    set start [lindex $run 0 0]
    if {$start < $area_x1 || [lindex $run end 1] > $area_x2 || $y < $area_y1 || $y + $row_height > $area_y2} {
      continue
    }
    set length [expr {([lindex $run end 1] - $start) / $site_width}]
    if {$length < $sites(sg13g2_decap_4)} {
      continue
    }
    set nearby {}
    foreach neighbour [list $before $after] {
      if {$neighbour eq ""} {
        continue
      }
      set box [$neighbour getBBox]
      foreach shape [master_metal1_boxes [$neighbour getMaster] [$neighbour getOrient] [$box xMin] [$box yMin]] {
        lassign $shape x1 y1 x2 y2
        if {$y2 > $y + $band_low && $y1 < $y + $band_high} {
          lappend nearby [list $x1 [expr {max($y1, $y + $band_low)}] $x2 [expr {min($y2, $y + $band_high)}]]
        }
      }
    }
    set chosen {}
    set conflict 0
    set position 0
    while {$position + $sites(sg13g2_decap_4) <= $length} {
      set fitted ""
      foreach name $decap_names {
        if {$position + $sites($name) > $length} {
          continue
        }
        set x [expr {$start + $position * $site_width}]
        set shapes $nearby
        set column_last [expr {($x + [$master($name) getWidth] + $clearance) / $bin}]
        for {set column [expr {($x - $clearance) / $bin}]} {$column <= $column_last} {incr column} {
          if {[info exists routed($level,$column)]} {
            lappend shapes {*}$routed($level,$column)
          }
        }
        set clear 1
        foreach decap_box $decap_boxes($name,$orient) {
          lassign $decap_box a1 b1 a2 b2
          set a1 [expr {$a1 + $x}]
          set a2 [expr {$a2 + $x}]
          set b1 [expr {$b1 + $y}]
          set b2 [expr {$b2 + $y}]
          foreach shape $shapes {
            lassign $shape x1 y1 x2 y2
            set dx [expr {max(0, $x1 - $a2, $a1 - $x2)}]
            set dy [expr {max(0, $y1 - $b2, $b1 - $y2)}]
            if {$dx * $dx + $dy * $dy < $clearance * $clearance} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            break
          }
        }
        if {$clear} {
          set fitted $name
          break
        }
        set conflict 1
      }
      if {$fitted eq ""} {
        incr position
        continue
      }
      lappend chosen [list $position $fitted]
      incr position $sites($fitted)
    }
    if {$conflict} {
      incr conflict_runs
    }
    if {[llength $chosen] == 0} {
      continue
    }

    # the run rebuilt from its decaps and fill cells
    set status [[lindex $run 0 2] getPlacementStatus]
    foreach filler $run {
      odb::dbInst_destroy [lindex $filler 2]
      incr replaced
    }
    set cells_in_run {}
    set position 0
    foreach decap [concat $chosen [list [list $length ""]]] {
      lassign $decap next name
      while {$position < $next} {
        set fill [expr {$next - $position >= $sites(sg13g2_fill_2) ? "sg13g2_fill_2" : "sg13g2_fill_1"}]
        lappend cells_in_run [list $position $fill DECAP_FILLER_[incr serial]]
        incr new_fillers
        incr position $sites($fill)
      }
      if {$name ne ""} {
        lappend cells_in_run [list $position $name DECAP_[incr serial]]
        incr placed($name)
        incr position $sites($name)
      }
    }
    foreach cell $cells_in_run {
      lassign $cell position name inst_name
      if {[$block findInst $inst_name] ne "NULL"} {
        error "an instance $inst_name is already in the block"
      }
      set inst [odb::dbInst_create $block $master($name) $inst_name]
      $inst setOrient $orient
      $inst setLocation [expr {$start + $position * $site_width}] $y
      $inst setPlacementStatus $status
    }
  }
  puts [format "decaps placed: %d sg13g2_decap_8 and %d sg13g2_decap_4 in place of %d of %d fillers (%d fill\
    cells put back); %d runs lost a decap to a Metal1 conflict within %.2f um" $placed(sg13g2_decap_8) \
    $placed(sg13g2_decap_4) $replaced $filled $new_fillers $conflict_runs \
    [expr {double($clearance) / [$block getDbUnitsPerMicron]}]]
}
