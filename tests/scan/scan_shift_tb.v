`timescale 1ns/10ps

module scan_shift_tb;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  wire [63:0] sp_data;
  wire sp_valid;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  integer cycles;
  integer seed;
  integer trace;
  integer core_cycle = 0;
  integer bus_cycle = 0;
  reg [31:0] core_pattern;
  reg [31:0] bus_pattern;
  reg [8*256-1:0] trace_name;

  vendace dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .r_raw_data    (80'd0),
    .r_raw_valid   (1'b0),
    .r_raw_hdr     (1'b0),
    .r_raw_tag     (12'd0),
    .phi_raw_data  (80'd0),
    .phi_raw_valid (1'b0),
    .phi_raw_hdr   (1'b0),
    .phi_raw_tag   (12'd0),
    .sp_data       (sp_data),
    .sp_valid      (sp_valid),
    .sp_ready      (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks, hclk 10 ns behind core_clk because the two are unrelated
  always #20 core_clk = ~core_clk;

  initial begin
    #10;
    forever #20 hclk = ~hclk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "shift.trace";
    trace = $fopen(trace_name, "w");
  end

  // sampled and driven at the falling edge, so the output of cycle n is the input of cycle n - length
  always @(negedge core_clk) begin
    core_pattern = $random(seed);
    $fdisplay(trace, "C %0d %b %b", core_cycle, core_pattern[15:0], scan_out);
    scan_in[14:0] <= core_pattern[14:0];
    core_cycle <= core_cycle + 1;
  end

  always @(negedge hclk) begin
    bus_pattern = $random(seed);
    $fdisplay(trace, "H %0d %b %b", bus_cycle, bus_pattern[15:0], scan_out);
    scan_in[15] <= bus_pattern[15];
    bus_cycle <= bus_cycle + 1;
  end

  always @(posedge core_clk) begin
    if (core_cycle >= cycles && bus_cycle >= cycles) begin
      $fclose(trace);
      $display("shift done: %0d cycles", cycles);
      $finish;
    end
  end

endmodule
