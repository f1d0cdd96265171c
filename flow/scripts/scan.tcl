proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {items key order} {
  set keyed {}
  foreach item $items {
    lappend keyed [list [lindex [inst_point $item] $key] $item]
  }
  return [lmap pair [lsort -real -index 0 $order $keyed] {lindex $pair 1}]
}

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {name point} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] $name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc is_sync_first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match {*_sync/meta*} $name] || [string match {u_core_rst/meta*} $name]}]
}

# scan flops by clock
set block [ord::get_db_block]
set scan_buffer sg13g2_buf_4
set flops(core_clk) {}
set flops(hclk) {}
foreach clock {core_clk hclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
      error "[$inst getName] on $clock is not a scan flop"
    }
    lappend flops($clock) $inst
  }
}
set core_chains 15
set bus_chain 15

# chains by location
# Core flops are cut into strips of equal count by x, ordered as the scan-in pins are. Each chain runs south through
# the west half of its strip and north through the east half, so it starts and ends under the north edge.
set core_flops [sort_by $flops(core_clk) 0 -increasing]
set strip_size [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chain_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_ports [list [lindex [port_point "scan_in\[$chain\]"] 0] $chain]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set members [lrange $core_flops [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
  set half [expr {[llength $members] / 2}]
  set down [sort_by [lrange $members 0 [expr {$half - 1}]] 1 -decreasing]
  set up [sort_by [lrange $members $half end] 1 -increasing]
  set chain_order([lindex $chain_ports $strip 1]) [concat $down $up]
}

set bus_flops [sort_by $flops(hclk) 0 -increasing]
set half [expr {[llength $bus_flops] / 2}]
set chain_order($bus_chain) [concat [sort_by [lrange $bus_flops 0 [expr {$half - 1}]] 1 -decreasing] \
  [sort_by [lrange $bus_flops $half end] 1 -increasing]]

# no chain ends on a synchronizer's first stage
foreach chain [array names chain_order] {
  set order $chain_order($chain)
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_sync_first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set tail [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $tail
    set chain_order($chain) $order
  }
}

# scan enable to every flop, after its port buffer
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
  set enable [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
puts "scan enable net: [$enable getName], [llength [$enable getITerms]] loads before stitching"
foreach clock {core_clk hclk} {
  foreach inst $flops($clock) {
    [$inst findITerm SCE] connect $enable
  }
}

# stitch
set stitched 0
foreach chain [lsort -integer [array names chain_order]] {
  set order $chain_order($chain)
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set in_buffer [port_buffer scan_in_buffer_$chain [inst_point [lindex $order 0]]]
  [$in_buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set previous [scan_net scan_in_$chain]
  [$in_buffer findITerm X] connect $previous

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
    incr stitched
  }

  # the port was tied low in the netlist
  set out_net [[$block findBTerm $out_port] getNet]
  foreach it [$out_net getITerms] {
    set driver [$it getInst]
    $it disconnect
    if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $driver
    }
  }
  set out_buffer [port_buffer scan_out_buffer_$chain [inst_point [lindex $order end]]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts "scan flops stitched: $stitched of [expr {[llength $flops(core_clk)] + [llength $flops(hclk)]}]"
