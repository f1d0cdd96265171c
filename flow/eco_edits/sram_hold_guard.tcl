# A guard for the hold of SRAM inputs, for the ECO rounds that route the nets of SRAM pins again
# Each antenna pass of a round routes every net that ends on an SRAM pin again from its guide (flow/scripts/eco.tcl,
# antennas), so the delay of such a net's driver and wire can fall with the round, and an input with ample hold slack
# at the start of the round can end under zero. So each SRAM input's fast hold slack is read at the start of the round with its last stage (the
# driver and the wire to the pin) cut to the least delay that such a stage keeps, and an input under the hold margin
# that way gets a delay cell in front of it, close to the pin. A round judges this before any edit of its own, and such
# a pin takes no other buffer of the round. An input whose setup slack at the slow corner could not carry the delay
# cell is reported and left.
set sram_hold_margin 0.1
set sram_least_last_stage 0.10
set sram_delay_setup_need 1.0

proc sram_hold_find {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "no timing pin $pin_name"
      }
      sta::redirect_string_begin
      report_checks -path_delay min -corner fast -through $pin -format full -digits 4
      set text [sta::redirect_string_end]
      if {[string match "*No paths found*" $text]} {
        continue
      }
      # arrival lines (delay, time, edge, pin) up to the SRAM pin: the one before it is its driver's output
      set times {}
      foreach line [split $text "\n"] {
        if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line - delay time name]} {
          lappend times [list $name $time]
          if {$name eq $pin_name} {
            break
          }
        }
      }
      if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text - slack]} {
        error "no hold slack reported through $pin_name: $text"
      }
      if {[llength $times] < 3 || [lindex $times end 0] ne $pin_name} {
        error "cannot read the last stage of the hold path through $pin_name: $text"
      }
      set last_stage [expr {[lindex $times end 1] - [lindex $times end-2 1]}]
      set guarded [expr {$slack - max(0.0, $last_stage - $::sram_least_last_stage)}]
      if {$guarded >= $::sram_hold_margin} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $::sram_delay_setup_need} {
        puts [format "SRAM input %s: hold %.3f ns, %.3f ns with its last stage of %.3f ns cut, setup %.3f ns: left" \
          $pin_name $slack $guarded $last_stage $setup]
        continue
      }
      dict set found $pin_name [list $slack $guarded $last_stage $setup]
    }
  }
  puts "SRAM inputs with hold on their last stage: [dict size $found]"
  return $found
}

# a delay cell in front of each such input, named PREFIX_N, close to the pin
proc sram_hold_insert {pins prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set count 0
  dict for {pin_name figures} $pins {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "no instance for $pin_name"
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    set net [$iterm getNet]
    set name ${prefix}_[incr count]
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr count]
    }
    set cell [odb::dbInst_create $block $master $name]
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [expr {[$box yMin] - 3000}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    puts [format "SRAM input %s: hold %.3f ns, %.3f ns with its last stage of %.3f ns cut, setup %.3f ns: behind %s" \
      $pin_name {*}$figures $name]
  }
  global_connect
}
