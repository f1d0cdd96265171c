module vendace_pair_lane
  import vendace_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // r cluster broadcast
  input  logic                 bcast_valid,
  input  logic                 bcast_first,
  input  logic [15:0]          bcast_inverse,
  input  logic [9:0]           bcast_radius,

  // sector bounds of the second multiply stage
  input  logic [15:0]          sector_lo,
  input  logic [15:0]          sector_span,

  // phi cluster load; base angle and charge follow a cycle later
  input  logic                 load,
  input  logic                 load_late,
  input  logic                 flush,
  input  logic [15:0]          load_offset,
  input  logic [9:0]           load_rmin,
  input  logic [9:0]           load_rmax,
  input  logic [15:0]          load_base,
  input  logic [12:0]          load_charge,

  // result of the test, taken by the collector in the next cycle
  output logic                 kept,
  output logic [15:0]          result_angle,
  output logic [12:0]          result_charge
);

  logic                 gclk;
  logic                 r1_valid;
  logic                 r2_valid;

  // clock runs while the lane has work
  vendace_clock_gate u_gate (
    .clk         (clk),
    .enable      (bcast_valid | r1_valid | r2_valid | load | load_late | flush),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // next batch operands
  logic        next_valid;
  logic [15:0] next_offset;
  logic [15:0] next_base;
  logic [9:0]  next_rmin;
  logic [9:0]  next_rmax;
  logic [12:0] next_charge;
  logic        swap;

  assign swap = bcast_valid & bcast_first;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load) begin
      next_valid <= 1'b1;
    end else if (swap | flush) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      next_offset <= load_offset;
      next_rmin   <= load_rmin;
      next_rmax   <= load_rmax;
    end
    if (load_late) begin
      next_base   <= load_base;
      next_charge <= load_charge;
    end
  end

  // current batch operands, taken with the batch's first r cluster; base and charge are
  // used a stage later, so they are loaded and taken a cycle later too
  logic        cur_valid;
  logic [15:0] cur_offset;
  logic [15:0] cur_base;
  logic [9:0]  cur_rmin;
  logic [9:0]  cur_rmax;
  logic [12:0] cur_charge;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (swap) begin
      cur_valid <= next_valid;
    end
  end

  logic r1_first;
  logic swap_late;

  assign swap_late = r1_valid & r1_first;

  always_ff @(posedge gclk) begin
    if (swap) begin
      cur_offset <= next_offset;
      cur_rmin   <= next_rmin;
      cur_rmax   <= next_rmax;
    end
    if (swap_late) begin
      cur_base   <= next_base;
      cur_charge <= next_charge;
    end
  end

  // broadcast copy
  logic [15:0] r1_inverse;
  logic [9:0]  r1_radius;

  always_ff @(posedge gclk) begin
    r1_first   <= bcast_first;
    r1_inverse <= bcast_inverse;
    r1_radius  <= bcast_radius;
  end

  // multiply, first stage: two 16 x 8 products
  logic signed [21:0] product_high;
  logic signed [23:0] product_low;
  logic               radial_ok;

  assign product_high = $signed(cur_offset) * $signed({1'b0, r1_inverse[15:8]});
  assign product_low  = $signed(cur_offset) * $signed({1'b0, r1_inverse[7:0]});
  assign radial_ok    = (cur_rmin <= r1_radius) && (r1_radius <= cur_rmax);

  logic [21:0] r2_high;
  logic [23:0] r2_low;
  logic        r2_pass;

  always_ff @(posedge gclk) begin
    r2_high <= product_high;
    r2_low  <= product_low;
  end

  // multiply, second stage with the base angle added: angle and its offset from the
  // sector's low bound, and the angle test
  logic [29:0] sum_low;
  logic [15:0] angle;
  logic [15:0] angle_offset;
  logic        keep;

  assign sum_low      = {{6{r2_low[23]}}, r2_low} + {cur_base, 14'd0};
  assign angle        = 16'(({r2_high, 8'd0} + sum_low) >> 14);
  assign angle_offset = 16'(({r2_high, 8'd0} + sum_low - {sector_lo, 14'd0}) >> 14);
  assign keep         = r2_pass & (angle_offset <= sector_span);

  // pipeline valid
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r2_pass  <= 1'b0;
    end else begin
      r1_valid <= bcast_valid;
      r2_valid <= r1_valid;
      r2_pass  <= r1_valid & cur_valid & radial_ok;
    end
  end

  // result
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= 1'b0;
    end else begin
      kept <= keep;
    end
  end

  always_ff @(posedge gclk) begin
    if (r2_valid) begin
      result_angle  <= angle;
      result_charge <= cur_charge;
    end
  end

endmodule
