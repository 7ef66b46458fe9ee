// G0 runs of psync_tb: the frames of g0_cases.lst

  // The products again with d[14,336 - Dx] as formed, to show that F0 would
  // end the frame otherwise.
  function automatic search_result_t f0_reference(frame_t frame);
    search_result_t result;
    int index;
    index = DC_INDEX - frame.dx;
    psync_tb_pkg::product_i[index] = sign_extend(32'(psync_tb_pkg::dc_below_product[7:0]), 8);
    psync_tb_pkg::product_q[index] = sign_extend(32'(psync_tb_pkg::dc_below_product[15:8]), 8);
    result = reference(frame);
    psync_tb_pkg::product_i[index] = 0;
    psync_tb_pkg::product_q[index] = 0;
    return result;
  endfunction

  // One frame of a G0 case on table 0. The sign table is loaded again for
  // every frame, because the frames of a case may use other structures.
  task automatic g0_frame(string case_name, int frame_number, string table_name,
                          string symbol_name);
    string name;
    search_result_t f0;
    int below_checks;
    name = $sformatf("%s frame %0d", case_name, frame_number);
    $readmemh({case_dir, table_name}, file_table);
    table_image[CONTENT_Z3] = file_table;
    table_load(0, CONTENT_Z3);
    $readmemh({case_dir, symbol_name}, psync_tb_pkg::symbol);
    load_expected($sformatf("%s_%0d", case_name, frame_number));
    configure_case(0);

    arm_case(case_name, frame_number, 1'b1);
    f0 = f0_reference(frame_queue[0]);
    $display("%s: Dx %0d, DC product 0x%04h, product below DC 0x%04h at word %0d slot %0d, o* %0d M %0d, with the product below DC M %0d",
             name, frame_queue[0].dx, psync_tb_pkg::dc_product, psync_tb_pkg::dc_below_product,
             psync_tb_pkg::dc_below_word, psync_tb_pkg::dc_below_slot,
             frame_queue[0].result.o_star, frame_queue[0].result.peak, f0.peak);
    check(psync_tb_pkg::dc_product != 16'd0 && psync_tb_pkg::dc_below_product != 16'd0,
          {name, ": a product of carrier 16,384 is 0 as formed"});
    check(f0.peak != frame_queue[0].result.peak, {name, ": the product below DC leaves M as it is"});
    below_checks = psync_tb_pkg::dc_below_checks;
    core_cycles(6);
    stream(0, BEATS - 1, 1'b1);
    wait_frame_end(name);
    check_frame_registers(name);
    if (psync_tb_pkg::store_writes > 0)
      check(psync_tb_pkg::dc_below_checks == below_checks + 1,
            {name, ": the store checker did not see the word below DC once"});
  endtask

  // Every frame of g0_cases.lst in order. A case starts from a core reset,
  // and its frames run back to back, so the loop state carries.
  task automatic test_g0();
    int file, fields, frame_number, frames, writes;
    string line, case_name, table_name, symbol_name, expected_name, last_case;
    bit [32:0] dx_seen;
    cycle_limit = 400000;
    writes = psync_tb_pkg::store_writes;
    frames = 0;
    last_case = "";
    dx_seen = '0;
    file = $fopen({case_dir, "g0_cases.lst"}, "r");
    if (file == 0) begin
      fail({case_dir, "g0_cases.lst cannot be read"});
      return;
    end

    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%s %d %s %s %s", case_name, frame_number, table_name, symbol_name,
                       expected_name);
      if (fields != 5) begin
        fail({"unparsed line in g0_cases.lst: ", line});
        break;
      end
      check(expected_name == $sformatf("g0_exp_%s_%0d.hex", case_name, frame_number),
            {"g0_cases.lst names another expected file: ", line});
      if (case_name != last_case) begin
        check(frame_number == 0, {"g0_cases.lst starts a case after frame 0: ", line});
        if (frames > 0) begin
          lock_may_clear = 1'b1;
          core_reset_pulse(3);
          core_cycles(4);
          lock_may_clear = 1'b0;
        end
        last_case = case_name;
      end
      g0_frame(case_name, frame_number, table_name, symbol_name);
      dx_seen[current.dx] = 1'b1;
      frames++;
    end
    $fclose(file);
    check(frames > 0, "no frame in g0_cases.lst");

    // Without the bound checkers only the ports are checked, and the run says so.
    if (psync_tb_pkg::store_writes == writes) begin
      $display("G0 bound checks: none bound, results and registers checked at the ports only");
    end else begin
      $display("G0 bound checks: %0d frames, products below DC checked %0d times (Dx mask 0x%09h, frames 0x%09h)",
               frames, psync_tb_pkg::dc_below_checks, psync_tb_pkg::dc_below_dx_checked, dx_seen);
      check((psync_tb_pkg::dc_below_dx_checked & dx_seen) == dx_seen,
            "product below DC not checked at every Dx of the list");
    end
  endtask
