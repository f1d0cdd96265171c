source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macros.tcl

read_db $floorplan_db
source [file dirname [info script]]/read_liberty.tcl
read_sdc [file rootname $floorplan_db].sdc
source [file dirname [info script]]/layer_rc.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $reports_dir

# port buffers
buffer_ports

# fences
# Each front end is held in its own channel and the phi clusterizer in the lower part of the west middle region.
# Without them the placer spreads a unit over a table macro and across the keep-out, whose routing blockages it does
# not see, so thousands of the unit's own nets must pass the channel beside u_ped_p0 and overflow into the keep-out
# (P-3). Each fence is one box clear of the macros and their halos, since the placer takes a fence's box as free.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] + int(round($column_width * $dbu))}]
lassign [macro_box u_ped_r0/u_macro] - r_table_top_low
lassign [macro_box u_ped_r1/u_macro] - r_table_low - r_table_high
lassign [macro_box u_ped_p0/u_macro] - phi_table_low - phi_table_high
lassign [macro_box u_ped_p1/u_macro] - - - phi_edge_table_high
set middle_low [expr {$phi_table_high + $macro_halo}]
set middle_high [expr {$r_table_low - $macro_halo}]
set fence_boxes [dict create \
  r_channel [list [expr {$r_table_high + $macro_halo}] [expr {$r_table_top_low - $macro_halo}] {^u_(fe_r|ped_r0|ped_r1)/} {r_raw_*}] \
  phi_channel [list [expr {$phi_edge_table_high + $macro_halo}] [expr {$phi_table_low - $macro_halo}] {^u_(fe_p|ped_p0|ped_p1)/} {phi_raw_*}] \
  phi_middle [list $middle_low [expr {$middle_low + $phi_fence_share * ($middle_high - $middle_low)}] {^u_cl_p/} {}]]
# The placer counts a placement blockage into every fence's fixed area, wherever it lies, so the keep-out's blockage is
# lifted while the placer runs. The keep-out has no rows, so no cell can be placed there meanwhile.
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
# The channel beside u_ped_p0 is kept clear of cells while the placer runs, so that its tracks carry the phi side's
# wires north and the paths around the keep-out.
set halo [expr {int(round($macro_halo * $dbu))}]
set table [[find_macro u_ped_p0/u_macro] getBBox]
lassign [lindex $keepout_boxes 0] keepout_x
set slot_blockage [odb::dbBlockage_create $block [expr {[$table xMax] + $halo}] [$core yMin] $keepout_x \
  [expr {[$table yMax] + $halo}]]

# The loader channel and the phi cluster channel of the east column are emptied of rows while the placer runs, so
# that it puts no lane logic there. Lane cells in those channels joined their lane across u_geom and u_clu_p0, whose
# tracks the macros and their grid fill, and global routing after the tree overflowed by 894 there (P-6). The
# channels then carry only the macros' pin wires to the channel mouths. A row-less area is not counted into the
# fences' fixed area, as a placement blockage would be. The rows come back after the placer.
lassign [macro_box u_geom/u_macro] geom_x geom_y
lassign [macro_box u_clu_p0/u_macro] cluster_x cluster_y - cluster_top
lassign [macro_box u_clu_p1/u_macro] - - - edge_cluster_top
set free_channels [dict create \
  loader [list $cluster_top $geom_y [expr {min($geom_x, $cluster_x) - $macro_halo}]] \
  phi_cluster [list $edge_cluster_top $cluster_y [expr {$cluster_x - $macro_halo}]]]
set saved_rows {}
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set channel_x ""
  foreach channel [setting FREE_CHANNELS [dict keys $free_channels]] {
    lassign [dict get $free_channels $channel] low high west
    if {[$box yMin] >= int(round($low * $dbu)) && [$box yMax] <= int(round($high * $dbu))} {
      set channel_x [expr {int(round($west * $dbu))}]
    }
  }
  if {$channel_x eq "" || [$box xMax] <= $channel_x} {
    continue
  }
  set row_x [$box xMin]
  set row_y [$box yMin]
  lappend saved_rows [list [$row getName] [$row getSite] $row_x $row_y [$row getOrient] [$row getSiteCount]]
  odb::dbRow_destroy $row
  set kept [expr {($channel_x - $row_x) / $site_dbu}]
  if {$kept > 0} {
    odb::dbRow_create $block [lindex [lindex $saved_rows end] 0]_held [lindex [lindex $saved_rows end] 1] \
      $row_x $row_y [lindex [lindex $saved_rows end] 4] HORIZONTAL $kept $site_dbu
  }
}
puts "rows emptied in the east channels while the placer runs: [llength $saved_rows]"

set fences {}
dict for {name box} $fence_boxes {
  lassign $box low high pattern ports
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] [expr {int(round($low * $dbu))}] $west_edge [expr {int(round($high * $dbu))}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  foreach port [get_ports -quiet $ports] {
    foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
      $group addInst [$iterm getInst]
      incr members
    }
  }
  lappend fences $group $region
  puts [format "fence %s: %d cells, %.2f to %.2f um" $name $members $low $high]
}

# pins follow a first placement of the cells
global_placement -skip_io -density $place_density
source [file dirname [info script]]/pins.tcl

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# The fences have served global placement. Repair and tree buffers would join no group, so legal placement runs
# without them.
foreach {group region} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
odb::dbBlockage_destroy $slot_blockage
foreach row [$block getRows] {
  if {[string match *_held [$row getName]]} {
    odb::dbRow_destroy $row
  }
}
foreach saved $saved_rows {
  lassign $saved name site x y orient count
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_dbu
}
foreach box $keepout_boxes {
  odb::dbBlockage_create $block {*}$box
}

# read registers at the pins
# With the channels free of cells, the registers that take a macro's read data were placed at the channel mouths, up
# to 700 um from their pins, and at global route the read path of u_clu_p0 (7.0 ns from clock to data at the slow
# corner) missed by 0.655 ns behind a string of repair's wire buffers. Each register that a read-data pin of these
# macros drives directly is therefore put in the channel in front of its pin; legal placement then spreads them over
# the channel's rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach path {u_geom/u_macro u_clu_p0/u_macro u_clu_p1/u_macro} {
  set macro [find_macro $path]
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$macro getOrient] eq "R0"} {
      set y [expr {[$macro_box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$macro_box yMax] + $halo}]
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $macro || ![regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
        continue
      }
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "read registers put at their macro pins: $moved"

# scan chains by location, then the pins again so that the scan pins follow them
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/pins.tcl

# supplies of the port and scan buffers
global_connect

write_db $global_place_db
file copy -force [file rootname $floorplan_db].sdc [file rootname $global_place_db].sdc
