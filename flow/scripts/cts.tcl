source [file dirname [info script]]/settings.tcl

read_db $place_db
source [file dirname [info script]]/read_liberty.tcl
read_sdc [file rootname $place_db].sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports_dir
estimate_parasitics -placement

# clock trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. The trunk is buffered every
# 300 um, since at 100 um the paths to the far registers were 16 buffers deep and 3.6 ns long. Level balancing keeps
# the gated branches of the lanes and front ends near the free ones.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -repair_clock_nets -dont_use_dummy_load -balance_levels

# The tree builder ends a small tree (hclk, the configuration gates' clocks) with one buffer driving all of its leaf
# buffers, 16 against the fanout limit of 8. Such a net's loads are split by position into groups of at most 8, and
# each group gets a buffer of the driver's type, so that every load of the net gains the same one stage.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set location [[$iterm getInst] getLocation]
        lappend loads [list [lindex $location 0] [lindex $location 1] $iterm]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || [llength $loads] <= $limit} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
      }
      set name [$net getName]_split$group
      set buffer [odb::dbInst_create $block $master clkbuf_$name]
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    puts [format "clock net %s: %d loads split over %d buffers" [$net getName] [llength $loads] $groups]
    incr split
  }
  return $split
}
split_clock_fanout 8
global_connect

set_placement_padding -global -left 0 -right 0
detailed_placement

# port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc [file rootname $place_db].sdc
estimate_parasitics -placement
report_clock_skew > $reports_dir/4_cts_skew.rpt

# repair at both corners, hold last
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -allow_setup_violations
detailed_placement
check_placement
estimate_parasitics -placement

# reports
foreach corner $corner_names {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/4_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports_dir/4_cts_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "%s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $cts_db
file copy -force [file rootname $place_db].sdc [file rootname $cts_db].sdc
