// Test sequences of psync_tb, one task for each run

  localparam logic [31:0] TABLE_A = 32'h6C010311;
  localparam logic [31:0] TABLE_B = 32'h67810824;

  task automatic set_structures_small();
    reg_write(REG_TABLE0, TABLE_Z1);
    reg_write(REG_TGAIN0, 32'd2731);
    reg_write(REG_TABLE1, TABLE_Z2);
    reg_write(REG_TGAIN1, 32'd1024);
    reg_write(REG_THRESHOLD, 32'd4000);
  endtask

  // searched frame of a small structure on the loaded symbol
  task automatic small_frame(string name, logic [7:0] code, int gap_percent = 0);
    arm_reference(name, code);
    core_cycles(6);
    stream(0, BEATS - 1, 1'b1, gap_percent);
    wait_frame_end(name);
    check_frame_registers(name);
  endtask

  // -------------------------------------------------------------------------
  // four frames of the closed loop on a steady carrier stream

  task automatic test_workload();
    int passes;
    cycle_limit = 400000;
    table_load(0, CONTENT_A);
    table_load(1, CONTENT_B);
    reg_write(REG_TABLE1, TABLE_B);
    reg_write(REG_TGAIN1, 32'd1024);
    load_expected("loop_0");
    configure_case(0);
    passes = field(6, 8, 0) / lanes;
    measure_search = 1'b1;

    for (int frame = 0; frame < 4; frame++) begin
      logic [24:0] previous_peak;
      previous_peak = (frame == 0) ? 25'd0 : 25'(field(12, 25, 0));
      filler_stop();
      load_symbol($sformatf("loop_f%0d", frame));
      arm_case("loop", frame, frame == 0);
      stream(100, 107, 1'b0);
      stream(0, BEATS - 1, 1'b1, 0, 1'b1);
      filler_on = 1'b1;
      fork
        wait_frame_end($sformatf("loop frame %0d", frame));
        begin
          int seen;
          seen = timing_seen;
          core_cycles(2000);
          reg_expect(REG_STATUS, 32'h10, 32'h18, "STATUS in the search");
          // past the first pass, PEAK still holds the previous frame's
          core_cycles(6000);
          reg_expect(REG_PEAK, 32'(previous_peak), 32'hFFFF_FFFF, "PEAK in the next search");
          wait (timing_seen > seen);
          core_cycles(5);
          reg_expect(REG_STATUS, 32'h400, 32'h410, "STATUS in the correction transfer");
        end
      join
      check_frame_registers($sformatf("loop frame %0d", frame));
    end
    filler_stop();
    check(fe_delivered == 4, $sformatf("%0d correction transfers for 4 loop updates",
                                       fe_delivered));
    $display("FIGURE search_cycles %0d", search_cycles_max);
    $display("FIGURE search_passes %0d", passes);
  endtask

  // -------------------------------------------------------------------------
  // the largest structure at both ends of the range and at zero

  task automatic test_offsets();
    cycle_limit = 300000;
    table_load(0, CONTENT_A);

    // gaps in fft_valid
    load_expected("a_m96_0");
    configure_case(0);
    model_frame("a_m96", 0, "a_m96", 15, 1'b1);

    // restart, bs_valid ignored, load into the other table in the search
    load_expected("a_0_0");
    configure_case(0);
    load_symbol("a_0");
    arm_case("a_0", 0);
    check_store_file("a_0");
    core_cycles(6);
    fork
      begin
        stream(0, 6000, 1'b1);
        stream(0, BEATS - 1, 1'b1);
      end
      begin
        wait_beat(9000);
        bs_pulse(8'h24);
        expect_bs_ignored = 1'b1;
        wait_beat(last_needed_beat(3) + 100);
        bs_pulse(8'h11);
        table_load(1, CONTENT_B);
      end
    join
    wait_frame_end("a_0");
    check(load_done_cycle < offset_valid_cycle,
          "load into the other table finished after the search");
    check_frame_registers("a_0");
    reg_write(REG_STATUS, 32'h200);
    status_quiet("STATUS after clearing bs_ignored");

    // register writes in the search leave the running frame alone
    load_expected("a_p95_0");
    configure_case(0);
    load_symbol("a_p95");
    arm_case("a_p95", 0);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(last_needed_beat(3) + 20);
        reg_write(REG_THRESHOLD, 32'h01FF_FFFF);
        reg_write(REG_GAINS, 32'h0030_0005);
        reg_write(REG_RANGE, {20'd0, 4'd1, 8'd0});
        reg_write(REG_TGAIN0, 32'd5);
        reg_write(REG_TABLE0, {1'b0, 15'd1001, 2'b0, 6'd5, 8'h11});
      end
    join
    wait_frame_end("a_p95");
    check_frame_registers("a_p95");
  endtask

  // -------------------------------------------------------------------------
  // structure B, saturating products, a range that starts at zero

  task automatic test_structure_b();
    cycle_limit = 200000;
    table_load(1, CONTENT_B);
    table_load(0, CONTENT_A);
    reg_write(REG_TABLE0, TABLE_A);

    load_expected("b_p16_0");
    configure_case(1);
    load_symbol("b_p16");
    arm_case("b_p16", 0, 1'b1);
    check_store_file("b_p16");
    core_cycles(6);
    stream(0, BEATS - 1, 1'b1, 5);
    wait_frame_end("b_p16");
    check_frame_registers("b_p16");

    // bs_valid while armed, the newer code wins
    load_expected("b_p16_range_0");
    reg_write(REG_RANGE, range_reset());
    bs_pulse(8'h11);
    core_cycles(3);
    configure_case(1);
    arm_case("b_p16_range", 0);
    core_cycles(6);
    stream(0, BEATS - 1, 1'b1);
    wait_frame_end("b_p16_range");
    check_frame_registers("b_p16_range");
  endtask

  // -------------------------------------------------------------------------
  // A and B in turn, noise only, equal peaks

  task automatic test_mixed();
    cycle_limit = 330000;
    table_load(0, CONTENT_A);
    table_load(1, CONTENT_B);

    load_expected("noise_0");
    configure_case(0);
    model_frame("noise", 0, "noise");

    // a load into the table being searched waits for the passes
    load_expected("b_m61_0");
    configure_case(1);
    load_symbol("b_m61");
    arm_case("b_m61", 0);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(last_needed_beat(8) + 40);
        table_load(1, CONTENT_A);
      end
    join
    wait_frame_end("b_m61");
    check(load_second_cycle >= offset_valid_cycle - 13,
          $sformatf("load into the searched table took its second word %0d cycles before the result",
                    offset_valid_cycle - load_second_cycle));
    check_frame_registers("b_m61");

    // the table loaded behind the search serves the next frames
    reg_write(REG_TABLE0, 32'd0);
    load_expected("tie_far_0");
    configure_case(1);
    model_frame("tie_far", 0, "tie_far", 0, 1'b1);

    load_expected("tie_near_0");
    configure_case(1);
    model_frame("tie_near", 0, "tie_near");
  endtask

  // -------------------------------------------------------------------------
  // packets, registers and replies

  task automatic test_config();
    logic [31:0] value;
    int ticket [8];
    logic [31:0] expect_value [8];
    logic [7:0]  expect_addr [8];
    bit          write_behind_reply;
    cycle_limit = 60000;

    // reset values
    reg_expect(REG_ID, {16'h5053, 8'(lanes), 8'h00}, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL reset");
    reg_expect(REG_RANGE, range_reset(), 32'hFFFF_FFFF, "RANGE reset");
    reg_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "THRESHOLD reset");
    reg_expect(REG_GAINS, GAINS_RESET, 32'hFFFF_FFFF, "GAINS reset");
    reg_expect(REG_TABLE0, 32'd0, 32'hFFFF_FFFF, "TABLE0 reset");
    reg_expect(REG_TABLE1, 32'd0, 32'hFFFF_FFFF, "TABLE1 reset");
    reg_expect(REG_TGAIN0, 32'd0, 32'hFFFF_FFFF, "TGAIN0 reset");
    reg_expect(REG_TGAIN1, 32'd0, 32'hFFFF_FFFF, "TGAIN1 reset");
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS reset");
    reg_expect(REG_RESULT, 32'd0, 32'hFFFF_FFFF, "RESULT reset");
    reg_expect(REG_PEAK, 32'd0, 32'hFFFF_FFFF, "PEAK reset");
    reg_expect(REG_FREQ_CORR, 32'd0, 32'hFFFF_FFFF, "FREQ_CORR reset");
    reg_expect(REG_TIME_CORR, 32'd0, 32'hFFFF_FFFF, "TIME_CORR reset");
    reg_expect(8'h05, 32'd0, 32'hFFFF_FFFF, "unknown address 0x05");
    reg_expect(8'h0C, 32'd0, 32'hFFFF_FFFF, "unknown address 0x0C");
    reg_expect(8'h15, 32'd0, 32'hFFFF_FFFF, "unknown address 0x15");
    reg_expect(8'hFF, 32'd0, 32'hFFFF_FFFF, "unknown address 0xFF");

    // writes and reads of every RW register
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_RANGE, {20'd0, 4'd1, 8'(96 - lanes)});
    reg_write(REG_THRESHOLD, 32'h01AB_CDEF);
    reg_write(REG_GAINS, 32'h003F_FFFF);
    reg_write(REG_TABLE0, {1'b0, 15'd27649, 2'b0, 6'd32, 8'hA5});
    reg_write(REG_TABLE1, {1'b0, 15'd3, 2'b0, 6'd3, 8'h5A});
    reg_write(REG_TGAIN0, 32'h0000_0FFF);
    reg_write(REG_TGAIN1, 32'h0000_0801);
    reg_expect(REG_CONTROL, shadow_control, 32'hFFFF_FFFF, "CONTROL");
    reg_expect(REG_RANGE, shadow_range, 32'hFFFF_FFFF, "RANGE");
    reg_expect(REG_THRESHOLD, shadow_threshold, 32'hFFFF_FFFF, "THRESHOLD");
    reg_expect(REG_GAINS, shadow_gains, 32'hFFFF_FFFF, "GAINS");
    reg_expect(REG_TABLE0, shadow_table[0], 32'hFFFF_FFFF, "TABLE0");
    reg_expect(REG_TABLE1, shadow_table[1], 32'hFFFF_FFFF, "TABLE1");
    reg_expect(REG_TGAIN0, shadow_tgain[0], 32'hFFFF_FFFF, "TGAIN0");
    reg_expect(REG_TGAIN1, shadow_tgain[1], 32'hFFFF_FFFF, "TGAIN1");
    status_quiet("STATUS after good writes");

    // range rules
    reg_write(REG_RANGE, {20'd0, 4'd0, 8'hA0});
    status_quiet("STATUS after RANGE passes 0");
    reg_expect(REG_RANGE, shadow_range, 32'hFFFF_FFFF, "RANGE kept after passes 0");
    reg_write(REG_STATUS, 32'h100);
    status_quiet("STATUS after clearing cfg_error");
    reg_write(REG_RANGE, {20'd0, 4'd1, 8'h9F});
    reg_write(REG_RANGE, {20'd0, 4'd1, 8'(97 - lanes)});
    reg_write(REG_RANGE, {20'd0, 4'(192 / lanes + 1), 8'hA0});
    reg_write(REG_TABLE0, {1'b0, 15'd1001, 2'b0, 6'd2, 8'h11});
    reg_write(REG_TABLE0, {1'b0, 15'd1001, 2'b0, 6'd33, 8'h11});
    reg_write(REG_TABLE0, {1'b0, 15'd1000, 2'b0, 6'd3, 8'h11});
    reg_write(REG_TABLE1, {1'b0, 15'd27651, 2'b0, 6'd3, 8'h11});
    reg_write(REG_TABLE1, {1'b0, 15'd1, 2'b0, 6'd3, 8'h11});
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_RESULT, 32'h1);
    reg_write(REG_PEAK, 32'h1);
    reg_write(8'h05, 32'h1);
    reg_expect(REG_RANGE, shadow_range, 32'hFFFF_FFFF, "RANGE kept after bad writes");
    reg_expect(REG_TABLE0, shadow_table[0], 32'hFFFF_FFFF, "TABLE0 kept after bad writes");
    reg_expect(REG_TABLE1, shadow_table[1], 32'hFFFF_FFFF, "TABLE1 kept after bad writes");
    reg_expect(REG_ID, {16'h5053, 8'(lanes), 8'h00}, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_RESULT, 32'd0, 32'hFFFF_FFFF, "RESULT after a write");
    status_quiet("STATUS after bad writes");
    reg_write(REG_STATUS, 32'h100);
    reg_write(REG_RANGE, range_reset());
    reg_write(REG_TABLE1, 32'd0);
    reg_expect(REG_TABLE1, 32'd0, 32'hFFFF_FFFF, "TABLE1 cleared");
    status_quiet("STATUS after good edge writes");

    // unknown opcodes
    cfg_send(header(0, REG_CONTROL), 1'b1);
    expect_cfg_error = 1'b1;
    reg_expect(REG_CONTROL, shadow_control, 32'hFFFF_FFFF, "CONTROL after opcode 0");
    cfg_send(header(15, REG_CONTROL), 1'b1);
    status_quiet("STATUS after unknown opcodes");
    reg_write(REG_STATUS, 32'h100);

    // Payload words where a header is expected look like a write of 0 to
    // CONTROL and must not act as one.
    cfg_send(header(1, REG_CONTROL), 1'b0);
    cfg_send(32'd0, 1'b0);
    expect_cfg_error = 1'b1;
    reg_expect(REG_CONTROL, shadow_control, 32'hFFFF_FFFF, "CONTROL after headerless words");
    status_quiet("STATUS after headerless words");
    reg_write(REG_STATUS, 32'h100);

    // broken write
    cfg_send(header(1, REG_THRESHOLD), 1'b1);
    expect_cfg_error = 1'b1;
    reg_expect(REG_THRESHOLD, shadow_threshold, 32'hFFFF_FFFF, "THRESHOLD after a broken write");
    status_quiet("STATUS after a broken write");
    reg_write(REG_STATUS, 32'h100);

    // broken load, and the write that breaks it
    table_load(0, CONTENT_A);
    status_quiet("STATUS after a load");
    cfg_send(header(3, 0), 1'b1);
    for (int w = 0; w < 100; w++) begin
      cfg_send(table_image[CONTENT_B][w], 1'b0, WORD_TABLE, 0);
      if (w == 0) table_loaded[0] = 1'b0;
    end
    reg_write(REG_THRESHOLD, 32'h0000_1234);
    expect_cfg_error = 1'b1;
    status_quiet("STATUS after a broken load");
    reg_expect(REG_THRESHOLD, 32'h0000_1234, 32'hFFFF_FFFF, "THRESHOLD after the breaking write");
    reg_write(REG_STATUS, 32'h100);

    // sticky bits and W1C
    reg_write(REG_CONTROL, 32'h2);
    bs_pulse(8'h11);
    expect_bs_ignored = 1'b1;
    reg_write(8'h06, 32'h1);
    status_quiet("STATUS with both sticky bits");
    reg_write(REG_STATUS, 32'h0000_00FF);
    status_quiet("STATUS after writing 1 to read-only bits");
    reg_write(REG_STATUS, 32'h100);
    status_quiet("STATUS after clearing cfg_error only");
    reg_write(REG_STATUS, 32'h200);
    status_quiet("STATUS after clearing bs_ignored");
    reg_write(REG_CONTROL, 32'h3);

    // held reply: every word waits behind it, then a second read
    out_ready_mode = 2;
    core_cycles(2);
    read_issue(REG_THRESHOLD, shadow_threshold, 32'hFFFF_FFFF, "THRESHOLD held", ticket[0]);
    core_cycles(20);
    check(replies_done < ticket[0], "reply taken while cfg_out_ready was low");
    write_behind_reply = 1'b0;
    fork
      begin
        reg_write(REG_TGAIN0, 32'h0000_0123);
        write_behind_reply = 1'b1;
      end
      begin
        core_cycles(30);
        check(!write_behind_reply, "write taken while a reply was waiting");
        out_ready_mode = 0;
      end
    join
    read_issue(REG_TGAIN0, 32'h123, 32'hFFFF_FFFF, "TGAIN0 after a held reply", ticket[1]);
    read_wait(ticket[1], value);

    // reads in order under random backpressure
    out_ready_mode = 1;
    expect_addr  = '{REG_ID, REG_CONTROL, REG_THRESHOLD, REG_GAINS, REG_TGAIN0, REG_TGAIN1,
                     REG_TABLE0, REG_RANGE};
    for (int i = 0; i < 8; i++) begin
      case (expect_addr[i])
        REG_ID:        expect_value[i] = {16'h5053, 8'(lanes), 8'h00};
        REG_CONTROL:   expect_value[i] = shadow_control;
        REG_THRESHOLD: expect_value[i] = shadow_threshold;
        REG_GAINS:     expect_value[i] = shadow_gains;
        REG_TGAIN0:    expect_value[i] = shadow_tgain[0];
        REG_TGAIN1:    expect_value[i] = shadow_tgain[1];
        REG_TABLE0:    expect_value[i] = shadow_table[0];
        default:       expect_value[i] = shadow_range;
      endcase
    end
    for (int i = 0; i < 8; i++)
      read_issue(expect_addr[i], expect_value[i], 32'hFFFF_FFFF, "read in order", ticket[i]);
    read_wait(ticket[7], value);
    check(replies_done == ticket[7], "replies lost");
    out_ready_mode = 0;

    // Core reset in the middle of a load with valid held. The rest of the
    // packet arrives without cfg_in_first and must all be dropped.
    reg_write(REG_TABLE1, TABLE_B);
    fork
      begin
        cfg_send(header(3, 1), 1'b1);
        for (int w = 0; w < TABLE_WORDS; w++)
          cfg_send(table_image[CONTENT_B][w], 1'b0, WORD_TABLE, 1);
      end
      begin
        core_cycles(210);
        #(0.37ns);
        core_reset_pulse(4);
      end
    join
    expect_cfg_error = 1'b1;
    core_cycles(4);
    status_quiet("STATUS after a reset in a load");
    reg_expect(REG_TABLE1, 32'd0, 32'hFFFF_FFFF, "TABLE1 after reset");
    reg_expect(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "THRESHOLD after reset");
    reg_expect(REG_RANGE, range_reset(), 32'hFFFF_FFFF, "RANGE after reset");
    reg_expect(REG_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL after reset");
    reg_write(REG_STATUS, 32'h100);
    status_quiet("STATUS cleared after reset");
    table_load(1, CONTENT_B);
    status_quiet("STATUS after a full load");
  endtask

  // -------------------------------------------------------------------------
  // frame rules with small structures

  // A frame of Z1 (table 0) or Z2 (table 1) armed while a load packet into
  // table_index has its header taken d cycles after the bs_valid (before it
  // for d < 0) and its payload words back to back, with the symbol streamed
  // from 6 cycles after the arming. The table keeps its content, so later
  // frames see the same.
  task automatic load_at_arming(string name, int table_index, int d, bit searched,
                                int armed = 0);
    longint bs_cycle;
    int lead;
    lead = d < 0 ? -d : 0;
    fork
      begin
        core_cycles(lead);
        if (searched) arm_reference(name, armed ? CODE_Z2 : CODE_Z1);
        else arm_skipped(name, armed ? CODE_Z2 : CODE_Z1);
        bs_cycle = core_cycle;
        core_cycles(6);
        stream(0, BEATS - 1, 1'b1);
      end
      begin
        core_cycles(lead + d);
        table_load(table_index, table_index ? CONTENT_Z2 : CONTENT_Z1);
      end
    join
    check(load_header_cycle - bs_cycle == d && load_done_cycle - bs_cycle == d + TABLE_WORDS,
          $sformatf("%s: header and last word taken %0d and %0d cycles after bs_valid", name,
                    load_header_cycle - bs_cycle, load_done_cycle - bs_cycle));
    if (searched) begin
      wait_frame_end(name);
      check_frame_registers(name);
    end else begin
      check_skip(name, 2);
    end
  endtask

  task automatic test_frames();
    cycle_limit = 700000;
    set_structures_small();
    table_load(0, CONTENT_Z1);
    table_load(1, CONTENT_Z2);

    // unknown structure
    lock_may_clear = 1'b1;
    bs_pulse(8'h77);
    check_skip("unknown code", 1);

    // newer arming, lock at the threshold, gaps, bs_valid ignored
    load_symbol("a_0");
    reg_write(REG_THRESHOLD, 32'h01FF_FFFF);
    bs_pulse(CODE_Z2);
    core_cycles(2);
    reg_write(REG_THRESHOLD, predict(CODE_Z1).peak);
    arm_reference("newer arming, lock at the threshold", CODE_Z1);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1, 20);
      begin
        wait_beat(5000);
        bs_pulse(CODE_Z1);
        wait_beat(last_needed_beat(3) + 20);
        bs_pulse(CODE_Z2);
        expect_bs_ignored = 1'b1;
      end
    join
    wait_frame_end("newer arming, lock at the threshold");
    check_frame_registers("newer arming, lock at the threshold");
    reg_write(REG_STATUS, 32'h200);

    // writes in the search apply from the next frame
    load_symbol("b_p16");
    arm_reference("writes in the search", CODE_Z2);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(last_needed_beat(8) + 30);
        reg_write(REG_THRESHOLD, 32'd9000);
        reg_write(REG_RANGE, {20'd0, 4'(96 / lanes), 8'd0});
        reg_write(REG_GAINS, 32'h0000_551B);
        reg_write(REG_TGAIN1, 32'd700);
      end
    join
    wait_frame_end("writes in the search");
    check_frame_registers("writes in the search");

    // next frame with the new settings, load into the searched table
    arm_reference("settings of the next frame", CODE_Z2);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(last_needed_beat(8) + 40);
        table_load(1, CONTENT_Z1);
      end
    join
    wait_frame_end("settings of the next frame");
    check(load_second_cycle >= offset_valid_cycle - 13,
          $sformatf("load into the searched table took its second word %0d cycles before the result",
                    offset_valid_cycle - load_second_cycle));
    check_frame_registers("settings of the next frame");
    reg_write(REG_RANGE, range_reset());
    reg_write(REG_THRESHOLD, 32'd4000);
    reg_write(REG_GAINS, GAINS_RESET);

    // a load into the other table does not wait for the search
    load_symbol("a_m96");
    arm_reference("load into the other table", CODE_Z1);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(last_needed_beat(3) + 10);
        table_load(1, CONTENT_Z2);
      end
    join
    wait_frame_end("load into the other table");
    check(load_done_cycle < offset_valid_cycle,
          "load into the other table finished after the search");
    check_frame_registers("load into the other table");

    // a load into the armed frame's table before its search skips the frame
    load_symbol("a_p95");
    arm_skipped("load before the search", CODE_Z1);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(3000);
        table_load(0, CONTENT_Z1);
      end
    join
    check_skip("load before the search", 2);

    // load over the search start
    load_symbol("b_p16");
    arm_skipped("load over the search start", CODE_Z2);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(last_needed_beat(8) - 600);
        table_load(1, CONTENT_Z2, 3);
      end
    join
    check_skip("load over the search start", 2);

    // load packets around the arming bs_valid
    load_symbol("a_0");
    for (int d = -3; d <= 3; d++)
      load_at_arming($sformatf("load header at bs_valid %0d", d), 0, d, 1'b0);
    for (int d = -3; d <= 3; d++)
      load_at_arming($sformatf("load header into the other table at bs_valid %0d", d), 1, d,
                     1'b1);
    // the last payload word in the cycle before bs_valid, in its cycle and in
    // the next, with no word after it
    for (int d = -1; d <= 1; d++)
      load_at_arming($sformatf("last load word at bs_valid %0d", d), 0, d - TABLE_WORDS, d < 0);
    // the same edges on table 1, armed on it
    load_symbol("b_p16");
    load_at_arming("table 1: load header at bs_valid 0", 1, 0, 1'b0, 1);
    for (int d = -1; d <= 1; d++)
      load_at_arming($sformatf("table 1: last load word at bs_valid %0d", d), 1, d - TABLE_WORDS,
                     d < 0, 1);

    // restart, no lock one above the peak
    load_symbol("a_p95");
    reg_write(REG_THRESHOLD, predict(CODE_Z1).peak + 1);
    arm_reference("restart", CODE_Z1);
    core_cycles(6);
    stream(0, 7000, 1'b1);
    stream(0, BEATS - 1, 1'b1, 3);
    wait_frame_end("restart");
    check_frame_registers("restart");

    // fft_sos while idle, unloaded table after a core reset
    core_reset_pulse(3);
    core_cycles(4);
    begin
      int writes;
      writes = psync_tb_pkg::store_writes;
      stream(0, 400, 1'b1);
      core_cycles(10);
      check(psync_tb_pkg::store_writes == writes, "store written without an armed frame");
    end
    reg_write(REG_TABLE0, TABLE_Z1);
    reg_write(REG_TGAIN0, 32'd2731);
    arm_skipped("table not loaded after reset", CODE_Z1);
    core_cycles(6);
    stream(0, BEATS - 1, 1'b1);
    check_skip("table not loaded after reset", 2);

    // the smallest structures: NoC 5 has one pair, NoC 3 none, which locks
    // only at a threshold of 0
    table_load(0, CONTENT_Z1);
    reg_write(REG_TABLE0, TABLE_P1);
    load_symbol("a_0");
    small_frame("one pair", CODE_P1);
    reg_write(REG_TABLE0, TABLE_P0);
    reg_write(REG_THRESHOLD, 32'd0);
    small_frame("no pair", CODE_P0);
  endtask

  // -------------------------------------------------------------------------
  // each reset alone and both, at their minimum length, in traffic

  task automatic restore_small();
    set_structures_small();
    table_load(0, CONTENT_Z1);
    table_load(1, CONTENT_Z2);
  endtask

  // core reset with a read header offered across it
  task automatic core_reset_with_read(real offset_ns, int length);
    int ticket;
    logic [31:0] value;
    #(offset_ns * 1ns);
    rst_core_n = 1'b0;
    core_reset_effects();
    lock_may_clear = 1'b1;
    @(negedge clk_core);
    fork
      read_issue(REG_CONTROL, 32'h3, 32'hFFFF_FFFF, "read across a core reset", ticket);
      begin
        core_cycles(offset_ns > 0.0 ? length : length - 1);
        rst_core_n = 1'b1;
      end
    join
    check(core_since_release <= 4, $sformatf("read header taken %0d cycles after the release",
                                             core_since_release));
    read_wait(ticket, value);
  endtask

  task automatic test_resets();
    int delivered;
    cycle_limit = 900000;
    restore_small();

    load_symbol("a_0");
    small_frame("before resets", CODE_Z1);

    // core reset in the capture, asserted between edges
    arm_reference("core reset in capture", CODE_Z1);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1, 5);
      begin
        wait_beat(8000);
        core_reset_with_read(1.3, 3);
      end
    join
    core_cycles(40);
    status_quiet("STATUS after core reset in capture");
    reg_expect(REG_FREQ_CORR, 32'd0, 32'hFFFF_FFFF, "FREQ_CORR after core reset");
    reg_expect(REG_TABLE0, 32'd0, 32'hFFFF_FFFF, "TABLE0 after core reset");
    restore_small();

    // front-end reset in a capture
    load_symbol("b_p16");
    arm_reference("fe reset in capture", CODE_Z2);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(4000);
        #(0.7ns);
        fe_reset_pulse(3);
      end
    join
    wait_frame_end("fe reset in capture");
    check_frame_registers("fe reset in capture");

    // core reset in the search
    load_symbol("a_p95");
    arm_reference("core reset in search", CODE_Z1);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(last_needed_beat(3) + 300);
        core_reset_with_read(2.9, 3);
      end
    join
    core_cycles(40);
    check(results_seen == 2, "result of a frame cut by a core reset");
    status_quiet("STATUS after core reset in search");
    restore_small();

    // front-end reset while a correction transfer is in flight
    load_symbol("b_p16");
    arm_reference("fe reset in transfer", CODE_Z2);
    core_cycles(6);
    delivered = fe_delivered;
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait (timing_seen == 3);
        core_cycles(4);
        fe_reset_pulse(3);
      end
    join
    wait_frame_end("fe reset in transfer");
    check_frame_registers("fe reset in transfer");
    check(fe_delivered == delivered + 1, "transfer lost to a front-end reset");

    // both resets together at their minimum length, in a capture
    load_symbol("a_m96");
    arm_reference("both resets", CODE_Z1);
    core_cycles(6);
    fork
      stream(0, BEATS - 1, 1'b1);
      begin
        wait_beat(10000);
        rst_fe_n = 1'b0;
        fork
          core_reset_with_read(0.0, 3);
          begin
            fe_cycles(3);
            rst_fe_n = 1'b1;
          end
        join
      end
    join
    core_cycles(40);
    status_quiet("STATUS after both resets");

    // recovery, on a structure with Dx 32
    restore_small();
    reg_write(REG_TABLE1, TABLE_Z3);
    reg_write(REG_TGAIN1, 32'd256);
    table_load(1, CONTENT_Z3);
    load_symbol("b_m61");
    small_frame("after resets", CODE_Z3);

    // front-end reset in every phase of a correction transfer, on empty symbols
    for (int beat = 0; beat < BEATS; beat++) psync_tb_pkg::symbol[beat] = 48'd0;
    fe_reset_sweep();
  endtask

  // -------------------------------------------------------------------------
  // core reset in every cycle of a correction transfer

  // On an empty symbol every magnitude is 0, so o* is o_min and theta is the
  // sum of the angle table. Each index then gives other correction words.
  task automatic sweep_frame(int index, bit reload = 1'b1);
    reg_write(REG_TABLE0, TABLE_Z1);
    reg_write(REG_TGAIN0, 32'(900 + 131 * index));
    reg_write(REG_RANGE, {20'd0, 4'd1, 8'(-96 + 2 * index)});
    reg_write(REG_THRESHOLD, 32'd0);
    if (reload) table_load(0, CONTENT_Z1);
    arm_reference($sformatf("transfer sweep %0d", index), CODE_Z1);
    core_cycles(6);
    stream(0, last_needed_beat(3) + 40, 1'b1);
  endtask

  task automatic test_reset_transfer();
    int seen, pulses, early, last, span;
    string outcome;
    longint start;
    logic [23:0] old_f, old_t, new_f, new_t;
    cycle_limit = 800000;
    outcome = "";
    for (int beat = 0; beat < BEATS; beat++) psync_tb_pkg::symbol[beat] = 48'd0;

    // a whole transfer first, to size the sweep
    seen = timing_seen;
    sweep_frame(0);
    wait (timing_seen == seen + 1);
    start  = core_cycle;
    pulses = fe_pulses;
    while (fe_pulses == pulses && core_cycle - start < 200) @(negedge clk_core);
    span = 2 * int'(core_cycle - start) + 6;
    $display("transfer to clk_fe: pulse %0d cycles after res_timing_valid, sweep of %0d cycles",
             core_cycle - start, span + 1);
    core_cycles(100);

    for (int k = -1; k < span; k++) begin
      seen = timing_seen;
      sweep_frame(k + 2);
      wait (timing_seen == seen + 1);
      old_f  = fe_shown_f;
      old_t  = fe_shown_t;
      new_f  = loop_y_f[23:0];
      new_t  = loop_y_t[23:0];
      check(new_f != old_f && new_t != old_t, "sweep words equal to the previous ones");
      lock_may_clear = 1'b1;
      pulses = fe_pulses;
      if (k < 0) begin
        #(0.2ns);
        early = fe_pulses;
        core_reset_pulse(4);
      end else begin
        core_cycles(k + 1);
        early = fe_pulses;
        core_reset_pulse(3);
      end
      core_cycles(120);
      outcome = {outcome, early > pulses ? "D" : fe_pulses > pulses ? "A" : "L"};
      check(fe_pulses - pulses <= 1, $sformatf("reset %0d cycles into a transfer: %0d pulses", k,
                                               fe_pulses - pulses));
      check((fe_shown_f == old_f && fe_shown_t == old_t)
            || (fe_shown_f == new_f && fe_shown_t == new_t),
            $sformatf("reset %0d cycles into a transfer: fe words %0d %0d, old %0d %0d, new %0d %0d",
                      k, $signed(fe_shown_f), $signed(fe_shown_t), $signed(old_f), $signed(old_t),
                      $signed(new_f), $signed(new_t)));
      status_quiet($sformatf("STATUS after reset %0d cycles into a transfer", k));
    end

    // D delivered before the reset, A after it, L lost
    $display("transfer sweep from cycle -1: %s", outcome);

    // the first transfer after the sweep is delivered whole
    seen = timing_seen;
    last = fe_delivered;
    sweep_frame(span + 3);
    wait (timing_seen == seen + 1);
    core_cycles(100);
    check(fe_delivered == last + 1, "transfer after the sweep not delivered");
  endtask

  // -------------------------------------------------------------------------
  // front-end reset in every phase of a correction transfer

  // Front-end reset of the minimum length, 3 clk_fe cycles, its fall stepped
  // from the res_timing_valid sample over the whole transfer, to past the
  // point where the acknowledge reaches the core. Each update must reach the
  // front end, before the reset or after its release. A second pulse of the
  // same words is allowed only after a reset that fell within two clk_core
  // cycles of the edge that took the first (the monitor's rule). The frames
  // lock (threshold 0), so revisions that hold the loop without lock step too.
  task automatic fe_reset_sweep();
    real step, length, fall, pulse_at, window;
    realtime start_time;
    int seen, pulses, delivered, repeats, cuts, early, steps, index;
    int before_f, before_t;
    longint start;
    string outcome;
    logic [23:0] new_f, new_t;
    if (!$value$plusargs("fe_step_ns=%f", step)) step = 3.0;
    length = 3.0 * fe_period;
    outcome = "";

    // a whole transfer without reset, to place the sweep
    seen = timing_seen;
    sweep_frame(2, 1'b0);
    wait (timing_seen == seen + 1);
    start_time = $realtime;
    start  = core_cycle;
    pulses = fe_pulses;
    while (fe_pulses == pulses && core_cycle - start < 200) @(fe_sampled);
    pulse_at = $realtime - start_time;
    window = pulse_at + fe_period + 3.0 * core_period;
    steps = int'(window / step) + 1;
    $display("fe reset sweep: pulse sampled %0.1f ns after res_timing_valid, falls 0 to %0.1f ns in steps of %0.1f ns, %0.1f ns long",
             pulse_at, (steps - 1) * step, step, length);
    core_cycles(100);

    for (int k = 0; k < steps; k++) begin
      index = 3 + k % 32;
      before_f = loop_y_f;
      before_t = loop_y_t;
      seen = timing_seen;
      sweep_frame(index, 1'b0);
      wait (timing_seen == seen + 1);
      start_time = $realtime;
      new_f = loop_y_f[23:0];
      new_t = loop_y_t[23:0];
      check(loop_y_f != before_f && loop_y_t != before_t, "fe sweep words equal to the previous ones");
      pulses    = fe_pulses;
      delivered = fe_delivered;
      repeats   = fe_repeats;
      cuts      = fe_cut_pulses;
      fall = k * step;
      #(fall * 1ns);
      rst_fe_n = 1'b0;
      // no pulse in reset, and a pulse cut by the fall is undone at its edge
      #(length * 1ns);
      early = fe_delivered - delivered;
      rst_fe_n = 1'b1;
      core_cycles(120);
      outcome = {outcome, fe_repeats > repeats ? "R" : fe_cut_pulses > cuts ? "C"
                          : early > 0 ? "B" : fe_delivered > delivered ? "A" : "L"};
      check(fe_delivered == delivered + 1,
            $sformatf("fe reset %0.1f ns after res_timing_valid: update %0d %0d delivered %0d times",
                      fall, $signed(new_f), $signed(new_t), fe_delivered - delivered));
      check(fe_repeats - repeats <= 1 && (fe_repeats == repeats || early == 1),
            $sformatf("fe reset %0.1f ns after res_timing_valid: %0d repeats, %0d taken before it",
                      fall, fe_repeats - repeats, early));
      if (fe_delivered == delivered + 1)
        check(early == 1 && fe_repeats == repeats ? fe_shown_f == 24'd0 && fe_shown_t == 24'd0
                                                  : fe_shown_f == new_f && fe_shown_t == new_t,
              $sformatf("fe reset %0.1f ns after res_timing_valid: fe words %0d %0d, update %0d %0d",
                        fall, $signed(fe_shown_f), $signed(fe_shown_t), $signed(new_f),
                        $signed(new_t)));
      status_quiet($sformatf("STATUS after a fe reset %0.1f ns after res_timing_valid", fall));
    end

    // B taken before the reset, A after the release, C cut at its edge and sent
    // after the release, R before and again after, L lost
    $display("fe reset sweep from 0 ns: %s", outcome);
  endtask

  // -------------------------------------------------------------------------
  // every lane wins once: the a_0 symbol peaks at offset 0, so a one-pass
  // range from -l puts the peak on lane l

  task automatic test_lanes();
    cycle_limit = 40000 + lanes * 20000;
    set_structures_small();
    table_load(0, CONTENT_Z1);
    table_load(1, CONTENT_Z2);
    load_symbol("a_0");
    for (int lane = 0; lane < lanes; lane++) begin
      reg_write(REG_RANGE, {20'd0, 4'd1, 8'(-lane)});
      small_frame($sformatf("peak on lane %0d", lane), CODE_Z1);
    end
  endtask

  // -------------------------------------------------------------------------
  // small product shifts on the a_0 symbol scaled down, so that every product
  // bit from bit S-1 up reaches the store and the peak

  function automatic void scale_symbol(int shift);
    logic signed [11:0] part;
    for (int beat = 0; beat < BEATS; beat++)
      for (int k = 0; k < 4; k++) begin
        part = psync_tb_pkg::symbol[beat][12*k +: 12];
        psync_tb_pkg::symbol[beat][12*k +: 12] = part >>> shift;
      end
  endfunction

  task automatic test_shifts();
    int product_shift [3] = '{0, 3, 6};
    int symbol_shift [3]  = '{6, 5, 3};
    cycle_limit = 90000;
    set_structures_small();
    table_load(0, CONTENT_Z1);
    for (int k = 0; k < 3; k++) begin
      load_symbol("a_0");
      scale_symbol(symbol_shift[k]);
      reg_write(REG_GAINS, {GAINS_RESET[31:4], 4'(product_shift[k])});
      small_frame($sformatf("product shift %0d", product_shift[k]), CODE_Z1);
    end
  endtask

  // -------------------------------------------------------------------------
  // loop outputs driven into their limits
  //
  // The symbol holds two carriers, at bins k and k + 3, so the store holds one
  // product d = (c_i, c_q) at s = k - 2048. The one-pair structure P1 finds
  // it at offset k - 16382 with C = c[0] d.

  function automatic void set_carrier(int bin, int i_part, int q_part);
    if (bin % 2) psync_tb_pkg::symbol[bin / 2][47:24] = {12'(q_part), 12'(i_part)};
    else psync_tb_pkg::symbol[bin / 2][23:0] = {12'(q_part), 12'(i_part)};
  endfunction

  function automatic void single_product(int offset, int c_i, int c_q);
    int sign;
    sign = table_image[table_content[0]][0][0] ? -1 : 1;
    for (int beat = 0; beat < BEATS; beat++) psync_tb_pkg::symbol[beat] = 48'd0;
    set_carrier(16382 + offset, sign * c_i, sign * c_q);
    set_carrier(16382 + offset + 3, 1, 0);
  endfunction

  task automatic loop_settings(int o_min);
    reg_write(REG_TABLE0, TABLE_P1);
    reg_write(REG_TGAIN0, 32'd4095);
    reg_write(REG_THRESHOLD, 32'd0);
    reg_write(REG_RANGE, {20'd0, 4'd1, 8'(o_min)});
    // product shift 0, all loop gains 0, both integrators on
    reg_write(REG_GAINS, 32'h0030_0000);
  endtask

  task automatic loop_frames(string name, int count);
    for (int k = 0; k < count; k++) begin
      arm_reference($sformatf("%s %0d", name, k), CODE_P1);
      core_cycles(6);
      stream(0, last_needed_beat(3) + 40, 1'b1);
      wait_frame_end($sformatf("%s %0d", name, k));
    end
  endtask

  // C = (-100, -20) gives res_timing -30,663 at G = 4095 and o* = 95 gives
  // e_f = 24,320. With KP = KI = 0 an output grows by (n + 1) e in step n, so
  // the timing output reaches -2^23 in step 22 and the frequency output
  // 2^23 - 1 in step 25. An integrator moves by e a step and needs 274
  // steps to its limit, and as many back before an output shows it, so
  // +loop_steps and +loop_return (the way back, with both errors turned) are
  // for runs outside CI.
  task automatic test_loop_limits();
    int steps, back;
    if (!$value$plusargs("loop_steps=%d", steps)) steps = 26;
    if (!$value$plusargs("loop_return=%d", back)) back = 0;
    cycle_limit = 20000 + (steps + back) * 16000;
    table_load(0, CONTENT_Z1);

    loop_settings(96 - lanes);
    single_product(95, -100, -20);
    loop_frames("towards the limits", steps);
    check_frame_registers("loop limits");
    if (steps >= 25)
      check(loop_y_f == 8388607 && loop_y_t == -8388608,
            $sformatf("loop outputs %0d %0d short of their limits", loop_y_f, loop_y_t));

    if (back > 0) begin
      loop_settings(-96);
      single_product(-96, -100, 20);
      loop_frames("on the way back", back);
      check_frame_registers("way back");
    end
    $display("loop state after %0d and %0d steps: Y_f %0d, Y_t %0d, A_f %0d, A_t %0d", steps, back,
             loop_y_f, loop_y_t, loop_a_f, loop_a_t);
  endtask

  // -------------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload":       test_workload();
      "offsets":        test_offsets();
      "structure_b":    test_structure_b();
      "mixed":          test_mixed();
      "config":         test_config();
      "frames":         test_frames();
      "resets":         test_resets();
      "reset_transfer": test_reset_transfer();
      "lanes":          test_lanes();
      "shifts":         test_shifts();
      "loop_limits":    test_loop_limits();
      default:          fail({"unknown test ", name});
    endcase
  endtask
