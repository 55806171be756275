// Restart handshake of one side of a lane's buffer pair.
module restart_control (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_up,
  output logic up,
  output logic run,
  output logic pointer_clear
);

  typedef enum logic [1:0] {
    CLEAR = 2'd0,
    WAIT  = 2'd1,
    RUN   = 2'd2
  } state_t;

  localparam logic [3:0] CLEAR_CYCLES = 4'd3;   // leave CLEAR after four cycles
  localparam logic [3:0] WAIT_CYCLES  = 4'd15;  // give up waiting after sixteen

  state_t     state;
  logic [3:0] count;
  logic       peer_up_sync;
  logic       peer_low_seen;

  // PEER FLAG
  // The synchronizer has no reset so that a side held in reset still
  // follows the peer, and sees its flag drop while the reset lasts.
  sync_bit u_peer_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (peer_up),
    .q     (peer_up_sync)
  );

  // A reset taken while already in CLEAR keeps what was seen of the peer
  always_ff @(posedge clk) begin
    peer_low_seen <= ~peer_up_sync | (peer_low_seen & (state == CLEAR));
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      count <= '0;
      up    <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          if (count == CLEAR_CYCLES && peer_low_seen) begin
            state <= WAIT;
            count <= '0;
            up    <= 1'b1;
          end else if (count != CLEAR_CYCLES) begin
            count <= count + 4'd1;
          end
        end

        // A peer that was reset again before its up flag reached this side
        // waits in CLEAR for this flag to drop, so fall back after a while.
        WAIT: begin
          if (peer_up_sync) begin
            state <= RUN;
            count <= '0;
          end else if (count == WAIT_CYCLES) begin
            state <= CLEAR;
            count <= '0;
            up    <= 1'b0;
          end else begin
            count <= count + 4'd1;
          end
        end

        RUN: begin
          if (!peer_up_sync) begin
            state <= CLEAR;
            up    <= 1'b0;
          end
        end

        default: begin
          state <= CLEAR;
          count <= '0;
          up    <= 1'b0;
        end
      endcase
    end
  end

  assign run = (state == RUN) & peer_up_sync;

  // POINTER CLEAR
  // The clear lags the state by one cycle, so the pointers jump two edges
  // after the up flag drops and the peer has stopped using them by then.
  always_ff @(posedge clk) begin
    pointer_clear <= (state == CLEAR);
  end

endmodule
