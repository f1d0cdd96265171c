module vendace_pair_rstream
  import vendace_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [15:0]                  cfg_r_base,
  input  logic [15:0]                  cfg_r_pitch,

  // event slots and the counts of their halves
  input  logic [1:0]                   ctx_valid,
  input  logic [1:0]                   ctx_live,
  input  logic [1:0]                   ctx_r_half,
  input  logic [1:0]                   ctx_p_half,
  input  logic                         ctx_head,
  input  logic [1:0]                   alloc,
  input  logic [2*SECTORS*9-1:0]       bound,
  input  logic [2*SECTORS-1:0]         converted,
  input  logic [2*SECTORS*9-1:0]       phi_count,
  input  logic                         halt,
  input  logic                         flush,
  input  logic                         flush_slot,

  // issue side
  input  logic                         pop,
  output logic [15:0]                  head_radius,
  output logic [15:0]                  head_inverse,
  output logic [12:0]                  head_charge,
  output logic                         head_slot,
  output logic [1:0]                   head_sector,
  output logic                         head_first,
  output logic                         next_avail,
  output logic                         next_first,
  output logic                         first_near,
  output logic [1:0]                   pending,

  // r cluster buffers, read port
  output logic [1:0]                   r_buf_men,
  output logic [8:0]                   r_buf_addr0,
  output logic [8:0]                   r_buf_addr1,
  input  logic [31:0]                  r_buf_rdata0,
  input  logic [31:0]                  r_buf_rdata1
);

  localparam int SKID = 4;

  // r cluster walker
  logic       read;
  logic       walk_active;
  logic       walk_slot;
  logic [1:0] walk_sector;
  logic [7:0] walk_cluster;
  logic       walk_first;
  logic       walk_next_slot;
  logic       walk_next_after;

  vendace_pair_stream u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (read),
    .flush      (flush),
    .flush_slot (flush_slot),
    .ctx_valid  (ctx_valid),
    .ctx_live   (ctx_live),
    .ctx_r_half (ctx_r_half),
    .ctx_p_half (ctx_p_half),
    .ctx_head   (ctx_head),
    .bound      (bound),
    .converted  (converted),
    .phi_count  (phi_count),
    .active     (walk_active),
    .slot       (walk_slot),
    .sector     (walk_sector),
    .cluster    (walk_cluster),
    .first      (walk_first),
    .next_slot  (walk_next_slot),
    .next_after (walk_next_after)
  );

  // read request, then the record two cycles later into the skid queue
  logic [2:0] track_valid;
  logic [2:0] track_select;
  logic [2:0] track_first;
  logic [2:0] track_flags [3];
  logic [2:0] skid_count;
  logic [2:0] in_flight;

  assign in_flight = 3'(track_valid[0]) + 3'(track_valid[1]) + 3'(track_valid[2]);
  assign read      = walk_active & ~flush & (skid_count + in_flight < 3'(SKID));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_buf_men   <= '0;
      track_valid <= '0;
    end else begin
      r_buf_men   <= {read & walk_cluster[0], read & ~walk_cluster[0]} & {2{~halt}};
      track_valid <= {track_valid[1:0], read & ~halt} & {3{~flush}};
    end
  end

  always_ff @(posedge clk) begin
    r_buf_addr0    <= {ctx_r_half[walk_slot], 1'b0, walk_cluster[7:1]};
    track_select   <= {track_select[1:0], walk_cluster[0]};
    track_first    <= {track_first[1:0], walk_first};
    track_flags[0] <= {walk_slot, walk_sector};
    track_flags[1] <= track_flags[0];
    track_flags[2] <= track_flags[1];
  end

  assign r_buf_addr1 = r_buf_addr0;

  // the reciprocal pipeline only moves when its head is free, so records that arrive while
  // it waits, and those behind them, queue in the skid
  logic [11:0] record_position;
  logic [12:0] record_charge;
  logic [11:0] skid_position [SKID];
  logic [12:0] skid_charge   [SKID];
  logic        skid_first    [SKID];
  logic [2:0]  skid_flags    [SKID];
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic        skid_used;
  logic        advance;
  logic        skid_take;
  logic        skid_push;
  logic        head_valid;

  assign record_position = track_select[2] ? r_buf_rdata1[11:0] : r_buf_rdata0[11:0];
  assign record_charge   = track_select[2] ? r_buf_rdata1[26:14] : r_buf_rdata0[26:14];
  assign skid_used       = skid_count != '0;
  assign advance         = ~head_valid | pop;
  assign skid_take       = advance & skid_used;
  assign skid_push       = track_valid[2] & (skid_used | ~advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_write <= '0;
      skid_read  <= '0;
    end else if (flush) begin
      skid_count <= '0;
      skid_write <= '0;
      skid_read  <= '0;
    end else begin
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_take);
      skid_write <= skid_write + 2'(skid_push);
      skid_read  <= skid_read + 2'(skid_take);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_position[skid_write] <= record_position;
      skid_charge[skid_write]   <= record_charge;
      skid_first[skid_write]    <= track_first[2];
      skid_flags[skid_write]    <= track_flags[2];
    end
  end

  // radius and reciprocal
  logic       prior_valid;
  logic       prior_first;
  logic       near_first;
  logic [2:0] head_flags;

  vendace_pair_recip #(.FLAG_BITS(3)) u_recip (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .flush       (flush),
    .cfg_r_base  (cfg_r_base),
    .cfg_r_pitch (cfg_r_pitch),
    .in_valid    (skid_used | track_valid[2]),
    .in_first    (skid_used ? skid_first[skid_read] : track_first[2]),
    .in_flags    (skid_used ? skid_flags[skid_read] : track_flags[2]),
    .in_position (skid_used ? skid_position[skid_read] : record_position),
    .in_charge   (skid_used ? skid_charge[skid_read] : record_charge),
    .prior_valid (prior_valid),
    .prior_first (prior_first),
    .near_first  (near_first),
    .out_valid   (head_valid),
    .out_first   (head_first),
    .out_flags   (head_flags),
    .out_radius  (head_radius),
    .out_inverse (head_inverse),
    .out_charge  (head_charge)
  );

  assign {head_slot, head_sector} = head_flags;

  // head of the next cycle
  assign next_avail = ~flush & (advance ? prior_valid : head_valid);
  assign next_first = advance ? prior_first : head_first;

  // a batch's first r cluster that can issue within six cycles, other than one issued now
  assign first_near = near_first | (head_valid & head_first & ~pop);

  // r clusters read and not yet issued per event slot; an event is pending until the walker
  // has reached it and moved on. A flush drops the records already read of the waiting event,
  // so the walker must reach it again.
  logic [4:0] outstanding [2];
  logic [1:0] reached;
  logic [1:0] walking;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      walking[c] = walk_active ? (walk_slot == 1'(c)) : ((walk_next_slot == 1'(c)) & ~walk_next_after);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached     <= '0;
      outstanding[0] <= '0;
      outstanding[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (alloc[c] | flush) begin
          reached[c] <= 1'b0;
        end else if (walking[c]) begin
          reached[c] <= 1'b1;
        end
        if (flush) begin
          outstanding[c] <= '0;
        end else begin
          outstanding[c] <= outstanding[c] + 5'(read & (walk_slot == 1'(c))) - 5'(pop & (head_slot == 1'(c)));
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pending[c] = ~reached[c] | walking[c] | (outstanding[c] != '0);
    end
  end

endmodule
