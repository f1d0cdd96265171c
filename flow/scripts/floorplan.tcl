source [file dirname [info script]]/settings.tcl

# design
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
source [file dirname [info script]]/read_liberty.tcl
read_verilog $netlist
link_design vendace
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# synthesis buffers are rebuilt by placement repair
remove_buffers

# utilization of the netlist in the fixed outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline was fixed at RTL freeze from the frozen netlist at 52% utilization, and a later netlist keeps it.
set core_rows $fixed_core_rows
set core_sites $fixed_core_sites
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.4f mm2, %.1f%% utilization, ratio %.3f), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}] \
  $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# macros
source [file dirname [info script]]/macros.tcl

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc macro_size {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
}

set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set geometry_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cluster_master RM_IHPSG13_2P_512x32_c2_bm_bist
lassign [macro_size $table_master] table_width table_height
lassign [macro_size $geometry_master] geometry_width geometry_height
lassign [macro_size $cluster_master] cluster_width cluster_height

set ped_r0 [find_macro u_ped_r0/u_macro]
set ped_r1 [find_macro u_ped_r1/u_macro]
set ped_p0 [find_macro u_ped_p0/u_macro]
set ped_p1 [find_macro u_ped_p1/u_macro]
set geom [find_macro u_geom/u_macro]
set clu_r0 [find_macro u_clu_r0/u_macro]
set clu_r1 [find_macro u_clu_r1/u_macro]
set clu_p0 [find_macro u_clu_p0/u_macro]
set clu_p1 [find_macro u_clu_p1/u_macro]

# west column: table pairs face each other across their front-end channels
set ped_r0_y [snap [expr {$core_uy - $table_height}] $core_ly $row_height]
set ped_r1_y [snap [expr {$ped_r0_y - $frontend_channel - $table_height}] $core_ly $row_height]
set ped_p1_y $core_ly
set ped_p0_y [snap_up [expr {$ped_p1_y + $table_height + $frontend_channel}] $core_ly $row_height]
put_macro $ped_r0 $core_lx $ped_r0_y R0
put_macro $ped_r1 $core_lx $ped_r1_y MX
put_macro $ped_p1 $core_lx $ped_p1_y MX
put_macro $ped_p0 $core_lx $ped_p0_y R0

# east column: cluster buffers around their channels, geometry over the loader channel
set cluster_x [snap [expr {$core_ux - $cluster_width}] $core_lx $site_width]
set geometry_x [snap [expr {$core_ux - $geometry_width}] $core_lx $site_width]
set clu_r0_y [snap [expr {$core_uy - $cluster_height}] $core_ly $row_height]
set clu_r1_y [snap [expr {$clu_r0_y - $cluster_channel - $cluster_height}] $core_ly $row_height]
set clu_p1_y $core_ly
set clu_p0_y [snap_up [expr {$clu_p1_y + $cluster_height + $cluster_channel}] $core_ly $row_height]
set geom_y [snap_up [expr {$clu_p0_y + $cluster_height + $loader_channel}] $core_ly $row_height]
put_macro $clu_r0 $cluster_x $clu_r0_y R0
put_macro $clu_r1 $cluster_x $clu_r1_y MX
put_macro $clu_p1 $cluster_x $clu_p1_y MX
put_macro $clu_p0 $cluster_x $clu_p0_y R0
put_macro $geom $geometry_x $geom_y R0

set halo_dbu [expr {int(round($macro_halo * $dbu))}]
foreach inst [list $ped_r0 $ped_r1 $ped_p0 $ped_p1 $geom $clu_r0 $clu_r1 $clu_p0 $clu_p1] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

