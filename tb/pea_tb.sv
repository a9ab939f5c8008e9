// Luoyang-PEA top-level testbench

`timescale 1ns / 1ps

module pea_tb;

  // register offsets
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_EVENTS = 12'h00C;
  localparam logic [11:0] A_IRQ_EN = 12'h010;
  localparam logic [11:0] A_START_PC = 12'h014;
  localparam logic [11:0] A_UCODE_ADDR = 12'h018;
  localparam logic [11:0] A_UCODE_LO = 12'h01C;
  localparam logic [11:0] A_UCODE_HI = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5045_4118;

  // STATUS bits
  localparam int S_RUNNING = 0;
  localparam int S_SYNC_WAIT = 1;
  localparam int S_MOVER_BUSY = 2;
  localparam int S_IDLE = 3;
  localparam int S_UCODE_VALID = 4;
  localparam int S_BIST_BUSY = 5;
  localparam int S_BIST_FAIL = 6;
  localparam int S_FRAME_DONE = 7;
  localparam int S_CORE_RESET = 8;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0008;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0108;

  // EVENTS and CTRL bits
  localparam logic [31:0] E_HALTED = 32'h1;
  localparam logic [31:0] E_BIST_DONE = 32'h2;
  localparam logic [31:0] E_REFUSED = 32'h4;
  localparam logic [31:0] E_FRAME_OUT = 32'h8;
  localparam logic [31:0] C_START = 32'h1;
  localparam logic [31:0] C_HALT = 32'h2;
  localparam logic [31:0] C_BIST = 32'h4;
  localparam logic [31:0] C_BIST_INJECT = 32'h8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // row and window geometry
  localparam int ROW_BEATS = 6;
  localparam int WINDOW_RESULT_ROWS = 254;
  localparam int WINDOW_BEATS = WINDOW_RESULT_ROWS * ROW_BEATS;
  localparam int LIST_SIZE = 8192;

  // Procedural code drives the block this long after a clk edge and samples right at the
  // edge. Verilator runs a nonblocking assignment of an initial block as a blocking one,
  // so a drive at the edge itself would race the flops that sample it.
  localparam real SKEW = 1.0;

  // The core logic takes rst_n through two synchronizer flops and CORE_RESET_HOLD more, so in
  // functional mode it is reset at the fifth clk edge after rst_n falls and released at the fifth
  // edge after it rises. The control port stops accepting core accesses at the second edge.
  localparam int CORE_RESET_HOLD = 3;
  localparam int CORE_RESET_EDGES = 2 + CORE_RESET_HOLD;

  // bench microcode: no-ops, a halt, and a jump onto itself
  localparam logic [63:0] U_NOP = 64'h0;
  localparam logic [63:0] U_HALT = 64'h0800_0000_0000_0000;
  localparam int PROBE_HALT_PC = 32;
  localparam int PROBE_LOOP_PC = 40;
  localparam int PROBE_WORDS = 43;

  // stream modes
  localparam int FULL_RATE = 0;
  localparam int RANDOM_RATE = 1;
  localparam int BURSTY = 2;
  localparam int LONG_STALLS = 3;

  // lists read from the case files
  localparam int L_UCODE = 0;
  localparam int L_IN = 1;
  localparam int L_OUT = 2;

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
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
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
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string run_name = "";
  string run_names [$];
  bit names_known = 1;
  bit run_go = 0;
  bit run_done = 0;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit monitor_on = 0;
  int watchdog_cycles = 200000;

  // clocks
  real period_ns = 8.51;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    clk = 0;
    lite_clk = 0;
    forever begin
      #(period_ns / 2.0);
      lite_clk = ~lite_clk;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    $display("ERROR watchdog: run %s did not end within %0d clk cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, want));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for a clk edge of one phase: 1 is an edge that is also a lite_clk rising edge.
  task automatic wait_phase(input int phase);
    do @(posedge clk); while (lite_clk != phase[0]);
  endtask

  // case files

  logic [64:0] list [3][LIST_SIZE];
  int list_count [3];

  function automatic int hex_digit(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  task automatic load_list(input string path, input int kind);
    int fd;
    int count;
    int digit;
    bit ended;
    string token;
    logic [67:0] value;

    list_count[kind] = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    ended = 0;
    while (!ended && $fscanf(fd, "%s", token) == 1) begin
      value = '0;
      if (token.len() != 17) begin
        fail($sformatf("%s: line %0d is not 17 hex digits: '%s'", path, count + 1, token));
        break;
      end
      for (int i = 0; i < 17; i++) begin
        digit = hex_digit(token.getc(i));
        if (digit < 0) begin
          fail($sformatf("%s: line %0d holds a character that is not hex: '%s'", path, count + 1, token));
          break;
        end
        value = {value[63:0], digit[3:0]};
      end
      if (value[67]) ended = 1;
      else if (count >= LIST_SIZE) begin
        fail($sformatf("%s: more than %0d lines", path, LIST_SIZE));
        break;
      end
      else begin
        list[kind][count] = value[64:0];
        count++;
      end
    end
    $fclose(fd);
    if (!ended) fail($sformatf("%s: no end line", path));
    list_count[kind] = count;
  endtask

  string case_name;
  int case_frames;
  int case_result_frames;

  bit source_on = 0;

  task automatic load_case(input string name);
    // Stop the source first, or it would go on with the new list from the
    // index where the last case ended.
    if (source_on) begin
      if (s_axis_pix_tvalid) fail("load_case: the source still offers a beat");
      source_on = 0;
      @(posedge clk);
      #(SKEW);
    end
    case_name = name;
    load_list({"tests/cases/", name, ".ucode.hex"}, L_UCODE);
    load_list({"tests/cases/", name, ".in.hex"}, L_IN);
    load_list({"tests/cases/", name, ".out.hex"}, L_OUT);
    case_frames = 0;
    for (int i = 0; i < list_count[L_IN]; i++) case_frames += int'(list[L_IN][i][64]);
    case_result_frames = 0;
    for (int i = 0; i < list_count[L_OUT]; i++) case_result_frames += int'(list[L_OUT][i][64]);
    $display("case %s: %0d microcode words, %0d input beats in %0d frames, %0d result beats",
             name, list_count[L_UCODE], list_count[L_IN], case_frames, list_count[L_OUT]);
    if (list_count[L_UCODE] == 0) fail($sformatf("case %s has no microcode", name));
    if (case_frames == 0) fail($sformatf("case %s has no input frame", name));
  endtask

  // pixel source

  int source_mode = FULL_RATE;
  int source_percent = 100;
  int in_index = 0;
  int source_burst = 0;

  function automatic bit source_offers();
    case (source_mode)
      FULL_RATE: return 1;
      RANDOM_RATE: return $urandom_range(99) < source_percent;
      default: begin
        if (source_burst == 0) source_burst = $urandom_range(40, 1) * (($urandom_range(99) < source_percent) ? 1 : -1);
        if (source_burst > 0) begin
          source_burst--;
          return 1;
        end
        source_burst++;
        return 0;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (!source_on) begin
      in_index = 0;
      s_axis_pix_tvalid <= 0;
    end
    else begin
      if (s_axis_pix_tvalid && s_axis_pix_tready) in_index++;
      if (s_axis_pix_tvalid && !s_axis_pix_tready) begin
      end
      else if (in_index < list_count[L_IN] && source_offers()) begin
        s_axis_pix_tvalid <= 1;
        s_axis_pix_tdata <= list[L_IN][in_index][63:0];
        s_axis_pix_tlast <= list[L_IN][in_index][64];
      end
      else begin
        s_axis_pix_tvalid <= 0;
      end
    end
  end

  // result sink

  bit sink_on = 0;
  int sink_mode = FULL_RATE;
  int sink_percent = 100;
  int out_index = 0;
  int hold_index = -1;
  int stall_left = 0;
  longint beat_cycle [LIST_SIZE];
  logic [63:0] last_res_tdata;
  logic last_res_tlast;
  bit res_waiting = 0;

  function automatic bit sink_takes();
    case (sink_mode)
      FULL_RATE: return 1;
      RANDOM_RATE: return $urandom_range(99) < sink_percent;
      BURSTY: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if ($urandom_range(99) < 3) stall_left = $urandom_range(30, 1);
        return 1;
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if ($urandom_range(999) < 3) begin
          stall_left = $urandom_range(600, 100);
          return 0;
        end
        return $urandom_range(99) < sink_percent;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    logic [64:0] expected;
    bit ready;

    if (monitor_on && m_axis_res_tvalid && m_axis_res_tready) begin
      if (!sink_on) fail($sformatf("result beat 0x%016h while no result is expected", m_axis_res_tdata));
      else if (out_index >= list_count[L_OUT])
        fail($sformatf("extra result beat %0d (0x%016h, tlast %0d) after the %0d expected", out_index,
                       m_axis_res_tdata, m_axis_res_tlast, list_count[L_OUT]));
      else begin
        expected = list[L_OUT][out_index];
        if (m_axis_res_tdata !== expected[63:0] || m_axis_res_tlast !== expected[64])
          fail($sformatf("result beat %0d (row %0d beat %0d) is 0x%016h tlast %0d, expected 0x%016h tlast %0d",
                         out_index, out_index / ROW_BEATS, out_index % ROW_BEATS, m_axis_res_tdata,
                         m_axis_res_tlast, expected[63:0], expected[64]));
        beat_cycle[out_index] = cycle;
      end
      out_index++;
    end
    if (!sink_on) out_index = 0;

    // check that an offered result holds until taken
    if (monitor_on && rst_n && res_waiting) begin
      if (!m_axis_res_tvalid) fail("m_axis_res_tvalid fell before the beat was taken");
      else if (m_axis_res_tdata !== last_res_tdata || m_axis_res_tlast !== last_res_tlast)
        fail("m_axis_res_tdata changed while the beat waited for tready");
    end
    res_waiting = rst_n && m_axis_res_tvalid && !m_axis_res_tready;
    last_res_tdata = m_axis_res_tdata;
    last_res_tlast = m_axis_res_tlast;

    ready = sink_takes();
    if (hold_index >= 0 && out_index == hold_index) ready = 0;
    m_axis_res_tready <= ready;
  end

  // Stream ports must be quiet from the edge after the core reset edge until four cycles after
  // the core leaves reset. In test mode the synchronizer passes the port straight through, so
  // the four cycles of a reset released in test mode count from the port.
  int core_low_edges = 0;
  int core_high_edges = 100;
  int quiet_from;
  bit test_release = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      test_release = test_mode;
    end
    else begin
      core_low_edges = 0;
      if (core_high_edges < 100) core_high_edges++;
    end
    quiet_from = test_mode ? 3 : CORE_RESET_EDGES + 1;
    if (monitor_on && ((!rst_n && core_low_edges >= quiet_from) || (rst_n && core_high_edges <= (test_release ? 4 : CORE_RESET_EDGES + 4)))) begin
      if (s_axis_pix_tready) fail("s_axis_pix_tready is high during or just after a core reset");
      if (m_axis_res_tvalid) fail("m_axis_res_tvalid is high during or just after a core reset");
    end
    if (monitor_on && !rst_n && core_low_edges >= quiet_from && irq) fail("irq is high during a core reset");
  end

  // A core access must not complete its handshake at a lite_clk edge just before or just after
  // which the core logic is in reset. In functional mode the cycle after edge e is in reset when
  // rst_n was low at edge e - (CORE_RESET_EDGES - 1). In test mode the port acts at once.
  logic [7:0] rst_history = '1;
  bit core_in_reset;

  function automatic bit core_write_address(input logic [11:0] address);
    return address[11:2] inside {A_CTRL[11:2], A_EVENTS[11:2], A_IRQ_EN[11:2], A_START_PC[11:2], A_UCODE_HI[11:2]};
  endfunction

  always @(posedge clk) begin
    core_in_reset = test_mode ? !rst_n : !(rst_history[CORE_RESET_EDGES - 2] && rst_history[CORE_RESET_EDGES - 1]);
    if (monitor_on && lite_clk && core_in_reset) begin
      if (s_axil_awvalid && s_axil_awready && core_write_address(s_axil_awaddr))
        fail($sformatf("core write address 0x%03h accepted while the core logic is in reset", s_axil_awaddr));
      if (s_axil_wvalid && s_axil_wready && core_write_address(s_axil_awaddr))
        fail($sformatf("core write data to 0x%03h accepted while the core logic is in reset", s_axil_awaddr));
      if (s_axil_arvalid && s_axil_arready && s_axil_araddr[11:2] == A_UCODE_LO[11:2])
        fail("microcode read accepted while the core logic is in reset");
    end
    rst_history = {rst_history[6:0], rst_n};
  end

  // Input must be held off while BIST runs. The check is armed once the BIST write has been
  // answered, and its last edge is the one before irq, enabled for BIST_DONE only, is first seen
  // high. irq is a register behind EVENTS, so that edge ends the cycle after BIST_DONE.
  bit bist_hold_check = 0;
  int bist_hold_edges = 0;
  int bist_offer_gaps = 0;
  int bist_ready_edges = 0;
  int bist_taken_beats = 0;

  always @(posedge clk) begin
    if (irq) bist_hold_check = 0;
    if (bist_hold_check) begin
      bist_hold_edges++;
      if (bist_hold_edges > 1 && !s_axis_pix_tvalid && in_index < list_count[L_IN]) bist_offer_gaps++;
      if (s_axis_pix_tready) begin
        if (bist_ready_edges == 0) fail("s_axis_pix_tready is high while BIST runs");
        bist_ready_edges++;
        if (s_axis_pix_tvalid) bist_taken_beats++;
      end
    end
  end

  // control-port master

  bit write_busy = 0;
  bit read_busy = 0;
  bit axil_abort = 0;
  int lite_low_edges = 0;
  int axil_timeout = 4000;

  // A response with no access outstanding, or any handshake while the port is in reset, is an error.
  always @(posedge lite_clk) begin
    if (!lite_rst_n) lite_low_edges <= lite_low_edges + 1;
    else lite_low_edges <= 0;
    if (monitor_on) begin
      if (s_axil_bvalid && !write_busy) fail("bvalid without an outstanding write");
      if (s_axil_rvalid && !read_busy) fail("rvalid without an outstanding read");
      if (!lite_rst_n && lite_low_edges >= 2) begin
        if (s_axil_awvalid && s_axil_awready) fail("write address accepted during a lite reset");
        if (s_axil_wvalid && s_axil_wready) fail("write data accepted during a lite reset");
        if (s_axil_arvalid && s_axil_arready) fail("read accepted during a lite reset");
        if (s_axil_bvalid || s_axil_rvalid) fail("response valid during a lite reset");
      end

      // write readies together, only for a write with address and data offered
      if (lite_rst_n && !axil_abort) begin
        if (s_axil_awready !== s_axil_wready)
          fail($sformatf("awready %0d and wready %0d differ", s_axil_awready, s_axil_wready));
        else if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
          fail($sformatf("awready and wready high with awvalid %0d and wvalid %0d", s_axil_awvalid, s_axil_wvalid));
      end
    end
  end

  // Issue one write. With now set the caller is at a lite_clk edge and the access starts there.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit answered, input bit now = 0);
    bit address_done;
    bit data_done;
    int wait_count;

    bit response_seen;
    bit address_taken;
    bit data_taken;
    bit abort_now;
    logic [1:0] response_value;

    if (!now) @(posedge lite_clk);
    #(SKEW);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    write_busy = 1;
    address_done = 0;
    data_done = 0;
    answered = 0;
    response = 2'bxx;
    wait_count = 0;
    forever begin
      @(posedge lite_clk);
      response_seen = address_done && data_done && s_axil_bvalid && s_axil_bready;
      response_value = s_axil_bresp;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      abort_now = axil_abort && !lite_rst_n && lite_low_edges >= 1;
      #(SKEW);
      if (response_seen) begin
        response = response_value;
        answered = 1;
        break;
      end
      if (address_taken) begin
        address_done = 1;
        s_axil_awvalid = 0;
      end
      if (data_taken) begin
        data_done = 1;
        s_axil_wvalid = 0;
      end
      if (abort_now) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        break;
      end
      if (++wait_count > axil_timeout) begin
        fail($sformatf("write to 0x%03h got no response", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        break;
      end
    end
    write_busy = 0;
  endtask

  // Issue one write with its address lead lite_clk cycles ahead of its data, or the data ahead
  // for a negative lead. Until the late channel is offered its pins carry other_address or the
  // inverted data, so a write taken early stores something else.
  task automatic axil_write_apart(input logic [11:0] address, input logic [31:0] data, input int lead,
                                  input logic [11:0] other_address, output logic [1:0] response,
                                  output bit answered);
    int late_edge;
    int edge_number;
    int address_edge;
    int data_edge;

    bit response_seen;
    bit address_taken;
    bit data_taken;
    logic [1:0] response_value;

    late_edge = lead > 0 ? lead : -lead;
    @(posedge lite_clk);
    #(SKEW);
    s_axil_awaddr = lead > 0 ? address : other_address;
    s_axil_awvalid = lead > 0;
    s_axil_wdata = lead > 0 ? ~data : data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = lead < 0;
    write_busy = 1;
    edge_number = 0;
    address_edge = -1;
    data_edge = -1;
    answered = 0;
    response = 2'bxx;
    forever begin
      @(posedge lite_clk);
      edge_number++;
      response_seen = s_axil_bvalid && s_axil_bready;
      response_value = s_axil_bresp;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      #(SKEW);
      if (address_taken) begin
        address_edge = edge_number;
        s_axil_awvalid = 0;
      end
      if (data_taken) begin
        data_edge = edge_number;
        s_axil_wvalid = 0;
      end
      if (response_seen) begin
        if (address_edge < 0 || data_edge < 0)
          fail($sformatf("write to 0x%03h answered before its address and data were both taken", address));
        response = response_value;
        answered = 1;
        break;
      end

      // offer the late channel
      if (edge_number == late_edge) begin
        if (lead > 0) begin
          s_axil_wdata = data;
          s_axil_wvalid = data_edge < 0;
        end
        else begin
          s_axil_awaddr = address;
          s_axil_awvalid = address_edge < 0;
        end
      end

      if (edge_number > axil_timeout) begin
        fail($sformatf("write to 0x%03h with lead %0d got no response", address, lead));
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    write_busy = 0;

    // Both channels are first seen together at edge late_edge + 1, and the readies are
    // registered, so neither handshake can come before the edge after that.
    if (address_edge != data_edge)
      fail($sformatf("write to 0x%03h with lead %0d: address taken at lite_clk edge %0d, data at edge %0d",
                     address, lead, address_edge, data_edge));
    else if (address_edge >= 0 && address_edge <= late_edge + 1)
      fail($sformatf("write to 0x%03h with lead %0d taken at lite_clk edge %0d, before the port had seen both channels",
                     address, lead, address_edge));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit answered, input bit now = 0);
    bit address_done;
    int wait_count;

    bit response_seen;
    bit address_taken;
    bit abort_now;
    logic [1:0] response_value;
    logic [31:0] data_value;

    if (!now) @(posedge lite_clk);
    #(SKEW);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    read_busy = 1;
    address_done = 0;
    answered = 0;
    response = 2'bxx;
    data = 'x;
    wait_count = 0;
    forever begin
      @(posedge lite_clk);
      response_seen = address_done && s_axil_rvalid && s_axil_rready;
      response_value = s_axil_rresp;
      data_value = s_axil_rdata;
      address_taken = s_axil_arvalid && s_axil_arready;
      abort_now = axil_abort && !lite_rst_n && lite_low_edges >= 1;
      #(SKEW);
      if (response_seen) begin
        response = response_value;
        data = data_value;
        answered = 1;
        break;
      end
      if (address_taken) begin
        address_done = 1;
        s_axil_arvalid = 0;
      end
      if (abort_now) begin
        s_axil_arvalid = 0;
        break;
      end
      if (++wait_count > axil_timeout) begin
        fail($sformatf("read of 0x%03h got no response", address));
        s_axil_arvalid = 0;
        break;
      end
    end
    read_busy = 0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] want = OKAY, input bit now = 0);
    logic [1:0] response;
    bit answered;
    axil_write(address, data, strobe, response, answered, now);
    if (answered && response !== want)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, response, want));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] want = OKAY, input bit now = 0);
    logic [1:0] response;
    bit answered;
    axil_read(address, data, response, answered, now);
    if (answered && response !== want)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, want));
    if (answered && response === SLVERR && data !== 32'h0)
      fail($sformatf("read of 0x%03h with SLVERR returned 0x%08h", address, data));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, want, mask));
  endtask

  task automatic read_status(output logic [31:0] status, input bit now = 0);
    read_reg(A_STATUS, status, OKAY, now);
  endtask

  // Poll EVENTS until every bit of mask is set.
  task automatic wait_events(input logic [31:0] mask, input int limit, input string what);
    logic [31:0] events;
    longint start = cycle;
    forever begin
      read_reg(A_EVENTS, events);
      if ((events & mask) == mask) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: EVENTS 0x%08h never showed 0x%08h", what, events, mask));
        break;
      end
      wait_clk(8);
    end
  endtask

  // Poll STATUS until IDLE is set.
  task automatic wait_idle(input int limit, input string what);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      read_status(status);
      if (status[S_IDLE]) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS 0x%08h never showed IDLE", what, status));
        break;
      end
      wait_clk(8);
    end
    if (status[S_RUNNING] || status[S_MOVER_BUSY] || status[S_BIST_BUSY] || status[S_SYNC_WAIT])
      fail($sformatf("%s: STATUS 0x%08h shows IDLE with activity", what, status));
  endtask

  // microcode

  logic [63:0] probe [PROBE_WORDS];

  task automatic make_probe();
    for (int i = 0; i < PROBE_WORDS; i++) probe[i] = U_NOP;
    probe[PROBE_HALT_PC] = U_HALT;
    probe[PROBE_LOOP_PC] = {1'b1, 3'd2, 2'd0, 9'(PROBE_LOOP_PC), 49'd0};
  endtask

  task automatic write_word(input logic [63:0] word, input logic [1:0] want = OKAY);
    write_reg(A_UCODE_LO, word[31:0]);
    write_reg(A_UCODE_HI, word[63:32], 4'hF, want);
  endtask

  task automatic check_word(input int address, input logic [63:0] want);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(A_UCODE_ADDR, 32'(address));
    read_reg(A_UCODE_LO, low);
    read_reg(A_UCODE_HI, high);
    if ({high, low} !== want)
      fail($sformatf("microcode word %0d reads 0x%016h, expected 0x%016h", address, {high, low}, want));
  endtask

  task automatic load_case_ucode();
    int count = list_count[L_UCODE];
    $display("loading %0d microcode words of case %s", count, case_name);
    write_reg(A_UCODE_ADDR, 0);
    for (int i = 0; i < count; i++) write_word(list[L_UCODE][i][63:0]);
    check_reg(A_UCODE_ADDR, 32'(count % 512));
    check_word(0, list[L_UCODE][0][63:0]);
    check_word(count / 2, list[L_UCODE][count / 2][63:0]);
    check_word(count - 1, list[L_UCODE][count - 1][63:0]);
    check_reg(A_STATUS, 32'h1 << S_UCODE_VALID, 32'h1 << S_UCODE_VALID);
  endtask

  task automatic load_probe();
    make_probe();
    write_reg(A_UCODE_ADDR, 0);
    for (int i = 0; i < PROBE_WORDS; i++) write_word(probe[i]);
    check_reg(A_UCODE_ADDR, PROBE_WORDS);
    check_word(PROBE_HALT_PC, U_HALT);
    check_word(PROBE_LOOP_PC, probe[PROBE_LOOP_PC]);
  endtask

  // resets

  // Drop rst_n at a clk edge of the given phase for length cycles and stop the streams.
  task automatic core_reset_pulse(input int phase, input int length, input bit at_edge = 0);
    if (!at_edge) wait_phase(phase);
    #(SKEW);
    rst_n = 0;
    source_on = 0;
    hold_index = -1;
    fork
      begin
        wait_clk(CORE_RESET_EDGES);
        #(SKEW);
        sink_on = 0;
      end
    join_none
    wait_clk(length);
    #(SKEW);
    rst_n = 1;
  endtask

  // Drop lite_rst_n for 4 lite_clk cycles, and offer every channel once the port is in reset.
  task automatic lite_reset_pulse(input int phase, input bit at_edge = 0);
    int lite_edges = 0;
    if (!at_edge) wait_phase(phase);
    #(SKEW);
    lite_rst_n = 0;
    axil_abort = 1;

    // offer every channel after the third lite_clk edge, once a cut access has given up
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      if (lite_clk) lite_edges++;
      if (lite_clk && lite_edges == 3) begin
        #(SKEW);
        s_axil_awaddr = A_IRQ_EN;
        s_axil_wdata = 32'hF;
        s_axil_wstrb = 4'hF;
        s_axil_araddr = A_ID;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        s_axil_arvalid = 1;
      end
    end
    #(SKEW);
    lite_rst_n = 1;
    axil_abort = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
  endtask

  // case runs

  bit saw_sync_wait;

  task automatic start_streams(input int source_mode_value, input int sink_mode_value);
    @(posedge clk);
    #(SKEW);
    source_on = 0;
    sink_on = 0;
    @(posedge clk);
    #(SKEW);
    source_mode = source_mode_value;
    sink_mode = sink_mode_value;
    source_burst = 0;
    stall_left = 0;
    source_on = 1;
    sink_on = 1;
    @(posedge clk);
  endtask

  // Start the loaded case and follow it to the end, restarting the program after each frame.
  task automatic run_case(input int source_mode_value, input int sink_mode_value, input int poll_gap,
                          input int limit, input bit load_ucode = 1);
    logic [31:0] status;
    logic [31:0] events;
    int halts = 0;
    longint start;

    $display("running case %s at cycle %0d", case_name, cycle);
    if (load_ucode) load_case_ucode();
    write_reg(A_EVENTS, 32'hF);
    write_reg(A_START_PC, 0);
    write_reg(A_CTRL, C_START);
    start_streams(source_mode_value, sink_mode_value);
    start = cycle;
    saw_sync_wait = 0;
    while (halts < case_frames || out_index < list_count[L_OUT]) begin
      wait_clk(poll_gap);
      read_status(status);
      if (status[S_SYNC_WAIT]) saw_sync_wait = 1;
      if (halts < case_frames) begin
        read_reg(A_EVENTS, events);
        if (events & E_REFUSED) fail($sformatf("case %s: REFUSED after START", case_name));
        if (events & E_HALTED) begin
          halts++;
          read_status(status);
          $display("case %s: frame %0d halted at cycle %0d, %0d input and %0d result beats so far",
                   case_name, halts, cycle, in_index, out_index);
          if (status[S_RUNNING]) fail($sformatf("case %s: RUNNING after HALTED", case_name));
          if (!status[S_FRAME_DONE]) fail($sformatf("case %s: FRAME_DONE clear at the halt", case_name));
          write_reg(A_EVENTS, E_HALTED);
          if (halts < case_frames) begin
            write_reg(A_CTRL, C_START);
            check_reg(A_STATUS, 0, 32'h1 << S_FRAME_DONE);
          end
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("case %s stalled: %0d of %0d frames halted, %0d of %0d input and %0d of %0d result beats",
                       case_name, halts, case_frames, in_index, list_count[L_IN], out_index, list_count[L_OUT]));
        break;
      end
    end
    finish_case();
  endtask

  // Check the end state of a case: every beat in and out, nothing more, block idle.
  task automatic finish_case();
    logic [31:0] events;

    wait_clk(300);
    if (in_index != list_count[L_IN])
      fail($sformatf("case %s: %0d of %0d input beats taken", case_name, in_index, list_count[L_IN]));
    if (out_index != list_count[L_OUT])
      fail($sformatf("case %s: %0d result beats, expected %0d", case_name, out_index, list_count[L_OUT]));
    wait_idle(4000, {"case ", case_name});
    read_reg(A_EVENTS, events);
    if (events & E_REFUSED) fail($sformatf("case %s: REFUSED raised", case_name));
    if ((events & E_FRAME_OUT) && case_result_frames == 0)
      fail($sformatf("case %s: FRAME_OUT raised without a result tlast", case_name));
    if (case_result_frames > 0 && !(events & E_FRAME_OUT))
      fail($sformatf("case %s: FRAME_OUT not raised", case_name));
    write_reg(A_EVENTS, 32'hF);
    $display("case %s done at cycle %0d: %0d input and %0d result beats", case_name, cycle, in_index, out_index);
  endtask

  // Let a case run without polling, for reset tests that must not disturb the port.
  task automatic launch_case(input int source_mode_value, input int sink_mode_value);
    write_reg(A_EVENTS, 32'hF);
    write_reg(A_START_PC, 0);
    write_reg(A_CTRL, C_START);
    start_streams(source_mode_value, sink_mode_value);
  endtask

  // power-virus window at the ports
  real first_result_ns = -1.0;
  real last_input_ns = -1.0;

  always @(posedge clk) begin
    if (m_axis_res_tvalid && m_axis_res_tready && first_result_ns < 0.0) first_result_ns = $realtime;
    if (s_axis_pix_tvalid && s_axis_pix_tready) last_input_ns = $realtime;
  end

  // runs

  task automatic test_workload();
    longint first_end;
    longint last_end;
    real cycles;
    real pixels_per_cycle;
    real cycles_per_row;

    load_case("workload");
    if (list_count[L_OUT] < 4 * WINDOW_BEATS) begin
      fail($sformatf("workload has %0d result beats, expected 4 windows of %0d", list_count[L_OUT], WINDOW_BEATS));
      return;
    end
    run_case(FULL_RATE, FULL_RATE, 500, 60000);
    first_end = beat_cycle[WINDOW_BEATS - 1];
    last_end = beat_cycle[4 * WINDOW_BEATS - 1];
    cycles = real'(last_end - first_end);
    if (cycles <= 0) begin
      fail("workload: no cycles between window ends");
      return;
    end
    pixels_per_cycle = 3.0 * WINDOW_RESULT_ROWS * 24.0 / cycles;
    cycles_per_row = cycles / (3.0 * WINDOW_RESULT_ROWS);
    $display("workload: window 1 ended at cycle %0d, window 4 at cycle %0d", first_end, last_end);
    $display("FIGURE pixels_per_cycle %.6g", pixels_per_cycle);
    $display("FIGURE cycles_per_row %.6g", cycles_per_row);
    if (pixels_per_cycle < 2.666) fail($sformatf("pixels_per_cycle %.6g is below 2.666", pixels_per_cycle));
    if (cycles_per_row > 9.0) fail($sformatf("cycles_per_row %.6g is above 9", cycles_per_row));

    // report the power-virus window
    if (first_result_ns < 0.0) fail("workload: no result beat was taken");
    else if (last_input_ns < 0.0) fail("workload: no input beat was taken");
    else if (last_input_ns <= first_result_ns)
      fail($sformatf("workload: last input beat at %.6g ns is not after the first result beat at %.6g ns",
                     last_input_ns, first_result_ns));
    else begin
      $display("FIGURE virus_start_ns %.6g", first_result_ns);
      $display("FIGURE virus_end_ns %.6g", last_input_ns);
    end
  endtask

  task automatic test_idle();
    logic [31:0] status;
    logic [31:0] events;
    bit polled;
    int idle_edges;
    int ready_edges;
    int offer_edge;
    int taken_edge;

    load_case("small");
    load_case_ucode();
    write_reg(A_EVENTS, 32'hF);
    wait_clk(100);
    $display("FIGURE idle_start_ns %.6g", $realtime);

    // The core clock is off while the block is idle, and s_axis_pix_tready is high only in
    // cycles that end on an edge of the gated clock, so it stays low through the polling.
    polled = 0;
    idle_edges = 0;
    ready_edges = 0;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          read_status(status);
          if (status !== (STATUS_RESET | (32'h1 << S_UCODE_VALID)))
            fail($sformatf("idle: STATUS 0x%08h, expected IDLE and UCODE_VALID only", status));
          if (irq) fail("idle: irq is high");
          if (i % 100 == 0) $display("idle: polled STATUS %0d times, cycle %0d", i, cycle);
        end
        $display("FIGURE idle_end_ns %.6g", $realtime);
        polled = 1;
      end
      while (!polled) begin
        @(posedge clk);
        idle_edges++;
        if (s_axis_pix_tready) ready_edges++;
      end
    join
    $display("idle: s_axis_pix_tready high in %0d of %0d idle cycles", ready_edges, idle_edges);
    if (ready_edges != 0)
      fail($sformatf("idle: s_axis_pix_tready high in %0d of %0d cycles of the idle block, whose core clock is off",
                     ready_edges, idle_edges));
    read_reg(A_EVENTS, events);
    expect_value("idle: EVENTS", events, 0);
    if (out_index != 0) fail("idle: result beats appeared");

    // Offer input to the idle block. The enable register rises at the first edge that sees the
    // offer, the gated clock's first edge after that loads s_axis_pix_tready, and the beat is
    // taken at the edge after, two cycles after the offer.
    restart_streams();
    source_on = 1;
    offer_edge = -1;
    taken_edge = -1;
    for (int i = 0; i < 20 && taken_edge < 0; i++) begin
      @(posedge clk);
      if (s_axis_pix_tvalid && offer_edge < 0) offer_edge = i;
      if (s_axis_pix_tvalid && s_axis_pix_tready) taken_edge = i;
    end
    if (offer_edge < 0 || taken_edge < 0)
      fail("idle: the first beat offered to the idle block was not taken within 20 cycles");
    else begin
      $display("idle: first beat offered to the idle block taken %0d cycles after the offer", taken_edge - offer_edge);
      if (taken_edge - offer_edge != 2)
        fail($sformatf("idle: first beat offered to the idle block taken %0d cycles after the offer, expected 2 for the wake-up",
                       taken_edge - offer_edge));
    end

    // run the small case on the input that woke the block
    follow_case(list_count[L_OUT], "idle: small case after the wake-up");
    finish_case();
  endtask

  task automatic test_backpressure();
    load_case("workload");
    sink_percent = 45;
    run_case(FULL_RATE, LONG_STALLS, 500, 150000);
  endtask

  task automatic test_frames();
    load_case("frames");
    if (case_frames != 2) fail($sformatf("frames case has %0d frames, expected 2", case_frames));
    run_case(FULL_RATE, FULL_RATE, 64, 60000);
    check_reg(A_STATUS, (32'h1 << S_IDLE) | (32'h1 << S_UCODE_VALID) | (32'h1 << S_FRAME_DONE));
  endtask

  task automatic test_slow();
    load_case("frames");
    source_percent = 55;
    sink_percent = 70;
    run_case(BURSTY, RANDOM_RATE, 40, 80000);
    if (!saw_sync_wait) fail("slow: SYNC_WAIT was never seen");
    else $display("slow: SYNC_WAIT seen");
  endtask

  // Reset the core in mid-traffic, then check the stream ports, the port and a clean case.
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    longint released;
    int phase;

    check_lane_clear("reset_core");
    load_case("small");
    for (int round = 0; round < 6; round++) begin
      phase = round % 2;
      $display("reset_core: round %0d, phase %0d, cycle %0d", round, phase, cycle);
      load_case_ucode();
      write_reg(A_UCODE_ADDR, 32'h100 + 32'(round * 17));
      write_reg(A_IRQ_EN, 32'h5);
      source_percent = 40;
      launch_case(RANDOM_RATE, RANDOM_RATE);
      wait_clk($urandom_range(400, 4));

      if (round == 2) begin
        // hold the reset long enough to read the core registers inside it
        wait_phase(phase);
        #(SKEW);
        rst_n = 0;
        source_on = 0;
        wait_clk(CORE_RESET_EDGES);
        #(SKEW);
        sink_on = 0;
        wait_clk(4);
        check_reg(A_STATUS, STATUS_IN_RESET);
        check_reg(A_IRQ_EN, 0);
        check_reg(A_START_PC, 0);
        check_reg(A_EVENTS, 0);
        check_reg(A_ID, ID_VALUE);
        if (irq) fail("reset_core: irq high during the reset");

        // a core write issued during the reset completes only after the core has left it
        fork
          write_reg(A_START_PC, 32'h0C3);
          begin
            for (int i = 0; i < 30 + CORE_RESET_EDGES; i++) begin
              if (i == 30) begin
                #(SKEW);
                rst_n = 1;
                released = cycle;
              end
              @(posedge clk);
              if (s_axil_awvalid && s_axil_awready) fail("reset_core: core write accepted during the core reset");
            end
          end
        join
        if (cycle - released < CORE_RESET_EDGES) fail("reset_core: core write answered before the core left reset");
        check_reg(A_START_PC, 32'h0C3);
      end
      else if (round >= 3 && round <= 4) begin
        // halt the program, then cut a pending microcode read with the reset
        write_reg(A_CTRL, C_HALT);
        wait_clk(40);
        write_reg(A_UCODE_ADDR, 32'h3);
        fork
          begin
            axil_read(A_UCODE_LO, data, response, answered);
            if (!answered || response !== SLVERR)
              fail($sformatf("reset_core: microcode read cut by the reset answered %0d, expected SLVERR", response));
          end
          begin
            do @(posedge lite_clk); while (!(s_axil_arvalid && s_axil_arready));
            if (round == 4) @(posedge clk);
            core_reset_pulse(phase, 8, 1);
          end
        join
        check_reg(A_UCODE_ADDR, 32'h3);
      end
      else begin
        core_reset_pulse(phase, 8);

        // issue a core write in the first lite_clk cycle after the release
        write_reg(A_START_PC, 32'h0A5, 4'hF, OKAY, lite_clk);
        check_reg(A_START_PC, 32'h0A5);
        check_reg(A_UCODE_ADDR, 32'h100 + 32'(round * 17));
      end
      wait_clk(8);
      check_reg(A_IRQ_EN, 0);
      check_reg(A_STATUS, STATUS_RESET);
      check_reg(A_EVENTS, 0);
    end

    // read the lanes after a reset in mid-traffic, then after one with every lane set
    check_lane_clear("reset_core");
    core_reset_pulse(1, 8);
    wait_clk(8);
    check_lane_clear("reset_core");

    // Sweep the core reset across the start of a core access. Either the access waits for the
    // core and is served after the release, or it is cut and answered with SLVERR. An access
    // that the core served before its reset edge, CORE_RESET_EDGES after the drop, can still be
    // answered OKAY up to two edges later.
    for (int offset = -4; offset <= 6; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        longint dropped;
        longint answered_at;
        longint released_at;
        check_reg(A_STATUS, STATUS_RESET, 32'h1 << S_CORE_RESET);
        write_reg(A_UCODE_ADDR, 32'h40);
        wait_phase(1);
        fork
          begin
            if (offset < 0) wait_clk(-offset);
            if (kind == 0) axil_write(A_START_PC, 32'h0E1, 4'hF, response, answered);
            else axil_read(A_UCODE_LO, data, response, answered);
            answered_at = cycle;
          end
          begin
            if (offset > 0) wait_clk(offset);
            #(SKEW);
            rst_n = 0;
            dropped = cycle;
            wait_clk(10);
            #(SKEW);
            rst_n = 1;
            released_at = cycle;
          end
        join
        if (!answered || (response !== OKAY && response !== SLVERR))
          fail($sformatf("reset_core: access %0d at offset %0d answered %0d", kind, offset, response));
        else if (response === OKAY && answered_at > dropped + CORE_RESET_EDGES + 2 && answered_at <= released_at)
          fail($sformatf("reset_core: access %0d at offset %0d answered OKAY inside the reset", kind, offset));
        wait_clk(4);
        if (kind == 0)
          check_reg(A_START_PC, response === OKAY && answered_at > released_at ? 32'h0E1 : 32'h0);
        check_reg(A_UCODE_ADDR, 32'h40);
        $display("reset_core: access %0d with the reset at offset %0d answered %0d, %0d cycles after the release",
                 kind, offset, response, answered_at - released_at);
      end
    end

    // In test mode the reset reaches the core registers without a clock edge. Test mode ends
    // only after the synchronizers have released as well, because leaving it while their
    // flops still hold the reset would reset the core once more.
    check_lane_clear("reset_core");
    write_reg(A_IRQ_EN, E_REFUSED);
    write_reg(A_CTRL, C_START | C_HALT);
    wait_clk(2);
    if (!irq) fail("reset_core: irq low with REFUSED enabled");
    test_mode = 1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    #(period_ns / 8.0);
    if (irq !== 1'b0) fail("reset_core: irq not cleared at once by a reset in test mode");
    wait_clk(10);
    #(SKEW);
    rst_n = 1;
    wait_clk(CORE_RESET_EDGES);
    #(SKEW);
    test_mode = 0;
    wait_clk(4);
    check_reg(A_STATUS, STATUS_RESET);
    check_reg(A_EVENTS, 0);
    check_lane_clear("reset_core");

    // A core reset in the middle of BIST stops it without BIST_DONE and leaves no microcode.
    load_probe();
    write_reg(A_EVENTS, 32'hF);
    write_reg(A_CTRL, C_BIST);
    check_reg(A_STATUS, 32'h1 << S_BIST_BUSY, 32'h1 << S_BIST_BUSY);
    wait_clk(300);
    core_reset_pulse(1, 8);
    wait_clk(4);
    check_reg(A_STATUS, STATUS_RESET);
    wait_clk(400);
    check_reg(A_EVENTS, 0);
    write_reg(A_CTRL, C_START);
    check_reg(A_EVENTS, E_REFUSED);
    write_reg(A_EVENTS, E_REFUSED);
    write_reg(A_CTRL, C_BIST);
    wait_events(E_BIST_DONE, 20000, "reset_core: BIST after a cut run");
    check_reg(A_STATUS, STATUS_RESET);
    write_reg(A_EVENTS, 32'hF);

    $display("reset_core: clean small case after the resets");
    load_case("small");
    run_case(FULL_RATE, FULL_RATE, 16, 20000);
  endtask

  // Reset the control port alone while the core streams, with and without a pending core access.
  task automatic test_reset_lite();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int phase;

    load_case("small");
    load_case_ucode();
    source_percent = 8;
    launch_case(RANDOM_RATE, RANDOM_RATE);

    // plain lite reset in mid-traffic
    phase = $urandom_range(1);
    write_reg(A_IRQ_EN, 32'h5);
    write_reg(A_UCODE_ADDR, 32'h77);
    wait_clk($urandom_range(60, 4));
    $display("reset_lite: reset in mid-traffic, phase %0d, cycle %0d", phase, cycle);
    lite_reset_pulse(phase);
    write_reg(A_IRQ_EN, 32'hA, 4'hF, OKAY, lite_clk);
    check_reg(A_IRQ_EN, 32'hA);
    check_reg(A_UCODE_ADDR, 0);
    check_reg(A_UCODE_HI, 0);
    check_reg(A_STATUS, 32'h1 << S_RUNNING, 32'h1 << S_RUNNING);

    // lite reset while a core write waits for the core
    phase = 1 - phase;
    wait_clk($urandom_range(40, 1));
    $display("reset_lite: reset on a pending core write, phase %0d, cycle %0d", phase, cycle);
    fork
      begin
        axil_write(A_START_PC, 32'h033, 4'hF, response, answered);
        if (answered) $display("reset_lite: the pending write was answered before the port reset");
      end
      begin
        do @(posedge lite_clk); while (!(s_axil_awvalid && s_axil_awready));
        if (phase == 0) @(posedge clk);
        lite_reset_pulse(phase, 1);
      end
    join
    read_reg(A_START_PC, data, OKAY, lite_clk);
    expect_value("reset_lite: START_PC after the cut write", data, 32'h033);
    write_reg(A_START_PC, 32'h0CC);
    check_reg(A_START_PC, 32'h0CC);
    write_reg(A_START_PC, 0);
    check_reg(A_START_PC, 0);
    check_reg(A_IRQ_EN, 32'hA);
    write_reg(A_IRQ_EN, E_HALTED);

    // A clear issued before the reset must not repeat after it and wipe later events.
    write_reg(A_EVENTS, 32'hF);
    wait_events(E_HALTED, 20000, "reset_lite");
    wait_clk(200);
    if (!irq) fail("reset_lite: irq low with HALTED enabled before the reset");
    fork
      lite_reset_pulse($urandom_range(1));
      for (int i = 0; i < 16; i++) begin
        @(posedge clk);
        if (!irq) fail("reset_lite: irq fell during the lite reset");
      end
    join
    wait_clk(20);
    check_reg(A_EVENTS, E_HALTED, E_HALTED);
    if (!irq) fail("reset_lite: irq low with HALTED enabled");
    write_reg(A_EVENTS, E_HALTED);
    check_reg(A_EVENTS, 0, E_HALTED);
    write_reg(A_IRQ_EN, 0);

    // the case must complete exactly
    finish_case();
    $display("reset_lite: second small case after the resets");
    run_case(FULL_RATE, FULL_RATE, 16, 20000, 0);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;

    check_lane_clear("reset_both");
    for (int round = 0; round < 4; round++) begin
      int phase = round % 2;
      load_case("small");
      load_case_ucode();
      write_reg(A_IRQ_EN, 32'hF);
      write_reg(A_UCODE_ADDR, 32'h1F0);
      source_percent = 50;
      launch_case(RANDOM_RATE, RANDOM_RATE);
      wait_clk($urandom_range(300, 1));
      $display("reset_both: round %0d, phase %0d, cycle %0d", round, phase, cycle);
      wait_phase(phase);
      #(SKEW);
      lite_rst_n = 0;
      core_reset_pulse(phase, 8, 1);
      lite_rst_n = 1;
      if (phase == 0) begin
        read_reg(A_ID, data, OKAY, lite_clk);
        expect_value("reset_both: ID", data, ID_VALUE);
        check_reg(A_START_PC, 0);
      end
      else begin
        write_reg(A_START_PC, 32'h1A0, 4'hF, OKAY, lite_clk);
        check_reg(A_START_PC, 32'h1A0);
      end
      check_reg(A_UCODE_ADDR, 0);
      check_reg(A_IRQ_EN, 0);
      check_reg(A_EVENTS, 0);
      check_reg(A_STATUS, STATUS_RESET);
      if (irq) fail("reset_both: irq high after the reset");
    end

    // read the lanes after the last reset, then after a core reset with every lane set
    check_lane_clear("reset_both");
    core_reset_pulse(0, 8);
    wait_clk(8);
    check_lane_clear("reset_both");

    load_case("small");
    run_case(FULL_RATE, FULL_RATE, 16, 20000);
    load_case("tiny");
    run_case(FULL_RATE, FULL_RATE, 16, 20000);
    load_case("small");
    run_case(RANDOM_RATE, RANDOM_RATE, 16, 20000);
  endtask

  // Offer a core access just after a lite_clk edge, edge 0, and drop rst_n for 10 clk cycles
  // after edge 0 or edge 1. The source keeps input offered, so the core reset edge is the one
  // before the first edge at which s_axis_pix_tready is low. The core leaves reset at the
  // documented edge after the release, and STATUS reads must agree with both edges.
  task automatic reset_window_round(input bit is_read, input int fall_edge);
    string what;
    string access_name;
    string response_name;
    logic [31:0] preset;
    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected;
    logic [1:0] response;
    bit answered;
    bit polled;
    int low_cycles;
    int edge_number;
    int reset_edge;
    int first_edge;
    int leave_edge;
    int access_edge;
    int response_edge;
    int status_base;
    int write_starts [$];
    int data_starts [$];
    int write_ends [$];
    int read_starts [$];
    int read_ends [$];
    logic [31:0] status_words [$];

    access_name = "IRQ_EN write";
    if (is_read) access_name = "UCODE_LO read";
    what = $sformatf("reset_window: %s with rst_n falling after edge %0d", access_name, fall_edge);
    $display("%s, cycle %0d", what, cycle);

    // preset what neither the access nor the reset gives
    if (is_read) begin
      first_word = {$urandom, $urandom};
      second_word = {$urandom, $urandom};
      write_reg(A_UCODE_ADDR, 32'h40);
      write_word(first_word);
      write_word(second_word);
      write_reg(A_UCODE_ADDR, 32'h41);
      check_reg(A_UCODE_LO, second_word[31:0]);
      write_reg(A_UCODE_ADDR, 32'h40);
    end
    else begin
      do preset = $urandom_range(15, 1); while (preset == 32'h5);
      write_reg(A_IRQ_EN, preset);
      check_reg(A_IRQ_EN, preset);
    end

    // offer input until the core reset shows at s_axis_pix_tready
    @(posedge clk);
    #(SKEW);
    source_mode = FULL_RATE;
    source_on = 1;
    wait_clk($urandom_range(40, 24));
    wait_phase(1);

    polled = 0;
    low_cycles = 10;
    edge_number = 0;
    reset_edge = -1;
    fork
      begin
        if (is_read) axil_read(A_UCODE_LO, data, response, answered, 1);
        else axil_write(A_IRQ_EN, 32'h5, 4'hF, response, answered, 1);

        // poll STATUS until CORE_RESET reads 0
        for (int i = 0; i < 40; i++) begin
          read_status(status, 1);
          status_words.push_back(status);
          if (!status[S_CORE_RESET]) break;
        end
        polled = 1;
      end
      begin
        if (fall_edge == 1) @(posedge clk);
        #(SKEW);
        rst_n = 0;
        wait_clk(low_cycles);
        #(SKEW);
        rst_n = 1;
      end

      // number the clk edges and record every handshake
      while (!polled) begin
        @(posedge clk);
        edge_number++;
        if (lite_clk) begin
          if (s_axil_awvalid && s_axil_awready) write_starts.push_back(edge_number);
          if (s_axil_wvalid && s_axil_wready) data_starts.push_back(edge_number);
          if (s_axil_bvalid && s_axil_bready) write_ends.push_back(edge_number);
          if (s_axil_arvalid && s_axil_arready) read_starts.push_back(edge_number);
          if (s_axil_rvalid && s_axil_rready) read_ends.push_back(edge_number);
        end
        if (reset_edge < 0 && !s_axis_pix_tready) begin
          reset_edge = edge_number - 1;
          #(SKEW);
          source_on = 0;
        end
      end
    join

    // core reset edge from the stream port, release edge from the count
    first_edge = fall_edge + CORE_RESET_EDGES;
    leave_edge = fall_edge + low_cycles + CORE_RESET_EDGES;
    if (reset_edge < 0) fail($sformatf("%s: s_axis_pix_tready never fell", what));
    else if (reset_edge <= fall_edge)
      fail($sformatf("%s: s_axis_pix_tready was low at edge %0d, before rst_n fell, so the core reset edge is not seen",
                     what, reset_edge + 1));
    else begin
      if (reset_edge != first_edge)
        fail($sformatf("%s: s_axis_pix_tready shows the core reset at clk edge %0d, expected edge %0d", what, reset_edge, first_edge));
      first_edge = reset_edge;
    end

    // no handshake of the access from the core reset edge until the core has left reset
    access_edge = -1;
    response_edge = -1;
    if (is_read ? read_starts.size() == 0 : (write_starts.size() == 0 || data_starts.size() == 0))
      fail($sformatf("%s: the access never completed its handshake", what));
    else begin
      access_edge = is_read ? read_starts[0] : write_starts[0];
      if (access_edge >= first_edge && access_edge <= leave_edge)
        fail($sformatf("%s: address handshake at clk edge %0d, inside the core reset from edge %0d to edge %0d",
                       what, access_edge, first_edge, leave_edge));
      if (!is_read && data_starts[0] >= first_edge && data_starts[0] <= leave_edge)
        fail($sformatf("%s: write data handshake at clk edge %0d, inside the core reset from edge %0d to edge %0d",
                       what, data_starts[0], first_edge, leave_edge));
    end

    // The access is answered before the reset, cut by it with SLVERR, or served OKAY after it.
    if (is_read ? read_ends.size() > 0 : write_ends.size() > 0) response_edge = is_read ? read_ends[0] : write_ends[0];
    if (!answered || (response !== OKAY && response !== SLVERR))
      fail($sformatf("%s: answered %0d", what, response));
    else if (access_edge > leave_edge && response !== OKAY)
      fail($sformatf("%s: accepted at edge %0d after the core left reset and answered SLVERR", what, access_edge));
    else if (response === SLVERR && response_edge <= first_edge)
      fail($sformatf("%s: answered SLVERR at edge %0d, before the core reset at edge %0d", what, response_edge, first_edge));
    if (is_read && response === SLVERR && data !== 32'h0)
      fail($sformatf("%s: SLVERR with read data 0x%08h", what, data));
    response_name = "neither OKAY nor SLVERR";
    if (response === OKAY) response_name = "OKAY";
    if (response === SLVERR) response_name = "SLVERR";
    $display("%s: core reset at edge %0d, left at edge %0d, handshake at edge %0d, answered %s at edge %0d",
             what, first_edge, leave_edge, access_edge, response_name, response_edge);

    // STATUS reads against the two edges. A read takes the register at some edge from its
    // handshake to its response, and that edge shows the reset of the cycle before it.
    status_base = is_read ? 1 : 0;
    if (status_words.size() == 0 || status_words[status_words.size() - 1][S_CORE_RESET])
      fail($sformatf("%s: CORE_RESET never read 0 after the release", what));
    else if (read_starts.size() < status_base + status_words.size() || read_ends.size() < status_base + status_words.size())
      fail($sformatf("%s: %0d STATUS reads, but %0d read handshakes and %0d read responses", what,
                     status_words.size(), read_starts.size(), read_ends.size()));
    else begin
      foreach (status_words[i]) begin
        int start = read_starts[status_base + i];
        int stop = read_ends[status_base + i];
        expect_value($sformatf("%s: STATUS read over edges %0d to %0d", what, start, stop), status_words[i],
                     status_words[i][S_CORE_RESET] ? STATUS_IN_RESET : STATUS_RESET);
        if (status_words[i][S_CORE_RESET] && !(start <= leave_edge && stop > first_edge))
          fail($sformatf("%s: STATUS read over edges %0d to %0d shows CORE_RESET outside the core reset from edge %0d to edge %0d",
                         what, start, stop, first_edge, leave_edge));
        if (!status_words[i][S_CORE_RESET] && start > first_edge && stop <= leave_edge)
          fail($sformatf("%s: STATUS read over edges %0d to %0d misses CORE_RESET inside the core reset from edge %0d to edge %0d",
                         what, start, stop, first_edge, leave_edge));
      end
      $display("%s: CORE_RESET read 0 in STATUS read %0d, handshake at edge %0d", what, status_words.size(),
               read_starts[status_base + status_words.size() - 1]);
    end

    // read back what the response implies, then serve a core access once CORE_RESET reads 0
    if (is_read) begin
      check_reg(A_UCODE_ADDR, 32'h40);
      if (response === SLVERR) check_reg(A_UCODE_HI, second_word[63:32]);
      write_reg(A_UCODE_ADDR, 32'h40);
      read_reg(A_UCODE_LO, data);
      check_reg(A_UCODE_ADDR, 32'h40);
    end
    else begin
      expected = (response === OKAY && access_edge > leave_edge) ? 32'h5 : 32'h0;
      check_reg(A_IRQ_EN, expected);
      write_reg(A_IRQ_EN, 32'h0);
      check_reg(A_IRQ_EN, 32'h0);
    end
    check_reg(A_STATUS, STATUS_RESET);
    check_reg(A_EVENTS, 0);
  endtask

  task automatic test_reset_window();
    load_case("small");
    for (int round = 0; round < 4; round++) reset_window_round(round >= 2, round % 2);
    $display("reset_window: small case after the resets");
    run_case(FULL_RATE, FULL_RATE, 16, 20000);
  endtask

  // Check irq against EVENTS for several enables while the events in mask are set.
  task automatic check_irq(input logic [31:0] events);
    logic [31:0] masks [4];
    masks[0] = 0;
    masks[1] = events;
    masks[2] = ~events & 32'hF;
    masks[3] = 32'hF;
    for (int i = 0; i < 4; i++) begin
      write_reg(A_IRQ_EN, masks[i]);
      wait_clk(2);
      if (irq !== |(events & masks[i] & 32'hF))
        fail($sformatf("irq is %0d with EVENTS 0x%0h and IRQ_EN 0x%0h", irq, events, masks[i]));
    end
  endtask

  // Raise one event, then check it reads once, drives irq, clears once and stays clear.
  task automatic check_event(input logic [31:0] event_bit, input string name);
    logic [31:0] events;
    wait_events(event_bit, 20000, name);
    read_reg(A_EVENTS, events);
    if (events !== event_bit) fail($sformatf("%s: EVENTS 0x%08h, expected 0x%08h", name, events, event_bit));
    check_irq(event_bit);
    write_reg(A_EVENTS, event_bit);
    wait_clk(2);
    if (irq) fail($sformatf("%s: irq still high after the clear", name));
    check_reg(A_EVENTS, 0);
    wait_clk(60);
    check_reg(A_EVENTS, 0);
    write_reg(A_IRQ_EN, 0);
  endtask

  task automatic test_events();
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word [16];

    // microcode load with auto-increment, word by word
    write_reg(A_UCODE_ADDR, 32'd504);
    for (int i = 0; i < 16; i++) begin
      word[i] = {$urandom(), $urandom()};
      write_word(word[i]);
      check_reg(A_UCODE_ADDR, 32'((505 + i) % 512));
    end
    write_reg(A_UCODE_ADDR, 32'd504);
    for (int i = 0; i < 16; i++) begin
      read_reg(A_UCODE_LO, low);
      read_reg(A_UCODE_HI, high);
      if ({high, low} !== word[i])
        fail($sformatf("events: microcode word %0d reads 0x%016h, expected 0x%016h", (504 + i) % 512, {high, low}, word[i]));
    end
    check_reg(A_UCODE_ADDR, 32'd8);
    $display("events: microcode auto-increment checked on 16 words across the wrap");

    // HALTED from a halting instruction, moved by one cycle per phase
    load_probe();
    write_reg(A_EVENTS, 32'hF);
    for (int phase = 0; phase < 2; phase++) begin
      write_reg(A_START_PC, 32'(PROBE_HALT_PC - 10 - phase));
      write_reg(A_CTRL, C_START);
      check_event(E_HALTED, $sformatf("HALTED phase %0d", phase));
      check_reg(A_STATUS, 0, 32'h1 << S_RUNNING);
    end

    // HALTED from a HALT command, no event from a HALT while halted
    write_reg(A_START_PC, PROBE_LOOP_PC);
    write_reg(A_CTRL, C_START);
    wait_clk(20);
    check_reg(A_STATUS, 32'h1 << S_RUNNING, 32'h1 << S_RUNNING);
    write_reg(A_CTRL, C_START);
    check_event(E_REFUSED, "REFUSED by START while running");
    write_reg(A_CTRL, C_HALT);
    check_event(E_HALTED, "HALTED by HALT");
    write_reg(A_CTRL, C_HALT);
    wait_clk(40);
    check_reg(A_EVENTS, 0);
    write_reg(A_CTRL, C_START | C_HALT);
    check_event(E_REFUSED, "REFUSED by two commands");
    check_reg(A_STATUS, 0, 32'h1 << S_RUNNING);

    // FRAME_OUT with the last result beat taken in each phase
    load_case("small");
    load_case_ucode();
    for (int phase = 0; phase < 2; phase++) begin
      hold_index = list_count[L_OUT] - 1;
      launch_case(FULL_RATE, FULL_RATE);
      wait_events(E_HALTED, 20000, "FRAME_OUT case");
      while (out_index < list_count[L_OUT] - 1) wait_clk(1);
      wait_clk(20);
      write_reg(A_EVENTS, E_HALTED);
      check_reg(A_EVENTS, 0);
      wait_phase(phase);
      #(SKEW);
      hold_index = -1;
      check_event(E_FRAME_OUT, $sformatf("FRAME_OUT phase %0d", phase));
      if (out_index != list_count[L_OUT]) fail("events: small case result count");
      wait_idle(2000, "FRAME_OUT case");
    end

    // BIST_DONE, then START refused until new microcode
    write_reg(A_CTRL, C_BIST);
    check_event(E_BIST_DONE, "BIST_DONE");
    check_reg(A_STATUS, 0, (32'h1 << S_BIST_FAIL) | (32'h1 << S_UCODE_VALID));
    write_reg(A_CTRL, C_START);
    check_event(E_REFUSED, "REFUSED by START without microcode");
    check_reg(A_STATUS, 0, 32'h1 << S_RUNNING);
  endtask

  // Stop both stream ends and restart the sink, with no input offered yet.
  task automatic restart_streams();
    if (s_axis_pix_tvalid) fail("restart_streams: the source still offers a beat");
    @(posedge clk);
    #(SKEW);
    source_on = 0;
    sink_on = 0;
    @(posedge clk);
    #(SKEW);
    source_mode = FULL_RATE;
    sink_mode = FULL_RATE;
    stall_left = 0;
    sink_on = 1;
  endtask

  // Start the loaded program on input that is already offered, and wait for the given result count.
  task automatic follow_case(input int results, input string what);
    longint start;
    write_reg(A_START_PC, 0);
    write_reg(A_CTRL, C_START);
    wait_events(E_HALTED, 20000, what);
    start = cycle;
    while (out_index < results) begin
      if (cycle - start > 20000) begin
        fail($sformatf("%s: %0d of %0d result beats", what, out_index, results));
        break;
      end
      wait_clk(8);
    end
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] events;
    bit saw_busy;
    bit offer;
    bit write_accepted;
    bit offered_after_accept;
    longint offer_cycle;
    longint refused_cycle;
    longint taken_cycle;

    // BIST refused during traffic, which must come through untouched
    load_case("small");
    load_case_ucode();
    source_percent = 20;
    launch_case(RANDOM_RATE, FULL_RATE);
    wait_clk(100);
    write_reg(A_CTRL, C_BIST);
    read_reg(A_EVENTS, events);
    if (!(events & E_REFUSED)) fail("bist: BIST during traffic not refused");
    read_status(status);
    if (status[S_BIST_BUSY]) fail("bist: BIST_BUSY during traffic");
    write_reg(A_EVENTS, E_REFUSED);
    wait_events(E_HALTED, 20000, "bist traffic");
    while (out_index < list_count[L_OUT]) wait_clk(8);
    finish_case();

    // BIST refused when input arrives with the command
    restart_streams();
    write_reg(A_IRQ_EN, E_REFUSED);

    // Let the root clock gate close, so that the first beat waits for the wake-up and the
    // command meets an offered beat that has not yet entered the mover.
    wait_clk(40);
    write_accepted = 0;
    offered_after_accept = 0;
    offer_cycle = -1;
    refused_cycle = -1;
    taken_cycle = -1;
    fork
      write_reg(A_CTRL, C_BIST);

      // Offer input from the edge after the write is accepted, the first edge at which the
      // core can decide the command. An earlier offer can let the first beat enter before the
      // decision, so that MOVER_BUSY refuses the command instead.
      begin
        wait (s_axil_awvalid && s_axil_awready);
        @(posedge clk);
        #(SKEW);
        source_on = 1;
        @(posedge lite_clk);
        write_accepted = s_axil_awvalid && s_axil_awready;
        @(posedge clk);
        offered_after_accept = s_axis_pix_tvalid;
        offer_cycle = cycle;
      end

      // record when REFUSED reaches irq and when the first beat enters
      begin
        for (int i = 0; i < 100; i++) begin
          @(posedge clk);
          if (irq && refused_cycle < 0) refused_cycle = cycle;
          if (s_axis_pix_tvalid && s_axis_pix_tready && taken_cycle < 0) taken_cycle = cycle;
        end
      end
    join
    $display("bist: BIST written with input offered from cycle %0d, first beat taken at cycle %0d, REFUSED on irq at cycle %0d",
             offer_cycle, taken_cycle, refused_cycle);
    if (!write_accepted || !offered_after_accept)
      fail("bist: input was not offered at the edge after the BIST write was accepted");
    read_reg(A_EVENTS, events);
    if (!(events & E_REFUSED)) fail("bist: BIST written with input offered not refused");
    read_status(status);
    if (status[S_BIST_BUSY]) fail("bist: BIST_BUSY after a BIST written with input offered");
    if (!status[S_UCODE_VALID]) fail("bist: UCODE_VALID cleared by a refused BIST");
    write_reg(A_IRQ_EN, 0);
    write_reg(A_EVENTS, E_REFUSED);

    // result beat held at the pins
    hold_index = list_count[L_OUT] - 1;
    follow_case(hold_index, "bist refused case");
    wait_clk(40);
    if (!m_axis_res_tvalid) fail("bist: the last result beat is not waiting at the pins");
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (!status[S_MOVER_BUSY]) fail($sformatf("bist: STATUS 0x%08h without MOVER_BUSY while a result beat waits", status));
      if (status[S_IDLE]) fail($sformatf("bist: STATUS 0x%08h shows IDLE while a result beat waits", status));
      wait_clk(20);
    end
    write_reg(A_CTRL, C_BIST);
    read_reg(A_EVENTS, events);
    if (!(events & E_REFUSED)) fail("bist: BIST with a result beat waiting not refused");
    read_status(status);
    if (status[S_BIST_BUSY] || !status[S_UCODE_VALID]) fail("bist: BIST started with a result beat waiting");
    write_reg(A_EVENTS, E_REFUSED);
    $display("bist: result beat held at the pins for %0d cycles", cycle - beat_cycle[hold_index - 1]);
    hold_index = -1;
    finish_case();

    // BIST after the halt with the mover idle, the second run with input offered throughout
    for (int inject = 1; inject >= 0; inject--) begin
      offer = (inject == 0);
      saw_busy = 0;
      if (offer) begin
        restart_streams();
        write_reg(A_IRQ_EN, E_BIST_DONE);
      end
      write_reg(A_CTRL, inject ? (C_BIST | C_BIST_INJECT) : C_BIST);

      // offer input from the write response, which follows the acceptance
      if (offer) begin
        bist_hold_edges = 0;
        bist_offer_gaps = 0;
        bist_ready_edges = 0;
        bist_taken_beats = 0;
        bist_hold_check = 1;
        source_on = 1;
      end

      for (int i = 0; i < 4000; i++) begin
        read_status(status);
        if (status[S_BIST_BUSY] && !saw_busy) begin
          saw_busy = 1;
          write_reg(A_UCODE_ADDR, 0);
          read_reg(A_UCODE_LO, events, SLVERR);
          write_reg(A_CTRL, C_START);
        end
        else if (saw_busy && !status[S_BIST_BUSY]) break;
        wait_clk(8);
      end
      if (!saw_busy) fail("bist: BIST_BUSY never seen");
      wait_events(E_BIST_DONE, 2000, "bist");
      read_reg(A_EVENTS, events);
      if (!(events & E_REFUSED)) fail("bist: START during BIST not refused");
      read_status(status);
      $display("bist: run with inject %0d done at cycle %0d, STATUS 0x%08h", inject, cycle, status);
      if (status[S_BIST_FAIL] !== inject[0]) fail($sformatf("bist: BIST_FAIL %0d with inject %0d", status[S_BIST_FAIL], inject));
      if (status[S_UCODE_VALID]) fail("bist: UCODE_VALID set after BIST");
      if (!offer && !status[S_IDLE]) fail("bist: not IDLE after BIST");

      // close the hold-off check
      if (offer) begin
        if (bist_hold_check) fail("bist: irq did not follow BIST_DONE");
        bist_hold_check = 0;
        $display("bist: input offered over %0d cycles up to BIST_DONE, %0d of them without an offer, %0d beats taken since",
                 bist_hold_edges, bist_offer_gaps, in_index - bist_taken_beats);
        if (bist_ready_edges != 0)
          fail($sformatf("bist: s_axis_pix_tready high in %0d cycles while BIST ran, %0d input beats taken",
                         bist_ready_edges, bist_taken_beats));
        if (bist_offer_gaps != 0) fail("bist: the source did not offer input throughout the BIST run");
        write_reg(A_IRQ_EN, 0);
      end
      write_reg(A_EVENTS, 32'hF);
    end

    // START refused before the reload
    write_reg(A_CTRL, C_START);
    read_reg(A_EVENTS, events);
    if (!(events & E_REFUSED)) fail("bist: START before the reload not refused");
    read_status(status);
    if (status[S_RUNNING]) fail("bist: running without microcode");
    write_reg(A_EVENTS, 32'hF);

    // small case on the input held off during BIST
    $display("bist: small case after the reload, %0d input beats taken so far", in_index);
    load_case_ucode();
    follow_case(list_count[L_OUT], "bist case after the reload");
    finish_case();

    // Read STATUS back to back through BIST on the idle block, the first read one clk cycle
    // later in each run. A read takes three lite_clk cycles, so six shifts move the sampling
    // edges over every lite_clk edge near the end of BIST, in a plain and in an injected run.
    $display("bist: STATUS read back to back through 6 BIST runs from cycle %0d", cycle);
    for (int shift = 0; shift < 6; shift++) begin
      int inject = shift % 2;
      int words = 0;
      int busy_words = 0;
      int tail_words = 0;
      longint write_cycle;
      longint clear_cycle = -1;

      write_reg(A_CTRL, inject ? (C_BIST | C_BIST_INJECT) : C_BIST);
      write_cycle = cycle;
      wait_clk(shift);

      // check every word, up to three past the end of BIST
      while (tail_words < 3 && words < 2000) begin
        read_status(status, words > 0);
        words++;
        if (status[S_IDLE] !== !(status[S_RUNNING] || status[S_MOVER_BUSY] || status[S_BIST_BUSY]))
          fail($sformatf("bist: STATUS 0x%08h in read %0d after the BIST write (inject %0d, shift %0d): IDLE disagrees with RUNNING, MOVER_BUSY and BIST_BUSY",
                         status, words, inject, shift));
        if (status[S_BIST_BUSY]) busy_words++;
        else if (busy_words > 0) begin
          if (clear_cycle < 0) clear_cycle = cycle;
          tail_words++;
        end
      end
      if (busy_words == 0) fail($sformatf("bist: BIST_BUSY never seen in %0d STATUS reads", words));
      else if (tail_words == 0) fail($sformatf("bist: BIST_BUSY still set after %0d STATUS reads", words));

      // end state
      read_reg(A_EVENTS, events);
      expect_value("bist: EVENTS after the back-to-back STATUS reads", events, E_BIST_DONE);
      $display("bist: inject %0d, shift %0d: %0d STATUS reads, BIST_BUSY in %0d, first clear %0d cycles after the write, last 0x%08h",
               inject, shift, words, busy_words, clear_cycle - write_cycle, status);
      if (!status[S_IDLE] || status[S_BIST_FAIL] !== inject[0])
        fail($sformatf("bist: STATUS 0x%08h after BIST with inject %0d", status, inject));
      write_reg(A_EVENTS, 32'hF);
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit answered;
    bit read_answered;
    int first_set;
    int last_clear;
    logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h030, 12'h110, 12'h800, 12'hFFC};

    // reset values
    check_reg(A_ID, ID_VALUE);
    check_reg(A_CTRL, 0);
    check_reg(A_STATUS, STATUS_RESET);
    check_reg(A_EVENTS, 0);
    check_reg(A_IRQ_EN, 0);
    check_reg(A_START_PC, 0);
    check_reg(A_UCODE_ADDR, 0);
    check_reg(A_UCODE_HI, 0);
    if (irq) fail("regs: irq high after reset");

    // access types
    write_reg(A_ID, 32'h0);
    check_reg(A_ID, ID_VALUE);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    check_reg(A_STATUS, STATUS_RESET);
    write_reg(A_CTRL, 32'hFFFF_FFF0);
    check_reg(A_CTRL, 0);
    check_reg(A_EVENTS, 0);
    write_reg(A_IRQ_EN, 32'hFFFF_FFFF);
    check_reg(A_IRQ_EN, 32'hF);
    write_reg(A_START_PC, 32'hFFFF_FFFF);
    check_reg(A_START_PC, 32'h1FF);
    write_reg(A_UCODE_ADDR, 32'hFFFF_FFFF);
    check_reg(A_UCODE_ADDR, 32'h1FF);
    write_reg(A_EVENTS, 32'hFFFF_FFFF);
    check_reg(A_EVENTS, 0);
    check_reg(A_STATUS, STATUS_RESET);

    // address bits 1:0 ignored
    check_reg(12'h003, ID_VALUE);
    write_reg(A_IRQ_EN | 12'h2, 32'h6);
    check_reg(A_IRQ_EN | 12'h1, 32'h6);

    // unmapped addresses
    for (int i = 0; i < 6; i++) begin
      read_reg(unmapped[i], data, SLVERR);
      write_reg(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_reg(A_IRQ_EN, 32'h6);
    check_reg(A_START_PC, 32'h1FF);
    check_reg(A_UCODE_ADDR, 32'h1FF);
    check_reg(A_EVENTS, 0);

    // write strobes
    write_reg(A_START_PC, 0);
    write_reg(A_START_PC, 32'hFFFF_FFFF, 4'b0001);
    check_reg(A_START_PC, 32'h0FF);
    write_reg(A_START_PC, 32'h0000_0000, 4'b1110);
    check_reg(A_START_PC, 32'h0FF);
    write_reg(A_START_PC, 32'h0000_0100, 4'b0010);
    check_reg(A_START_PC, 32'h1FF);
    write_reg(A_START_PC, 32'h0, 4'b0000);
    check_reg(A_START_PC, 32'h1FF);
    write_reg(A_IRQ_EN, 32'h9, 4'b1110);
    check_reg(A_IRQ_EN, 32'h6);
    write_reg(A_UCODE_ADDR, 32'h0000_0012, 4'b0001);
    check_reg(A_UCODE_ADDR, 32'h112);
    write_reg(A_UCODE_ADDR, 32'h0, 4'b0010);
    check_reg(A_UCODE_ADDR, 32'h012);

    // microcode strobes: the holding register keeps unstrobed bytes, UCODE_HI stores them as 0
    write_reg(A_UCODE_ADDR, 32'h20);
    write_reg(A_UCODE_LO, 32'hAABB_CCDD);
    write_reg(A_UCODE_LO, 32'h1122_3344, 4'b0011);
    write_reg(A_UCODE_HI, 32'h5566_7788, 4'b1001);
    check_reg(A_UCODE_ADDR, 32'h21);
    check_word(32'h20, 64'h5500_0088_AABB_3344);
    check_reg(A_STATUS, 32'h1 << S_UCODE_VALID, 32'h1 << S_UCODE_VALID);

    // command strobes count as 0
    load_probe();
    write_reg(A_START_PC, PROBE_LOOP_PC);
    write_reg(A_CTRL, C_START, 4'b1110);
    wait_clk(20);
    check_reg(A_STATUS, 0, 32'h1 << S_RUNNING);
    check_reg(A_EVENTS, 0);

    // microcode access while running
    write_reg(A_CTRL, C_START);
    wait_clk(20);
    check_reg(A_STATUS, 32'h1 << S_RUNNING, 32'h1 << S_RUNNING);
    write_reg(A_UCODE_ADDR, 32'h5);
    read_reg(A_UCODE_HI, data);
    write_reg(A_UCODE_ADDR, 32'h5);
    write_word(64'hDEAD_BEEF_0123_4567, SLVERR);
    check_reg(A_UCODE_ADDR, 32'h5);
    read_reg(A_UCODE_LO, data, SLVERR);
    check_reg(A_UCODE_ADDR, 32'h5);

    // EVENTS clear strobes while REFUSED is set
    write_reg(A_CTRL, C_START);
    check_reg(A_EVENTS, E_REFUSED);
    write_reg(A_EVENTS, E_REFUSED, 4'b1110);
    check_reg(A_EVENTS, E_REFUSED);
    write_reg(A_EVENTS, E_REFUSED);
    check_reg(A_EVENTS, 0);
    write_reg(A_CTRL, C_HALT);
    wait_events(E_HALTED, 2000, "regs HALT");
    write_reg(A_EVENTS, 32'hF);
    check_word(5, U_NOP);

    // read and write of one register in the same cycle: the write goes first
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address = i == 0 ? A_IRQ_EN : i == 1 ? A_START_PC : A_UCODE_ADDR;
      logic [31:0] value = i == 0 ? 32'h9 : i == 1 ? 32'h155 : 32'h0AA;
      fork
        axil_write(address, value, 4'hF, response, answered);
        axil_read(address, read_data, read_response, read_answered);
      join
      if (!answered || response !== OKAY || !read_answered || read_response !== OKAY)
        fail($sformatf("regs: read with write of 0x%03h not answered OKAY", address));
      expect_value($sformatf("regs: read beside a write of 0x%03h", address), read_data, value);
    end

    // UCODE_HI write beside a UCODE_LO read reads the next word
    write_reg(A_UCODE_ADDR, 32'h51);
    write_word(64'hCAFE_0000_1234_5678);
    write_reg(A_UCODE_ADDR, 32'h50);
    write_reg(A_UCODE_LO, 32'h0);
    fork
      axil_write(A_UCODE_HI, 32'h0, 4'hF, response, answered);
      axil_read(A_UCODE_LO, read_data, read_response, read_answered);
    join
    expect_value("regs: UCODE_LO read beside a UCODE_HI write", read_data, 32'h1234_5678);
    check_reg(A_UCODE_ADDR, 32'h51);
    check_reg(A_UCODE_HI, 32'hCAFE_0000);
    check_reg(A_UCODE_ADDR, 32'h52);

    // EVENTS read beside its clear shows the bits after the clear
    write_reg(A_CTRL, C_START | C_HALT);
    check_reg(A_EVENTS, E_REFUSED);
    fork
      axil_write(A_EVENTS, E_REFUSED, 4'hF, response, answered);
      axil_read(A_EVENTS, read_data, read_response, read_answered);
    join
    expect_value("regs: EVENTS read beside its clear", read_data, 0);

    // Sweep a halt across a clear of HALTED: the bit must read 0 while the halt comes first
    // and 1 once it comes with or after the clear, changing exactly once.
    first_set = -1;
    last_clear = -1;
    write_reg(A_IRQ_EN, E_HALTED);
    for (int delay = 0; delay <= PROBE_HALT_PC; delay++) begin
      write_reg(A_EVENTS, 32'hF);
      write_reg(A_START_PC, 32'(PROBE_HALT_PC - delay));
      write_reg(A_CTRL, C_START);
      write_reg(A_EVENTS, E_HALTED);
      wait_clk(60);
      read_reg(A_EVENTS, data);
      if (irq !== data[0]) fail($sformatf("regs: irq %0d with HALTED %0d", irq, data[0]));
      if (data[0] && first_set < 0) first_set = delay;
      if (!data[0]) last_clear = delay;
      check_reg(A_STATUS, 0, 32'h1 << S_RUNNING);
    end
    write_reg(A_IRQ_EN, 0);
    $display("regs: HALTED survives its clear from %0d instructions on", first_set);
    if (first_set < 0 || last_clear < 0) fail("regs: the halt never crossed the clear of HALTED");
    else if (last_clear > first_set) fail("regs: HALTED after the clear is not monotonic in the halt time");
    write_reg(A_EVENTS, 32'hF);

    // Hold each response with bready or rready low. It must not change, and an access offered
    // meanwhile on the other channel must wait until the response has transferred.
    write_reg(A_UCODE_ADDR, 32'h51);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address = i == 0 ? A_IRQ_EN : i == 1 ? A_UCODE_ADDR : i == 2 ? A_ID : A_UCODE_LO;
      bit is_write = i < 2;
      bit other_answered;
      logic [1:0] other_response;
      logic [31:0] other_data;
      logic [1:0] held_response;
      logic [31:0] held_data;

      @(posedge lite_clk);
      #(SKEW);
      s_axil_bready = 0;
      s_axil_rready = 0;
      fork
        begin
          if (is_write) axil_write(address, 32'h3, 4'hF, response, answered, 1);
          else axil_read(address, read_data, read_response, read_answered, 1);
        end
        begin
          do @(posedge lite_clk); while (!(is_write ? s_axil_bvalid : s_axil_rvalid));
          held_response = is_write ? s_axil_bresp : s_axil_rresp;
          held_data = s_axil_rdata;
          fork
            if (is_write) axil_read(A_ID, other_data, other_response, other_answered);
            else axil_write(A_IRQ_EN, 32'h5, 4'hF, other_response, other_answered);
          join_none
          for (int k = 0; k < 6; k++) begin
            @(posedge lite_clk);
            if (is_write ? (!s_axil_bvalid || s_axil_bresp !== held_response)
                         : (!s_axil_rvalid || s_axil_rresp !== held_response || s_axil_rdata !== held_data))
              fail($sformatf("regs: response to 0x%03h changed while it was held", address));
            if ((s_axil_arvalid && s_axil_arready) || (s_axil_awvalid && s_axil_awready))
              fail($sformatf("regs: access accepted while the response to 0x%03h was held", address));
          end
          #(SKEW);
          s_axil_bready = 1;
          s_axil_rready = 1;
          wait fork;
          if (!other_answered || other_response !== OKAY)
            fail($sformatf("regs: access after the held response to 0x%03h not answered OKAY", address));
          else if (is_write) expect_value("regs: ID after a held write response", other_data, ID_VALUE);
        end
      join
      if (is_write ? (!answered || response !== OKAY) : (!read_answered || read_response !== OKAY))
        fail($sformatf("regs: held access to 0x%03h not answered OKAY", address));
    end
    check_reg(A_IRQ_EN, 32'h5);
    check_reg(A_UCODE_ADDR, 32'h3);
    write_reg(A_IRQ_EN, 0);

    // Offer address and data apart, each way, by one to three lite_clk cycles, to a core
    // register and to a port register. Until the late channel is offered, the address pins
    // carry another register's address, and that register must keep its value.
    write_reg(A_START_PC, 0);
    write_reg(A_UCODE_ADDR, 0);
    for (int i = 0; i < 12; i++) begin
      int lead = (i % 3 + 1) * (i % 6 < 3 ? 1 : -1);
      logic [11:0] address = i < 6 ? A_START_PC : A_UCODE_ADDR;
      logic [11:0] other_address = i < 6 ? A_IRQ_EN : A_START_PC;
      logic [31:0] value = 32'($urandom_range(511, 1)) | 32'h1;
      logic [31:0] other_value;
      string first_channel = lead > 0 ? "address" : "data";

      $display("regs: write of 0x%03h to 0x%03h with the %s %0d lite_clk cycles ahead", value, address,
               first_channel, lead > 0 ? lead : -lead);
      read_reg(other_address, other_value);
      axil_write_apart(address, value, lead, other_address, response, answered);
      if (!answered || response !== OKAY)
        fail($sformatf("regs: write to 0x%03h with lead %0d not answered OKAY", address, lead));
      check_reg(address, value);
      check_reg(other_address, other_value);
    end
  endtask

  // lane programs

  localparam int ROW_LANES = 24;
  localparam int HALF_ROWS = 256;
  localparam int LANE_RESULT_ROWS = HALF_ROWS - 2;

  // Lane, generator and memory state of the read and write half, advanced one issue cycle at a time
  logic [15:0] lane_reg [ROW_LANES][8];
  logic [15:0] lane_res [ROW_LANES];
  logic [31:0] lane_acc [ROW_LANES];
  logic [15:0] lane_mem [ROW_LANES][HALF_ROWS];

  logic [7:0] agu_base [4];
  logic [7:0] agu_x [4];
  logic [7:0] agu_stride_x [4];
  logic [7:0] agu_stride_y [4];
  int agu_count [4];
  int agu_used [4];

  // Work still in flight: the product of the last cycle, the write of the last cycle, the reads of the last two
  logic [1:0] pend_mop;
  logic [31:0] pend_product [ROW_LANES];
  bit pend_write;
  logic [7:0] pend_write_addr;
  logic [15:0] pend_write_data [ROW_LANES];
  bit pend_load [2];
  logic [2:0] pend_load_reg [2];
  logic [15:0] pend_load_data [2][ROW_LANES];

  int lane_words;
  int lane_saturations;
  int lane_writes;
  int lane_reads;

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic void agu_advance(input int index);
    agu_used[index]++;
    if (agu_used[index] == agu_count[index]) begin
      agu_base[index] += agu_stride_y[index];
      agu_x[index] = agu_base[index];
      agu_used[index] = 0;
    end
    else agu_x[index] += agu_stride_x[index];
  endfunction

  function automatic void agu_setup(input logic [63:0] word);
    int index = word[59:58];
    agu_base[index] = word[57:50];
    agu_x[index] = word[57:50];
    agu_stride_x[index] = word[49:42];
    agu_count[index] = word[41:34] == 0 ? 256 : int'(word[41:34]);
    agu_stride_y[index] = word[33:26];
    agu_used[index] = 0;
  endfunction

  function automatic logic [15:0] operand_a(input int lane, input logic [3:0] code, input logic [15:0] imm,
                                            input logic [15:0] res_before [ROW_LANES]);
    case (code)
      8: return res_before[lane];
      9: return res_before[(lane + ROW_LANES - 1) % ROW_LANES];
      10: return res_before[(lane + ROW_LANES - 2) % ROW_LANES];
      11: return res_before[(lane + 1) % ROW_LANES];
      12: return res_before[(lane + 2) % ROW_LANES];
      13: return imm;
      14, 15: return 16'h0;
      default: return lane_reg[lane][code[2:0]];
    endcase
  endfunction

  // Run one instruction on the model for one issue cycle. A set-up instruction issues a no-op.
  function automatic void lane_execute(input logic [63:0] word);
    logic [63:0] op = word[63] ? 64'h0 : word;
    logic [1:0] mop = op[58:57];
    logic [3:0] ma = op[56:53];
    logic [15:0] imm = op[48:33];
    logic [1:0] aop = op[32:31];
    logic [3:0] aa = op[30:27];
    bit rd_en = op[19];
    bit ld_en = op[16];
    bit wr_en = op[12];
    int rd_agu = op[18:17];
    int wr_agu = op[11:10];
    logic [7:0] rd_addr;
    logic [7:0] wr_addr;
    logic [15:0] res_before [ROW_LANES];
    logic [15:0] alu_value [ROW_LANES];
    logic [31:0] product [ROW_LANES];
    logic [15:0] write_value [ROW_LANES];
    logic [15:0] read_value [ROW_LANES];
    logic [15:0] a;
    logic [15:0] b;
    logic [31:0] shifted;

    // addresses, with one use for a read and write through one generator
    rd_addr = agu_x[rd_agu];
    wr_addr = agu_x[wr_agu];
    if (rd_en) agu_advance(rd_agu);
    if (wr_en && !(rd_en && rd_agu == wr_agu)) agu_advance(wr_agu);

    // values of the issue cycle
    res_before = lane_res;
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      a = operand_a(lane, aa, imm, res_before);
      b = lane_reg[lane][op[26:24]];
      case (aop)
        2: alu_value[lane] = saturate(longint'($signed(a)) + longint'($signed(b)));
        3: alu_value[lane] = saturate(longint'($signed(a)) - longint'($signed(b)));
        default: alu_value[lane] = a;
      endcase
      if (aop >= 2 && alu_value[lane] != 16'(longint'($signed(a)) + (aop == 2 ? 1 : -1) * longint'($signed(b))))
        lane_saturations++;
      a = ma == 8 ? res_before[lane] : ma < 8 ? lane_reg[lane][ma[2:0]] : 16'h0;
      b = op[52] ? lane_reg[lane][op[51:49]] : imm;
      product[lane] = 32'($signed(a) * $signed(b));
      shifted = $signed(lane_acc[lane]) >>> op[9:6];
      write_value[lane] = saturate(longint'($signed(shifted)));
      read_value[lane] = lane_mem[lane][rd_addr];
    end

    // end of the cycle: memory, accumulator, result, register file
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      if (pend_write) lane_mem[lane][pend_write_addr] = pend_write_data[lane];
      if (pend_mop == 1) lane_acc[lane] = pend_product[lane];
      else if (pend_mop == 2) lane_acc[lane] = lane_acc[lane] + pend_product[lane];
      if (aop != 0) lane_res[lane] = alu_value[lane];
      if (aop != 0 && op[23]) lane_reg[lane][op[22:20]] = alu_value[lane];
      if (pend_load[1]) lane_reg[lane][pend_load_reg[1]] = pend_load_data[1][lane];
    end

    // move the work in flight on by one cycle
    pend_mop = mop;
    pend_product = product;
    pend_write = wr_en;
    pend_write_addr = wr_addr;
    pend_write_data = write_value;
    pend_load[1] = pend_load[0];
    pend_load_reg[1] = pend_load_reg[0];
    pend_load_data[1] = pend_load_data[0];
    pend_load[0] = rd_en && ld_en;
    pend_load_reg[0] = op[15:13];
    pend_load_data[0] = read_value;
    lane_reads += int'(rd_en);
    lane_writes += int'(wr_en);

    if (word[63] && word[62:60] == 3'd1) agu_setup(word);
  endfunction

  function automatic logic [63:0] lane_generator_word(input int index);
    logic [63:0] word = '0;
    word[63] = 1;
    word[62:60] = 3'd1;
    word[59:58] = 2'(index);
    word[57:50] = 8'($urandom);
    word[49:42] = $urandom_range(3) == 0 ? 8'($urandom) : 8'($urandom_range(3));
    word[41:34] = $urandom_range(3) == 0 ? 8'd0 : 8'($urandom_range(12));
    word[33:26] = 8'($urandom);
    return word;
  endfunction

  // A random work instruction. A read may not follow a write of its word by one cycle, so the
  // caller allows a read only where the word issued before has no write.
  function automatic logic [63:0] lane_random_word(input bit read_allowed);
    logic [63:0] word = '0;
    int pick;

    word[58:57] = 2'($urandom);
    word[56:53] = $urandom_range(9) == 0 ? 4'($urandom_range(15, 9)) : 4'($urandom_range(8));
    word[52] = 1'($urandom);
    word[51:49] = 3'($urandom);
    pick = $urandom_range(3);
    word[48:33] = pick == 0 ? 16'($urandom_range(8)) : pick == 1 ? 16'h8000 | 16'($urandom_range(3)) : 16'($urandom);
    word[32:31] = 2'($urandom);
    word[30:27] = $urandom_range(15) == 0 ? 4'($urandom_range(15, 14)) : 4'($urandom_range(13));
    word[26:24] = 3'($urandom);
    word[23] = word[32:31] != 0 && $urandom_range(2) == 0;
    word[22:20] = 3'($urandom);
    if (read_allowed && $urandom_range(99) < 35) begin
      word[19] = 1;
      word[18:17] = 2'($urandom);
      word[16] = $urandom_range(4) != 0;
      word[15:13] = 3'($urandom);
    end
    else if ($urandom_range(9) == 0) begin
      // a load with no read loads nothing
      word[16] = 1;
      word[15:13] = 3'($urandom);
    end
    if ($urandom_range(99) < 30) begin
      word[12] = 1;
      word[11:10] = 2'($urandom);
      word[9:6] = $urandom_range(1) ? 4'($urandom_range(15, 12)) : 4'($urandom);
    end
    if ($urandom_range(19) == 0) word[61] = 1;
    pick = $urandom_range(39);
    if (pick == 0) word[60:59] = 2'd2;
    else if (pick == 1) word[60:59] = 2'd3;
    return word;
  endfunction

  // Build a one-frame case: a random lane program between the first and the final sync.
  task automatic make_lane_case(input int number);
    int address = 0;
    logic [63:0] word;
    logic [63:0] body [16];
    int body_length;
    int body_count;
    int outer_count;
    logic [63:0] around [16];
    int loop_start;
    bit last_write = 0;
    int trace [1024];
    int trace_length = 0;
    int around_base;
    logic [63:0] beat;
    int changed;

    case_name = $sformatf("lanes %0d", number);
    lane_saturations = 0;
    lane_reads = 0;
    lane_writes = 0;

    // input frame of one full window, which is also the model's memory
    for (int row = 0; row < HALF_ROWS; row++) begin
      for (int lane = 0; lane < ROW_LANES; lane++) lane_mem[lane][row] = 16'($urandom);
      for (int b = 0; b < ROW_BEATS; b++) begin
        for (int q = 0; q < 4; q++) beat[16 * q +: 16] = lane_mem[4 * b + q][row];
        list[L_IN][row * ROW_BEATS + b] = {row == HALF_ROWS - 1 && b == ROW_BEATS - 1, beat};
      end
    end
    list_count[L_IN] = HALF_ROWS * ROW_BEATS;

    // arm every generator, then take the window
    for (int i = 0; i < 4; i++) begin
      word = lane_generator_word(i);
      list[L_UCODE][address++] = {1'b0, word};
      trace[trace_length++] = address - 1;
    end
    word = '0;
    word[62] = 1;
    word[61] = 1;
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;

    // set every register, res and the accumulator
    for (int i = 0; i < 8; i++) begin
      word = '0;
      word[48:33] = 16'($urandom);
      word[32:31] = 2'd1;
      word[30:27] = 4'd13;
      word[23] = 1;
      word[22:20] = 3'(i);
      list[L_UCODE][address++] = {1'b0, word};
      trace[trace_length++] = address - 1;
    end
    word = '0;
    word[58:57] = 2'd1;
    word[56:53] = 4'd8;
    word[48:33] = 16'($urandom);
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    list[L_UCODE][address++] = {1'b0, 64'h0};
    trace[trace_length++] = address - 1;

    // straight code with set-up instructions among it
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(15) == 0) begin
        word = $urandom_range(2) == 0 ? {1'b1, 3'($urandom_range(7, 3)), 60'($urandom)} : lane_generator_word($urandom_range(3));
        last_write = 0;
      end
      else begin
        word = lane_random_word(!last_write);
        last_write = word[12];
      end
      list[L_UCODE][address++] = {1'b0, word};
      trace[trace_length++] = address - 1;
    end

    // An inner loop inside an outer one, armed from two set-ups. The inner counter must reload
    // on each outer pass. Loop words read only where the word before did not write, because the
    // addresses move on each pass, and the words around the inner body neither read nor write.
    body_length = $urandom_range(10, 4);
    body_count = $urandom_range(4, 2);
    outer_count = $urandom_range(3, 2);
    for (int i = 0; i < body_length; i++) begin
      body[i] = lane_random_word(i == 0 ? 0 : !body[i - 1][12]);
    end
    if (body[body_length - 1][12]) begin
      body[0][19] = 0;
      body[0][16] = 0;
    end
    loop_start = address + 4;
    word = '0;
    word[63] = 1;
    word[59:58] = 2'(number % 3);
    word[57:49] = 9'(loop_start);
    word[48:40] = 9'(loop_start + body_length - 1);
    word[39:28] = 12'(body_count);
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    word[59:58] = 2'((number + 1) % 3);
    word[57:49] = 9'(loop_start - 1);
    word[48:40] = 9'(loop_start + body_length);
    word[39:28] = 12'(outer_count);
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    around_base = address;
    for (int i = 0; i < 4 + body_length; i++) begin
      word = lane_random_word(0);
      word[12] = 0;
      if (i >= 2 && i < 2 + body_length) word = body[i - 2];
      around[i] = word;
      list[L_UCODE][address++] = {1'b0, word};
    end
    trace[trace_length++] = around_base + 0;
    for (int pass = 0; pass < outer_count; pass++) begin
      trace[trace_length++] = around_base + 1;
      for (int count = 0; count < body_count; count++)
        for (int i = 0; i < body_length; i++) trace[trace_length++] = around_base + 2 + i;
      trace[trace_length++] = around_base + body_length + 2;
    end
    trace[trace_length++] = around_base + body_length + 3;

    // a jump over two words, with its two delay slots
    word = '0;
    word[63] = 1;
    word[62:60] = 3'd2;
    word[57:49] = 9'(address + 5);
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    for (int i = 0; i < 2; i++) begin
      word = lane_random_word(0);
      word[12] = 0;
      list[L_UCODE][address++] = {1'b0, word};
      trace[trace_length++] = address - 1;
    end
    for (int i = 0; i < 2; i++) begin
      word = '0;
      word[58:57] = 2'd1;
      word[56:53] = 4'd13;
      word[32:31] = 2'd1;
      word[30:27] = 4'd13;
      word[48:33] = 16'h5A5A;
      word[12] = 1;
      word[60:59] = 2'd1;
      list[L_UCODE][address++] = {1'b0, word};
    end

    // let the writes land, then the final sync, one with no effect, a last write and the wsw
    for (int i = 0; i < 4; i++) begin
      list[L_UCODE][address++] = {1'b0, 64'h0};
      trace[trace_length++] = address - 1;
    end
    word = '0;
    word[62] = 1;
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    word = lane_random_word(0);
    word[60:59] = 0;
    word[61] = 0;
    word[12] = 1;
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    for (int i = 0; i < 3; i++) begin
      list[L_UCODE][address++] = {1'b0, 64'h0};
      trace[trace_length++] = address - 1;
    end
    word = '0;
    word[61] = 1;
    word[60:59] = 2'($urandom_range(2, 1));
    list[L_UCODE][address++] = {1'b0, word};
    trace[trace_length++] = address - 1;
    for (int i = 0; i < 2; i++) list[L_UCODE][address++] = {1'b0, 64'h0};
    list_count[L_UCODE] = address;
    if (address > 512) fail($sformatf("lanes: program of %0d words", address));

    // run the words in the order of issue
    for (int i = 0; i < trace_length; i++) lane_execute(list[L_UCODE][trace[i]][63:0]);

    // the drain returns result rows 0 to 253 of the half as the model left them
    changed = 0;
    for (int row = 0; row < LANE_RESULT_ROWS; row++) begin
      for (int b = 0; b < ROW_BEATS; b++) begin
        for (int q = 0; q < 4; q++) beat[16 * q +: 16] = lane_mem[4 * b + q][row];
        changed += int'(beat != list[L_IN][row * ROW_BEATS + b][63:0]);
        list[L_OUT][row * ROW_BEATS + b] = {row == LANE_RESULT_ROWS - 1 && b == ROW_BEATS - 1, beat};
      end
    end
    list_count[L_OUT] = LANE_RESULT_ROWS * ROW_BEATS;
    case_frames = 1;
    case_result_frames = 1;
    $display("case %s: %0d microcode words, %0d reads, %0d writes, %0d saturating ALU results, %0d result beats written",
             case_name, address, lane_reads, lane_writes, lane_saturations, changed);
  endtask

  task automatic test_lanes();
    check_lane_clear("lanes");
    for (int number = 0; number < 4; number++) begin
      if (source_on) begin
        source_on = 0;
        @(posedge clk);
        #(SKEW);
      end
      make_lane_case(number);
      sink_percent = 60;
      run_case(FULL_RATE, number % 2 ? RANDOM_RATE : FULL_RATE, 32, 40000);
    end
  endtask

  // lane state after a core reset

  localparam int CLEAR_ROWS = 12;
  localparam int CLEAR_RESULT_ROWS = CLEAR_ROWS - 2;

  // Build a one-window case that reads the accumulator, r0 to r7 and res of every lane before
  // anything writes them, and writes each through the multiplier into rows 0 to 9 of the half.
  // It ends by setting them all to values that are never 0, so a lost reset shows on the next run.
  task automatic make_clear_case();
    int address = 0;
    logic [63:0] word;
    logic [63:0] beat;
    int nonzero = 0;

    if (source_on) begin
      source_on = 0;
      @(posedge clk);
      #(SKEW);
    end
    case_name = "clear";

    // input window of 12 rows
    for (int row = 0; row < CLEAR_ROWS; row++) begin
      for (int lane = 0; lane < ROW_LANES; lane++) lane_mem[lane][row] = 16'($urandom) | 16'h0100;
      for (int b = 0; b < ROW_BEATS; b++) begin
        for (int q = 0; q < 4; q++) beat[16 * q +: 16] = lane_mem[4 * b + q][row];
        list[L_IN][row * ROW_BEATS + b] = {row == CLEAR_ROWS - 1 && b == ROW_BEATS - 1, beat};
      end
    end
    list_count[L_IN] = CLEAR_ROWS * ROW_BEATS;

    // generator 0 walks rows 0 up, then take the window
    word = '0;
    word[63] = 1;
    word[62:60] = 3'd1;
    word[49:42] = 8'd1;
    list[L_UCODE][address++] = {1'b0, word};
    word = '0;
    word[62] = 1;
    word[61] = 1;
    list[L_UCODE][address++] = {1'b0, word};

    // Multiply r0 to r7 and res by 1, and write each product back two words later. The first
    // word writes the accumulator as the reset left it.
    for (int i = 0; i < 11; i++) begin
      word = '0;
      if (i < 9) begin
        word[58:57] = 2'd1;
        word[56:53] = 4'(i);
        word[48:33] = 16'd1;
      end
      if (i != 1) begin
        word[12] = 1;
        word[11:10] = 2'd0;
      end
      list[L_UCODE][address++] = {1'b0, word};
    end

    // leave every register, res and the accumulator set
    for (int i = 0; i < 9; i++) begin
      word = '0;
      word[48:33] = 16'($urandom) | 16'h0001;
      word[32:31] = 2'd1;
      word[30:27] = 4'd13;
      word[23] = i < 8;
      word[22:20] = 3'(i);
      list[L_UCODE][address++] = {1'b0, word};
    end
    word = '0;
    word[58:57] = 2'd1;
    word[56:53] = 4'd0;
    word[48:33] = 16'($urandom) | 16'h0001;
    list[L_UCODE][address++] = {1'b0, word};

    // let the writes land, then the final sync and the wsw that halts
    for (int i = 0; i < 4; i++) list[L_UCODE][address++] = {1'b0, 64'h0};
    word = '0;
    word[62] = 1;
    list[L_UCODE][address++] = {1'b0, word};
    for (int i = 0; i < 3; i++) list[L_UCODE][address++] = {1'b0, 64'h0};
    word = '0;
    word[61] = 1;
    word[60:59] = 2'd2;
    list[L_UCODE][address++] = {1'b0, word};
    list_count[L_UCODE] = address;
    for (int i = 0; i < 2; i++) list[L_UCODE][address++] = {1'b0, 64'h0};

    // run the model from the reset state
    for (int lane = 0; lane < ROW_LANES; lane++) begin
      for (int i = 0; i < 8; i++) lane_reg[lane][i] = '0;
      lane_res[lane] = '0;
      lane_acc[lane] = '0;
      pend_product[lane] = '0;
    end
    pend_mop = 0;
    pend_write = 0;
    pend_load = '{0, 0};
    for (int i = 0; i < list_count[L_UCODE]; i++) lane_execute(list[L_UCODE][i][63:0]);
    list_count[L_UCODE] = address;

    // expect rows 0 to 9 all zero
    for (int row = 0; row < CLEAR_RESULT_ROWS; row++) begin
      for (int b = 0; b < ROW_BEATS; b++) begin
        for (int q = 0; q < 4; q++) beat[16 * q +: 16] = lane_mem[4 * b + q][row];
        nonzero += int'(beat != 0);
        list[L_OUT][row * ROW_BEATS + b] = {row == CLEAR_RESULT_ROWS - 1 && b == ROW_BEATS - 1, beat};
      end
    end
    list_count[L_OUT] = CLEAR_RESULT_ROWS * ROW_BEATS;
    if (nonzero != 0) fail($sformatf("clear case: the model expects %0d result beats that are not 0", nonzero));
    case_frames = 1;
    case_result_frames = 1;
  endtask

  // Read back every lane's registers, res and accumulator, which a core reset must have cleared.
  task automatic check_lane_clear(input string where);
    $display("%s: reading the lane state left by the reset at cycle %0d", where, cycle);
    make_clear_case();
    run_case(FULL_RATE, FULL_RATE, 16, 8000);
  endtask

  // main

  initial begin
    rst_n = 1;
    lite_rst_n = 1;
    s_axis_pix_tvalid = 0;
    s_axis_pix_tdata = '0;
    s_axis_pix_tlast = 0;
    m_axis_res_tready = 0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    list_count = '{0, 0, 0};
    $display("run %s, seed %0d, clk period %.4g ns", test_name, seed, period_ns);

    // Assert both resets only after the synchronizers have passed a high
    // level (two lite_clk edges). A reset port that starts low gives a
    // synchronizer that starts at 0 no falling edge, and the simulator then
    // never resets the registers behind a clock gate that is off.
    wait_clk(6);
    #(SKEW);
    rst_n = 0;
    lite_rst_n = 0;

    // start the monitors once both domains are in reset
    wait_clk(CORE_RESET_EDGES + 1);
    monitor_on = 1;
    wait_clk(10);
    #(SKEW);
    rst_n = 1;
    lite_rst_n = 1;
    wait_clk(12);

    // split a list such as frames+slow, whose tests run one after the other
    begin
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == "+") begin
          run_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    foreach (run_names[i]) begin
      if (!(run_names[i] inside {"workload", "idle", "backpressure", "frames", "slow", "reset_core", "reset_lite", "reset_both", "reset_window", "events", "bist", "regs", "lanes"})) begin
        fail($sformatf("unknown test '%s'", run_names[i]));
        names_known = 0;
      end
    end

    // start each selected test, which has a process of its own
    if (names_known) begin
      foreach (run_names[i]) begin
        if (run_names.size() > 1) $display("test %s at cycle %0d", run_names[i], cycle);
        run_name = run_names[i];
        run_done = 0;
        run_go = 1;
        wait (run_done);
        run_go = 0;
        wait_clk(8);
      end
    end

    wait_clk(20);
    $display("run %s ended at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // One process per test. Verilator inlines a test's tasks into the process
  // that calls them, and a single process holding every test took over
  // twenty minutes to compile.
  initial forever begin
    @(posedge run_go);
    if (run_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "idle") begin
      test_idle();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "backpressure") begin
      test_backpressure();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "frames") begin
      test_frames();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "slow") begin
      test_slow();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "reset_core") begin
      test_reset_core();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "reset_lite") begin
      test_reset_lite();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "reset_both") begin
      test_reset_both();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "reset_window") begin
      test_reset_window();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "events") begin
      test_events();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "bist") begin
      test_bist();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "regs") begin
      test_regs();
      run_done = 1;
    end
  end

  initial forever begin
    @(posedge run_go);
    if (run_name == "lanes") begin
      test_lanes();
      run_done = 1;
    end
  end

endmodule
