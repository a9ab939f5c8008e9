// Luoyang-PEA mover

module pea_mover
  import pea_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_on_next,
  input  logic               bist_busy_next,

  // pixel stream
  input  logic [63:0]        s_axis_pix_tdata,
  input  logic               s_axis_pix_tvalid,
  input  logic               s_axis_pix_tlast,
  output logic               s_axis_pix_tready,

  // result stream
  output logic [63:0]        m_axis_res_tdata,
  output logic               m_axis_res_tvalid,
  output logic               m_axis_res_tlast,
  input  logic               m_axis_res_tready,

  // half control
  input  logic               rd_half,
  input  logic               wr_half,
  input  logic               sync_do,
  input  logic               sync_final,
  input  logic               wsw_do,
  output logic [1:0]         half_filled,
  output logic [1:0]         half_last,
  output logic [1:0]         half_undrained,
  input  logic               lane_rd,
  input  logic               lane_wr,

  // issue register
  output logic [ISSUE_BEATS-1:0] fill_valid,
  output logic [2:0]         fill_beat,
  output logic [PAIR_AW-1:0] fill_addr,
  output logic [64*ISSUE_BEATS-1:0] fill_data,
  output logic [ISSUE_BEATS-1:0] drain_valid,
  output logic [2:0]         drain_beat,
  output logic [PAIR_AW-1:0] drain_addr,
  input  logic [64*DRAIN_WORDS-1:0] drain_rdata,

  // status
  output logic               busy,
  output logic               frame_out_pulse,
  output logic               input_pending,

  // BIST
  input  logic               bist_clear,
  input  logic               bist_en,
  input  logic               bist_wr_en,
  input  logic [8:0]         bist_wr_addr,
  input  logic [31:0]        bist_wr_data,
  input  logic               bist_rd_en,
  input  logic [8:0]         bist_rd_addr,
  output logic [63:0]        stage_rdata
);

  localparam int LAST_BEAT = BEATS_PER_ROW - 1;

  // A credit returns 9 cycles after its read is issued, so 8 credits hold
  // the drain to 8 beats in 9 cycles. Two beats a slot need the deeper queue.
  localparam int OUT_DEPTH = DUAL_ISSUE ? 16 : 8;
  localparam int OUT_AW = $clog2(OUT_DEPTH);

  // input register
  logic        ready_next;
  logic [2:0]  hold_count;
  logic        accept;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  // staging queue
  logic [8:0]  stage_wr_ptr;
  logic [8:0]  stage_rd_ptr;
  logic [9:0]  stage_count;
  logic [9:0]  stage_stored;
  logic        stage_read;
  logic        stage_read_last;
  logic [8:0]  last_pos [4];
  logic [1:0]  last_head;
  logic [1:0]  last_tail;
  logic [2:0]  last_stored;
  logic [2:0]  last_count;

  // prefetch slots behind the staging memories
  logic [63:0] head_data [4];
  logic [3:0]  head_last;
  logic [1:0]  head_wr_ptr;
  logic [1:0]  head_rd_ptr;
  logic [2:0]  head_reserved;
  logic [2:0]  head_count;
  logic        read_return;
  logic        read_return_last;

  // half state
  logic [8:0]  rows [2];
  logic [7:0]  result_count [2];
  logic [1:0]  result_last;
  logic [1:0]  filled;
  logic [1:0]  last;
  logic [1:0]  undrained;
  logic        block;
  logic        block_half;
  logic        wsw_recent;
  logic        idle_exists;
  logic        idle;
  logic        left;
  logic [8:0]  idle_rows;
  logic [7:0]  idle_results;

  // fill engine
  logic [2:0]  fill_position;
  logic        fill_order_ok;
  logic        fill_ready;
  logic        fill_grant;
  logic        fill_row_end;
  logic        fill_end;
  logic        fill_end_half;

  // drain engine
  logic [7:0]  drain_row;
  logic [2:0]  drain_position;
  logic        drain_ready;
  logic        drain_grant;
  logic        drain_final;
  logic        drain_issue_last;
  logic [5:0]  drain_pipe_valid;
  logic [5:0]  drain_pipe_last;

  // output queue
  logic [63:0] out_data [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_last;
  logic [OUT_AW-1:0] out_wr_ptr;
  logic [OUT_AW-1:0] out_rd_ptr;
  logic [OUT_AW:0] out_count;
  logic [OUT_AW:0] credit_used;
  logic        out_push;
  logic        out_pop;
  logic        res_taken;

  // stream input
  assign accept = s_axis_pix_tvalid && s_axis_pix_tready;
  assign last_count = last_stored + {2'd0, beat_valid && beat_last};

  // Hold tready low for 4 cycles after reset. Ready is taken from the count
  // before this cycle's accept, so it keeps one word spare and at most 511
  // words are stored, and a write never meets a read of the same word.
  assign ready_next = hold_count >= 3'd3 && stage_count < 10'd510 && last_count < 3'd3;

  // tready is a register at the pin, loaded with the next cycle's core clock
  // enable and BIST state, so it is high only in cycles that end on an edge
  // of the gated clock and never while BIST holds the staging SRAMs. After
  // the clock was off it rises one cycle later than the enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      s_axis_pix_tready <= 1'b0;
    end else begin
      if (hold_count != 3'd4) begin
        hold_count <= hold_count + 1'b1;
      end
      s_axis_pix_tready <= ready_next && clk_on_next && !bist_busy_next;
    end
  end

  // register the accepted beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_data <= s_axis_pix_tdata;
        beat_last <= s_axis_pix_tlast;
      end
    end
  end

  // read the staging queue ahead of the fill engine
  assign stage_read = stage_stored != 10'd0 && !head_reserved[2];
  assign stage_read_last = stage_read && last_stored != 3'd0 && last_pos[last_head] == stage_rd_ptr;

  // staging queue pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wr_ptr <= '0;
      stage_rd_ptr <= '0;
      stage_count <= '0;
      stage_stored <= '0;
    end else if (bist_clear) begin
      stage_wr_ptr <= '0;
      stage_rd_ptr <= '0;
      stage_count <= '0;
      stage_stored <= '0;
    end else begin
      stage_count <= stage_count + {9'd0, accept} - {9'd0, stage_read};
      stage_stored <= stage_stored + {9'd0, beat_valid} - {9'd0, stage_read};
      if (beat_valid) begin
        stage_wr_ptr <= stage_wr_ptr + 1'b1;
      end
      if (stage_read) begin
        stage_rd_ptr <= stage_rd_ptr + 1'b1;
      end
    end
  end

  // Keep the queue positions of tlast beats instead of a flag per word.
  // Ready stops the input while three are waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_head <= '0;
      last_tail <= '0;
      last_stored <= '0;
      for (int i = 0; i < 4; i++) begin
        last_pos[i] <= '0;
      end
    end else if (bist_clear) begin
      last_head <= '0;
      last_tail <= '0;
      last_stored <= '0;
    end else begin
      last_stored <= last_stored + {2'd0, beat_valid && beat_last} - {2'd0, stage_read_last};
      if (beat_valid && beat_last) begin
        last_pos[last_tail] <= stage_wr_ptr;
        last_tail <= last_tail + 1'b1;
      end
      if (stage_read_last) begin
        last_head <= last_head + 1'b1;
      end
    end
  end

  pea_sram_2p u_stage_lo (
    .clk          (clk),
    .wr_en        (beat_valid),
    .wr_addr      (stage_wr_ptr),
    .wr_data      (beat_data[31:0]),
    .rd_en        (stage_read),
    .rd_addr      (stage_rd_ptr),
    .rd_data      (stage_rdata[31:0]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  pea_sram_2p u_stage_hi (
    .clk          (clk),
    .wr_en        (beat_valid),
    .wr_addr      (stage_wr_ptr),
    .wr_data      (beat_data[63:32]),
    .rd_en        (stage_read),
    .rd_addr      (stage_rd_ptr),
    .rd_data      (stage_rdata[63:32]),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  // capture read data in the prefetch slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_return <= 1'b0;
      read_return_last <= 1'b0;
      head_wr_ptr <= '0;
      head_rd_ptr <= '0;
      head_reserved <= '0;
      head_count <= '0;
      head_last <= '0;
      for (int i = 0; i < 4; i++) begin
        head_data[i] <= '0;
      end
    end else if (bist_clear) begin
      read_return <= 1'b0;
      read_return_last <= 1'b0;
      head_wr_ptr <= '0;
      head_rd_ptr <= '0;
      head_reserved <= '0;
      head_count <= '0;
    end else begin
      read_return <= stage_read;
      read_return_last <= stage_read_last;
      head_reserved <= head_reserved + {2'd0, stage_read} - {2'd0, fill_grant};
      head_count <= head_count + {2'd0, read_return} - {2'd0, fill_grant};
      if (read_return) begin
        head_data[head_wr_ptr] <= stage_rdata;
        head_last[head_wr_ptr] <= read_return_last;
        head_wr_ptr <= head_wr_ptr + 1'b1;
      end
      if (fill_grant) begin
        head_rd_ptr <= head_rd_ptr + 1'b1;
      end
      if (DUAL_ISSUE && fill_takes_next()) begin
        head_reserved <= head_reserved + {2'd0, stage_read} - 3'd2;
        head_count <= head_count + {2'd0, read_return} - 3'd2;
        head_rd_ptr <= head_rd_ptr + 2'd2;
      end
    end
  end

  // the idle half exists only while the pointers agree
  assign idle_exists = rd_half == wr_half;
  assign idle = !rd_half;
  assign left = wr_half;
  assign idle_rows = rows[idle];
  assign idle_results = result_count[idle];

  // A fill of a word waits until the drain read of that word has issued in
  // an earlier cycle, unless the row holds no result.
  assign fill_order_ok = idle_rows >= {1'b0, idle_results} || {idle_rows[7:0], fill_position} < {drain_row, drain_position};
  assign fill_ready = idle_exists && !block && !idle_rows[8] && head_count != 3'd0 && fill_order_ok;
  assign fill_grant = fill_ready && !lane_wr;
  assign fill_row_end = head_last[head_rd_ptr] || fill_position == 3'(LAST_BEAT);

  // Drains start two cycles after the wsw and stop when the output queue
  // has no room for every beat in flight.
  assign drain_ready = idle_exists && undrained[idle] && !wsw_recent && !credit_used[OUT_AW];
  assign drain_grant = drain_ready && !lane_rd;
  assign drain_final = drain_position == 3'(LAST_BEAT) && {1'b0, drain_row} + 9'd1 == {1'b0, idle_results};

  // The next beat goes in the same slot when it lies in another partition
  // (an odd beat and the even beat after it), its word is free, and neither
  // beat carries tlast, so that a row still ends on a single beat.
  function automatic logic fill_takes_next();
    return fill_grant && fill_position[0] && fill_position != 3'(LAST_BEAT) && head_count >= 3'd2
      && !head_last[head_rd_ptr] && !head_last[head_rd_ptr + 1'b1]
      && (idle_rows >= {1'b0, idle_results} || {idle_rows[7:0], fill_position + 3'd1} < {drain_row, drain_position});
  endfunction

  function automatic logic drain_takes_next();
    return drain_grant && drain_position[0] && drain_position != 3'(LAST_BEAT)
      && credit_used < (OUT_AW + 1)'(OUT_DEPTH - 1);
  endfunction

  // fill issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_beat <= '0;
      fill_addr <= '0;
      fill_data <= '0;
    end else begin
      fill_valid <= fill_grant;
      if (fill_grant) begin
        fill_beat <= fill_position;
        fill_addr <= {idle, idle_rows[7:0]};
        fill_data <= head_data[head_rd_ptr];
      end
      if (DUAL_ISSUE) begin
        fill_valid[ISSUE_BEATS-1] <= fill_takes_next();
        if (fill_takes_next()) begin
          fill_data[64*ISSUE_BEATS-1 -: 64] <= head_data[head_rd_ptr + 1'b1];
        end
      end
    end
  end

  // drain issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_beat <= '0;
      drain_addr <= '0;
      drain_issue_last <= 1'b0;
    end else begin
      drain_valid <= drain_grant;
      if (drain_grant) begin
        drain_beat <= drain_position;
        drain_addr <= {idle, drain_row};
        drain_issue_last <= drain_final && result_last[idle];
      end
      if (DUAL_ISSUE) begin
        drain_valid[ISSUE_BEATS-1] <= drain_takes_next();
      end
    end
  end

  // fill and drain positions in the idle half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_position <= '0;
      drain_row <= '0;
      drain_position <= '0;
      wsw_recent <= 1'b0;
      fill_end <= 1'b0;
      fill_end_half <= 1'b0;
    end else if (bist_clear) begin
      fill_position <= '0;
      drain_row <= '0;
      drain_position <= '0;
      wsw_recent <= 1'b0;
      fill_end <= 1'b0;
    end else begin
      wsw_recent <= wsw_do;
      fill_end <= fill_grant && (head_last[head_rd_ptr] || (fill_position == 3'(LAST_BEAT) && idle_rows == 9'd255));
      fill_end_half <= idle;

      // step the fill position, restart the row after tlast
      if (fill_grant) begin
        if (fill_row_end) begin
          fill_position <= '0;
        end else begin
          fill_position <= fill_position + 1'b1;
        end
      end

      // step the drain position, a new idle half starts at row 0
      if (wsw_do) begin
        drain_row <= '0;
        drain_position <= '0;
      end else if (drain_grant) begin
        if (drain_position == 3'(LAST_BEAT)) begin
          drain_row <= drain_row + 1'b1;
          drain_position <= '0;
        end else begin
          drain_position <= drain_position + 1'b1;
        end
      end
      if (DUAL_ISSUE && fill_takes_next()) begin
        fill_position <= fill_position + 3'd2;
      end
      if (DUAL_ISSUE && drain_takes_next()) begin
        drain_position <= drain_position + 3'd2;
      end
    end
  end

  // per-half flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 1'b0;
      block_half <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        rows[h] <= '0;
        result_count[h] <= '0;
        result_last[h] <= 1'b0;
        filled[h] <= 1'b0;
        last[h] <= 1'b0;
        undrained[h] <= 1'b0;
      end
    end else if (bist_clear) begin
      block <= 1'b0;
      block_half <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        rows[h] <= '0;
        result_count[h] <= '0;
        result_last[h] <= 1'b0;
        filled[h] <= 1'b0;
        last[h] <= 1'b0;
        undrained[h] <= 1'b0;
      end
    end else begin

      // stop filling after tlast until that half is idle again
      if (fill_grant && head_last[head_rd_ptr]) begin
        block <= 1'b1;
        block_half <= idle;
      end else if (wsw_do && block_half == left) begin
        block <= 1'b0;
      end

      for (int h = 0; h < 2; h++) begin

        // the half left by the writes turns its rows into results
        if (wsw_do && left == 1'(h)) begin
          result_count[h] <= rows[h] >= 9'd3 ? 8'(rows[h] - 9'd2) : 8'd0;
          result_last[h] <= last[h];
          undrained[h] <= rows[h] >= 9'd3;
          rows[h] <= '0;
          filled[h] <= 1'b0;
          last[h] <= 1'b0;
        end

        // count rows as the fill enters them
        if (fill_grant && idle == 1'(h) && fill_row_end) begin
          rows[h] <= rows[h] + 1'b1;
        end
        if (fill_grant && idle == 1'(h) && head_last[head_rd_ptr]) begin
          last[h] <= 1'b1;
        end

        // filled one cycle after the last fill issues
        if (fill_end && fill_end_half == 1'(h)) begin
          filled[h] <= 1'b1;
        end

        // drained when the last read has issued
        if (drain_grant && drain_final && idle == 1'(h)) begin
          undrained[h] <= 1'b0;
        end
      end
    end
  end

  assign half_filled = filled;
  assign half_last = last;
  assign half_undrained = undrained;

  // follow drain reads to their return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pipe_valid <= '0;
      drain_pipe_last <= '0;
    end else if (bist_clear) begin
      drain_pipe_valid <= '0;
      drain_pipe_last <= '0;
    end else begin
      drain_pipe_valid <= {drain_pipe_valid[4:0], drain_valid};
      drain_pipe_last <= {drain_pipe_last[4:0], drain_valid && drain_issue_last};
      if (DUAL_ISSUE) begin
        drain_pipe_valid <= {drain_pipe_valid[4:0], drain_valid[0]};
      end
    end
  end

  // output queue
  // The queue's head moves into the result register at the pins whenever the
  // register is empty or its beat is taken in this cycle.
  assign out_push = drain_pipe_valid[5];
  assign res_taken = m_axis_res_tvalid && m_axis_res_tready;
  assign out_pop = out_count != 4'd0 && (!m_axis_res_tvalid || m_axis_res_tready);

  if (DUAL_ISSUE) begin : g_dual_queue
    logic [5:0]  pipe_next;
    logic [1:0]  pipe_part [6];
    logic        push_next;
    logic [63:0] word_first;
    logic [63:0] word_next;
    logic [63:0] word_even;
    logic [63:0] word_odd;

    // follow the second beat of each read slot and the partition of the first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pipe_next <= '0;
        for (int i = 0; i < 6; i++) begin
          pipe_part[i] <= '0;
        end
      end else if (bist_clear) begin
        pipe_next <= '0;
      end else begin
        pipe_next <= {pipe_next[4:0], drain_valid[1]};
        pipe_part[0] <= drain_beat[2:1];
        for (int i = 1; i < 6; i++) begin
          pipe_part[i] <= pipe_part[i-1];
        end
      end
    end

    // Take the second beat from the partition after the first beat's, and
    // merge every other partition's word into the first beat.
    assign push_next = pipe_next[5];

    always_comb begin
      word_first = '0;
      word_next = '0;
      for (int p = 0; p < PARTS; p++) begin
        if (push_next && pipe_part[5] + 2'd1 == 2'(p)) begin
          word_next = drain_rdata[64*p +: 64];
        end else begin
          word_first = word_first | drain_rdata[64*p +: 64];
        end
      end
    end

    // The two beats go to neighbouring entries, so each entry takes its word
    // from one of two selections shared by the entries of its parity.
    assign word_even = out_wr_ptr[0] ? word_next : word_first;
    assign word_odd = out_wr_ptr[0] ? word_first : word_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_wr_ptr <= '0;
        out_rd_ptr <= '0;
        out_count <= '0;
        credit_used <= '0;
        out_last <= '0;
        frame_out_pulse <= 1'b0;
        m_axis_res_tvalid <= 1'b0;
        m_axis_res_tdata <= '0;
        m_axis_res_tlast <= 1'b0;
        for (int i = 0; i < OUT_DEPTH; i++) begin
          out_data[i] <= '0;
        end
      end else if (bist_clear) begin
        out_wr_ptr <= '0;
        out_rd_ptr <= '0;
        out_count <= '0;
        credit_used <= '0;
        out_last <= '0;
        frame_out_pulse <= 1'b0;
        m_axis_res_tvalid <= 1'b0;
        m_axis_res_tlast <= 1'b0;
      end else begin
        out_count <= out_count + {4'd0, out_push} + {4'd0, push_next} - {4'd0, out_pop};
        credit_used <= credit_used + {4'd0, drain_grant} + {4'd0, drain_takes_next()} - {4'd0, out_pop};
        frame_out_pulse <= res_taken && m_axis_res_tlast;
        for (int i = 0; i < OUT_DEPTH; i++) begin
          if (out_push && out_wr_ptr == OUT_AW'(i) || push_next && out_wr_ptr + 1'b1 == OUT_AW'(i)) begin
            out_data[i] <= i % 2 == 1 ? word_odd : word_even;
          end
        end
        if (out_push) begin
          out_last[out_wr_ptr] <= drain_pipe_last[5];
          out_wr_ptr <= out_wr_ptr + 1'b1;
        end
        if (push_next) begin
          out_last[out_wr_ptr + 1'b1] <= 1'b0;
          out_wr_ptr <= out_wr_ptr + 2'd2;
        end
        if (out_pop) begin
          out_rd_ptr <= out_rd_ptr + 1'b1;
          m_axis_res_tdata <= out_data[out_rd_ptr];
          m_axis_res_tlast <= out_last[out_rd_ptr];
        end
        if (out_pop) begin
          m_axis_res_tvalid <= 1'b1;
        end else if (res_taken) begin
          m_axis_res_tvalid <= 1'b0;
        end
      end
    end
  end else begin : g_single_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_wr_ptr <= '0;
        out_rd_ptr <= '0;
        out_count <= '0;
        credit_used <= '0;
        out_last <= '0;
        frame_out_pulse <= 1'b0;
        m_axis_res_tvalid <= 1'b0;
        m_axis_res_tdata <= '0;
        m_axis_res_tlast <= 1'b0;
        for (int i = 0; i < 8; i++) begin
          out_data[i] <= '0;
        end
      end else if (bist_clear) begin
        out_wr_ptr <= '0;
        out_rd_ptr <= '0;
        out_count <= '0;
        credit_used <= '0;
        out_last <= '0;
        frame_out_pulse <= 1'b0;
        m_axis_res_tvalid <= 1'b0;
        m_axis_res_tlast <= 1'b0;
      end else begin
        out_count <= out_count + {3'd0, out_push} - {3'd0, out_pop};
        credit_used <= credit_used + {3'd0, drain_grant} - {3'd0, out_pop};
        frame_out_pulse <= res_taken && m_axis_res_tlast;
        if (out_push) begin
          out_data[out_wr_ptr] <= drain_rdata;
          out_last[out_wr_ptr] <= drain_pipe_last[5];
          out_wr_ptr <= out_wr_ptr + 1'b1;
        end
        if (out_pop) begin
          out_rd_ptr <= out_rd_ptr + 1'b1;
          m_axis_res_tdata <= out_data[out_rd_ptr];
          m_axis_res_tlast <= out_last[out_rd_ptr];
        end
        if (out_pop) begin
          m_axis_res_tvalid <= 1'b1;
        end else if (res_taken) begin
          m_axis_res_tvalid <= 1'b0;
        end
      end
    end
  end

  // status
  assign busy = stage_count != 10'd0 || head_reserved != 3'd0 || fill_valid || fill_end || credit_used != 4'd0 || m_axis_res_tvalid || undrained != 2'd0 || (idle_exists && idle_rows != 9'd0);
  assign input_pending = s_axis_pix_tvalid || stage_count != 10'd0 || head_reserved != 3'd0;

`ifndef SYNTHESIS

  // Check only after the reset has acted once, since the registers that
  // the checks read start in any state.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end


  // Check the issued fills and drains against a map of result words that
  // still wait for their drain read, built from the issue registers alone.
  logic        result_pending [2][256][8];
  logic [8:0]  seen_rows [2];
  logic [8:0]  seen_results;

  assign seen_results = seen_rows[wr_half] >= 9'd3 ? seen_rows[wr_half] - 9'd2 : 9'd0;

  // Clear the map on the reset pin like the registers that it follows,
  // because the gated clock is off during a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n || bist_clear) begin
      seen_rows[0] <= '0;
      seen_rows[1] <= '0;
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < 256; r++) begin
          for (int b = 0; b < 8; b++) begin
            result_pending[h][r][b] <= 1'b0;
          end
        end
      end
    end else begin
      if (fill_valid && reset_seen) begin
        assert (!result_pending[fill_addr[8]][fill_addr[7:0]][fill_beat])
          else $error("pea_mover: fill of half %0d row %0d beat %0d before its drain read", fill_addr[8], fill_addr[7:0], fill_beat);
        assert (fill_addr[8] != rd_half && fill_addr[8] != wr_half)
          else $error("pea_mover: fill into a half of the lanes");
        if (DUAL_ISSUE && fill_valid[ISSUE_BEATS-1]) begin
          assert (!result_pending[fill_addr[8]][fill_addr[7:0]][3'(fill_beat + 1)])
            else $error("pea_mover: fill of half %0d row %0d beat %0d before its drain read", fill_addr[8], fill_addr[7:0], fill_beat + 1);
        end
        if ({1'b0, fill_addr[7:0]} >= seen_rows[fill_addr[8]]) begin
          seen_rows[fill_addr[8]] <= {1'b0, fill_addr[7:0]} + 9'd1;
        end
      end
      if (drain_valid && reset_seen) begin
        assert (drain_addr[8] != rd_half && drain_addr[8] != wr_half)
          else $error("pea_mover: drain from a half of the lanes");
        result_pending[drain_addr[8]][drain_addr[7:0]][drain_beat] <= 1'b0;
        if (DUAL_ISSUE && drain_valid[ISSUE_BEATS-1]) begin
          result_pending[drain_addr[8]][drain_addr[7:0]][3'(drain_beat + 1)] <= 1'b0;
        end
      end
      if (wsw_do) begin
        seen_rows[wr_half] <= '0;
        for (int r = 0; r < 256; r++) begin
          for (int b = 0; b < BEATS_PER_ROW; b++) begin
            result_pending[wr_half][r][b] <= r < int'(seen_results);
          end
        end
      end
    end
  end

  // the lanes' new read half is never touched by the mover in the sync cycle
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && sync_do) begin
      assert (!fill_grant && !drain_grant)
        else $error("pea_mover: fill or drain in the cycle of a sync");
    end
    if (reset_seen && rst_n && sync_final) begin
      assert (!undrained[idle])
        else $error("pea_mover: final sync with undrained results");
    end
    if (reset_seen && rst_n && beat_valid && stage_read) begin
      assert (stage_wr_ptr != stage_rd_ptr)
        else $error("pea_mover: staging write meets a read of the same word");
    end
    if (reset_seen && rst_n && out_push) begin
      assert (out_count != (OUT_AW + 1)'(OUT_DEPTH) || out_pop)
        else $error("pea_mover: output queue overflow");
    end
    if (DUAL_ISSUE && reset_seen && rst_n) begin
      assert (out_count <= credit_used && credit_used <= (OUT_AW + 1)'(OUT_DEPTH))
        else $error("pea_mover: output queue holds %0d beats against %0d credits", out_count, credit_used);
    end
  end

`endif

endmodule
