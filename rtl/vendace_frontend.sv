module vendace_frontend
  import vendace_pkg::*;
#(
  parameter bit PHI = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // raw stream
  input  logic [STRIPS_PER_WORD*SAMPLE_BITS-1:0] raw_data,
  input  logic        raw_valid,
  input  logic        raw_hdr,
  input  logic [TAG_BITS-1:0] raw_tag,

  // configuration
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_xtalk,
  input  logic [7:0]  cfg_boundary,

  // status
  output logic        busy,
  output logic        framing_err,
  output logic        gap_err,

  // pedestal and threshold tables
  output logic [1:0]  ped_men,
  output logic        ped_wen,
  output logic [7:0]  ped_addr,
  output logic [63:0] ped_wdata,
  output logic [63:0] ped_bm,
  input  logic [63:0] ped_rdata0,
  input  logic [63:0] ped_rdata1,

  // table access
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic        tbl_sel,
  input  logic [7:0]  tbl_word,
  input  logic        tbl_hi,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic        tbl_ack,

  // corrected words
  output logic        out_valid,
  output logic [STRIPS_PER_WORD*VALUE_BITS-1:0] out_value,
  output logic [7:0]  out_word,
  output logic        out_start,
  output logic [TAG_BITS-1:0] out_tag,
  output logic        out_seg_end
);

  localparam int N = STRIPS_PER_WORD;
  localparam int LAST = 12;

  // input register
  logic [N*SAMPLE_BITS-1:0] in_data;
  logic                     in_valid;
  logic                     in_hdr;
  logic [TAG_BITS-1:0]      in_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_hdr <= 1'b0;
    end else begin
      in_valid <= raw_valid;
      in_hdr <= raw_hdr;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= raw_data;
    in_tag <= raw_tag;
  end

  // crosstalk fraction, held beside the correction stage
  // The register bank is across the block, so the fraction is registered here to keep that wire out of the
  // crosstalk product's path. It can only change while the sensor is disabled.
  logic [5:0] xtalk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xtalk <= '0;
    end else begin
      xtalk <= cfg_xtalk;
    end
  end

  // pipeline clock
  logic gclk;
  logic active;
  logic start;
  logic word_now;
  logic [LAST:1] stage_valid;
  logic [2:1] table_pending;

  assign start = ~active & cfg_enable & in_valid & in_hdr;
  assign word_now = active | start;
  assign busy = word_now | (|stage_valid);

  // The gate is also open while rst_n is low, because a simulator applies an asynchronous reset only on its edge
  // and a register behind a closed gate would keep its start state.
  vendace_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | tbl_req | (|table_pending) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // framing
  logic [7:0]          word_count;
  logic [7:0]          word_next;
  logic                seg_last;
  logic [TAG_BITS-1:0] tag;

  assign word_next = word_count + 8'd1;
  assign gap_err = active & ~in_valid;
  assign framing_err = in_valid & (active ? in_hdr : (cfg_enable & ~in_hdr));

  if (PHI) begin : g_phi_edge
    assign seg_last = (&word_count) | (word_next == cfg_boundary);
  end else begin : g_r_edge
    assign seg_last = &word_count[5:0];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_count <= '0;
    end else if (word_now) begin
      active <= ~&word_count;
      word_count <= word_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      tag <= in_tag;
    end
  end

  assign out_tag = tag;

  // table port, shared by the word read and the register access
  logic read_sel;
  logic read_hi;

  assign ped_addr = tbl_req ? tbl_word : word_count;
  assign ped_men = {2{word_now}} | {tbl_req & tbl_sel, tbl_req & ~tbl_sel};
  assign ped_wen = tbl_req & tbl_write;
  assign ped_wdata = {tbl_wdata, tbl_wdata};
  assign ped_bm = {{32{tbl_hi}}, {32{~tbl_hi}}};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= '0;
    end else begin
      table_pending <= {table_pending[1], tbl_req};
    end
  end

  always_ff @(posedge gclk) begin
    if (tbl_req) begin
      read_sel <= tbl_sel;
      read_hi <= tbl_hi;
    end
  end

  assign tbl_ack = table_pending[2];
  assign tbl_rdata = read_sel ? (read_hi ? ped_rdata1[63:32] : ped_rdata1[31:0])
                              : (read_hi ? ped_rdata0[63:32] : ped_rdata0[31:0]);

  // word controls along the pipeline
  logic [LAST:1] stage_start;
  logic [LAST:1] stage_last;
  logic [1:0]    stage_group [1:4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_last <= '0;
      for (int s = 1; s <= 4; s++) begin
        stage_group[s] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], word_now};
      stage_start <= {stage_start[LAST-1:1], start};
      stage_last <= {stage_last[LAST-1:1], seg_last};
      stage_group[1] <= word_count[1:0];
      for (int s = 2; s <= 4; s++) begin
        stage_group[s] <= stage_group[s-1];
      end
    end
  end

  // samples wait for the table read, with a gap word as zeros
  logic [N*SAMPLE_BITS-1:0] sample [1:2];

  always_ff @(posedge gclk) begin
    sample[1] <= in_valid ? in_data : '0;
    sample[2] <= sample[1];
  end

  // pedestal
  logic signed [10:0] difference [N];
  logic [N-1:0]       below;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [63:0] table_word;
      table_word = (i < N/2) ? ped_rdata0 : ped_rdata1;
      difference[i] = $signed({1'b0, sample[2][SAMPLE_BITS*i +: SAMPLE_BITS]})
                    - $signed({1'b0, table_word[16*(i%4) +: 10]});
      below[i] = difference[i] <= $signed({5'd0, table_word[16*(i%4)+10 +: 6]});
    end
  end

  logic signed [10:0] signal [3:8][N];
  logic [N-1:0]       quiet;

  always_ff @(posedge gclk) begin
    quiet <= below;
    for (int i = 0; i < N; i++) begin
      signal[3][i] <= difference[i];
      for (int s = 4; s <= 8; s++) begin
        signal[s][i] <= signal[s-1][i];
      end
    end
  end

  // common mode: sum and count of the quiet strips over the four words of a group
  logic signed [15:0] group_sum;
  logic [5:0]         group_count;
  logic [16:0]        group_recip;
  logic signed [15:0] sum_next;
  logic [5:0]         count_next;

  always_comb begin
    logic signed [13:0] quiet_signal [N];
    logic signed [13:0] word_sum;
    for (int i = 0; i < N; i++) begin
      quiet_signal[i] = quiet[i] ? 14'(signal[3][i]) : '0;
    end
    word_sum = quiet_signal[0] + quiet_signal[1] + quiet_signal[2] + quiet_signal[3]
             + quiet_signal[4] + quiet_signal[5] + quiet_signal[6] + quiet_signal[7];
    sum_next = (stage_group[3] == 2'd0 ? 16'sd0 : group_sum) + 16'(word_sum);
    count_next = (stage_group[3] == 2'd0 ? 6'd0 : group_count) + 6'($countones(quiet));
  end

  // Entry 0 of the reciprocal table stays 0, which is harmless because a group without quiet strips sums to 0.
  logic [16:0] recip_next;

  always_comb begin
    recip_next = '0;
    for (int n = 1; n <= 32; n++) begin
      if (count_next == 6'(n)) begin
        recip_next = 17'((131072 + n) / (2 * n));
      end
    end
  end

  always_ff @(posedge gclk) begin
    group_sum <= sum_next;
    group_count <= count_next;
    group_recip <= recip_next;
  end

  // The product uses radix-4 digits of the reciprocal, each selecting 0, s, 2s, -s or -2s. The quiet strips lie
  // between -1023 and 63, so the common mode stays within -1023 to 63 and the limit of -1024 to 1023 never acts;
  // it is left out.
  logic [19:0]        recip_bits;
  logic signed [17:0] booth_row [9];
  logic [8:0]         booth_neg;
  logic signed [35:0] mean_product;
  logic signed [10:0] common_mode;

  assign recip_bits = {2'b00, group_recip, 1'b0};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      logic [2:0] digit;
      logic       single;
      logic       double;
      digit = recip_bits[2*k +: 3];
      single = digit[1] ^ digit[0];
      double = (digit == 3'b100) | (digit == 3'b011);
      booth_neg[k] = digit[2];
      booth_row[k] = ((single ? 18'(group_sum) : '0) | (double ? 18'(group_sum) <<< 1 : '0)) ^ {18{digit[2]}};
    end
    mean_product = 36'sd32768;
    for (int k = 0; k < 9; k++) begin
      mean_product = mean_product + (36'(booth_row[k]) <<< (2 * k)) + (36'(booth_neg[k]) <<< (2 * k));
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_group[4] == 2'd3) begin
      common_mode <= 11'(mean_product >>> 16);
    end
  end

  // subtract
  logic signed [11:0] corrected [9:11][N];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < N; i++) begin
      corrected[9][i] <= 12'(signal[8][i]) - 12'(common_mode);
      corrected[10][i] <= corrected[9][i];
      corrected[11][i] <= corrected[10][i];
    end
  end

  // neighbour sums, with the next word in the subtract register
  logic               seg_first;
  logic signed [12:0] neighbours [N];
  logic signed [12:0] neighbour_sum [N];

  assign seg_first = stage_start[10] | stage_last[11];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic signed [11:0] left;
      logic signed [11:0] right;
      if (i == 0) begin
        left = seg_first ? '0 : corrected[11][N-1];
      end else begin
        left = corrected[10][(i+N-1)%N];
      end
      if (i == N-1) begin
        right = stage_last[10] ? '0 : corrected[9][0];
      end else begin
        right = corrected[10][(i+1)%N];
      end
      neighbours[i] = 13'(left) + 13'(right);
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < N; i++) begin
      neighbour_sum[i] <= neighbours[i];
    end
  end

  // crosstalk, taken as floor((64 c + 63 - XT * sum) / 64) with radix-4 digits of XT
  logic [N*VALUE_BITS-1:0] limited;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic signed [14:0] multiple [4];
      logic signed [20:0] scaled;
      logic signed [14:0] value;
      multiple[0] = '0;
      multiple[1] = 15'(neighbour_sum[i]);
      multiple[2] = 15'(neighbour_sum[i]) <<< 1;
      multiple[3] = 15'(neighbour_sum[i]) + (15'(neighbour_sum[i]) <<< 1);
      scaled = (21'(corrected[11][i]) <<< 6) + 21'sd63 - 21'(multiple[xtalk[1:0]])
             - (21'(multiple[xtalk[3:2]]) <<< 2) - (21'(multiple[xtalk[5:4]]) <<< 4);
      value = 15'(scaled >>> 6);
      if (value > 15'sd2047) begin
        limited[VALUE_BITS*i +: VALUE_BITS] = 12'h7ff;
      end else if (value < -15'sd2048) begin
        limited[VALUE_BITS*i +: VALUE_BITS] = 12'h800;
      end else begin
        limited[VALUE_BITS*i +: VALUE_BITS] = value[11:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    out_value <= limited;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
    end else begin
      out_word <= stage_start[LAST-1] ? '0 : out_word + 8'd1;
    end
  end

  assign out_valid = stage_valid[LAST];
  assign out_start = stage_start[LAST];
  assign out_seg_end = stage_last[LAST];

endmodule
