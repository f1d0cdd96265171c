# second round on revision A: slew and capacitance behind the first round's hold buffers, and slow clock edges
# The first round's delay cells drive long nets to SRAM inputs and other far loads, which have parasitics only once
# that round is routed and extracted. repair_design cannot mend them here, since it judges each net by its own
# estimate and a net with read parasitics has none (EST-0027), so the pins that the extraction shows over a limit are
# buffered directly: a buf_4 in front of each input over the slew limit or, at an SRAM, over three quarters of it, and
# one beside each driver over the capacitance or slew limit, taking all of its loads; a driver over the fanout limit
# hands its farthest loads to a buffer among them. Each driver over nine tenths of its capacitance limit gets a buffer
# as well, and each SRAM input whose hold slack rests on the delay of its last stage gets a delay cell in front of it.
# A weak driver of a long net on a path near a setup miss gets a buf_8 that takes its loads. Setup and hold are
# otherwise left alone.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set block [ord::get_db_block]
set edit_count 0

proc find_iterm {pin_name} {
  set inst_name [file dirname $pin_name]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return [$inst findITerm [file tail $pin_name]]
}

proc new_buffer {x y input_net {master ""}} {
  if {$master eq ""} {
    set master $::buffer_master
  }
  # a name that an earlier round has not taken
  set name eco_buf_[incr ::edit_count]
  while {[$::block findInst $name] ne "NULL"} {
    set name eco_buf_[incr ::edit_count]
  }
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  return $output
}

proc limit_violators {section} {
  set report $::reports_dir/round_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set pins {}
  set current ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line - current]} {
      continue
    }
    if {$current eq $section && [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

# SRAM inputs whose hold rests on their last stage (flow/eco_edits/sram_hold_guard.tcl), judged before any edit
source [file dirname [info script]]/sram_hold_guard.tcl
set hold_pins [sram_hold_find]

# weak drivers of long nets on the paths near a setup miss, judged before any edit (flow/eco_edits/slow_drivers.tcl)
# Sign-off's extraction can read a path slower than the round's own extraction, most where a weak driver, such as a
# buf_1 of the placement stage's repair, drives a long net with a slow edge. Each driver with an edge over 0.8 ns (as in revision B's second round) on a path under 0.1 ns, about what routing a round's repairs gives
# back of their estimate, gets a buf_8 below, unless the capacitance pass buffers it already.
source [file dirname [info script]]/slow_drivers.tcl
set slow_drivers [slow_drivers_find 0.1 0.8]

# Drivers over the fanout limit come first: the loads beyond the limit less one, the farthest from the driver, go
# behind a buffer placed among them, so that the driver keeps the limit, which a repair buffer of the first round's
# stages can exceed.
proc fanout_violators {} {
  set report $::reports_dir/round_fanout.rpt
  report_check_types -max_fanout -violators > $report
  set handle [open $report]
  set found [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+\(VIOLATED\)} $line - pin limit fanout]} {
      dict set found $pin $limit
    }
  }
  close $handle
  return $found
}
dict for {pin_name limit} [fanout_violators] {
  set driver [find_iterm $pin_name]
  set net [$driver getNet]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  set count [expr {[llength $loads] - $limit + 1}]
  if {$count > $limit} {
    error "fanout violator $pin_name drives [llength $loads] loads, more than one buffer can take"
  }
  set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$count - 1}]]
  set x 0
  set y 0
  foreach load $far {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set output [new_buffer [expr {$x / $count}] [expr {$y / $count}] $net]
  foreach load $far {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $output
  }
  puts "fanout: $count of [llength $loads] loads of $pin_name behind eco_buf_$edit_count"
}

# A driver's own pin over the slew limit drives too much, and is treated as a capacitance violator.
set drivers [lsort -unique [limit_violators capacitance]]

