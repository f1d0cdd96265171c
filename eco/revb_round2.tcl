# revision B, round 2: weak drivers of long nets on the paths that still miss 8.5 ns
# The first round's setup repair left the phi front end's worst paths 0.22 ns short. Each runs through a gate of the
# smallest drive (u_fe_p/_14915_, an o21ai_1, which has no larger size in the kit) that drives a long net with a 2.0 ns
# edge at the slow corner, 1.6 ns of the path. The repair could not buffer it, since a net that it creates has no
# parasitics in a round that reads an extraction. Here every driver on a path that misses, whose output edge is over
# 0.8 ns at the slow corner, gets a buf_8 beside it that takes all of its loads, so the gate drives only a short net.
# SRAM inputs whose hold rests on their last stage get a delay cell first (flow/eco_edits/sram_hold_guard.tcl)
source flow/eco_edits/sram_hold_guard.tcl
sram_hold_insert [sram_hold_find] revb2_hold
set slow_edge 0.8
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

set report $reports_dir/round_failing_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 \
  -fields {slew cap fanout} -format full > $report
set drivers {}
set paths 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[string match "Startpoint:*" $line]} {
    incr paths
  }
  # fanout, capacitance, slew, delay, time, edge, pin (cell)
  if {[regexp {^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)\s+\(sg13g2_} $line - slew pin]} {
    if {$slew > $slow_edge && $pin ni $drivers} {
      lappend drivers $pin
    }
  }
}
close $channel
puts "paths that miss at the slow corner: $paths, drivers on them with an edge over $slow_edge ns: [llength $drivers]"

set added 0
foreach pin_name $drivers {
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    error "no instance for $pin_name"
  }
  set driver [$inst findITerm [file tail $pin_name]]
  set net [$driver getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    error "$pin_name drives a [$net getSigType] net"
  }
  set loads [lmap iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set iterm
  }]
  set name revb2_buf_[incr added]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts "long net: [llength $loads] loads of $pin_name behind $name"
}
global_connect
