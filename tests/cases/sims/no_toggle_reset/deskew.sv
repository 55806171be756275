// Programmable delay of zero to seven lane cycles, loaded from the core side.
module deskew #(
  parameter int WIDTH = 31
) (
  // CORE SIDE
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [2:0]       setting_in,
  input  logic             load,
  output logic             busy,

  // LANE SIDE
  input  logic             lane_clk,
  input  logic             lane_rst_n,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_word
);

  logic [2:0]       setting_hold;   // stable while the toggle crosses
  logic             load_toggle;
  logic             load_accept;
  logic             ack_sync;
  logic             load_sync;
  logic             load_seen;
  logic [2:0]       setting;
  logic [WIDTH:0]   line [7];

  // CORE SIDE LOAD
  assign load_accept = load & ~busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      setting_hold <= '0;
      busy         <= 1'b0;
    end else begin
      if (load_accept) begin
        setting_hold <= setting_in;
      end
      load_toggle <= load_toggle ^ load_accept;
      busy        <= load_toggle ^ load_accept ^ ack_sync;
    end
  end

  // The acknowledge is not reset, so that after a core reset the side stays
  // busy until the lane has followed the cleared toggle.
  sync_bit u_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (load_seen),
    .q     (ack_sync)
  );

  // LANE SIDE SETTING
  sync_bit u_load_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (load_toggle),
    .q     (load_sync)
  );

  always_ff @(posedge lane_clk) begin
    load_seen <= load_sync;
  end

  // A load that arrives while the lane restarts is acknowledged and dropped
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || clear) begin
      setting <= '0;
    end else if (load_sync != load_seen) begin
      setting <= setting_hold;
    end
  end

  // DELAY LINE
  always_ff @(posedge lane_clk) begin
    line[0] <= {in_valid, in_word};
    for (int i = 1; i < 7; i++) begin
      line[i] <= line[i-1];
    end
  end

  always_comb begin
    if (setting == 3'd0) begin
      {out_valid, out_word} = {in_valid, in_word};
    end else begin
      {out_valid, out_word} = line[setting - 3'd1];
    end
  end

endmodule
