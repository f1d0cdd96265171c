source /opt/signoff/sdc.tcl

# core clock
# Revision B closes the same layout at 8.5 ns, so the period comes from CORE_PERIOD when it is set.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.8
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.264 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# bus clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# on-chip neighbours at every port
# The hand-off views are written with NO_PORT_DRIVERS set, since the chip times its own drivers into these ports.
if {!([info exists ::env(NO_PORT_DRIVERS)] && $::env(NO_PORT_DRIVERS))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# test inputs
# The flow reads this file with TEST_INPUTS_FREE set, so that placement, the tree and repair also see the scan paths and
# fix their hold. Sign-off holds both inputs inactive here and times shift in its own mode.
if {!([info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE))} {
  # functional mode: no shift, reset synchronizers and macro enables in use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# raw streams
set raw_inputs [get_ports {r_raw_* phi_raw_*}]
set_input_delay {*}$core_outside -max 3.4 $raw_inputs
set_input_delay {*}$core_outside -min 0.0 $raw_inputs

# space points
set_input_delay {*}$core_outside -max 4.2 [get_ports sp_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sp_ready]
set_output_delay {*}$core_outside -max 4.2 [get_ports {sp_data[*] sp_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {sp_data[*] sp_valid}]

# AHB-Lite
# hresetn is released synchronously to hclk, so it takes the bus budget and its recovery and removal are timed.
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max 9.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 9.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# scan
# Chains 0 to 14 run on core_clk and chain 15 on hclk. The enables reach both domains.
set core_quarter [expr {0.25 * $core_period}]
set bus_quarter 5.0
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set scan_enables [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_quarter $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_quarter $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_outside -max $bus_quarter [get_ports {scan_in[15]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -max $bus_quarter [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max $core_quarter $scan_enables
set_input_delay {*}$core_outside -min 0.0 $scan_enables
set_input_delay {*}$bus_outside -max $bus_quarter -add_delay $scan_enables
set_input_delay {*}$bus_outside -min 0.0 -add_delay $scan_enables

# The flow times the enables against both clocks, so a bus-clock launch meets a core-clock capture 0.8 ns later. Shift
# runs both clocks at 40 ns from one source and sign-off times it in its own mode, so the flow keeps only their hold.
if {[info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE)} {
  set_false_path -setup -from $scan_enables
}

# core reset
# core_rst_n is asynchronous and, in functional mode, reaches only the reset synchronizer. Its paths are bounded to one
# core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# bridge
# The request and acknowledge pass two-stage synchronizers, and command and response are held while they are up, so
# every crossing is bounded to one core period (the shorter clock) and has no hold check.
set into_core [get_cells {u_bridge/u_req_sync/meta* u_bridge/cmd_write* u_bridge/cmd_addr* u_bridge/cmd_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core
set into_bus [get_cells {u_bridge/u_ack_sync/meta* u_bridge/u_core_up_sync/meta* u_ahb/hrdata* u_ahb/hresp* u_ahb/hreadyout*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $into_bus
set_false_path -hold -from [get_clocks core_clk] -to $into_bus
