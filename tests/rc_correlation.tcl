# Generates the timing figures of the record of the wire RC correlation, and the SPEF files that
# tests/rc_correlation.py reads for the net figures. Each side runs in its own session:
#   RC_SIDE   units, before or after (estimates on the global-route database), extracted (sign-off's slow
#             extraction read on RC_DB)
#   RC_DB     database: the global-route database, or the final database that sign-off extracted
#   RC_SPEF   sign-off's slow extraction of the final database
#   RC_DIR    output folder
# A side lists its 20 worst setup endpoints and gives its slack at every endpoint that the other sides have listed so
# far, so that all sides run twice give the full table. The record's figures came from units, before, after, extracted
# on the global-route database and extracted on the final database, in that order, twice.
cd [file dirname [info script]]/..
source flow/scripts/settings.tcl
set rc_dir $::env(RC_DIR)
set side $::env(RC_SIDE)
file mkdir $rc_dir

read_db $::env(RC_DB)
source flow/scripts/read_liberty.tcl
set ::clock_tree_built 1
set ::env(CORE_PERIOD) 8.8
read_sdc flow/constraints/vendace_func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_routing_layers -signal $signal_layers

# A missing endpoint or a failed parasitic read must stop the script, never leave a blank in the table.
proc worst_endpoints {count} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ends {}
  foreach path $paths {
    lappend ends [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
  return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}
proc endpoint_slack {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports $name]
  }
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] == 0} {
    error "no path to $name"
  }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
# set_layer_rc reads its values in the command units, so these change only once the wires are set
proc record {label} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
  set file [open $::rc_dir/slack_$label.tsv w]
  foreach end [worst_endpoints 20] {
    puts $file "[lindex $end 1]\t[format %.3f [lindex $end 0]]"
  }
  close $file
  set scene [sta::find_scene slow]
  puts [format "%s: slow setup wns %.3f ns, tns %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 3 > $::rc_dir/limits_$label.rpt
}
proc read_extraction {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RC_SPEF)] 1]
  read_spef -corner slow $::env(RC_SPEF)
  sta::set_path_divider /
}

switch $side {
  units {
    # One layer at a time takes 1 kohm/um or 1 pF/um and every other a negligible value, so that a net's total is the
    # estimator's own length on that layer (or its via count).
    set tiny 1e-12
    foreach {name resistance_layer capacitance_layer} {m2m3 Metal2 Metal3 m4m5 Metal4 Metal5 viam1 via Metal1} {
      foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set_layer_rc -layer $layer -resistance [expr {$layer eq $resistance_layer ? 1.0 : $tiny}] \
          -capacitance [expr {$layer eq $capacitance_layer ? 1.0 : $tiny}]
      }
      foreach via {Via1 Via2 Via3 Via4 TopVia1} {
        set_layer_rc -via $via -resistance [expr {$resistance_layer eq "via" ? 1.0 : $tiny}]
      }
      estimate_parasitics -global_routing -spef_file $rc_dir/unit_$name.spef
      file rename -force $rc_dir/unit_${name}_slow.spef $rc_dir/unit_$name.spef
      file delete $rc_dir/unit_${name}_fast.spef
    }
    # the same for the Steiner estimate of placement
    set_wire_rc -signal -resistance 1.0 -capacitance 1.0
    set_wire_rc -clock -resistance 1.0 -capacitance 1.0
    estimate_parasitics -placement -spef_file $rc_dir/unit_place.spef
    file rename -force $rc_dir/unit_place_slow.spef $rc_dir/unit_place.spef
    file delete $rc_dir/unit_place_fast.spef
    puts "rc_correlation: units done"
    exit
  }
  before {
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing -spef_file $rc_dir/est_before.spef
  }
  after {
    source flow/scripts/layer_rc.tcl
    estimate_parasitics -global_routing -spef_file $rc_dir/est_after.spef
  }
  extracted {
    read_extraction
    set side extracted_[expr {[string match *grt* [file tail $::env(RC_DB)]] ? "grt" : "final"}]
  }
  default {
    error "unknown side $side"
  }
}
if {[file exists $rc_dir/est_${side}_slow.spef]} {
  file rename -force $rc_dir/est_${side}_slow.spef $rc_dir/est_$side.spef
  file delete $rc_dir/est_${side}_fast.spef
}

set endpoints {}
foreach listing [glob -nocomplain $rc_dir/slack_*.tsv] {
  set source [open $listing]
  foreach line [split [string trim [read $source]] \n] {
    lappend endpoints [lindex [split $line \t] 0]
  }
  close $source
}
record $side
set file [open $rc_dir/endpoints_$side.tsv w]
foreach name [lsort -unique $endpoints] {
  puts $file "$name\t[endpoint_slack $name]"
}
close $file
puts "rc_correlation: $side done"
