`timescale 1ns/10ps

module reset_tb;

  localparam real CORE_PERIOD = 8.8;
  localparam real BUS_PERIOD = 20.0;
  localparam CORE_RESET_CYCLES = 4;
  localparam BUS_RESET_CYCLES = 8;
  localparam CORE_CYCLES_AFTER = 500;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg core_rst_n = 1'b1;
  reg hresetn = 1'b1;
  reg hsel = 1'b0;
  reg [15:0] haddr = 16'd0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'd2;
  reg [31:0] hwdata = 32'd0;
  wire [63:0] sp_data;
  wire sp_valid;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] scan_out;

  integer errors = 0;
  integer core_edges = 0;
  integer bus_edges = 0;
  reg core_in_reset = 1'b0;
  reg core_checked = 1'b0;
  reg bus_checked = 1'b0;
  reg [31:0] hrdata_expected = 32'd0;
  reg hrdata_known = 1'b0;
  reg [31:0] read_data;
  reg read_error;
  reg [31:0] id_value;

  vendace dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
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
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // hclk starts 3.7 ns late so that its edges fall between the core's
  initial begin
    #3.7;
    forever #(BUS_PERIOD / 2) hclk = ~hclk;
  end

  always @(posedge core_clk) begin
    if (core_in_reset)
      core_edges = core_edges + 1;
  end

  always @(posedge hclk) begin
    if (core_in_reset)
      bus_edges = bus_edges + 1;
  end

  task automatic fail;
    input [8*64-1:0] name;
    input [63:0] value;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("fault at %0.1f ns: %0s = %h", $realtime, name, value);
    end
  endtask

  // core outputs from the core reset's assertion on, bus outputs from hresetn's
  task automatic check_outputs;
    begin
      if (core_checked) begin
        if (sp_valid !== 1'b0)
          fail("sp_valid", sp_valid);
        if (sp_data !== 64'd0)
          fail("sp_data", sp_data);
      end
      if (bus_checked) begin
        if (^{hreadyout, hresp} === 1'bx)
          fail("hreadyout, hresp", {hreadyout, hresp});
        if (hrdata_known && hrdata !== hrdata_expected)
          fail("hrdata", hrdata);
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk or posedge hclk or negedge hclk)
    check_outputs;

  // single AHB read, address phase after a rising edge of hclk
  task bus_read;
    input [15:0] address;
    integer waits;
    begin
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize = 3'd2;
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = 2'b00;
      waits = 0;
      @(posedge hclk);
      while (hreadyout !== 1'b1 && waits < 40) begin
        if (hreadyout !== 1'b0)
          fail("hreadyout in a data phase", hreadyout);
        waits = waits + 1;
        @(posedge hclk);
      end
      read_data = hrdata;
      read_error = hresp;
      $display("read %h: hresp %b, hrdata %h after %0d wait cycles", address, hresp, hrdata, waits);
      if (waits >= 40)
        fail("hreadyout stays low", hreadyout);
    end
  endtask

  initial begin
    if (!$value$plusargs("id=%h", id_value))
      id_value = 32'hxxxx_xxxx;

    // idle with unknown state
    repeat (3) @(posedge core_clk);
    #2.3;

    // both resets, asserted together
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1'b1;
    #0.5;
    core_checked = 1'b1;
    bus_checked = 1'b1;
    $display("resets asserted at %0.1f ns", $realtime);

    fork
      begin
        wait (core_edges >= CORE_RESET_CYCLES && bus_edges >= CORE_RESET_CYCLES);
        #1.1;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        $display("core_rst_n released at %0.1f ns after %0d core_clk and %0d hclk edges",
                 $realtime, core_edges, bus_edges);
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        hrdata_known = 1'b1;
        $display("hresetn released at %0.1f ns", $realtime);
      end
    join

    // one register read with OKAY, one address with ERROR
    repeat (20) @(posedge hclk);
    hrdata_known = 1'b0;
    bus_read(16'h0000);
    if (read_error !== 1'b0 || read_data !== id_value)
      fail("ID read", {read_error, read_data});
    hrdata_expected = read_data;
    hrdata_known = 1'b1;
    bus_read(16'h000C);
    if (read_error !== 1'b1)
      fail("read of an unlisted address", read_error);

    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
    if (errors == 0)
      $display("PASS reset: no unknown control output for %0d core cycles after release", CORE_CYCLES_AFTER);
    else
      $display("FAIL reset: %0d faults", errors);
    $finish;
  end

endmodule
