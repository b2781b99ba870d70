// AHB-Lite host slave

module pdoa_ahb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_released,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         core_enable_seen,
  input  logic         core_in_reset,
  output logic         cfg_enable,
  output logic [19:0]  cfg_start_freq,
  output logic [5:0]   cfg_gain_shift,
  output logic [9:0]   cfg_window_start,
  output logic [3:0]   cfg_window_log2,
  output logic [7:0]   cfg_threshold,
  output logic [15:0]  cfg_cal_offset,
  output logic [511:0] cfg_angle_table,
  output logic         host_start,
  output logic [12:0]  host_data,
  output logic         host_abort,
  input  logic         host_busy,
  input  logic         host_done,
  input  logic [32:0]  host_resp
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ACCESS,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND,
    BUS_START,
    BUS_WAIT,
    BUS_ANSWER
  } bus_state_t;

  // Word addresses
  localparam logic [13:0] WORD_CTRL = 14'd0;
  localparam logic [13:0] WORD_STATUS = 14'd1;
  localparam logic [13:0] WORD_START_FREQ = 14'd2;
  localparam logic [13:0] WORD_LOOP = 14'd3;
  localparam logic [13:0] WORD_SEARCH = 14'd4;
  localparam logic [13:0] WORD_CAL = 14'd5;

  localparam logic [9:0] LAST_TAP = 10'd1015;
  localparam logic [3:0] LARGEST_WINDOW_LOG2 = 4'd8;

  // Bus state
  bus_state_t  bus_state;
  bus_state_t  next_state;
  logic        bus_ready;
  logic [4:0]  register_index;
  logic        access_write;
  logic        ctrl_write;
  logic        cfg_write;
  logic [31:0] answer;
  logic [31:0] register_data;

  // Configuration
  logic        enable;
  logic        cfg_clk;
  logic [19:0] start_freq;
  logic [5:0]  gain_shift;
  logic [9:0]  window_start;
  logic [3:0]  window_log2;
  logic [7:0]  threshold;
  logic [15:0] cal_offset;
  logic [31:0] angle_entry [16];

  // Address phase held over the end of a reset
  logic        held_pending;
  logic [15:0] held_haddr;
  logic        held_hwrite;
  logic [2:0]  held_hsize;
  logic        replay;
  logic [15:0] phase_haddr;
  logic        phase_hwrite;
  logic [2:0]  phase_hsize;

  // Decode the address phase
  logic        transfer;
  logic        word_transfer;
  logic [13:0] word_address;
  logic        select_ctrl;
  logic        select_cfg;
  logic        select_angle;
  logic        select_cir;
  logic        select_host;
  logic        enable_after_write;
  logic        cfg_locked;

  // Hold an address phase sampled in the last two cycles of a reset
  // The bus master may leave reset up to two edges before the slave does. Its first
  // transfer is kept in these registers, which the reset does not clear, and its data
  // phase waits. While the port reset is still low they clear on a waiting data phase,
  // so they hold nothing unknown after power-up.
  always_ff @(posedge clk) begin
    held_pending <= (ahb_hready & ahb_hsel & ahb_htrans[1] & !rst_n)
                  | (!ahb_hready & held_pending & port_released & !rst_n);
  end

  always_ff @(posedge clk) begin
    if (ahb_hready && !rst_n) begin
      held_haddr <= ahb_haddr;
      held_hwrite <= ahb_hwrite;
      held_hsize <= ahb_hsize;
    end
  end

  // Serve the held transfer at the first edge after the reset
  assign replay = rst_n && held_pending;
  assign phase_haddr = replay ? held_haddr : ahb_haddr;
  assign phase_hwrite = replay ? held_hwrite : ahb_hwrite;
  assign phase_hsize = replay ? held_hsize : ahb_hsize;

  assign transfer = replay || (ahb_hsel && ahb_hready && ahb_htrans[1]);
  assign word_transfer = phase_hsize == 3'd2 && phase_haddr[1:0] == 2'd0;
  assign word_address = phase_haddr[15:2];
  assign select_ctrl = word_address == WORD_CTRL;
  assign select_angle = phase_haddr[15:6] == 10'd1;
  assign select_cfg = word_address == WORD_START_FREQ
                   || word_address == WORD_LOOP
                   || word_address == WORD_SEARCH
                   || word_address == WORD_CAL
                   || select_angle;
  assign select_cir = phase_haddr[15:14] == 2'b01;
  assign select_host = word_address == WORD_STATUS || (select_cir && phase_haddr[12:3] <= LAST_TAP);

  // Lock the configuration from the CTRL write that sets enable
  // A CTRL write that completes at this edge comes before the address phase
  // sampled at it, and its data already counts as the enable. Without this a
  // configuration write could land while the core copies the registers.
  assign enable_after_write = ctrl_write && ahb_hwdata[0];
  assign cfg_locked = enable || enable_after_write || core_enable_seen;

  always_comb begin
    if (!transfer) begin
      next_state = BUS_IDLE;
    end else if (!word_transfer) begin
      next_state = BUS_ERROR_FIRST;
    end else if (select_ctrl) begin
      next_state = BUS_ACCESS;
    end else if (select_cfg && !(phase_hwrite && cfg_locked)) begin
      next_state = BUS_ACCESS;
    end else if (select_host && !phase_hwrite && !core_in_reset) begin
      next_state = BUS_START;
    end else begin
      next_state = BUS_ERROR_FIRST;
    end
  end

  assign bus_ready = bus_state == BUS_IDLE
                  || bus_state == BUS_ACCESS
                  || bus_state == BUS_ERROR_SECOND
                  || bus_state == BUS_ANSWER;

  // Step the bus state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
    end else begin
      case (bus_state)
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
        end

        BUS_START: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (!host_busy) begin
            bus_state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (host_done) begin
            bus_state <= host_resp[32] ? BUS_ERROR_FIRST : BUS_ANSWER;
          end
        end

        default: begin
          bus_state <= next_state;
        end
      endcase
    end
  end

  // Register the accepted address phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_index <= '0;
      access_write <= 1'b0;
      host_data <= '0;
    end else if (bus_ready && transfer) begin
      register_index <= phase_haddr[6:2];
      access_write <= phase_hwrite;
      host_data <= select_cir ? {1'b1, phase_haddr[13:2]} : 13'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_write <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      ctrl_write <= bus_ready && next_state == BUS_ACCESS && phase_hwrite && select_ctrl;
      cfg_write <= bus_ready && next_state == BUS_ACCESS && phase_hwrite && select_cfg;
    end
  end

  // Handshake to the core
  assign host_start = bus_state == BUS_START && !host_busy && !core_in_reset;
  assign host_abort = bus_state == BUS_WAIT && core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= '0;
    end else if (bus_state == BUS_WAIT && host_done) begin
      answer <= host_resp[31:0];
    end
  end

  // Enable, on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (ctrl_write) begin
      enable <= ahb_hwdata[0];
    end
  end

  // Gate the configuration clock to accepted writes and reset
  pdoa_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  // Write the configuration
  // The gated clock ticks only on an accepted write or in reset, and the
  // register index alone selects the target.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      start_freq <= '0;
      gain_shift <= 6'd14;
      window_start <= 10'd512;
      window_log2 <= 4'd6;
      threshold <= 8'd64;
      cal_offset <= '0;
      for (int segment = 0; segment < 16; segment++) begin
        angle_entry[segment] <= {16'h1000, segment[3:0], 12'h000};
      end
    end else begin
      case (register_index)
        WORD_START_FREQ[4:0]: begin
          start_freq <= ahb_hwdata[19:0];
        end

        WORD_LOOP[4:0]: begin
          gain_shift <= ahb_hwdata[5:0];
        end

        WORD_SEARCH[4:0]: begin
          window_start <= ahb_hwdata[9:0] > LAST_TAP ? LAST_TAP : ahb_hwdata[9:0];
          window_log2 <= ahb_hwdata[19:16] > LARGEST_WINDOW_LOG2 ? LARGEST_WINDOW_LOG2 : ahb_hwdata[19:16];
          threshold <= ahb_hwdata[31:24];
        end

        WORD_CAL[4:0]: begin
          cal_offset <= ahb_hwdata[15:0];
        end

        default: begin
          if (register_index[4]) begin
            angle_entry[register_index[3:0]] <= ahb_hwdata;
          end
        end
      endcase
    end
  end

  // Read back
  always_comb begin
    register_data = '0;
    case (register_index)
      WORD_CTRL[4:0]: begin
        register_data[2:0] = {core_in_reset, core_enable_seen, enable};
      end

      WORD_START_FREQ[4:0]: begin
        register_data[19:0] = start_freq;
      end

      WORD_LOOP[4:0]: begin
        register_data[5:0] = gain_shift;
      end

      WORD_SEARCH[4:0]: begin
        register_data[9:0] = window_start;
        register_data[19:16] = window_log2;
        register_data[31:24] = threshold;
      end

      WORD_CAL[4:0]: begin
        register_data[15:0] = cal_offset;
      end

      default: begin
        if (register_index[4]) begin
          register_data = angle_entry[register_index[3:0]];
        end
      end
    endcase
  end

  // Drive the response
  // In a fabric reset the slave shows ready and OKAY from the moment the reset is
  // asserted, ahead of the first edge that clears the state. A transfer held over
  // the release waits only once the port has been seen high: the port reset clears
  // that flop at once, so a new reset, or power-up, ends the wait whatever the held
  // flag, which has no reset, holds.
  assign ahb_hreadyout = !(held_pending && port_released) && (!rst_n || bus_ready);
  assign ahb_hresp = rst_n && (bus_state == BUS_ERROR_FIRST || bus_state == BUS_ERROR_SECOND);

  always_comb begin
    if (bus_state == BUS_ANSWER) begin
      ahb_hrdata = answer;
    end else if (bus_state == BUS_ACCESS && !access_write) begin
      ahb_hrdata = register_data;
    end else begin
      ahb_hrdata = '0;
    end
  end

  // Configuration outputs
  assign cfg_enable = enable;
  assign cfg_start_freq = start_freq;
  assign cfg_gain_shift = gain_shift;
  assign cfg_window_start = window_start;
  assign cfg_window_log2 = window_log2;
  assign cfg_threshold = threshold;
  assign cfg_cal_offset = cal_offset;

  for (genvar segment = 0; segment < 16; segment++) begin : g_angle
    assign cfg_angle_table[32 * segment +: 32] = angle_entry[segment];
  end

endmodule
