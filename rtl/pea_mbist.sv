// March C- memory BIST engine

module pea_mbist #(
  parameter int WIDTH = 32,
  parameter int COUNT = 1,
  parameter bit TWO_PORT = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   inject,
  output logic                   done,
  output logic                   fail,
  output logic                   bist_en,
  output logic                   mem_wr_en,
  output logic [8:0]             mem_wr_addr,
  output logic [WIDTH-1:0]       mem_wr_data,
  output logic                   mem_rd_en,
  output logic [8:0]             mem_rd_addr,
  input  logic [COUNT*WIDTH-1:0] mem_rd_data
);

  // A single-port memory takes men = mem_wr_en | mem_rd_en, we = mem_wr_en, addr = mem_wr_addr.

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    GAP,
    LEAVE,
    FINISH
  } state_t;

  state_t           state;
  logic [2:0]       element;
  logic [8:0]       addr;
  logic             write_phase;
  logic             inject_pending;
  logic [1:0]       wait_count;
  logic             has_read;
  logic             has_write;
  logic             down;
  logic             read_value;
  logic             write_value;
  logic             last_addr;
  logic             issue_read;
  logic             issue_write;
  logic [2:0]       check;
  logic [2:0]       expect_value;
  logic [COUNT*WIDTH-1:0] read_data;
  logic             mismatch;

  // decode the March element: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign down = element >= 3'd3;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element[0];
  assign last_addr = down ? addr == 9'd0 : addr == 9'd511;
  assign issue_read = state == RUN && has_read && !write_phase;
  assign issue_write = state == RUN && has_write && (write_phase || !has_read);

  // sequence the elements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      addr <= '0;
      write_phase <= 1'b0;
      inject_pending <= 1'b0;
      wait_count <= '0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            bist_en <= 1'b1;
            element <= '0;
            addr <= '0;
            write_phase <= 1'b0;
            inject_pending <= inject;
          end
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          if (issue_read && inject_pending) begin
            inject_pending <= 1'b0;
          end
          if (!start) begin
            state <= LEAVE;
            wait_count <= '0;
          end else if (issue_read && has_write) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 9'd1 : addr + 9'd1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
              wait_count <= '0;
            end else begin
              state <= GAP;
              element <= element + 3'd1;
              addr <= element + 3'd1 >= 3'd3 ? 9'd511 : 9'd0;
            end
          end
        end
        GAP: begin
          state <= RUN;
        end
        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_en <= 1'b0;
          end
          if (wait_count == 2'd3) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (start) begin
            done <= 1'b1;
          end else begin
            state <= IDLE;
            done <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // drive the memory pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_en <= 1'b0;
      mem_rd_en <= 1'b0;
      mem_wr_addr <= '0;
      mem_rd_addr <= '0;
      mem_wr_data <= '0;
    end else begin
      mem_wr_en <= issue_write && start;
      mem_rd_en <= issue_read && start;
      mem_wr_addr <= addr;
      mem_rd_addr <= addr;
      mem_wr_data <= {WIDTH{write_value}};
    end
  end

  // Compare two cycles after the memory samples the read, because the data
  // arrives late in the cycle and is registered first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expect_value <= '0;
      read_data <= '0;
    end else begin
      check <= {check[1:0], issue_read && start};
      expect_value <= {expect_value[1:0], read_value ^ inject_pending};
      read_data <= mem_rd_data;
    end
  end

  assign mismatch = read_data != {COUNT * WIDTH{expect_value[2]}};

  // Hold the result until start falls. A run cut short by start falling
  // reports a failure.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == FINISH && !start) begin
      fail <= 1'b0;
    end else if (state == RUN && !start) begin
      fail <= 1'b1;
    end else if (check[2] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
