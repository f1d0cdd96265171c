# Weak drivers of long nets on the paths that miss, or come close to missing, setup at the slow corner
# A gate of small drive that feeds a long net has an edge of a nanosecond or more at the slow corner, and its delay
# grows with every femtofarad that the net's route and the metal fill around it add. Setup repair cannot buffer such a
# net in a round that reads an extraction, since a net that it creates has no parasitics there (EST-0027). So the
# rounds that read their paths from sign-off's extraction put a buf_8 beside each such driver, which takes all of the
# driver's loads, and the gate then drives only the short net to the buffer.
# slow_drivers_find reads the paths at the slow corner whose slack is under SLACK_MAX (up to 200 endpoints, one path
# each) and returns each driver's output pin on them whose edge is over SLOW_EDGE ns, with its edge, its load and the
# least hold slack at the pin, which the new buffer's shorter delay takes from. A round calls it before any edit of
# its own, and slow_drivers_insert then buffers them, each as PREFIX_N.

proc slow_drivers_find {slack_max slow_edge} {
  set report $::reports_dir/round_slow_paths.rpt
  report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack_max \
    -fields {slew cap fanout} -format full -digits 3 > $report
  set found [dict create]
  set paths 0
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      incr paths
    }
    # fanout, capacitance, slew, delay, time, edge, pin (cell)
    if {[regexp {^\s+\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((sg13g2_\w+)\)} $line - load slew \
      pin_name cell]} {
      if {$slew > $slow_edge && ![dict exists $found $pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          error "no timing pin $pin_name in the slow paths"
        }
        dict set found $pin_name [list $cell $slew $load [get_property $pin slack_min]]
      }
    }
  }
  if {$paths == 0 && ![string match "*No paths found*" $text]} {
    error "no path read from $report"
  }
  puts "paths under $slack_max ns at the slow corner: $paths, drivers on them with an edge over $slow_edge ns:\
    [dict size $found]"
  dict for {pin_name figures} $found {
    puts [format "slow driver %s (%s): edge %.3f ns, load %.3f pF, least hold slack at the pin %.3f ns" $pin_name \
      {*}$figures]
  }
  return $found
}

proc slow_drivers_insert {drivers prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  dict for {pin_name figures} $drivers {
    set inst_name [file dirname $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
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
    set name ${prefix}_[incr count]
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr count]
    }
    set buffer [odb::dbInst_create $block $master $name]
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
}
