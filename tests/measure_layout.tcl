set script_dir [file dirname [info script]]
source $script_dir/../flow/scripts/settings.tcl
source $script_dir/../flow/scripts/macros.tcl

# targets of the specification
set spec_keepout_low 0.055
set spec_keepout_high 0.065
# core_clk skew by corner, from the hold budget of a direct register pair (design plan, Clock tree)
set spec_core_skew(fast) 0.20
set spec_core_skew(slow) 0.45
set spec_corridor 290.0
set macro_clock_pins {CLK A_CLK B_CLK}

# a clock port that drives more pins than this directly has no tree
set tree_sink_limit 32

set database [setting MEASURE_DB $results_dir/final/6_final.odb]
set mode [setting MEASURE_MODE func]
set mode_sdc [setting MEASURE_SDC flow/constraints/vendace_$mode.sdc]
set spef_stem [setting MEASURE_SPEF_STEM [file rootname $database]]

# The skew limit can be forced tighter to show that the check fails. It is never set to loosen the target.
foreach corner [array names spec_core_skew] {
  set skew_limit($corner) [setting MEASURE_TEST_SKEW_NS $spec_core_skew($corner)]
  if {$skew_limit($corner) > $spec_core_skew($corner)} {
    puts "FAIL: MEASURE_TEST_SKEW_NS of $skew_limit($corner) ns is above the $corner target of $spec_core_skew($corner) ns"
    puts "measure_layout: FAIL"
    exit 1
  }
}

set checks 0
set failures 0

proc judge {passed message} {
  incr ::checks
  if {$passed} {
    puts "PASS: $message"
  } else {
    incr ::failures
    puts "FAIL: $message"
  }
}

# The clock targets hold in the functional mode on a built tree. An ideal clock fails them, since nothing was measured.
proc clock_target {ideal passed message} {
  if {$::mode ne "func"} {
    puts "note: $::mode mode, not judged: $message"
  } elseif {$ideal} {
    judge 0 "not measured, the clock is ideal: $message"
  } else {
    judge $passed $message
  }
}

proc figure {name value {unit ""}} {
  puts [string trimright "FIGURE $name $value $unit"]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc overlaps {x1 y1 x2 y2 box} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}

proc box_of {box} {
  # a via's box is a dbBox, whose corners come through its Rect
  if {[catch {$box xMin}]} {
    set box [$box getRect]
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# area of the union of boxes, clipped to a window, in dbu squared
proc union_area {boxes window} {
  lassign $window wx1 wy1 wx2 wy2
  set xs [list $wx1 $wx2]
  set ys [list $wy1 $wy2]
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $wx1)}]
    set y1 [expr {max($y1, $wy1)}]
    set x2 [expr {min($x2, $wx2)}]
    set y2 [expr {min($y2, $wy2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $clipped {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $xa && $x2 >= $xb && $y1 <= $ya && $y2 >= $yb} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# late arrival of the clock's rising edge at a clock pin, in ns, for each corner
proc clock_arrivals {pin clock} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] - scene - path_clock path_edge kind
    if {$path_clock ne $clock || $path_edge ne "^" || $kind ne "(clock"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $arrivals $scene] || $time > [dict get $arrivals $scene]} {
      dict set arrivals $scene $time
    }
  }
  $paths finish
  return $arrivals
}

# flops fed by a macro output, through buffers and inverters only
proc capture_registers {iterm registers} {
  set captured {}
  set logic 0
  set pending [list [$iterm getNet]]
  set depth 0
  while {[llength $pending] > 0 && $depth < 8} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        set name [$inst getName]
        if {[dict exists $registers $name]} {
          lappend captured $name
          continue
        }
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr logic
        }
      }
    }
    set pending $next
    incr depth
  }
  return [list [lsort -unique $captured] $logic]
}

