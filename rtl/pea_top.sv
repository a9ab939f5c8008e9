// Luoyang-PEA top level

module pea_top
  import pea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  // pixel stream
  input  logic [63:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  input  logic        s_axis_pix_tlast,
  output logic        s_axis_pix_tready,

  // result stream
  output logic [63:0] m_axis_res_tdata,
  output logic        m_axis_res_tvalid,
  output logic        m_axis_res_tlast,
  input  logic        m_axis_res_tready,

  // control port
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_rst_early_n;
  logic core_rst_n;
  logic lite_rst_sync_n;
  logic core_gclk;
  logic cg_en;
  logic cg_en_next;
  logic bist_busy_next;

  // resets and the core clock gate
  pea_rst_sync #(
    .HOLD (CORE_RESET_HOLD)
  ) u_rst_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_sync_n  (core_rst_n)
  );

  pea_rst_sync u_rst_lite (
    .clk         (lite_clk),
    .rst_n       (lite_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_sync_n  (lite_rst_sync_n)
  );

  pea_cg u_cg_core (
    .clk     (clk),
    .en      (cg_en),
    .test_en (test_mode | scan_en),
    .gclk    (core_gclk)
  );

  // sequencer and mover connections
  logic                cmd_start;
  logic                cmd_halt;
  logic [UCODE_AW-1:0] start_pc;
  logic                uc_req;
  logic                uc_we;
  logic [UCODE_AW-1:0] uc_addr;
  logic [63:0]         uc_wdata;
  logic                uc_ack;
  logic [63:0]         uc_rdata;
  logic                running;
  logic                sync_wait;
  logic                frame_done;
  logic                halted_pulse;
  logic                rd_half;
  logic                wr_half;
  logic                sync_do;
  logic                sync_final;
  logic                wsw_do;
  logic [1:0]          half_filled;
  logic [1:0]          half_last;
  logic [1:0]          half_undrained;
  logic                lane_rd;
  logic                lane_wr;
  logic [LANE_W-1:0]   iss_lane;
  logic                iss_rd_en;
  logic [PAIR_AW-1:0]  iss_rd_addr;
  logic                iss_ld_en;
  logic [2:0]          iss_ld_reg;
  logic                iss_wr_en;
  logic [PAIR_AW-1:0]  iss_wr_addr;
  logic [3:0]          iss_sh;
  logic [ISSUE_BEATS-1:0] fill_valid;
  logic [2:0]          fill_beat;
  logic [PAIR_AW-1:0]  fill_addr;
  logic [64*ISSUE_BEATS-1:0] fill_data;
  logic [ISSUE_BEATS-1:0] drain_valid;
  logic [2:0]          drain_beat;
  logic [PAIR_AW-1:0]  drain_addr;
  logic [64*DRAIN_WORDS-1:0] drain_rdata;
  logic                mover_busy;
  logic                frame_out_pulse;
  logic                input_pending;

  // BIST connections
  logic                bist_run;
  logic                bist_inject;
  logic                bist_clear;
  logic                bist_done_all;
  logic                bist_fail_any;
  logic                ucode_bist_done;
  logic                ucode_bist_fail;
  logic                ucode_bist_en;
  logic                ucode_bist_wr_en;
  logic [8:0]          ucode_bist_wr_addr;
  logic [63:0]         ucode_bist_wr_data;
  logic                ucode_bist_rd_en;
  logic [8:0]          ucode_bist_rd_addr;
  logic [63:0]         ucode_rdata;
  logic                stage_bist_done;
  logic                stage_bist_fail;
  logic                stage_bist_en;
  logic                stage_bist_wr_en;
  logic [8:0]          stage_bist_wr_addr;
  logic [31:0]         stage_bist_wr_data;
  logic                stage_bist_rd_en;
  logic [8:0]          stage_bist_rd_addr;
  logic [63:0]         stage_rdata;

  pea_ctrl u_ctrl (
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_sync_n),
    .clk             (clk),
    .rst_early_n     (core_rst_early_n),
    .rst_n           (core_rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .cmd_start       (cmd_start),
    .cmd_halt        (cmd_halt),
    .start_pc        (start_pc),
    .uc_req          (uc_req),
    .uc_we           (uc_we),
    .uc_addr         (uc_addr),
    .uc_wdata        (uc_wdata),
    .uc_ack          (uc_ack),
    .uc_rdata        (uc_rdata),
    .running         (running),
    .sync_wait       (sync_wait),
    .frame_done      (frame_done),
    .halted_pulse    (halted_pulse),
    .mover_busy      (mover_busy),
    .frame_out_pulse (frame_out_pulse),
    .input_pending   (input_pending),
    .cg_en           (cg_en),
    .cg_en_next      (cg_en_next),
    .bist_busy_next  (bist_busy_next),
    .bist_run        (bist_run),
    .bist_inject     (bist_inject),
    .bist_done_all   (bist_done_all),
    .bist_fail_any   (bist_fail_any),
    .bist_clear      (bist_clear)
  );

  pea_seq u_seq (
    .clk            (core_gclk),
    .rst_n          (core_rst_n),
    .cmd_start      (cmd_start),
    .cmd_halt       (cmd_halt),
    .start_pc       (start_pc),
    .uc_req         (uc_req),
    .uc_we          (uc_we),
    .uc_addr        (uc_addr),
    .uc_wdata       (uc_wdata),
    .uc_ack         (uc_ack),
    .uc_rdata       (uc_rdata),
    .bist_en        (ucode_bist_en),
    .bist_men       (ucode_bist_wr_en | ucode_bist_rd_en),
    .bist_we        (ucode_bist_wr_en),
    .bist_addr      (ucode_bist_wr_addr),
    .bist_wdata     (ucode_bist_wr_data),
    .ucode_rdata    (ucode_rdata),
    .bist_clear     (bist_clear),
    .running        (running),
    .sync_wait      (sync_wait),
    .frame_done     (frame_done),
    .halted_pulse   (halted_pulse),
    .rd_half        (rd_half),
    .wr_half        (wr_half),
    .sync_do        (sync_do),
    .sync_final     (sync_final),
    .wsw_do         (wsw_do),
    .half_filled    (half_filled),
    .half_last      (half_last),
    .half_undrained (half_undrained),
    .lane_rd        (lane_rd),
    .lane_wr        (lane_wr),
    .iss_lane       (iss_lane),
    .iss_rd_en      (iss_rd_en),
    .iss_rd_addr    (iss_rd_addr),
    .iss_ld_en      (iss_ld_en),
    .iss_ld_reg     (iss_ld_reg),
    .iss_wr_en      (iss_wr_en),
    .iss_wr_addr    (iss_wr_addr),
    .iss_sh         (iss_sh)
  );

  pea_mover u_mover (
    .clk               (core_gclk),
    .rst_n             (core_rst_n),
    .clk_on_next       (cg_en_next),
    .bist_busy_next    (bist_busy_next),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .rd_half           (rd_half),
    .wr_half           (wr_half),
    .sync_do           (sync_do),
    .sync_final        (sync_final),
    .wsw_do            (wsw_do),
    .half_filled       (half_filled),
    .half_last         (half_last),
    .half_undrained    (half_undrained),
    .lane_rd           (lane_rd),
    .lane_wr           (lane_wr),
    .fill_valid        (fill_valid),
    .fill_beat         (fill_beat),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .drain_valid       (drain_valid),
    .drain_beat        (drain_beat),
    .drain_addr        (drain_addr),
    .drain_rdata       (drain_rdata),
    .busy              (mover_busy),
    .frame_out_pulse   (frame_out_pulse),
    .input_pending     (input_pending),
    .bist_clear        (bist_clear),
    .bist_en           (stage_bist_en),
    .bist_wr_en        (stage_bist_wr_en),
    .bist_wr_addr      (stage_bist_wr_addr),
    .bist_wr_data      (stage_bist_wr_data),
    .bist_rd_en        (stage_bist_rd_en),
    .bist_rd_addr      (stage_bist_rd_addr),
    .stage_rdata       (stage_rdata)
  );

  // BIST engines of the top memories
  pea_mbist #(
    .WIDTH    (64),
    .COUNT    (1),
    .TWO_PORT (0)
  ) u_bist_ucode (
    .clk         (core_gclk),
    .rst_n       (core_rst_n),
    .start       (bist_run),
    .inject      (bist_inject),
    .done        (ucode_bist_done),
    .fail        (ucode_bist_fail),
    .bist_en     (ucode_bist_en),
    .mem_wr_en   (ucode_bist_wr_en),
    .mem_wr_addr (ucode_bist_wr_addr),
    .mem_wr_data (ucode_bist_wr_data),
    .mem_rd_en   (ucode_bist_rd_en),
    .mem_rd_addr (ucode_bist_rd_addr),
    .mem_rd_data (ucode_rdata)
  );

  pea_mbist #(
    .WIDTH    (32),
    .COUNT    (2),
    .TWO_PORT (1)
  ) u_bist_stage (
    .clk         (core_gclk),
    .rst_n       (core_rst_n),
    .start       (bist_run),
    .inject      (bist_inject),
    .done        (stage_bist_done),
    .fail        (stage_bist_fail),
    .bist_en     (stage_bist_en),
    .mem_wr_en   (stage_bist_wr_en),
    .mem_wr_addr (stage_bist_wr_addr),
    .mem_wr_data (stage_bist_wr_data),
    .mem_rd_en   (stage_bist_rd_en),
    .mem_rd_addr (stage_bist_rd_addr),
    .mem_rd_data (stage_rdata)
  );

  // Drive each partition's cg_en and bist_start from its own ungated
  // register, which is placed at that partition's south pins. The keep
  // attribute stops synthesis from merging the four copies into one.
  logic [PARTS-1:0] part_cg_en;
  logic [PARTS-1:0] part_bist_start;

  for (genvar part = 0; part < PARTS; part++) begin : g_part_enable
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_cg_en[part] <= 1'b0;
        part_bist_start[part] <= 1'b0;
      end else begin
        part_cg_en[part] <= cg_en;
        part_bist_start[part] <= bist_run;
      end
    end
  end

  // partition row
  logic [LANE_W-1:0]  part_lane [PARTS];
  logic [PARTS-1:0]   part_rd_en;
  logic [PAIR_AW-1:0] part_rd_addr [PARTS];
  logic [PARTS-1:0]   part_ld_en;
  logic [2:0]         part_ld_reg [PARTS];
  logic [PARTS-1:0]   part_wr_en;
  logic [PAIR_AW-1:0] part_wr_addr [PARTS];
  logic [3:0]         part_sh [PARTS];
  logic [PAIRS-1:0]   part_fill_en [PARTS];
  logic [PAIRS-1:0]   part_fill_sel [PARTS];
  logic [PAIR_AW-1:0] part_fill_addr [PARTS];
  logic [63:0]        part_fill_data [PARTS];
  logic [PAIRS-1:0]   part_drain_en [PARTS];
  logic [PAIRS-1:0]   part_drain_sel [PARTS];
  logic [PAIR_AW-1:0] part_drain_addr [PARTS];
  logic [63:0]        part_drain_data [PARTS];
  logic [31:0]        part_shw_out [PARTS];
  logic [31:0]        part_she_out [PARTS];
  logic [PARTS-1:0]   part_bist_done;
  logic [PARTS-1:0]   part_bist_fail;

  // broadcast stages
  pea_bcast #(
    .PART (0)
  ) u_bc0 (
    .clk             (core_gclk),
    .rst_n           (core_rst_n),
    .iss_lane        (iss_lane),
    .iss_rd_en       (iss_rd_en),
    .iss_rd_addr     (iss_rd_addr),
    .iss_ld_en       (iss_ld_en),
    .iss_ld_reg      (iss_ld_reg),
    .iss_wr_en       (iss_wr_en),
    .iss_wr_addr     (iss_wr_addr),
    .iss_sh          (iss_sh),
    .iss_fill_valid  (fill_valid),
    .iss_fill_beat   (fill_beat),
    .iss_fill_addr   (fill_addr),
    .iss_fill_data   (fill_data),
    .iss_drain_valid (drain_valid),
    .iss_drain_beat  (drain_beat),
    .iss_drain_addr  (drain_addr),
    .bc_lane         (part_lane[0]),
    .bc_rd_en        (part_rd_en[0]),
    .bc_rd_addr      (part_rd_addr[0]),
    .bc_ld_en        (part_ld_en[0]),
    .bc_ld_reg       (part_ld_reg[0]),
    .bc_wr_en        (part_wr_en[0]),
    .bc_wr_addr      (part_wr_addr[0]),
    .bc_sh           (part_sh[0]),
    .fill_en         (part_fill_en[0]),
    .fill_sel        (part_fill_sel[0]),
    .fill_addr       (part_fill_addr[0]),
    .fill_data       (part_fill_data[0]),
    .drain_en        (part_drain_en[0]),
    .drain_sel       (part_drain_sel[0]),
    .drain_addr      (part_drain_addr[0])
  );

  pea_bcast #(
    .PART (1)
  ) u_bc1 (
    .clk             (core_gclk),
    .rst_n           (core_rst_n),
    .iss_lane        (iss_lane),
    .iss_rd_en       (iss_rd_en),
    .iss_rd_addr     (iss_rd_addr),
    .iss_ld_en       (iss_ld_en),
    .iss_ld_reg      (iss_ld_reg),
    .iss_wr_en       (iss_wr_en),
    .iss_wr_addr     (iss_wr_addr),
    .iss_sh          (iss_sh),
    .iss_fill_valid  (fill_valid),
    .iss_fill_beat   (fill_beat),
    .iss_fill_addr   (fill_addr),
    .iss_fill_data   (fill_data),
    .iss_drain_valid (drain_valid),
    .iss_drain_beat  (drain_beat),
    .iss_drain_addr  (drain_addr),
    .bc_lane         (part_lane[1]),
    .bc_rd_en        (part_rd_en[1]),
    .bc_rd_addr      (part_rd_addr[1]),
    .bc_ld_en        (part_ld_en[1]),
    .bc_ld_reg       (part_ld_reg[1]),
    .bc_wr_en        (part_wr_en[1]),
    .bc_wr_addr      (part_wr_addr[1]),
    .bc_sh           (part_sh[1]),
    .fill_en         (part_fill_en[1]),
    .fill_sel        (part_fill_sel[1]),
    .fill_addr       (part_fill_addr[1]),
    .fill_data       (part_fill_data[1]),
    .drain_en        (part_drain_en[1]),
    .drain_sel       (part_drain_sel[1]),
    .drain_addr      (part_drain_addr[1])
  );

  pea_bcast #(
    .PART (2)
  ) u_bc2 (
    .clk             (core_gclk),
    .rst_n           (core_rst_n),
    .iss_lane        (iss_lane),
    .iss_rd_en       (iss_rd_en),
    .iss_rd_addr     (iss_rd_addr),
    .iss_ld_en       (iss_ld_en),
    .iss_ld_reg      (iss_ld_reg),
    .iss_wr_en       (iss_wr_en),
    .iss_wr_addr     (iss_wr_addr),
    .iss_sh          (iss_sh),
    .iss_fill_valid  (fill_valid),
    .iss_fill_beat   (fill_beat),
    .iss_fill_addr   (fill_addr),
    .iss_fill_data   (fill_data),
    .iss_drain_valid (drain_valid),
    .iss_drain_beat  (drain_beat),
    .iss_drain_addr  (drain_addr),
    .bc_lane         (part_lane[2]),
    .bc_rd_en        (part_rd_en[2]),
    .bc_rd_addr      (part_rd_addr[2]),
    .bc_ld_en        (part_ld_en[2]),
    .bc_ld_reg       (part_ld_reg[2]),
    .bc_wr_en        (part_wr_en[2]),
    .bc_wr_addr      (part_wr_addr[2]),
    .bc_sh           (part_sh[2]),
    .fill_en         (part_fill_en[2]),
    .fill_sel        (part_fill_sel[2]),
    .fill_addr       (part_fill_addr[2]),
    .fill_data       (part_fill_data[2]),
    .drain_en        (part_drain_en[2]),
    .drain_sel       (part_drain_sel[2]),
    .drain_addr      (part_drain_addr[2])
  );

  pea_bcast #(
    .PART (3)
  ) u_bc3 (
    .clk             (core_gclk),
    .rst_n           (core_rst_n),
    .iss_lane        (iss_lane),
    .iss_rd_en       (iss_rd_en),
    .iss_rd_addr     (iss_rd_addr),
    .iss_ld_en       (iss_ld_en),
    .iss_ld_reg      (iss_ld_reg),
    .iss_wr_en       (iss_wr_en),
    .iss_wr_addr     (iss_wr_addr),
    .iss_sh          (iss_sh),
    .iss_fill_valid  (fill_valid),
    .iss_fill_beat   (fill_beat),
    .iss_fill_addr   (fill_addr),
    .iss_fill_data   (fill_data),
    .iss_drain_valid (drain_valid),
    .iss_drain_beat  (drain_beat),
    .iss_drain_addr  (drain_addr),
    .bc_lane         (part_lane[3]),
    .bc_rd_en        (part_rd_en[3]),
    .bc_rd_addr      (part_rd_addr[3]),
    .bc_ld_en        (part_ld_en[3]),
    .bc_ld_reg       (part_ld_reg[3]),
    .bc_wr_en        (part_wr_en[3]),
    .bc_wr_addr      (part_wr_addr[3]),
    .bc_sh           (part_sh[3]),
    .fill_en         (part_fill_en[3]),
    .fill_sel        (part_fill_sel[3]),
    .fill_addr       (part_fill_addr[3]),
    .fill_data       (part_fill_data[3]),
    .drain_en        (part_drain_en[3]),
    .drain_sel       (part_drain_sel[3]),
    .drain_addr      (part_drain_addr[3])
  );

  // Place the partitions west to east. Each one synchronizes the rst_n port
  // itself, and partitions 0 and 3 meet across the wrap.
  pea_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (part_cg_en[0]),
    .bc_lane    (part_lane[0]),
    .bc_rd_en   (part_rd_en[0]),
    .bc_rd_addr (part_rd_addr[0]),
    .bc_ld_en   (part_ld_en[0]),
    .bc_ld_reg  (part_ld_reg[0]),
    .bc_wr_en   (part_wr_en[0]),
    .bc_wr_addr (part_wr_addr[0]),
    .bc_sh      (part_sh[0]),
    .fill_en    (part_fill_en[0]),
    .fill_sel   (part_fill_sel[0]),
    .fill_addr  (part_fill_addr[0]),
    .fill_data  (part_fill_data[0]),
    .drain_en   (part_drain_en[0]),
    .drain_sel  (part_drain_sel[0]),
    .drain_addr (part_drain_addr[0]),
    .drain_data (part_drain_data[0]),
    .shw_in     (part_she_out[3]),
    .shw_out    (part_shw_out[0]),
    .she_in     (part_shw_out[1]),
    .she_out    (part_she_out[0]),
    .bist_start (part_bist_start[0]),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  pea_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (part_cg_en[1]),
    .bc_lane    (part_lane[1]),
    .bc_rd_en   (part_rd_en[1]),
    .bc_rd_addr (part_rd_addr[1]),
    .bc_ld_en   (part_ld_en[1]),
    .bc_ld_reg  (part_ld_reg[1]),
    .bc_wr_en   (part_wr_en[1]),
    .bc_wr_addr (part_wr_addr[1]),
    .bc_sh      (part_sh[1]),
    .fill_en    (part_fill_en[1]),
    .fill_sel   (part_fill_sel[1]),
    .fill_addr  (part_fill_addr[1]),
    .fill_data  (part_fill_data[1]),
    .drain_en   (part_drain_en[1]),
    .drain_sel  (part_drain_sel[1]),
    .drain_addr (part_drain_addr[1]),
    .drain_data (part_drain_data[1]),
    .shw_in     (part_she_out[0]),
    .shw_out    (part_shw_out[1]),
    .she_in     (part_shw_out[2]),
    .she_out    (part_she_out[1]),
    .bist_start (part_bist_start[1]),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  pea_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (part_cg_en[2]),
    .bc_lane    (part_lane[2]),
    .bc_rd_en   (part_rd_en[2]),
    .bc_rd_addr (part_rd_addr[2]),
    .bc_ld_en   (part_ld_en[2]),
    .bc_ld_reg  (part_ld_reg[2]),
    .bc_wr_en   (part_wr_en[2]),
    .bc_wr_addr (part_wr_addr[2]),
    .bc_sh      (part_sh[2]),
    .fill_en    (part_fill_en[2]),
    .fill_sel   (part_fill_sel[2]),
    .fill_addr  (part_fill_addr[2]),
    .fill_data  (part_fill_data[2]),
    .drain_en   (part_drain_en[2]),
    .drain_sel  (part_drain_sel[2]),
    .drain_addr (part_drain_addr[2]),
    .drain_data (part_drain_data[2]),
    .shw_in     (part_she_out[1]),
    .shw_out    (part_shw_out[2]),
    .she_in     (part_shw_out[3]),
    .she_out    (part_she_out[2]),
    .bist_start (part_bist_start[2]),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  pea_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (part_cg_en[3]),
    .bc_lane    (part_lane[3]),
    .bc_rd_en   (part_rd_en[3]),
    .bc_rd_addr (part_rd_addr[3]),
    .bc_ld_en   (part_ld_en[3]),
    .bc_ld_reg  (part_ld_reg[3]),
    .bc_wr_en   (part_wr_en[3]),
    .bc_wr_addr (part_wr_addr[3]),
    .bc_sh      (part_sh[3]),
    .fill_en    (part_fill_en[3]),
    .fill_sel   (part_fill_sel[3]),
    .fill_addr  (part_fill_addr[3]),
    .fill_data  (part_fill_data[3]),
    .drain_en   (part_drain_en[3]),
    .drain_sel  (part_drain_sel[3]),
    .drain_addr (part_drain_addr[3]),
    .drain_data (part_drain_data[3]),
    .shw_in     (part_she_out[2]),
    .shw_out    (part_shw_out[3]),
    .she_in     (part_shw_out[0]),
    .she_out    (part_she_out[3]),
    .bist_start (part_bist_start[3]),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // drain data and BIST results
  // With two beats in a read slot the mover takes each partition's word and
  // splits them between the beats itself.
  if (DUAL_ISSUE) begin : g_drain_words
    assign drain_rdata = {part_drain_data[3], part_drain_data[2], part_drain_data[1], part_drain_data[0]};
  end else begin : g_drain_merge
    assign drain_rdata = part_drain_data[0] | part_drain_data[1] | part_drain_data[2] | part_drain_data[3];
  end
  assign bist_done_all = ucode_bist_done & stage_bist_done & (&part_bist_done);
  assign bist_fail_any = ucode_bist_fail | stage_bist_fail | (|part_bist_fail);

  // Tie the top chains off until scan insertion stitches them.
  assign scan_out[19:16] = 4'd0;

  // Check that partition 0 receives the issued lane word one edge later.
  // The check stays out of synthesis, where its history register would
  // merge with the broadcast register and leave an empty check cell.
`ifndef SYNTHESIS
  // Check only after the reset has acted once, since the registers that
  // the checks read start in any state.
  logic reset_seen = 1'b0;

  always @(negedge core_rst_n) begin
    reset_seen <= 1'b1;
  end

  logic [LANE_W-1:0] iss_lane_past;
  logic              past_valid;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      iss_lane_past <= '0;
      past_valid <= 1'b0;
    end else begin
      iss_lane_past <= iss_lane;
      past_valid <= 1'b1;
      if (past_valid && reset_seen) begin
        assert (part_lane[0] == iss_lane_past)
        else $error("partition 0 bc_lane differs from the issue lane word one edge earlier");
      end
    end
  end
`endif

endmodule
