`timescale 1ns/1ps

module pmod_lane_tb;

  localparam int BINS = pmod_sizes::BINS;
  localparam int SLICE_LATENCY = 5;
  localparam logic [23:0] SAMPLE = 24'h258_320;   // Q 600, I 800
  localparam int WARM_CYCLES = 200;
  localparam int RUN_CYCLES = 150;
  localparam int SETTLE_CYCLES = 20;
  localparam int FALL_READS = 3;
  localparam int RUN_READS = 3;
  localparam int RUN_READ_ROUNDS = 4;
  // Hits that may land after a read of the hit bin. A read three cycles
  // before bin_run falls misses five and a read in the cycle of the fall two,
  // so 8 leaves room for a longer bin pipeline.
  localparam longint LATE_HITS = 8;

  // READ SLOTS
  localparam int FALL_SLOT = 0;
  localparam int RUN_SLOT = FALL_SLOT + FALL_READS;
  localparam int SETTLED_SLOT = RUN_SLOT + RUN_READS;
  localparam int SLOTS = SETTLED_SLOT + BINS;

  // DUT PORTS
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        lane_clk = 0;
  logic        lane_rst_n = 0;
  logic [23:0] slice_code;
  logic [19:0] slice_obs;
  logic [5:0]  align_tag;
  logic        align_toggle;
  logic [23:0] smp_data = SAMPLE;
  logic        smp_valid = 1;
  logic        smp_marker = 0;
  logic [2:0]  cfg_deskew = '0;
  logic        cfg_deskew_load = 0;
  logic [5:0]  smp_tag = '0;
  logic [9:0]  lut_lin_addr;
  logic [7:0]  lut_am_addr;
  logic        bin_run = 0;
  logic [6:0]  bin_addr = '0;
  logic [63:0] bin_data;
  logic        sts_running;
  logic        sts_overflow;
  logic        sts_underflow;
  logic        sts_deskew_busy;
  logic [4:0]  scan_out;

  pmod_lane dut (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .slice_code      (slice_code),
    .slice_obs       (slice_obs),
    .align_tag       (align_tag),
    .align_toggle    (align_toggle),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_marker      (smp_marker),
    .smp_tag         (smp_tag),
    .lut_lin_addr    (lut_lin_addr),
    .lut_lin_data    (16'h0000),
    .lut_am_addr     (lut_am_addr),
    .lut_am_data     (32'h0000_0000),
    .bin_run         (bin_run),
    .bin_clear       (1'b0),
    .bin_addr        (bin_addr),
    .bin_data        (bin_data),
    .cfg_slice_delay (6'(SLICE_LATENCY)),
    .cfg_deskew      (cfg_deskew),
    .cfg_deskew_load (cfg_deskew_load),
    .sts_running     (sts_running),
    .sts_overflow    (sts_overflow),
    .sts_underflow   (sts_underflow),
    .sts_deskew_busy (sts_deskew_busy),
    .sts_clear       (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (5'd0),
    .scan_out        (scan_out)
  );

  slice_model #(.LATENCY(SLICE_LATENCY)) u_slice (
    .lane_clk (lane_clk),
    .code     (slice_code),
    .obs      (slice_obs)
  );

  // RUN CONTROL
  string   test_name;
  real     period_ns = 0.941;
  realtime core_start = 5.0;             // first rising core edge
  real     lane_offset_ps = 317.0;
  int      errors = 0;
  longint  watchdog_ns = 50_000;

  // $finish ends the run only after the current time step, so every check
  // and report later in that step stays silent.
  bit stopped = 0;

  function automatic void finish_run();
    if (stopped)
      return;
    stopped = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (stopped)
      return;
    errors++;
    $display("BENCH FAIL t=%0.3f ns %s", $realtime, message);
    if (errors >= 10)
      finish_run();
  endfunction

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  // CLOCKS
  // Edges are scheduled at absolute times so that rounding to 1 ps never
  // accumulates into a frequency offset between core and lane clocks.
  bit clocks_on = 0;

  initial begin
    longint cycle;
    wait (clocks_on);
    cycle = 0;
    forever begin
      #(core_start + cycle * period_ns - $realtime);
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
      cycle++;
    end
  end

  initial begin
    longint cycle;
    wait (clocks_on);
    cycle = 0;
    forever begin
      #(core_start + cycle * period_ns + lane_offset_ps / 1000.0 - $realtime);
      lane_clk = 1;
      #(period_ns / 2.0);
      lane_clk = 0;
      cycle++;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // SAMPLE TAG
  // The top counts core cycles from its reset
  always @(negedge core_clk) begin
    if (!core_rst_n)
      smp_tag <= '0;
    else
      smp_tag <= smp_tag + 6'd1;
  end

  // CYCLE STEPS
  // Inputs change at the falling edge of core_clk. Verilator lets a process
  // resumed at a rising edge reach the flops at that same edge, so the
  // readout latency would read one cycle short. bin_data is taken at the
  // falling edge two cycles after its address.
  int          slot_pipe [2] = '{-1, -1};
  int          slot_bin [SLOTS];
  string       slot_name [SLOTS];
  logic [63:0] slot_data [SLOTS];
  bit          slot_taken [SLOTS];

  task automatic step(input bit run, input int bin, input int slot, input string name = "");
    @(negedge core_clk);
    if (slot_pipe[1] >= 0) begin
      slot_data[slot_pipe[1]] = bin_data;
      slot_taken[slot_pipe[1]] = 1;
    end
    slot_pipe[1] = slot_pipe[0];
    slot_pipe[0] = slot;
    bin_run = run;
    if (slot >= 0) begin
      bin_addr = 7'(bin);
      slot_bin[slot] = bin;
      slot_name[slot] = name;
      slot_taken[slot] = 0;
    end
  endtask

  task automatic idle(input bit run, input int cycles);
    repeat (cycles)
      step(run, 0, -1);
  endtask

  // BRING-UP
  task automatic bring_up();
    int guard;
    clocks_on = 1;
    wait_core(12);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge lane_clk);
    lane_rst_n = 1;

    guard = 0;
    while (!sts_running && guard < 200) begin
      wait_core(1);
      guard++;
    end
    if (!sts_running) begin
      fail("sts_running still 0 200 core cycles after reset");
      finish_run();
    end
    wait_core(WARM_CYCLES);
  endtask

  // BIN VALUES
  function automatic longint count_of(input logic [63:0] value);
    return longint'(value[23:0]);
  endfunction

  function automatic longint accumulator_of(input logic [63:0] value);
    return longint'($signed(value[63:24]));
  endfunction

  // The hit bin changes while it is read, so a snapshot must be a state
  // it passed through: a whole number of equal errors, no later than the
  // settled count and at most LATE_HITS before it.
  function automatic void check_read(input int slot, input int hit, input logic [63:0] settled, input longint error,
                                     input int round);
    logic [63:0] value;
    longint count;
    value = slot_data[slot];
    if (!slot_taken[slot]) begin
      fail($sformatf("round %0d, bin %0d %s: no value captured", round, slot_bin[slot], slot_name[slot]));
      return;
    end

    if (slot_bin[slot] != hit) begin
      if (value != settled || value != 64'd0)
        fail($sformatf("round %0d, bin %0d %s: reads %h, settles to %h, never hit", round, slot_bin[slot],
                       slot_name[slot], value, settled));
      return;
    end

    count = count_of(value);
    if (accumulator_of(value) != count * error)
      fail($sformatf("round %0d, hit bin %0d %s: reads %h, not %0d hits of error %0d", round, hit,
                     slot_name[slot], value, count, error));
    else if (count > count_of(settled) || count_of(settled) - count > LATE_HITS)
      fail($sformatf("round %0d, hit bin %0d %s: count %0d, settles to %0d", round, hit, slot_name[slot], count,
                     count_of(settled)));
  endfunction

  // BIN READOUT
  // Every round runs the bins for RUN_CYCLES and reads three bins in the
  // three cycles after bin_run falls, a bin further on in every round, so
  // that every bin is read at every offset from the fall. The first rounds
  // also read while bin_run is still 1.
  task automatic run_bin_readout();
    int hit;
    logic [7:0] am_address;
    logic [63:0] settled [BINS];
    longint error;
    longint last_count;
    longint round_hits;
    longint smallest_hits;
    longint largest_hits;

    bring_up();
    am_address = lut_am_addr;
    hit = int'(am_address) * BINS / 256;
    last_count = 0;
    smallest_hits = RUN_CYCLES * BINS;
    largest_hits = 0;

    for (int round = 0; round < BINS; round++) begin
      if (lut_am_addr != am_address)
        fail($sformatf("lut_am_addr %0d with a constant sample, %0d before", lut_am_addr, am_address));

      // run
      if (round < RUN_READ_ROUNDS) begin
        idle(1, RUN_CYCLES - RUN_READS);
        step(1, hit, RUN_SLOT, "3 cycles before the fall");
        step(1, round, RUN_SLOT + 1, "2 cycles before the fall");
        step(1, BINS - 1 - round, RUN_SLOT + 2, "1 cycle before the fall");
      end else begin
        idle(1, RUN_CYCLES);
      end

      // fall
      for (int offset = 0; offset < FALL_READS; offset++)
        step(0, (round + offset) % BINS, FALL_SLOT + offset, $sformatf("in cycle %0d after the fall", offset));
      idle(0, SETTLE_CYCLES);

      // settled values
      for (int bin = 0; bin < BINS; bin++)
        step(0, bin, SETTLED_SLOT + bin, "settled");
      idle(0, 2);
      for (int bin = 0; bin < BINS; bin++)
        settled[bin] = slot_data[SETTLED_SLOT + bin];

      for (int bin = 0; bin < BINS; bin++)
        if (bin != hit && settled[bin] != 64'd0)
          fail($sformatf("round %0d, bin %0d settles to %h, only bin %0d is hit", round, bin, settled[bin], hit));
      round_hits = count_of(settled[hit]) - last_count;
      last_count = count_of(settled[hit]);
      if (round_hits <= 0) begin
        fail($sformatf("round %0d, hit bin %0d settles to %h, no hit in the round", round, hit, settled[hit]));
        continue;
      end
      if (round_hits < smallest_hits)
        smallest_hits = round_hits;
      if (round_hits > largest_hits)
        largest_hits = round_hits;
      error = accumulator_of(settled[hit]) / count_of(settled[hit]);
      if (accumulator_of(settled[hit]) != count_of(settled[hit]) * error)
        fail($sformatf("round %0d, hit bin %0d settles to %h, not a whole number of equal errors", round, hit,
                       settled[hit]));

      // snapshots
      for (int slot = FALL_SLOT; slot < FALL_SLOT + FALL_READS; slot++)
        check_read(slot, hit, settled[slot_bin[slot]], error, round);
      if (round < RUN_READ_ROUNDS)
        for (int slot = RUN_SLOT; slot < RUN_SLOT + RUN_READS; slot++)
          check_read(slot, hit, settled[slot_bin[slot]], error, round);
    end

    if (sts_overflow || sts_underflow)
      fail($sformatf("sts_overflow %b, sts_underflow %b", sts_overflow, sts_underflow));
    if (!stopped)
      $display("bin_readout: hit bin %0d, error %0d, %0d to %0d hits a round, %0d in all", hit, error,
               smallest_hits, largest_hits, last_count);
    finish_run();
  endtask

  // SAMPLE STREAM
  // 64 phases on one circle, one a core cycle, so that every word in a
  // stretch of 64 lane edges has its own code.
  localparam int STREAM = 64;
  localparam real STREAM_RADIUS = 1500.0;

  logic [23:0] stream [STREAM];
  bit          stream_on = 0;
  int          stream_index = 0;

  initial begin
    for (int n = 0; n < STREAM; n++) begin
      real angle;
      logic signed [11:0] i;
      logic signed [11:0] q;
      angle = 2.0 * 3.14159265358979 * (real'(n) + 0.3) / real'(STREAM);
      i = 12'($rtoi(STREAM_RADIUS * $cos(angle)));
      q = 12'($rtoi(STREAM_RADIUS * $sin(angle)));
      stream[n] = {q, i};
    end
  end

  always @(negedge core_clk) begin
    if (stream_on) begin
      smp_data <= stream[stream_index];
      stream_index <= (stream_index + 1) % STREAM;
    end
  end

  // SLICE MONITOR
  // Each lane edge pairs the word at the slice with the tag of the word read
  // from the code buffer at that edge. With deskew d the slice shows the word
  // read d edges earlier, whose tag is d less.
  logic [23:0] code_of_tag [64];
  bit          tag_known [64];
  bit          learning = 0;
  bit          watching = 0;
  int          expected_delay = 0;
  int          watched_edges = 0;

  function automatic logic [5:0] tag_of(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  always @(negedge lane_clk) begin
    logic [5:0] tag;
    tag = tag_of(align_tag);
    if (learning) begin
      if (tag_known[tag] && code_of_tag[tag] != slice_code)
        fail($sformatf("deskew 0: tag %0d shows %h and %h", tag, code_of_tag[tag], slice_code));
      code_of_tag[tag] = slice_code;
      tag_known[tag] = 1;
    end
    if (watching) begin
      if (slice_code != code_of_tag[6'(tag - 6'(expected_delay))])
        fail($sformatf("deskew %0d: tag %0d shows %h, the word of tag %0d is %h", expected_delay, tag, slice_code,
                       6'(tag - 6'(expected_delay)), code_of_tag[6'(tag - 6'(expected_delay))]));
      watched_edges++;
    end
  end

  // DESKEW LOAD
  // Each load is followed by other settings on cfg_deskew in every cycle and
  // by a second pulse while the first crosses. The lane must keep the setting
  // of the accepted pulse and ignore the second.
  localparam int LOAD_SETTINGS [8] = '{3, 7, 2, 5, 0, 6, 1, 4};
  localparam int LOAD_GUARD = 40;
  localparam int WATCH_EDGES = 128;

  task automatic load_deskew(input int setting);
    int guard;
    @(negedge core_clk);
    cfg_deskew = 3'(setting);
    cfg_deskew_load = 1;
    @(negedge core_clk);
    cfg_deskew_load = 0;
    cfg_deskew = 3'(setting) ^ 3'd5;
    if (!sts_deskew_busy)
      fail($sformatf("deskew %0d: sts_deskew_busy 0 after the pulse", setting));
    @(negedge core_clk);
    cfg_deskew = 3'(setting) ^ 3'd2;
    cfg_deskew_load = 1;
    @(negedge core_clk);
    cfg_deskew_load = 0;
    guard = 0;
    while (sts_deskew_busy && guard < LOAD_GUARD) begin
      cfg_deskew = 3'($urandom_range(7));
      if (cfg_deskew == 3'(setting))
        cfg_deskew = ~cfg_deskew;
      @(negedge core_clk);
      guard++;
    end
    if (sts_deskew_busy)
      fail($sformatf("deskew %0d: sts_deskew_busy still 1 %0d cycles after the pulse", setting, LOAD_GUARD));
    cfg_deskew = ~3'(setting);
    wait_core(10);
  endtask

  task automatic watch(input int setting);
    expected_delay = setting;
    watched_edges = 0;
    watching = 1;
    wait_core(WATCH_EDGES);
    watching = 0;
  endtask

  task automatic run_deskew_load();
    int known;
    bit distinct;
    stream_on = 1;
    bring_up();

    learning = 1;
    wait_core(2 * STREAM);
    learning = 0;
    known = 0;
    distinct = 1;
    for (int tag = 0; tag < 64; tag++) begin
      known += int'(tag_known[tag]);
      for (int other = 0; other < tag; other++)
        if (tag_known[tag] && tag_known[other] && code_of_tag[tag] == code_of_tag[other])
          distinct = 0;
    end
    if (known != 64 || !distinct) begin
      fail($sformatf("deskew 0: %0d of 64 tags seen, codes distinct %b", known, distinct));
      finish_run();
    end

    foreach (LOAD_SETTINGS[n]) begin
      load_deskew(LOAD_SETTINGS[n]);
      watch(LOAD_SETTINGS[n]);
    end

    if (sts_overflow || sts_underflow)
      fail($sformatf("sts_overflow %b, sts_underflow %b", sts_overflow, sts_underflow));
    if (!stopped)
      $display("deskew_load: %0d loads, each held against other settings on cfg_deskew, %0d edges watched a load",
               $size(LOAD_SETTINGS), WATCH_EDGES);
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "bin_readout": run_bin_readout();
      "deskew_load": run_deskew_load();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bin_readout";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    run_test();
  end

endmodule
