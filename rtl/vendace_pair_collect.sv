module vendace_pair_collect
  import vendace_pkg::*;
#(
  parameter int SLOTS     = 26,
  parameter int SLOT_BITS = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // r cluster of each issued test, kept until its last result is passed on
  input  logic                            issue,
  input  logic [15:0]                     issue_radius,
  input  logic [12:0]                     issue_charge,
  input  logic [TAG_BITS-1:0]             issue_tag,
  output logic [SLOT_BITS-1:0]            alloc_slot,
  output logic                            slot_free,
  output logic                            credit_ok,

  // results of the lanes, a cycle after the angle test
  input  logic                            end_valid,
  input  logic [SLOT_BITS-1:0]            end_slot,
  input  logic [LANES-1:0]                end_kept,
  input  logic [LANES*16-1:0]             end_angle,
  input  logic [LANES*13-1:0]             end_charge,

  // to the formatter
  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [TAG_BITS-1:0]             res_tag,
  output logic [15:0]                     res_angle,
  output logic [15:0]                     res_radius,
  output logic [12:0]                     res_r_charge,
  output logic [12:0]                     res_p_charge,
  output logic                            busy
);

  // The result queue is shared by the lanes, in rows of one entry per bank. Six rows are held for
  // the tests of the issue cycles in flight, of the cycle in which the issue enable is formed and
  // of the cycle that it enables, which leaves three rows for results that wait.
  localparam int ROWS        = 9;
  localparam int ENTRIES     = ROWS * LANES;
  localparam int ROW_BITS    = $clog2(ROWS);
  localparam int BANK_BITS   = $clog2(LANES);
  localparam int COUNT_BITS  = $clog2(ENTRIES + 1);
  localparam int KEPT_BITS   = $clog2(LANES + 1);

  // slot table
  logic [15:0]          slot_radius [SLOTS];
  logic [12:0]          slot_charge [SLOTS];
  logic [TAG_BITS-1:0]  slot_tag    [SLOTS];
  logic [SLOTS-1:0]     in_flight;
  logic [KEPT_BITS-1:0] held        [SLOTS];
  logic [SLOTS-1:0]     free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free[s] = ~in_flight[s] & (held[s] == '0);
    end
  end

  // next slot: the lowest free one other than the slot taken now, chosen a cycle ahead
  logic [SLOTS-1:0]     usable;
  logic [SLOT_BITS-1:0] lowest;

  assign usable    = free & ~(SLOTS'(issue) << alloc_slot);
  assign slot_free = |usable;

  always_comb begin
    lowest = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (usable[s]) begin
        lowest = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_radius[alloc_slot] <= issue_radius;
      slot_charge[alloc_slot] <= issue_charge;
      slot_tag[alloc_slot]    <= issue_tag;
    end
  end

  // kept results of the cycle, and the place of each among them
  logic [KEPT_BITS-1:0] kept_count;
  logic [KEPT_BITS-1:0] place [LANES];

  always_comb begin
    kept_count = '0;
    for (int i = 0; i < LANES; i++) begin
      place[i]   = kept_count;
      kept_count = kept_count + KEPT_BITS'(end_kept[i]);
    end
  end

  // Kept results are written in lane order from the write position, one to a bank, so bank b
  // takes the result whose place is its distance from the write bank. Banks below the write
  // bank take theirs in the next row.
  logic [BANK_BITS-1:0] write_bank;
  logic [ROW_BITS-1:0]  write_row;
  logic [ROW_BITS-1:0]  write_row_up;
  logic [BANK_BITS-1:0] distance    [LANES];
  logic [LANES-1:0]     bank_write;
  logic [15:0]          bank_angle  [LANES];
  logic [12:0]          bank_charge [LANES];
  logic [BANK_BITS:0]   bank_sum;

  assign write_row_up = (write_row == ROW_BITS'(ROWS - 1)) ? '0 : write_row + ROW_BITS'(1);
  assign bank_sum     = {1'b0, write_bank} + (BANK_BITS+1)'(kept_count);

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      if (BANK_BITS'(b) >= write_bank) begin
        distance[b] = BANK_BITS'(b) - write_bank;
      end else begin
        distance[b] = BANK_BITS'(b + LANES) - write_bank;
      end
      bank_write[b]  = end_valid & ((KEPT_BITS+1)'(distance[b]) < (KEPT_BITS+1)'(kept_count));
      bank_angle[b]  = '0;
      bank_charge[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (end_kept[i] && (BANK_BITS+1)'(place[i]) == (BANK_BITS+1)'(distance[b])) begin
          bank_angle[b]  = bank_angle[b] | end_angle[i*16 +: 16];
          bank_charge[b] = bank_charge[b] | end_charge[i*13 +: 13];
        end
      end
    end
  end

  // result queue
  logic [15:0]          queue_angle  [ENTRIES];
  logic [12:0]          queue_charge [ENTRIES];
  logic [SLOT_BITS-1:0] queue_slot   [ENTRIES];

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < LANES; b++) begin
        if (bank_write[b] && ((BANK_BITS'(b) < write_bank) ? write_row_up : write_row) == ROW_BITS'(r)) begin
          queue_angle[r*LANES + b]  <= bank_angle[b];
          queue_charge[r*LANES + b] <= bank_charge[b];
          queue_slot[r*LANES + b]   <= end_slot;
        end
      end
    end
  end

  logic [BANK_BITS-1:0]  read_bank;
  logic [ROW_BITS-1:0]   read_row;
  logic [COUNT_BITS-1:0] count;
  logic                  nonempty;
  logic                  pop;
  logic                  mid_valid;
  logic                  mid_pass;
  logic                  mid_take;

  assign nonempty = count != '0;
  assign pop      = nonempty & mid_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_row  <= '0;
      read_bank  <= '0;
      read_row   <= '0;
      count      <= '0;
    end else begin
      if (end_valid) begin
        if (bank_sum >= (BANK_BITS+1)'(LANES)) begin
          write_bank <= BANK_BITS'(bank_sum - (BANK_BITS+1)'(LANES));
          write_row  <= write_row_up;
        end else begin
          write_bank <= BANK_BITS'(bank_sum);
        end
      end
      if (pop) begin
        if (read_bank == BANK_BITS'(LANES - 1)) begin
          read_bank <= '0;
          read_row  <= (read_row == ROW_BITS'(ROWS - 1)) ? '0 : read_row + ROW_BITS'(1);
        end else begin
          read_bank <= read_bank + BANK_BITS'(1);
        end
      end
      count <= count + (end_valid ? COUNT_BITS'(kept_count) : '0) - COUNT_BITS'(pop);
    end
  end

  // Shared credit: free entries less LANES for every issue cycle in flight. The flags are
  // registered and the issue enable is formed from them a cycle ahead, counting the issue and
  // the read of the current cycle, so that a single place is left for no result in a burst.
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] credit_next;
  logic                  credit_one;
  logic                  credit_one_less;
  logic                  credit_two;
  logic                  credit_two_less;

  assign credit_next = credit - (issue ? COUNT_BITS'(LANES) : '0)
                     + (end_valid ? COUNT_BITS'(LANES) - COUNT_BITS'(kept_count) : '0) + COUNT_BITS'(pop);
  assign credit_ok   = issue ? (pop ? credit_two_less : credit_two) : (pop ? credit_one_less : credit_one);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit          <= COUNT_BITS'(ENTRIES);
      credit_one      <= 1'b1;
      credit_one_less <= 1'b1;
      credit_two      <= 1'b1;
      credit_two_less <= 1'b1;
    end else begin
      credit          <= credit_next;
      credit_one      <= credit_next >= COUNT_BITS'(LANES);
      credit_one_less <= credit_next >= COUNT_BITS'(LANES - 1);
      credit_two      <= credit_next >= COUNT_BITS'(2 * LANES);
      credit_two_less <= credit_next >= COUNT_BITS'(2 * LANES - 1);
    end
  end

  // head of the queue
  logic [15:0]          mid_angle;
  logic [12:0]          mid_charge;
  logic [SLOT_BITS-1:0] mid_slot;

  logic [$clog2(ENTRIES)-1:0] read_index;

  assign read_index = $clog2(ENTRIES)'(int'(read_row) * LANES + int'(read_bank));
  assign mid_pass   = mid_valid & (~res_valid | res_ready);
  assign mid_take = ~mid_valid | mid_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else if (mid_take) begin
      mid_valid <= nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (mid_take) begin
      mid_angle  <= queue_angle[read_index];
      mid_charge <= queue_charge[read_index];
      mid_slot   <= queue_slot[read_index];
    end
  end

  // output register, with the r cluster fields of the result's slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (mid_pass) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mid_pass) begin
      res_tag      <= slot_tag[mid_slot];
      res_angle    <= mid_angle;
      res_radius   <= slot_radius[mid_slot];
      res_r_charge <= slot_charge[mid_slot];
      res_p_charge <= mid_charge;
    end
  end

  // slot state: a slot is in flight from its issue to the end of the lanes, then held by its
  // results until the last of them is passed on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      in_flight  <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        held[s] <= '0;
      end
    end else begin
      alloc_slot <= lowest;
      for (int s = 0; s < SLOTS; s++) begin
        if (issue && alloc_slot == SLOT_BITS'(s)) begin
          in_flight[s] <= 1'b1;
        end else if (end_valid && end_slot == SLOT_BITS'(s)) begin
          in_flight[s] <= 1'b0;
          held[s]      <= kept_count;
        end
        if (mid_pass && mid_slot == SLOT_BITS'(s)) begin
          held[s] <= held[s] - KEPT_BITS'(1);
        end
      end
    end
  end

  logic any_held;

  always_comb begin
    any_held = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      any_held = any_held | (held[s] != '0);
    end
  end

  assign busy = (|in_flight) | any_held | mid_valid | res_valid;

endmodule
