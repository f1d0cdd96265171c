source [file dirname [info script]]/settings.tcl

read_db $global_route_db
source [file dirname [info script]]/read_liberty.tcl
set ::clock_tree_built 1
read_sdc [file rootname $global_route_db].sdc
source [file dirname [info script]]/layer_rc.tcl
set_routing_layers -signal $signal_layers
file mkdir $reports_dir
set route_iterations 20

# fill before detailed routing
filler_placement $fill_cells
global_connect
check_placement

# detailed route
# The router stops after a fixed number of passes, so a layout that cannot be cleaned still ends in bounded time.
set route_args [list -output_drc $reports_dir/5_route_drc.rpt -output_maze $reports_dir/5_route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
write_db [file rootname $route_db]_first.odb

# The router cannot read back its own wires at off-grid pins: run again on a routed block, it stops with DRT-1010 (a
# non-orthogonal wire) on nets that end on an SRAM pin or on a port. Those nets' wires are taken off before each new
# run, and the router routes them again from their guides.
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
  set cleared 0
  dict for {name net} $nets {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "wires taken off nets at SRAM pins and ports: $cleared"
}

# antennas on the routed wires
# The repair at global route leaves some: the first routed block had 33 nets over the ratio. Diodes go in beside the
# gates, with the fill cells taken out meanwhile, and the router mends the changed nets, for at most five rounds.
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
  clear_pin_nets
  detailed_route {*}$route_args
}
check_antennas -report_file $reports_dir/5_route_antennas.rpt

# reports
estimate_parasitics -placement
write_db $route_db
file copy -force [file rootname $global_route_db].sdc [file rootname $route_db].sdc
