// Luoyang-PEA broadcast stage

module pea_bcast
  import pea_pkg::*;
#(
  parameter int PART = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // issue register of the sequencer
  input  logic [LANE_W-1:0]  iss_lane,
  input  logic               iss_rd_en,
  input  logic [PAIR_AW-1:0] iss_rd_addr,
  input  logic               iss_ld_en,
  input  logic [2:0]         iss_ld_reg,
  input  logic               iss_wr_en,
  input  logic [PAIR_AW-1:0] iss_wr_addr,
  input  logic [3:0]         iss_sh,

  // issue register of the mover
  input  logic [ISSUE_BEATS-1:0] iss_fill_valid,
  input  logic [2:0]         iss_fill_beat,
  input  logic [PAIR_AW-1:0] iss_fill_addr,
  input  logic [64*ISSUE_BEATS-1:0] iss_fill_data,
  input  logic [ISSUE_BEATS-1:0] iss_drain_valid,
  input  logic [2:0]         iss_drain_beat,
  input  logic [PAIR_AW-1:0] iss_drain_addr,

  // partition ingress
  output logic [LANE_W-1:0]  bc_lane,
  output logic               bc_rd_en,
  output logic [PAIR_AW-1:0] bc_rd_addr,
  output logic               bc_ld_en,
  output logic [2:0]         bc_ld_reg,
  output logic               bc_wr_en,
  output logic [PAIR_AW-1:0] bc_wr_addr,
  output logic [3:0]         bc_sh,
  output logic [PAIRS-1:0]   fill_en,
  output logic [PAIRS-1:0]   fill_sel,
  output logic [PAIR_AW-1:0] fill_addr,
  output logic [63:0]        fill_data,
  output logic [PAIRS-1:0]   drain_en,
  output logic [PAIRS-1:0]   drain_sel,
  output logic [PAIR_AW-1:0] drain_addr
);

  logic [PAIRS-1:0] fill_hit;
  logic [PAIRS-1:0] fill_high;
  logic [PAIRS-1:0] drain_hit;
  logic [PAIRS-1:0] drain_high;

  // first beat of this partition, which a second beat of a slot may hit
  localparam logic [2:0] PART_BEAT = 3'(PART * PAIRS / 2);

  // Decode the global beat for this partition. Beat b carries pair memories
  // 2b (low word) and 2b+1 (high word), counted across the whole row.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int GLOBAL = PART * PAIRS + pair;
    localparam logic [2:0] BEAT = 3'(GLOBAL / 2);
    localparam logic HIGH = 1'(GLOBAL % 2);

    // With two beats in a slot the second is the beat after the first.
    if (DUAL_ISSUE) begin : g_dual
      assign fill_hit[pair] = iss_fill_valid[0] && iss_fill_beat == BEAT || iss_fill_valid[1] && iss_fill_beat + 3'd1 == BEAT;
      assign fill_high[pair] = fill_hit[pair] && HIGH;
      assign drain_hit[pair] = iss_drain_valid[0] && iss_drain_beat == BEAT || iss_drain_valid[1] && iss_drain_beat + 3'd1 == BEAT;
      assign drain_high[pair] = drain_hit[pair] && HIGH;
    end else begin : g_single
      assign fill_hit[pair] = iss_fill_valid && iss_fill_beat == BEAT;
      assign fill_high[pair] = fill_hit[pair] && HIGH;
      assign drain_hit[pair] = iss_drain_valid && iss_drain_beat == BEAT;
      assign drain_high[pair] = drain_hit[pair] && HIGH;
    end
  end

  // Keep each partition's copy, which is placed at that partition's south
  // pins. Without the attribute synthesis merges the four stages into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_lane <= '0;
      bc_rd_en <= 1'b0;
      bc_rd_addr <= '0;
      bc_ld_en <= 1'b0;
      bc_ld_reg <= '0;
      bc_wr_en <= 1'b0;
      bc_wr_addr <= '0;
      bc_sh <= '0;
      fill_en <= '0;
      fill_sel <= '0;
      fill_addr <= '0;
      fill_data <= '0;
      drain_en <= '0;
      drain_sel <= '0;
      drain_addr <= '0;
    end else begin
      bc_lane <= iss_lane;
      bc_rd_en <= iss_rd_en;
      bc_rd_addr <= iss_rd_addr;
      bc_ld_en <= iss_ld_en;
      bc_ld_reg <= iss_ld_reg;
      bc_wr_en <= iss_wr_en;
      bc_wr_addr <= iss_wr_addr;
      bc_sh <= iss_sh;
      fill_en <= fill_hit;
      fill_sel <= fill_high;
      fill_addr <= iss_fill_addr;
      fill_data <= iss_fill_data;
      drain_en <= drain_hit;
      drain_sel <= drain_high;
      drain_addr <= iss_drain_addr;

      // take the second beat's word where that beat lies in this partition
      if (DUAL_ISSUE && iss_fill_valid[ISSUE_BEATS-1] && iss_fill_beat + 3'd1 == PART_BEAT) begin
        fill_data <= iss_fill_data[64*ISSUE_BEATS-1 -: 64];
      end
    end
  end

endmodule
