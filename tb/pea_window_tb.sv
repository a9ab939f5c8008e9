// Window time testbench

`timescale 1ns / 1ps

module pea_window_tb
  import pea_pkg::*;
;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_EVENTS = 12'h00C;
  localparam logic [11:0] A_START_PC = 12'h014;
  localparam logic [11:0] A_UCODE_ADDR = 12'h018;
  localparam logic [11:0] A_UCODE_LO = 12'h01C;
  localparam logic [11:0] A_UCODE_HI = 12'h020;
  localparam logic [31:0] E_HALTED = 32'h1;
  localparam logic [31:0] E_REFUSED = 32'h4;
  localparam logic [31:0] C_START = 32'h1;

  localparam int WINDOW_RESULT_ROWS = 254;
  localparam int WINDOW_BEATS = WINDOW_RESULT_ROWS * BEATS_PER_ROW;
  localparam int LIST_SIZE = 16384;
  localparam real PERIOD_NS = 8.51;

  // Drive this long after a clk edge, so that no drive races the flops that sample it
  localparam real SKEW = 1.0;

  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  logic [63:0] s_axis_pix_tdata;
  logic s_axis_pix_tvalid;
  logic s_axis_pix_tlast;
  logic s_axis_pix_tready;
  logic [63:0] m_axis_res_tdata;
  logic m_axis_res_tvalid;
  logic m_axis_res_tlast;
  logic m_axis_res_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic irq;
  logic [19:0] scan_out;

  pea_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .s_axis_pix_tready(s_axis_pix_tready),
    .m_axis_res_tdata(m_axis_res_tdata),
    .m_axis_res_tvalid(m_axis_res_tvalid),
    .m_axis_res_tlast(m_axis_res_tlast),
    .m_axis_res_tready(m_axis_res_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(3'b000),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(3'b000),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("pea_window_tb: error at cycle %0d: %s", cycle, message);
  endtask

  // clocks, lite_clk rising on every second clk edge
  initial begin
    clk = 0;
    lite_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      lite_clk = ~lite_clk;
      clk = 1;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // case files
  logic [64:0] ucode [LIST_SIZE];
  logic [64:0] pixels [LIST_SIZE];
  logic [64:0] results [LIST_SIZE];
  int ucode_count = 0;
  int pixel_count = 0;
  int result_count = 0;

  function automatic int hex_digit(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  task automatic load_list(input string path, ref logic [64:0] entries [LIST_SIZE], ref int count);
    int fd;
    int digit;
    bit ended = 0;
    string token;
    logic [67:0] value;

    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!ended && $fscanf(fd, "%s", token) == 1) begin
      if (token.len() != 17) begin
        fail($sformatf("%s line %0d is not 17 hex digits", path, count + 1));
        break;
      end
      value = '0;
      for (int i = 0; i < 17; i++) begin
        digit = hex_digit(token.getc(i));
        if (digit < 0) fail($sformatf("%s line %0d holds a character that is not hex", path, count + 1));
        value = {value[63:0], digit[3:0]};
      end
      if (value[67]) ended = 1;
      else if (count == LIST_SIZE) begin
        fail($sformatf("%s holds more than %0d lines", path, LIST_SIZE));
        break;
      end
      else begin
        entries[count] = value[64:0];
        count++;
      end
    end
    $fclose(fd);
    if (!ended) fail($sformatf("%s has no end line", path));
  endtask

  // control-port accesses
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;

    @(posedge lite_clk);
    #(SKEW);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    forever begin
      @(posedge lite_clk);
      if (address_done && data_done && s_axil_bvalid) begin
        if (s_axil_bresp != 2'b00) fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, s_axil_bresp));
        break;
      end
      if (s_axil_awvalid && s_axil_awready) address_done = 1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1;
      #(SKEW);
      if (address_done) s_axil_awvalid = 0;
      if (data_done) s_axil_wvalid = 0;
      if (++waited > 2000) begin
        fail($sformatf("write to 0x%03h got no response", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        break;
      end
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit address_done = 0;
    int waited = 0;

    data = 'x;
    @(posedge lite_clk);
    #(SKEW);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    forever begin
      @(posedge lite_clk);
      if (address_done && s_axil_rvalid) begin
        if (s_axil_rresp != 2'b00) fail($sformatf("read of 0x%03h answered %0d", address, s_axil_rresp));
        data = s_axil_rdata;
        break;
      end
      if (s_axil_arvalid && s_axil_arready) address_done = 1;
      #(SKEW);
      if (address_done) s_axil_arvalid = 0;
      if (++waited > 2000) begin
        fail($sformatf("read of 0x%03h got no response", address));
        s_axil_arvalid = 0;
        break;
      end
    end
  endtask

  // pixel source, a beat offered in every cycle
  bit source_on = 0;
  int in_index = 0;
  int gap_beat = -1;
  int gap_cycles = 0;

  always @(posedge clk) begin
    if (s_axis_pix_tvalid && s_axis_pix_tready) begin
      in_index++;
      if (in_index % (256 * BEATS_PER_ROW) == 0)
        $display("pea_window_tb: input window %0d taken by cycle %0d", in_index / (256 * BEATS_PER_ROW), cycle);
    end
    if (s_axis_pix_tvalid && !s_axis_pix_tready) begin
    end
    else if (in_index == gap_beat && gap_cycles > 0) begin
      gap_cycles--;
      s_axis_pix_tvalid <= 0;
    end
    else if (source_on && in_index < pixel_count) begin
      s_axis_pix_tvalid <= 1;
      s_axis_pix_tdata <= pixels[in_index][63:0];
      s_axis_pix_tlast <= pixels[in_index][64];
    end
    else s_axis_pix_tvalid <= 0;
  end

  // result sink, ready throughout
  int out_index = 0;
  longint window_first [16];

  always @(posedge clk) begin
    int window;
    logic [64:0] expected;

    if (m_axis_res_tvalid && m_axis_res_tready) begin
      window = out_index / WINDOW_BEATS + 1;
      if (out_index >= result_count)
        fail($sformatf("extra result beat 0x%016h after the %0d expected", m_axis_res_tdata, result_count));
      else begin
        expected = results[out_index];
        if (m_axis_res_tdata !== expected[63:0] || m_axis_res_tlast !== expected[64])
          fail($sformatf("result beat %0d (window %0d, row %0d, beat %0d) is 0x%016h tlast %0d, expected 0x%016h tlast %0d",
                         out_index, window, (out_index % WINDOW_BEATS) / BEATS_PER_ROW, out_index % BEATS_PER_ROW,
                         m_axis_res_tdata, m_axis_res_tlast, expected[63:0], expected[64]));
      end
      if (out_index % WINDOW_BEATS == 0 && window < 16) window_first[window] = cycle;
      if (out_index % WINDOW_BEATS == WINDOW_BEATS - 1 && window < 16)
        $display("pea_window_tb: window %0d results from cycle %0d to cycle %0d", window, window_first[window], cycle);
      out_index++;
    end
  end

  // watchdog
  int watchdog_cycles = 60000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("the run did not end within %0d cycles", watchdog_cycles));
    $display("pea_window_tb: end at cycle %0d, %0d result beats, %0d errors", cycle, out_index, errors);
    $finish;
  end

  // main
  initial begin
    string case_path;
    int lanes = 0;
    logic [31:0] value;
    longint start;

    rst_n = 1;
    lite_rst_n = 1;
    s_axis_pix_tvalid = 0;
    s_axis_pix_tdata = '0;
    s_axis_pix_tlast = 0;
    m_axis_res_tready = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wvalid = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;

    if (!$value$plusargs("case=%s", case_path)) fail("no +case=PATH given");
    if (!$value$plusargs("lanes=%d", lanes)) fail("no +lanes=N given");
    void'($value$plusargs("gap_beat=%d", gap_beat));
    void'($value$plusargs("gap_cycles=%d", gap_cycles));
    load_list({case_path, ".ucode.hex"}, ucode, ucode_count);
    load_list({case_path, ".in.hex"}, pixels, pixel_count);
    load_list({case_path, ".out.hex"}, results, result_count);
    $display("pea_window_tb: case %s: %0d microcode words, %0d input beats, %0d result beats",
             case_path, ucode_count, pixel_count, result_count);
    if (lanes != ROW_LANES) fail($sformatf("the block is built with %0d lanes, the run expects %0d", ROW_LANES, lanes));

    // Assert both resets only after the synchronizers have passed a high level
    repeat (6) @(posedge clk);
    #(SKEW);
    rst_n = 0;
    lite_rst_n = 0;
    repeat (16) @(posedge clk);
    #(SKEW);
    rst_n = 1;
    lite_rst_n = 1;
    repeat (12) @(posedge clk);

    // identify the block
    read_reg(A_ID, value);
    $display("pea_window_tb: lanes %0d, %0d beats a row, ID 0x%08h", ROW_LANES, BEATS_PER_ROW, value);
    if (value !== 32'h5045_4100 + 32'(lanes)) fail($sformatf("ID reads 0x%08h for %0d lanes", value, lanes));

    // load the program
    write_reg(A_UCODE_ADDR, 0);
    for (int i = 0; i < ucode_count; i++) begin
      write_reg(A_UCODE_LO, ucode[i][31:0]);
      write_reg(A_UCODE_HI, ucode[i][63:32]);
    end

    // start and stream
    write_reg(A_EVENTS, 32'hF);
    write_reg(A_START_PC, 0);
    write_reg(A_CTRL, C_START);
    @(posedge clk);
    #(SKEW);
    source_on = 1;
    start = cycle;
    $display("pea_window_tb: started at cycle %0d", start);

    // wait for every result and the halt
    forever begin
      repeat (64) @(posedge clk);
      if (out_index >= result_count) break;
      if (errors > 20) break;
    end
    read_reg(A_EVENTS, value);
    if (value & E_REFUSED) fail("START was refused");
    if (!(value & E_HALTED)) fail($sformatf("no halt after the frame, EVENTS 0x%08h", value));

    // check that nothing follows
    repeat (200) @(posedge clk);
    if (in_index != pixel_count) fail($sformatf("%0d of %0d input beats taken", in_index, pixel_count));
    if (out_index != result_count) fail($sformatf("%0d result beats, expected %0d", out_index, result_count));
    $display("pea_window_tb: end at cycle %0d, %0d result beats, %0d errors", cycle, out_index, errors);
    $finish;
  end

endmodule
