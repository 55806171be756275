`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 4;
  localparam real CORE_HIGH = 0.470;       // 941 ps at the 1 ps resolution
  localparam real CORE_LOW = 0.471;
  localparam real PCLK_PERIOD = 5.0;
  localparam real RESET_NS = 60.0;        // twelve pclk and 63 core cycles
  localparam real SETTLE_NS = 20.0;       // three pclk edges of synchronizer latency and one spare
  localparam real WINDOW_NS = 600.0;

  // DUT PORTS
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic [95:0] dfe_data = '0;
  logic        dfe_valid = 0;
  logic [3:0]  lane_clk = '0;
  logic [3:0]  lane_rst_n = '0;
  logic [23:0] slice_code [LANES];
  logic [19:0] slice_obs [LANES];
  logic        pclk = 0;
  logic        presetn = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [22:0] scan_out;

  pmod dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dfe_data    (dfe_data),
    .dfe_valid   (dfe_valid),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .slice0_code (slice_code[0]),
    .slice1_code (slice_code[1]),
    .slice2_code (slice_code[2]),
    .slice3_code (slice_code[3]),
    .slice0_obs  (slice_obs[0]),
    .slice1_obs  (slice_obs[1]),
    .slice2_obs  (slice_obs[2]),
    .slice3_obs  (slice_obs[3]),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (23'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Each lane clock runs at the core period, shifted by a fifth of a period per lane
  initial begin
    forever begin
      #(CORE_LOW);
      core_clk = 1;
      #(CORE_HIGH);
      core_clk = 0;
    end
  end

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    initial begin
      #((CORE_HIGH + CORE_LOW) * (k + 1) / 5.0);
      forever begin
        #(CORE_LOW);
        lane_clk[k] = 1;
        #(CORE_HIGH);
        lane_clk[k] = 0;
      end
    end

    // A defined observation sample that changes every lane cycle
    always @(posedge lane_clk[k]) begin
      slice_obs[k] <= slice_obs[k] + 20'h0_1043;
    end
  end

  // APB READ
  task automatic apb_read(input logic [15:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  logic [15:0] read_address [] = '{16'h000, 16'h004, 16'h00C, 16'h010, 16'h014, 16'h018, 16'h020, 16'h024,
                                   16'h028, 16'h02C, 16'h030, 16'h034, 16'h038, 16'h03C, 16'h040, 16'h044,
                                   16'h048};
  string       vcd_name;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      slice_obs[k] = '0;
    end
    if (!$value$plusargs("vcd=%s", vcd_name)) begin
      vcd_name = "reset_x.vcd";
    end

    #(RESET_NS);
    core_rst_n = 1;
    lane_rst_n = '1;
    presetn = 1;

    // The dump starts with the value of every signal at the window opening
    #(SETTLE_NS);
    $dumpfile(vcd_name);
    $dumpvars(0, dut);

    // Status and configuration reads while the lanes start
    foreach (read_address[n]) begin
      apb_read(read_address[n]);
    end

    if ($realtime < RESET_NS + SETTLE_NS + WINDOW_NS) begin
      #(RESET_NS + SETTLE_NS + WINDOW_NS - $realtime);
    end
    $display("reset_x_tb: window %0.1f ns to %0.1f ns dumped", RESET_NS + SETTLE_NS, $realtime);
    $finish;
  end

endmodule
