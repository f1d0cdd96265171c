source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macros.tcl

read_db $place_db
source [file dirname [info script]]/read_liberty.tcl
read_sdc [file rootname $place_db].sdc
source [file dirname [info script]]/layer_rc.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports_dir
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc database_units {value} {
  return [expr {int(round($value * $::dbu))}]
}

# zones
# A zone is a stretch of rows that no macro or keep-out divides: a channel between two facing macros, the west
# middle region, the east band, the corridor, the slot west of the keep-out and the centre north of it. Registers
# are clustered zone by zone, so that no leaf net crosses a macro to reach them.
lassign [macro_box u_ped_r1/u_macro] - - west_edge r_inner_high
lassign [macro_box u_ped_p0/u_macro] - - - phi_inner_high
lassign [macro_box u_geom/u_macro] geom_west geom_low - geom_high
lassign [macro_box u_clu_r0/u_macro] east_edge
lassign [macro_box u_clu_r1/u_macro] - - - r_inner_buffer_high
lassign [macro_box u_clu_p0/u_macro] - phi_inner_buffer_low - phi_inner_buffer_high
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
lassign $keepout keepout_west - - keepout_high
set west_edge [expr {$west_edge + $macro_halo}]
set east_edge [expr {$east_edge - $macro_halo}]

proc zone_of {x y} {
  if {$x < $::west_edge} {
    if {$y > $::r_inner_high} {
      return west_r_channel
    } elseif {$y > $::phi_inner_high} {
      return west_middle
    }
    return west_phi_channel
  }
  if {$x > $::east_edge && $y > $::r_inner_buffer_high} {
    return east_r_channel
  }
  if {$x > $::east_edge && $y > $::geom_high} {
    return east_band
  }
  if {$x > $::geom_west - $::macro_halo && $y > $::phi_inner_buffer_high && $y < $::geom_low} {
    return east_loader_channel
  }
  if {$x > $::east_edge && $y < $::phi_inner_buffer_low} {
    return east_phi_channel
  }
  if {$y < $::keepout_high && $x < $::keepout_west} {
    return centre_slot
  }
  if {$y < $::keepout_high} {
    return centre_corridor
  }
  return centre_north
}

# Every box that a tree buffer must not stand in: the macros with their halos and the keep-out.
set blocked [list $keepout]
foreach path [dict keys $macro_paths] {
  lassign [macro_box $path] x1 y1 x2 y2
  lappend blocked [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}
proc free_spot {x y} {
  set core_box [list [microns [$::core xMin]] [microns [$::core yMin]] [microns [$::core xMax]] [microns [$::core yMax]]]
  lassign $core_box cx1 cy1 cx2 cy2
  set x [expr {min(max($x, $cx1 + 5), $cx2 - 10)}]
  set y [expr {min(max($y, $cy1 + 5), $cy2 - 10)}]
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] [expr {$x1 - 5}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 5}] $y] \
        [list [expr {$y - $y1}] $x [expr {$y1 - 5}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 5}]]]
      set best ""
      foreach move [lsort -real -index 0 $moves] {
        lassign $move - mx my
        if {$mx > $cx1 && $mx < $cx2 && $my > $cy1 && $my < $cy2} {
          set best [list $mx $my]
          break
        }
      }
      lassign $best x y
    }
  }
  return [list $x $y]
}

