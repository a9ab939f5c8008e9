// Luoyang-PEA control port

module pea_ctrl
  import pea_pkg::*;
(
  input  logic                lite_clk,
  input  logic                lite_rst_n,
  input  logic                clk,
  input  logic                rst_early_n,
  input  logic                rst_n,

  // AXI4-Lite slave
  input  logic [11:0]         s_axil_awaddr,
  input  logic [2:0]          s_axil_awprot,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic [2:0]          s_axil_arprot,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,

  output logic                irq,

  // sequencer commands
  output logic                cmd_start,
  output logic                cmd_halt,
  output logic [UCODE_AW-1:0] start_pc,

  // microcode access
  output logic                uc_req,
  output logic                uc_we,
  output logic [UCODE_AW-1:0] uc_addr,
  output logic [63:0]         uc_wdata,
  input  logic                uc_ack,
  input  logic [63:0]         uc_rdata,

  // core status
  input  logic                running,
  input  logic                sync_wait,
  input  logic                frame_done,
  input  logic                halted_pulse,
  input  logic                mover_busy,
  input  logic                frame_out_pulse,
  input  logic                input_pending,
  output logic                cg_en,
  output logic                cg_en_next,

  // memory BIST
  output logic                bist_run,
  output logic                bist_busy_next,
  output logic                bist_inject,
  input  logic                bist_done_all,
  input  logic                bist_fail_any,
  output logic                bist_clear
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // command kinds
  localparam logic [2:0] KIND_CTRL = 3'd0;
  localparam logic [2:0] KIND_EVENTS = 3'd1;
  localparam logic [2:0] KIND_IRQ_EN = 3'd2;
  localparam logic [2:0] KIND_START_PC = 3'd3;
  localparam logic [2:0] KIND_UCODE_WRITE = 3'd4;
  localparam logic [2:0] KIND_UCODE_READ = 3'd5;

  // clock enable hold after the last activity
  localparam int CG_HOLD = 16;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WRITE,
    PORT_WRITE_WAIT,
    PORT_WRITE_RESPONSE,
    PORT_READ,
    PORT_READ_WAIT,
    PORT_READ_RESPONSE
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_WAKE,
    CORE_UCODE,
    CORE_START,
    CORE_STOP
  } core_state_t;

  port_state_t port_state;
  core_state_t core_state;

  // lite_clk registers, lite reset
  logic [11:2]         write_addr;
  logic [31:0]         write_data;
  logic [3:0]          write_strobe;
  logic [11:2]         read_addr;
  logic [UCODE_AW-1:0] ucode_addr;
  logic [31:0]         ucode_low;
  logic [31:0]         ucode_high;

  // lite_clk command registers, core reset
  logic                cmd_toggle;
  logic [2:0]          cmd_kind;
  logic [31:0]         cmd_data;
  logic [1:0]          cmd_strobe;
  logic [31:0]         cmd_ucode_low;
  logic [UCODE_AW-1:0] cmd_ucode_addr;

  // clk copies of the command
  logic                core_toggle;
  logic [2:0]          core_kind;
  logic [31:0]         core_data;
  logic [1:0]          core_strobe;
  logic [31:0]         core_ucode_low;
  logic [UCODE_AW-1:0] core_ucode_addr;

  // clk answer
  logic                ack_toggle;
  logic                ack_error;
  logic [63:0]         ack_rdata;

  // clk control and status registers
  logic [3:0]          irq_en;
  logic [3:0]          events;
  logic                ucode_valid;
  logic                bist_armed;
  logic                bist_fail;
  logic                status_running;
  logic                status_sync_wait;
  logic                status_mover_busy;
  logic                status_frame_done;
  logic [4:0]          cg_count;
  logic                cg_en_last;

  // decode the lite addresses
  logic [11:0] aw_offset;
  logic [11:0] ar_offset;
  logic [11:0] write_offset;
  logic [11:0] read_offset;
  logic        aw_core;
  logic        ar_core;
  logic        write_core;
  logic        read_core;
  logic        cmd_pending;
  logic        core_ready;
  logic        cmd_send;
  logic        status_idle;
  logic [31:0] status_word;
  logic [31:0] ucode_high_merged;
  logic [31:0] ucode_low_merged;
  logic [UCODE_AW-1:0] ucode_addr_merged;

  assign aw_offset = {s_axil_awaddr[11:2], 2'b00};
  assign ar_offset = {s_axil_araddr[11:2], 2'b00};
  assign write_offset = {write_addr, 2'b00};
  assign read_offset = {read_addr, 2'b00};

  assign aw_core = aw_offset == REG_CTRL || aw_offset == REG_EVENTS || aw_offset == REG_IRQ_EN || aw_offset == REG_START_PC || aw_offset == REG_UCODE_HI;
  assign ar_core = ar_offset == REG_UCODE_LO;
  assign write_core = write_offset == REG_CTRL || write_offset == REG_EVENTS || write_offset == REG_IRQ_EN || write_offset == REG_START_PC || write_offset == REG_UCODE_HI;
  assign read_core = read_offset == REG_UCODE_LO;

  // A core access is accepted only while the core is out of reset and the
  // previous command has been answered, which also holds after a lite reset
  // cut off an access that the core is still serving. The early reset closes
  // the port CORE_RESET_HOLD clk cycles before the core logic is reset, so an
  // access whose ready has risen handshakes before that.
  assign cmd_pending = cmd_toggle != ack_toggle;
  assign core_ready = rst_early_n && rst_n && !cmd_pending;

  assign cmd_send = rst_n && ((port_state == PORT_WRITE && write_core) || (port_state == PORT_READ && read_core));

  // merge the strobed bytes
  for (genvar index = 0; index < 4; index++) begin : g_byte
    assign ucode_high_merged[8*index+7:8*index] = write_strobe[index] ? write_data[8*index+7:8*index] : ucode_high[8*index+7:8*index];
    assign ucode_low_merged[8*index+7:8*index] = write_strobe[index] ? write_data[8*index+7:8*index] : ucode_low[8*index+7:8*index];
  end
  assign ucode_addr_merged[7:0] = write_strobe[0] ? write_data[7:0] : ucode_addr[7:0];
  assign ucode_addr_merged[8] = write_strobe[1] ? write_data[8] : ucode_addr[8];

  // Form STATUS from clk registers. IDLE is taken from the registers that
  // drive RUNNING, MOVER_BUSY and BIST_BUSY, so each word agrees with itself.
  assign status_idle = !(status_running || status_mover_busy || bist_run);
  assign status_word = {23'd0, !rst_n, status_frame_done, bist_fail, bist_run, ucode_valid, status_idle, status_mover_busy, status_sync_wait, status_running};

  // AXI4-Lite slave
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      port_state <= PORT_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
      write_addr <= '0;
      write_data <= '0;
      write_strobe <= '0;
      read_addr <= '0;
      ucode_addr <= '0;
      ucode_low <= '0;
      ucode_high <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            if (!aw_core || core_ready) begin
              write_addr <= s_axil_awaddr[11:2];
              write_data <= s_axil_wdata;
              write_strobe <= s_axil_wstrb;
              s_axil_awready <= 1'b1;
              s_axil_wready <= 1'b1;
              port_state <= PORT_WRITE;
            end
          end else if (s_axil_arvalid && !s_axil_awvalid && !s_axil_wvalid) begin
            if (!ar_core || core_ready) begin
              read_addr <= s_axil_araddr[11:2];
              s_axil_arready <= 1'b1;
              port_state <= PORT_READ;
            end
          end
        end

        PORT_WRITE: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          s_axil_bresp <= RESP_OKAY;
          port_state <= PORT_WRITE_RESPONSE;
          s_axil_bvalid <= 1'b1;
          case (write_offset)
            REG_ID, REG_STATUS: begin
            end
            REG_UCODE_ADDR: begin
              ucode_addr <= ucode_addr_merged;
            end
            REG_UCODE_LO: begin
              ucode_low <= ucode_low_merged;
            end
            REG_CTRL, REG_EVENTS, REG_IRQ_EN, REG_START_PC, REG_UCODE_HI: begin
              if (rst_n) begin
                port_state <= PORT_WRITE_WAIT;
                s_axil_bvalid <= 1'b0;
              end else begin
                s_axil_bresp <= RESP_SLVERR;
              end
            end
            default: begin
              s_axil_bresp <= RESP_SLVERR;
            end
          endcase
        end

        PORT_WRITE_WAIT: begin
          if (!rst_n) begin
            s_axil_bresp <= RESP_SLVERR;
            s_axil_bvalid <= 1'b1;
            port_state <= PORT_WRITE_RESPONSE;
          end else if (!cmd_pending) begin
            s_axil_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_bvalid <= 1'b1;
            port_state <= PORT_WRITE_RESPONSE;
            if (write_offset == REG_UCODE_HI && !ack_error) begin
              ucode_addr <= ucode_addr + 1'b1;
            end
          end
        end

        PORT_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        PORT_READ: begin
          s_axil_arready <= 1'b0;
          s_axil_rresp <= RESP_OKAY;
          s_axil_rdata <= '0;
          port_state <= PORT_READ_RESPONSE;
          s_axil_rvalid <= 1'b1;
          case (read_offset)
            REG_ID: begin
              s_axil_rdata <= ID_VALUE;
            end
            REG_CTRL: begin
            end
            REG_STATUS: begin
              s_axil_rdata <= status_word;
            end
            REG_EVENTS: begin
              s_axil_rdata <= {28'd0, events};
            end
            REG_IRQ_EN: begin
              s_axil_rdata <= {28'd0, irq_en};
            end
            REG_START_PC: begin
              s_axil_rdata <= {23'd0, start_pc};
            end
            REG_UCODE_ADDR: begin
              s_axil_rdata <= {23'd0, ucode_addr};
            end
            REG_UCODE_HI: begin
              s_axil_rdata <= ucode_high;
              ucode_addr <= ucode_addr + 1'b1;
            end
            REG_UCODE_LO: begin
              if (rst_n) begin
                port_state <= PORT_READ_WAIT;
                s_axil_rvalid <= 1'b0;
              end else begin
                s_axil_rresp <= RESP_SLVERR;
              end
            end
            default: begin
              s_axil_rresp <= RESP_SLVERR;
            end
          endcase
        end

        PORT_READ_WAIT: begin
          if (!rst_n) begin
            s_axil_rresp <= RESP_SLVERR;
            s_axil_rvalid <= 1'b1;
            port_state <= PORT_READ_RESPONSE;
          end else if (!cmd_pending) begin
            s_axil_rvalid <= 1'b1;
            port_state <= PORT_READ_RESPONSE;
            if (ack_error) begin
              s_axil_rresp <= RESP_SLVERR;
            end else begin
              s_axil_rdata <= ack_rdata[31:0];
              ucode_high <= ack_rdata[63:32];
            end
          end
        end

        PORT_READ_RESPONSE: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  // Send the command toggle and its payload. These lite_clk registers are
  // cleared by the core reset alone, so a lite reset can neither create nor
  // lose a command.
  always_ff @(posedge lite_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_toggle <= 1'b0;
      cmd_kind <= KIND_CTRL;
      cmd_data <= '0;
      cmd_strobe <= '0;
      cmd_ucode_low <= '0;
      cmd_ucode_addr <= '0;
    end else if (cmd_send) begin
      cmd_toggle <= !cmd_toggle;
      cmd_strobe <= write_strobe[1:0];
      cmd_ucode_low <= ucode_low;
      cmd_ucode_addr <= ucode_addr;
      cmd_data <= write_data;
      if (port_state == PORT_READ) begin
        cmd_kind <= KIND_UCODE_READ;
      end else begin
        case (write_offset)
          REG_CTRL: begin
            cmd_kind <= KIND_CTRL;
            cmd_data <= {28'd0, write_data[3:0] & {4{write_strobe[0]}}};
          end
          REG_EVENTS: begin
            cmd_kind <= KIND_EVENTS;
            cmd_data <= {28'd0, write_data[3:0] & {4{write_strobe[0]}}};
          end
          REG_IRQ_EN: begin
            cmd_kind <= KIND_IRQ_EN;
          end
          REG_START_PC: begin
            cmd_kind <= KIND_START_PC;
          end
          default: begin
            cmd_kind <= KIND_UCODE_WRITE;
            cmd_data <= ucode_high_merged;
          end
        endcase
      end
    end
  end

  // Sample the command in clk. The clocks are related, so these registers
  // take the lite_clk registers directly, with no logic in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_toggle <= 1'b0;
      core_kind <= KIND_CTRL;
      core_data <= '0;
      core_strobe <= '0;
      core_ucode_low <= '0;
      core_ucode_addr <= '0;
    end else begin
      core_toggle <= cmd_toggle;
      core_kind <= cmd_kind;
      core_data <= cmd_data;
      core_strobe <= cmd_strobe;
      core_ucode_low <= cmd_ucode_low;
      core_ucode_addr <= cmd_ucode_addr;
    end
  end

  // core command decode
  logic cg_warm;
  logic take;
  logic take_register;
  logic take_ucode;
  logic ucode_blocked;
  logic execute;
  logic execute_ctrl;
  logic start_bit;
  logic halt_bit;
  logic bist_bit;
  logic inject_bit;
  logic halt_accept;
  logic bist_accept;
  logic start_accept;
  logic refuse;
  logic bist_end;
  logic ucode_done;
  logic acknowledge;
  logic activity;
  logic [3:0] events_set;
  logic [3:0] events_clear;

  assign cg_warm = cg_en && cg_en_last;

  assign take = core_state == CORE_IDLE && core_toggle != ack_toggle;
  assign take_register = take && (core_kind == KIND_EVENTS || core_kind == KIND_IRQ_EN || core_kind == KIND_START_PC);
  assign take_ucode = take && (core_kind == KIND_UCODE_WRITE || core_kind == KIND_UCODE_READ);
  assign ucode_blocked = running || bist_run;

  assign execute = core_state == CORE_WAKE && cg_warm;
  assign execute_ctrl = execute && core_kind == KIND_CTRL;

  assign start_bit = core_data[0];
  assign halt_bit = core_data[1];
  assign bist_bit = core_data[2];
  assign inject_bit = core_data[3];

  // HALT takes priority over BIST, and BIST over START
  assign halt_accept = execute_ctrl && halt_bit && running;
  assign bist_accept = execute_ctrl && bist_bit && !halt_bit && !running && !mover_busy && !input_pending && !bist_run;
  assign start_accept = execute_ctrl && start_bit && !halt_bit && !bist_bit && !running && ucode_valid && !bist_run;
  assign refuse = execute_ctrl && ((start_bit && !start_accept) || (bist_bit && !bist_accept));

  assign bist_end = bist_run && bist_armed && bist_done_all;

  // BIST holds the memories from the cycle after its start to the cycle of
  // its clear, so the stream input closes one cycle ahead.
  assign bist_busy_next = bist_accept || bist_run;
  assign ucode_done = core_state == CORE_UCODE && uc_ack;

  assign acknowledge = take_register || (take_ucode && ucode_blocked) || (execute_ctrl && !start_accept && !halt_accept) || ucode_done || (core_state == CORE_START && (running || halted_pulse)) || (core_state == CORE_STOP && !running);

  // core command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack_toggle <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
      cmd_start <= 1'b0;
      cmd_halt <= 1'b0;
      uc_req <= 1'b0;
      uc_we <= 1'b0;
    end else begin
      cmd_start <= start_accept;
      cmd_halt <= halt_accept;
      uc_req <= execute && (core_kind == KIND_UCODE_WRITE || core_kind == KIND_UCODE_READ);

      if (acknowledge) begin
        ack_toggle <= !ack_toggle;
        ack_error <= take_ucode;
      end

      if (ucode_done) begin
        ack_rdata <= uc_rdata;
      end

      case (core_state)
        CORE_IDLE: begin
          if ((take && core_kind == KIND_CTRL) || (take_ucode && !ucode_blocked)) begin
            core_state <= CORE_WAKE;
          end
        end
        CORE_WAKE: begin
          if (execute) begin
            core_state <= CORE_IDLE;
            if (start_accept) begin
              core_state <= CORE_START;
            end
            if (halt_accept) begin
              core_state <= CORE_STOP;
            end
            if (core_kind == KIND_UCODE_WRITE || core_kind == KIND_UCODE_READ) begin
              core_state <= CORE_UCODE;
              uc_we <= core_kind == KIND_UCODE_WRITE;
            end
          end
        end
        CORE_UCODE: begin
          if (uc_ack) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_START: begin
          if (running || halted_pulse) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_STOP: begin
          if (!running) begin
            core_state <= CORE_IDLE;
          end
        end
        default: core_state <= CORE_IDLE;
      endcase
    end
  end

  assign uc_addr = core_ucode_addr;
  assign uc_wdata = {core_data, core_ucode_low};

  // core control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_en <= '0;
      start_pc <= '0;
    end else begin
      if (take && core_kind == KIND_IRQ_EN && core_strobe[0]) begin
        irq_en <= core_data[3:0];
      end
      if (take && core_kind == KIND_START_PC && core_strobe[0]) begin
        start_pc[7:0] <= core_data[7:0];
      end
      if (take && core_kind == KIND_START_PC && core_strobe[1]) begin
        start_pc[8] <= core_data[8];
      end
    end
  end

  // sticky events, a raise wins over its clear
  assign events_set = {frame_out_pulse, refuse, bist_end, halted_pulse};
  assign events_clear = (take && core_kind == KIND_EVENTS) ? core_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      irq <= 1'b0;
    end else begin
      events <= (events & ~events_clear) | events_set;
      irq <= |(events & irq_en);
    end
  end

  // microcode valid flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ucode_valid <= 1'b0;
    end else if (bist_accept || bist_end) begin
      ucode_valid <= 1'b0;
    end else if (ucode_done && uc_we) begin
      ucode_valid <= 1'b1;
    end
  end

  // BIST control. The run ends only after every done has been seen low
  // once, so a done still held from the previous run is never taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      bist_inject <= 1'b0;
      bist_armed <= 1'b0;
      bist_fail <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= bist_end;
      if (bist_accept) begin
        bist_run <= 1'b1;
        bist_inject <= inject_bit;
        bist_armed <= 1'b0;
        bist_fail <= 1'b0;
      end else if (bist_end) begin
        bist_run <= 1'b0;
        bist_inject <= 1'b0;
        bist_armed <= 1'b0;
        bist_fail <= bist_fail_any;
      end else if (bist_run && !bist_done_all) begin
        bist_armed <= 1'b1;
      end
    end
  end

  // status registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_running <= 1'b0;
      status_sync_wait <= 1'b0;
      status_mover_busy <= 1'b0;
      status_frame_done <= 1'b0;
    end else begin
      status_running <= running;
      status_sync_wait <= sync_wait;
      status_mover_busy <= mover_busy;
      status_frame_done <= frame_done;
    end
  end

  // Keep the core clock on while anything is active and for CG_HOLD cycles
  // after. A command waits in CORE_WAKE until cg_en has been high for two
  // cycles, so the gated logic sees its first edge before the command.
  assign activity = running || mover_busy || input_pending || bist_run || bist_clear || core_state != CORE_IDLE;

  assign cg_en_next = activity || cg_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_en <= 1'b0;
      cg_en_last <= 1'b0;
      cg_count <= '0;
    end else begin
      cg_en <= cg_en_next;
      cg_en_last <= cg_en;
      if (activity) begin
        cg_count <= 5'(CG_HOLD);
      end else if (cg_count != 5'd0) begin
        cg_count <= cg_count - 1'b1;
      end
    end
  end

endmodule
