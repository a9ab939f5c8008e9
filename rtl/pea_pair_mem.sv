// Lane pair memory

module pea_pair_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        ld_en,
  input  logic [2:0]  ld_reg,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic        fill_en,
  input  logic        fill_sel,
  input  logic [8:0]  fill_addr,
  input  logic [63:0] fill_data,
  input  logic        drain_en,
  input  logic        drain_sel,
  input  logic [8:0]  drain_addr,
  input  logic [31:0] lane_wr_data,
  output logic        load_en,
  output logic [2:0]  load_reg,
  output logic [31:0] load_data,
  output logic [63:0] drain_word,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [8:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [8:0]  bist_rd_addr,
  output logic [31:0] rd_data
);

  logic        read_en;
  logic [8:0]  read_addr;
  logic        load_cmd;
  logic [2:0]  load_reg_cmd;
  logic        drain_cmd;
  logic        drain_sel_cmd;
  logic        write_cmd;
  logic [8:0]  write_addr_cmd;
  logic        fill_cmd;
  logic [31:0] fill_word_cmd;
  logic        load_read;
  logic [2:0]  load_reg_read;
  logic        drain_read;
  logic        drain_sel_read;
  logic        drain_capture;
  logic        drain_sel_capture;
  logic        write_en;
  logic [8:0]  write_addr;
  logic        write_fill;
  logic [31:0] fill_word;
  logic [31:0] write_data;
  logic [31:0] capture;

  // Load the command registers (cycle E). The scheduler never issues a lane
  // access and a mover access to one port in the same cycle, and the lane
  // access wins if it does. Each pair keeps its own copy beside its memory.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
      load_cmd <= 1'b0;
      load_reg_cmd <= '0;
      drain_cmd <= 1'b0;
      drain_sel_cmd <= 1'b0;
      write_cmd <= 1'b0;
      write_addr_cmd <= '0;
      fill_cmd <= 1'b0;
      fill_word_cmd <= '0;
    end else begin
      read_en <= rd_en || drain_en;
      read_addr <= rd_en ? rd_addr : drain_addr;
      load_cmd <= rd_en && ld_en;
      load_reg_cmd <= ld_reg;
      drain_cmd <= drain_en && !rd_en;
      drain_sel_cmd <= drain_sel;
      write_cmd <= wr_en || fill_en;
      write_addr_cmd <= wr_en ? wr_addr : fill_addr;
      fill_cmd <= fill_en && !wr_en;
      fill_word_cmd <= fill_sel ? fill_data[63:32] : fill_data[31:0];
    end
  end

  // carry load and drain tags along the read (E+1, E+2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_read <= 1'b0;
      load_reg_read <= '0;
      drain_read <= 1'b0;
      drain_sel_read <= 1'b0;
      load_en <= 1'b0;
      load_reg <= '0;
      drain_capture <= 1'b0;
      drain_sel_capture <= 1'b0;
    end else begin
      load_read <= load_cmd;
      load_reg_read <= load_reg_cmd;
      drain_read <= drain_cmd;
      drain_sel_read <= drain_sel_cmd;
      load_en <= load_read;
      load_reg <= load_reg_read;
      drain_capture <= drain_read;
      drain_sel_capture <= drain_sel_read;
    end
  end

  // Delay the write by one stage (E+1), because the lanes narrow the
  // accumulator in cycle E. Fills take the same stage so that lane writes
  // and fills issued in different cycles never meet.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_addr <= '0;
      write_fill <= 1'b0;
      fill_word <= '0;
    end else begin
      write_en <= write_cmd;
      write_addr <= write_addr_cmd;
      write_fill <= fill_cmd;
      fill_word <= fill_word_cmd;
    end
  end

  assign write_data = write_fill ? fill_word : lane_wr_data;

  // write on port A, read on port B
  pea_sram_2p u_sram (
    .clk          (clk),
    .wr_en        (write_en),
    .wr_addr      (write_addr),
    .wr_data      (write_data),
    .rd_en        (read_en),
    .rd_addr      (read_addr),
    .rd_data      (rd_data),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  // capture read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= rd_data;
    end
  end

  assign load_data = capture;

  // steer a drained word to its half of the beat
  always_comb begin
    drain_word = '0;
    if (drain_capture && drain_sel_capture) begin
      drain_word[63:32] = capture;
    end else if (drain_capture) begin
      drain_word[31:0] = capture;
    end
  end

endmodule
