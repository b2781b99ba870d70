// Marlstone-PDOA top-level testbench

module pdoa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = pdoa_pkg::LANES;
  localparam int TAPS = 1016;
  localparam int DEADLINE = (1024 + 80 * LANES) / LANES;
  localparam int SLOW_DEADLINE = 4 * DEADLINE + 1000;

  // Ready bounds in core cycles. The specification gives 32; the reset bound adds the two-flop synchronizer, and the
  // enable bound adds the write's data phase, one fabric cycle of register delay and the synchronizer.
  localparam int READY_AFTER_TAKE = 32;
  localparam int READY_AFTER_RESET = 34;
  localparam int READY_AFTER_ENABLE = 45;

  // The fabric reset ends at the second fabric edge after fab_rst_n rises. An address phase taken at the first or
  // second edge is held and served as if taken at the third.
  localparam int FAB_RESET_EDGES = 2;

  // what the master offers in the last fabric cycle of a reset
  localparam int OFFER_RANDOM = 0;
  localparam int OFFER_NONE = 1;
  localparam int OFFER_CTRL_WRITE = 2;

  // case storage
  localparam int RX_WORDS = 1 << 22;
  localparam int CFG_WORDS = 4096;
  localparam int MAX_PREAMBLES = 2000;
  localparam int CIR_WORDS = 2 * TAPS;
  localparam int GENERATED_WORDS = 4096;

  // register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CIR = 16'h4000;
  localparam int CFG_REGISTERS = 20;

  // core states
  localparam int IDLE = 0;
  localparam int ACCUMULATE = 1;
  localparam int DRAIN = 2;
  localparam int SEARCH = 3;
  localparam int REFETCH = 4;
  localparam int PHASE = 5;
  localparam int RESULT = 6;
  localparam int ANY = -1;

  // result expectations
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_DUE = 1;
  localparam int EXPECT_MAYBE = 2;
  localparam int OUTCOME_ACCEPTED = 1;
  localparam int OUTCOME_DROPPED = 2;

  // res_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // AHB responses wanted by a check
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int SLOTS = 256;

  // ports
  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [7:0]  rxa_i = '0;
  logic [7:0]  rxa_q = '0;
  logic [7:0]  rxb_i = '0;
  logic [7:0]  rxb_q = '0;
  logic        rx_valid = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  pdoa dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .rxa_i(rxa_i),
    .rxa_q(rxa_q),
    .rxb_i(rxb_i),
    .rxb_q(rxb_q),
    .rx_valid(rx_valid),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run bookkeeping
  string  test_name = "";
  longint check_count = 0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint watchdog_cycles = 4_000_000;
  bit     monitors_on = 1'b0;
  event   core_tick;
  event   fab_tick;
  real    period_ns = 1.0;
  real    fab_offset_ns = 1.37;
  bit     clocks_set = 1'b0;

  // Print the failure first, because the simulator may stop at $error.
  task automatic fail(input string message);
    $display("BENCH FAIL [core cycle %0d] %s", core_cycle, message);
    $error("%s", message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[core cycle %0d] %s", core_cycle, message);
  endtask

  // clocks
  initial begin
    wait (clocks_set);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_set);
    #(fab_offset_ns);
    forever #2.5 fab_clk = ~fab_clk;
  end

  // ---------------------------------------------------------------------
  // Test vectors

  logic [31:0] case_cfg [CFG_WORDS];
  logic [31:0] case_rx [RX_WORDS];
  logic [63:0] case_res [MAX_PREAMBLES];
  logic [9:0]  case_peak [MAX_PREAMBLES];
  logic [47:0] case_cir [CIR_WORDS];
  int          case_count [MAX_PREAMBLES];
  int          case_period [MAX_PREAMBLES];
  longint      case_offset [MAX_PREAMBLES];
  int          case_preambles = 0;
  longint      case_samples = 0;
  string       case_name = "";

  logic [31:0] generated [GENERATED_WORDS];

  function automatic logic [31:0] case_sample(input int p, input int n);
    longint index;
    index = case_offset[p] + ((case_period[p] != 0) ? (n % case_period[p]) : n);
    return case_rx[index];
  endfunction

  // ---------------------------------------------------------------------
  // Arithmetic from the specification

  int          sine_quarter [257];
  logic [31:0] angle_words [16];

  initial begin
    for (int m = 0; m <= 256; m++) sine_quarter[m] = int'(511.0 * $sin(2.0 * 3.14159265358979323846 * m / 1024.0));
  end

  // ---------------------------------------------------------------------
  // Sample port driver

  // result expected from the last preamble
  int          expect_kind = EXPECT_NONE;
  logic [60:0] expect_body = '0;
  bit          expect_searched = 1'b0;
  logic [9:0]  expect_peak = '0;
  int          expect_samples = 0;
  longint      expect_end = 0;
  bit          expect_ready_high = 1'b0;
  int          seq_next = 0;
  int          last_outcome = 0;
  longint      last_take_cycle = 0;
  logic [63:0] last_result = '0;
  longint      ready_at = 0;
  longint      results_taken = 0;
  longint      worst_latency = -1;
  longint      samples_returned = 0;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  int          core_reset_edges = 0;

  // core-side status as the bench knows it
  bit          seq_known = 1'b0;
  int          seq_value = 0;
  bit          peak_known = 1'b0;
  logic [9:0]  peak_value = '0;
  bit          overrun_known = 1'b1;
  int          overrun_count = 0;

  // preamble being sent
  int          drive_left = 0;
  int          drive_index = 0;
  bit          drive_generated = 1'b0;
  int          drive_preamble = 0;
  bit          drive_active = 1'b0;
  int          plan_kind = EXPECT_NONE;
  logic [60:0] plan_body = '0;
  bit          plan_searched = 1'b0;
  logic [9:0]  plan_peak = '0;
  int          plan_samples = 0;
  longint      rise_cycle = 0;
  longint      fall_cycle = 0;
  event        preamble_end;

  int          ready_mode = READY_HIGH;
  bit          measuring = 1'b0;
  longint      valid_cycles = 0;

  always @(negedge core_clk) begin
    logic [31:0] word;

    // drive res_ready
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW: res_ready = 1'b0;
      default: res_ready = 1'($urandom_range(0, 1));
    endcase

    // drive a sample, or noise while invalid
    if (drive_left > 0) begin
      word = drive_generated ? generated[drive_index] : case_sample(drive_preamble, drive_index);
      if (drive_index == 0) rise_cycle = core_cycle + 1;
      {rxa_i, rxa_q, rxb_i, rxb_q} = word;
      rx_valid = 1'b1;
      drive_index++;
      drive_left--;
      drive_active = 1'b1;
    end else begin
      {rxa_i, rxa_q, rxb_i, rxb_q} = $urandom();
      rx_valid = 1'b0;
      if (drive_active) begin
        drive_active = 1'b0;
        fall_cycle = core_cycle + 1;
        if (plan_kind != EXPECT_NONE) begin
          if (expect_kind != EXPECT_NONE) fail("bench: a preamble was planned while a result was outstanding");
          expect_kind = plan_kind;
          expect_body = plan_body;
          expect_searched = plan_searched;
          expect_peak = plan_peak;
          expect_samples = plan_samples;
          expect_end = fall_cycle;
          expect_ready_high = 1'b1;
        end
        -> preamble_end;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Result port checker

  always @(posedge core_clk) begin
    core_cycle++;
    if (measuring && rx_valid === 1'b1) valid_cycles++;
    if (monitors_on) result_port_check();
    if (core_cycle > watchdog_cycles) fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
    -> core_tick;
  end

  task automatic result_port_check();
    logic [63:0] want;
    longint      age;
    longint      latency;

    // keep the port idle in a core reset
    if (core_rst_n !== 1'b1) begin
      if (core_reset_edges > 0) begin
        if (res_valid !== 1'b0) fail($sformatf("res_valid is %b during the core reset", res_valid));
        check_count++;
      end
      core_reset_edges++;
      previous_valid = 1'b0;
      previous_ready = 1'b0;
      return;
    end
    core_reset_edges = 0;
    if ($isunknown(res_valid)) fail("res_valid is unknown");
    if ($isunknown(res_ready)) fail("bench: res_ready is unknown");

    if (res_valid) begin
      if ($isunknown(res_data)) fail($sformatf("res_data is unknown while res_valid is high: %h", res_data));
      if (previous_valid && !previous_ready) begin
        if (res_data !== previous_data)
          fail($sformatf("res_data changed while waiting for res_ready: %h, then %h", previous_data, res_data));
      end else begin
        if (previous_valid && previous_ready) fail("res_valid stayed high after the transfer");
        if (expect_kind == EXPECT_NONE) fail($sformatf("result %h offered with no result due", res_data));
        want = {3'(seq_next), expect_body};
        if (res_data !== want) fail($sformatf("result word: expected %h, got %h", want, res_data));
        latency = core_cycle - expect_end;
        if (expect_ready_high && latency > DEADLINE)
          fail($sformatf("result rose %0d cycles after the preamble, limit %0d", latency, DEADLINE));
      end
      check_count++;
    end else begin
      if (previous_valid && !previous_ready) fail("res_valid fell before the result was taken");
      if (expect_kind != EXPECT_NONE) begin
        age = core_cycle - expect_end;
        if (age > (expect_ready_high ? DEADLINE : SLOW_DEADLINE)) begin
          if (expect_kind == EXPECT_DUE) fail($sformatf("no result %0d cycles after the preamble ended", age));
          expect_kind = EXPECT_NONE;
          last_outcome = OUTCOME_DROPPED;
        end
      end
    end

    if (expect_kind != EXPECT_NONE && res_ready !== 1'b1) expect_ready_high = 1'b0;

    // take the result
    if (res_valid && res_ready) begin
      if (expect_ready_high) begin
        latency = core_cycle - expect_end;
        if (latency > worst_latency) worst_latency = latency;
      end
      if (measuring) samples_returned += expect_samples;
      results_taken++;
      seq_known = 1'b1;
      seq_value = seq_next;
      seq_next = (seq_next + 1) % 8;
      if (expect_searched) begin
        peak_known = 1'b1;
        peak_value = expect_peak;
      end
      last_outcome = OUTCOME_ACCEPTED;
      last_result = res_data;
      last_take_cycle = core_cycle;
      ready_at = core_cycle + READY_AFTER_TAKE;
      expect_kind = EXPECT_NONE;
    end

    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data = res_data;
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite master and response checker

  logic        req_ours [SLOTS];
  logic [1:0]  req_trans [SLOTS];
  logic        req_write [SLOTS];
  logic [15:0] req_addr [SLOTS];
  logic [31:0] req_wdata [SLOTS];
  logic [2:0]  req_size [SLOTS];
  int          req_waits [SLOTS];
  bit          rsp_done [SLOTS];
  bit          rsp_error [SLOTS];
  bit          rsp_aborted [SLOTS];
  logic [31:0] rsp_rdata [SLOTS];
  longint      rsp_accept_core [SLOTS];
  longint      rsp_accept_fab [SLOTS];
  longint      rsp_done_core [SLOTS];
  longint      rsp_done_fab [SLOTS];
  longint      rsp_serve_core [SLOTS];

  int          ahb_posted = 0;
  int          ahb_next = 0;
  int          address_ticket = -1;
  int          data_ticket = -1;
  bit          data_foreign = 1'b0;
  bit          error_first = 1'b0;
  int          wait_states = 0;
  int          foreign_left = 0;
  longint      fab_release_edge = 0;
  logic        bus_foreign = 1'b0;
  logic        foreign_ready = 1'b1;
  int          reset_offer = OFFER_RANDOM;
  bit          stray_phase = 1'b0;
  int          stray_count = 0;
  event        ahb_done_event;
  event        ahb_accept_event;

  // A foreign data phase takes the bus ready from the other slave.
  assign ahb_hready = bus_foreign ? foreign_ready : ahb_hreadyout;

  always @(posedge fab_clk) begin
    fab_cycle++;
    ahb_sample();
    -> fab_tick;
  end

  always @(negedge fab_clk) ahb_drive();

  // Only reads of STATUS and CIR, which cross to the core, may insert wait states.
  function automatic bit may_wait(input int slot);
    return !req_write[slot] && (req_addr[slot][15:2] == ADDR_STATUS[15:2] || req_addr[slot][15:14] == 2'b01);
  endfunction

  // A transfer taken at the first or second edge after the fabric reset rises is held until the third.
  function automatic bit held(input int slot);
    return req_ours[slot] && req_trans[slot] == HTRANS_NONSEQ && rsp_accept_fab[slot] >= fab_release_edge &&
           rsp_accept_fab[slot] <= fab_release_edge + FAB_RESET_EDGES - 1;
  endfunction

  task automatic ahb_complete(input int slot, input bit error);
    rsp_done[slot] = 1'b1;
    rsp_error[slot] = error;
    rsp_rdata[slot] = ahb_hrdata;
    rsp_done_core[slot] = core_cycle;
    rsp_done_fab[slot] = fab_cycle;
    data_ticket = -1;
    -> ahb_done_event;
  endtask

  task automatic ahb_abort(input int ticket);
    int slot;
    if (ticket < 0) return;
    slot = ticket % SLOTS;
    rsp_done[slot] = 1'b1;
    rsp_aborted[slot] = 1'b1;
    rsp_error[slot] = 1'b0;
    rsp_done_fab[slot] = fab_cycle;
    -> ahb_done_event;
  endtask

  task automatic ahb_sample();
    logic ready_now;
    int   slot;
    bit   stray_edge;
    ready_now = ahb_hready;

    // A transfer offered in a fabric reset, against the AHB-Lite rule, ends with OKAY at the next edge, because a
    // slave in reset keeps hreadyout high.
    stray_edge = stray_phase;
    if (stray_phase) begin
      if (monitors_on) begin
        if ({ahb_hreadyout, ahb_hresp} !== 2'b10)
          fail($sformatf("transfer offered in the fabric reset: hreadyout %b hresp %b at the edge after it, OKAY expected",
                         ahb_hreadyout, ahb_hresp));
        check_count++;
      end
      stray_phase = 1'b0;
      stray_count++;
    end

    // Keep the slave idle in a fabric reset, from its first edge, and end every transfer there without effect.
    if (fab_rst_n !== 1'b1) begin
      if (monitors_on && !stray_edge) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB slave not idle during the fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        check_count++;
      end
      ahb_abort(address_ticket);
      ahb_abort(data_ticket);
      address_ticket = -1;
      data_ticket = -1;
      data_foreign = 1'b0;
      error_first = 1'b0;

      // note a transfer offered against the rule
      if (!stray_phase && ahb_hsel === 1'b1 && ahb_htrans === HTRANS_NONSEQ && ready_now === 1'b1) stray_phase = 1'b1;
      return;
    end

    // check our data phase, which cannot overlap a stray one
    if (stray_edge) begin
      if (data_ticket >= 0) fail("bench: AHB data phase overlap");
    end else if (data_ticket >= 0 && !data_foreign) begin
      slot = data_ticket % SLOTS;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("AHB response unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (held(slot) && fab_cycle <= fab_release_edge + FAB_RESET_EDGES) begin
        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
          fail($sformatf("transfer to %h taken at edge %0d after the fabric reset: hreadyout %b hresp %b at edge %0d, %s",
                         req_addr[slot], rsp_accept_fab[slot] - fab_release_edge + 1, ahb_hreadyout, ahb_hresp,
                         fab_cycle - fab_release_edge + 1, "held expected"));
        if (fab_cycle == fab_release_edge + FAB_RESET_EDGES) rsp_serve_core[slot] = core_cycle;
      end else if (req_trans[slot] != HTRANS_NONSEQ) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("IDLE transfer not answered with OKAY at once");
        ahb_complete(slot, 1'b0);
      end else begin
        case ({ahb_hreadyout, ahb_hresp})
          2'b10: begin
            if (error_first) fail($sformatf("ERROR response to %h lasted one cycle", req_addr[slot]));
            ahb_complete(slot, 1'b0);
          end
          2'b00: begin
            if (error_first) fail($sformatf("ERROR response to %h dropped in its second cycle", req_addr[slot]));
            wait_states++;
            if (!may_wait(slot)) fail($sformatf("wait state on address %h, which has none", req_addr[slot]));
            if (wait_states > 200) fail($sformatf("no response to address %h after 200 wait states", req_addr[slot]));
          end
          2'b01: begin
            if (error_first) fail($sformatf("ERROR response to %h stayed in its first cycle", req_addr[slot]));
            error_first = 1'b1;
          end
          default: begin
            if (!error_first) fail($sformatf("ERROR response to %h without its first cycle", req_addr[slot]));
            ahb_complete(slot, 1'b1);
          end
        endcase
      end
      check_count++;
    end else begin
      if (monitors_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB slave not idle without a transfer: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (data_ticket >= 0 && ready_now === 1'b1) ahb_complete(data_ticket % SLOTS, 1'b0);
    end

    // take the address phase
    if (ready_now === 1'b1 && address_ticket >= 0) begin
      if (data_ticket >= 0) fail("bench: AHB data phase overlap");
      slot = address_ticket % SLOTS;
      data_ticket = address_ticket;
      address_ticket = -1;
      data_foreign = !req_ours[slot];
      error_first = 1'b0;
      wait_states = 0;
      foreign_left = req_waits[slot];
      rsp_accept_core[slot] = core_cycle;
      rsp_accept_fab[slot] = fab_cycle;
      rsp_serve_core[slot] = core_cycle;
      -> ahb_accept_event;
    end
  endtask

  task automatic ahb_drive_idle(input bit stray);
    logic [15:0] addresses [6];
    addresses = '{ADDR_CTRL, ADDR_STATUS, 16'h0008, 16'h0014, 16'h0040, ADDR_CIR};
    ahb_hsel = 1'($urandom_range(0, 1));
    ahb_haddr = addresses[$urandom_range(0, 5)];
    ahb_htrans = stray ? HTRANS_NONSEQ : HTRANS_IDLE;
    ahb_hwrite = 1'($urandom_range(0, 1));
    ahb_hsize = 3'd2;
    ahb_hburst = 3'($urandom_range(0, 7));
    ahb_hprot = 4'($urandom_range(0, 15));
  endtask

  task automatic ahb_drive();
    int slot;

    // During a fabric reset, offer transfers that the slave must end without effect.
    if (fab_rst_n !== 1'b1) begin
      bus_foreign = 1'b0;
      foreign_ready = 1'b1;
      ahb_hwdata = $urandom();
      ahb_drive_idle(reset_offer != OFFER_NONE);
      if (reset_offer == OFFER_CTRL_WRITE) begin
        ahb_hsel = 1'b1;
        ahb_haddr = ADDR_CTRL;
        ahb_hwrite = 1'b1;
      end
      return;
    end

    // drive the data phase
    if (data_ticket >= 0 && data_foreign) begin
      bus_foreign = 1'b1;
      foreign_ready = (foreign_left == 0);
      if (foreign_left > 0) foreign_left--;
    end else begin
      bus_foreign = 1'b0;
      foreign_ready = 1'b1;
    end
    if (data_ticket >= 0 && req_write[data_ticket % SLOTS]) ahb_hwdata = req_wdata[data_ticket % SLOTS];
    else if (stray_phase) ahb_hwdata = '1;
    else ahb_hwdata = $urandom();

    // drive the address phase
    if (address_ticket < 0 && ahb_next < ahb_posted) begin
      address_ticket = ahb_next;
      ahb_next++;
    end
    if (address_ticket >= 0) begin
      slot = address_ticket % SLOTS;
      ahb_hsel = req_ours[slot];
      ahb_haddr = req_addr[slot];
      ahb_htrans = req_trans[slot];
      ahb_hwrite = req_write[slot];
      ahb_hsize = req_size[slot];
      ahb_hburst = 3'($urandom_range(0, 7));
      ahb_hprot = 4'($urandom_range(0, 15));
    end else begin
      ahb_drive_idle(1'b0);
    end
  endtask

  // ---------------------------------------------------------------------
  // State of the runs

  // register model
  logic [31:0] cfg_model [CFG_REGISTERS];
  bit          enable_bit = 1'b0;
  longint      ctrl_settle_fab = 0;

  // CIR that the bench works out for its own short preambles
  logic [47:0] expected_cir [CIR_WORDS];

  // register values at the field limits, and unmapped addresses
  logic [31:0] limit_values [10] = '{32'h03F7_03F7, 32'h03F8_03F8, 32'h03FF_03FF, 32'h0008_0008, 32'h0009_0009,
                                     32'h000F_000F, 32'h0000_0000, 32'h03F6_FFFF, 32'hFC08_FC08, 32'h0001_03F9};
  logic [15:0] bad_addresses [12] = '{16'h0018, 16'h001C, 16'h003C, 16'h0080, 16'h00FC, 16'h0100, 16'h1000,
                                      16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC, 16'h0009};

  // probes through the core states
  bit          probe_error [4];
  longint      probe_accept [4];
  longint      probe_done [4];
  logic [31:0] probe_data [4];
  int          sweep_state [60][4];
  longint      sweep_offset [60][4];

  // ---------------------------------------------------------------------
  // Test sequences

  class runs;

    // names for messages

    static function string response_name(input bit error);
      string name;
      if (error) name = "ERROR";
      else name = "OKAY";
      return name;
    endfunction

    static function string chain_name(input int chain);
      string name;
      if (chain != 0) name = "B";
      else name = "A";
      return name;
    endfunction

    static function string outcome_name(input int outcome);
      string name;
      case (outcome)
        2: name = "accepted";
        1: name = "dropped, counted";
        default: name = "dropped, count cleared by the load";
      endcase
      return name;
    endfunction

    // vectors

    static task require_file(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) fail($sformatf("cannot open %s", path));
      $fclose(fd);
    endtask

    static task load_case(input string name);
      string  base;
      longint offset;
      logic [63:0] word;
      base = {"tests/cases/", name};

      // Fill the results with ones, so that a file shorter than its case fails the format checks.
      foreach (case_res[p]) case_res[p] = '1;

      // read the files
      require_file({base, ".cfg.hex"});
      require_file({base, ".rx.hex"});
      require_file({base, ".res.hex"});
      require_file({base, ".peak.hex"});
      require_file({base, ".cir.hex"});
      $readmemh({base, ".cfg.hex"}, case_cfg);
      case_preambles = case_cfg[20];
      if (case_preambles < 1 || case_preambles > MAX_PREAMBLES)
        fail($sformatf("case %s: bad preamble count %0d", name, case_preambles));
      offset = 0;
      case_samples = 0;
      for (int p = 0; p < case_preambles; p++) begin
        case_count[p] = case_cfg[21 + 2 * p];
        case_period[p] = case_cfg[22 + 2 * p];
        case_offset[p] = offset;
        offset += (case_period[p] != 0) ? case_period[p] : case_count[p];
        case_samples += case_count[p];
        if (case_count[p] < 1) fail($sformatf("case %s: preamble %0d is empty", name, p));
      end
      if (offset > RX_WORDS) fail($sformatf("case %s: %0d stored samples exceed the bench's memory", name, offset));
      if (case_count[0] < TAPS) fail($sformatf("case %s: first preamble is shorter than a symbol", name));
      $readmemh({base, ".rx.hex"}, case_rx);
      $readmemh({base, ".res.hex"}, case_res);
      $readmemh({base, ".peak.hex"}, case_peak);
      $readmemh({base, ".cir.hex"}, case_cir);

      // check the vectors against the result format
      for (int s = 0; s < 16; s++) angle_words[s] = case_cfg[4 + s];
      for (int p = 0; p < case_preambles; p++) begin
        word = case_res[p];
        if (word[63:61] !== 3'(p % 8))
          fail($sformatf("case %s: result %0d has sequence number %0d", name, p, word[63:61]));
        if (word[58] !== (case_count[p] < TAPS))
          fail($sformatf("case %s: result %0d short flag disagrees with its %0d samples", name, p, case_count[p]));
        if (case_count[p] < TAPS) begin
          if ((word & 64'h0BFF_FFFF_FFFF_FFFF) !== 64'h0)
            fail($sformatf("case %s: short result %0d has fields set: %h", name, p, word));
        end else if (word[15:0] !== angle_of(word[31:16])) begin
          fail($sformatf("case %s: result %0d angle %h does not follow the angle map of PDoA %h (%h)",
                         name, p, word[15:0], word[31:16], angle_of(word[31:16])));
        end
      end
      case_name = name;
      note($sformatf("case %s: %0d preambles, %0d samples", name, case_preambles, case_samples));
    endtask

    // arithmetic from the specification

    static function int sine_of(input int k);
      int m;
      m = k & 255;
      case ((k >> 8) & 3)
        0: return sine_quarter[m];
        1: return sine_quarter[256 - m];
        2: return -sine_quarter[m];
        default: return -sine_quarter[256 - m];
      endcase
    endfunction

    // Derotate one sample by the NCO phase (20 bits a turn).
    static function logic [47:0] derotate(input logic [7:0] i_in, input logic [7:0] q_in, input int phase);
      int i_value;
      int q_value;
      int k;
      int c;
      int s;
      int i_out;
      int q_out;
      i_value = $signed(i_in);
      q_value = $signed(q_in);
      k = (phase >> 10) & 1023;
      c = sine_of((k + 256) & 1023);
      s = sine_of(k);
      i_out = (i_value * c + q_value * s + 64) >>> 7;
      q_out = (q_value * c - i_value * s + 64) >>> 7;
      return {24'(q_out), 24'(i_out)};
    endfunction

    // Map a PDoA through the table in angle_words.
    static function logic [15:0] angle_of(input logic [15:0] pdoa);
      int base;
      int slope;
      int value;
      base = $signed(angle_words[pdoa[15:12]][15:0]);
      slope = $signed(angle_words[pdoa[15:12]][31:16]);
      value = base + ((slope * int'(pdoa[11:0])) >>> 12);
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      return 16'(value);
    endfunction

    // sample port

    // Send case preamble p; it starts in the cycle after the call.
    static task send_case(input int p, input int kind);
      send_case_as(p, kind, case_res[p][60:0]);
    endtask

    static task send_case_as(input int p, input int kind, input logic [60:0] body);
      plan_kind = kind;
      plan_body = body;
      plan_searched = case_count[p] >= TAPS;
      plan_peak = case_peak[p];
      plan_samples = case_count[p];
      drive_generated = 1'b0;
      drive_preamble = p;
      drive_index = 0;
      drive_left = case_count[p];
      @(preamble_end);
    endtask

    // Send the first count generated samples; a short preamble unless it is dropped.
    static task send_generated(input int count, input int kind);
      if (count >= TAPS && kind != EXPECT_NONE) fail("bench: generated preambles with a result must be short");
      plan_kind = kind;
      plan_body = 61'(1) << 58;
      plan_searched = 1'b0;
      plan_peak = '0;
      plan_samples = count;
      drive_generated = 1'b1;
      drive_index = 0;
      drive_left = count;
      @(preamble_end);
    endtask

    static task generate_samples(input int count);
      for (int n = 0; n < count; n++) generated[n] = $urandom();
    endtask

    // AHB transfers and waits

    static task ahb_post(input bit ours, input logic [1:0] trans, input bit write, input logic [15:0] address,
                         input logic [31:0] wdata, input logic [2:0] size, input int waits, output int ticket);
      int slot;
      if (ahb_posted - ahb_next >= SLOTS / 2) fail("bench: AHB queue overflow");
      ticket = ahb_posted;
      slot = ticket % SLOTS;
      req_ours[slot] = ours;
      req_trans[slot] = trans;
      req_write[slot] = write;
      req_addr[slot] = address;
      req_wdata[slot] = wdata;
      req_size[slot] = size;
      req_waits[slot] = waits;
      rsp_done[slot] = 1'b0;
      rsp_error[slot] = 1'b0;
      rsp_aborted[slot] = 1'b0;
      rsp_rdata[slot] = '0;
      ahb_posted++;
    endtask

    static task ahb_wait(input int ticket);
      while (!rsp_done[ticket % SLOTS]) @(ahb_done_event);
    endtask

    static task post_read(input logic [15:0] address, output int ticket);
      ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, address, '0, 3'd2, 0, ticket);
    endtask

    static task post_write(input logic [15:0] address, input logic [31:0] value, output int ticket);
      ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, address, value, 3'd2, 0, ticket);
    endtask

    // Check a completed transfer against the wanted response and read data.
    static task check_response(input int ticket, input int wanted, input logic [31:0] want, input logic [31:0] mask,
                               input string what);
      int slot;
      slot = ticket % SLOTS;
      ahb_wait(ticket);
      if (rsp_aborted[slot]) fail($sformatf("%s: transfer aborted", what));
      if (wanted == RESP_OKAY && rsp_error[slot]) fail($sformatf("%s: ERROR response, OKAY expected", what));
      if (wanted == RESP_ERROR && !rsp_error[slot]) fail($sformatf("%s: OKAY response, ERROR expected", what));
      if (!rsp_error[slot] && !req_write[slot] && (rsp_rdata[slot] & mask) !== (want & mask))
        fail($sformatf("%s: read %h, expected %h under mask %h", what, rsp_rdata[slot], want, mask));
      check_count++;
    endtask

    static task read_expect(input logic [15:0] address, input int wanted, input logic [31:0] want,
                            input logic [31:0] mask, input string what);
      int ticket;
      post_read(address, ticket);
      check_response(ticket, wanted, want, mask, what);
    endtask

    static task write_expect(input logic [15:0] address, input logic [31:0] value, input int wanted, input string what);
      int ticket;
      post_write(address, value, ticket);
      check_response(ticket, wanted, '0, '0, what);
    endtask

    // Wake after the monitors, so the cycle counts are already up to date.
    static task fab_wait_until(input longint target);
      while (fab_cycle < target) @(fab_tick);
    endtask

    static task fab_wait(input int cycles);
      fab_wait_until(fab_cycle + cycles);
    endtask

    static task core_wait_until(input longint target);
      while (core_cycle < target) @(core_tick);
    endtask

    static task core_wait(input int cycles);
      core_wait_until(core_cycle + cycles);
    endtask

    // registers

    static function logic [15:0] cfg_address(input int index);
      return (index < 4) ? 16'(16'h0008 + 4 * index) : 16'(16'h0040 + 4 * (index - 4));
    endfunction

    // Apply the register's field widths and limits to a written value.
    static function logic [31:0] cfg_stored(input int index, input logic [31:0] value);
      logic [9:0] tap;
      logic [3:0] size;
      case (index)
        0: return {12'h0, value[19:0]};
        1: return {26'h0, value[5:0]};
        2: begin
          tap = (value[9:0] > 10'd1015) ? 10'd1015 : value[9:0];
          size = (value[19:16] > 4'd8) ? 4'd8 : value[19:16];
          return {value[31:24], 4'h0, size, 6'h0, tap};
        end
        3: return {16'h0, value[15:0]};
        default: return value;
      endcase
    endfunction

    static function logic [31:0] cfg_reset_value(input int index);
      case (index)
        0: return 32'h0;
        1: return 32'd14;
        2: return {8'd64, 4'h0, 4'd6, 6'h0, 10'd512};
        3: return 32'h0;
        default: return {16'h1000, 16'((index - 4) * 4096)};
      endcase
    endfunction

    static task cfg_model_reset();
      for (int i = 0; i < CFG_REGISTERS; i++) cfg_model[i] = cfg_reset_value(i);
      enable_bit = 1'b0;
    endtask

    // Configuration writes are refused while enable or its copy from the core may be set.
    static task cfg_write(input int index, input logic [31:0] value);
      bit refused;
      refused = enable_bit || fab_cycle < ctrl_settle_fab;
      if (!enable_bit && fab_cycle < ctrl_settle_fab) fail("bench: configuration write before the enable settled");
      write_expect(cfg_address(index), value, refused ? RESP_ERROR : RESP_OKAY,
                   $sformatf("write %h to configuration register %0d", value, index));
      if (!refused) cfg_model[index] = cfg_stored(index, value);
    endtask

    static task cfg_check(input int index);
      read_expect(cfg_address(index), RESP_OKAY, cfg_model[index], '1, $sformatf("configuration register %0d", index));
    endtask

    static task cfg_check_all();
      int tickets [CFG_REGISTERS];
      for (int i = 0; i < CFG_REGISTERS; i++) post_read(cfg_address(i), tickets[i]);
      for (int i = 0; i < CFG_REGISTERS; i++)
        check_response(tickets[i], RESP_OKAY, cfg_model[i], '1, $sformatf("configuration register %0d", i));
    endtask

    static task ctrl_expect(output logic [31:0] want, output logic [31:0] mask);
      want = {29'h0, core_rst_n === 1'b0, enable_bit && core_rst_n === 1'b1, enable_bit};
      mask = '1;
      if (fab_cycle < ctrl_settle_fab) mask[2:1] = 2'b00;
      if (core_rst_n !== 1'b1) mask[1] = 1'b0;
    endtask

    static task ctrl_check(input string what);
      logic [31:0] want;
      logic [31:0] mask;
      ctrl_expect(want, mask);
      read_expect(ADDR_CTRL, RESP_OKAY, want, mask, what);
    endtask

    // Write CTRL and note what the core will do with the new enable.
    static task ctrl_write(input logic [31:0] value);
      int ticket;
      post_write(ADDR_CTRL, value, ticket);
      check_response(ticket, RESP_OKAY, '0, '0, $sformatf("write %h to CTRL", value));
      ctrl_written(ticket, value[0]);
    endtask

    static task ctrl_written(input int ticket, input bit value);
      if (value && !enable_bit) begin
        ready_at = rsp_serve_core[ticket % SLOTS] + READY_AFTER_ENABLE;
        overrun_count = 0;
        overrun_known = 1'b1;
      end
      enable_bit = value;
      ctrl_settle_fab = fab_cycle + 8;
    endtask

    // Set enable and write a configuration register in the next address phase, which must be refused.
    static task enable_with_write(input int index, input logic [31:0] ctrl_value);
      int          tickets [2];
      logic [31:0] value;
      value = cfg_model[index] ^ 32'h0000_5A5A;
      post_write(ADDR_CTRL, ctrl_value, tickets[0]);
      post_write(cfg_address(index), value, tickets[1]);
      check_response(tickets[0], RESP_OKAY, '0, '0, $sformatf("write %h to CTRL", ctrl_value));
      ctrl_written(tickets[0], ctrl_value[0]);
      check_response(tickets[1], RESP_ERROR, '0, '0,
                     $sformatf("write %h to configuration register %0d right behind the enable", value, index));
      if (rsp_accept_fab[tickets[1] % SLOTS] != rsp_accept_fab[tickets[0] % SLOTS] + 1)
        fail("bench: configuration write not right behind the CTRL write");
    endtask

    // Wait until the core enable seen has followed CTRL.enable, and check CTRL.
    static task ctrl_settle();
      fab_wait_until(ctrl_settle_fab);
      ctrl_check("CTRL after the enable settled");
    endtask

    static task status_expect(input int state, input int ready, input int loaded, input bit in_result,
                              output logic [31:0] want, output logic [31:0] mask);
      want = '0;
      mask = 32'hE000_00C0;
      if (state >= 0) begin
        want[2:0] = 3'(state);
        mask[2:0] = 3'b111;
      end
      if (ready >= 0) begin
        want[3] = 1'(ready);
        mask[3] = 1'b1;
      end
      if (loaded >= 0) begin
        want[4] = 1'(loaded);
        mask[4] = 1'b1;
      end
      if (overrun_known) begin
        want[5] = overrun_count != 0;
        want[15:8] = 8'(overrun_count);
        mask[5] = 1'b1;
        mask[15:8] = 8'hFF;
      end
      if (in_result && expect_searched) begin
        want[25:16] = expect_peak;
        mask[25:16] = 10'h3FF;
      end else if (peak_known) begin
        want[25:16] = peak_value;
        mask[25:16] = 10'h3FF;
      end
      if (seq_known && !in_result) begin
        want[28:26] = 3'(seq_value);
        mask[28:26] = 3'b111;
      end
    endtask

    static task status_check(input int state, input int ready, input int loaded, input string what);
      logic [31:0] want;
      logic [31:0] mask;
      status_expect(state, ready, loaded, state == RESULT, want, mask);
      read_expect(ADDR_STATUS, RESP_OKAY, want, mask, what);
    endtask

    static task status_idle_check(input string what);
      if (enable_bit) wait_ready();
      status_check(IDLE, enable_bit ? 1 : 0, enable_bit ? 1 : 0, what);
    endtask

    // Read the overrun count where the specification leaves it open, and keep it.
    static task learn_overrun(input int most, input string what);
      logic [31:0] want;
      logic [31:0] mask;
      int          ticket;
      if (enable_bit) wait_ready();
      overrun_known = 1'b0;
      status_expect(IDLE, enable_bit ? 1 : 0, enable_bit ? 1 : 0, 1'b0, want, mask);
      post_read(ADDR_STATUS, ticket);
      check_response(ticket, RESP_OKAY, want, mask, what);
      overrun_count = rsp_rdata[ticket % SLOTS][15:8];
      overrun_known = 1'b1;
      if (overrun_count > most) fail($sformatf("%s: overrun count %0d, at most %0d expected", what, overrun_count, most));
    endtask

    // Read STATUS in IDLE and require an exact overrun count.
    static task overrun_check(input int count, input string what);
      logic [31:0] want;
      logic [31:0] mask;
      logic [31:0] status;
      int          ticket;
      if (enable_bit) wait_ready();
      overrun_known = 1'b0;
      status_expect(IDLE, enable_bit ? 1 : 0, enable_bit ? 1 : 0, 1'b0, want, mask);
      post_read(ADDR_STATUS, ticket);
      check_response(ticket, RESP_OKAY, want, mask, what);
      status = rsp_rdata[ticket % SLOTS];
      if (status[15:8] !== 8'(count) || status[5] !== (count != 0))
        fail($sformatf("%s: overrun count %0d with flag %b, %0d expected", what, status[15:8], status[5], count));
      check_count++;
      overrun_count = count;
      overrun_known = 1'b1;
    endtask

    // CIR readout

    static function logic [15:0] cir_address(input int chain, input int tap, input int component);
      return ADDR_CIR | 16'(chain << 13) | 16'(tap << 3) | 16'(component << 2);
    endfunction

    static function logic [31:0] extend(input logic [23:0] value);
      return {{8{value[23]}}, value};
    endfunction

    // Read taps first to first + count - 1 of a chain and compare them with words.
    static task cir_check_range(input int chain, input int first, input int count, input bit from_case,
                                input string what);
      int          tickets [64];
      logic [47:0] want;
      for (int start = 0; start < count; start += 32) begin
        for (int n = start; n < count && n < start + 32; n++) begin
          post_read(cir_address(chain, first + n, 0), tickets[2 * (n - start)]);
          post_read(cir_address(chain, first + n, 1), tickets[2 * (n - start) + 1]);
        end
        for (int n = start; n < count && n < start + 32; n++) begin
          want = from_case ? case_cir[chain * TAPS + first + n] : expected_cir[chain * TAPS + first + n];
          check_response(tickets[2 * (n - start)], RESP_OKAY, extend(want[23:0]), '1,
                         $sformatf("%s: chain %s tap %0d I", what, chain_name(chain), first + n));
          check_response(tickets[2 * (n - start) + 1], RESP_OKAY, extend(want[47:24]), '1,
                         $sformatf("%s: chain %s tap %0d Q", what, chain_name(chain), first + n));
        end
      end
    endtask

    static task cir_check_case(input string what);
      note($sformatf("%s: reading the whole CIR", what));
      cir_check_range(0, 0, TAPS, 1'b1, what);
      cir_check_range(1, 0, TAPS, 1'b1, what);
      note($sformatf("%s: CIR of both chains matches", what));
    endtask

    static task expect_generated_cir(input int count, input logic [19:0] frequency);
      int phase;
      phase = 0;
      for (int n = 0; n < count; n++) begin
        expected_cir[n] = derotate(generated[n][31:24], generated[n][23:16], phase);
        expected_cir[TAPS + n] = derotate(generated[n][15:8], generated[n][7:0], phase);
        phase = (phase + int'($signed(frequency))) & 20'hFFFFF;
      end
    endtask

    // resets

    // Assert both resets from time zero and release them apart.
    static task power_up();
      cfg_model_reset();
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      ready_mode = READY_HIGH;
      fab_wait(3);
      monitors_on = 1'b1;
      fab_wait(5);
      #0.7 fab_rst_n = 1'b1;
      fab_release_edge = fab_cycle + 1;
      core_wait(7);
      #(period_ns * 0.3) core_rst_n = 1'b1;
      core_reset_released();
      ctrl_settle_fab = fab_cycle + 8;
      ctrl_settle();
      status_idle_check("STATUS after power-up");
    endtask

    static task core_reset_assert();
      core_rst_n = 1'b0;
      previous_valid = 1'b0;
      previous_ready = 1'b0;
      expect_kind = EXPECT_NONE;
      seq_next = 0;
      seq_known = 1'b0;
      peak_known = 1'b0;
      overrun_count = 0;
      overrun_known = 1'b1;
      ctrl_settle_fab = fab_cycle + 8;
    endtask

    // Release the core reset just after a core edge; returns the first edge that sees it released.
    static task core_reset_release(output longint first_edge);
      core_wait(1);
      #(period_ns * 0.3) core_rst_n = 1'b1;
      first_edge = core_cycle + 1;
      core_reset_released();
    endtask

    static task core_reset_released();
      if (enable_bit) ready_at = core_cycle + 1 + READY_AFTER_RESET;
      ctrl_settle_fab = fab_cycle + 8;
    endtask

    // Pulse the core reset between two core edges, so that no edge sees the port low.
    static task core_reset_pulse();
      core_wait(1);
      #(period_ns * 0.2) core_reset_assert();
      #(period_ns * 0.4) core_rst_n = 1'b1;
      core_reset_released();
    endtask

    static task fab_reset_assert();
      fab_rst_n = 1'b0;
      cfg_model_reset();
    endtask

    // Release the fabric reset just before a falling fabric edge, so that a transfer posted on return has its
    // address phase at the first edge after the release. The offer sets what the master drives in the last cycle,
    // after an IDLE cycle that lets an earlier stray transfer end.
    static task fab_reset_release(input int offer, output longint first_edge);
      fab_wait(1);
      reset_offer = OFFER_NONE;
      fab_wait(1);
      reset_offer = offer;
      fab_wait(1);
      if (offer == OFFER_CTRL_WRITE && !stray_phase) fail("bench: the CTRL write in the reset was not taken");
      #2.4 fab_rst_n = 1'b1;
      reset_offer = OFFER_RANDOM;
      fab_release_edge = fab_cycle + 1;
      first_edge = fab_release_edge;
      ctrl_settle_fab = fab_cycle + 8;
    endtask

    // common sequences

    static task write_case_config();
      for (int i = 0; i < CFG_REGISTERS; i++) cfg_write(i, case_cfg[i]);
      cfg_check_all();
    endtask

    static task wait_ready();
      core_wait_until(ready_at - 1);
    endtask

    static task wait_result();
      while (expect_kind != EXPECT_NONE) @(core_tick);
    endtask

    // Send case preamble p when the core is ready and check its result and STATUS.
    static task run_case_preamble(input int p);
      run_case_preamble_as(p, case_res[p][60:0]);
    endtask

    static task run_case_preamble_as(input int p, input logic [60:0] body);
      wait_ready();
      fork
        send_case_as(p, EXPECT_DUE, body);
        if (case_count[p] >= 400) begin
          core_wait(40);
          status_check(ACCUMULATE, 0, 1, $sformatf("STATUS during preamble %0d", p));
        end
      join
      wait_result();
      note($sformatf("%s preamble %0d: %0d samples, result %h taken", case_name, p, case_count[p], last_result));
    endtask

    static task run_whole_case();
      for (int p = 0; p < case_preambles; p++) run_case_preamble(p);
      status_idle_check($sformatf("STATUS after case %s", case_name));
    endtask

    static task start_case(input string name);
      load_case(name);
      power_up();
      write_case_config();
      ctrl_write(32'h1);
      ctrl_settle();
      wait_ready();
      status_idle_check("STATUS once ready");
    endtask

    // Switch to another case without a reset.
    static task switch_case(input string name);
      load_case(name);
      ctrl_write(32'h0);
      ctrl_settle();
      write_case_config();
      ctrl_write(32'h1);
      ctrl_settle();
      wait_ready();
    endtask

    // Expected result of case preamble p under another calibration and angle table.
    static function logic [60:0] recalibrated(input int p, input logic [15:0] calibration);
      logic [63:0] word;
      logic [15:0] pdoa;
      word = case_res[p];
      pdoa = word[31:16] + case_cfg[3][15:0] - calibration;
      return {word[60:32], pdoa, angle_of(pdoa)};
    endfunction

    // runs with case vectors

    static task run_workload();
      start_case("workload");
      watchdog_cycles = core_cycle + 3 * case_samples + 2_000_000;
      measuring = 1'b1;
      run_whole_case();
      measuring = 1'b0;
      cir_check_case("workload");
      if (valid_cycles == 0) fail("no samples sent");
      $display("FIGURE samples_per_cycle %0.6f", real'(samples_returned) / real'(valid_cycles));
    endtask

    static task run_single_case(input string name);
      start_case(name);
      watchdog_cycles = core_cycle + 3 * case_samples + 2_000_000;
      run_whole_case();
      cir_check_case(name);
    endtask

    // Run a further case after the first, without a reset.
    static task run_next_case(input string name);
      switch_case(name);
      watchdog_cycles = core_cycle + 3 * case_samples + 2_000_000;
      run_whole_case();
      cir_check_case(name);
    endtask

    static task run_drift();
      run_single_case("drift");
      run_next_case("target_wrap");
      run_next_case("reference");
      run_next_case("loop_pull");
      run_next_case("loop_round");
    endtask

    static task run_saturation();
      run_single_case("saturation_high_a");
      run_next_case("saturation_high_b");
      run_next_case("saturation_low");
    endtask

    static task run_edges();
      string names [4];
      names = '{"edges", "edges_wrap", "edges_n0", "edges_n8"};
      watchdog_cycles = 6_000_000;
      start_case(names[0]);
      run_whole_case();
      cir_check_case(names[0]);
      for (int i = 1; i < 4; i++) begin
        switch_case(names[i]);
        run_whole_case();
        cir_check_case(names[i]);
      end
    endtask

    static task run_directed();
      watchdog_cycles = 4_000_000;
      start_case("lanes");
      run_whole_case();
      cir_check_case("lanes");
      switch_case("powers");
      run_whole_case();
      cir_check_case("powers");
      switch_case("cordic");
      run_whole_case();
      cir_check_case("cordic");
      switch_case("loop_limits");
      run_whole_case();
      cir_check_case("loop_limits");
    endtask

    // short preambles, overrun and backpressure

    static task run_short();
      bit accepting;
      int dropped;
      int whole;
      start_case("short");
      watchdog_cycles = core_cycle + 4_000_000;
      run_whole_case();

      // hold a result with res_ready low
      note("result held with res_ready low");
      ready_mode = READY_LOW;
      wait_ready();
      send_case(2, EXPECT_DUE);
      core_wait(1500);
      status_check(RESULT, 0, 1, "STATUS while the result waits");

      // offer preambles while it waits
      note("300 preambles offered while the result waits");
      generate_samples(GENERATED_WORDS);
      for (int i = 0; i < 300; i++) begin
        send_generated(1 + i % 3, EXPECT_NONE);
        if (overrun_count < 255) overrun_count++;
      end
      status_check(RESULT, 0, 1, "STATUS after 300 dropped preambles");

      // take it during a dropped preamble
      note("result taken during a dropped preamble");
      fork
        send_generated(1000, EXPECT_NONE);
        begin
          core_wait(300);
          ready_mode = READY_HIGH;
        end
      join
      if (overrun_count < 255) overrun_count++;
      if (expect_kind != EXPECT_NONE) fail("held result was not taken");
      core_wait(2 * DEADLINE);
      status_idle_check("STATUS after the dropped preamble");

      // clear the count by a shadow load
      wait_ready();
      send_case(2, EXPECT_DUE);
      wait_result();
      status_idle_check("STATUS after an accepted preamble");
      ctrl_write(32'h0);
      ctrl_settle();
      status_idle_check("STATUS while disabled");
      ctrl_write(32'h1);
      status_idle_check("STATUS after the shadow load");

      // start preambles right after a take
      note("preambles starting 1 to 34 cycles after a result is taken");
      accepting = 1'b0;
      for (int k = 1; k <= 34; k++) begin
        generate_samples(8);
        wait_ready();
        send_generated(8, EXPECT_DUE);
        wait_result();
        core_wait_until(last_take_cycle + k - 1);
        send_generated(8, (k >= READY_AFTER_TAKE) ? EXPECT_DUE : EXPECT_MAYBE);
        wait_result();
        if (last_outcome == OUTCOME_DROPPED) begin
          if (accepting) fail($sformatf("preamble %0d cycles after a take dropped, an earlier one was accepted", k));
          if (overrun_count < 255) overrun_count++;
        end else begin
          accepting = 1'b1;
        end
        note($sformatf("preamble %0d cycles after a take: %s", k, outcome_name(accepting ? 2 : 1)));
        status_idle_check($sformatf("STATUS after a preamble %0d cycles after a take", k));
      end

      // apply random backpressure
      note("short preambles under random backpressure");
      ready_mode = READY_RANDOM;
      for (int i = 0; i < 20; i++) begin
        generate_samples(1015);
        wait_ready();
        send_generated($urandom_range(1, 1015), EXPECT_DUE);
        wait_result();
      end
      ready_mode = READY_HIGH;
      run_case_preamble(2);

      // find a dropped preamble of two symbols or more, and the last whole preamble of the case
      dropped = -1;
      whole = -1;
      for (int p = 0; p < case_preambles; p++) begin
        if (dropped < 0 && case_count[p] >= 2 * TAPS) dropped = p;
        if (case_count[p] >= TAPS) whole = p;
      end
      if (dropped < 0) fail("case short: no preamble of two symbols");

      // The tracker must keep its preload while a dropped preamble runs on after the take.
      note($sformatf("result taken during dropped case preamble %0d, then case preambles %0d to %0d", dropped, whole,
                     case_preambles - 1));
      ready_mode = READY_LOW;
      wait_ready();
      send_case(2, EXPECT_DUE);
      core_wait(DEADLINE + 20);
      if (res_valid !== 1'b1) fail("result not offered");
      if (overrun_count < 255) overrun_count++;
      fork
        send_case(dropped, EXPECT_NONE);
        begin
          core_wait(2500);
          ready_mode = READY_HIGH;
          core_wait(200);
          status_check(IDLE, 1, 1, "STATUS while the dropped preamble runs on");
        end
      join
      if (expect_kind != EXPECT_NONE) fail("held result was not taken");
      if (last_take_cycle + 500 > fall_cycle) fail("bench: result taken too late in the dropped preamble");
      note($sformatf("result taken %0d samples before the dropped preamble ended", fall_cycle - last_take_cycle));
      status_idle_check("STATUS after the dropped case preamble");
      for (int p = whole; p < case_preambles; p++) run_case_preamble(p);
      status_idle_check("STATUS after the case preambles");
      cir_check_case("short");
    endtask

    // registers, enable and calibration

    static task run_config();
      logic [31:0] value;
      logic [15:0] calibration;
      int          tickets [8];
      int          last;
      longint      first_edge;
      load_case("config");
      watchdog_cycles = 3_000_000;
      power_up();

      // check reset values
      note("register reset values");
      cfg_check_all();
      ctrl_check("CTRL after reset");

      // check field widths and limits
      note("register fields and limits");
      for (int i = 0; i < CFG_REGISTERS; i++) begin
        cfg_write(i, 32'hFFFF_FFFF);
        cfg_check(i);
        cfg_write(i, $urandom());
        cfg_check(i);
      end
      foreach (limit_values[j]) begin
        cfg_write(1, limit_values[j]);
        cfg_write(2, limit_values[j]);
        cfg_check(1);
        cfg_check(2);
      end

      // read right behind a write
      for (int i = 0; i < CFG_REGISTERS; i++) begin
        value = $urandom();
        post_write(cfg_address(i), value, tickets[0]);
        post_read(cfg_address(i), tickets[1]);
        check_response(tickets[0], RESP_OKAY, '0, '0, "pipelined write");
        cfg_model[i] = cfg_stored(i, value);
        check_response(tickets[1], RESP_OKAY, cfg_model[i], '1, "read right behind a write");
      end

      // check ERROR responses
      note("ERROR responses");
      foreach (bad_addresses[j]) begin
        read_expect(bad_addresses[j], RESP_ERROR, '0, '0, $sformatf("read of %h", bad_addresses[j]));
        write_expect(bad_addresses[j], $urandom(), RESP_ERROR, $sformatf("write of %h", bad_addresses[j]));
      end
      for (int i = 1; i < 4; i++) begin
        write_expect(cfg_address(3) + 16'(i), $urandom(), RESP_ERROR, "unaligned write");
        read_expect(cfg_address(3) + 16'(i), RESP_ERROR, '0, '0, "unaligned read");
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b1, cfg_address(3), $urandom(), 3'(size), 0, tickets[0]);
        check_response(tickets[0], RESP_ERROR, '0, '0, $sformatf("write of size %0d", size));
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, cfg_address(3), '0, 3'(size), 0, tickets[0]);
        check_response(tickets[0], RESP_ERROR, '0, '0, $sformatf("read of size %0d", size));
        ahb_post(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, '0, 3'(size), 0, tickets[0]);
        check_response(tickets[0], RESP_ERROR, '0, '0, $sformatf("STATUS read of size %0d", size));
      end
      write_expect(ADDR_STATUS, $urandom(), RESP_ERROR, "write to STATUS");
      write_expect(cir_address(0, 5, 0), $urandom(), RESP_ERROR, "write to the CIR");
      cfg_check_all();

      // send IDLE and foreign transfers
      note("IDLE transfers and transfers to another slave");
      for (int i = 0; i < 8; i++) begin
        ahb_post(1'b1, HTRANS_IDLE, 1'b1, cfg_address(3), $urandom(), 3'd2, 0, tickets[0]);
        ahb_post(1'b0, HTRANS_NONSEQ, 1'b1, cfg_address(3), $urandom(), 3'd2, i % 4, tickets[1]);
        post_read(cfg_address(3), tickets[2]);
        ahb_post(1'b0, HTRANS_NONSEQ, 1'b0, ADDR_CTRL, '0, 3'd2, 3 - i % 4, tickets[3]);
        post_write(ADDR_CTRL, 32'h0, tickets[4]);
        ahb_post(1'b0, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, '0, 3'd2, i % 3, tickets[5]);
        post_read(ADDR_STATUS, tickets[6]);
        for (int t = 0; t < 7; t++) ahb_wait(tickets[t]);
        check_response(tickets[2], RESP_OKAY, cfg_model[3], '1, "CAL after IDLE and foreign writes");
        check_response(tickets[4], RESP_OKAY, '0, '0, "CTRL write behind a foreign transfer");
        check_response(tickets[6], RESP_OKAY, 32'h0000_0000, 32'h0000_001F, "STATUS behind a foreign transfer");
      end
      ctrl_check("CTRL after foreign transfers");

      // refuse a configuration write right behind the enable write, for every register
      note("configuration writes right behind the CTRL write that sets enable");
      write_case_config();
      for (int i = 0; i < CFG_REGISTERS; i++) begin
        enable_with_write(i, 32'h1);
        ctrl_write(32'h0);
        ctrl_settle();
      end
      cfg_check_all();

      // Write ones to CTRL, whose other bits are read only and must ignore them. The refused CAL write behind it
      // would change the PDoA of the next result.
      note("case configuration and enable");
      enable_with_write(3, 32'hFFFF_FFFF);
      ctrl_settle();
      cfg_check_all();
      status_idle_check("STATUS once enabled");

      // write the configuration while enabled
      note("configuration writes while enabled");
      for (int i = 0; i < CFG_REGISTERS; i++) cfg_write(i, ~case_cfg[i]);
      cfg_check_all();
      run_case_preamble(0);
      run_case_preamble(1);

      // disable during a preamble
      note("enable cleared during a preamble");
      wait_ready();
      fork
        send_case(2, EXPECT_NONE);
        begin
          core_wait(3000);
          // The CAL write right behind the CTRL write must still see the core enabled.
          post_write(ADDR_CTRL, 32'h0, tickets[0]);
          post_write(cfg_address(3), 32'h5555, tickets[1]);
          check_response(tickets[0], RESP_OKAY, '0, '0, "CTRL write clearing enable");
          ctrl_written(tickets[0], 1'b0);
          check_response(tickets[1], RESP_ERROR, '0, '0, "CAL write right after clearing enable");
          cfg_check(3);
        end
      join
      core_wait(2 * DEADLINE);
      ctrl_settle();
      status_idle_check("STATUS after the aborted preamble");

      // rewrite calibration and angle table
      note("calibration and angle table rewritten");
      calibration = 16'h9E37;
      cfg_write(3, {16'h0, calibration});
      for (int s = 0; s < 16; s++) cfg_write(4 + s, {16'(20000 - 4000 * s), 16'(-3000 + 500 * s)});
      cfg_check_all();
      for (int s = 0; s < 16; s++) angle_words[s] = cfg_model[4 + s];
      ctrl_write(32'h1);
      last = case_preambles - 1;
      run_case_preamble_as(last, recalibrated(last, calibration));

      // disable during a search
      note("enable cleared during a search");
      wait_ready();
      send_case(last, EXPECT_NONE);
      core_wait(100);
      ctrl_write(32'h0);
      core_wait(2 * DEADLINE);
      ctrl_settle();
      status_idle_check("STATUS after the aborted search");
      ctrl_write(32'h1);
      run_case_preamble_as(last, recalibrated(last, calibration));

      // disable with a result waiting
      note("enable cleared while a result waits");
      ready_mode = READY_LOW;
      wait_ready();
      send_case_as(0, EXPECT_DUE, recalibrated(0, calibration));
      core_wait(DEADLINE);
      ctrl_write(32'h0);
      ctrl_settle();
      status_check(RESULT, 0, 0, "STATUS of a waiting result while disabled");
      ready_mode = READY_HIGH;
      wait_result();
      status_idle_check("STATUS after the result was taken while disabled");

      // reset the fabric alone
      note("fabric reset alone");
      ctrl_write(32'h1);
      ctrl_settle();
      fab_reset_assert();
      fab_wait(6);
      fab_reset_release(OFFER_RANDOM, first_edge);
      fab_wait(3);
      cfg_check_all();
      ctrl_settle();
      status_idle_check("STATUS after the fabric reset");
      for (int s = 0; s < 16; s++) angle_words[s] = case_cfg[4 + s];
      write_case_config();
      ctrl_write(32'h1);
      run_case_preamble(last);
      run_case_preamble(3);
    endtask

    // states and CIR readout around one preamble

    static function bit state_possible(input int state, input longint first, input longint last,
                                       input longint rise, input longint fall);
      case (state)
        IDLE: return first < rise + 4;
        ACCUMULATE: return last >= rise - 1 && first <= fall + 8;
        DRAIN: return last >= fall - 1 && first <= fall + 12;
        SEARCH, REFETCH, PHASE: return last >= fall && first <= fall + DEADLINE;
        RESULT: return last >= fall + 3;
        default: return 1'b0;
      endcase
    endfunction

    static task probe(input int index, input bit cir, input longint fab_edge, input int tap);
      int ticket;
      int slot;
      fab_wait_until(fab_edge - 1);
      post_read(cir ? cir_address(0, tap, 0) : ADDR_STATUS, ticket);
      ahb_wait(ticket);
      slot = ticket % SLOTS;
      if (rsp_aborted[slot]) fail("probe aborted");
      probe_error[index] = rsp_error[slot];
      probe_data[index] = rsp_rdata[slot];
      probe_accept[index] = rsp_accept_core[slot];
      probe_done[index] = rsp_done_core[slot];
    endtask

    static task run_cir_states();
      int          p;
      int          tap;
      int          b;
      int          j;
      int          shift;
      int          count;
      bit          cir;
      int          targets [4];
      int          edges [4];
      longint      edge0;
      longint      c0;
      logic [31:0] reference_word;
      logic [31:0] want;
      logic [31:0] mask;
      int          state;
      int          previous_state;
      int          seq_before;
      int          seen [7];
      int          refused [7];

      seen = '{default: 0};
      refused = '{default: 0};
      start_case("short");
      watchdog_cycles = core_cycle + 3_000_000;
      run_whole_case();
      cir_check_case("short");

      // read the CIR while disabled
      note("CIR readout while disabled");
      ctrl_write(32'h0);
      ctrl_settle();
      cir_check_range(0, 500, 8, 1'b1, "CIR while disabled");
      cir_check_range(1, 1008, 8, 1'b1, "CIR while disabled");
      for (int t = TAPS; t < 1024; t++) begin
        read_expect(cir_address(0, t, 0), RESP_ERROR, '0, '0, $sformatf("CIR tap %0d", t));
        read_expect(cir_address(1, t, 1), RESP_ERROR, '0, '0, $sformatf("CIR tap %0d", t));
      end
      for (int i = 1; i < 4; i++)
        read_expect(cir_address(0, 7, 0) + 16'(i), RESP_ERROR, '0, '0, "unaligned CIR read");
      ctrl_write(32'h1);

      // repeat a one-symbol preamble
      p = 2;
      count = case_count[p];
      if (count != TAPS) fail("short case: preamble 2 must be one symbol long");
      run_case_preamble(p);
      tap = case_peak[p];
      read_expect(cir_address(0, tap, 0), RESP_OKAY, '0, '0, "reference_word CIR word");
      reference_word = rsp_rdata[(ahb_posted - 1) % SLOTS];

      // Sweep four probes one core cycle at a time across the state changes, STATUS first and then the CIR.
      note("STATUS and CIR probes through the core states");
      b = ((TAPS + LANES - 1) / LANES - 15) / 5 * 5 + 3;
      for (int iteration = 0; iteration < 120; iteration++) begin
        cir = iteration >= 60;
        j = iteration % 60;
        targets[0] = -16 + j - count;
        targets[1] = -12 + j;
        targets[2] = b + j;
        targets[3] = b + 60 + j;
        shift = (5 - (targets[1] + 21 + count) % 5) % 5;
        for (int k = 0; k < 4; k++) edges[k] = (targets[k] + 21 + shift + count + 4) / 5;

        // align the preamble to the fabric clock
        ready_mode = READY_LOW;
        wait_ready();
        seq_before = seq_value;
        fab_wait(1);
        edge0 = fab_cycle;
        c0 = core_cycle;
        fork
          begin
            core_wait_until(c0 + 20 + shift);
            send_case(p, EXPECT_DUE);
          end
          for (int k = 0; k < 4; k++) probe(k, cir, edge0 + edges[k], tap);
        join
        ready_mode = READY_HIGH;
        wait_result();

        // judge each probe by the cycles it spanned
        previous_state = IDLE;
        for (int k = 0; k < 4; k++) begin
          if (!cir) begin
            if (probe_error[k]) fail($sformatf("STATUS probe at cycle %0d refused", probe_accept[k]));
            state = probe_data[k][2:0];
            if (!state_possible(state, probe_accept[k], probe_done[k], rise_cycle, fall_cycle))
              fail($sformatf("STATUS state %0d between cycles %0d and %0d of a preamble from %0d to %0d",
                             state, probe_accept[k], probe_done[k], rise_cycle, fall_cycle));
            if (state < previous_state) fail($sformatf("STATUS state went back from %0d to %0d", previous_state, state));
            previous_state = state;
            status_expect(state, state == IDLE ? 1 : 0, 1, 1'b0, want, mask);
            want[28:26] = 3'(seq_before);
            if (state == SEARCH) mask[25:16] = '0;
            if (state == RESULT) mask[28:26] = '0;
            if ((probe_data[k] & mask) !== (want & mask))
              fail($sformatf("STATUS probe in state %0d: read %h, expected %h under mask %h", state, probe_data[k], want, mask));
            sweep_state[j][k] = state;
            sweep_offset[j][k] = probe_accept[k] - rise_cycle;
            seen[state]++;
          end else begin
            if (probe_accept[k] >= rise_cycle + 8 && !probe_error[k])
              fail($sformatf("CIR read at cycle %0d of a preamble from %0d to %0d was served",
                             probe_accept[k], rise_cycle, fall_cycle));
            if (probe_done[k] < rise_cycle - 2 && probe_error[k])
              fail($sformatf("CIR read in IDLE at cycle %0d refused", probe_accept[k]));
            if (!probe_error[k] && probe_data[k] !== reference_word)
              fail($sformatf("CIR read at cycle %0d returned %h, expected %h", probe_accept[k], probe_data[k], reference_word));
            if (probe_error[k] && sweep_offset[j][k] == probe_accept[k] - rise_cycle) refused[sweep_state[j][k]]++;
          end
          check_count++;
        end
      end

      // report the states probed
      for (int s = 0; s < 7; s++)
        note($sformatf("state %0d: seen by %0d STATUS probes, CIR refused by %0d reads at the same cycles", s, seen[s], refused[s]));
      for (int s = ACCUMULATE; s <= RESULT; s++)
        if (refused[s] == 0) note($sformatf("note: no CIR read was probed in state %0d", s));

      // read the CIR after RESULT
      read_expect(cir_address(0, tap, 0), RESP_OKAY, reference_word, '1, "CIR after the sweep");
      status_idle_check("STATUS after the sweep");
    endtask

    // Clear the enable at every stage of a one-symbol preamble, read the CIR right behind the write, and start again.
    static task run_aborts();
      int          p;
      int          tap;
      int          step;
      int          dense_from;
      int          dense_to;
      int          shift;
      int          write_edge;
      int          tickets [2];
      int          results_before;
      int          aborted;
      bit          offered_before;
      longint      edge0;
      longint      c0;
      longint      seen_by;
      logic [31:0] reference_word;
      start_case("short");
      watchdog_cycles = core_cycle + 3_000_000;
      p = 2;
      if (case_count[p] != TAPS) fail("short case: preamble 2 must be one symbol long");
      run_case_preamble(p);
      tap = case_peak[p];
      read_expect(cir_address(1, tap, 1), RESP_OKAY, '0, '0, "reference CIR word");
      reference_word = rsp_rdata[(ahb_posted - 1) % SLOTS];

      // Step one cycle at a time from the end of the pass to the deadline, seven cycles elsewhere.
      dense_from = TAPS / LANES - 10;
      dense_to = DEADLINE + 10;
      offered_before = 1'b0;
      aborted = 0;
      for (int d = -20; d <= dense_to; d += step) begin
        step = (d >= dense_from) ? 1 : 7;

        // Place the fall so that the core sees the enable drop about d cycles after it.
        wait_ready();
        fab_wait(1);
        edge0 = fab_cycle;
        c0 = core_cycle;
        shift = (5 - ((1033 + d) % 5)) % 5;
        write_edge = (1033 + d + shift) / 5 - 1;
        last_outcome = 0;
        results_before = results_taken;
        fork
          begin
            core_wait_until(c0 + 19 + shift);
            send_case(p, EXPECT_MAYBE);
          end
          begin
            fab_wait_until(edge0 + write_edge - 1);
            post_write(ADDR_CTRL, 32'h0, tickets[0]);
            post_read(cir_address(1, tap, 1), tickets[1]);
            check_response(tickets[0], RESP_OKAY, '0, '0, "CTRL write clearing enable");
            ctrl_written(tickets[0], 1'b0);
            check_response(tickets[1], RESP_EITHER, reference_word, '1, "CIR read right behind the abort");
          end
        join
        seen_by = rsp_done_core[tickets[0] % SLOTS] + 4;
        wait_result();

        // A result may only rise before the core sees the enable drop, and must rise when the abort comes late.
        if (results_taken != results_before) begin
          if (last_take_cycle > seen_by)
            fail($sformatf("result rose at cycle %0d, after the enable drop seen by cycle %0d", last_take_cycle, seen_by));
          offered_before = 1'b1;
        end else begin
          if (offered_before) fail($sformatf("abort %0d cycles after the fall dropped the result, an earlier one did not", d));
          if (seen_by < fall_cycle + DEADLINE - 4) aborted++;
          else if (rsp_done_core[tickets[0] % SLOTS] > fall_cycle + DEADLINE)
            fail($sformatf("no result although the enable dropped %0d cycles after the fall", seen_by - fall_cycle));
        end

        // read the CIR again once idle, then enable for the next preamble
        ctrl_settle();
        status_check(IDLE, 0, 0, $sformatf("STATUS after an abort %0d cycles after the fall", d));
        read_expect(cir_address(1, tap, 1), RESP_OKAY, reference_word, '1, "CIR after the abort");
        note($sformatf("enable cleared %0d cycles after the fall: CIR read right behind it %s, %s", d,
                       response_name(rsp_error[tickets[1] % SLOTS]),
                       (results_taken != results_before) ? "result taken" : "no result"));
        ctrl_write(32'h1);
      end
      if (aborted == 0 || !offered_before) fail("the sweep did not reach both outcomes");
      run_case_preamble(p);
      run_case_preamble(3);
    endtask

    // rx_valid rising early after the enable and after a core reset

    static task sweep_outcome(input int k, input string after, inout int phase);
      int outcome;
      if (last_outcome == OUTCOME_ACCEPTED) begin
        outcome = 2;
        cir_check_range(0, 0, 4, 1'b0, $sformatf("CIR of a preamble %0d cycles after %s", k, after));
        cir_check_range(1, 36, 4, 1'b0, $sformatf("CIR of a preamble %0d cycles after %s", k, after));
        if (phase != 2) begin
          cir_check_range(0, 4, 36, 1'b0, $sformatf("CIR of a preamble %0d cycles after %s", k, after));
          cir_check_range(1, 0, 36, 1'b0, $sformatf("CIR of a preamble %0d cycles after %s", k, after));
        end
        status_idle_check($sformatf("STATUS after a preamble %0d cycles after %s", k, after));
      end else begin
        learn_overrun(1, $sformatf("STATUS after a dropped preamble %0d cycles after %s", k, after));
        outcome = overrun_count;
      end
      if (outcome < phase) fail($sformatf("preamble %0d cycles after %s: outcome %0d after %0d", k, after, outcome, phase));
      phase = outcome;
      note($sformatf("preamble %0d cycles after %s: %s", k, after,
                     outcome_name(outcome)));
    endtask

    static task run_ready_sweep();
      logic [19:0] frequency;
      int          ticket;
      int          phase;
      longint      edge0;
      longint      accept;
      longint      first_edge;
      load_case("config");
      watchdog_cycles = 3_000_000;
      power_up();
      frequency = 20'h2A5F3;
      write_case_config();
      cfg_write(0, {12'h0, frequency});

      // sweep the start after the enable
      note("preambles starting 0 to 48 cycles after the enable write");
      phase = 0;
      for (int k = 0; k <= 48; k++) begin
        if (enable_bit) begin
          ctrl_write(32'h0);
          ctrl_settle();
        end
        generate_samples(40);
        expect_generated_cir(40, frequency);
        fab_wait(1);
        edge0 = fab_cycle;
        accept = core_cycle + 5;
        post_write(ADDR_CTRL, 32'h1, ticket);
        core_wait_until(accept + k - 1);
        send_generated(40, (k >= READY_AFTER_ENABLE) ? EXPECT_DUE : EXPECT_MAYBE);
        check_response(ticket, RESP_OKAY, '0, '0, "CTRL write setting enable");
        if (rsp_accept_fab[ticket % SLOTS] != edge0 + 1 || rsp_accept_core[ticket % SLOTS] != accept)
          fail("bench: enable write not taken at the planned edge");
        ctrl_written(ticket, 1'b1);
        wait_result();
        sweep_outcome(k, "the enable write", phase);
      end
      if (phase != 2) fail("no preamble accepted after the enable");

      // sweep the start after a core reset
      note("preambles starting 0 to 38 cycles after a core reset");
      phase = 0;
      for (int k = 0; k <= 38; k++) begin
        generate_samples(40);
        expect_generated_cir(40, frequency);
        core_wait(3);
        #(period_ns * 0.7) core_reset_assert();
        core_wait(6);
        core_reset_release(first_edge);
        core_wait_until(first_edge + k - 1);
        send_generated(40, (k >= READY_AFTER_RESET) ? EXPECT_DUE : EXPECT_MAYBE);
        wait_result();
        sweep_outcome(k, "the core reset", phase);

        // Up to the third edge, the first after the reset, a preamble rises as one held through the reset would, so
        // the shadow load must clear its count.
        if (k <= 2 && phase != 0)
          fail($sformatf("preamble %0d cycles after the core reset: %s, dropped with the count cleared expected", k,
                         outcome_name(phase)));
      end
      if (phase != 2) fail("no preamble accepted after the core reset");

      // restore the case's start frequency
      ctrl_write(32'h0);
      ctrl_settle();
      cfg_write(0, case_cfg[0]);
      ctrl_write(32'h1);
      run_case_preamble(0);
    endtask

    // core reset alone

    static task run_core_reset();
      string       read_name;
      int          ticket;
      int          tickets [12];
      int          after;
      int          last;
      int          first_tap;
      longint      edge0;
      longint      first_edge;
      logic [31:0] want;
      logic [31:0] mask;
      start_case("config");
      watchdog_cycles = core_cycle + 3_000_000;
      run_case_preamble(0);

      // reset the core during a preamble
      note("core reset during a preamble");
      wait_ready();
      fork
        send_case(1, EXPECT_NONE);
        begin
          core_wait(2000);
          core_reset_assert();
          fab_wait(10);
          ctrl_check("CTRL during the core reset");
          read_expect(ADDR_STATUS, RESP_ERROR, '0, '0, "STATUS during the core reset");
          read_expect(cir_address(1, 100, 1), RESP_ERROR, '0, '0, "CIR during the core reset");
          write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, "CTRL write during the core reset");

          // Queue configuration writes that run from the reset into the first fabric cycles after it.
          for (int i = 0; i < 12; i++)
            post_write(cfg_address(i * 7 % CFG_REGISTERS), cfg_model[i * 7 % CFG_REGISTERS] ^ 32'h5A5A, tickets[i]);
          ahb_wait(tickets[3]);
          core_reset_release(first_edge);
          after = 0;
          for (int i = 0; i < 12; i++) begin
            check_response(tickets[i], RESP_ERROR, '0, '0, $sformatf("configuration register %0d written %s",
                           i * 7 % CFG_REGISTERS, "around the end of a core reset"));
            if (rsp_accept_core[tickets[i] % SLOTS] > first_edge) after++;
          end
          if (after < 6) fail("bench: too few configuration writes after the core reset");
          note($sformatf("configuration writes refused: 12, of which %0d after the release", after));
        end
      join
      if (fall_cycle < first_edge + 100) fail("bench: rx_valid fell before the core reset ended");
      core_wait(2 * DEADLINE);
      ctrl_check("CTRL after the core reset");
      overrun_check(0, "STATUS after the core reset in a preamble");
      cfg_check_all();
      run_case_preamble(1);

      // reset the core during a search
      note("core reset during a search");
      wait_ready();
      send_case(2, EXPECT_NONE);
      core_wait(100);
      core_reset_assert();
      core_wait(20);
      generate_samples(600);
      fab_wait(1);
      edge0 = fab_cycle;
      post_read(ADDR_STATUS, ticket);
      core_reset_release(first_edge);
      send_generated(600, EXPECT_NONE);
      if (rise_cycle != first_edge) fail("bench: preamble not in the first cycle after the release");
      if (rsp_accept_fab[ticket % SLOTS] != edge0 + 1) fail("bench: STATUS read not in the first cycle after the release");
      overrun_known = 1'b0;
      status_expect(IDLE, ANY, ANY, 1'b0, want, mask);
      check_response(ticket, RESP_EITHER, want, mask, "STATUS read right after the core reset");
      note($sformatf("STATUS read right after the core reset: %s", response_name(rsp_error[ticket % SLOTS])));
      core_wait(2 * DEADLINE);
      overrun_check(0, "STATUS after the preamble right after the core reset");
      run_case_preamble(2);

      // reset the core with a result waiting
      note("core reset while a result waits");
      ready_mode = READY_LOW;
      wait_ready();
      send_case(3, EXPECT_DUE);
      core_wait(DEADLINE + 20);
      if (res_valid !== 1'b1) fail("result not offered");
      core_reset_assert();
      core_wait(10);
      core_reset_release(first_edge);
      core_wait(50);
      ready_mode = READY_HIGH;
      core_wait(DEADLINE);
      status_idle_check("STATUS after the reset dropped the result");

      // reset the core during handshakes
      note("core reset during STATUS and CIR handshakes");
      for (int i = 0; i < 2; i++) begin
        post_read(i == 0 ? ADDR_STATUS : cir_address(0, 3, 1), ticket);
        @(ahb_accept_event);
        #(period_ns * 0.3) core_reset_assert();
        check_response(ticket, RESP_ERROR, '0, '0, "read while the core reset hit its handshake");
        core_wait(30);
        core_reset_release(first_edge);
        status_idle_check("STATUS after the reset during a handshake");
      end

      // The slave sees the core reset through a two-flop synchronizer, so a read taken at the second fabric edge
      // after the reset falls is decoded as if the core ran, and must then be refused before its request goes out.
      note("core reset one fabric cycle before a STATUS or CIR read");
      for (int i = 0; i < 2; i++) begin
        read_name = (i == 0) ? "STATUS" : "CIR";
        fab_wait(1);
        edge0 = fab_cycle;
        #1.0 core_reset_assert();
        fab_wait(1);
        post_read(i == 0 ? ADDR_STATUS : cir_address(0, 3, 1), ticket);
        check_response(ticket, RESP_ERROR, '0, '0,
                       $sformatf("%s read taken one fabric cycle after the core reset", read_name));
        if (rsp_accept_fab[ticket % SLOTS] != edge0 + 2)
          fail("bench: read not taken at the second fabric edge of the core reset");
        note($sformatf("%s read taken at the second fabric edge of a core reset: ERROR after %0d fabric cycles", read_name,
                       rsp_done_fab[ticket % SLOTS] - rsp_accept_fab[ticket % SLOTS]));
        core_wait(30);
        core_reset_release(first_edge);
        status_idle_check("STATUS after a core reset ahead of a read");
      end

      // offer a preamble right after the release
      note("preamble in the first cycle after a core reset");
      core_reset_assert();
      core_wait(12);
      generate_samples(40);
      core_reset_release(first_edge);
      send_generated(40, EXPECT_NONE);
      if (rise_cycle != first_edge) fail("bench: preamble not in the first cycle after the release");
      core_wait(2 * DEADLINE);
      overrun_check(0, "STATUS after the early preamble");
      run_case_preamble(4);

      // pulse the core reset for less than a cycle with a result waiting
      note("core reset pulse shorter than a cycle while a result waits");
      ready_mode = READY_LOW;
      wait_ready();
      send_case(3, EXPECT_DUE);
      core_wait(DEADLINE + 20);
      if (res_valid !== 1'b1) fail("result not offered");
      core_reset_pulse();
      core_wait(1);
      if (res_valid !== 1'b0) fail("res_valid stayed high through the core reset pulse");
      ready_mode = READY_HIGH;
      core_wait(DEADLINE);
      status_idle_check("STATUS after the core reset pulse");
      run_case_preamble(5);

      // The reset ends at the second edge after the release, so only a sample at the third edge counts.
      note("one-sample preambles at the first three edges after a core reset, while disabled");
      ctrl_write(32'h0);
      ctrl_settle();
      generate_samples(1);
      for (int k = 0; k < 3; k++) begin
        core_reset_assert();
        core_wait(6);
        core_reset_release(first_edge);
        core_wait_until(first_edge + k - 1);
        send_generated(1, EXPECT_NONE);
        if (rise_cycle != first_edge + k) fail("bench: sample not at the planned edge");
        core_wait(40);
        if (k == 2) overrun_count = 1;
        status_check(IDLE, 0, 0, $sformatf("STATUS after a sample at edge %0d after the core reset", k + 1));
      end

      // Without the enable no shadow load follows, so the rise seen at the end of the reset stays counted.
      note("core reset in a preamble that runs on through the release, while disabled");
      generate_samples(400);
      fork
        send_generated(400, EXPECT_NONE);
        begin
          core_wait(100);
          core_reset_assert();
          core_wait(8);
          core_reset_release(first_edge);
          core_wait(20);
          overrun_check(1, "STATUS while the preamble runs on after the core reset, disabled");
        end
      join
      if (fall_cycle < first_edge + 100) fail("bench: rx_valid fell too soon after the core reset");
      overrun_check(1, "STATUS after the preamble that ran through the core reset, disabled");

      // enable, so the shadow load clears the count
      ctrl_write(32'h1);
      overrun_check(0, "STATUS once ready after the enable");
      run_case_preamble(6);

      // The tracker must keep its preload while the samples of an aborted preamble run on after the release.
      note("core reset in a preamble that runs on for hundreds of cycles after the release");
      generate_samples(3000);
      wait_ready();
      fork
        send_generated(3000, EXPECT_NONE);
        begin
          core_wait(1500);
          core_reset_assert();
          core_wait(8);
          core_reset_release(first_edge);
          core_wait(200);
          overrun_check(0, "STATUS while the aborted preamble runs on");
        end
      join
      if (fall_cycle < first_edge + 500) fail("bench: the preamble ended too soon after the core reset");
      note($sformatf("rx_valid stayed high for %0d cycles after the core reset", fall_cycle - first_edge));
      overrun_check(0, "STATUS after the preamble that ran through the core reset");
      last = case_preambles - 1;
      run_case_preamble(last);
      first_tap = case_peak[last] < 24 ? 0 : (case_peak[last] > TAPS - 24 ? TAPS - 48 : case_peak[last] - 24);
      cir_check_range(0, first_tap, 48, 1'b1, "CIR around the peak");
      cir_check_range(1, first_tap, 48, 1'b1, "CIR around the peak");
    endtask

    // fabric reset alone

    // Check that a transfer was taken at the given edge after the fabric reset and, for a register, ended at the
    // fourth edge (the fifth for an ERROR).
    static task check_held(input int ticket, input int edge_number, input longint first_edge, input string what);
      int slot;
      slot = ticket % SLOTS;
      ahb_wait(ticket);
      if (rsp_aborted[slot] || rsp_accept_fab[slot] != first_edge + edge_number - 1)
        fail($sformatf("bench: %s not taken at edge %0d after the fabric reset", what, edge_number));
      if (!may_wait(slot) && rsp_done_fab[slot] != first_edge + FAB_RESET_EDGES + 1 + rsp_error[slot])
        fail($sformatf("%s taken at edge %0d after the fabric reset ended at edge %0d, edge %0d expected", what,
                       edge_number, rsp_done_fab[slot] - first_edge + 1, FAB_RESET_EDGES + 2 + rsp_error[slot]));
      check_count++;
    endtask

    static task run_fab_reset();
      int          tickets [2];
      int          whole;
      longint      first_edge;
      logic [31:0] reference_word;
      start_case("config");
      watchdog_cycles = core_cycle + 3_000_000;
      run_case_preamble(0);

      // reset the fabric during a preamble, then write and read CAL from the first cycle after the release
      note("fabric reset during a preamble, CAL written in the first cycle after it");
      wait_ready();
      fork
        send_case(1, EXPECT_NONE);
        begin
          core_wait(2000);
          #0.2 fab_reset_assert();
          fab_wait(6);
          fab_reset_release(OFFER_NONE, first_edge);
          post_write(cfg_address(3), 32'h0000_4321, tickets[0]);
          post_read(cfg_address(3), tickets[1]);
          check_held(tickets[0], 1, first_edge, "CAL write");
          check_response(tickets[0], RESP_OKAY, '0, '0, "CAL write in the first cycle after the fabric reset");
          cfg_model[3] = 32'h0000_4321;
          check_response(tickets[1], RESP_OKAY, cfg_model[3], '1, "CAL read right behind it");
        end
      join
      core_wait(2 * DEADLINE);
      cfg_check_all();
      ctrl_settle();
      status_idle_check("STATUS after the fabric reset");
      write_case_config();
      ctrl_write(32'h1);
      run_case_preamble(1);

      // Reset the fabric during a search. The master offers a CTRL write in the last cycle of the reset, which must
      // have no effect, and an unmapped read right after the release, which is taken at the first edge.
      note("fabric reset during a search, a CTRL write offered in its last cycle");
      wait_ready();
      send_case(2, EXPECT_NONE);
      core_wait(100);
      fab_reset_assert();
      fab_wait(4);
      fab_reset_release(OFFER_CTRL_WRITE, first_edge);
      post_read(16'h0018, tickets[0]);
      check_held(tickets[0], 1, first_edge, "unmapped read");
      check_response(tickets[0], RESP_ERROR, '0, '0, "unmapped read at the first edge after the fabric reset");
      core_wait(2 * DEADLINE);
      ctrl_settle();
      status_idle_check("STATUS after the fabric reset during a search");
      write_case_config();
      ctrl_write(32'h1);
      run_case_preamble(2);

      // reset the fabric during handshakes, then read STATUS or the CIR in the first cycle after the release
      note("fabric reset during STATUS and CIR handshakes");
      read_expect(cir_address(0, 16, 0), RESP_OKAY, '0, '0, "reference CIR word");
      reference_word = rsp_rdata[(ahb_posted - 1) % SLOTS];
      for (int i = 0; i < 4; i++) begin
        post_read(i % 2 == 0 ? ADDR_STATUS : cir_address(1, 40, 0), tickets[0]);
        @(ahb_accept_event);
        fab_wait(1 + i / 2);
        #1.1 fab_reset_assert();
        ahb_wait(tickets[0]);
        if (!rsp_aborted[tickets[0] % SLOTS]) note("note: read completed before the fabric reset");
        fab_wait(3);
        fab_reset_release(OFFER_NONE, first_edge);
        post_read(i % 2 == 0 ? cir_address(0, 16, 0) : ADDR_STATUS, tickets[1]);
        check_held(tickets[1], 1, first_edge, i % 2 == 0 ? "CIR read" : "STATUS read");
        if (i % 2 == 0)
          check_response(tickets[1], RESP_OKAY, reference_word, '1, "CIR read in the first cycle after the fabric reset");
        else
          status_check_ticket(tickets[1]);
        note($sformatf("%s read in the first cycle after the fabric reset ended at edge %0d",
                       i % 2 == 0 ? "CIR" : "STATUS", rsp_done_fab[tickets[1] % SLOTS] - first_edge + 1));
        fab_wait(3);
        status_idle_check("STATUS after the fabric reset during a handshake");
        read_expect(cir_address(0, 16, 0), RESP_OKAY, reference_word, '1, "CIR after the fabric reset during a handshake");
      end

      // reset the fabric during a write, then read the register in the first cycle after the release
      note("fabric reset during a write, SEARCH read in the first cycle after it");
      ctrl_settle();
      post_write(cfg_address(2), 32'h2233_0101, tickets[0]);
      @(ahb_accept_event);
      #1.0 fab_reset_assert();
      ahb_wait(tickets[0]);
      if (!rsp_aborted[tickets[0] % SLOTS]) fail("bench: the write ended before the fabric reset");
      fab_wait(5);
      fab_reset_release(OFFER_NONE, first_edge);
      post_read(cfg_address(2), tickets[1]);
      check_held(tickets[1], 1, first_edge, "SEARCH read");
      check_response(tickets[1], RESP_OKAY, cfg_model[2], '1, "SEARCH read in the first cycle after the fabric reset");
      fab_wait(3);
      cfg_check_all();
      ctrl_settle();

      // write CAL at the second edge after the release, after an IDLE cycle, where it must land
      note("CAL written at the second edge after a fabric reset");
      fab_reset_assert();
      fab_wait(4);
      fab_reset_release(OFFER_NONE, first_edge);
      fab_wait(1);
      post_write(cfg_address(3), 32'h0000_1357, tickets[0]);
      check_held(tickets[0], 2, first_edge, "CAL write");
      check_response(tickets[0], RESP_OKAY, '0, '0, "CAL write at the second edge after the fabric reset");
      cfg_model[3] = 32'h0000_1357;
      cfg_check(3);
      ctrl_settle();

      // Reset the fabric again while a CTRL write held over the release waits, after its first and after its second
      // edge. The slave must show hreadyout high from the first edge of the new reset, which the monitor checks, and
      // the write, which the master gives up, must have no effect.
      for (int cut = 1; cut <= 2; cut++) begin
        note($sformatf("fabric reset again after edge %0d of a CTRL write held over the release", cut));
        fab_reset_assert();
        fab_wait(4);
        fab_reset_release(OFFER_NONE, first_edge);
        post_write(ADDR_CTRL, 32'h1, tickets[0]);
        fab_wait(cut);
        #1.1 fab_reset_assert();
        ahb_wait(tickets[0]);
        if (!rsp_aborted[tickets[0] % SLOTS] || rsp_accept_fab[tickets[0] % SLOTS] != first_edge)
          fail("bench: the CTRL write was not held when the fabric reset fell again");
        fab_wait(4);
        fab_reset_release(OFFER_NONE, first_edge);
        ctrl_settle();
      end

      // reset the fabric with a result waiting
      note("fabric reset while a result waits");
      write_case_config();
      ctrl_write(32'h1);
      ready_mode = READY_LOW;
      wait_ready();
      send_case(3, EXPECT_DUE);
      core_wait(DEADLINE + 10);
      fab_reset_assert();
      fab_wait(5);
      fab_reset_release(OFFER_RANDOM, first_edge);
      ctrl_settle();
      status_check(RESULT, 0, 0, "STATUS of a waiting result after the fabric reset");
      ready_mode = READY_HIGH;
      wait_result();
      write_case_config();
      ctrl_write(32'h1);
      run_case_preamble(4);

      // Set enable in the first cycle after a fabric reset, which the core must not lose. The short case runs on the
      // reset configuration, so its results stand without a configuration write.
      note("enable written in the first cycle after a fabric reset");
      load_case("short");
      for (int i = 0; i < CFG_REGISTERS; i++)
        if (cfg_stored(i, case_cfg[i]) !== cfg_reset_value(i))
          fail($sformatf("case short: configuration register %0d is %h, not its reset value", i, case_cfg[i]));
      fab_reset_assert();
      fab_wait(4);
      fab_reset_release(OFFER_NONE, first_edge);
      post_write(ADDR_CTRL, 32'h1, tickets[0]);
      check_held(tickets[0], 1, first_edge, "CTRL write");
      check_response(tickets[0], RESP_OKAY, '0, '0, "CTRL write setting enable in the first cycle after the fabric reset");
      ctrl_written(tickets[0], 1'b1);
      ctrl_settle();
      whole = 0;
      for (int p = 0; p < case_preambles; p++) if (case_count[p] >= TAPS) whole = p;
      run_case_preamble(whole);
      note($sformatf("%0d transfers offered in the last cycle of a fabric reset ended without effect", stray_count));
    endtask

    static task status_check_ticket(input int ticket);
      logic [31:0] want;
      logic [31:0] mask;
      status_expect(IDLE, 0, 0, 1'b0, want, mask);
      check_response(ticket, RESP_OKAY, want, mask, "STATUS read in the first cycle after the fabric reset");
    endtask
  endclass

  // ---------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    // Keep the fabric edges clear of core edges, so that crossings never race in one time step.
    fab_offset_ns = 1.37 + 0.61 * (test_name.len() % 7);
    clocks_set = 1'b1;
    note($sformatf("run %s, %0d search lanes, core period %0.3f ns, fabric clock offset %0.2f ns",
                   test_name, LANES, period_ns, fab_offset_ns));
    case (test_name)
      "workload": runs::run_workload();
      "start_freq": runs::run_single_case("start_freq");
      "drift": runs::run_drift();
      "saturation": runs::run_saturation();
      "edges": runs::run_edges();
      "directed": runs::run_directed();
      "short": runs::run_short();
      "config": runs::run_config();
      "cir_states": runs::run_cir_states();
      "aborts": runs::run_aborts();
      "ready_sweep": runs::run_ready_sweep();
      "core_reset": runs::run_core_reset();
      "fab_reset": runs::run_fab_reset();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    // let the monitors see a few more cycles
    runs::core_wait(200);
    note($sformatf("run %s: %0d checks, %0d results taken, %0d core cycles", test_name, check_count, results_taken, core_cycle));
    if (results_taken > 0) begin
      if (worst_latency >= 0) $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE lanes %0d", LANES);
    end
    if (check_count == 0) fail("no check ran");
    $display("BENCH PASS");
    $finish;
  end

endmodule
