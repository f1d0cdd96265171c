source [file dirname [info script]]/settings.tcl

read_db $place_db
source [file dirname [info script]]/read_liberty.tcl
read_sdc [file rootname $place_db].sdc
source [file dirname [info script]]/layer_rc.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports_dir
estimate_parasitics -placement

# macro clocks
# The tree builder gives the SRAMs a tree of their own and then balances it against the registers' with chains of
# delay buffers; at global route the phi cluster buffers' read clocks came 0.19 ns after their capture registers'.
# The SRAM clock pins are therefore taken off before the tree is built and hung on the register tree afterwards, two
# stages ahead of the leaf net that clocks most of their reference registers, so that each arrives before them (one
# stage ahead, three of the thirteen came within 0.02 ns of their earliest register, one after it).
source [file dirname [info script]]/macros.tcl
set macro_clocks {}
foreach path [dict keys $macro_paths] {
  set macro [find_macro $path]
  foreach iterm [$macro getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree builder: [llength $macro_clocks]"

# clock gates among their registers
# The placer sees a gate's enable but not its gated clock, whose net it leaves out for its fanout, so a gate lands
# beside its enable logic: the lane gates stood 300 um south of their lanes, and their trees crossed the channels.
# Each gate is moved to the mean position of the registers that it clocks, and the tree is built from there.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved_gates
  }
}
puts "clock gates moved to their registers: $moved_gates"
detailed_placement

# clock trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. The trunk is buffered every
# 300 um, since at 100 um the paths to the far registers were 16 buffers deep and 3.6 ns long. The tree builder
# of this version ignores -balance_levels (CTS-0132) and balances the trees' latencies with delay buffers instead.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -repair_clock_nets -dont_use_dummy_load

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

# The reference registers of a macro clock pin are those that its port's read data drives directly; a write-only port
# takes those that drive its address directly, and failing both, the registers of the macro's unit; in each case
# only registers on the macro's own clock count.
proc ungated_count {registers root} {
  set count 0
  foreach register $registers {
    if {[ungated_leaf $register $root] ne ""} {
      incr count
    }
  }
  return $count
}
proc port_registers {macro port root} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${port}_DOUT* $name]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
        lappend registers [$load getInst]
      }
    }
  }
  if {[ungated_count $registers $root] > 0} {
    return $registers
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${port}_ADDR* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^sg13g2_s?df} [[[$other getInst] getMaster] getName]]} {
        lappend registers [$other getInst]
      }
    }
  }
  if {[ungated_count $registers $root] > 0} {
    return $registers
  }
  set registers {}
  set unit [join [lrange [split [string map {. /} [$macro getName]] /] 0 end-1] /]/
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $unit [string map {. /} [$inst getName]]] == 0 && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}
proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
# A register's clock net counts only if buffers alone lead from it back to the macro's own clock, so that a macro is
# never hung behind a clock gate.
proc ungated_leaf {register root} {
  set leaf [[$register findITerm CLK] getNet]
  set net $leaf
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {$net eq $root} {
      return $leaf
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
foreach entry $macro_clocks {
  lassign $entry pin root
  set macro [$pin getInst]
  set port [string index [[$pin getMTerm] getName] 0]
  set counts [dict create]
  foreach register [port_registers $macro $port $root] {
    set clock_net [ungated_leaf $register $root]
    if {$clock_net ne ""} {
      dict incr counts $clock_net
    }
  }
  if {[dict size $counts] == 0} {
    error "no reference register for [$macro getName]/[[$pin getMTerm] getName]"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  # three stages above the leaf, through a buffer of the tree's type at the pin: the pin then arrives two stages ahead
  # of the leaf's registers with a sharp edge (hung on a tree net directly, four pins saw up to 0.47 ns of slew
  # against the macros' limit of 0.38 ns)
  set target $leaf
  foreach level {1 2 3} {
    set driver [$target getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL" || [loads_of $above] >= 8} {
      break
    }
    set target $above
  }
  if {[loads_of $target] >= 8} {
    error "no room on the tree for [$macro getName]/[[$pin getMTerm] getName]: [$target getName] has [loads_of $target] loads"
  }
  set name [string map {/ _ . _} [$macro getName]]_[[$pin getMTerm] getName]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $cts_buffers end]] clkbuf_macro_$name]
  set branch [odb::dbNet_create [ord::get_db_block] clknet_macro_$name]
  $branch setSigType CLOCK
  set pin_box [$pin getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $target
  [$buffer findITerm X] connect $branch
  $pin connect $branch
  puts [format "macro clock %s/%s from %s through %s (%d reference registers, most on %s)" [$macro getName] \
    [[$pin getMTerm] getName] [$target getName] [$buffer getName] [llength [port_registers $macro $port $root]] [$leaf getName]]
}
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
repair_design -slew_margin 10 -cap_margin 10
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
