// APB4 slave on pclk, answering each access once the core side has replied.
module apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request_start,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        bridge_ready,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    TAKEN,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   transfer_held;

  // A reset pulse that one edge has sampled acts on this slave two edges
  // later, while the master, reset by the same pin, has already dropped its
  // transfer and may present a new one. A transfer is therefore sent and
  // answered only while the master holds it in its access phase, and is
  // dropped otherwise, so neither the old request nor the old answer can
  // serve the new transfer.
  assign transfer_held  = psel && penable;
  assign request_start  = (state == TAKEN) && bridge_ready && transfer_held;
  assign request_write  = pwrite;
  assign request_addr   = paddr;
  assign request_wdata  = pwdata;
  assign request_strobe = pstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      prdata  <= '0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            state <= TAKEN;
          end
        end

        TAKEN: begin
          if (!transfer_held) begin
            state <= IDLE;
          end else if (request_start) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (response_valid && transfer_held) begin
            prdata  <= response_data;
            pslverr <= response_error;
            pready  <= 1'b1;
            state   <= RESPOND;
          end else if (response_valid) begin
            state   <= IDLE;
          end
        end

        RESPOND: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          state   <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
