module vendace_pair_array
  import vendace_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // configuration
  input  logic                          cfg_enable,
  input  logic [15:0]                   cfg_r_base,
  input  logic [15:0]                   cfg_r_pitch,
  input  logic [SECTORS*16-1:0]         cfg_sec_lo,
  input  logic [SECTORS*16-1:0]         cfg_sec_hi,
  input  logic [SECTORS*WINDOWS*8-1:0]  cfg_win_lo,
  input  logic [SECTORS*WINDOWS*8-1:0]  cfg_win_hi,
  input  logic [SECTORS*WINDOWS-1:0]    cfg_win_en,
  output logic                          busy,

  // r cluster writer
  input  logic                          r_ev_start,
  input  logic                          r_ev_half,
  input  logic [11:0]                   r_ev_tag,
  input  logic                          r_word_done,
  input  logic                          r_word_done_half,
  input  logic [7:0]                    r_word_done_idx,
  input  logic [8:0]                    r_word_done_count,

  // phi cluster writer
  input  logic                          p_ev_start,
  input  logic                          p_ev_half,
  input  logic [11:0]                   p_ev_tag,
  input  logic                          p_word_done,
  input  logic                          p_word_done_half,
  input  logic [7:0]                    p_word_done_idx,
  input  logic [8:0]                    p_word_done_count,

  // r cluster buffers, read port
  output logic [1:0]                    r_buf_men,
  output logic [8:0]                    r_buf_addr0,
  output logic [8:0]                    r_buf_addr1,
  input  logic [31:0]                   r_buf_rdata0,
  input  logic [31:0]                   r_buf_rdata1,

  // phi cluster buffers, read port
  output logic [1:0]                    p_buf_men,
  output logic [8:0]                    p_buf_addr0,
  output logic [8:0]                    p_buf_addr1,
  input  logic [31:0]                   p_buf_rdata0,
  input  logic [31:0]                   p_buf_rdata1,

  // geometry table
  output logic                          geom_men,
  output logic                          geom_wen,
  output logic [8:0]                    geom_addr,
  output logic [63:0]                   geom_wdata,
  output logic [63:0]                   geom_bm,
  input  logic [63:0]                   geom_rdata,

  // table access from the registers
  input  logic                          tbl_req,
  input  logic                          tbl_write,
  input  logic [8:0]                    tbl_word,
  input  logic                          tbl_hi,
  input  logic [31:0]                   tbl_wdata,
  output logic [31:0]                   tbl_rdata,
  output logic                          tbl_ack,

  // results to the formatter
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [11:0]                   res_tag,
  output logic [15:0]                   res_angle,
  output logic [15:0]                   res_radius,
  output logic [12:0]                   res_r_charge,
  output logic [12:0]                   res_p_charge,

  // event counts
  output logic                          ev_done,
  output logic [11:0]                   ev_done_tag,
  output logic [EVENT_COUNT_BITS-1:0]   ev_done_tests,
  output logic [EVENT_COUNT_BITS-1:0]   ev_done_points,
  output logic                          unpaired_r,
  output logic                          unpaired_p,
  output logic                          truncated_valid,
  output logic [EVENT_COUNT_BITS-1:0]   truncated_tests
);

  localparam int SLOTS     = 26;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SIZE_BITS = $clog2(LANES + 1);
  localparam int LANE_BITS = $clog2(LANES);

  // event matching
  logic [1:0]                ctx_valid;
  logic [1:0]                ctx_live;
  logic [1:0]                ctx_stopped;
  logic [1:0]                ctx_r_half;
  logic [1:0]                ctx_p_half;
  logic [2*TAG_BITS-1:0]     ctx_tag;
  logic                      ctx_head;
  logic [1:0]                alloc;
  logic [1:0]                stop;
  logic [1:0]                r_held;
  logic [1:0]                p_held;
  logic [1:0]                done;
  logic [1:0]                finish;

  vendace_pair_match u_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_enable  (cfg_enable),
    .r_ev_start  (r_ev_start),
    .r_ev_half   (r_ev_half),
    .r_ev_tag    (r_ev_tag),
    .p_ev_start  (p_ev_start),
    .p_ev_half   (p_ev_half),
    .p_ev_tag    (p_ev_tag),
    .done        (done),
    .finish      (finish),
    .ctx_valid   (ctx_valid),
    .ctx_live    (ctx_live),
    .ctx_stopped (ctx_stopped),
    .ctx_r_half  (ctx_r_half),
    .ctx_p_half  (ctx_p_half),
    .ctx_tag     (ctx_tag),
    .ctx_head    (ctx_head),
    .alloc       (alloc),
    .stop        (stop),
    .r_held      (r_held),
    .p_held      (p_held),
    .unpaired_r  (unpaired_r),
    .unpaired_p  (unpaired_p)
  );

  // a stop holds back the reads and the issue of its own cycle, and in the next cycle
  // drops the work not yet issued
  logic halt;
  logic flush;
  logic flush_slot;

  assign halt = |stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush      <= 1'b0;
      flush_slot <= 1'b0;
    end else begin
      flush      <= halt;
      flush_slot <= stop[~ctx_head] ? ~ctx_head : ctx_head;
    end
  end

  // cluster counts of the halves
  logic [2*SECTORS*9-1:0]            bound;
  logic [2*SECTORS-1:0]              bound_done;
  logic [2*SECTORS*4*9-1:0]          field;
  logic [2*SECTORS-1:0]              window_ready;
  logic [2*SECTORS-1:0]              converted;
  logic [SECTORS*WINDOWS-1:0]        win_valid;
  logic [2*SECTORS*9-1:0]            phi_count;
  logic                              wb_valid;
  logic                              wb_half;
  logic [1:0]                        wb_sector;
  logic [4*9-1:0]                    wb_field;

  vendace_pair_rbounds u_rbounds (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_start   (r_ev_start),
    .ev_half    (r_ev_half),
    .word_done  (r_word_done),
    .word_half  (r_word_done_half),
    .word_idx   (r_word_done_idx),
    .word_count (r_word_done_count),
    .bound      (bound),
    .bound_done (bound_done)
  );

  vendace_pair_windows u_windows (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_win_lo (cfg_win_lo),
    .cfg_win_hi (cfg_win_hi),
    .cfg_win_en (cfg_win_en),
    .ev_start   (p_ev_start),
    .ev_half    (p_ev_half),
    .word_done  (p_word_done),
    .word_half  (p_word_done_half),
    .word_idx   (p_word_done_idx),
    .word_count (p_word_done_count),
    .wb_valid   (wb_valid),
    .wb_half    (wb_half),
    .wb_sector  (wb_sector),
    .wb_field   (wb_field),
    .field      (field),
    .ready      (window_ready),
    .converted  (converted),
    .win_valid  (win_valid)
  );

  // phi clusters of each converted sector
  for (genvar e = 0; e < 2*SECTORS; e++) begin : g_phi_count
    assign phi_count[e*9 +: 9] = field[(e*4 + 3)*9 +: 9];
  end

  // sector test counts and phi ranges
  logic [2*EVENT_COUNT_BITS-1:0]    total;
  logic [1:0]                       tally_counted;
  logic [1:0]                       tally_busy;

  vendace_pair_tally u_tally (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctx_valid    (ctx_valid),
    .ctx_live     (ctx_live),
    .ctx_r_half   (ctx_r_half),
    .ctx_p_half   (ctx_p_half),
    .ctx_head     (ctx_head),
    .alloc        (alloc),
    .stop         (stop),
    .r_ev_start   (r_ev_start),
    .r_ev_half    (r_ev_half),
    .p_ev_start   (p_ev_start),
    .p_ev_half    (p_ev_half),
    .cfg_win_lo   (cfg_win_lo),
    .bound        (bound),
    .bound_done   (bound_done),
    .field        (field),
    .window_ready (window_ready),
    .win_valid    (win_valid),
    .wb_valid     (wb_valid),
    .wb_half      (wb_half),
    .wb_sector    (wb_sector),
    .wb_field     (wb_field),
    .total        (total),
    .counted      (tally_counted),
    .busy         (tally_busy)
  );

  // prepared r clusters
  logic        issue_en;
  logic [15:0] head_radius;
  logic [15:0] head_inverse;
  logic [12:0] head_charge;
  logic        head_slot;
  logic [1:0]  head_sector;
  logic        head_first;
  logic        next_avail;
  logic        next_first;
  logic        first_near;
  logic [1:0]  pending;

  vendace_pair_rstream u_rstream (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_r_base   (cfg_r_base),
    .cfg_r_pitch  (cfg_r_pitch),
    .ctx_valid    (ctx_valid),
    .ctx_live     (ctx_live),
    .ctx_r_half   (ctx_r_half),
    .ctx_p_half   (ctx_p_half),
    .ctx_head     (ctx_head),
    .alloc        (alloc),
    .bound        (bound),
    .converted    (converted),
    .phi_count    (phi_count),
    .halt         (halt),
    .flush        (flush),
    .flush_slot   (flush_slot),
    .pop          (issue_en),
    .head_radius  (head_radius),
    .head_inverse (head_inverse),
    .head_charge  (head_charge),
    .head_slot    (head_slot),
    .head_sector  (head_sector),
    .head_first   (head_first),
    .next_avail   (next_avail),
    .next_first   (next_first),
    .first_near   (first_near),
    .pending      (pending),
    .r_buf_men    (r_buf_men),
    .r_buf_addr0  (r_buf_addr0),
    .r_buf_addr1  (r_buf_addr1),
    .r_buf_rdata0 (r_buf_rdata0),
    .r_buf_rdata1 (r_buf_rdata1)
  );

  // phi clusters and their geometry into the lanes
  logic                 loaded;
  logic [SIZE_BITS-1:0] next_size;
  logic [SIZE_BITS-1:0] cur_size;
  logic [LANES-1:0]     load;
  logic [LANES-1:0]     load_late;
  logic                 load_flush;
  logic [15:0]          load_offset;
  logic [15:0]          load_base;
  logic [9:0]           load_rmin;
  logic [9:0]           load_rmax;
  logic [12:0]          load_charge;

  vendace_pair_loader #(.SIZE_BITS(SIZE_BITS)) u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctx_valid    (ctx_valid),
    .ctx_live     (ctx_live),
    .ctx_r_half   (ctx_r_half),
    .ctx_p_half   (ctx_p_half),
    .ctx_head     (ctx_head),
    .bound        (bound),
    .converted    (converted),
    .field        (field),
    .halt         (halt),
    .flush        (flush),
    .flush_slot   (flush_slot),
    .issue_first  (issue_en & head_first),
    .first_near   (first_near),
    .loaded       (loaded),
    .next_size    (next_size),
    .cur_size     (cur_size),
    .p_buf_men    (p_buf_men),
    .p_buf_addr0  (p_buf_addr0),
    .p_buf_addr1  (p_buf_addr1),
    .p_buf_rdata0 (p_buf_rdata0),
    .p_buf_rdata1 (p_buf_rdata1),
    .geom_men     (geom_men),
    .geom_wen     (geom_wen),
    .geom_addr    (geom_addr),
    .geom_wdata   (geom_wdata),
    .geom_bm      (geom_bm),
    .geom_rdata   (geom_rdata),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_word     (tbl_word),
    .tbl_hi       (tbl_hi),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .tbl_ack      (tbl_ack),
    .load         (load),
    .load_late    (load_late),
    .load_flush   (load_flush),
    .load_offset  (load_offset),
    .load_base    (load_base),
    .load_rmin    (load_rmin),
    .load_rmax    (load_rmax),
    .load_charge  (load_charge)
  );

  // issue enable, formed a cycle ahead from the collector's registered credit
  logic                 credit_ok;
  logic                 slot_free;
  logic [SLOT_BITS-1:0] alloc_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_en <= 1'b0;
    end else begin
      issue_en <= next_avail & credit_ok & slot_free & (~next_first | loaded) & ~halt & ~flush;
    end
  end

  // tests along the lanes: the first stage is the broadcast source register, the fourth
  // sees which were kept and writes them to the collector's result queue
  logic [3:0]           line_valid;
  logic [3:0]           line_ctx;
  logic [1:0]           line_sector [2];
  logic [SLOT_BITS-1:0] line_slot   [4];
  logic [15:0]          sector_lo;
  logic [15:0]          sector_span;
  logic                 bcast_valid;
  logic                 bcast_first;
  logic [15:0]          bcast_inverse;
  logic [9:0]           bcast_radius;

  assign bcast_valid = line_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[2:0], issue_en};
    end
  end

  always_ff @(posedge clk) begin
    bcast_first   <= head_first;
    bcast_inverse <= head_inverse;
    bcast_radius  <= head_radius[15:6];
  end

  always_ff @(posedge clk) begin
    line_ctx[0]    <= head_slot;
    line_sector[0] <= head_sector;
    line_slot[0]   <= alloc_slot;
    line_ctx[3:1]  <= line_ctx[2:0];
    line_sector[1] <= line_sector[0];
    for (int k = 1; k < 4; k++) begin
      line_slot[k] <= line_slot[k-1];
    end
    sector_lo   <= cfg_sec_lo[line_sector[1]*16 +: 16];
    sector_span <= cfg_sec_hi[line_sector[1]*16 +: 16] - cfg_sec_lo[line_sector[1]*16 +: 16];
  end

  // lanes
  logic [LANES*16-1:0]             result_angle;
  logic [LANES*13-1:0]             result_p_charge;
  logic [LANES-1:0]                kept;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    vendace_pair_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .bcast_valid   (bcast_valid),
      .bcast_first   (bcast_first),
      .bcast_inverse (bcast_inverse),
      .bcast_radius  (bcast_radius),
      .sector_lo     (sector_lo),
      .sector_span   (sector_span),
      .load          (load[i]),
      .load_late     (load_late[i]),
      .flush         (load_flush),
      .load_offset   (load_offset),
      .load_base     (load_base),
      .load_rmin     (load_rmin),
      .load_rmax     (load_rmax),
      .load_charge   (load_charge),
      .kept          (kept[i]),
      .result_angle  (result_angle[i*16 +: 16]),
      .result_charge (result_p_charge[i*13 +: 13])
    );
  end

  // result collector
  logic collect_busy;

  vendace_pair_collect #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_collect (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issue_en),
    .issue_radius (head_radius),
    .issue_charge (head_charge),
    .issue_tag    (ctx_tag[head_slot*TAG_BITS +: TAG_BITS]),
    .alloc_slot   (alloc_slot),
    .slot_free    (slot_free),
    .credit_ok    (credit_ok),
    .end_valid    (line_valid[3]),
    .end_slot     (line_slot[3]),
    .end_kept     (kept),
    .end_angle    (result_angle),
    .end_charge   (result_p_charge),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_tag      (res_tag),
    .res_angle    (res_angle),
    .res_radius   (res_radius),
    .res_r_charge (res_r_charge),
    .res_p_charge (res_p_charge),
    .busy         (collect_busy)
  );

  // tests issued and pairs kept per event
  logic [EVENT_COUNT_BITS-1:0]      tests  [2];
  logic [EVENT_COUNT_BITS-1:0]      points [2];
  logic [SIZE_BITS-1:0]             issue_size;
  logic [LANE_BITS:0]               kept_count;

  assign issue_size = head_first ? next_size : cur_size;

  always_comb begin
    kept_count = '0;
    for (int i = 0; i < LANES; i++) begin
      kept_count = kept_count + (LANE_BITS+1)'(kept[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        tests[c]  <= '0;
        points[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (alloc[c]) begin
          tests[c]  <= '0;
          points[c] <= '0;
        end else begin
          if (issue_en && head_slot == 1'(c)) begin
            tests[c] <= tests[c] + EVENT_COUNT_BITS'(issue_size);
          end
          if (line_valid[3] && line_ctx[3] == 1'(c)) begin
            points[c] <= points[c] + EVENT_COUNT_BITS'(kept_count);
          end
        end
      end
    end
  end

  // an event's issue is done once every sector is counted and nothing of it is left to
  // read or issue; its pairing ends once its last test has passed the lanes
  logic [1:0] in_lanes;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      in_lanes[c] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        in_lanes[c] = in_lanes[c] | (line_valid[k] & (line_ctx[k] == 1'(c)));
      end
      done[c]   = ctx_live[c] & (&converted[ctx_p_half[c]*SECTORS +: SECTORS]) & ~pending[c];
      finish[c] = (ctx_head == 1'(c)) & ctx_valid[c] & ~ctx_live[c] & ~in_lanes[c] & tally_counted[c] & ~tally_busy[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_done         <= 1'b0;
      truncated_valid <= 1'b0;
    end else begin
      ev_done         <= |finish;
      truncated_valid <= |(finish & ctx_stopped);
    end
  end

  always_ff @(posedge clk) begin
    ev_done_tag     <= ctx_tag[ctx_head*TAG_BITS +: TAG_BITS];
    ev_done_tests   <= tests[ctx_head];
    ev_done_points  <= points[ctx_head];
    truncated_tests <= total[ctx_head*EVENT_COUNT_BITS +: EVENT_COUNT_BITS] - tests[ctx_head];
  end

  assign busy = (|r_held) | (|p_held) | (|ctx_valid) | collect_busy;

endmodule