# tree construction
# An item is a clock input still to be driven, {x y iterm}, at the location where its driver should stand.
set fanout_limit 8
set tree_buffers 0
proc place_buffer {master x y name} {
  lassign [free_spot $x $y] x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus PLACED
  incr ::tree_buffers
  return $inst
}
proc drive {items driver name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}
proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}
proc item_of {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
}
proc zone_items {items} {
  set zones [dict create]
  foreach item $items {
    dict lappend zones [zone_of [lindex $item 0] [lindex $item 1]] $item
  }
  return $zones
}
# recursive bisection across the wider spread, into groups of nearly equal count
proc split_items {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set first [expr {$groups / 2}]
  set count [expr {int(round(double([llength $items]) * $first / $groups))}]
  return [concat [split_items [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [split_items [lrange $sorted $count end] [expr {$groups - $first}]]]
}
# Items are driven in groups of at most the fanout limit, level after level, until one input is left. The leaves
# take the given buffer and every level above them sg13g2_buf_16.
proc grow {items prefix leaf_master} {
  set level 0
  while {[llength $items] > 1} {
    set groups [expr {([llength $items] + $::fanout_limit - 1) / $::fanout_limit}]
    set next {}
    set index 0
    foreach group [split_items $items $groups] {
      lassign [centroid $group] x y
      set name ${prefix}_${level}_$index
      set buffer [place_buffer [expr {$level == 0 ? $leaf_master : "sg13g2_buf_16"}] $x $y clkbuf_$name]
      drive $group $buffer clknet_$name
      lappend next [list {*}[free_spot $x $y] [$buffer findITerm A]]
      incr index
    }
    set items $next
    incr level
  }
  return [lindex $items 0]
}

# clock sinks
set clock_port_net [[$block findBTerm core_clk] getNet]
set free_registers {}
set gates {}
set macro_pins {}
foreach iterm [$clock_port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_registers [item_of $iterm]
  }
}
puts "core_clk sinks: [llength $free_registers] ungated registers, [llength $gates] clock gates, [llength $macro_pins] macro clock pins"

# macro clocks
# Each SRAM clock pin gets a buffer in front of its pins, in the channel with its read registers, and joins that
# zone's tree. Balancing below sets it ahead of the registers.
set zone_members {}
foreach iterm $macro_pins {
  set item [item_of $iterm]
  set name [string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [place_buffer sg13g2_buf_8 {*}[lrange $item 0 1] clkbuf_macro_$name]
  drive [list $item] $buffer clknet_macro_$name
  lappend zone_members [list {*}[free_spot {*}[lrange $item 0 1]] [$buffer findITerm A]]
}

# gated trees
# Each gate's registers get a tree of their own in every zone that they occupy, joined by one buffer that stands
# beside the gate. Gate and buffer go to the middle of those zone trees, or to the largest one's root when the
# middle falls in a zone without the gate's registers.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [item_of $iterm]
    }
  }
  set name [string map {/ _ . _ \\ {} [ {} ] {}} [$gate getName]]
  set parts [zone_items $items]
  set tops {}
  set largest 0
  dict for {zone part} $parts {
    set top [grow $part ${name}_$zone sg13g2_buf_8]
    lappend tops $top
    if {[llength $part] > $largest} {
      set largest [llength $part]
      set largest_top $top
    }
  }
  lassign [free_spot {*}[centroid $tops]] x y
  if {![dict exists $parts [zone_of $x $y]]} {
    lassign $largest_top x y
  }
  set root [place_buffer sg13g2_buf_16 $x $y clkbuf_${name}_root]
  drive $tops $root clknet_${name}_root
  [$root findITerm A] connect $gated_net
  $gate setLocation [database_units [expr {$x - 6}]] [database_units $y]
  lappend zone_members [list $x $y [$gate findITerm CLK]]
}

# ungated registers, zone by zone
dict for {zone items} [zone_items $free_registers] {
  lappend zone_members [grow $items free_$zone sg13g2_buf_8]
}

# zone roots
# The channels between the macros of each column are regions of their own. Their trees reached from the region's tap
# detoured round the macros' open ends on long nets, whose delay the balance below misjudged by up to 0.5 ns.
set regions [dict create]
dict for {zone items} [zone_items $zone_members] {
  set top [grow $items $zone sg13g2_buf_16]
  set region [expr {[string match *_channel $zone] ? $zone : [lindex [split $zone _] 0]}]
  dict lappend regions $region $top
}

