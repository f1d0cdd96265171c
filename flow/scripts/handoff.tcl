source [file dirname [info script]]/settings.tcl

# one corner and one mode a session, so that each view holds only its own corner's delays
set corner [setting VIEW_CORNER slow]
set mode [setting VIEW_MODE func]
set view_dir [setting VIEW_DIR [file dirname $final_db]/views]
file mkdir $view_dir $reports_dir

# typical corner, for the views only
set cell_libs(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_suffix(typ) typ_1p20V_25C
if {![info exists cell_libs($corner)]} {
  puts "handoff: no corner $corner (slow, typ or fast)"
  exit 1
}

read_db $final_db
read_liberty $cell_libs($corner)
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_lib_suffix($corner).lib
}

# constraints of the mode
# The ports' buf_4 drivers stand for on-chip neighbours that the chip times itself, so the views and the SDC are
# written without them. The test inputs are held as in sign-off's modes.
set ::env(NO_PORT_DRIVERS) 1
set ::env(TEST_INPUTS_FREE) 0
set ::clock_tree_built 1
read_sdc flow/constraints/vendace_$mode.sdc

# the corner's extraction
# The nominal extraction serves the typical corner. Slow and fast read it with the capacitance scaled to maximum or
# minimum RC.
if {$corner eq "typ"} {
  set spef_file [file rootname $final_db].spef
} else {
  set spef_file [file rootname $final_db]_$corner.spef
}
read_spef $spef_file

# The SDC is written from the slow corner's session, with every helper of the source file resolved, and searched for
# driving cells, which an SDC that ignores NO_PORT_DRIVERS would keep.
set written_sdc $reports_dir/handoff_${mode}_$corner.sdc
write_sdc -no_timestamp $written_sdc
set handle [open $written_sdc]
set constraints [read $handle]
close $handle
if {[string first set_driving_cell $constraints] >= 0} {
  puts "handoff: the ports still have driving cells after reading the $mode constraints with NO_PORT_DRIVERS=1"
  exit 1
}
if {$corner eq "slow"} {
  file copy -force $written_sdc $view_dir/vendace_$mode.sdc
}
if {$mode ne "func"} {
  exit 0
}
write_timing_model -library_name vendace_$corner -cell_name vendace $view_dir/vendace_$corner.lib
file copy -force $spef_file $view_dir/vendace_$corner.spef

# The bloated abstract covers the die on every layer up to TopMetal2. The chip routes the monitor through the keep-out
# and owns TopMetal2, so both are taken out of the obstructions, and a file that still blocks the keep-out fails.
proc open_abstract {lef_file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    puts "handoff: [llength $blockages] placement blockages, expected the keep-out alone"
    exit 1
  }
  set keepout [[lindex $blockages 0] getBBox]
  set die [$block getDieArea]
  lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {expr {$value / $units}}] \
    keep_x1 keep_y1 keep_x2 keep_y2
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $units}}] \
    die_x1 die_y1 die_x2 die_y2
  set around_keepout [list \
    [list $die_x1 $die_y1 $keep_x1 $die_y2] \
    [list $keep_x2 $die_y1 $die_x2 $die_y2] \
    [list $keep_x1 $keep_y2 $keep_x2 $die_y2]]
  if {$keep_y1 > $die_y1} {
    lappend around_keepout [list $keep_x1 $die_y1 $keep_x2 $keep_y1]
  }

  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set output {}
  set in_obstructions 0
  set layer ""
  foreach line $lines {
    set words [string map {";" ""} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer eq "TopMetal2"} {
        continue
      }
    } elseif {$in_obstructions && [lindex $words 0] eq "RECT"} {
      if {$layer eq "TopMetal2"} {
        continue
      }
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if {$x1 < $keep_x2 && $x2 > $keep_x1 && $y1 < $keep_y2 && $y2 > $keep_y1} {
        if {$x1 > $keep_x1 || $y1 > $keep_y1 || $x2 < $keep_x2 || $y2 < $keep_y2} {
          puts "handoff: obstruction $x1 $y1 $x2 $y2 on $layer reaches into the keep-out"
          exit 1
        }
        foreach rect $around_keepout {
          lassign $rect rx1 ry1 rx2 ry2
          set cut_x1 [expr {max($x1, $rx1)}]
          set cut_y1 [expr {max($y1, $ry1)}]
          set cut_x2 [expr {min($x2, $rx2)}]
          set cut_y2 [expr {min($y2, $ry2)}]
          if {$cut_x1 < $cut_x2 && $cut_y1 < $cut_y2} {
            lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" $cut_x1 $cut_y1 $cut_x2 $cut_y2]
          }
        }
        continue
      }
    }
    lappend output $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/vendace.lef
  open_abstract $view_dir/vendace.lef
  file copy -force [file rootname $final_db].v $view_dir/vendace.v
  file copy -force [file rootname $final_db].gds $view_dir/vendace.gds
}
