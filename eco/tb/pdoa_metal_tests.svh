// Clipped-since-enable run of the metal-only change

    localparam int STEP_PREAMBLE = 0;
    localparam int STEP_HELD = 1;
    localparam int STEP_ENABLE_CLEAR = 2;
    localparam int STEP_ENABLE_SET = 3;
    localparam int STEP_ABORTED = 4;
    localparam int STEP_DROPPED = 5;
    localparam int STEP_FABRIC_RESET = 6;
    localparam int STEP_CORE_RESET = 7;
    localparam int MAX_STEPS = 64;

    static logic [3:0]  since_step [MAX_STEPS];
    static logic [31:0] since_status [MAX_STEPS];

    static task rail_samples(input int count);
      for (int n = 0; n < count; n++) generated[n] = n % 2 ? 32'h7F80_807F : 32'h807F_7F80;
    endtask

    // Compare the clipping fields of a STATUS word with the model's after step s.
    static task since_model_check(input int s, input logic [31:0] status, input string what);
      if ((status & 32'hE000_00C0) !== since_status[s])
        fail($sformatf("%s: read %h, the model gives %h in bits 31:29 and 7:6", what, status, since_status[s]));
      check_count++;
    endtask

    // Read STATUS once idle after step s, against the bench's fields and the model's.
    static task since_check(input int s, input string what);
      logic [31:0] want;
      logic [31:0] mask;
      logic [31:0] status;
      int          ticket;
      if ({clip_value, since_value} !== {since_status[s][30:29], since_status[s][7:6]})
        fail($sformatf("bench: after step %0d the bench has [30:29] %b and [7:6] %b, the model %b and %b", s,
                       clip_value, since_value, since_status[s][30:29], since_status[s][7:6]));
      if (enable_bit) wait_ready();
      status_expect(IDLE, enable_bit ? 1 : 0, enable_bit ? 1 : 0, 1'b0, want, mask);
      post_read(ADDR_STATUS, ticket);
      check_response(ticket, RESP_OKAY, want, mask, $sformatf("STATUS after step %0d, %s", s, what));
      status = rsp_rdata[ticket % SLOTS];
      since_model_check(s, status, $sformatf("STATUS after step %0d, %s", s, what));
      note($sformatf("clipped_since: step %0d, %s: STATUS[7:6] %b, [30:29] %b", s, what, status[7:6],
                     status[30:29]));
    endtask

    // Hold the result of case preamble p while a preamble at the rails is dropped.
    static task since_held(input int s, input int p);
      ready_mode = READY_LOW;
      wait_ready();
      send_case(p, EXPECT_DUE);
      while (res_valid !== 1'b1) @(core_tick);
      rail_samples(300);
      send_generated(300, EXPECT_NONE);
      if (overrun_count < 255) overrun_count++;
      status_check(RESULT, 0, 1, $sformatf("STATUS while preamble %0d waits behind a dropped preamble", p));
      since_model_check(s, rsp_rdata[(ahb_posted - 1) % SLOTS],
                        $sformatf("STATUS while preamble %0d waits behind a dropped preamble", p));
      ready_mode = READY_HIGH;
      wait_result();
    endtask

    static task since_aborted();
      if (!enable_bit) fail("bench: a preamble can only be aborted with the enable set");
      wait_ready();
      rail_samples(900);
      fork
        send_generated(900, EXPECT_NONE);
        begin
          core_wait(200);
          ctrl_write(32'h0);
        end
      join
      ctrl_settle();
      core_wait(DEADLINE);
    endtask

    static task since_dropped();
      if (enable_bit) fail("bench: a step drops a preamble only with the enable clear");
      rail_samples(300);
      send_generated(300, EXPECT_NONE);
      if (overrun_count < 255) overrun_count++;
    endtask

    // Start a preamble at the rails, accepted when enabled and dropped otherwise, and put the reset in it.
    static task rail_preamble_with_reset(input bit core);
      if (enable_bit) wait_ready();
      else if (overrun_count < 255) overrun_count++;
      rail_samples(600);
      fork
        send_generated(600, EXPECT_NONE);
        begin
          core_wait(150);
          if (core) core_reset_assert();
          else fab_reset_assert();
        end
      join
    endtask

    // Reset the fabric in a preamble at the rails and read STATUS in the first cycle after the release.
    static task since_fabric_reset(input int s);
      int     ticket;
      longint first_edge;
      rail_preamble_with_reset(1'b0);
      fab_reset_release(OFFER_NONE, first_edge);
      post_read(ADDR_STATUS, ticket);
      check_held(ticket, 1, first_edge, "STATUS read");
      status_check_ticket(ticket);
      since_model_check(s, rsp_rdata[ticket % SLOTS], "STATUS read in the first cycle after the fabric reset");
      note($sformatf("clipped_since: STATUS read in the first cycle after the fabric reset: [7:6] %b",
                     rsp_rdata[ticket % SLOTS][7:6]));
      ctrl_settle();
    endtask

    // Reset the core in a preamble at the rails and read STATUS from the first fabric cycle after the release
    // until it is answered. A read that the slave takes before it sees the release gets ERROR.
    static task since_core_reset(input int s);
      int          tickets [4];
      int          refused;
      int          answered;
      longint      edge0;
      longint      first_edge;
      logic [31:0] want;
      logic [31:0] mask;
      rail_preamble_with_reset(1'b1);
      core_wait(4);
      fab_wait(1);
      edge0 = fab_cycle;
      for (int k = 0; k < 4; k++) post_read(ADDR_STATUS, tickets[k]);
      core_reset_release(first_edge);
      refused = 0;
      answered = 0;
      for (int k = 0; k < 4; k++) begin
        status_expect(IDLE, ANY, ANY, 1'b0, want, mask);
        check_response(tickets[k], answered > 0 ? RESP_OKAY : RESP_EITHER, want, mask,
                       $sformatf("STATUS read %0d after the core reset", k + 1));
        if (rsp_error[tickets[k] % SLOTS]) begin
          refused++;
        end else begin
          answered++;
          since_model_check(s, rsp_rdata[tickets[k] % SLOTS], $sformatf("STATUS read %0d after the core reset", k + 1));
        end
      end
      if (rsp_accept_fab[tickets[0] % SLOTS] != edge0 + 1) fail("bench: STATUS read not in the first cycle after the release");
      if (answered == 0) fail("no STATUS read answered in four reads from the first cycle after the core reset");
      note($sformatf("clipped_since: STATUS reads from the first cycle after the core reset: %0d ERROR, then %0d OKAY",
                     refused, answered));
    endtask

    static task run_clipped_since();
      int    steps;
      int    p;
      string what;

      // reset everything when run after another run
      if (monitors_on) begin
        note("clipped_since: resetting both domains after the previous run");
        core_reset_assert();
        fab_reset_assert();
        ready_mode = READY_HIGH;
        core_wait(10);
      end
      start_case("clip_since");
      require_file("tests/cases/clip_since.step.hex");
      require_file("tests/cases/clip_since.flags.hex");
      foreach (since_step[s]) since_step[s] = '1;
      foreach (since_status[s]) since_status[s] = '1;
      $readmemh("tests/cases/clip_since.step.hex", since_step);
      $readmemh("tests/cases/clip_since.flags.hex", since_status);
      steps = 0;
      while (steps < MAX_STEPS && since_step[steps] <= STEP_CORE_RESET) steps++;
      if (steps == 0) fail("case clip_since: no steps");
      for (int s = 0; s < steps; s++)
        if ((since_status[s] & 32'h1FFF_FF3F) !== '0)
          fail($sformatf("case clip_since: STATUS for step %0d is %h, missing or with other fields", s, since_status[s]));
      watchdog_cycles = core_cycle + 400_000;

      // Drive both rails on every component while rx_valid is low, since such samples must never set a flag.
      idle_word = 32'h807F_7F80;
      idle_fixed = 1'b1;

      p = 0;
      for (int s = 0; s < steps; s++) begin
        case (since_step[s])
          STEP_PREAMBLE: begin
            run_case_preamble(p);
            what = $sformatf("preamble %0d", p);
            p++;
          end
          STEP_HELD: begin
            since_held(s, p);
            what = $sformatf("preamble %0d held while a preamble at the rails was dropped", p);
            p++;
          end
          STEP_ENABLE_CLEAR: begin
            ctrl_write(32'h0);
            ctrl_settle();
            what = "enable cleared";
          end
          STEP_ENABLE_SET: begin
            ctrl_write(32'h1);
            ctrl_settle();
            what = "enable set";
          end
          STEP_ABORTED: begin
            since_aborted();
            what = "a preamble at the rails aborted by clearing the enable";
          end
          STEP_DROPPED: begin
            since_dropped();
            what = "a preamble at the rails dropped while disabled";
          end
          STEP_FABRIC_RESET: begin
            since_fabric_reset(s);
            what = "a fabric reset alone in a preamble at the rails";
          end
          default: begin
            since_core_reset(s);
            what = "a core reset alone in a preamble at the rails";
            if (!enable_bit) what = {what, ", disabled"};
          end
        endcase
        since_check(s, what);
      end
      if (p != case_preambles) fail($sformatf("case clip_since: the steps send %0d of %0d preambles", p, case_preambles));
      idle_fixed = 1'b0;
    endtask