# trunk
# One buffer at the core_clk pin drives a chain of repeaters to each region's tap, along the trunk's row first
# and then north or south to the tap. A channel is entered from its open end, so its chain turns in the column of
# rows beside its macros, 20 um outside their halos. The chains' delays are balanced below.
set trunk_spacing 400.0
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [$pin_box xMin]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set channel_x(west) [expr {$west_edge + 20.0}]
set channel_x(east) [expr {$geom_west - $macro_halo - 20.0}]
set root [place_buffer sg13g2_buf_16 $pin_x $pin_y clkbuf_root]
set heads {}
dict for {region tops} $regions {
  lassign [free_spot {*}[centroid $tops]] tap_x tap_y
  set tap [place_buffer sg13g2_buf_16 $tap_x $tap_y clkbuf_tap_$region]
  drive $tops $tap clknet_tap_$region
  set current [list $tap_x $tap_y [$tap findITerm A]]
  if {[string match *_channel $region]} {
    set turn $channel_x([lindex [split $region _] 0])
    set corners [list [list $pin_x $pin_y] [list $turn $pin_y] [list $turn $tap_y] [list $tap_x $tap_y]]
  } else {
    set corners [list [list $pin_x $pin_y] [list $tap_x $pin_y] [list $tap_x $tap_y]]
  }
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {int(ceil($length / $trunk_spacing))}]
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set distance [expr {$length * $stage / $stages}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from x1 y1
      lassign $to x2 y2
      set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$distance <= $leg} {
        set x [expr {$x1 + ($x2 - $x1) * $distance / max($leg, 1e-9)}]
        set y [expr {$y1 + ($y2 - $y1) * $distance / max($leg, 1e-9)}]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set repeater [place_buffer sg13g2_buf_16 $x $y clkbuf_trunk_${region}_$stage]
    drive [list $current] $repeater clknet_trunk_${region}_$stage
    set current [list $x $y [$repeater findITerm A]]
  }
  lappend heads $current
}
drive $heads $root clknet_root
[$root findITerm A] connect $clock_port_net
puts "core_clk tree: $tree_buffers buffers"

# bus clock
# hclk clocks the 92 registers of the AHB slave beside the east pins, and the tree builder serves it.
clock_tree_synthesis -clk_nets [[[$block findBTerm hclk] getNet] getName] -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -buf_list $cts_buffers -repair_clock_nets -dont_use_dummy_load

# The tree builder ends a small tree such as hclk's with one buffer driving all of its leaf buffers, 16 against
# the fanout limit of 8. Such a net's loads are split by position into groups of at most 8, and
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

set_placement_padding -global -left 0 -right 0
detailed_placement

# routed parasitics
# The Steiner estimate does not see that a wire cannot cross a macro north to south (Metal4 is blocked over it
# and Metal5 runs east and west), so the nets into the channels detour round the macros' ends. The tree is
# therefore balanced on a global route with the global-route stage's settings, rerouted after every change.
# The route runs without pin_access: with it, the incremental reroute after pads were taken out stopped the
# session (std::runtime_error in the router's update of pin access data).
set_global_routing_layer_adjustment Metal2 $grt_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $grt_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-Metal5 $grt_adjustment(Metal4)
lassign [macro_box u_ped_p0/u_macro] - - table_east table_top
set slot [list [expr {$table_east + $macro_halo}] [expr {[microns [$core yMin]] + 10}] [expr {$keepout_west - 10}] \
  [expr {$table_top + $macro_halo}]]
