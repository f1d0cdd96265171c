module vendace_pair_stream
  import vendace_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         step,
  input  logic                         flush,
  input  logic                         flush_slot,

  // event slots and the counts of their halves
  input  logic [1:0]                   ctx_valid,
  input  logic [1:0]                   ctx_live,
  input  logic [1:0]                   ctx_r_half,
  input  logic [1:0]                   ctx_p_half,
  input  logic                         ctx_head,
  input  logic [2*SECTORS*9-1:0]       bound,
  input  logic [2*SECTORS-1:0]         converted,
  input  logic [2*SECTORS*9-1:0]       phi_count,

  // r cluster to read, and the next sector to enter
  output logic                         active,
  output logic                         slot,
  output logic [1:0]                   sector,
  output logic [7:0]                   cluster,
  output logic                         first,
  output logic                         next_slot,
  output logic                         next_after
);

  // streaming position, the range of the sector and its phi clusters left
  logic [7:0] range_start;
  logic [8:0] range_end;
  logic [8:0] phi_left;

  // next sector to enter, or past the last sector of its event; an event released or stopped
  // before the walker gets to its last sector is left at once
  logic [1:0] next_sector;

  // counts of the next sector
  logic       look_r_half;
  logic       look_p_half;
  logic       look_ready;
  logic [8:0] look_start;
  logic [8:0] look_end;
  logic [8:0] look_phi;
  logic       look_used;
  logic       next_event;

  assign look_r_half = ctx_r_half[next_slot];
  assign look_p_half = ctx_p_half[next_slot];
  assign look_ready  = ~next_after & ctx_live[next_slot] & converted[{look_p_half, next_sector}];
  assign look_start  = (next_sector == 2'd0) ? 9'd0 : bound[{look_r_half, next_sector - 2'd1}*9 +: 9];
  assign look_end    = bound[{look_r_half, next_sector}*9 +: 9];
  assign look_phi    = phi_count[{look_p_half, next_sector}*9 +: 9];
  assign look_used   = (look_start != look_end) & (look_phi != 9'd0);
  assign next_event  = ctx_valid[~next_slot] & ((ctx_head == next_slot) | ~ctx_valid[next_slot]);

  // step through the r clusters of the sector, once per batch of phi clusters
  logic wrap;
  logic last;
  logic leave;

  assign wrap  = {1'b0, cluster} + 9'd1 == range_end;
  assign last  = wrap & (phi_left <= 9'(LANES));
  assign leave = ~active | (step & last);
  assign first = cluster == range_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      next_slot   <= 1'b1;
      next_sector <= '0;
      next_after  <= 1'b1;
    end else if (flush) begin
      active      <= 1'b0;
      next_slot   <= flush_slot;
      next_sector <= '0;
      next_after  <= 1'b1;
    end else begin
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
    if (leave) begin
      if (look_ready) begin
        slot        <= next_slot;
        sector      <= next_sector;
        cluster     <= look_start[7:0];
        range_start <= look_start[7:0];
        range_end   <= look_end;
        phi_left    <= look_phi;
      end
    end else if (step) begin
      if (wrap) begin
        cluster  <= range_start;
        phi_left <= phi_left - 9'(LANES);
      end else begin
        cluster <= cluster + 8'd1;
      end
    end
  end

endmodule
