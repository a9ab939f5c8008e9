// Luoyang-PEA sequencer

module pea_seq
  import pea_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // commands
  input  logic                cmd_start,
  input  logic                cmd_halt,
  input  logic [UCODE_AW-1:0] start_pc,

  // microcode access
  input  logic                uc_req,
  input  logic                uc_we,
  input  logic [UCODE_AW-1:0] uc_addr,
  input  logic [63:0]         uc_wdata,
  output logic                uc_ack,
  output logic [63:0]         uc_rdata,

  // microcode memory BIST
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_we,
  input  logic [UCODE_AW-1:0] bist_addr,
  input  logic [63:0]         bist_wdata,
  output logic [63:0]         ucode_rdata,
  input  logic                bist_clear,

  // status
  output logic                running,
  output logic                sync_wait,
  output logic                frame_done,
  output logic                halted_pulse,

  // half control
  output logic                rd_half,
  output logic                wr_half,
  output logic                sync_do,
  output logic                sync_final,
  output logic                wsw_do,
  input  logic [1:0]          half_filled,
  input  logic [1:0]          half_last,
  input  logic [1:0]          half_undrained,

  // port use in this cycle
  output logic                lane_rd,
  output logic                lane_wr,

  // issue register
  output logic [LANE_W-1:0]   iss_lane,
  output logic                iss_rd_en,
  output logic [PAIR_AW-1:0]  iss_rd_addr,
  output logic                iss_ld_en,
  output logic [2:0]          iss_ld_reg,
  output logic                iss_wr_en,
  output logic [PAIR_AW-1:0]  iss_wr_addr,
  output logic [3:0]          iss_sh
);

  // fetch pipeline
  logic [UCODE_AW-1:0] pc;
  logic [UCODE_AW-1:0] pc_next;
  logic                fetch_valid;
  logic                word_valid;
  logic [63:0]         instr;
  logic                instr_valid;
  logic                instr_load;
  logic                start_now;
  logic                halt_now;

  // microcode access
  logic                access_go;
  logic                access_we;
  logic [UCODE_AW-1:0] access_addr;
  logic [63:0]         access_wdata;
  logic                access_return;
  logic                access_done;

  // memory port
  logic                ucode_en;
  logic                ucode_we;
  logic [UCODE_AW-1:0] ucode_addr;

  // decode
  logic                is_setup;
  logic [2:0]          setup_kind;
  logic [1:0]          setup_index;
  logic [1:0]          control;
  logic [1:0]          rd_agu;
  logic [1:0]          wr_agu;
  logic                halves_equal;
  logic                sync_active;
  logic                sync_ready;
  logic                final_case;
  logic [1:0]          ready_by_half;
  logic                stall;
  logic                issue_work;
  logic                rd_use;
  logic                wr_use;
  logic                rd_effective;
  logic                wr_effective;
  logic                program_halt;
  logic                halt_by_program;
  logic                jump_now;
  logic                loop_load;
  logic                agu_load;

  // hardware loops
  logic [UCODE_AW-1:0] loop_start [3];
  logic [UCODE_AW-1:0] loop_end [3];
  logic [11:0]         loop_count [3];
  logic [11:0]         loop_left [3];
  logic [11:0]         loop_left_next [3];
  logic [2:0]          loop_last;
  logic [2:0]          loop_counted;
  logic [2:0]          loop_armed;
  logic [2:0]          loop_hit;
  logic [2:0]          loop_repeat;
  logic [1:0]          loop_select;
  logic                loop_back;
  logic                fetch_step;

  // address generators
  logic [7:0]          agu_base [4];
  logic [7:0]          agu_x [4];
  logic [7:0]          agu_stride_x [4];
  logic [7:0]          agu_count_x [4];
  logic [7:0]          agu_stride_y [4];
  logic [7:0]          agu_left [4];
  logic [7:0]          agu_row_next [4];
  logic [3:0]          agu_last;
  logic [3:0]          agu_step;

  // decode fields
  assign is_setup = instr[I_FORMAT];
  assign setup_kind = instr[S_KIND_HI:S_KIND_LO];
  assign setup_index = instr[S_INDEX_HI:S_INDEX_LO];
  assign control = instr[I_CTL_HI:I_CTL_LO];
  assign rd_agu = instr[I_RD_AGU_HI:I_RD_AGU_LO];
  assign wr_agu = instr[I_WR_AGU_HI:I_WR_AGU_LO];

  // sync condition on the idle half
  // A normal sync also waits for the idle half to be drained. A short window
  // can fill before the results of the window it replaces have all left.
  // Readiness is formed for both read halves from the flag registers, so the
  // read half only selects the result.
  assign halves_equal = rd_half == wr_half;
  assign final_case = half_last[rd_half];
  assign ready_by_half[0] = !half_undrained[1] && (half_last[0] || half_filled[1]);
  assign ready_by_half[1] = !half_undrained[0] && (half_last[1] || half_filled[0]);
  assign sync_ready = ready_by_half[rd_half];
  assign sync_active = instr_valid && !is_setup && instr[I_SYNC] && halves_equal;
  assign stall = sync_active && !sync_ready;
  assign sync_wait = stall;

  // issue
  assign issue_work = instr_valid && !is_setup && !stall;
  assign rd_use = issue_work && instr[I_RD_EN];
  assign wr_use = issue_work && instr[I_WR_EN];
  assign lane_rd = rd_use;
  assign lane_wr = wr_use;

  // half pointers, sync before wsw
  assign sync_do = sync_active && sync_ready;
  assign sync_final = sync_do && final_case;
  assign rd_effective = rd_half ^ sync_do;
  assign wsw_do = issue_work && instr[I_WSW] && wr_half != rd_effective;
  assign wr_effective = wsw_do ? rd_effective : wr_half;

  // halt
  // A halting instruction that issues never stalls, and then a sync in it
  // is ready, so the condition is formed without the stall, which joins last.
  assign program_halt = instr_valid && !is_setup && (control == CTL_HALT || (control == CTL_HALT_DONE && (frame_done || (sync_active && final_case))));
  assign halt_by_program = program_halt && !stall;
  assign halt_now = running && (halt_by_program || cmd_halt);
  assign start_now = cmd_start && !running;

  // set-up instructions never wait
  assign jump_now = instr_valid && is_setup && setup_kind == KIND_JUMP;
  assign loop_load = instr_valid && is_setup && setup_kind == KIND_LOOP;
  assign agu_load = instr_valid && is_setup && setup_kind == KIND_AGU;

  // loop end match at fetch
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      loop_hit[i] = loop_armed[i] && pc == loop_end[i];
      loop_repeat[i] = !loop_counted[i] || !loop_last[i];
      loop_left_next[i] = loop_last[i] ? loop_count[i] : loop_left[i] - 1'b1;
    end
  end

  // take the first match, ends are unique in a valid program
  assign loop_select = loop_hit[0] ? 2'd0 : (loop_hit[1] ? 2'd1 : 2'd2);
  assign loop_back = (|loop_hit) && loop_repeat[loop_select];

  // next fetch address
  always_comb begin
    pc_next = pc + 1'b1;
    if (jump_now) begin
      pc_next = instr[S_JUMP_HI:S_JUMP_LO];
    end else if (loop_back) begin
      pc_next = loop_start[loop_select];
    end
  end

  // PC and loop counters are frozen while decode waits
  assign fetch_step = fetch_valid && !stall && !(running && (program_halt || cmd_halt));

  // program counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
    end else if (start_now) begin
      pc <= start_pc;
    end else if (fetch_step) begin
      pc <= pc_next;
    end
  end

  // pipeline valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      instr_valid <= 1'b0;
    end else if (halt_now) begin
      running <= 1'b0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      instr_valid <= 1'b0;
    end else if (start_now) begin
      running <= 1'b1;
      fetch_valid <= 1'b1;
    end else if (!stall) begin
      word_valid <= fetch_valid;
      instr_valid <= word_valid;
    end
  end

  // Drop the memory enable while decode waits. The word read behind the
  // waiting sync then stays on the memory output, so no skid register is needed.
  assign ucode_en = access_go || (fetch_valid && !stall);
  assign ucode_we = access_go && access_we;
  assign ucode_addr = access_go ? access_addr : pc;

  pea_sram_1p u_ucode (
    .clk        (clk),
    .en         (ucode_en),
    .we         (ucode_we),
    .addr       (ucode_addr),
    .wdata      (access_wdata),
    .rdata      (ucode_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // instruction register at the memory pins
  assign instr_load = (word_valid && !stall) || access_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instr <= '0;
    end else if (instr_load) begin
      instr <= ucode_rdata;
    end
  end

  // microcode access, answered three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_go <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_return <= 1'b0;
      access_done <= 1'b0;
      uc_ack <= 1'b0;
    end else begin
      access_go <= uc_req;
      access_return <= access_go && !access_we;
      access_done <= access_go;
      uc_ack <= access_done;
      if (uc_req) begin
        access_we <= uc_we;
        access_addr <= uc_addr;
        access_wdata <= uc_wdata;
      end
    end
  end

  // read data returns in the instruction register, which is idle while halted
  assign uc_rdata = instr;

  // status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      halted_pulse <= 1'b0;
    end else begin
      halted_pulse <= halt_now;
      if (start_now) begin
        frame_done <= 1'b0;
      end else if (sync_final) begin
        frame_done <= 1'b1;
      end
    end
  end

  // half pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_half <= 1'b0;
      wr_half <= 1'b0;
    end else if (bist_clear) begin
      rd_half <= 1'b0;
      wr_half <= 1'b0;
    end else begin
      rd_half <= rd_effective;
      wr_half <= wr_effective;
    end
  end

  // hardware loops
  // loop_last and loop_counted hold loop_left == 1 and loop_count != 0, so
  // the loop end decision and the next count need no wide compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_armed <= '0;
      loop_last <= '0;
      loop_counted <= '0;
      for (int i = 0; i < 3; i++) begin
        loop_start[i] <= '0;
        loop_end[i] <= '0;
        loop_count[i] <= '0;
        loop_left[i] <= '0;
      end
    end else if (halt_now) begin
      loop_armed <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin

        // count the pass at the loop end, reload on fall-through
        if (fetch_step && !jump_now && loop_hit[i] && loop_counted[i]) begin
          loop_left[i] <= loop_left_next[i];
          loop_last[i] <= loop_last[i] ? loop_count[i] == 12'd1 : loop_left[i] == 12'd2;
        end

        // arm from a set-up instruction
        if (loop_load && setup_index == 2'(i)) begin
          loop_armed[i] <= 1'b1;
          loop_start[i] <= instr[S_LOOP_START_HI:S_LOOP_START_LO];
          loop_end[i] <= instr[S_LOOP_END_HI:S_LOOP_END_LO];
          loop_count[i] <= instr[S_LOOP_COUNT_HI:S_LOOP_COUNT_LO];
          loop_left[i] <= instr[S_LOOP_COUNT_HI:S_LOOP_COUNT_LO];
          loop_last[i] <= instr[S_LOOP_COUNT_HI:S_LOOP_COUNT_LO] == 12'd1;
          loop_counted[i] <= instr[S_LOOP_COUNT_HI:S_LOOP_COUNT_LO] != 12'd0;
        end
      end
    end
  end

  // A generator used by both the read and the write of one instruction
  // gives both the same address and advances once.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      agu_step[g] = (rd_use && rd_agu == 2'(g)) || (wr_use && wr_agu == 2'(g));
      agu_row_next[g] = agu_base[g] + agu_stride_y[g];
    end
  end

  // address generators
  // agu_last holds agu_left == 1, so the row decision needs no wide compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agu_last <= '0;
      for (int g = 0; g < 4; g++) begin
        agu_base[g] <= '0;
        agu_x[g] <= '0;
        agu_stride_x[g] <= '0;
        agu_count_x[g] <= '0;
        agu_stride_y[g] <= '0;
        agu_left[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (agu_load && setup_index == 2'(g)) begin
          agu_base[g] <= instr[S_AGU_BASE_HI:S_AGU_BASE_LO];
          agu_x[g] <= instr[S_AGU_BASE_HI:S_AGU_BASE_LO];
          agu_stride_x[g] <= instr[S_AGU_SX_HI:S_AGU_SX_LO];
          agu_count_x[g] <= instr[S_AGU_CX_HI:S_AGU_CX_LO];
          agu_stride_y[g] <= instr[S_AGU_SY_HI:S_AGU_SY_LO];
          agu_left[g] <= instr[S_AGU_CX_HI:S_AGU_CX_LO];
          agu_last[g] <= instr[S_AGU_CX_HI:S_AGU_CX_LO] == 8'd1;
        end else if (agu_step[g]) begin

          // a count of 0 runs 256 uses before the row advances
          if (agu_last[g]) begin
            agu_base[g] <= agu_row_next[g];
            agu_x[g] <= agu_row_next[g];
            agu_left[g] <= agu_count_x[g];
            agu_last[g] <= agu_count_x[g] == 8'd1;
          end else begin
            agu_x[g] <= agu_x[g] + agu_stride_x[g];
            agu_left[g] <= agu_left[g] - 1'b1;
            agu_last[g] <= agu_left[g] == 8'd2;
          end
        end
      end
    end
  end

  // issue register, all zero when no work instruction issues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_lane <= '0;
      iss_rd_en <= 1'b0;
      iss_rd_addr <= '0;
      iss_ld_en <= 1'b0;
      iss_ld_reg <= '0;
      iss_wr_en <= 1'b0;
      iss_wr_addr <= '0;
      iss_sh <= '0;
    end else begin
      iss_lane <= issue_work ? instr[I_LANE_HI:I_LANE_LO] : '0;
      iss_rd_en <= rd_use;
      iss_rd_addr <= rd_use ? {rd_effective, agu_x[rd_agu]} : '0;
      iss_ld_en <= issue_work && instr[I_LD_EN];
      iss_ld_reg <= issue_work ? instr[I_LD_REG_HI:I_LD_REG_LO] : '0;
      iss_wr_en <= wr_use;
      iss_wr_addr <= wr_use ? {wr_effective, agu_x[wr_agu]} : '0;
      iss_sh <= issue_work ? instr[I_SH_HI:I_SH_LO] : '0;
    end
  end

`ifndef SYNTHESIS

  // Keep a copy of every microcode write, then check that the issue register
  // holds the lane field of the word that the PC held three edges earlier.
  // Together with the three stages behind the issue register this is the
  // six-edge rule from the PC to the lane op register.
  logic [63:0]         shadow [512];
  logic [UCODE_AW-1:0] pc_history [3];
  logic [2:0]          track;
  logic [63:0]         shadow_word;
  logic [LANE_W-1:0]   expected_lane;

  // Check only after the reset has acted once. The tracking registers start
  // in any state, and before the synchronizer asserts its reset they are not
  // cleared yet.
  logic                reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (bist_en && bist_men && bist_we) begin
      shadow[bist_addr] <= bist_wdata;
    end else if (!bist_en && ucode_en && ucode_we) begin
      shadow[ucode_addr] <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
      pc_history[0] <= '0;
      pc_history[1] <= '0;
      pc_history[2] <= '0;
    end else begin
      track[0] <= fetch_valid && !stall && !halt_now;
      track[1] <= track[0] && !stall && !halt_now;
      track[2] <= track[1] && !stall;
      pc_history[0] <= pc;
      pc_history[1] <= pc_history[0];
      pc_history[2] <= pc_history[1];
    end
  end

  assign shadow_word = shadow[pc_history[2]];
  assign expected_lane = shadow_word[I_FORMAT] ? '0 : shadow_word[I_LANE_HI:I_LANE_LO];

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && track[2]) begin
      assert (iss_lane == expected_lane)
        else $error("pea_seq: issue lane %h, word at %0d has lane %h", iss_lane, pc_history[2], expected_lane);
    end
    if (reset_seen && rst_n && uc_req) begin
      assert (!running)
        else $error("pea_seq: microcode access while running");
    end
    for (int i = 0; i < 3; i++) begin
      if (reset_seen && rst_n) begin
        assert (loop_last[i] == (loop_left[i] == 12'd1) && loop_counted[i] == (loop_count[i] != 12'd0))
          else $error("pea_seq: loop %0d flags do not match its counters", i);
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (reset_seen && rst_n) begin
        assert (agu_last[g] == (agu_left[g] == 8'd1))
          else $error("pea_seq: generator %0d flag does not match its count", g);
      end
    end
  end

`endif

endmodule