foreach layer {Metal2 Metal3} {
  set_global_routing_region_adjustment $slot -layer $layer -adjustment 0.1
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# balance
# The children of every tree node are brought to the same mean register arrival, from the deepest nodes up, by
# chains of sg13g2_buf_4 in front of the earlier children. An SRAM clock counts as arriving macro_lead later than
# it does, so that it ends about that much ahead of the registers beside it, and it never sets its siblings'
# target.
set macro_lead 0.30
set pad_master sg13g2_buf_4
set pad_delay 0.15
set pad_reserve 0.1
set pads 0
proc node_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc node_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}
proc tree_node {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]}]
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# Every input on the tree below the root, with the mean arrival of the registers and macro clock pins under it
# and whether only macro clock pins lie under it, and every node's depth and height.
proc tree_arrivals {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  sta::worst_slack_cmd max
  set ::tree_inputs {}
  set ::tree_depth {}
  set ::tree_height {}
  set stack [list [list [$::block findInst clkbuf_root] 0]]
  set order {}
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] inst depth
    set stack [lrange $stack 0 end-1]
    dict set ::tree_depth $inst $depth
    lappend order $inst
    foreach load [[node_output $inst] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set child [$load getInst]
      if {[tree_node $child]} {
        lappend stack [list $child [expr {$depth + 1}]]
      } else {
        set time [get_property [sta_pin $load] arrival_max_rise]
        set macro [[$child getMaster] isBlock]
        if {$macro} {
          set time [expr {$time + $::macro_lead}]
        }
        dict set ::tree_inputs $load [list $time 1 $macro]
      }
    }
  }
  # sums from the deepest nodes up
  foreach inst [lreverse $order] {
    set sum 0.0
    set count 0
    set macro 1
    set height 0
    foreach load [[node_output $inst] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set child [$load getInst]
      if {[tree_node $child]} {
        lassign [dict get $::tree_inputs [node_input $child]] time weight only_macro
        set height [expr {max($height, [dict get $::tree_height $child])}]
      } else {
        lassign [dict get $::tree_inputs $load] time weight only_macro
      }
      set sum [expr {$sum + $time * $weight}]
      incr count $weight
      set macro [expr {$macro && $only_macro}]
    }
    dict set ::tree_height $inst [expr {$height + 1}]
    dict set ::tree_inputs [node_input $inst] [list [expr {$sum / $count}] $count $macro]
  }
}
proc pad {iterm count} {
  lassign [item_of $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set buffer [place_buffer $::pad_master $x $y clkbuf_pad_$::pads]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $::block clknet_pad_$::pads]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    incr ::pads
  }
}
proc balance_children {inst} {
  set children {}
  set target ""
  foreach load [[node_output $inst] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set child [$load getInst]
    set input [expr {[tree_node $child] ? [node_input $child] : $load}]
    lassign [dict get $::tree_inputs $input] time weight macro
    lappend children [list $load $time $macro]
    if {!$macro && ($target eq "" || $time > $target)} {
      set target $time
    }
  }
  if {$target eq ""} {
    return 0
  }
  set added 0
  foreach child $children {
    lassign $child load time macro
    set count [expr {int(floor(($target - $time) / $::pad_delay + 0.5 - $::pad_reserve))}]
    if {$count > 0} {
      pad $load $count
      incr added $count
    }
  }
  return $added
}
# A pad's delay depends on what it drives, so every level is checked once more after its pads are in: a child
# still early by most of a pad gets one more, and a padded child that ends late loses its first pad.
proc unpad {load} {
  set pad [$load getInst]
  set above [$load getNet]
  set below [[$pad findITerm X] getNet]
  set inputs {}
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  odb::dbInst_destroy $pad
  incr ::tree_buffers -1
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $above
  }
  odb::dbNet_destroy $below
}
proc correct_children {inst} {
  set children {}
  set target ""
  foreach load [[node_output $inst] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set child [$load getInst]
    set input [expr {[tree_node $child] ? [node_input $child] : $load}]
    lassign [dict get $::tree_inputs $input] time weight macro
    set padded [string match clkbuf_pad_* [$child getName]]
    lappend children [list $load $time $macro $padded]
    if {!$macro && !$padded && ($target eq "" || $time > $target)} {
      set target $time
    }
  }
  if {$target eq ""} {
    return 0
  }
  set changed 0
  foreach child $children {
    lassign $child load time macro padded
    if {$target - $time > $::pad_delay * (0.5 + $::pad_reserve)} {
      pad $load 1
      incr changed
    } elseif {$padded && $time - $target > $::pad_delay * (0.5 - $::pad_reserve)} {
      unpad $load
      incr changed
    }
  }
  return $changed
}
proc correct_tree {} {
  set nodes {}
  dict for {inst depth} $::tree_depth {
    if {[dict get $::tree_height $inst] >= 2 && ![string match clkbuf_pad_* [$inst getName]]} {
      lappend nodes $inst
    }
  }
  set changed 0
  foreach inst $nodes {
    incr changed [correct_children $inst]
  }
  return $changed
}

set_propagated_clock [get_clocks core_clk]
tree_arrivals
set deepest 0
dict for {inst depth} $tree_depth {
  set deepest [expr {max($deepest, $depth)}]
}
for {set depth $deepest} {$depth >= 0} {incr depth -1} {
  set nodes {}
  dict for {inst node_depth} $tree_depth {
    if {$node_depth == $depth && [dict get $tree_height $inst] >= 2} {
      lappend nodes $inst
    }
  }
  set added 0
  foreach inst $nodes {
    incr added [balance_children $inst]
  }
  set changed 0
  if {$added > 0} {
    tree_arrivals
    foreach inst $nodes {
      incr changed [correct_children $inst]
    }
    if {$changed > 0} {
      tree_arrivals
    }
  }
  puts "balance at depth $depth: $added pad buffers, $changed corrected"
}
# one more pass over the whole tree, since pads change the loads of the levels above them
puts "balance, whole tree: [correct_tree] corrected"
global_route -end_incremental

set pad_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_pad_*]]
puts "core_clk tree: $tree_buffers buffers, $pad_count of them pads"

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