# drivers near their capacitance limit
# The round routes the nets around its edits again, which can take a driver under its capacitance limit at the start
# over it at the end. So each driver of a signal net that is over nine tenths of its
# Liberty limit at the start is treated as a capacitance violator too. The limits are read from the cells' Liberty
# view at the slow corner, and each is checked in turn as a design limit of nine tenths of itself, of which only the
# pins whose own limit it is count.
set cap_share 0.9
set cap_limits [dict create]
foreach library $cell_libs(slow) {
  set handle [open $library]
  set cell ""
  set lib_pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line - cell]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line - lib_pin]} {
      continue
    }
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line - value]} {
      dict set cap_limits $cell/$lib_pin $value
    }
  }
  close $handle
}
if {[dict size $cap_limits] == 0} {
  error "no capacitance limit read from $cell_libs(slow)"
}
set near_cap 0
foreach limit [lsort -unique -real [dict values $cap_limits]] {
  set_max_capacitance [expr {$cap_share * $limit}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line - pin_name load]} {
      continue
    }
    # A top-level port (an input such as scan_in[15], whose net carries the design limit set above) is no cell pin
    # and has no Liberty limit in the table, so it is no driver of this pass.
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      if {[get_ports -quiet $pin_name] eq ""} {
        error "capacitance violator $pin_name is neither a pin nor a port"
      }
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getNet] getSigType] ne "SIGNAL" || $pin_name in $drivers} {
      continue
    }
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {[dict exists $cap_limits $key] && [dict get $cap_limits $key] == $limit} {
      lappend drivers $pin_name
      incr near_cap
      puts [format "near capacitance limit: %s at %s pF of %s pF" $pin_name $load $limit]
    }
  }
}
# a design limit far above every Liberty limit, which the tightest limit of each pin never takes
set_max_capacitance 1000 [current_design]
puts "drivers over $cap_share of their capacitance limit: $near_cap"
foreach pin_name [limit_violators slew] {
  set iterm [find_iterm $pin_name]
  if {[$iterm isOutputSignal]} {
    if {$pin_name ni $drivers} {
      lappend drivers $pin_name
    }
    continue
  }
  if {![$iterm isInputSignal]} {
    error "slew violator $pin_name is neither an input nor an output"
  }
  if {[dict exists $hold_pins $pin_name]} {
    continue
  }
  set box [$iterm getBBox]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_buffer [$box xMin] [expr {[$box yMin] - 3000}] $net]
  puts "slew: $pin_name behind eco_buf_$edit_count"
}

# SRAM inputs near their slew limit
# Each antenna pass of a round routes every net that ends on an SRAM pin again from its guide (flow/scripts/eco.tcl,
# antennas), so such a net's slew changes with the round even where its driver does not, and can pass the SRAMs' limit
# of 0.5952 ns (their Liberty views give it to every input) at the end of a round that began well under it. So each
# SRAM input whose slew is over three quarters of that limit at the start of
# the round gets a buf_4 in front of it as well, close to the pin, and a new route of its long net then loads only
# that buffer's input, whose limit is the cells' 2.5 ns.
set sram_slew_limit 0.5952
set sram_slew_share 0.75
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      error "no timing pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $sram_slew_share * $sram_slew_limit || [dict exists $hold_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    $iterm disconnect
    $iterm connect [new_buffer [$box xMin] [expr {[$box yMin] - 3000}] $net]
    incr sram_pins
    puts [format "SRAM input %s/%s at %.3f ns behind eco_buf_%d" [$inst getName] [[$iterm getMTerm] getName] $slew \
      $edit_count]
  }
}
puts "SRAM inputs over [expr {$sram_slew_share * $sram_slew_limit}] ns buffered: $sram_pins"
sram_hold_insert $hold_pins eco_hold

# SRAM outputs near their capacitance limit
# The antenna passes route the nets of SRAM outputs again as well. After the first round's 0.25 ns margin this round
# took u_ped_r0/u_macro/A_DOUT[33] from 61.8 fF at its start to 67.15 fF in sign-off's extraction of its result,
# against the macros' 64 fF. So each SRAM output whose load is over three quarters of that at the start of the round
# gets a buffer beside its pin that takes all of its loads.
set sram_cap_limit 0.064
set sram_cap_share 0.75
set sram_outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [[$iterm getNet] getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text - low high]} {
      error "no capacitance reported for the net of [$inst getName]/[[$iterm getMTerm] getName]: $text"
    }
    set load [expr {$high eq "" ? $low : max($low, $high)}]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {$load > $sram_cap_share * $sram_cap_limit && $pin_name ni $drivers} {
      lappend drivers $pin_name
      incr sram_outputs
      puts [format "SRAM output %s/%s loaded with %.4f pF" [$inst getName] [[$iterm getMTerm] getName] $load]
    }
  }
}
puts "SRAM outputs over [expr {$sram_cap_share * $sram_cap_limit}] pF buffered: $sram_outputs"

slow_drivers_insert [dict filter $slow_drivers script {pin_name figures} {expr {$pin_name ni $drivers}}] eco_slow

foreach pin_name $drivers {
  set driver [find_iterm $pin_name]
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set iterm
  }]
  lassign [[$driver getInst] getLocation] x y
  if {[[[$driver getInst] getMaster] isBlock]} {
    set box [$driver getBBox]
    lassign [list [$box xMin] [expr {[$box yMin] - 3000}]] x y
  }
  set output [new_buffer $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts "capacitance: [llength $loads] loads of $pin_name behind eco_buf_$edit_count"
}
global_connect

# register clock pins with a slow edge
# The tree builder ran some leaf nets far from their buffers (one from the lane area to read registers at a cluster
# buffer's pins), so their far registers broke the clock-pin slew limit. Such registers get a buffer of the tree's
# type among them, driven from their leaf net, so the long wire ends on one pin. The tree is opened for this round
# only. The limit is sign-off's 150 ps at the typical corner, read at the slow corner, whose slew is always the larger.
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
