module vendace_pair_recip
  import vendace_pkg::*;
#(
  parameter int FLAG_BITS = 4,
  parameter int NEAR      = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 flush,
  input  logic [15:0]          cfg_r_base,
  input  logic [15:0]          cfg_r_pitch,

  // r cluster record
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [FLAG_BITS-1:0] in_flags,
  input  logic [11:0]          in_position,
  input  logic [12:0]          in_charge,

  // radius, reciprocal and charge, whether a record follows them and starts a batch, and
  // whether a record that starts a batch is fewer than NEAR stages behind the output
  output logic                 prior_valid,
  output logic                 prior_first,
  output logic                 near_first,
  output logic                 out_valid,
  output logic                 out_first,
  output logic [FLAG_BITS-1:0] out_flags,
  output logic [15:0]          out_radius,
  output logic [15:0]          out_inverse,
  output logic [12:0]          out_charge
);

  localparam int STAGES = 16;

  // every stage moves together when the head is free or taken, and only while a record is
  // in or entering the pipeline; a flush empties it
  logic gclk;
  logic occupied;

  vendace_clock_gate u_gate (
    .clk         (clk),
    .enable      ((advance & (in_valid | occupied)) | flush),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // r read register
  logic                 read_valid;
  logic                 read_first;
  logic [FLAG_BITS-1:0] read_flags;
  logic [11:0]          read_position;
  logic [12:0]          read_charge;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid & ~flush;
    end
  end

  always_ff @(posedge gclk) begin
    read_first    <= in_first;
    read_flags    <= in_flags;
    read_position <= in_position;
    read_charge   <= in_charge;
  end

  // restoring division of 2^30 by the radius, one quotient bit a stage; a radius up to
  // 16384 saturates, so the quotient of the others fits 16 bits and the first remainder is
  // 2^14; stage 0 holds the radius
  logic                 stage_valid     [STAGES+1];
  logic                 stage_first     [STAGES+1];
  logic [FLAG_BITS-1:0] stage_flags     [STAGES+1];
  logic [15:0]          stage_divisor   [STAGES+1];
  logic [15:0]          stage_remainder [STAGES+1];
  logic [STAGES-1:0]    stage_quotient  [STAGES+1];
  logic [12:0]          stage_charge    [STAGES+1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= read_valid & ~flush;
    end
  end

  always_ff @(posedge gclk) begin
    stage_first[0]   <= read_first;
    stage_flags[0]   <= read_flags;
    stage_divisor[0] <= cfg_r_base + 16'((28'(read_position) * 28'(cfg_r_pitch)) >> 8);
    stage_charge[0]  <= read_charge;
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_divide
    logic [16:0] shifted;
    logic [17:0] difference;

    if (k == 0) begin : g_first
      assign shifted = 17'h08000;
    end else begin : g_next
      assign shifted = {stage_remainder[k], 1'b0};
    end

    assign difference = {1'b0, shifted} - {2'b00, stage_divisor[k]};

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[k+1] <= 1'b0;
      end else begin
        stage_valid[k+1] <= stage_valid[k] & ~flush;
      end
    end

    always_ff @(posedge gclk) begin
      stage_first[k+1]     <= stage_first[k];
      stage_flags[k+1]     <= stage_flags[k];
      stage_divisor[k+1]   <= stage_divisor[k];
      stage_remainder[k+1] <= 16'(difference[17] ? {1'b0, shifted} : difference);
      stage_charge[k+1]    <= stage_charge[k];
    end

    if (k == 0) begin : g_first_bit
      always_ff @(posedge gclk) begin
        stage_quotient[k+1] <= {{(STAGES-1){1'b0}}, ~difference[17]};
      end
    end else begin : g_next_bit
      always_ff @(posedge gclk) begin
        stage_quotient[k+1] <= {stage_quotient[k][STAGES-2:0], ~difference[17]};
      end
    end
  end

  always_comb begin
    occupied = read_valid;
    for (int k = 0; k <= STAGES; k++) begin
      occupied = occupied | stage_valid[k];
    end
  end

  always_comb begin
    near_first = 1'b0;
    for (int k = STAGES - NEAR; k < STAGES; k++) begin
      near_first = near_first | (stage_valid[k] & stage_first[k]);
    end
  end

  assign prior_valid = stage_valid[STAGES-1];
  assign prior_first = stage_first[STAGES-1];
  assign out_valid   = stage_valid[STAGES];
  assign out_first   = stage_first[STAGES];
  assign out_flags   = stage_flags[STAGES];
  assign out_radius  = stage_divisor[STAGES];
  assign out_inverse = (stage_divisor[STAGES] <= 16'd16384) ? 16'hFFFF : stage_quotient[STAGES];
  assign out_charge  = stage_charge[STAGES];

endmodule
