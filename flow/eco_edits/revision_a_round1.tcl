# first round on revision A: the clock tree's delay buffers trimmed on the routed block, then the default repairs
# The tree stage balances the core_clk tree at the slow corner on a global route, with delay buffers of about 0.15 ns.
# On the routed block the east column's channels, whose wires run round the macros' ends, arrive late at both corners
# and the west channels late at the fast corner, so the registers' arrivals spread beyond the fast corner's target
# (design plan, Skew target). Here the arrivals come from sign-off's extraction at each corner, and
# flow/util/clock_trim.py chooses delay buffers to take out of late branches and to put in front of early ones, aiming
# below both corners' targets with room for the change that routing the moved branches brings, while each SRAM port's
# clock keeps its lead over its read registers. Only moves whose changed nets span at most 150 um are allowed: a
# first version with no such limit moved whole branches through the new routes of tap nets, and ended at 0.649 ns at
# the slow corner for a predicted 0.372 ns. The tree is opened for this, which only revision A may do. Slew and
# capacitance, setup and hold are then repaired as in a round without a script.
set trim_slow_aim 0.40
set trim_fast_aim 0.17
set trim_lead 0.05
set trim_span_limit 150
set trim_python [setting ECO_PYTHON /usr/bin/python3]
set block [ord::get_db_block]

# late arrival of the clock's rising edge at a pin, for each corner
proc trim_arrivals {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no timing pin $name"
  }
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] - scene - clock edge kind
    if {$clock ne "core_clk" || $edge ne "^" || $kind ne "(clock"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $arrivals $scene] || $time > [dict get $arrivals $scene]} {
      dict set arrivals $scene $time
    }
  }
  $paths finish
  foreach corner $::corner_names {
    if {![dict exists $arrivals $corner]} {
      error "no core_clk arrival at $name at the $corner corner"
    }
  }
  return [format "%.4f\t%.4f" [dict get $arrivals slow] [dict get $arrivals fast]]
}
# half perimeter of a net's pins, in um
proc net_span {net} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [format %.1f [expr {double($x2 - $x1 + $y2 - $y1) / [[ord::get_db_block] getDefUnits]}]]
}
proc tree_node {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]}]
}
proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock cell [$inst getName] drives nothing"
}
proc edge_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# the tree, from the core_clk port down
sta::worst_slack_cmd max
set tree_file $reports_dir/clock_trim_tree.tsv
set tree [open $tree_file w]
set pending [list [list [[$block findBTerm core_clk] getNet] -]]
set counts [dict create node 0 sink 0 macro 0]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net parent
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_node $inst]} {
      set kind node
      set name [$inst getName]
      lappend pending [list [clock_output $inst] $name]
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macro
      set name [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[edge_register $inst]} {
      set kind sink
      set name [$inst getName]/[[$iterm getMTerm] getName]
    } else {
      continue
    }
    puts $tree "$kind\t$name\t$parent\t[trim_arrivals $iterm]\t[net_span $net]"
    dict incr counts $kind
  }
}

# the registers that capture each SRAM port's read data, through buffers and inverters only
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set output [[$iterm getMTerm] getName]
    set port [expr {[string match A_* $output] ? "A_CLK" : [string match B_* $output] ? "B_CLK" : "CLK"}]
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[edge_register $load_inst]} {
            puts $tree "capture\t[$inst getName]/$port\t[$load_inst getName]/CLK"
            continue
          }
          set cell [lindex [get_lib_cells -quiet */[[$load_inst getMaster] getName]] 0]
          if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend next [clock_output $load_inst]
          }
        }
      }
      set nets $next
    }
  }
}
close $tree
puts "clock trim: tree of [dict get $counts node] buffers and gates, [dict get $counts sink] registers,\
  [dict get $counts macro] SRAM clock pins"

# the moves
set moves_file $reports_dir/clock_trim_moves.tsv
puts [exec $trim_python [file dirname [info script]]/../util/clock_trim.py $tree_file $moves_file \
  --slow-aim $trim_slow_aim --fast-aim $trim_fast_aim --lead $trim_lead --span-limit $trim_span_limit]

set trim_master [[ord::get_db] findMaster sg13g2_buf_4]
set trimmed 0
set channel [open $moves_file]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] move name
  set clock_tree_held 0
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock trim: no instance $name"
  }
  set input [clock_input $inst]
  set above [$input getNet]
  $above setDoNotTouch 0
  $inst setDoNotTouch 0
  if {$move eq "remove"} {
    # the delay buffer's loads go to the net that feeds it
    set below [clock_output $inst]
    $below setDoNotTouch 0
    set loads [lmap iterm [$below getITerms] {
      if {![$iterm isInputSignal]} continue
      [$iterm getInst] setDoNotTouch 0
      set iterm
    }]
    # the round lets go of held objects at its end, so the ones destroyed here leave its lists
    set held_cells [lsearch -all -inline -not -exact $held_cells $inst]
    set held_nets [lsearch -all -inline -not -exact $held_nets $below]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $above
    }
    odb::dbNet_destroy $below
  } elseif {$move eq "add"} {
    # a delay buffer beside the input
    set pad [odb::dbInst_create $block $trim_master clkbuf_trim_[incr trimmed]]
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_trim_$trimmed]
    $net setSigType CLOCK
    [$pad findITerm A] connect $above
    [$pad findITerm X] connect $net
    $input disconnect
    $input connect $net
  } else {
    error "clock trim: unknown move '$line'"
  }
  puts "clock trim: $move $name"
}
close $channel
global_connect

# the default repairs, to a setup margin for the fill
# Metal fill, timed as grounded metal, takes time from the paths that keep their room (the fill coupling check), and
# routing the repairs gives back part of what repair estimates. Setup is therefore repaired to a margin that covers
# both.
set eco_setup_margin 0.25
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -allow_setup_violations \
  -skip_buffer_removal