if {[catch {
  if {![file exists $database]} {
    error "no database at $database"
  }
  read_db $database
  source $script_dir/../flow/scripts/read_liberty.tcl
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  puts "measuring $database"

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set rows [llength [$block getRows]]
  figure die_area_um2 [format %.0f $die_area]
  figure core_area_um2 [format %.0f $core_area]
  figure rows $rows
  if {$core_area <= 0 || $rows == 0} {
    error "the database has no core or no rows"
  }

  # utilization
  set cell_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  set cells 0
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend macro_boxes [box_of $box]
      } else {
        lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  figure cells $cells
  figure cell_area_um2 [format %.0f $cell_area]
  figure fill_area_um2 [format %.0f $fill_area]
  figure macro_area_um2 [format %.0f $macro_area]
  figure utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  # diodes at the macro pins (flow/macro_diodes.tcl): each macro input, tied ones included, has a diode on its net
  # within 110 um, and each gate that a macro output drives has one within 40 um
  set input_reach [expr {110.0 * $dbu}]
  set gate_reach [expr {40.0 * $dbu}]
  set bare_inputs {}
  set bare_gates {}
  set macro_inputs 0
  set macro_gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set diodes {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [[$other getInst] getLocation]
        }
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        incr macro_inputs
        set box [$iterm getBBox]
        lappend targets [list [$inst getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] $input_reach]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          incr macro_gates
          lappend targets [list [$gate getName]/[[$load getMTerm] getName] {*}[$gate getLocation] $gate_reach]
        }
      }
      foreach target $targets {
        lassign $target name x y reach
        set covered 0
        foreach location $diodes {
          if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= $reach} {
            set covered 1
          }
        }
        if {!$covered} {
          if {[$iterm isInputSignal]} {
            lappend bare_inputs $name
          } else {
            lappend bare_gates $name
          }
        }
      }
    }
  }
  figure macro_inputs $macro_inputs
  figure macro_driven_gates $macro_gates
  judge [expr {$macro_inputs > 0 && [llength $bare_inputs] == 0}] \
    "macro inputs without a diode within 110 um: [llength $bare_inputs] of $macro_inputs [lrange $bare_inputs 0 4]"
  judge [expr {$macro_gates > 0 && [llength $bare_gates] == 0}] \
    "gates on macro outputs without a diode within 40 um: [llength $bare_gates] of $macro_gates [lrange $bare_gates 0 4]"

  # keep-out
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [microns [$box getDX]] * [microns [$box getDY]] > 0.02 * $die_area} {
      lappend keepouts [box_of $box]
    }
  }
  judge [expr {[llength $keepouts] == 1}] "one hard placement blockage for the keep-out ([llength $keepouts] found)"
  if {[llength $keepouts] != 1} {
    error "no single keep-out to measure"
  }
  set keepout [lindex $keepouts 0]
  lassign $keepout kx1 ky1 kx2 ky2

  set free_area [expr {$core_area - [union_area [concat $macro_boxes [list $keepout]] [box_of $core]] / $dbu / $dbu}]
  figure free_core_area_um2 [format %.0f $free_area]
  figure cell_density_pct [format %.2f [expr {100 * $cell_area / $free_area}]]

  set keepout_area [expr {[microns [expr {$kx2 - $kx1}]] * [microns [expr {$ky2 - $ky1}]]}]
  set share [expr {$keepout_area / $die_area}]
  figure keepout_box_um [format "%.2f %.2f %.2f %.2f" [microns $kx1] [microns $ky1] [microns $kx2] [microns $ky2]]
  figure keepout_pct [format %.2f [expr {100 * $share}]]
  judge [expr {$share >= $spec_keepout_low && $share <= $spec_keepout_high}] \
    [format "keep-out covers %.2f%% of the outline (%.1f to %.1f%%)" [expr {100 * $share}] [expr {100 * $spec_keepout_low}] [expr {100 * $spec_keepout_high}]]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  judge [expr {$ky2 <= $middle_y}] [format "keep-out in the lower half (top %.2f um, centre line %.2f um)" [microns $ky2] [microns $middle_y]]
  # Off centre means on the west column's side, so that the corridor between the keep-out and the east column
  # stays wide enough for the lanes' buses. Crossing the centre line is allowed.
  set keepout_middle [expr {($kx1 + $kx2) / 2.0}]
  judge [expr {$keepout_middle < $middle_x}] \
    [format "keep-out centre west of the die's vertical centre line (centre %.2f um, line %.2f um)" [microns $keepout_middle] [microns $middle_x]]
  set corridor ""
  foreach box $macro_boxes {
    lassign $box mx1 my1 mx2 my2
    if {$mx1 >= $kx2 && $my1 < $ky2 && $my2 > $ky1} {
      set gap [expr {$mx1 - $kx2}]
      if {$corridor eq "" || $gap < $corridor} {
        set corridor $gap
      }
    }
  }
  if {$corridor eq ""} {
    error "no macro east of the keep-out to measure the corridor against"
  }
  figure keepout_corridor_um [format %.2f [microns $corridor]]
  judge [expr {[microns $corridor] >= $spec_corridor}] \
    [format "corridor from the keep-out to the east column %.2f um (at least %.0f um)" [microns $corridor] $spec_corridor]

  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps $kx1 $ky1 $kx2 $ky2 [box_of [$inst getBBox]]]} {
      lappend inside [$inst getName]
    }
  }
  judge [expr {[llength $inside] == 0}] "no cell in the keep-out ([llength $inside] found: [lrange $inside 0 4])"

  set signal_nets {}
  set supply_shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $kx1 $ky1 $kx2 $ky2 [box_of $box]]} {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            lappend supply_shapes "[$net getName] [$via getName] via"
          } else {
            lappend supply_shapes "[$net getName] [[$box getTechLayer] getName]"
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[overlaps $kx1 $ky1 $kx2 $ky2 [box_of $box]]} {
            lappend signal_nets "[$bterm getName] pin"
          }
        }
      }
    }
  }
  # routed wires, by OpenDB's path iterator in a Python session of its own (tests/keepout_wires.py)
  set wire_script [file normalize [file dirname [info script]]/keepout_wires.py]
  if {[catch {exec openroad -python $wire_script $database $kx1 $ky1 $kx2 $ky2 2>@1} output]} {
    error "the keep-out wire check could not run: $output"
  }
  set counted 0
  foreach line [split $output "\n"] {
    if {[lindex $line 0] eq "ENTRY"} {
      lappend signal_nets "[lindex $line 1] [lindex $line 2] wire"
    } elseif {[lindex $line 0] eq "ENTERING"} {
      set counted 1
    }
  }
  if {!$counted} {
    error "the keep-out wire check printed no count: $output"
  }
  set fills {}
  foreach fill [$block getFills] {
    if {[overlaps $kx1 $ky1 $kx2 $ky2 [box_of [$fill getRect]]]} {
      lappend fills [[$fill getTechLayer] getName]
    }
  }
  judge [expr {[llength $signal_nets] == 0}] "no signal wire, via or pin in the keep-out ([llength $signal_nets] nets: [lrange $signal_nets 0 2])"
  judge [expr {[llength $supply_shapes] == 0}] "no supply wire or via in the keep-out on any layer ([llength $supply_shapes] shapes: [lrange $supply_shapes 0 2])"
  judge [expr {[llength $fills] == 0}] "no metal fill in the keep-out ([llength $fills] shapes)"

  # timing views: the mode as sign-off reads it
  if {$mode ni {func shift}} {
    error "unknown mode $mode"
  }
  set ::env(CORE_PERIOD) [setting CORE_PERIOD 8.8]
  unset -nocomplain ::env(TEST_INPUTS_FREE)
  read_sdc $mode_sdc
  puts "mode $mode, constraints $mode_sdc"
  set spef_found {}
  foreach corner $corner_names {
    if {[file exists ${spef_stem}_$corner.spef]} {
      lappend spef_found $corner
    }
  }
  if {[llength $spef_found] == [llength $corner_names]} {
    foreach corner $corner_names {
      read_spef -corner $corner ${spef_stem}_$corner.spef
    }
    puts "parasitics: ${spef_stem}_*.spef"
  } elseif {[llength $spef_found] > 0} {
    error "SPEF for $spef_found only, not for every corner ($corner_names)"
  } elseif {[file exists ${spef_stem}.spef]} {
    foreach corner $corner_names {
      read_spef -corner $corner ${spef_stem}.spef
    }
    puts "note: one extraction, ${spef_stem}.spef, serves every corner"
  } else {
    source [file dirname [info script]]/../flow/scripts/layer_rc.tcl
    estimate_parasitics -placement
    puts "note: no SPEF beside the database, so parasitics are estimated from the placement"
  }

  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] 1
    }
  }

  # sinks of each clock, and whether a tree drives them
  set propagated {}
  foreach clock {core_clk hclk} {
    set sinks($clock) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend sinks($clock) $pin
      }
    }
    set port_net [[$block findBTerm $clock] getNet]
    set direct($clock) [llength [$port_net getITerms]]
    if {$direct($clock) <= $tree_sink_limit} {
      lappend propagated $clock
    }
    figure ${clock}_register_sinks [llength $sinks($clock)]
  }
  set macro_sinks {}
  foreach {path master} $macro_paths {
    set inst [find_macro $path]
    foreach pin_name $macro_clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend macro_sinks [get_pins [$inst getName]/$pin_name]
      }
    }
  }
  figure macro_clock_pins [llength $macro_sinks]
  if {[llength $propagated] > 0} {
    set_propagated_clock [get_clocks $propagated]
  }
  sta::worst_slack_cmd max

  foreach clock {core_clk hclk} {
    set ideal($clock) [expr {[lsearch -exact $propagated $clock] < 0}]
    if {$ideal($clock)} {
      puts "note: $clock has no tree (its port drives $direct($clock) pins directly). The clock is left ideal, and the arrivals below are delays through the unbuffered net, not a tree's."
    }
    foreach corner $corner_names {
      set times($clock,$corner) {}
    }
    set group($clock) [concat $sinks($clock) [expr {$clock eq "core_clk" ? $macro_sinks : {}}]]
    foreach pin $group($clock) {
      set arrivals [clock_arrivals $pin $clock]
      foreach corner $corner_names {
        if {![dict exists $arrivals $corner]} {
          error "no $clock arrival at [get_full_name $pin] at the $corner corner"
        }
        set arrival($clock,$corner,[get_full_name $pin]) [dict get $arrivals $corner]
      }
    }
  }

  # insertion and skew
  set macro_names {}
  foreach pin $macro_sinks {
    lappend macro_names [get_full_name $pin]
  }
  foreach clock {core_clk hclk} {
    foreach corner $corner_names {
      set register_times {}
      foreach pin $sinks($clock) {
        set name [get_full_name $pin]
        lappend register_times [list $name $arrival($clock,$corner,$name)]
      }
      if {[llength $register_times] == 0} {
        error "$clock has no register sinks"
      }
      set sorted [lsort -real -index 1 $register_times]
      set earliest [lindex $sorted 0 1]
      set latest [lindex $sorted end 1]
      set sum 0.0
      foreach item $sorted {
        set sum [expr {$sum + [lindex $item 1]}]
      }
      set skew [expr {$latest - $earliest}]
      figure ${clock}_${corner}_insertion_min_ns [format %.3f $earliest]
      figure ${clock}_${corner}_insertion_max_ns [format %.3f $latest]
      figure ${clock}_${corner}_insertion_mean_ns [format %.3f [expr {$sum / [llength $sorted]}]]
      figure ${clock}_${corner}_skew_ns [format %.3f $skew]
      puts "$clock $corner latest register sinks:"
      foreach item [lreverse [lrange $sorted end-9 end]] {
        puts [format "  %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
      }
      puts "$clock $corner earliest register sinks:"
      foreach item [lrange $sorted 0 9] {
        puts [format "  %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
      }
      if {$clock eq "core_clk"} {
        set macro_times {}
        foreach name $macro_names {
          lappend macro_times $arrival($clock,$corner,$name)
        }
        set macro_times [lsort -real $macro_times]
        figure ${clock}_${corner}_macro_insertion_min_ns [format %.3f [lindex $macro_times 0]]
        figure ${clock}_${corner}_macro_insertion_max_ns [format %.3f [lindex $macro_times end]]
        clock_target $ideal($clock) [expr {$skew <= $skew_limit($corner)}] \
          [format "core_clk skew at the %s corner %.3f ns over %d registers (at most %.2f ns)" $corner $skew \
            [llength $sorted] $skew_limit($corner)]
      }
    }
  }

  # macro clock against the registers that capture its outputs
  set clock_pin_of {}
  foreach pin $sinks(core_clk) {
    dict set clock_pin_of [[sta::sta_to_db_inst [$pin instance]] getName] [get_full_name $pin]
  }
  foreach {path master} $macro_paths {
    set inst [find_macro $path]
    set capture {}
    set logic 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set output [[$iterm getMTerm] getName]
      set clock_pin CLK
      if {[string match A_* $output]} {
        set clock_pin A_CLK
      } elseif {[string match B_* $output]} {
        set clock_pin B_CLK
      }
      lassign [capture_registers $iterm $registers] found through_logic
      incr logic $through_logic
      foreach name $found {
        dict lappend capture $clock_pin $name
      }
    }
    if {[dict size $capture] == 0} {
      judge 0 "$path: no register captures its outputs"
      continue
    }
    if {$logic > 0} {
      puts "note: $path drives $logic logic inputs besides buffers and registers"
    }
    dict for {clock_pin names} $capture {
      set names [lsort -unique $names]
      set macro_pin [$inst getName]/$clock_pin
      foreach corner $corner_names {
        set macro_time $arrival(core_clk,$corner,$macro_pin)
        set first ""
        foreach name $names {
          if {![dict exists $clock_pin_of $name]} {
            error "$name captures $path but is not a core_clk register"
          }
          set register_pin [dict get $clock_pin_of $name]
          set time $arrival(core_clk,$corner,$register_pin)
          if {$first eq "" || $time < [lindex $first 1]} {
            set first [list $register_pin $time]
          }
        }
        set lead [expr {[lindex $first 1] - $macro_time}]
        figure ${path}/${clock_pin}_${corner}_lead_ns [format %.3f $lead]
        clock_target $ideal(core_clk) [expr {$lead >= 0}] \
          [format "%s at the %s corner %.3f ns, %.3f ns ahead of the earliest of its %d capture registers (%.3f ns at %s, at least 0)" \
            $macro_pin $corner $macro_time $lead [llength $names] [lindex $first 1] [lindex $first 0]]
      }
    }
  }
} message]} {
  puts "FAIL: the measurement could not run: $message"
  puts $::errorInfo
  puts "measure_layout: FAIL"
  exit 1
}

if {$failures > 0} {
  puts "measure_layout: FAIL ($failures of $checks targets)"
  exit 1
}
puts "measure_layout: PASS ($checks targets)"
exit 0
