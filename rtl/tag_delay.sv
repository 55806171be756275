// Lane-side delay of the code tag by the slice round trip.
module tag_delay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [5:0] delay,      // quasi-static, from the core domain
  input  logic       in_valid,
  input  logic [5:0] in_tag,
  output logic       out_valid,
  output logic [5:0] out_tag
);

  logic [6:0] history [64];      // {valid, tag}
  logic [5:0] write_index;
  logic [5:0] read_index;
  logic [5:0] written;           // entries written since the lane side started

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    history[write_index] <= {in_valid, in_tag};
  end

  // Entries from before a restart are ignored. Their tags left the core
  // side so long ago that the loop delay entry may have been rewritten.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      written <= '0;
    end else if (written != 6'd63) begin
      written <= written + 6'd1;
    end
  end

  // OUTPUT REGISTER
  assign read_index = write_index - delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (delay == 6'd0) begin
      out_valid <= in_valid;
    end else begin
      out_valid <= history[read_index][6] & (written >= delay);
    end
  end

  always_ff @(posedge clk) begin
    if (delay == 6'd0) begin
      out_tag <= in_tag;
    end else begin
      out_tag <= history[read_index][5:0];
    end
  end

endmodule
