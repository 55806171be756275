// Intended phase and amplitude bin of each code word, stored by tag.
module loop_delay (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_tag,
  input  logic [15:0] write_phase,
  input  logic [7:0]  write_bin,
  input  logic [5:0]  read_tag,
  output logic [15:0] read_phase,
  output logic [7:0]  read_bin
);

  wire [23:0] entry [64];

  // ENTRIES
  for (genvar k = 0; k < 64; k++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [23:0] value;

    assign entry_enable = write_enable & (write_tag == k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_phase, write_bin};
    end

    assign entry[k] = value;
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    {read_phase, read_bin} <= entry[read_tag];
  end

endmodule
