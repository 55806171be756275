// Deskew tracking, manual deskew loads and alignment marker issue.
module deskew_control (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             track_enable,
  input  logic [7:0]       track_hold,
  input  logic             marker_command,
  input  logic             step_count_clear,
  input  logic [3:0]       manual_load,
  input  logic [3:0][2:0]  manual_deskew,

  input  logic [3:0][4:0]  lane_lateness,
  input  logic             phase_valid,
  input  logic [3:0][4:0]  newest_lateness,
  input  logic [3:0]       lane_running,
  input  logic [3:0]       lane_deskew_busy,
  output logic [3:0][2:0]  deskew,         // setting in use, held while a load crosses
  output logic [3:0]       deskew_load,

  output logic             marker,
  output logic             marker_window,
  output logic [3:0][4:0]  filtered_lateness,
  output logic             aligned,
  output logic [3:0][15:0] step_count
);

  localparam int MARKER_WINDOW = 96;

  // sts_deskew_busy rises only after the load pulse has reached the lane, so busy
  // is not trusted for a short guard time after each load
  localparam int LOAD_GUARD = 3;

  // A restart of any lane can move the window and so every lane's lateness,
  // and a lane reads nothing meaningful until it has started reading.
  localparam int SETTLE_CYCLES = 64;

  logic [7:0]      hold_readings;
  logic [6:0]      window_count;
  logic [6:0]      settle_count;
  logic            settled;
  logic [3:0]      lateness_valid;
  logic            tracking;
  logic [4:0]      target;
  logic [3:0][2:0] desired;
  logic [3:0]      lane_idle;
  logic            step_enable;

  assign hold_readings = (track_hold < 8'd2) ? 8'd2 : track_hold;

  // MARKER AND WINDOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker       <= 1'b0;
      window_count <= '0;
    end else begin
      marker <= marker_command;
      if (marker_command) begin
        window_count <= 7'(MARKER_WINDOW);
      end else if (window_count != '0) begin
        window_count <= window_count - 7'd1;
      end
    end
  end

  assign marker_window = (window_count != '0);

  // SETTLE
  always_ff @(posedge clk) begin
    if (!rst_n || !(&lane_running) || !phase_valid) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  assign settled = (settle_count == 7'(SETTLE_CYCLES));

  // LATENESS FILTER AND HOLD
  for (genvar lane = 0; lane < 4; lane++) begin : g_filter

    logic [3:0] reading_count;
    logic [4:0] reading_max;
    logic [4:0] window_max;
    logic [4:0] reading;
    logic       reading_valid;
    logic [4:0] candidate;
    logic [7:0] hold_count;
    logic [7:0] needed;

    assign window_max = (lane_lateness[lane] > reading_max) ? lane_lateness[lane] : reading_max;

    // Maximum over 16 consecutive readings
    always_ff @(posedge clk) begin
      if (!rst_n || !settled) begin
        reading_count <= '0;
        reading_max   <= '0;
        reading_valid <= 1'b0;
      end else begin
        reading_count <= reading_count + 4'd1;
        reading_valid <= (reading_count == 4'd15);
        if (reading_count == 4'd15) begin
          reading     <= window_max;
          reading_max <= '0;
        end else begin
          reading_max <= window_max;
        end
      end
    end

    // The first value is taken after two equal readings, so that a lane dithering at the
    // cut settles on one of its two values. A change must hold for hold_readings.
    assign needed = lateness_valid[lane] ? hold_readings : 8'd2;

    always_ff @(posedge clk) begin
      if (!rst_n || !settled) begin
        filtered_lateness[lane] <= '0;
        lateness_valid[lane]    <= 1'b0;
        candidate               <= '0;
        hold_count              <= '0;
      end else if (reading_valid) begin
        if (lateness_valid[lane] && reading == filtered_lateness[lane]) begin
          hold_count <= '0;
        end else if (hold_count != '0 && reading == candidate && hold_count + 8'd1 < needed) begin
          hold_count <= hold_count + 8'd1;
        end else if (hold_count != '0 && reading == candidate) begin
          filtered_lateness[lane] <= reading;
          lateness_valid[lane]    <= 1'b1;
          hold_count              <= '0;
        end else begin
          candidate  <= reading;
          hold_count <= 8'd1;
        end
      end
    end

  end

  // TARGET
  // Lanes are equalized on lateness less deskew, with the latest lane at deskew 0.
  // The wanted settings are registered on the same edge as tracking, from the same
  // accepted latenesses, so that no step is taken toward a setting formed without
  // a lane that has just been accepted.
  logic [4:0] max01;
  logic [4:0] max23;

  assign max01 = (filtered_lateness[0] > filtered_lateness[1]) ? filtered_lateness[0] : filtered_lateness[1];
  assign max23 = (filtered_lateness[2] > filtered_lateness[3]) ? filtered_lateness[2] : filtered_lateness[3];
  assign target = (max01 > max23) ? max01 : max23;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else begin
      tracking <= &(lane_running & lateness_valid);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_desired

    logic [4:0] difference;

    assign difference = target - filtered_lateness[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desired[lane] <= '0;
      end else if (target < filtered_lateness[lane]) begin
        desired[lane] <= '0;
      end else if (difference > 5'd7) begin
        desired[lane] <= 3'd7;
      end else begin
        desired[lane] <= difference[2:0];
      end
    end

  end

  assign step_enable = track_enable && tracking;

  // LOADS AND STEPS
  for (genvar lane = 0; lane < 4; lane++) begin : g_load

    logic       reload_pending;
    logic       manual_pending;
    logic [2:0] manual_value;
    logic [2:0] guard_count;
    logic       reload_allowed;
    logic       load_allowed;

    // The reload after a restart only restores the setting in use and must land before the
    // restarted stream is read, so the marker window does not hold it.
    assign reload_allowed = lane_running[lane]
                         && !lane_deskew_busy[lane]
                         && guard_count == '0;
    assign load_allowed = reload_allowed
                       && !marker_window
                       && !marker_command;

    assign lane_idle[lane] = !reload_pending
                          && !manual_pending
                          && guard_count == '0
                          && !lane_deskew_busy[lane]
                          && desired[lane] == deskew[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deskew[lane]      <= '0;
        deskew_load[lane] <= 1'b0;
        reload_pending    <= 1'b1;
        manual_pending    <= 1'b0;
        manual_value      <= '0;
        guard_count       <= '0;
        step_count[lane]  <= '0;
      end else begin
        deskew_load[lane] <= 1'b0;

        if (guard_count != '0) begin
          guard_count <= guard_count - 3'd1;
        end

        if (manual_load[lane]) begin
          manual_pending <= 1'b1;
          manual_value   <= manual_deskew[lane];
        end

        if (step_count_clear) begin
          step_count[lane] <= '0;
        end

        // A restarted lane gets the setting in use again, whatever its slice side kept
        if (!lane_running[lane]) begin
          reload_pending <= 1'b1;
        end else if (reload_allowed && reload_pending) begin
          deskew_load[lane] <= 1'b1;
          reload_pending    <= 1'b0;
          guard_count       <= 3'(LOAD_GUARD);
        end else if (load_allowed && manual_pending && !manual_load[lane]) begin
          deskew[lane]      <= manual_value;
          deskew_load[lane] <= 1'b1;
          manual_pending    <= 1'b0;
          guard_count       <= 3'(LOAD_GUARD);
        end else if (load_allowed && !manual_pending && step_enable && desired[lane] != deskew[lane]) begin
          deskew[lane]      <= (desired[lane] > deskew[lane]) ? deskew[lane] + 3'd1 : deskew[lane] - 3'd1;
          deskew_load[lane] <= 1'b1;
          guard_count       <= 3'(LOAD_GUARD);
          if (!step_count_clear && step_count[lane] != 16'hFFFF) begin
            step_count[lane] <= step_count[lane] + 16'd1;
          end
        end
      end
    end

  end

  // ALIGNED
  // The newest round must agree with the accepted latenesses, so that a marker
  // never goes out on a phase set that the detector no longer measures.
  logic current;

  assign current = (newest_lateness == filtered_lateness);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else begin
      aligned <= tracking && (&lane_idle) && current;
    end
  end

endmodule
