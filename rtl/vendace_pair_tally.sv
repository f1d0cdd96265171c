module vendace_pair_tally
  import vendace_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // event slots
  input  logic [1:0]                          ctx_valid,
  input  logic [1:0]                          ctx_live,
  input  logic [1:0]                          ctx_r_half,
  input  logic [1:0]                          ctx_p_half,
  input  logic                                ctx_head,
  input  logic [1:0]                          alloc,
  input  logic [1:0]                          stop,
  input  logic                                r_ev_start,
  input  logic                                r_ev_half,
  input  logic                                p_ev_start,
  input  logic                                p_ev_half,

  // counts of the halves
  input  logic [SECTORS*WINDOWS*8-1:0]        cfg_win_lo,
  input  logic [2*SECTORS*9-1:0]              bound,
  input  logic [2*SECTORS-1:0]                bound_done,
  input  logic [2*SECTORS*4*9-1:0]            field,
  input  logic [2*SECTORS-1:0]                window_ready,
  input  logic [SECTORS*WINDOWS-1:0]          win_valid,

  // phi cluster ranges of a ready sector: start, length, second start, total
  output logic                                wb_valid,
  output logic                                wb_half,
  output logic [1:0]                          wb_sector,
  output logic [4*9-1:0]                      wb_field,

  // pair tests of the sectors counted so far, per event slot, and whether every sector of
  // the slot is counted
  output logic [2*EVENT_COUNT_BITS-1:0]       total,
  output logic [1:0]                          counted,
  output logic [1:0]                          busy
);

  // A stopped event's sectors are all counted, for the tests not issued. Its stop comes with
  // a writer's start of a new event in one of its halves, which that writer had finished, so
  // the half is kept here, one copy for each event slot, before it is overwritten; the other
  // half may still be written.
  logic [SECTORS*9-1:0]   r_kept [2];
  logic [SECTORS*4*9-1:0] p_kept [2];
  logic [1:0]             r_from_kept;
  logic [1:0]             p_from_kept;
  logic [1:0]             r_restart;
  logic [1:0]             p_restart;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      r_restart[c] = stop[c] & r_ev_start & (ctx_r_half[c] == r_ev_half);
      p_restart[c] = stop[c] & p_ev_start & (ctx_p_half[c] == p_ev_half);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (r_restart[c]) begin
        r_kept[c] <= bound[r_ev_half*SECTORS*9 +: SECTORS*9];
      end
      if (p_restart[c]) begin
        p_kept[c] <= field[p_ev_half*SECTORS*4*9 +: SECTORS*4*9];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_from_kept <= '0;
      p_from_kept <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (alloc[c]) begin
          r_from_kept[c] <= 1'b0;
          p_from_kept[c] <= 1'b0;
        end else begin
          r_from_kept[c] <= r_from_kept[c] | r_restart[c];
          p_from_kept[c] <= p_from_kept[c] | p_restart[c];
        end
      end
    end
  end

  // position: next sector to count, or past the last sector of its event
  logic       slot;
  logic [1:0] sector;
  logic       after;
  logic       r_half;
  logic       p_half;
  logic       take;
  logic       next_event;
  logic       r_done;
  logic       p_ready;

  assign r_half     = ctx_r_half[slot];
  assign p_half     = ctx_p_half[slot];
  assign r_done     = r_from_kept[slot] | bound_done[{r_half, sector}];
  assign p_ready    = p_from_kept[slot] | window_ready[{p_half, sector}];
  assign take       = ~after & ctx_valid[slot] & r_done & p_ready;
  assign next_event = ctx_valid[~slot] & ((ctx_head == slot) | ~ctx_valid[slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot   <= 1'b1;
      sector <= '0;
      after  <= 1'b1;
    end else if (after) begin
      if (next_event) begin
        slot   <= ~slot;
        sector <= '0;
        after  <= 1'b0;
      end
    end else if (!ctx_valid[slot]) begin
      after <= 1'b1;
    end else if (take) begin
      sector <= sector + 2'd1;
      after  <= &sector;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      counted[c] = (slot != 1'(c)) | after;
    end
  end

  // the slot's counts of the sector, raw counts, lengths and compares
  logic [8:0] r_bound [SECTORS];
  logic [8:0] p_field [4];

  always_comb begin
    for (int k = 0; k < SECTORS; k++) begin
      r_bound[k] = r_from_kept[slot] ? r_kept[slot][k*9 +: 9] : bound[{r_half, 2'(k)}*9 +: 9];
    end
    for (int f = 0; f < 4; f++) begin
      p_field[f] = p_from_kept[slot] ? p_kept[slot][{sector, 2'(f)}*9 +: 9] : field[{p_half, sector, 2'(f)}*9 +: 9];
    end
  end

  logic [8:0] lo0;
  logic [8:0] hi0;
  logic [8:0] lo1;
  logic [8:0] hi1;
  logic [8:0] r_start;

  assign lo0     = (cfg_win_lo[{sector, 1'b0}*8 +: 8] == 8'd0) ? 9'd0 : p_field[0];
  assign hi0     = p_field[1];
  assign lo1     = (cfg_win_lo[{sector, 1'b1}*8 +: 8] == 8'd0) ? 9'd0 : p_field[2];
  assign hi1     = p_field[3];
  assign r_start = (sector == 2'd0) ? 9'd0 : r_bound[sector - 2'd1];

  logic             s2_valid;
  logic             s2_slot;
  logic             s2_half;
  logic [1:0]       s2_sector;
  logic [1:0]       s2_win;
  logic [8:0]       s2_lo0;
  logic [8:0]       s2_lo1;
  logic [8:0]       s2_hi0;
  logic [8:0]       s2_hi1;
  logic [8:0]       s2_len0;
  logic [8:0]       s2_len1;
  logic             s2_order;
  logic             s2_meet0;
  logic             s2_meet1;
  logic             s2_end0;
  logic [8:0]       s2_r_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot    <= slot;
    s2_half    <= p_half;
    s2_sector  <= sector;
    s2_win     <= win_valid[{sector, 1'b0} +: 2];
    s2_lo0     <= lo0;
    s2_lo1     <= lo1;
    s2_hi0     <= hi0;
    s2_hi1     <= hi1;
    s2_len0    <= hi0 - lo0;
    s2_len1    <= hi1 - lo1;
    s2_order   <= lo0 <= lo1;
    s2_meet0   <= lo1 <= hi0;
    s2_meet1   <= lo0 <= hi1;
    s2_end0    <= hi0 >= hi1;
    s2_r_count <= r_bound[sector] - r_start;
  end

  // union of the two windows as up to two ranges: start, length, second start, total
  logic [8:0] first_start;
  logic [8:0] first_len;
  logic [8:0] second_start;
  logic       overlap;
  logic [8:0] joined_len;
  logic [8:0] union_start;
  logic [8:0] union_len;
  logic [8:0] union_second;
  logic [8:0] union_total;

  assign first_start  = s2_order ? s2_lo0 : s2_lo1;
  assign first_len    = s2_order ? s2_len0 : s2_len1;
  assign second_start = s2_order ? s2_lo1 : s2_lo0;
  assign overlap      = s2_order ? s2_meet0 : s2_meet1;
  assign joined_len   = (s2_end0 ? s2_hi0 : s2_hi1) - first_start;

  always_comb begin
    union_start  = '0;
    union_len    = '0;
    union_second = '0;
    union_total  = '0;
    case (s2_win)
      2'b01: begin
        union_start = s2_lo0;
        union_len   = s2_len0;
        union_total = s2_len0;
      end
      2'b10: begin
        union_start = s2_lo1;
        union_len   = s2_len1;
        union_total = s2_len1;
      end
      2'b11: begin
        union_start = first_start;
        if (overlap) begin
          union_len   = joined_len;
          union_total = joined_len;
        end else begin
          union_len    = first_len;
          union_second = second_start;
          union_total  = s2_len0 + s2_len1;
        end
      end
      default: begin
      end
    endcase
  end

  logic             s3_valid;
  logic             s3_slot;
  logic             s3_half;
  logic [1:0]       s3_sector;
  logic [4*9-1:0]   s3_field;
  logic [8:0]       s3_r_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot    <= s2_slot;
    s3_half    <= s2_half;
    s3_sector  <= s2_sector;
    s3_field   <= {union_total, union_second, union_len, union_start};
    s3_r_count <= s2_r_count;
  end

  // a stopped event's halves may already hold the next event
  assign wb_valid  = s3_valid & ctx_live[s3_slot];
  assign wb_half   = s3_half;
  assign wb_sector = s3_sector;
  assign wb_field  = s3_field;

  // tests of the sector
  logic                        s4_valid;
  logic                        s4_slot;
  logic [EVENT_COUNT_BITS-1:0] s4_tests;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot  <= s3_slot;
    s4_tests <= s3_r_count * s3_field[27 +: 9];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (alloc[c]) begin
          total[c*EVENT_COUNT_BITS +: EVENT_COUNT_BITS] <= '0;
        end else if (s4_valid && s4_slot == 1'(c)) begin
          total[c*EVENT_COUNT_BITS +: EVENT_COUNT_BITS] <= total[c*EVENT_COUNT_BITS +: EVENT_COUNT_BITS] + s4_tests;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      busy[c] = (s2_valid & (s2_slot == 1'(c))) | (s3_valid & (s3_slot == 1'(c))) | (s4_valid & (s4_slot == 1'(c)));
    end
  end

endmodule
