module vendace_pair_loader
  import vendace_pkg::*;
#(
  parameter int SIZE_BITS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // event slots and the counts of their halves
  input  logic [1:0]                      ctx_valid,
  input  logic [1:0]                      ctx_live,
  input  logic [1:0]                      ctx_r_half,
  input  logic [1:0]                      ctx_p_half,
  input  logic                            ctx_head,
  input  logic [2*SECTORS*9-1:0]          bound,
  input  logic [2*SECTORS-1:0]            converted,
  input  logic [2*SECTORS*4*9-1:0]        field,
  input  logic                            halt,
  input  logic                            flush,
  input  logic                            flush_slot,

  // issue side; first_near is set while the first r cluster of the batch after the one
  // issuing can reach issue within six cycles
  input  logic                            issue_first,
  input  logic                            first_near,
  output logic                            loaded,
  output logic [SIZE_BITS-1:0]            next_size,
  output logic [SIZE_BITS-1:0]            cur_size,

  // phi cluster buffers, read port
  output logic [1:0]                      p_buf_men,
  output logic [8:0]                      p_buf_addr0,
  output logic [8:0]                      p_buf_addr1,
  input  logic [31:0]                     p_buf_rdata0,
  input  logic [31:0]                     p_buf_rdata1,

  // geometry table
  output logic                            geom_men,
  output logic                            geom_wen,
  output logic [8:0]                      geom_addr,
  output logic [63:0]                     geom_wdata,
  output logic [63:0]                     geom_bm,
  input  logic [63:0]                     geom_rdata,
  input  logic                            tbl_req,
  input  logic                            tbl_write,
  input  logic [8:0]                      tbl_word,
  input  logic                            tbl_hi,
  input  logic [31:0]                     tbl_wdata,
  output logic [31:0]                     tbl_rdata,
  output logic                            tbl_ack,

  // operand load into the lanes
  output logic [LANES-1:0]                load,
  output logic [LANES-1:0]                load_late,
  output logic                            load_flush,
  output logic [15:0]                     load_offset,
  output logic [9:0]                      load_rmin,
  output logic [9:0]                      load_rmax,
  output logic [15:0]                     load_base,
  output logic [12:0]                     load_charge
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    LOADING = 2'd1,
    LOADED  = 2'd2
  } next_state_t;

  // walker: phi cluster, clusters left in the first range, second range, clusters left in
  // the sector
  logic       active;
  logic       slot;
  logic [7:0] cluster;
  logic [8:0] first_left;
  logic [7:0] second_start;
  logic [8:0] phi_left;
  logic       next_slot;
  logic [1:0] next_sector;
  logic       next_after;

  localparam int STATE_BITS = 1 + 1 + 8 + 9 + 8 + 9 + 1 + 2 + 1;

  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] checkpoint;
  logic                  restore_active;
  logic                  restore_slot;
  logic [7:0]            restore_cluster;
  logic [8:0]            restore_first_left;
  logic [7:0]            restore_second_start;
  logic [8:0]            restore_phi_left;
  logic                  restore_next_slot;
  logic [1:0]            restore_next_sector;
  logic                  restore_next_after;

  assign state = {active, slot, cluster, first_left, second_start, phi_left,
                  next_slot, next_sector, next_after};
  assign {restore_active, restore_slot, restore_cluster, restore_first_left, restore_second_start,
          restore_phi_left, restore_next_slot, restore_next_sector,
          restore_next_after} = checkpoint;

  // counts of the next sector
  logic       look_r_half;
  logic       look_p_half;
  logic       look_ready;
  logic [8:0] look_r_start;
  logic [8:0] look_r_count;
  logic [7:0] look_start;
  logic [8:0] look_len;
  logic [7:0] look_second;
  logic [8:0] look_phi;
  logic       look_used;
  logic       next_event;

  assign look_r_half  = ctx_r_half[next_slot];
  assign look_p_half  = ctx_p_half[next_slot];
  assign look_ready   = ~next_after & ctx_live[next_slot] & converted[{look_p_half, next_sector}];
  assign look_r_start = (next_sector == 2'd0) ? 9'd0 : bound[{look_r_half, next_sector - 2'd1}*9 +: 9];
  assign look_r_count = bound[{look_r_half, next_sector}*9 +: 9] - look_r_start;
  assign look_start   = field[{look_p_half, next_sector, 2'd0}*9 +: 8];
  assign look_len     = field[{look_p_half, next_sector, 2'd1}*9 +: 9];
  assign look_second  = field[{look_p_half, next_sector, 2'd2}*9 +: 8];
  assign look_phi     = field[{look_p_half, next_sector, 2'd3}*9 +: 9];
  assign look_used    = (look_r_count != 9'd0) & (look_phi != 9'd0);
  assign next_event   = ctx_valid[~next_slot] & ((ctx_head == next_slot) | ~ctx_valid[next_slot]);

  // batch reads
  next_state_t          next_state;
  logic [1:0]           ahead;
  logic                 hold;
  logic [1:0]           ahead_after;
  logic [SIZE_BITS-1:0] batch_left;
  logic [SIZE_BITS-1:0] size;
  logic [1:0]           info_count;
  logic                 drop;
  logic                 dropped;
  logic                 begin_batch;
  logic                 read;
  logic                 read_last;
  logic                 leave;

  assign size        = (phi_left >= 9'(LANES)) ? SIZE_BITS'(LANES) : SIZE_BITS'(phi_left);
  // A batch is read while the one before it still waits in the lanes, once that one's first
  // r cluster is near issue. Its first operands land six cycles after the read starts, just as
  // that batch moves to the current operands. Landing earlier, after a stall, drops the batch and
  // reads it again once no batch waits. No batch begins in the cycle after a drop, while the
  // walker is taken back to the dropped batch's start.
  assign ahead_after = ahead - 2'(issue_first);
  assign begin_batch = active & (batch_left == '0) & (info_count != 2'd2) & ~flush & ~dropped
                     & ((ahead_after == 2'd0) | ((ahead_after == 2'd1) & first_near & ~hold));
  assign read        = (begin_batch | (batch_left != '0)) & ~flush & ~dropped;
  assign read_last   = begin_batch ? (size == SIZE_BITS'(1)) : (batch_left == SIZE_BITS'(1));
  assign leave       = ~active | (read & (phi_left == 9'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      next_slot   <= 1'b1;
      next_sector <= '0;
      next_after  <= 1'b1;
      batch_left  <= '0;
    end else if (flush) begin
      active      <= 1'b0;
      next_slot   <= flush_slot;
      next_sector <= '0;
      next_after  <= 1'b1;
      batch_left  <= '0;
    end else if (dropped) begin
      active      <= restore_active;
      next_slot   <= restore_next_slot;
      next_sector <= restore_next_sector;
      next_after  <= restore_next_after;
      batch_left  <= '0;
    end else begin
      if (read) begin
        batch_left <= (begin_batch ? size : batch_left) - SIZE_BITS'(1);
      end
      if (leave) begin
        active <= look_ready & look_used;
        if (look_ready) begin
          next_sector <= next_sector + 2'd1;
          next_after  <= &next_sector;
        end else if (!ctx_live[next_slot]) begin
          next_after <= 1'b1;
        end
      end
      if (next_after && next_event) begin
        next_slot   <= ~next_slot;
        next_sector <= '0;
        next_after  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dropped) begin
      slot         <= restore_slot;
      cluster      <= restore_cluster;
      first_left   <= restore_first_left;
      second_start <= restore_second_start;
      phi_left     <= restore_phi_left;
    end else if (read && !leave) begin
      phi_left <= phi_left - 9'd1;
      if (first_left == 9'd1) begin
        cluster <= second_start;
      end else begin
        cluster <= cluster + 8'd1;
      end
      if (first_left != 9'd0) begin
        first_left <= first_left - 9'd1;
      end
    end else if (leave && look_ready) begin
      slot         <= next_slot;
      cluster      <= (look_len != 9'd0) ? look_start : look_second;
      first_left   <= look_len;
      second_start <= look_second;
      phi_left     <= look_phi;
    end
    if (begin_batch) begin
      checkpoint <= state;
    end
  end

  // batch sizes, from the read to the landing of the first operands
  logic [SIZE_BITS-1:0] info_size [2];
  logic                 info_pop;
  logic [1:0]           info_kept;

  assign info_kept = info_count - 2'(info_pop) - 2'(dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_count <= '0;
    end else if (flush) begin
      info_count <= '0;
    end else begin
      info_count <= info_kept + 2'(begin_batch);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_batch && info_kept == 2'd0) begin
      info_size[0] <= size;
    end else if (info_pop) begin
      info_size[0] <= info_size[1];
    end
    if (begin_batch && info_kept == 2'd1) begin
      info_size[1] <= size;
    end
  end

  // phi cluster read
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_end;
  logic [2:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_buf_men  <= '0;
      read_valid <= '0;
    end else begin
      p_buf_men  <= {read & cluster[0], read & ~cluster[0]} & {2{~halt}};
      read_valid <= {read_valid[1:0], read & ~halt} & {3{~flush & ~dropped}};
    end
  end

  always_ff @(posedge clk) begin
    p_buf_addr0 <= {ctx_p_half[slot], 1'b0, cluster[7:1]};
    read_first  <= {read_first[1:0], begin_batch};
    read_end    <= {read_end[1:0], read_last};
    read_select <= {read_select[1:0], cluster[0]};
  end

  assign p_buf_addr1 = p_buf_addr0;

  // geometry read of the cluster's group, or a table access
  logic [13:0] record_position;
  logic [12:0] record_charge;
  logic [2:0]  geom_valid;
  logic [2:0]  geom_first;
  logic [2:0]  geom_end;
  logic [4:0]  geom_eighths [3];
  logic [12:0] geom_charge  [3];
  logic [2:0]  table_valid;
  logic [2:0]  table_hi;
  logic [31:0] table_data;

  assign record_position = read_select[2] ? p_buf_rdata1[13:0] : p_buf_rdata0[13:0];
  assign record_charge   = read_select[2] ? p_buf_rdata1[26:14] : p_buf_rdata0[26:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_men    <= 1'b0;
      geom_wen    <= 1'b0;
      geom_valid  <= '0;
      table_valid <= '0;
    end else begin
      geom_men    <= tbl_req | (read_valid[2] & ~flush & ~dropped);
      geom_wen    <= tbl_req & tbl_write;
      geom_valid  <= {geom_valid[1:0], read_valid[2]} & {3{~flush & ~dropped}};
      table_valid <= {table_valid[1:0], tbl_req};
    end
  end

  always_ff @(posedge clk) begin
    geom_addr       <= tbl_req ? tbl_word : record_position[13:5];
    geom_first      <= {geom_first[1:0], read_first[2]};
    geom_end        <= {geom_end[1:0], read_end[2]};
    geom_eighths[0] <= record_position[4:0];
    geom_eighths[1] <= geom_eighths[0];
    geom_eighths[2] <= geom_eighths[1];
    geom_charge[0]  <= record_charge;
    geom_charge[1]  <= geom_charge[0];
    geom_charge[2]  <= geom_charge[1];
    table_hi        <= {table_hi[1:0], tbl_hi};
    if (tbl_req) begin
      table_data <= tbl_wdata;
    end
  end

  // a write goes to both halves of the word, masked to the addressed one
  assign geom_wdata = {table_data, table_data};
  assign geom_bm    = {{32{table_hi[0]}}, {32{~table_hi[0]}}};

  assign tbl_ack   = table_valid[2];
  assign tbl_rdata = table_hi[2] ? geom_rdata[63:32] : geom_rdata[31:0];

  // landing check one cycle ahead: the lanes' next operands must be free by then; the
  // walker is taken back to the batch's start in the cycle after
  logic                 free_next;
  logic                 load_valid;
  logic                 load_first;
  logic                 load_end;
  logic [SIZE_BITS-1:0] lane_index;

  assign free_next = ((next_state == FREE) & ~load_valid) | issue_first;
  assign drop      = geom_valid[2] & geom_first[2] & ~free_next & ~flush & ~dropped;

  // operands: base angle of the strip, stereo offset, radial range

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load       <= '0;
      load_late  <= '0;
      load_flush <= 1'b0;
      lane_index <= '0;
    end else begin
      load_valid <= geom_valid[2] & ~drop & ~dropped & ~flush;
      load_late  <= load;
      load_flush <= flush;
      if (geom_valid[2] & ~drop & ~dropped & ~flush) begin
        load       <= LANES'(1) << (geom_first[2] ? '0 : lane_index);
        lane_index <= (geom_first[2] ? '0 : lane_index) + SIZE_BITS'(1);
      end else begin
        load <= '0;
      end
    end
  end

  logic [15:0] base;
  logic [12:0] charge;

  always_ff @(posedge clk) begin
    load_first  <= geom_first[2];
    load_end    <= geom_end[2];
    load_offset <= geom_rdata[31:16];
    load_rmin   <= geom_rdata[53:44];
    load_rmax   <= geom_rdata[63:54];
    base        <= geom_rdata[15:0] + 16'((17'(geom_eighths[2]) * 17'(geom_rdata[43:32])) >> 3);
    charge      <= geom_charge[2];
    load_base   <= base;
    load_charge <= charge;
  end

  // the batch in the lanes' next operands
  logic [SIZE_BITS-1:0] next_size_held;

  assign info_pop   = load_valid & load_first;
  assign next_size  = info_pop ? info_size[0] : next_size_held;
  // complete by the next cycle; a batch issued now leaves only a one-operand batch behind it
  assign loaded     = issue_first ? (geom_valid[2] & geom_first[2] & geom_end[2] & ~drop & ~dropped)
                                  : ((next_state == LOADED) | (load_valid & load_end)
                                     | (geom_valid[2] & geom_end[2] & ~drop & ~dropped));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= FREE;
      ahead      <= '0;
      hold       <= 1'b0;
      dropped    <= 1'b0;
    end else if (flush) begin
      next_state <= FREE;
      ahead      <= '0;
      hold       <= 1'b0;
      dropped    <= 1'b0;
    end else begin
      dropped <= drop;
      if (issue_first) begin
        next_state <= FREE;
      end else if (load_valid & load_end) begin
        next_state <= LOADED;
      end else if (load_valid) begin
        next_state <= LOADING;
      end
      ahead <= ahead + 2'(begin_batch) - 2'(issue_first) - 2'(dropped);
      if (dropped) begin
        hold <= 1'b1;
      end else if (ahead == 2'd0) begin
        hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_pop) begin
      next_size_held <= info_size[0];
    end
    if (issue_first) begin
      cur_size <= next_size;
    end
  end

endmodule
