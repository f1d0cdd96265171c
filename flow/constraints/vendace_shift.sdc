source /opt/signoff/sdc.tcl

# clocks
# The tester drives both clocks at 25 MHz from one source, so they are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# on-chip neighbours at every port
# The hand-off SDC is written with NO_PORT_DRIVERS set, since the chip times its own drivers into these ports.
if {!([info exists ::env(NO_PORT_DRIVERS)] && $::env(NO_PORT_DRIVERS))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# shift mode: every flop loads its scan input, reset synchronizers and macro enables bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]
set quarter 10.0

# core reset
# scan_mode bypasses the reset synchronizer, so core_rst_n would clear every chain at once. The tester holds it high
# for the whole of shift, and it is constant here.
set_case_analysis 1 [get_ports core_rst_n]

# core ports
# Chains 0 to 14 run on core_clk.
set core_inputs {r_raw_* phi_raw_* sp_ready}
set core_outputs {sp_data[*] sp_valid}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_outside -max $quarter $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $quarter $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# bus ports
# Chain 15 runs on hclk.
set bus_inputs [get_ports {scan_in[15] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {scan_out[15] hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max $quarter $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max $quarter $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# scan enables, into both domains
set scan_enables [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $quarter $scan_enables
set_input_delay {*}$core_outside -min 0.0 $scan_enables
set_input_delay {*}$bus_outside -max $quarter -add_delay $scan_enables
set_input_delay {*}$bus_outside -min 0.0 -add_delay $scan_enables

# bridge
# No chain crosses between the clocks, and while scan_en is high every flop loads its scan input, so the functional
# inputs of the registers that take the bridge's crossings carry no shift data. Their hold is not checked here; they are
# exactly the registers whose crossings the functional mode bounds.
proc data_pins {cells} {
  set pins {}
  foreach cell [get_cells $cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set_false_path -hold -from [get_clocks hclk] \
  -to [data_pins {u_bridge/u_req_sync/meta* u_bridge/cmd_write* u_bridge/cmd_addr* u_bridge/cmd_wdata*}]
set_false_path -hold -from [get_clocks core_clk] \
  -to [data_pins {u_bridge/u_ack_sync/meta* u_bridge/u_core_up_sync/meta* u_ahb/hrdata* u_ahb/hresp* u_ahb/hreadyout*}]
