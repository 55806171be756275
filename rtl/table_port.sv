// Linearization and AM table port of one lane.
module table_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  lin_addr,
  output logic [15:0] lin_data,
  input  logic [7:0]  am_addr,
  output logic [31:0] am_data,

  input  logic        commit_lin,
  input  logic        commit_am,
  input  logic [7:0]  commit_addr,
  input  logic [63:0] commit_data,
  output logic        collision      // one cycle per commit
);

  // ADDRESS REGISTERS
  logic [9:0] lin_addr_q;
  logic [7:0] am_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_addr_q <= '0;
      am_addr_q  <= '0;
    end else begin
      lin_addr_q <= lin_addr;
      am_addr_q  <= am_addr;
    end
  end

  // SRAMS
  // A commit takes the port for one cycle. The lookup that meets it is not read.
  logic [63:0] lin_word;
  logic [31:0] am_word;
  logic [1:0]  lin_entry;
  logic        lin_skip;
  logic        am_skip;

  sram_256x64 u_lin (
    .clk    (clk),
    .enable (rst_n),
    .write  (commit_lin),
    .addr   (commit_lin ? commit_addr : lin_addr_q[9:2]),
    .wdata  (commit_data),
    .rdata  (lin_word)
  );

  sram_256x32 u_am (
    .clk    (clk),
    .enable (rst_n),
    .write  (commit_am),
    .addr   (commit_am ? commit_addr : am_addr_q),
    .wdata  (commit_data[31:0]),
    .rdata  (am_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_entry <= '0;
      lin_skip  <= 1'b0;
      am_skip   <= 1'b0;
    end else begin
      lin_entry <= lin_addr_q[1:0];
      lin_skip  <= commit_lin;
      am_skip   <= commit_am;
    end
  end

  // DATA REGISTERS
  // On a skipped read the register keeps its value, so the lookup reuses the previous data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_data <= '0;
    end else if (!lin_skip) begin
      lin_data <= lin_word[16*lin_entry +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      am_data <= '0;
    end else if (!am_skip) begin
      am_data <= am_word;
    end
  end

  assign collision = lin_skip | am_skip;

endmodule
