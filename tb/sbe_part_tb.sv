`timescale 1ns/1ps

module sbe_part_tb;

  localparam int MAX_RECORDS = 16384;
  localparam int COLUMN_GROUPS = 32;
  localparam int ROW_GROUPS = 8;
  localparam int BROADCASTS = 2 * COLUMN_GROUPS;
  localparam int MAX_PASSES = 256;

  // every bench input changes this long after the clock edge, never at the edge
  localparam real SKEW = 0.15;

  // limits of the interface reference
  localparam int TRANSFER_SPACING = 4;
  localparam int LOW_LEAD = 4;
  localparam int LAST_RETURN = 24;
  localparam int ENERGY_WAIT = 200;
  localparam int DRAIN_WAIT = 200;

  // returns of row group 7, in cycles after the last broadcast, both at the pins
  localparam int POSITION_RETURN = 23;
  localparam int ENERGY_RETURN = 7;

  // record kinds written by tests/gen_part_cases.py
  localparam logic [7:0] HEADER = 8'h01;
  localparam logic [7:0] RESET = 8'h02;
  localparam logic [7:0] CONFIG = 8'h03;
  localparam logic [7:0] WRITE = 8'h04;
  localparam logic [7:0] START = 8'h05;
  localparam logic [7:0] BROADCAST = 8'h06;
  localparam logic [7:0] TRANSFER = 8'h07;
  localparam logic [7:0] ENERGY = 8'h08;
  localparam logic [7:0] DECISION = 8'h09;
  localparam logic [7:0] END = 8'h0F;

  // clock
  logic core_clk;
  real  period_ns;
  real  high_ns;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Inputs set after rising edge n and outputs sampled at the next falling edge both belong
  // to cycle n, so a difference of cycle numbers counts between values at the pins.
  int cycle;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // partition
  logic         core_rst_n;
  logic         dn_valid;
  logic         dn_kind;
  logic [9:0]   dn_addr;
  logic [127:0] dn_data;
  logic         dn_self;
  logic         st_valid;
  logic         st_initial;
  logic         st_restore;
  logic [15:0]  st_p;
  logic [15:0]  st_q;
  logic [15:0]  st_r;
  logic         dc_valid;
  logic         dc_accept;
  logic [15:0]  cfg_word;
  logic         up_valid;
  logic         up_low;
  logic [2:0]   up_group;
  logic [127:0] up_data;
  logic         up_energy_valid;
  logic [17:0]  up_energy;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sbe_partition dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .dn_valid        (dn_valid),
    .dn_kind         (dn_kind),
    .dn_addr         (dn_addr),
    .dn_data         (dn_data),
    .dn_self         (dn_self),
    .st_valid        (st_valid),
    .st_initial      (st_initial),
    .st_restore      (st_restore),
    .st_p            (st_p),
    .st_q            (st_q),
    .st_r            (st_r),
    .dc_valid        (dc_valid),
    .dc_accept       (dc_accept),
    .cfg_word        (cfg_word),
    .up_valid        (up_valid),
    .up_low          (up_low),
    .up_group        (up_group),
    .up_data         (up_data),
    .up_energy_valid (up_energy_valid),
    .up_energy       (up_energy),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // case file
  logic [151:0] records [MAX_RECORDS];
  string        case_file;
  int           partition;
  int           record_count;
  int           transfers_due;
  int           energies_due;
  int           passes_due;

  // expected returns, oldest first: {pass, low, group, data} and {pass, term}
  logic [147:0] transfer_queue [$];
  logic [33:0]  energy_queue [$];

  int  transfers_matched;
  int  low_matched;
  int  energies_matched;
  int  passes_started;
  int  last_broadcast [MAX_PASSES];
  int  start_cycle [MAX_PASSES];
  int  overlaps;
  int  last_transfer_cycle;
  int  low_cycle;
  int  latest_return;
  int  latest_energy;
  bit  checking;
  int  reset_edges;

  function automatic string describe(logic [147:0] entry);
    return $sformatf("pass %0d row group %0d %s transfer", entry[147:132], entry[130:128],
                     entry[131] ? "low-byte" : "position");
  endfunction

  function automatic string off_budget(int distance, int budget);
    return $sformatf("%0d cycles after the last broadcast at the pins, the pass loop budget gives %0d", distance,
                     budget);
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns, after %0d transfers and %0d energy terms matched: %s", $realtime,
             transfers_matched, energies_matched, message);
    $fatal(1, "partition bench stopped at the first failure");
  endtask

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // idle inputs
  // Fields without their valid carry random values, and dn_kind is 1 while no
  // broadcast is sent, as the top drives it.
  task automatic idle_inputs();
    dn_valid = 1'b0;
    dn_kind = 1'b1;
    dn_addr = 10'($urandom);
    dn_data = random_data();
    dn_self = 1'($urandom);
    st_valid = 1'b0;
    st_initial = 1'($urandom);
    st_restore = 1'($urandom);
    st_p = 16'($urandom);
    st_q = 16'($urandom);
    st_r = 16'($urandom);
    dc_valid = 1'b0;
    dc_accept = 1'($urandom);
  endtask

  task automatic next_cycle();
    @(posedge core_clk);
    #(SKEW);
  endtask

  // returns
  always @(negedge core_clk) begin
    if (!core_rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;

    if ($isunknown({up_valid, up_energy_valid}) && (checking || reset_edges >= 4))
      fail("up_valid or up_energy_valid unknown");
    if (!core_rst_n && reset_edges >= 4 && (up_valid || up_energy_valid))
      fail("return during reset");

    if (checking && up_valid)
      check_transfer();
    if (checking && up_energy_valid)
      check_energy();
  end

  task automatic check_transfer();
    logic [147:0] expected;
    int           pass;

    if (transfer_queue.size() == 0)
      fail($sformatf("transfer with none due: low %0d group %0d data %032h", up_low, up_group, up_data));
    expected = transfer_queue.pop_front();
    pass = int'(expected[147:132]);
    if ($isunknown({up_low, up_group, up_data}))
      fail($sformatf("%s unknown: low %b group %b data %032h", describe(expected), up_low, up_group, up_data));
    if (up_low !== expected[131] || up_group !== expected[130:128])
      fail($sformatf("%s expected, low %0d group %0d seen", describe(expected), up_low, up_group));
    if (up_data !== expected[127:0])
      fail($sformatf("%s data %032h, model %032h", describe(expected), up_data, expected[127:0]));

    // timing
    if (transfers_matched > 0 && cycle - last_transfer_cycle < TRANSFER_SPACING)
      fail($sformatf("%s %0d cycles after the transfer before", describe(expected), cycle - last_transfer_cycle));
    if (!expected[131] && low_cycle >= 0 && cycle - low_cycle != LOW_LEAD)
      fail($sformatf("%s %0d cycles after its low-byte transfer", describe(expected), cycle - low_cycle));
    if (expected[131])
      low_cycle = cycle;
    else
      low_cycle = -1;
    if (!expected[131] && expected[130:128] == 3'd7) begin
      if (pass >= passes_started)
        fail($sformatf("%s before the last broadcast of its pass", describe(expected)));
      if (cycle - last_broadcast[pass] > LAST_RETURN)
        fail($sformatf("%s %0d cycles after the last broadcast, above the interface's limit of %0d",
                       describe(expected), cycle - last_broadcast[pass], LAST_RETURN));
      if (cycle - last_broadcast[pass] != POSITION_RETURN)
        fail($sformatf("%s %s", describe(expected), off_budget(cycle - last_broadcast[pass], POSITION_RETURN)));
      if (cycle - last_broadcast[pass] > latest_return)
        latest_return = cycle - last_broadcast[pass];
      if (pass + 1 < MAX_PASSES && start_cycle[pass + 1] > 0 && start_cycle[pass + 1] < cycle)
        overlaps++;
    end

    last_transfer_cycle = cycle;
    transfers_matched++;
    if (expected[131])
      low_matched++;
  endtask

  task automatic check_energy();
    logic [33:0] expected;
    int          pass;

    if (energy_queue.size() == 0)
      fail($sformatf("energy term %05h with none due", up_energy));
    expected = energy_queue.pop_front();
    pass = int'(expected[33:18]);
    if (pass >= passes_started)
      fail($sformatf("energy term of pass %0d before its last broadcast", pass));
    if (up_energy !== expected[17:0])
      fail($sformatf("pass %0d energy term %05h (%0d), model %05h (%0d)", pass, up_energy,
                     $signed(up_energy), expected[17:0], $signed(expected[17:0])));
    if (cycle - last_broadcast[pass] != ENERGY_RETURN)
      fail($sformatf("pass %0d energy term %s", pass, off_budget(cycle - last_broadcast[pass], ENERGY_RETURN)));
    if (cycle - last_broadcast[pass] > latest_energy)
      latest_energy = cycle - last_broadcast[pass];
    energies_matched++;
  endtask

  // stimulus
  // Each step waits for the next clock edge and then sets the inputs of that cycle.
  task automatic idle_cycles(int count);
    repeat (count) begin
      next_cycle();
      idle_inputs();
    end
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while (transfer_queue.size() != 0 || energy_queue.size() != 0) begin
      if (waited++ > DRAIN_WAIT)
        fail($sformatf("%0d transfers and %0d energy terms still due after %0d cycles", transfer_queue.size(),
                       energy_queue.size(), DRAIN_WAIT));
      idle_cycles(1);
    end
    // nothing more may arrive
    idle_cycles(64);
  endtask

  task automatic apply_reset(int cycles);
    next_cycle();
    checking = 1'b0;
    core_rst_n = 1'b0;
    idle_inputs();
    // random requests in the middle of the reset, which the partition must ignore
    for (int n = 1; n < cycles; n++) begin
      next_cycle();
      idle_inputs();
      if (n >= 4 && n < cycles - 4) begin
        dn_valid = 1'($urandom);
        dn_kind = 1'($urandom);
        st_valid = 1'($urandom);
        dc_valid = 1'($urandom);
      end
    end
    next_cycle();
    core_rst_n = 1'b1;
    idle_inputs();
    idle_cycles(4);
    checking = 1'b1;
  endtask

  task automatic coupling_write(logic [9:0] index, logic [127:0] data);
    next_cycle();
    idle_inputs();
    dn_valid = 1'b1;
    dn_kind = 1'b1;
    dn_addr = index;
    dn_data = data;
  endtask

  // one pass from its START record to its DECISION record, returns the record after it
  task automatic run_pass(int first, output int following);
    logic [151:0] start;
    logic [127:0] words [BROADCASTS];
    logic [151:0] entry;
    int           pass;
    int           n;
    int           waited;

    start = records[first];
    pass = passes_started;
    if (pass >= MAX_PASSES)
      fail("case file: too many passes");
    n = first + 1;
    for (int b = 0; b < BROADCASTS; b++) begin
      if (records[n][151:144] != BROADCAST || int'(records[n][143:128]) != b)
        fail($sformatf("case file: record %0d is not broadcast %0d of pass %0d", n, b, pass));
      words[b] = records[n][127:0];
      n++;
    end
    while (records[n][151:144] == TRANSFER || records[n][151:144] == ENERGY) begin
      entry = records[n];
      if (entry[151:144] == TRANSFER)
        transfer_queue.push_back({16'(pass), entry[131:128], entry[127:0]});
      else
        energy_queue.push_back({16'(pass), entry[17:0]});
      n++;
    end
    if (records[n][151:144] != DECISION)
      fail($sformatf("case file: record %0d ends pass %0d without a decision", n, pass));

    // pass start, at least one cycle after the last decision and before the first broadcast
    idle_cycles(int'(start[63:56]) - 1);
    next_cycle();
    idle_inputs();
    st_valid = 1'b1;
    st_initial = start[128];
    st_restore = start[129];
    st_p = start[47:32];
    st_q = start[31:16];
    st_r = start[15:0];
    start_cycle[pass] = cycle;
    idle_cycles(int'(start[71:64]) - 1);

    // broadcasts, row group major, column group next, row half minor
    for (int g = 0; g < ROW_GROUPS; g++)
      for (int c = 0; c < COLUMN_GROUPS; c++)
        for (int r = 0; r < 2; r++) begin
          next_cycle();
          idle_inputs();
          dn_valid = 1'b1;
          dn_kind = 1'b0;
          dn_addr = 10'(64 * g + 2 * c + r);
          dn_data = words[2 * c + r];
          dn_self = c == 8 * partition + g;
          last_broadcast[pass] = cycle;
        end
    passes_started++;
    idle_cycles(1);

    // decision once the energy term is out
    waited = 0;
    while (energies_matched <= pass) begin
      if (waited++ > ENERGY_WAIT)
        fail($sformatf("no energy term from pass %0d in %0d cycles", pass, ENERGY_WAIT));
      idle_cycles(1);
    end
    idle_cycles(int'(records[n][7:0]) - 1);
    dc_valid = 1'b1;
    dc_accept = records[n][128];
    following = n + 1;
  endtask

  initial begin : drive
    int         seed;
    int         file;
    int         n;
    logic [7:0] kind;

    checking = 1'b0;
    low_cycle = -1;
    core_rst_n = 1'b0;
    cfg_word = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    idle_inputs();

    // case file
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/part_walls.mem";
    file = $fopen(case_file, "r");
    if (file == 0)
      fail($sformatf("case file: cannot open %s", case_file));
    $fclose(file);
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    $readmemh(case_file, records);
    if (records[0][151:144] != HEADER)
      fail($sformatf("case file: %s does not start with a header record", case_file));
    partition = int'(records[0][143:128]);
    record_count = int'(records[0][31:0]);
    transfers_due = int'(records[0][63:32]);
    energies_due = int'(records[0][95:64]);
    passes_due = int'(records[0][127:96]);
    if (record_count < 2 || record_count > MAX_RECORDS || records[record_count - 1][151:144] != END)
      fail($sformatf("case file: %s holds no end record at record %0d", case_file, record_count - 1));

    // records
    n = 1;
    while (records[n][151:144] != END) begin
      kind = records[n][151:144];
      case (kind)
        RESET: begin
          drain();
          apply_reset(int'(records[n][143:128]));
          n++;
        end
        CONFIG: begin
          cfg_word = records[n][15:0];
          n++;
        end
        WRITE: begin
          coupling_write(records[n][137:128], records[n][127:0]);
          n++;
        end
        START: run_pass(n, n);
        default: fail($sformatf("case file: record %0d has kind %02h", n, kind));
      endcase
    end
    idle_cycles(1);
    drain();

    if (transfers_matched != transfers_due || energies_matched != energies_due || passes_started != passes_due)
      fail($sformatf("%0d transfers, %0d energy terms and %0d passes, the header gives %0d, %0d and %0d",
                     transfers_matched, energies_matched, passes_started, transfers_due, energies_due, passes_due));
    $display("PART passes %0d transfers %0d low %0d energies %0d latest_return %0d latest_energy %0d overlaps %0d cycles %0d",
             passes_started, transfers_matched, low_matched, energies_matched, latest_return, latest_energy, overlaps,
             cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e5);
    fail("watchdog at 200 us");
  end

endmodule
