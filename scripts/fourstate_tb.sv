// Four-state check of the top's netlist

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real PERIOD_NS = 8.51;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 64;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic checking = 1'b0;

  wire        s_axis_pix_tready;
  wire [63:0] m_axis_res_tdata;
  wire        m_axis_res_tvalid;
  wire        m_axis_res_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire [19:0] scan_out;

  // Inputs held idle, sinks ready
  pea_top dut (
    .clk(clk), .rst_n(rst_n), .lite_clk(lite_clk), .lite_rst_n(lite_rst_n),
    .s_axis_pix_tdata(64'd0), .s_axis_pix_tvalid(1'b0), .s_axis_pix_tlast(1'b0),
    .s_axis_pix_tready(s_axis_pix_tready),
    .m_axis_res_tdata(m_axis_res_tdata), .m_axis_res_tvalid(m_axis_res_tvalid),
    .m_axis_res_tlast(m_axis_res_tlast), .m_axis_res_tready(1'b1),
    .s_axil_awaddr(12'd0), .s_axil_awprot(3'd0), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0), .s_axil_arprot(3'd0), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  // Clocks, lite_clk rising on every second rising edge of clk
  always begin
    #(PERIOD_NS / 2);
    clk = 1'b1;
    lite_clk = ~lite_clk;
    #(PERIOD_NS / 2);
    clk = 1'b0;
  end

  // Record the first unknown value of each output
  `define WATCH(port) \
    logic port``_unknown = 1'b0; \
    string port``_value = "never sampled"; \
    always @(negedge clk) begin \
      if (checking && !port``_unknown) begin \
        port``_unknown = $isunknown(port); \
        port``_value = $sformatf("%b at %.2f ns", port, $realtime); \
      end \
    end

  `define REPORT(port) \
    begin \
      $display("%s %s: %s", port``_unknown ? "FAIL" : "PASS", `"port`", port``_value); \
      if (port``_unknown) failed++; \
      outputs++; \
    end

  `WATCH(s_axis_pix_tready)
  `WATCH(m_axis_res_tvalid)
  `WATCH(m_axis_res_tlast)
  `WATCH(s_axil_awready)
  `WATCH(s_axil_wready)
  `WATCH(s_axil_bvalid)
  `WATCH(s_axil_bresp)
  `WATCH(s_axil_arready)
  `WATCH(s_axil_rvalid)
  `WATCH(s_axil_rresp)
  `WATCH(irq)
  `WATCH(scan_out)

  int failed = 0;
  int outputs = 0;

  initial begin
    // Release both resets after their minimum lengths
    $display("fourstate: resets asserted with the clocks running");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (LITE_RESET_CYCLES) @(posedge lite_clk);
        #1 lite_rst_n = 1'b1;
      end
    join
    $display("fourstate: resets released at %.2f ns", $realtime);

    // Sample the outputs at every falling clk edge
    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(negedge clk);
    #1 checking = 1'b0;
    $display("fourstate: outputs sampled over %0d clk cycles", CHECKED_CYCLES);

    `REPORT(s_axis_pix_tready)
    `REPORT(m_axis_res_tvalid)
    `REPORT(m_axis_res_tlast)
    `REPORT(s_axil_awready)
    `REPORT(s_axil_wready)
    `REPORT(s_axil_bvalid)
    `REPORT(s_axil_bresp)
    `REPORT(s_axil_arready)
    `REPORT(s_axil_rvalid)
    `REPORT(s_axil_rresp)
    `REPORT(irq)
    `REPORT(scan_out)
    $display("fourstate: %0d of %0d control outputs unknown", failed, outputs);
    $finish;
  end

endmodule
