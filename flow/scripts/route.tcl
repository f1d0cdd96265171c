source [file dirname [info script]]/settings.tcl

read_db $global_route_db
source [file dirname [info script]]/read_liberty.tcl
set ::clock_tree_built 1
read_sdc [file rootname $global_route_db].sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
file mkdir $reports_dir
set route_iterations 20

# fill before detailed routing
filler_placement $fill_cells
global_connect
check_placement

# detailed route
# The router stops after a fixed number of passes, so a layout that cannot be cleaned still ends in bounded time.
detailed_route -output_drc $reports_dir/5_route_drc.rpt -output_maze $reports_dir/5_route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports_dir/5_route_antennas.rpt

# reports
estimate_parasitics -placement
write_db $route_db
file copy -force [file rootname $global_route_db].sdc [file rootname $route_db].sdc