set west_edge [expr {$core_lx + $column_width}]
set east_edge [expr {$core_ux - $column_width}]
set middle_gap [expr {$clu_r1_y - $geom_y - $geometry_height}]
if {$middle_gap < 4 * $macro_halo} {
  error [format "east middle region of %.1f um is too short" $middle_gap]
}
puts [format "columns: west %.2f um, centre %.2f um, east %.2f um" $column_width [expr {$east_edge - $west_edge}] $column_width]
puts [format "channels: r front end %.2f, phi front end %.2f, r cluster %.2f, phi cluster %.2f, loader %.2f, east middle %.2f, west middle %.2f um" \
  [expr {$ped_r0_y - $ped_r1_y - $table_height}] [expr {$ped_p0_y - $ped_p1_y - $table_height}] \
  [expr {$clu_r0_y - $clu_r1_y - $cluster_height}] [expr {$clu_p0_y - $clu_p1_y - $cluster_height}] \
  [expr {$geom_y - $clu_p0_y - $cluster_height}] $middle_gap [expr {$ped_r1_y - $ped_p0_y - $table_height}]]

# keep-out for the chip's monitor, on the south edge so that its analog routing stays out of the block, and
# below the centre line so that the phi buses pass above it
set die_area [expr {$die_width * $die_height}]
set keepout_uy [snap [expr {$keepout_height_share * $die_height / 2}] $core_ly $row_height]
set keepout_ly 0.0
set keepout_width [expr {round($keepout_fraction * $die_area / $keepout_uy / $site_width) * $site_width}]
set keepout_lx [snap_up [expr {$west_edge + $keepout_gap}] $core_lx $site_width]
set keepout_ux [expr {$keepout_lx + $keepout_width}]
if {$keepout_ux >= $east_edge} {
  error "the centre is too narrow for the keep-out"
}
set keepout_box [list [expr {int(round($keepout_lx * $dbu))}] [expr {int(round($keepout_ly * $dbu))}] \
  [expr {int(round($keepout_ux * $dbu))}] [expr {int(round($keepout_uy * $dbu))}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $blocked_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}

set table_east [expr {$core_lx + $table_width}]
set slot [expr {$keepout_lx - $table_east}]
set slot_tracks [expr {2 * int($slot / $site_width)}]
puts [format "keep-out: %.2f to %.2f x %.2f to %.2f um, %.2f x %.2f um, %.2f%% of the outline" \
  $keepout_lx $keepout_ux $keepout_ly $keepout_uy $keepout_width [expr {$keepout_uy - $keepout_ly}] \
  [expr {100.0 * $keepout_width * ($keepout_uy - $keepout_ly) / $die_area}]]
puts [format "vertical channel past u_ped_p0: %.2f um, %d tracks on Metal2 and Metal4" $slot $slot_tracks]
puts [format "corridor to the east column: %.2f um, to the cluster buffers %.2f um" \
  [expr {$east_edge - $keepout_ux}] [expr {$cluster_x - $keepout_ux}]]

# rows, cut at the macro halos and across the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The row on the keep-out's top edge goes too, because its lower rail would lie half inside the blockage and pdngen
# drops it, which leaves that row's cells unconnected.
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_y2 [expr {$keepout_y2 + [$site getHeight]}]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1 || [$box xMin] >= $keepout_x2 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  if {$keepout_x1 - $row_x1 >= $site_dbu} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL \
      [expr {($keepout_x1 - $row_x1) / $site_dbu}] $site_dbu
  }
  if {$row_x2 - $keepout_x2 >= $site_dbu} {
    odb::dbRow_create $block ${name}_east $site $keepout_x2 $row_y $orient HORIZONTAL \
      [expr {($row_x2 - $keepout_x2) / $site_dbu}] $site_dbu
  }
}

# pins by edge, at the channel mouths
source [file dirname [info script]]/pins.tcl

# scan flops; chains are stitched after placement
scan_replace
foreach clock {core_clk hclk} {
  puts "scan flops on $clock: [llength [all_registers -clock $clock -edge_triggered -cells]]"
}

# tie cells, one per load
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 3.2 -pitch 75.6 -offset 18.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram straps cross the upright Metal4 supply pins at one track in ten or less
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -spacing 1.2 -pitch 50.4 -offset 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# cells are placed later, so only the grid itself is checked here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# write_sdc drops the -to cells of the bridge exceptions, so the constraints are passed on as written
write_db $floorplan_db
file copy -force $sdc_file [file rootname $floorplan_db].sdc
