proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# files
set results_dir [setting RESULTS_DIR build/vendace]
set netlist [setting NETLIST $results_dir/synth/1_synth.v]
set sdc_file [setting SDC_FILE flow/constraints/vendace_func.sdc]
set floorplan_db [setting FLOORPLAN_DB $results_dir/2_floorplan.odb]
set global_place_db [setting GLOBAL_PLACE_DB $results_dir/3_1_global_place.odb]
set place_db [setting PLACE_DB $results_dir/3_place.odb]
set cts_db [setting CTS_DB $results_dir/4_cts.odb]
set global_route_db [setting GLOBAL_ROUTE_DB $results_dir/5_1_grt.odb]
set route_db [setting ROUTE_DB $results_dir/5_route.odb]
set final_db [setting FINAL_DB $results_dir/final/6_final.odb]
set final_gds [setting FINAL_GDS $results_dir/final/6_final.gds]
set reports_dir [setting REPORTS_DIR $results_dir/reports]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set corner_names {slow fast}
set cell_libs(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lib_suffix(slow) slow_1p08V_125C
set macro_lib_suffix(fast) fast_1p32V_m55C

# floorplan
# The core is 496 rows by 5,078 sites (2,437.44 x 1,874.88 um), fixed at RTL freeze.
set fixed_core_rows 496
set fixed_core_sites 5078
set margin_rows 2
set margin_sites 20
set column_width 805.0
set macro_halo 20.0
set frontend_channel 460.0
set cluster_channel 150.0
set loader_channel 90.0
set keepout_height_share 0.88
set keepout_fraction 0.06
set keepout_gap 120.0

# routing
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set supply_pin_layer TopMetal1
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# placement
set place_density 0.60
set phi_fence_share 0.7
set setup_margin 0.3

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin 0.1

# routing
set grt_adjustment(Metal2) 0.65
set grt_adjustment(Metal3) 0.5
set grt_adjustment(Metal4) 0.15
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

