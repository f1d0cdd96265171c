module vendace_pair_rbounds
  import vendace_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ev_start,
  input  logic                     ev_half,
  input  logic                     word_done,
  input  logic                     word_half,
  input  logic [7:0]               word_idx,
  input  logic [8:0]               word_count,

  // cluster count after the last word of each sector, half h and sector s at h*SECTORS+s
  output logic [2*SECTORS*9-1:0]   bound,
  output logic [2*SECTORS-1:0]     bound_done
);

  logic                  capture;
  logic [$clog2(2*SECTORS)-1:0] entry;
  logic [8:0]            count_q [2*SECTORS];

  assign capture = word_done & (&word_idx[5:0]);
  assign entry   = {word_half, word_idx[7:6]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_done <= '0;
    end else begin
      for (int e = 0; e < 2*SECTORS; e++) begin
        if (ev_start && ev_half == 1'(e / SECTORS)) begin
          bound_done[e] <= 1'b0;
        end else if (capture && entry == e[$clog2(2*SECTORS)-1:0]) begin
          bound_done[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      count_q[entry] <= word_count;
    end
  end

  for (genvar e = 0; e < 2*SECTORS; e++) begin : g_bound
    assign bound[e*9 +: 9] = count_q[e];
  end

endmodule
