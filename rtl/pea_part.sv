// Lane partition

module pea_part
  import pea_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cg_en,
  input  logic [LANE_W-1:0] bc_lane,
  input  logic              bc_rd_en,
  input  logic [8:0]        bc_rd_addr,
  input  logic              bc_ld_en,
  input  logic [2:0]        bc_ld_reg,
  input  logic              bc_wr_en,
  input  logic [8:0]        bc_wr_addr,
  input  logic [3:0]        bc_sh,
  input  logic [PAIRS-1:0]  fill_en,
  input  logic [PAIRS-1:0]  fill_sel,
  input  logic [8:0]        fill_addr,
  input  logic [63:0]       fill_data,
  input  logic [PAIRS-1:0]  drain_en,
  input  logic [PAIRS-1:0]  drain_sel,
  input  logic [8:0]        drain_addr,
  output logic [63:0]       drain_data,
  input  logic [31:0]       shw_in,
  output logic [31:0]       shw_out,
  input  logic [31:0]       she_in,
  output logic [31:0]       she_out,
  input  logic              bist_start,
  output logic              bist_done,
  output logic              bist_fail,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  logic                          gclk;
  logic                          rst_sync_n;
  logic [LANE_W-1:0]             lane_in;
  logic                          rd_en_in;
  logic [8:0]                    rd_addr_in;
  logic                          ld_en_in;
  logic [2:0]                    ld_reg_in;
  logic                          wr_en_in;
  logic [8:0]                    wr_addr_in;
  logic [3:0]                    sh_in;
  logic [PAIRS-1:0]              fill_en_in;
  logic [PAIRS-1:0]              fill_sel_in;
  logic [8:0]                    fill_addr_in;
  logic [63:0]                   fill_data_in;
  logic [PAIRS-1:0]              drain_en_in;
  logic [PAIRS-1:0]              drain_sel_in;
  logic [8:0]                    drain_addr_in;
  logic [LANES-1:0][LANE_W-1:0]  lane_op;
  logic [LANES-1:0][15:0]        res;
  logic [LANES-1:0][15:0]        west1;
  logic [LANES-1:0][15:0]        west2;
  logic [LANES-1:0][15:0]        east1;
  logic [LANES-1:0][15:0]        east2;
  logic [LANES-1:0][15:0]        lane_wr_data;
  logic [PAIRS-1:0]              load_en;
  logic [PAIRS-1:0][2:0]         load_reg;
  logic [PAIRS-1:0][31:0]        load_data;
  logic [PAIRS-1:0][63:0]        drain_word;
  logic [63:0]                   drain_merged;
  logic [PAIRS-1:0][31:0]        pair_rd_data;
  logic                          bist_start_in;
  logic                          bist_run_done;
  logic                          bist_run_fail;
  logic                          bist_en;
  logic                          bist_wr_en;
  logic [8:0]                    bist_wr_addr;
  logic [31:0]                   bist_wr_data;
  logic                          bist_rd_en;
  logic [8:0]                    bist_rd_addr;

  // gate the root clock and synchronize the reset
  pea_cg u_cg_root (
    .clk     (clk),
    .en      (cg_en),
    .test_en (test_mode || scan_en),
    .gclk    (gclk)
  );

  pea_rst_sync #(
    .HOLD (CORE_RESET_HOLD)
  ) u_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_sync_n  (rst_sync_n)
  );

  // register every input (stage 4)
  always_ff @(posedge gclk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      lane_in <= '0;
      rd_en_in <= 1'b0;
      rd_addr_in <= '0;
      ld_en_in <= 1'b0;
      ld_reg_in <= '0;
      wr_en_in <= 1'b0;
      wr_addr_in <= '0;
      sh_in <= '0;
      fill_en_in <= '0;
      fill_sel_in <= '0;
      fill_addr_in <= '0;
      fill_data_in <= '0;
      drain_en_in <= '0;
      drain_sel_in <= '0;
      drain_addr_in <= '0;
      bist_start_in <= 1'b0;
    end else begin
      lane_in <= bc_lane;
      rd_en_in <= bc_rd_en;
      rd_addr_in <= bc_rd_addr;
      ld_en_in <= bc_ld_en;
      ld_reg_in <= bc_ld_reg;
      wr_en_in <= bc_wr_en;
      wr_addr_in <= bc_wr_addr;
      sh_in <= bc_sh;
      fill_en_in <= fill_en;
      fill_sel_in <= fill_sel;
      fill_addr_in <= fill_addr;
      fill_data_in <= fill_data;
      drain_en_in <= drain_en;
      drain_sel_in <= drain_sel;
      drain_addr_in <= drain_addr;
      bist_start_in <= bist_start;
    end
  end

  // wire the shift network, lane 0 at the west edge
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      west1[l] = l >= 1 ? res[(l + LANES - 1) % LANES] : shw_in[15:0];
      west2[l] = l >= 2 ? res[(l + LANES - 2) % LANES] : l == 1 ? shw_in[15:0] : shw_in[31:16];
      east1[l] = l <= LANES - 2 ? res[(l + 1) % LANES] : she_in[15:0];
      east2[l] = l <= LANES - 3 ? res[(l + 2) % LANES] : l == LANES - 2 ? she_in[15:0] : she_in[31:16];
    end
  end

  assign shw_out = {res[1], res[0]};
  assign she_out = {res[LANES-2], res[LANES-1]};

  // place the lanes and pair memories
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar k = 0; k < 2; k++) begin : g_lane
      pea_lane u_lane (
        .clk       (gclk),
        .rst_n     (rst_sync_n),
        .op_in     (lane_in),
        .shift_in  (sh_in),
        .west1     (west1[2*p+k]),
        .west2     (west2[2*p+k]),
        .east1     (east1[2*p+k]),
        .east2     (east2[2*p+k]),
        .load_en   (load_en[p]),
        .load_reg  (load_reg[p]),
        .load_data (load_data[p][16*k+15:16*k]),
        .op        (lane_op[2*p+k]),
        .res       (res[2*p+k]),
        .wr_data   (lane_wr_data[2*p+k])
      );
    end

    pea_pair_mem u_pair_mem (
      .clk          (gclk),
      .rst_n        (rst_sync_n),
      .rd_en        (rd_en_in),
      .rd_addr      (rd_addr_in),
      .ld_en        (ld_en_in),
      .ld_reg       (ld_reg_in),
      .wr_en        (wr_en_in),
      .wr_addr      (wr_addr_in),
      .fill_en      (fill_en_in[p]),
      .fill_sel     (fill_sel_in[p]),
      .fill_addr    (fill_addr_in),
      .fill_data    (fill_data_in),
      .drain_en     (drain_en_in[p]),
      .drain_sel    (drain_sel_in[p]),
      .drain_addr   (drain_addr_in),
      .lane_wr_data ({lane_wr_data[2*p+1], lane_wr_data[2*p]}),
      .load_en      (load_en[p]),
      .load_reg     (load_reg[p]),
      .load_data    (load_data[p]),
      .drain_word   (drain_word[p]),
      .bist_en      (bist_en),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .rd_data      (pair_rd_data[p])
    );
  end

  // merge the drained words
  always_comb begin
    drain_merged = '0;
    for (int p = 0; p < PAIRS; p++) begin
      drain_merged = drain_merged | drain_word[p];
    end
  end

  always_ff @(posedge gclk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      drain_data <= '0;
    end else begin
      drain_data <= drain_merged;
    end
  end

  // test the pair memories
  pea_mbist #(
    .WIDTH    (32),
    .COUNT    (PAIRS),
    .TWO_PORT (1)
  ) u_bist (
    .clk          (gclk),
    .rst_n        (rst_sync_n),
    .start        (bist_start_in),
    .inject       (1'b0),
    .done         (bist_run_done),
    .fail         (bist_run_fail),
    .bist_en      (bist_en),
    .mem_wr_en    (bist_wr_en),
    .mem_wr_addr  (bist_wr_addr),
    .mem_wr_data  (bist_wr_data),
    .mem_rd_en    (bist_rd_en),
    .mem_rd_addr  (bist_rd_addr),
    .mem_rd_data  (pair_rd_data)
  );

  always_ff @(posedge gclk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_run_done;
      bist_fail <= bist_run_fail;
    end
  end

  // leave scan out open until the chains are stitched
  assign scan_out = '0;

  // Check that the lane op register holds the broadcast word of two edges
  // earlier. The history registers serve only this check.
`ifndef SYNTHESIS
  // Check only after the reset has acted once, since the registers that
  // the checks read start in any state.
  logic reset_seen = 1'b0;

  always @(negedge rst_sync_n) begin
    reset_seen <= 1'b1;
  end

  logic [LANE_W-1:0] bc_lane_past1;
  logic [LANE_W-1:0] bc_lane_past2;
  logic [1:0]        past_valid;

  always_ff @(posedge gclk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bc_lane_past1 <= '0;
      bc_lane_past2 <= '0;
      past_valid <= '0;
    end else begin
      bc_lane_past1 <= bc_lane;
      bc_lane_past2 <= bc_lane_past1;
      past_valid <= {past_valid[0], 1'b1};
      if (past_valid[1] && reset_seen) begin
        assert (lane_op[0] == bc_lane_past2)
        else $error("lane 0 op register differs from bc_lane two edges earlier");
      end
    end
  end

`endif

endmodule
