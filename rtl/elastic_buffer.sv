// Sixteen-entry two-clock buffer with Gray pointers and a delayed read start.
module elastic_buffer #(
  parameter int WIDTH = 31
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_run,
  input  logic             write_clear,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       write_level,
  output logic             overflow,      // one cycle per dropped write

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_run,
  input  logic             read_clear,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             underflow      // one cycle per missed read
);

  localparam logic [4:0] START_LEVEL = 5'd6;

  logic [WIDTH-1:0] memory [16];

  logic [4:0] write_count;
  logic [4:0] write_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] write_fill;
  logic       write_full;
  logic       write_enable;

  logic [4:0] read_count;
  logic [4:0] read_gray;
  logic [4:0] write_gray_sync;
  logic [4:0] read_fill;
  logic       started;
  logic       read_enable;

  function automatic logic [4:0] to_gray(input logic [4:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] count;
    count[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  // WRITE POINTER

  sync_bit #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_fill   = write_count - from_gray(read_gray_sync);
  assign write_full   = write_fill[4];
  assign write_enable = write_run & ~write_full;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_enable) begin
      write_count <= write_count + 5'd1;
      write_gray  <= to_gray(write_count + 5'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_count[3:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_level <= '0;
      overflow    <= 1'b0;
    end else begin
      write_level <= write_run ? write_fill : 5'd0;
      overflow    <= write_run & write_full;
    end
  end

  // READ POINTER

  sync_bit #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_fill   = from_gray(write_gray_sync) - read_count;
  assign read_enable = read_run & started & (read_fill != 5'd0);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_count <= '0;
      read_gray  <= '0;
      started    <= 1'b0;
    end else begin
      if (read_run && read_fill >= START_LEVEL) begin
        started <= 1'b1;
      end
      if (read_enable) begin
        read_count <= read_count + 5'd1;
        read_gray  <= to_gray(read_count + 5'd1);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= memory[read_count[3:0]];
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      underflow  <= 1'b0;
    end else begin
      read_valid <= read_enable;
      underflow  <= read_run & started & (read_fill == 5'd0);
    end
  end

endmodule
