module vendace_pair_windows
  import vendace_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SECTORS*WINDOWS*8-1:0]      cfg_win_lo,
  input  logic [SECTORS*WINDOWS*8-1:0]      cfg_win_hi,
  input  logic [SECTORS*WINDOWS-1:0]        cfg_win_en,
  input  logic                              ev_start,
  input  logic                              ev_half,
  input  logic                              word_done,
  input  logic                              word_half,
  input  logic [7:0]                        word_idx,
  input  logic [8:0]                        word_count,

  // converted form written back once a sector is ready
  input  logic                              wb_valid,
  input  logic                              wb_half,
  input  logic [1:0]                        wb_sector,
  input  logic [4*9-1:0]                    wb_field,

  // four counts per half and sector, at (h*SECTORS+s)*4+f: before lo and after hi of
  // window 0, then of window 1; flags at h*SECTORS+s, window valid at s*WINDOWS+j
  output logic [2*SECTORS*4*9-1:0]          field,
  output logic [2*SECTORS-1:0]              ready,
  output logic [2*SECTORS-1:0]              converted,
  output logic [SECTORS*WINDOWS-1:0]        win_valid
);

  localparam int ENTRIES = 2*SECTORS;

  logic [SECTORS*WINDOWS-1:0] hit_lo;
  logic [SECTORS*WINDOWS-1:0] hit_hi;

  always_comb begin
    for (int k = 0; k < SECTORS*WINDOWS; k++) begin
      win_valid[k] = cfg_win_en[k] & (cfg_win_lo[k*8 +: 8] <= cfg_win_hi[k*8 +: 8]);
      hit_lo[k]    = word_done & win_valid[k] & (cfg_win_lo[k*8 +: 8] != 8'd0)
                   & (word_idx == cfg_win_lo[k*8 +: 8] - 8'd1);
      hit_hi[k]    = word_done & win_valid[k] & (word_idx == cfg_win_hi[k*8 +: 8]);
    end
  end

  // window ends seen, and conversion done
  logic [2*SECTORS*WINDOWS-1:0] hi_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hi_done   <= '0;
      converted <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (ev_start && ev_half == 1'(e / SECTORS)) begin
          hi_done[e*WINDOWS +: WINDOWS] <= '0;
          converted[e]                  <= 1'b0;
        end else begin
          if (word_half == 1'(e / SECTORS)) begin
            hi_done[e*WINDOWS +: WINDOWS] <= hi_done[e*WINDOWS +: WINDOWS] | hit_hi[(e%SECTORS)*WINDOWS +: WINDOWS];
          end
          if (wb_valid && {wb_half, wb_sector} == 3'(e)) begin
            converted[e] <= 1'b1;
          end
        end
      end
    end
  end

  logic [8:0] field_q [ENTRIES*4];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < 4; f++) begin
        if (wb_valid && {wb_half, wb_sector} == 3'(e)) begin
          field_q[e*4 + f] <= wb_field[f*9 +: 9];
        end else if (word_half == 1'(e / SECTORS)
                     && ((f % 2 == 0) ? hit_lo[(e%SECTORS)*WINDOWS + f/2] : hit_hi[(e%SECTORS)*WINDOWS + f/2])) begin
          field_q[e*4 + f] <= word_count;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES*4; i++) begin : g_field
    assign field[i*9 +: 9] = field_q[i];
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready[e] = &(~win_valid[(e%SECTORS)*WINDOWS +: WINDOWS] | hi_done[e*WINDOWS +: WINDOWS]);
    end
  end

endmodule
