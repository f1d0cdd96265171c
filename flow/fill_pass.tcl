source [file dirname [info script]]/scripts/settings.tcl

# one pass of a revision's metal fill, measured on the database that it is drawn on
# The first pass chooses the nets from the round's extraction of its routed result; every pass then draws the fill,
# writes the database, extracts it with the fill as grounded metal at the slow corner and widens the room of every net
# on a path whose setup slack with fill is under the margin. The caller runs passes until one ends with no such path.
# Exit status: 0 when the pass found no path under the margin, 10 when another pass is needed.
set pass [setting FILL_PASS 1]
set last_pass [setting FILL_LAST_PASS 4]
set pass_db [setting FILL_PASS_DB $final_db]
set pass_sdc [file rootname $pass_db].sdc
set room_file [file rootname $pass_db]_fill_room.txt
set report_file [file rootname $pass_db]_fill_pass_$pass.txt

# The margin keeps the fill coupling check's bound, which extracts the same database the same way, clear of zero.
set fill_pass_margin 0.02
set widened_side_gap 2.0

set corner_names slow
read_db $pass_db
source [file dirname [info script]]/scripts/read_liberty.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/metal_fill.tcl
set block [ord::get_db_block]

proc read_timing {spef} {
  read_spef -corner slow $spef
  read_sdc $::pass_sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef -corner slow $spef
}

# room of the first pass, from the routed result without fill
if {$pass == 1} {
  read_timing [file rootname $pass_db]_slow.spef
  set room [fill_starting_room]
} else {
  set room [dict create]
  set channel [open $room_file]
  while {[gets $channel line] >= 0} {
    lassign $line name gap side whole
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name of the fill's room in $pass_db"
    }
    dict set room $net [list $gap $side $whole]
  }
  close $channel
}

# fill
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
fill_metal [fill_rules_file [file dirname $pass_db]] $room
write_db $pass_db
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file rootname $pass_db].def

# extraction with the fill as grounded metal
# The cut layers take the technology LEF's resistance, as sign-off extracts with them.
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
set ground ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND" && [$net isSpecial]} {
    set ground $net
    break
  }
}
if {$ground eq ""} {
  error "no special ground net to carry the fill"
}
set fill_wire [odb::dbSWire_create $ground ROUTED]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  odb::dbSBox_create $fill_wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal [file rootname $pass_db]_fill_pass.nominal.spef
set scaled [file rootname $pass_db]_fill_pass.spef
write_spef $nominal
exec python3 [file dirname [info script]]/util/scale_spef.py $nominal $scaled 1.12
file delete $nominal
read_timing $scaled
file delete $scaled

# nets under the margin with the fill
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set under [fill_critical_nets [list [list $fill_pass_margin 0]]]
set added {}
set widened {}
set unresolved {}
dict for {net -} $under {
  set slack [dict get $::fill_net_slack $net]
  if {![dict exists $room $net]} {
    dict set room $net [list [lindex $fill_critical_tiers 0 1] $fill_critical_side_gap 0]
    lappend added [list [$net getName] $slack]
  } elseif {![lindex [dict get $room $net] 2]} {
    lassign [dict get $room $net] gap side
    dict set room $net [list $gap [expr {max($side, $widened_side_gap)}] 1]
    lappend widened [list [$net getName] $slack]
  } else {
    lappend unresolved [list [$net getName] $slack]
  }
}

set channel [open $room_file w]
dict for {net net_room} $room {
  puts $channel [list [$net getName] {*}$net_room]
}
close $channel
set report [open $report_file w]
puts $report [format "fill pass %d: worst setup slack with fill %.3f ns at the slow corner, %d nets under %.2f ns:\
  %d given room, %d widened, %d already whole; room at %d nets" $pass $worst [dict size $under] $fill_pass_margin \
  [llength $added] [llength $widened] [llength $unresolved] [dict size $room]]
foreach {label nets} [list added $added widened $widened whole $unresolved] {
  foreach entry [lsort -real -index 1 $nets] {
    puts $report [format "%-8s %8.3f %s" $label [lindex $entry 1] [lindex $entry 0]]
  }
}
close $report
puts [exec head -n 1 $report_file]

if {$worst >= $fill_pass_margin} {
  puts "fill pass $pass: no path under the margin"
  exit 0
}
if {$pass >= $last_pass} {
  error "the fill's room has not converged after $pass passes"
}
if {[llength $added] == 0 && [llength $widened] == 0} {
  error "the fill's room cannot grow: every net under the margin already has whole room"
}
exit 10
