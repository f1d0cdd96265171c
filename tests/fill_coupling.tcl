# the fill's coupling: setup at the slow corner or hold at the fast corner of a filled final database, extracted
# without and with its metal fill, on the 20 worst endpoints
# Sign-off's extraction leaves fill out, so this check times the block with it. It fails on a negative slack with
# the fill, and on anything that stops it from judging.
# env: FILL_DB, FILL_SDC, FILL_CORNER (slow or fast), FILL_OUT (the report), CORE_PERIOD (read by the SDC)
proc fail {message} {
  puts "fill_coupling: FAIL, $message"
  exit 1
}

foreach name {FILL_DB FILL_SDC FILL_CORNER FILL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set fill_db [file normalize $::env(FILL_DB)]
set fill_sdc [file normalize $::env(FILL_SDC)]
set fill_out [file normalize $::env(FILL_OUT)]
set corner $::env(FILL_CORNER)
switch $corner {
  slow {
    set check setup
    set path_delay max
    set rc_scale 1.12
  }
  fast {
    set check hold
    set path_delay min
    set rc_scale 0.88
  }
  default {
    fail "FILL_CORNER is $corner, not slow or fast"
  }
}
foreach file [list $fill_db $fill_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

cd [file dirname [info script]]/..
source flow/scripts/settings.tcl
file mkdir [file dirname $fill_out]
file delete -force $fill_out

# one corner a session
# Only the corner asked for is defined, because the hand-off views written with both corners loaded took the slow
# delays at the fast corner.
set corner_names [list $corner]
read_db $fill_db
source flow/scripts/read_liberty.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
  fail "$fill_db holds no fill"
}

# via resistance
# The database holds the flow's fitted via values, so every cut layer takes the technology LEF's own, as sign-off
# extracts with them.
set lef [open $tech_lef]
set layer ""
foreach line [split [read $lef] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && ![info exists lef_ohms($layer)] && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    set lef_ohms($layer) $ohms
  }
}
close $lef
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [info exists lef_ohms([$layer getName])]} {
    $layer setResistance $lef_ohms([$layer getName])
  }
}

# The nominal extraction is scaled as sign-off scales it for the corner, and read into the timer.
proc extract {label} {
  global platform_dir fill_out rc_scale corner
  set nominal [file rootname $fill_out]_$label.nominal.spef
  set scaled [file rootname $fill_out]_$label.spef
  file delete -force $nominal $scaled
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $nominal
  if {![file exists $nominal]} {
    fail "the extraction $label found no net"
  }
  exec python3 flow/util/scale_spef.py $nominal $scaled $rc_scale
  file delete $nominal
  if {[catch {exec grep -c {^\*D_NET} $scaled} nets] || $nets == 0} {
    fail "the extraction $label found no net"
  }
  read_spef -corner $corner $scaled
  puts "fill_coupling: $label, $nets nets extracted"
  return [list $scaled $nets]
}

proc worst_endpoints {count} {
  set worst {}
  foreach path [find_timing_paths -path_delay $::path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set ranked {}
  dict for {name slack} $worst {
    lappend ranked [list $name $slack]
  }
  return [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]]
}

proc endpoint_slack {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    fail "no pin or port $name"
  }
  set paths [find_timing_paths -to $pins -path_delay $::path_delay]
  if {[llength $paths] == 0} {
    fail "no $::check path to $name"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  if {abs($slack) > 1e6} {
    fail "$name has no $::check check"
  }
  return $slack
}

# without fill
# The SDC takes its port budgets from a register near the mean clock arrival, so the parasitics are read ahead of it.
# They are read again after it, as at sign-off, because the timer keeps the nets that it reduced while the SDC ran.
define_process_corner -ext_model_index 0 X
lassign [extract without_fill] plain_spef plain_nets
read_sdc $fill_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef -corner $corner $plain_spef

set endpoints [worst_endpoints 20]
if {[llength $endpoints] == 0} {
  fail "no $check endpoint"
}
set plain_worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set plain_total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]

# fill as ground metal
# The extractor skips fill objects, and neither it nor the timer models a floating conductor (a net of its own for each
# shape would still be coupled to ground by the timer). Every fill shape is therefore added to the ground net as a
# special wire. A wire sees at least as much capacitance to grounded fill as to floating fill, so the change found is
# an upper bound.
set ground ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND" && [$net isSpecial]} {
    set ground $net
    break
  }
}
if {$ground eq ""} {
  fail "no special ground net to carry the fill"
}
set fill_wire [odb::dbSWire_create $ground ROUTED]
foreach fill $fills {
  set rect [$fill getRect]
  odb::dbSBox_create $fill_wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
}
lassign [extract with_fill] filled_spef filled_nets
if {$filled_nets != $plain_nets} {
  fail "the extraction with fill found $filled_nets nets against $plain_nets"
}
# The port budgets follow the clock arrival, so the SDC is read again with the fill's extraction, as above.
read_sdc $fill_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef -corner $corner $filled_spef

set filled_worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set filled_total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
set filled_endpoints [worst_endpoints 20]
set width 14
foreach end [concat $endpoints $filled_endpoints] {
  set width [expr {max($width, [string length [lindex $end 0]])}]
}

set rows {}
set worst_change ""
foreach end $endpoints {
  lassign $end name plain
  set filled [endpoint_slack $name]
  set change [expr {$filled - $plain}]
  if {$worst_change eq "" || $change < $worst_change} {
    set worst_change $change
  }
  lappend rows [list $name $plain $filled $change]
}
lappend rows [list "worst slack" $plain_worst $filled_worst [expr {$filled_worst - $plain_worst}]]
lappend rows [list "total negative" $plain_total $filled_total [expr {$filled_total - $plain_total}]]

# report
set report [open $fill_out w]
puts $report "$check at the $corner corner, capacitance scaled by $rc_scale"
puts $report "database $fill_db"
puts $report "[llength $fills] fill shapes added to [$ground getName], $plain_nets nets extracted"
puts $report ""
puts $report [format "%-${width}s %12s %12s %8s" endpoint "without fill" "with fill" change]
foreach row $rows {
  puts $report [format "%-${width}s %12.3f %12.3f %8.3f" {*}$row]
}
puts $report ""
puts $report "worst endpoints with fill"
puts $report [format "%-${width}s %12s" endpoint "with fill"]
foreach end $filled_endpoints {
  puts $report [format "%-${width}s %12.3f" {*}$end]
}
set summary [format "fill coupling: %s worst change %.3f ns over %d endpoints" $check $worst_change [llength $endpoints]]
puts $report $summary
# The block must keep its margin with the fill: a negative slack with the fill fails, whatever it was without.
if {$filled_worst < 0} {
  set verdict [format "FAIL, worst %s slack with the fill %.3f ns (%.3f ns without)" $check $filled_worst $plain_worst]
} else {
  set verdict [format "PASS, worst %s slack with the fill %.3f ns (%.3f ns without)" $check $filled_worst $plain_worst]
}
puts $report "fill_coupling: $verdict"
close $report
puts $summary
puts "fill_coupling: $verdict"
if {$filled_worst < 0} {
  exit 1
}
