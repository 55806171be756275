// Slice code register bank, all 24 bits updated on one edge.
module port_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [23:0] code_in,
  output logic [23:0] code_out
);

  localparam logic [23:0] IDLE = 24'h000000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_out <= IDLE;
    end else begin
      code_out <= valid ? code_in : IDLE;
    end
  end

endmodule
