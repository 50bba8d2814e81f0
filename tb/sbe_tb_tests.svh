  // reset pulses and what the bench forgets with them
  always @(negedge core_rst_n) begin
    loaded_problem = -1;
    written_pump = -1;
    done_flag = 1'b0;
  end

  always @(negedge fab_rst_n) begin
    for (int i = 0; i < 11; i++)
      written_config[i] = register_reset(i);
    irq_enabled = 1'b0;
  end

  task automatic core_reset_pulse(input real width_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(input real width_ns);
    fab_rst_n = 1'b0;
    #(width_ns);
    fab_rst_n = 1'b1;
  endtask

  task automatic check_cleared(input string when);
    read_expect(ADDR_NPASS, 32'h0, {"NPASS ", when});
    read_expect(ADDR_NACC, 32'h0, {"NACC ", when});
    read_expect(ADDR_NREJ, 32'h0, {"NREJ ", when});
  endtask

  task automatic run_all_records(input int gap);
    for (int i = 0; i < rec(0, REC_COUNT); i++) begin
      prepare(i, gap);
      run_record(i, $sformatf("%s case %0d", test_name, i));
    end
  endtask

  // sustained workload, a short and a long run on one load
  task automatic test_workload();
    longint short_cycles;
    longint long_cycles;
    int     short_passes;
    int     long_passes;
    real    step_cycles;

    boot();
    set_irq_enable(1'b1);
    prepare(0, 0);

    write_config(0);
    start_run();
    wait_done(passes(0));
    short_cycles = done_cycle - start_cycle;
    short_passes = rec_reg(0, ADDR_NPASS);
    clear_irq();
    check_results(0, "short run");

    write_config(1);
    start_run();
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    wait_done(passes(1));
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    long_cycles = done_cycle - start_cycle;
    long_passes = rec_reg(1, ADDR_NPASS);
    clear_irq();
    check_results(1, "long run");

    step_cycles = real'(long_cycles - short_cycles) / (long_passes - short_passes);
    note($sformatf("%0d passes in %0d core cycles, %0d passes in %0d", short_passes, short_cycles,
                   long_passes, long_cycles));
    if (step_cycles < PASS_READS || step_cycles > PASS_READS + 32)
      fail($sformatf("mean pass of %0.2f core cycles is out of range", step_cycles));
    $display("FIGURE step_cycles %0.2f", step_cycles);
    $display("FIGURE rows_per_cycle %0d", ROWS);
  endtask

  // accepts followed by rejects, a reject after a growth, the final pass
  task automatic test_rollback();
    boot();
    run_all_records(0);
  endtask

  // runs on two problems back to back, loads under back-pressure
  task automatic test_backtoback();
    boot();
    bus_noise = 1'b1;
    other_wait_max = 3;
    write_pump(rec(0, REC_PUMP));
    load_problem(rec(0, REC_PROBLEM), 30);
    run_record(0, "first problem");
    load_problem(rec(1, REC_PROBLEM), 60);
    run_record(1, "second problem");
    run_record(2, "second problem, another configuration");
    load_problem(rec(3, REC_PROBLEM), 45);
    run_record(3, "first problem again");

    last_beat_pause(rec(3, REC_PROBLEM), 1);
    last_beat_pause(rec(3, REC_PROBLEM), 3);
    last_beat_pause(rec(3, REC_PROBLEM), 6);
    last_beat_pause(rec(3, REC_PROBLEM), 10);
    run_record(3, "first problem again, its last beat held back");
  endtask

  // a source that pauses before the 2,048th beat finds cpl_ready high
  task automatic last_beat_pause(input int number, input int pause);
    logic error;

    read_problem(number);
    arm(error);
    if (error)
      fail("ARM answered ERROR");
    stream(BEATS - 1, 0);
    wait_beats(BEATS - 1, 4 * BEATS);
    repeat (pause) begin
      @(posedge core_clk);
      if (!s_cpl_ready)
        fail($sformatf("cpl_ready low while the source holds the last beat back for %0d cycles", pause));
    end
    stream(BEATS, 0);
    wait_beats(BEATS, 4);
    stream_on = 1'b0;
    loaded_problem = number;
  endtask

  // walls, saturated momentum and the uniform problems in both modes
  task automatic test_walls();
    boot();
    run_all_records(0);
  endtask

  // tolerances whose limit reaches 2^20 and more, and one that stays below
  task automatic test_tolerance();
    boot();
    run_all_records(0);
  endtask

  // checkpoint restores after single and repeated rejects, and a long run with many
  task automatic test_exact_restore();
    int blocks;

    boot();
    blocks = 0;
    for (int i = 0; i < rec(0, REC_COUNT); i++) begin
      if (rec(i, REC_RESTORES) == 0 || rec(i, REC_FIRST_BLOCK) != blocks)
        fail($sformatf("case %0d has %0d restore blocks from block %0d", i, rec(i, REC_RESTORES),
                       rec(i, REC_FIRST_BLOCK)));
      blocks += rec(i, REC_RESTORES);
    end
    if (case_words[restore_section()] !== blocks)
      fail($sformatf("restore section holds 0x%08h blocks, the records %0d", case_words[restore_section()], blocks));
    if (case_words[restore_section() + RESTORE_BLOCK * blocks] === 32'hDEAD_BEEF)
      fail("restore section is short");

    for (int i = 0; i < rec(0, REC_COUNT); i++) begin
`ifdef SBE_PROBES
      restore_case = i;
      restore_seen = 0;
`endif
      run_record(i, $sformatf("%s case %0d", test_name, i));
`ifdef SBE_PROBES
      expect_restores(i);
      restore_case = -1;
`endif
    end
  endtask

  // best vector read during a run, requests that meet a run or a load
  logic [31:0] snapshot [16];

  task automatic read_best_during_run();
    logic [31:0] status;
    logic [31:0] first_ebest;
    logic [31:0] last_ebest;
    logic [31:0] data;
    int          count;
    int          coherent;
    int          retries;
    int          intermediate;
    int          final_count;
    logic        checked_busy;

    coherent = 0;
    retries = 0;
    intermediate = 0;
    checked_busy = 1'b0;
    final_count = rec_reg(0, ADDR_EBEST) >> 24;
    for (int i = 0; i < 1000; i++) begin
      read_status(status);
      if (status[DONE])
        break;

      if (!checked_busy) begin
        if (!status[BUSY])
          fail("STATUS.BUSY clear during the run");
        write_error(ADDR_CTRL, CTRL_START, "START during a run");
        write_error(ADDR_CTRL, CTRL_ARM, "ARM during a run");
        write_error(ADDR_PUMP + 4 * 7, 32'h0000_7FFF, "PUMP write during a run");
        read_error(ADDR_PUMP + 4 * 200, "PUMP read during a run");
        read_error(ADDR_POS + 4 * 33, "POS read during a run");
        read_ok(ADDR_NPASS, data);
        read_ok(ADDR_CKTIME, data);
        write_config(1);
        checked_busy = 1'b1;
      end

      read_ok(ADDR_EBEST, first_ebest);
      for (int w = 0; w < 16; w++)
        read_ok(ADDR_BEST + 4 * w, snapshot[w]);
      read_ok(ADDR_EBEST, last_ebest);

      count = first_ebest[31:24];
      if (first_ebest[31:24] != last_ebest[31:24]) begin
        retries++;
      end
      else if (first_ebest != last_ebest) begin
        fail($sformatf("EBEST changed from 0x%08h to 0x%08h without a new count", first_ebest, last_ebest));
      end
      else if (count != 0) begin
        if (history[count * HISTORY_WORDS] === 32'hDEAD_BEEF)
          fail($sformatf("improvement count %0d is beyond the model's history", count));
        else if (history[count * HISTORY_WORDS] !== first_ebest)
          fail($sformatf("EBEST 0x%08h, model after improvement %0d: 0x%08h", first_ebest, count,
                         history[count * HISTORY_WORDS]));
        for (int w = 0; w < 16; w++)
          if (snapshot[w] !== history[count * HISTORY_WORDS + 1 + w])
            fail($sformatf("BEST word %0d after improvement %0d read 0x%08h, model 0x%08h", w, count,
                           snapshot[w], history[count * HISTORY_WORDS + 1 + w]));
        coherent++;
        if (count < final_count)
          intermediate++;
      end
    end
    note($sformatf("best vector read %0d times coherently (%0d before the last improvement), %0d retries",
                   coherent, intermediate, retries));
    if (retries == 0)
      fail("no best vector read met an improvement, so the retry went untested");
    if (intermediate == 0)
      fail("no coherent best vector read before the last improvement");
  endtask

  task automatic test_hostcases();
    logic error;
    int   stop;

    for (int i = 0; i < HISTORY_ENTRIES * HISTORY_WORDS; i++)
      history[i] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/best_history.hex", history);

    boot();
    bus_noise = 1'b1;
    other_wait_max = 2;
    prepare(0, 0);
    write_config(0);
    check_bus_errors();

    start_run();
    read_best_during_run();
    wait_done(passes(0));
    check_results(0, "run read during its course");
    read_expect(ADDR_PUMP + 4 * 7, pump_table[7], "pump entry written during the run");

    // pending interrupt shown once enabled
    if (s_irq_done)
      fail("irq_done high while IRQ_EN is clear");
    read_expect(ADDR_IRQ, 32'h1, "IRQ pending with IRQ_EN clear");
    set_irq_enable(1'b1);
    wait_fab(3);
    if (!s_irq_done)
      fail("irq_done low with IRQ pending and enabled");
    clear_irq();
    set_irq_enable(1'b0);
    check_bus_errors();

    // configuration written during the last run, and again right after START
    start_then_config(2);
    wait_done(passes(1));
    check_results(1, "run with configuration writes right after its START");
    check_config("written right after START");

    // ARM while armed starts the load again from beat 0
    read_problem(rec(2, REC_PROBLEM));
    arm(error);
    stream(BEATS, 20);
    wait_beats(300 + random32() % 200, 40 * BEATS);
    arm(error);
    if (error)
      fail("ARM of an armed load answered ERROR");
    stop = 1000 + random32() % 300;
    stream(stop, 20);
    wait_beats(stop, 40 * BEATS);

    // START while the load is unfinished
    start_then_config(3);
    expect_status(5'b00101, "with START waiting for the load");
    stream(BEATS, 40);
    wait_beats(BEATS, 40 * BEATS);
    loaded_problem = rec(2, REC_PROBLEM);
    wait_done(passes(2));
    check_results(2, "run started during its load");

    start_run();
    wait_done(passes(3));
    check_results(3, "run with the configuration written after a START in mid-load");

    start_after_done(48);
  endtask

  // a host that repeats START until it is answered OKAY, with runs of no step
  // pass, so that the START often reaches the core a few cycles after done
  task automatic start_after_done(input int runs);
    logic [31:0] data;
    logic        error;
    int          attempts;

    write_ok(ADDR_PASSES, 32'd0);
    set_irq_enable(1'b1);
    start_run();
    for (int i = 0; i < runs; i++) begin
      wait_fab(random32() % 4);
      attempts = 0;
      do begin
        ahb_write(ADDR_CTRL, CTRL_START, error);
        attempts++;
      end while (error && attempts < 500);
      if (error)
        fail("repeated START still answered ERROR");

      // the OKAY shows that the run before has ended, so its done is pending
      wait_fab(4);
      read_ok(ADDR_IRQ, data);
      if (data !== 32'h1)
        fail($sformatf("IRQ read 0x%08h after START %0d was answered OKAY, so the done before it was lost", data, i));
      clear_irq();
      irq_possible = 1'b1;
    end
    wait_done(0);
    clear_irq();
    set_irq_enable(1'b0);
    note($sformatf("%0d STARTs repeated until OKAY each found the done of the run before", runs));
  endtask

  // core reset during a load
  task automatic core_reset_in_load(input int index);
    logic error;

    write_pump(rec(index, REC_PUMP));
    write_config(index);
    read_problem(rec(index, REC_PROBLEM));
    arm(error);
    if (error)
      fail("ARM answered ERROR");
    stream(BEATS, 25);
    wait_beats(600 + random32() % 300, 40 * BEATS);
    #(0.05 + (random32() % 800) / 1000.0);
    core_rst_n = 1'b0;
    #25.0;
    expect_status(5'b10000, "in the core reset");
    read_error(ADDR_NPASS, "counter read during the core reset");
    write_error(ADDR_CTRL, CTRL_ARM, "ARM during the core reset");
    #20.0;
    core_rst_n = 1'b1;
    wait_core_awake();
    expect_status(5'b00000, "after a core reset in mid-load");
    check_config("after a core reset");
    check_cleared("after a core reset");
    if (s_cpl_ready)
      fail("cpl_ready high after a core reset in mid-load");

    write_pump(rec(index, REC_PUMP));
    load_problem(rec(index, REC_PROBLEM), 25);
    start_run();
    wait_done(passes(index));
    check_results(index, "run after a core reset in mid-load");
  endtask

  // resets that hit a crossing transfer, and the access right after each reset
  logic [31:0] expected_npass;
  logic [31:0] pump_known [256];
  int          hit_errors;
  int          first_errors;

  task automatic reset_during_transfer(input logic core, input int index, input real delay_ns);
    logic [31:0] data;
    logic [31:0] value;
    logic        error;
    int          entry;

    // a negative delay asserts the reset that long before the address phase
    entry = 16 + index % 200;
    fork
      begin
        @(posedge fab_clk);
        #(delay_ns < 0.0 ? 4.0 + delay_ns : delay_ns);
        if (core)
          core_reset_pulse(40.0 + (index % 3));
        else
          fab_reset_pulse(40.0 + (index % 3));
      end
    join_none
    if (delay_ns < 0.0)
      wait_fab(1);

    // the transfer under test
    if (index % 2 == 0) begin
      ahb_read(core ? ADDR_NPASS : ADDR_PUMP + 4 * entry, data, error);
      if (core && !error && data !== expected_npass && data !== 32'h0)
        fail($sformatf("NPASS read across a core reset gave 0x%08h", data));
    end
    else begin
      value = random32() & 32'hFFFF;
      ahb_write(ADDR_PUMP + 4 * entry, value, error);
      pump_known[entry] = 32'hDEAD_BEEF;
    end
    hit_errors += error;

    if (core) begin
      wait (!core_rst_n);
      wait (core_rst_n);
      ahb_read(ADDR_NPASS, data, error);
      first_errors += error;
      if (!error && data !== 32'h0)
        fail($sformatf("NPASS read in the first cycle after a core reset gave 0x%08h", data));
      expected_npass = 32'h0;
      wait_core_awake();
      value = random32() & 32'hFFFF;
      write_ok(ADDR_PUMP + 4 * entry, value);
      read_expect(ADDR_PUMP + 4 * entry, value, "pump entry after a core reset");
      pump_known[entry] = value;
      read_expect(ADDR_NPASS, 32'h0, "NPASS after a core reset");
      read_expect(ADDR_SEED, written_config[10], "SEED kept through a core reset");
      if (s_cpl_ready)
        fail("cpl_ready high after a core reset");
    end
    else begin
      wait (!fab_rst_n);
      wait (fab_rst_n);
      value = random32() | 32'h2;
      ahb_write(ADDR_SEED, value, error);
      first_errors += error;
      read_expect(ADDR_SEED, error ? 32'h1 : value, "SEED written in the first cycle after a fabric reset");
      written_config[10] = error ? 32'h1 : value;
      read_expect(ADDR_A0, 32'h8000, "A0 after a fabric reset");
      read_expect(ADDR_PUMP + 4 * (entry + 1), pump_known[entry + 1], "pump entry after a fabric reset");
      read_expect(ADDR_NPASS, expected_npass, "NPASS after a fabric reset");
      value = random32() & 32'hFFFF;
      write_ok(ADDR_PUMP + 4 * entry, value);
      read_expect(ADDR_PUMP + 4 * entry, value, "pump entry written after a fabric reset");
      pump_known[entry] = value;
    end
  endtask

  task automatic resets_across_transfers();
    logic error;
    real  step_ns;
    int   sweep;

    if (!$value$plusargs("sweep=%d", sweep))
      sweep = 48;
    step_ns = 41.0 / sweep;
    expected_npass = rec_reg(0, ADDR_NPASS);
    for (int i = 0; i < 256; i++)
      pump_known[i] = pump_table[i];

    hit_errors = 0;
    first_errors = 0;
    for (int i = 0; i < sweep; i++)
      reset_during_transfer(1'b0, i, 0.13 + i * step_ns);
    note($sformatf("%0d fabric resets across a crossing transfer: %0d answered ERROR, %0d first accesses after the reset ERROR",
                   sweep, hit_errors, first_errors));
    hit_errors = 0;
    first_errors = 0;
    for (int i = 0; i < sweep; i++)
      reset_during_transfer(1'b1, i, 0.37 + i * step_ns);
    note($sformatf("%0d core resets across a crossing transfer: %0d answered ERROR, %0d first accesses after the reset ERROR",
                   sweep, hit_errors, first_errors));

    // fabric resets asserted up to one fabric cycle before the address phase act while the
    // transfer is in the core, and its late answer must not reach the next transfer
    hit_errors = 0;
    first_errors = 0;
    for (int i = 0; i < 24; i++)
      reset_during_transfer(1'b0, i + 1, -0.1 - i * 0.16);
    note($sformatf("24 fabric resets asserted before a crossing transfer: %0d answered ERROR, %0d first accesses after the reset ERROR",
                   hit_errors, first_errors));

    // a write addressed in the last cycle of the fabric reset, HREADY from the other slave
    fab_rst_n = 1'b0;
    wait_fab(12);
    fork
      begin
        @(posedge fab_clk);
        #1.3;
        fab_rst_n = 1'b1;
      end
    join_none
    ahb_write(ADDR_SEED, 32'h1234_5678, error);
    if (!error)
      fail("write addressed in the last cycle of the fabric reset answered OKAY");
    read_expect(ADDR_SEED, 32'h1, "SEED after a write refused at the end of the fabric reset");

    // a done event during the fabric reset reaches STATUS but not IRQ
    set_irq_enable(1'b1);
    prepare(1, 0);
    write_config(1);
    start_run();
    wait_fab(5);
    fab_reset_pulse(500.0 + (passes(1) + 2) * 2 * PASS_READS * period_ns);
    wait_fab(4);
    read_expect(ADDR_IRQ, 32'h0, "IRQ after a done during the fabric reset");
    expect_status(5'b01010, "after a done during the fabric reset");
    if (s_irq_done)
      fail("irq_done high after a done during the fabric reset");
    check_results(1, "run that went on through a fabric reset");
    if (mon_must_errors == 0)
      fail("no transfer was addressed during the fabric reset");
    note($sformatf("%0d transfers addressed during a fabric reset answered ERROR", mon_must_errors));
  endtask

  // transfers and beats offered in every cycle around the reset edges
  task automatic resets_at_edges();
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    int          taken;
    string       outcomes;

    read_problem(rec(2, REC_PROBLEM));

    // core reset asserted under a full-rate load
    for (int offset = 0; offset < 8; offset++) begin
      wait_core_awake();
      arm(error);
      if (error)
        fail("ARM answered ERROR");
      stream(BEATS, 0);
      wait_beats(12 + 3 * offset, 4000);
      #(0.05 + 0.11 * offset);
      core_rst_n = 1'b0;
      #(40.0 + 0.3 * offset);
      taken = beats_taken;
      core_rst_n = 1'b1;
      wait_core(40);
      if (beats_taken != taken)
        fail("beat taken after a core reset with no new ARM");
    end
    note("core reset asserted at 8 offsets into a load");

    // ARM or a pump write at each fabric cycle around the core reset release
    outcomes = "";
    for (int offset = -3; offset <= 6; offset++) begin
      wait_core_awake();
      stream_on = 1'b0;
      wait_core(3);
      stream_next = 0;
      stream(BEATS, 0);
      core_rst_n = 1'b0;
      wait_fab(12);
      fork
        begin
          wait_fab(3);
          #1.7;
          core_rst_n = 1'b1;
        end
      join_none
      wait_fab(offset + 3);
      if (offset % 2 == 0) begin
        arm_open(error);
        wait_core_awake();
        taken = beats_taken;
        wait_core(60);
        if (!error && beats_taken == taken)
          fail($sformatf("no beat taken after an ARM answered OKAY at offset %0d from the core reset", offset));
      end
      else begin
        value = random32() & 32'hFFFF;
        ahb_write(ADDR_PUMP + 4 * (offset + 8), value, error);
        wait_core_awake();
        if (!error)
          read_expect(ADDR_PUMP + 4 * (offset + 8), value, "pump write answered OKAY at the core reset release");
      end
      outcomes = {outcomes, error ? " E" : " O"};
    end
    stream_on = 1'b0;
    note({"transfers at offsets -3 to 6 from the core reset release:", outcomes});

    // configuration write at each fabric cycle around the fabric reset release
    write_ok(ADDR_PUMP + 4 * 9, 32'h0000_5A5A);
    outcomes = "";
    for (int offset = -4; offset <= 5; offset++) begin
      fab_rst_n = 1'b0;
      wait_fab(12);
      fork
        begin
          wait_fab(4);
          #2.3;
          fab_rst_n = 1'b1;
        end
      join_none
      wait_fab(offset + 4);
      value = random32() | 32'h2;
      if (offset % 3 == 0) begin
        ahb_read(ADDR_PUMP + 4 * 9, data, error);
        if (!error && data !== 32'h0000_5A5A)
          fail($sformatf("pump entry read around the fabric reset release gave 0x%08h", data));
        wait_fab(4);
      end
      else begin
        ahb_write(ADDR_SEED, value, error);
        wait_fab(4);
        read_expect(ADDR_SEED, error ? 32'h1 : value, "SEED written around the fabric reset release");
      end
      outcomes = {outcomes, error ? " E" : " O"};
      if (offset < 0 && !error)
        fail($sformatf("transfer addressed %0d cycles before the fabric reset release answered OKAY", -offset));
    end
    note({"transfers at offsets -4 to 5 from the fabric reset release:", outcomes});

    // minimum-length resets, alone and together
    write_config(0);
    core_reset_pulse(40.0);
    wait_core_awake();
    check_config("after a minimum core reset");
    check_cleared("after a minimum core reset");
    expect_status(5'b00000, "after a minimum core reset");

    write_config(0);
    fab_reset_pulse(40.0);
    wait_fab(3);
    check_config_reset("after a minimum fabric reset");

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_fab(3);
    wait_core_awake();
    check_config_reset("after minimum resets together");
    check_cleared("after minimum resets together");

    core_rst_n = 1'b0;
    #13.0;
    fab_rst_n = 1'b0;
    #27.0;
    core_rst_n = 1'b1;
    #13.0;
    fab_rst_n = 1'b1;
    wait_fab(3);
    wait_core_awake();
    check_config_reset("after overlapping minimum resets");
    expect_status(5'b00000, "after overlapping minimum resets");
    note("minimum-length resets done");
  endtask

  // fabric resets after a START that crossed and whose run has ended. The
  // reset must not let the core take that START again
  task automatic fabric_reset_after_start(input int trials);
    logic [31:0] status;

    prepare(1, 0);
    for (int i = 0; i < trials; i++) begin
      write_ok(ADDR_PASSES, 32'd0);
      start_run();
      wait_done(0);
      #((random32() % 4000) / 1000.0);
      fab_reset_pulse(40.0 + (random32() % 800) / 100.0);
      wait_fab(12);
      read_status(status);
      if (status[BUSY])
        fail($sformatf("a run started by itself after fabric reset %0d, which followed a finished run", i));
    end
    note($sformatf("%0d fabric resets after a finished run started nothing", trials));
  endtask

  // core resets that act while the fourth transfer after a core reset crosses.
  // The third reads a pump entry, so that its answer given again is seen
  task automatic core_reset_at_launch(input int trials);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] other;
    logic        error;
    int          refused;

    refused = 0;
    for (int i = 0; i < trials; i++) begin
      core_reset_pulse(40.0);
      wait_core_awake();
      value = 32'h8000 | (random32() & 32'h7FFF);
      other = value ^ 32'h5A5A;
      write_ok(ADDR_PUMP + 4 * 20, value);
      write_ok(ADDR_PUMP + 4 * 21, other);
      read_expect(ADDR_PUMP + 4 * 20, value, "pump entry before a core reset");

      fork
        begin
          @(posedge fab_clk);
          #(8.0 * i / trials + (random32() % 100) / 1000.0);
          core_reset_pulse(40.0 + i % 3);
        end
      join_none
      if (i % 2 == 0) begin
        ahb_read(ADDR_NPASS, data, error);
        if (!error && data !== 32'h0)
          fail($sformatf("NPASS read as a core reset acts answered OKAY with 0x%08h", data));
      end
      else begin
        ahb_read(ADDR_PUMP + 4 * 21, data, error);
        if (!error && data !== other)
          fail($sformatf("pump entry read as a core reset acts answered OKAY with 0x%08h, expected 0x%08h", data,
                         other));
      end
      refused += error;
      wait (!core_rst_n);
      wait (core_rst_n);
    end
    wait_core_awake();
    note($sformatf("%0d core resets as a transfer crossed: %0d answered ERROR, none with an earlier answer", trials,
                   refused));
  endtask

  task automatic test_resets();
    boot();
    core_reset_in_load(0);
    resets_across_transfers();
    resets_at_edges();
    fabric_reset_after_start(16);
    core_reset_at_launch(32);
    prepare(2, 10);
    run_record(2, "run after the reset sweeps");
  endtask
