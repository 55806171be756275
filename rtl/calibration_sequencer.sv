// Calibration frame sequencer and capture double buffer.
module calibration_sequencer #(
  parameter int BINS = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             frame_start,
  input  logic             capture_release,
  input  logic [23:0]      frame_length,
  input  logic [1:0]       frame_lane,

  output logic             bin_run,
  output logic             bin_clear,
  output logic [6:0]       bin_addr,
  input  logic [3:0][63:0] bin_data,

  output logic             capture0_write,
  output logic [7:0]       capture0_addr,
  input  logic [63:0]      capture0_rdata,
  output logic             capture1_write,
  output logic [7:0]       capture1_addr,
  input  logic [63:0]      capture1_rdata,
  output logic [63:0]      capture_wdata,

  input  logic [7:0]       read_word,    // front buffer, data one cycle later
  output logic [63:0]      read_data,

  output logic             frame_busy,
  output logic             front_valid,
  output logic             front_index,  // 0: u_capture0 is front
  output logic             back_pending
);

  localparam int LANES_PER_FRAME = (256 / BINS >= 4) ? 4 : 256 / BINS;

  // Updates still in the bin pipeline land a few cycles after bin_run falls
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    DRAIN,
    COPY,
    FLUSH,
    FINISH
  } state_t;

  state_t          state;
  logic [23:0]     run_count;
  logic [3:0]      drain_count;
  logic [1:0]      lane_base;     // first lane of the frame
  logic [1:0]      copy_lane;     // lane within the frame
  logic [7:0]      copy_word;
  logic            copy_issue;
  logic            copy_last;
  logic            front_free;
  logic [1:0]      copy_valid;
  logic [1:0][1:0] copy_lane_delay;
  logic [1:0][7:0] copy_word_delay;
  logic            capture_write;
  logic [7:0]      capture_addr;
  logic            read_index;

  assign copy_last  = (copy_lane == 2'(LANES_PER_FRAME - 1)) && (bin_addr == 7'(BINS - 1));
  assign front_free = !front_valid || capture_release;

  // FRAME SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      bin_run      <= 1'b0;
      bin_clear    <= 1'b0;
      bin_addr     <= '0;
      run_count    <= '0;
      drain_count  <= '0;
      lane_base    <= '0;
      copy_lane    <= '0;
      copy_word    <= '0;
      copy_issue   <= 1'b0;
      front_valid  <= 1'b0;
      front_index  <= 1'b0;
      back_pending <= 1'b0;
    end else begin
      bin_clear <= 1'b0;

      if (capture_release) begin
        front_valid <= 1'b0;
      end

      if (back_pending && front_free) begin
        front_index  <= !front_index;
        front_valid  <= 1'b1;
        back_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (frame_start && !back_pending) begin
            bin_clear <= 1'b1;
            lane_base <= (LANES_PER_FRAME == 4) ? 2'd0 : frame_lane;
            state     <= START;
          end
        end

        START: begin
          bin_run   <= 1'b1;
          run_count <= (frame_length == '0) ? 24'd1 : frame_length;
          state     <= RUN;
        end

        RUN: begin
          run_count <= run_count - 24'd1;
          if (run_count == 24'd1) begin
            bin_run     <= 1'b0;
            drain_count <= 4'(DRAIN_CYCLES - 1);
            state       <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == '0) begin
            bin_addr   <= '0;
            copy_lane  <= '0;
            copy_word  <= '0;
            copy_issue <= 1'b1;
            state      <= COPY;
          end
        end

        COPY: begin
          copy_word <= copy_word + 8'd1;
          if (copy_last) begin
            copy_issue <= 1'b0;
            state      <= FLUSH;
          end else if (bin_addr == 7'(BINS - 1)) begin
            bin_addr  <= '0;
            copy_lane <= copy_lane + 2'd1;
          end else begin
            bin_addr <= bin_addr + 7'd1;
          end
        end

        FLUSH: begin
          if (!copy_valid[0] && !copy_valid[1] && !capture_write) begin
            bin_clear <= 1'b1;
            state     <= FINISH;
          end
        end

        FINISH: begin
          if (front_free) begin
            front_index <= !front_index;
            front_valid <= 1'b1;
          end else begin
            back_pending <= 1'b1;
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign frame_busy = (state != IDLE);

  // COPY PIPELINE
  // Bin data arrives two cycles after bin_addr, then one register stage before the SRAM.
  // The write address is reset because an unknown address on an enabled macro corrupts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid      <= '0;
      copy_word_delay <= '0;
      capture_write   <= 1'b0;
      capture_addr    <= '0;
    end else begin
      copy_valid      <= {copy_valid[0], copy_issue};
      copy_word_delay <= {copy_word_delay[0], copy_word};
      capture_write   <= copy_valid[1];
      capture_addr    <= copy_word_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    copy_lane_delay <= {copy_lane_delay[0], lane_base + copy_lane};
    capture_wdata   <= bin_data[copy_lane_delay[1]];
  end

  // BUFFER PORTS
  // Only the back buffer is written, so the front buffer port stays free for reads

  assign capture0_write = capture_write && front_index;
  assign capture0_addr  = front_index ? capture_addr : read_word;
  assign capture1_write = capture_write && !front_index;
  assign capture1_addr  = front_index ? read_word : capture_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 1'b0;
    end else begin
      read_index <= front_index;
    end
  end

  assign read_data = read_index ? capture1_rdata : capture0_rdata;

endmodule
