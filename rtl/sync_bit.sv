// Two-flop synchronizer for a single bit or a Gray-coded bus.
module sync_bit #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit RESET = 1'b1,    // 0 for a bus that is read only once it has settled
  parameter int STAGES = 2       // 1 where the register that reads q is the second stage
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;  // metastable capture
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = (STAGES == 1) ? stage1 : stage2;

endmodule
