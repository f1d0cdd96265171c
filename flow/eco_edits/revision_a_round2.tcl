# second round on revision A: slew and capacitance behind the first round's hold buffers, and slow clock edges
# The first round's delay cells drive long nets to SRAM inputs and other far loads, which have parasitics only once
# that round is routed and extracted, so this round repairs them from its extraction. Setup and hold are left alone.
repair_design -slew_margin 10 -cap_margin 10

# register clock pins with a slow edge
# The tree builder ran some leaf nets far from their buffers (one from the lane area to read registers at a cluster
# buffer's pins), so their far registers broke the clock-pin slew limit. Such registers get a buffer of the tree's
# type among them, driven from their leaf net, so the long wire ends on one pin. The tree is opened for this round only. The limit is sign-off's 150 ps
# at the typical corner, read at the slow corner, whose slew is always the larger.
set clock_slew_limit 0.15
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_limit} {
    dict lappend slow_pins [[[sta::sta_to_db_pin $pin] getNet] getName] [sta::sta_to_db_pin $pin]
  }
}
set block [ord::get_db_block]
set clock_buffers 0
dict for {net_name iterms} $slow_pins {
  set clock_tree_held 0
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set name clkbuf_eco_[incr clock_buffers]
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  puts [format "clock net %s: %d register clock pins over %.2f ns moved behind %s" $net_name [llength $iterms] \
    $clock_slew_limit $name]
}
global_connect
