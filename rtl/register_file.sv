// Core-domain register file behind the APB bridge.
module register_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  input  logic [3:0]       access_strobe,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic             access_error,

  output logic             track_enable,
  output logic [1:0]       frame_lane,
  output logic [23:0]      frame_length,
  output logic [7:0]       track_hold,
  output logic [3:0][5:0]  slice_delay,
  output logic [3:0]       manual_load,
  output logic [3:0][2:0]  manual_deskew,

  output logic             marker_command,
  output logic             frame_start,
  output logic             capture_release,
  output logic             status_clear,

  output logic [3:0]       commit_lin,
  output logic [3:0]       commit_am,
  output logic [7:0]       table_address,
  output logic [63:0]      table_data,
  input  logic             collision,

  input  logic [3:0]       lane_running,
  input  logic [3:0]       lane_overflow,
  input  logic [3:0]       lane_underflow,
  input  logic [3:0][4:0]  lane_lateness,
  input  logic [3:0][2:0]  lane_deskew,
  input  logic [3:0][15:0] step_count,
  input  logic             frame_busy,
  input  logic             front_valid,
  input  logic             front_index,
  input  logic             back_pending,
  input  logic             marker_window,
  input  logic             aligned,
  input  logic             phase_valid,
  input  logic [1:0]       window_lane,
  input  logic [7:0]       phase_rounds,
  input  logic [7:0]       line_period,
  input  logic [3:0][7:0]  line_position,

  output logic [7:0]       capture_word,
  input  logic [63:0]      capture_data
);

  localparam logic [31:0] ID_VALUE = 32'h504D_0100;

  // Word addresses (byte address / 4)
  localparam logic [8:0] ADDR_ID            = 9'h000;
  localparam logic [8:0] ADDR_CONTROL       = 9'h001;
  localparam logic [8:0] ADDR_COMMAND       = 9'h002;
  localparam logic [8:0] ADDR_STATUS        = 9'h003;
  localparam logic [8:0] ADDR_FRAME_LENGTH  = 9'h004;
  localparam logic [8:0] ADDR_TRACK_HOLD    = 9'h005;
  localparam logic [8:0] ADDR_COLLISIONS    = 9'h006;
  localparam logic [8:0] ADDR_LINE_STATUS   = 9'h007;
  localparam logic [8:0] ADDR_LANE_CONFIG0  = 9'h008;
  localparam logic [8:0] ADDR_LANE_CONFIG1  = 9'h009;
  localparam logic [8:0] ADDR_LANE_CONFIG2  = 9'h00A;
  localparam logic [8:0] ADDR_LANE_CONFIG3  = 9'h00B;
  localparam logic [8:0] ADDR_LANE_STATUS0  = 9'h00C;
  localparam logic [8:0] ADDR_LANE_STATUS1  = 9'h00D;
  localparam logic [8:0] ADDR_LANE_STATUS2  = 9'h00E;
  localparam logic [8:0] ADDR_LANE_STATUS3  = 9'h00F;
  localparam logic [8:0] ADDR_TABLE_SELECT  = 9'h010;
  localparam logic [8:0] ADDR_TABLE_DATA_LO = 9'h011;
  localparam logic [8:0] ADDR_TABLE_DATA_HI = 9'h012;
  localparam logic [8:0] ADDR_TABLE_COMMIT  = 9'h013;
  localparam logic [8:0] ADDR_LANE_PHASE0   = 9'h014;
  localparam logic [8:0] ADDR_LANE_PHASE1   = 9'h015;
  localparam logic [8:0] ADDR_LANE_PHASE2   = 9'h016;
  localparam logic [8:0] ADDR_LANE_PHASE3   = 9'h017;

  function automatic logic [31:0] apply_strobe(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      apply_strobe[8*byte_index +: 8] = strobe[byte_index] ? new_value[8*byte_index +: 8]
                                                            : old_value[8*byte_index +: 8];
    end
  endfunction

  // REGISTERS
  logic [3:0][10:0] lane_config;     // {DESKEW, 2'b0, SLICE_DELAY}
  logic [12:0]      table_select;    // {table, 2'b0, lane, word}
  logic [15:0]      collisions;
  logic             capture_pending;
  logic             capture_high;

  // DECODE
  logic [8:0]  word;
  logic [1:0]  lane_index;
  logic        upper_page;
  logic        mapped;
  logic        read_only;
  logic        write_only;
  logic        staging;
  logic        capture;
  logic        error;
  logic        write_enable;
  logic [31:0] read_value;
  logic [31:0] table_data_low;
  logic [31:0] table_data_high;

  assign table_data_low  = table_data[31:0];
  assign table_data_high = table_data[63:32];

  assign word       = access_addr[10:2];
  assign lane_index = access_addr[3:2];
  assign upper_page = (access_addr[15:12] != 4'h0);
  assign capture    = !upper_page && access_addr[11];

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    write_only = 1'b0;
    staging    = 1'b0;
    read_value = '0;

    if (upper_page) begin
      mapped = 1'b0;
    end else if (capture) begin
      read_only = 1'b1;
    end else begin
      case (word)
        ADDR_ID: begin
          read_only  = 1'b1;
          read_value = ID_VALUE;
        end
        ADDR_CONTROL: begin
          read_value = {26'd0, frame_lane, 3'd0, track_enable};
        end
        ADDR_COMMAND: begin
          write_only = 1'b1;
        end
        ADDR_STATUS: begin
          read_only  = 1'b1;
          read_value = {14'd0, aligned, marker_window, back_pending, front_index, front_valid, frame_busy,
                        lane_underflow, lane_overflow, lane_running};
        end
        ADDR_FRAME_LENGTH: begin
          read_value = {8'd0, frame_length};
        end
        ADDR_TRACK_HOLD: begin
          read_value = {24'd0, track_hold};
        end
        ADDR_COLLISIONS: begin
          read_only  = 1'b1;
          read_value = {16'd0, collisions};
        end
        ADDR_LINE_STATUS: begin
          read_only  = 1'b1;
          read_value = {phase_rounds, 7'd0, phase_valid, 6'd0, window_lane, line_period};
        end
        ADDR_LANE_PHASE0, ADDR_LANE_PHASE1, ADDR_LANE_PHASE2, ADDR_LANE_PHASE3: begin
          read_only  = 1'b1;
          read_value = {24'd0, line_position[lane_index]};
        end
        ADDR_LANE_CONFIG0, ADDR_LANE_CONFIG1, ADDR_LANE_CONFIG2, ADDR_LANE_CONFIG3: begin
          read_value = {21'd0, lane_config[lane_index]};
        end
        ADDR_LANE_STATUS0, ADDR_LANE_STATUS1, ADDR_LANE_STATUS2, ADDR_LANE_STATUS3: begin
          read_only  = 1'b1;
          read_value = {step_count[lane_index], 5'd0, lane_deskew[lane_index], 3'd0, lane_lateness[lane_index]};
        end
        ADDR_TABLE_SELECT: begin
          staging    = 1'b1;
          read_value = {19'd0, table_select};
        end
        ADDR_TABLE_DATA_LO: begin
          staging    = 1'b1;
          read_value = table_data_low;
        end
        ADDR_TABLE_DATA_HI: begin
          staging    = 1'b1;
          read_value = table_data_high;
        end
        ADDR_TABLE_COMMIT: begin
          write_only = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // Partial strobes are refused on the table staging registers because a table word is only ever written whole
  assign error = !mapped
              || (access_write && read_only)
              || (access_write && staging && access_strobe != 4'hF)
              || (!access_write && write_only);

  assign write_enable = access && access_write && !error;

  // RESPONSE
  // A capture read takes one more cycle for the SRAM
  assign capture_word = access_addr[10:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done     <= 1'b0;
      access_rdata    <= '0;
      access_error    <= 1'b0;
      capture_pending <= 1'b0;
      capture_high    <= 1'b0;
    end else begin
      access_done     <= 1'b0;
      capture_pending <= 1'b0;

      if (capture_pending) begin
        access_done  <= 1'b1;
        access_rdata <= capture_high ? capture_data[63:32] : capture_data[31:0];
        access_error <= 1'b0;
      end else if (access && capture && !access_write) begin
        capture_pending <= 1'b1;
        capture_high    <= access_addr[2];
      end else if (access) begin
        access_done  <= 1'b1;
        access_rdata <= (access_write || error) ? 32'd0 : read_value;
        access_error <= error;
      end
    end
  end

  // CONFIGURATION
  logic [31:0] control_next;
  logic [31:0] frame_length_next;
  logic [31:0] track_hold_next;
  logic [31:0] lane_config_next;

  assign control_next      = apply_strobe({26'd0, frame_lane, 3'd0, track_enable}, access_wdata, access_strobe);
  assign frame_length_next = apply_strobe({8'd0, frame_length}, access_wdata, access_strobe);
  assign track_hold_next   = apply_strobe({24'd0, track_hold}, access_wdata, access_strobe);
  assign lane_config_next  = apply_strobe({21'd0, lane_config[lane_index]}, access_wdata, access_strobe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      frame_lane   <= '0;
      frame_length <= 24'h00_1000;
      track_hold   <= 8'h40;
      lane_config  <= '0;
      table_select <= '0;
      table_data   <= '0;
      manual_load  <= '0;
    end else begin
      manual_load <= '0;

      if (write_enable) begin
        case (word)
          ADDR_CONTROL: begin
            track_enable <= control_next[0];
            frame_lane   <= control_next[5:4];
          end
          ADDR_FRAME_LENGTH: begin
            frame_length <= frame_length_next[23:0];
          end
          ADDR_TRACK_HOLD: begin
            track_hold <= track_hold_next[7:0];
          end
          ADDR_LANE_CONFIG0, ADDR_LANE_CONFIG1, ADDR_LANE_CONFIG2, ADDR_LANE_CONFIG3: begin
            lane_config[lane_index] <= {lane_config_next[10:8], 2'd0, lane_config_next[5:0]};
            manual_load[lane_index] <= !track_enable;
          end
          ADDR_TABLE_SELECT: begin
            table_select <= {access_wdata[12], 2'd0, access_wdata[9:0]};
          end
          ADDR_TABLE_DATA_LO: begin
            table_data[31:0] <= access_wdata;
          end
          ADDR_TABLE_DATA_HI: begin
            table_data[63:32] <= access_wdata;
          end
          default: begin
          end
        endcase
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_config
    assign slice_delay[lane]   = lane_config[lane][5:0];
    assign manual_deskew[lane] = lane_config[lane][10:8];
  end

  assign table_address = table_select[7:0];

  // COMMANDS AND TABLE COMMIT
  logic command_write;
  logic commit_write;

  assign command_write = write_enable && word == ADDR_COMMAND && access_strobe[0];
  assign commit_write  = write_enable && word == ADDR_TABLE_COMMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_command  <= 1'b0;
      frame_start     <= 1'b0;
      capture_release <= 1'b0;
      status_clear    <= 1'b0;
      commit_lin      <= '0;
      commit_am       <= '0;
    end else begin
      marker_command  <= command_write && access_wdata[0];
      frame_start     <= command_write && access_wdata[1];
      capture_release <= command_write && access_wdata[2];
      status_clear    <= command_write && access_wdata[3];
      commit_lin      <= '0;
      commit_am       <= '0;
      if (commit_write) begin
        commit_lin[table_select[9:8]] <= !table_select[12];
        commit_am[table_select[9:8]]  <= table_select[12];
      end
    end
  end

  // COLLISION COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || status_clear) begin
      collisions <= '0;
    end else if (collision && collisions != 16'hFFFF) begin
      collisions <= collisions + 16'd1;
    end
  end

endmodule
