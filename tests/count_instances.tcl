set database [expr {[info exists ::env(COUNT_DB)] ? $::env(COUNT_DB) : "build/vendace/final/6_final.odb"}]
if {![file exists $database]} {
  puts "count_instances: FAIL, no database $database"
  exit 1
}
read_db $database

# Physical-only cells are left out of the base, since the ECO rules count the design's logic and macros.
set physical_patterns {sg13g2_fill_* sg13g2_decap_* sg13g2_antenna* *tap*}

set base 0
set left_out 0
array set by_master {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set physical 0
  foreach pattern $physical_patterns {
    if {[string match $pattern $master]} {
      set physical 1
      break
    }
  }
  if {$physical} {
    incr left_out
    if {![info exists by_master($master)]} {
      set by_master($master) 0
    }
    incr by_master($master)
  } else {
    incr base
  }
}

foreach master [lsort [array names by_master]] {
  puts "left out: $master $by_master($master)"
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts "FIGURE instances_all [expr {$base + $left_out}]"
puts "FIGURE instances_macros $macros"
puts "FIGURE instances_base $base"
puts "FIGURE eco_limit_3pct [expr {int(floor(0.03 * $base))}]"
