// Clipping flag runs of the status ECO

    static logic [1:0] case_clip [MAX_PREAMBLES];

    // Make a sample with every component off the rails, -127 and +126 included.
    static function logic [31:0] quiet_word();
      logic [31:0] word;
      for (int k = 0; k < 4; k++) word[8 * k +: 8] = 8'(int'($urandom_range(0, 253)) - 127);
      return word;
    endfunction

    // Put one component at a rail; chain 0 is A, component 0 is I.
    static function logic [31:0] with_rail(input logic [31:0] word, input int chain, input int component,
                                           input logic [7:0] value);
      word[24 - 16 * chain - 8 * component +: 8] = value;
      return word;
    endfunction

    static function string rail_name(input logic [7:0] value);
      string name;
      if (value == 8'h7F) name = "+127";
      else name = "-128";
      return name;
    endfunction

    static task quiet_samples(input int count);
      for (int n = 0; n < count; n++) generated[n] = quiet_word();
    endtask

    // Read STATUS once idle against the bench's flags, and print the flags read.
    static task clip_check(input string what);
      logic [31:0] want;
      logic [31:0] mask;
      int          ticket;
      if (enable_bit) wait_ready();
      status_expect(IDLE, enable_bit ? 1 : 0, enable_bit ? 1 : 0, 1'b0, want, mask);
      post_read(ADDR_STATUS, ticket);
      check_response(ticket, RESP_OKAY, want, mask, $sformatf("STATUS after %s", what));
      note($sformatf("STATUS after %s: chain A clipped %b, chain B clipped %b", what,
                     rsp_rdata[ticket % SLOTS][29], rsp_rdata[ticket % SLOTS][30]));
    endtask

    // Send the generated samples as a short preamble, take its result and check STATUS. The planned flags only
    // guard the stimulus, because STATUS is checked against the flags of the samples sent.
    static task clip_preamble(input int count, input logic [1:0] planned, input string what);
      wait_ready();
      send_generated(count, EXPECT_DUE);
      wait_result();
      if (clip_value !== planned) fail($sformatf("bench: %s clips %b, %b planned", what, clip_value, planned));
      clip_check(what);
    endtask

    static task quiet_preamble();
      quiet_samples(24);
      generated[5] = 32'h8181_8181;
      generated[11] = 32'h7E7E_7E7E;
      clip_preamble(24, 2'b00, "a preamble off the rails");
    endtask

    // Send case preamble p and check that the bench and the model agree on its flags.
    static task clip_case_preamble(input int p);
      run_case_preamble(p);
      if (clip_value !== case_clip[p])
        fail($sformatf("case preamble %0d: the bench sees flags %b, the model %b", p, clip_value, case_clip[p]));
      check_count++;
      clip_check($sformatf("case preamble %0d", p));
    endtask

    static task run_clipping();
      int         count;
      int         position;
      int         index;
      logic [7:0] value;
      longint     first_edge;

      // reset everything when run after another run
      if (monitors_on) begin
        note("clipping: resetting both domains after the previous run");
        core_reset_assert();
        fab_reset_assert();
        ready_mode = READY_HIGH;
        core_wait(10);
      end
      start_case("clip_full");
      require_file("tests/cases/clip_full.clip.hex");
      $readmemh("tests/cases/clip_full.clip.hex", case_clip);
      watchdog_cycles = core_cycle + 400_000;

      // Drive both rails on every component while rx_valid is low, since such samples must never set a flag.
      idle_word = 32'h807F_7F80;
      idle_fixed = 1'b1;
      quiet_preamble();

      // one component at a rail, in each chain, at each rail and in each component
      note("clipping: one component at a rail");
      for (int chain = 0; chain < 2; chain++) begin
        for (int rail = 0; rail < 2; rail++) begin
          for (int component = 0; component < 2; component++) begin
            index = 4 * chain + 2 * rail + component;
            count = 20 + 7 * index;
            case (index)
              0: position = 0;
              1: position = count - 1;
              default: position = $urandom_range(1, count - 2);
            endcase
            value = rail ? 8'h7F : 8'h80;
            quiet_samples(count);
            generated[position] = with_rail(generated[position], chain, component, value);
            clip_preamble(count, 2'(1 << chain),
                          $sformatf("chain %s %s at %s in sample %0d of %0d", chain_name(chain), component ? "Q" : "I",
                                    rail_name(value), position + 1, count));
            quiet_preamble();
          end
        end
      end

      // both chains, in two samples and in one
      note("clipping: both chains");
      quiet_samples(30);
      generated[3] = with_rail(generated[3], 0, 0, 8'h7F);
      generated[17] = with_rail(generated[17], 1, 1, 8'h80);
      clip_preamble(30, 2'b11, "chain A I at +127 and chain B Q at -128 in two samples");
      quiet_samples(30);
      generated[29] = with_rail(with_rail(generated[29], 0, 1, 8'h80), 1, 0, 8'h7F);
      clip_preamble(30, 2'b11, "chain A Q at -128 and chain B I at +127 in the last sample");
      quiet_samples(30);
      generated[0] = with_rail(generated[0], 1, 1, 8'h7F);
      clip_preamble(30, 2'b10, "chain B Q at +127 in the first sample");

      // whole preambles and a short one of the case, with the model's flags
      note("clipping: case preambles");
      clip_case_preamble(1);
      clip_case_preamble(2);
      clip_case_preamble(0);
      clip_case_preamble(3);
      clip_case_preamble(4);
      clip_case_preamble(0);

      // A preamble at the rails that starts one cycle after an accepted one is dropped, and its samples arrive
      // before the result is formed.
      note("clipping: a preamble at the rails dropped before the result of the one ahead");
      clip_case_preamble(3);
      wait_ready();
      send_case(0, EXPECT_DUE);
      for (int n = 0; n < 200; n++) generated[n] = 32'h7F80_807F;
      send_generated(200, EXPECT_NONE);
      if (overrun_count < 255) overrun_count++;
      wait_result();
      if (last_take_cycle <= rise_cycle) fail("bench: the result came before the dropped preamble started");
      clip_check("case preamble 0 with a dropped preamble at the rails behind it");
      quiet_samples(2);
      generated[1] = with_rail(generated[1], 1, 0, 8'h80);
      clip_preamble(2, 2'b10, "chain B I at -128 in the last of two samples");
      wait_ready();
      quiet_samples(40);
      send_generated(40, EXPECT_DUE);
      for (int n = 0; n < 300; n++) generated[n] = 32'h807F_7F80;
      send_generated(300, EXPECT_NONE);
      if (overrun_count < 255) overrun_count++;
      wait_result();
      note($sformatf("clipping: short result taken %0d cycles after the dropped preamble started",
                     last_take_cycle - rise_cycle));
      clip_check("a short preamble off the rails with a dropped preamble at the rails behind it");

      // a preamble at the rails dropped while a result waits
      note("clipping: a preamble at the rails dropped while a result waits");
      quiet_samples(30);
      generated[12] = with_rail(generated[12], 0, 1, 8'h7F);
      clip_preamble(30, 2'b01, "chain A Q at +127 in sample 13 of 30");
      ready_mode = READY_LOW;
      wait_ready();
      quiet_samples(30);
      send_generated(30, EXPECT_DUE);
      core_wait(100);
      for (int n = 0; n < 50; n++) generated[n] = 32'h8080_7F7F;
      send_generated(50, EXPECT_NONE);
      if (overrun_count < 255) overrun_count++;
      status_check(RESULT, 0, 1, "STATUS while a result waits behind a dropped preamble at the rails");
      ready_mode = READY_HIGH;
      wait_result();
      clip_check("a result taken after a dropped preamble at the rails");

      // preambles at the rails aborted by clearing the enable, in the preamble and in the search
      note("clipping: preambles at the rails aborted by clearing the enable");
      quiet_samples(30);
      generated[7] = with_rail(generated[7], 0, 1, 8'h80);
      clip_preamble(30, 2'b01, "chain A Q at -128 in sample 8 of 30");
      wait_ready();
      for (int n = 0; n < 900; n++) generated[n] = 32'h7F80_7F80;
      fork
        send_generated(900, EXPECT_NONE);
        begin
          core_wait(200);
          ctrl_write(32'h0);
        end
      join
      ctrl_settle();
      core_wait(DEADLINE);
      clip_check("a short preamble at the rails aborted by clearing the enable");
      ctrl_write(32'h1);
      ctrl_settle();
      wait_ready();
      send_case(3, EXPECT_NONE);
      ctrl_write(32'h0);
      ctrl_settle();
      core_wait(DEADLINE);
      clip_check("case preamble 3 aborted in its search by clearing the enable");
      ctrl_write(32'h1);
      ctrl_settle();
      quiet_preamble();

      // a core reset alone clears the flags
      note("clipping: core reset alone");
      clip_case_preamble(3);
      core_reset_assert();
      core_wait(4);
      core_reset_release(first_edge);
      clip_check("a core reset alone");
      quiet_samples(25);
      generated[24] = with_rail(generated[24], 0, 0, 8'h80);
      clip_preamble(25, 2'b01, "chain A I at -128 in the last sample, after the core reset");

      // a fabric reset alone keeps them
      note("clipping: fabric reset alone");
      clip_case_preamble(1);
      fab_reset_assert();
      fab_wait(4);
      fab_reset_release(OFFER_NONE, first_edge);
      ctrl_settle();
      clip_check("a fabric reset alone");
      write_case_config();
      ctrl_write(32'h1);
      ctrl_settle();
      clip_case_preamble(2);
      idle_fixed = 1'b0;
    endtask
