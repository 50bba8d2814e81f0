`timescale 1ns/1ps

module sbe_tb;

  localparam int BEATS = 2048;
  localparam int RECORD = 256;
  localparam int RECORDS = 16;
  localparam int HISTORY_WORDS = 32;
  localparam int HISTORY_ENTRIES = 256;
  localparam int BURST = 32;
  localparam int ROWS = 8;
  localparam int PASS_READS = 4096 / ROWS;

  // every bench input changes this long after its clock edge, never at the edge
  localparam real FAB_SKEW = 0.5;
  localparam real CORE_SKEW = 0.15;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_A0 = 12'h024;
  localparam logic [11:0] ADDR_PASSES = 12'h040;
  localparam logic [11:0] ADDR_SEED = 12'h048;
  localparam logic [11:0] ADDR_NPASS = 12'h080;
  localparam logic [11:0] ADDR_NACC = 12'h084;
  localparam logic [11:0] ADDR_NREJ = 12'h088;
  localparam logic [11:0] ADDR_EBEST = 12'h090;
  localparam logic [11:0] ADDR_CKTIME = 12'h098;
  localparam logic [11:0] ADDR_BEST = 12'h0C0;
  localparam logic [11:0] ADDR_PUMP = 12'h400;
  localparam logic [11:0] ADDR_POS = 12'h800;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ARM = 32'h2;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ARMED = 2;
  localparam int LOADED = 3;
  localparam int CORE_RESET = 4;

  // record layout written by tests/gen_cases.py
  localparam int REC_PROBLEM = 0;
  localparam int REC_PUMP = 1;
  localparam int REC_COUNT = 2;
  localparam int REC_RESTORES = 4;
  localparam int REC_FIRST_BLOCK = 5;
  localparam int CASE_WORDS = 65536;
  localparam int RESTORE_BLOCK = 514;

  // run options
  string test_name;
  int    seed;
  int    max_errors;
  int    watchdog_us;
  int    errors;
`ifdef SBE_PROBES
  int    late_percent;
  int    late_count = 0;
`endif

  // clocks
  logic core_clk;
  logic fab_clk;
  real  period_ns;
  real  core_high_ns;
  real  core_low_ns;
  int   phase_ps;

  initial begin
    core_clk = 1'b0;
    // +core_period_ns slows the core clock for one run and wins over the +period_ns added after it
    if (!$value$plusargs("core_period_ns=%f", period_ns))
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.943;
    core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 0;
    #(0.3 + (phase_ps % 4000) / 1000.0);
    forever begin
      #2.0;
      fab_clk = ~fab_clk;
    end
  end

  // engine
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         cpl_valid;
  logic [255:0] cpl_data;
  logic         cpl_ready;
  logic         irq_done;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sbe_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_ready     (cpl_ready),
    .irq_done      (irq_done),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // reporting
  logic finished;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
`ifdef SBE_PROBES
    note($sformatf("%0d synchronizer first stages resolved a cycle late", late_count));
    $display("%s", probe_summary());
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= max_errors)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%0.3f ns %s: %s", $realtime, test_name, message);
  endtask

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 250;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // own generator, so that gaps and junk do not depend on the simulator's seed
  logic [31:0] prng;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // port samples taken half a cycle before the edge that uses them
  logic        s_hreadyout;
  logic        s_hresp;
  logic [31:0] s_hrdata;
  logic        s_hready;
  logic        s_irq_done;
  logic        s_cpl_ready;

  always @(negedge fab_clk) begin
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    s_hready = ahb_hready;
    s_irq_done = irq_done;
  end

  always @(negedge core_clk)
    s_cpl_ready = cpl_ready;

  // cycle counts and reset ages
  longint core_cycle;
  int     core_low_edges;
  int     fab_low_edges;
  logic   core_judge;
  logic   fab_judge;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n)
      core_low_edges = core_low_edges + 1;
    else
      core_low_edges = 0;
    if (core_low_edges >= 4)
      core_judge = 1'b1;
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_low_edges = fab_low_edges + 1;
    else
      fab_low_edges = 0;
    if (fab_low_edges >= 4)
      fab_judge = 1'b1;
  end

  function automatic logic fab_in_reset();
    return fab_low_edges >= 4;
  endfunction

  // the other slave on the bus answers transfers that do not select the engine
  logic data_ours;
  logic other_ready;
  int   other_waits;
  int   other_wait_max;
  logic bus_noise;

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  always @(posedge fab_clk) begin
    logic next_ours;

    next_ours = data_ours;
    if (s_hready) begin
      next_ours = ahb_hsel;
      if (ahb_htrans[1] && !ahb_hsel && other_wait_max > 0)
        other_waits = random32() % (other_wait_max + 1);
      else
        other_waits = 0;
    end
    else if (other_waits > 0) begin
      other_waits = other_waits - 1;
    end
    #(FAB_SKEW);
    data_ours = next_ours;
    other_ready = other_waits == 0;
  end

  // ahb master, pipelined within a burst
  logic [11:0] x_addr [BURST];
  logic        x_write [BURST];
  logic [2:0]  x_size [BURST];
  logic        x_other [BURST];
  logic [31:0] x_wdata [BURST];
  logic [31:0] x_rdata [BURST];
  logic        x_error [BURST];
  longint      x_done_cycle [BURST];
  int          x_count;

  task automatic ahb_present(input int index);
    if (index < x_count) begin
      ahb_hsel = !x_other[index];
      ahb_haddr = x_addr[index];
      ahb_htrans = 2'b10;
      ahb_hwrite = x_write[index];
      ahb_hsize = x_other[index] ? 3'd2 : x_size[index];
    end
    else begin
      ahb_hsel = bus_noise ? random32() % 2 : 1'b0;
      ahb_haddr = random32();
      ahb_htrans = 2'b00;
      ahb_hwrite = random32() % 2;
      ahb_hsize = random32() % 8;
    end
  endtask

  task automatic ahb_burst();
    int addr_index;
    int data_index;
    int waits;

    addr_index = 0;
    data_index = -1;
    waits = 0;
    #(FAB_SKEW);
    ahb_present(0);
    while (1) begin
      @(posedge fab_clk);
      if (s_hready) begin
        if (data_index >= 0) begin
          x_error[data_index] = s_hresp;
          x_rdata[data_index] = s_hrdata;
          x_done_cycle[data_index] = core_cycle;
        end
        data_index = addr_index < x_count ? addr_index : -1;
        if (data_index < 0)
          break;
        addr_index++;
        #(FAB_SKEW);
        ahb_present(addr_index);
        ahb_hwdata = x_write[data_index] ? x_wdata[data_index] : random32();
        waits = 0;
      end
      else begin
        waits++;
        if (waits > 400) begin
          fail($sformatf("AHB transfer to 0x%03h hung", x_addr[data_index < 0 ? 0 : data_index]));
          break;
        end
      end
    end
    #(FAB_SKEW);
    ahb_present(x_count);
    ahb_hwdata = random32();
  endtask

  // one master process serves every caller, so that the bus code exists once.
  // The request flags start at 0 because gate simulation fills every other variable at random.
  logic        ahb_request = 1'b0;
  logic        ahb_single_request = 1'b0;
  logic [11:0] single_addr;
  logic        single_write;
  logic [2:0]  single_size;
  logic [31:0] single_wdata;
  logic [31:0] single_rdata;
  logic        single_error;

  initial
    forever begin
      int ours;

      wait (ahb_request);
      if (ahb_single_request) begin
        x_count = 0;
        if (bus_noise && chance(40)) begin
          x_addr[0] = random32();
          x_write[0] = random32() % 2;
          x_size[0] = 3'd2;
          x_other[0] = 1'b1;
          x_wdata[0] = random32();
          x_count = 1;
        end
        ours = x_count;
        x_addr[ours] = single_addr;
        x_write[ours] = single_write;
        x_size[ours] = single_size;
        x_other[ours] = 1'b0;
        x_wdata[ours] = single_wdata;
        x_count = ours + 1;
      end
      ahb_burst();
      if (ahb_single_request) begin
        single_rdata = x_rdata[ours];
        single_error = x_error[ours];
      end
      ahb_request = 1'b0;
    end

  task automatic ahb_run();
    ahb_single_request = 1'b0;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_single(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    single_addr = addr;
    single_write = write;
    single_wdata = wdata;
    single_size = size;
    ahb_single_request = 1'b1;
    ahb_request = 1'b1;
    wait (!ahb_request);
    rdata = single_rdata;
    error = single_error;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    ahb_single(addr, 1'b1, data, 3'd2, unused, error);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    ahb_single(addr, 1'b0, 32'h0, 3'd2, data, error);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    ahb_write(addr, data, error);
    if (error)
      fail($sformatf("write 0x%08h to 0x%03h answered ERROR", data, addr));
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("read of 0x%03h answered ERROR", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic error;
    ahb_write(addr, data, error);
    if (!error)
      fail($sformatf("%s: write to 0x%03h answered OKAY, expected ERROR", what, addr));
  endtask

  task automatic read_error(input logic [11:0] addr, input string what);
    logic [31:0] data;
    logic        error;
    ahb_read(addr, data, error);
    if (!error)
      fail($sformatf("%s: read of 0x%03h answered OKAY, expected ERROR", what, addr));
  endtask

  task automatic sized_error(input logic [11:0] addr, input logic write, input logic [2:0] size);
    logic [31:0] data;
    logic        error;
    ahb_single(addr, write, 32'h0, size, data, error);
    if (!error)
      fail($sformatf("size %0d %s of 0x%03h answered OKAY", size, write ? "write" : "read", addr));
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ahb response checks
  logic mon_pending;
  logic mon_judged;
  logic mon_in_reset;
  logic mon_read;
  logic mon_error_first;
  int   mon_must_errors;

  always @(posedge fab_clk) begin
    if (mon_pending) begin
      if (!fab_rst_n && !mon_in_reset)
        mon_judged = 1'b0;
      if (s_hreadyout) begin
        if (mon_judged) begin
          if (s_hresp && !mon_error_first)
            fail("ERROR response without its first cycle");
          if (!s_hresp && mon_error_first)
            fail("first ERROR cycle not followed by the second");
          if (mon_in_reset && !s_hresp)
            fail("transfer addressed during the fabric reset answered OKAY");
          if (mon_in_reset && s_hresp)
            mon_must_errors = mon_must_errors + 1;
          if (!s_hresp && mon_read && $isunknown(s_hrdata))
            fail("read data unknown");
        end
        mon_pending = 1'b0;
      end
      else begin
        if (mon_judged && mon_error_first)
          fail("second ERROR cycle missing");
        mon_error_first = s_hresp;
      end
    end
    else if (fab_judge && (fab_low_edges == 0 || fab_in_reset())) begin
      if (!s_hreadyout || s_hresp)
        fail("slave not ready, or ERROR, with no transfer in its data phase");
    end

    if (s_hready && ahb_hsel && ahb_htrans[1]) begin
      mon_pending = 1'b1;
      mon_error_first = 1'b0;
      mon_read = !ahb_hwrite;
      mon_in_reset = fab_in_reset();
      mon_judged = fab_judge && (fab_low_edges == 0 || fab_in_reset());
    end

    if (fab_judge && $isunknown({s_hreadyout, s_hresp, s_irq_done}))
      fail("unknown value on an AHB control output or irq_done");
  end

  // bus trace for debugging
  logic trace_bus;

  always @(posedge fab_clk)
    if (trace_bus)
      $display("%0.3f ns bus: rst %b%b sel %b trans %0d addr %03h write %b size %0d wdata %08h | ready %b out %b resp %b rdata %08h irq %b",
               $realtime, fab_rst_n, core_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata,
               s_hready, s_hreadyout, s_hresp, s_hrdata, s_irq_done);

  // interrupt checks
  logic irq_enabled;
  logic irq_possible;

  always @(posedge fab_clk) begin
    if (fab_judge && (fab_low_edges == 0 || fab_in_reset())) begin
      if (s_irq_done && fab_in_reset())
        fail("irq_done high during the fabric reset");
      else if (s_irq_done && !irq_enabled)
        fail("irq_done high while IRQ_EN is clear");
      else if (s_irq_done && !irq_possible)
        fail("irq_done high with no run done since the last clear");
    end
  end

  // coupling stream driver
  logic [255:0] beats [BEATS];
  logic         stream_on;
  int           stream_next;
  int           stream_stop;
  int           stream_gap;
  logic         stream_extra;

  always @(posedge core_clk) begin
    logic taken;
    logic offer;

    // a beat once offered is held until taken; gaps fall only between beats
    taken = cpl_valid && s_cpl_ready;
    if (taken)
      stream_next = stream_next + 1;
    offer = stream_on && stream_next < stream_stop && (cpl_valid && !taken || !chance(stream_gap));
    #(CORE_SKEW);
    if (offer) begin
      cpl_valid = 1'b1;
      cpl_data = beats[stream_next];
    end
    else begin
      cpl_valid = stream_extra;
      cpl_data = {8{random32()}};
    end
  end

  // stream checks
  // once up, cpl_ready must stay high until the last beat of the load is taken
  logic load_open;
  logic ready_seen;
  int   beats_taken;

  always @(posedge core_clk) begin
    if (core_judge) begin
      if (core_low_edges >= 4 && s_cpl_ready)
        fail("cpl_ready high during the core reset");
      else if (!load_open && s_cpl_ready)
        fail("cpl_ready high with no load armed");
      else if (load_open && ready_seen && !s_cpl_ready && core_low_edges == 0)
        fail($sformatf("cpl_ready low with %0d of the %0d beats taken", beats_taken, BEATS));
      if (s_cpl_ready)
        ready_seen = 1'b1;
      if (cpl_valid && s_cpl_ready) begin
        if (!load_open)
          fail("beat taken with no load armed");
        beats_taken = beats_taken + 1;
        if (beats_taken == BEATS)
          load_open = 1'b0;
      end
      if ($isunknown(s_cpl_ready))
        fail("cpl_ready unknown");
    end
    if (core_low_edges == 4)
      load_open = 1'b0;
  end

  // case data
  logic [31:0] cases [RECORDS * RECORD];
  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] history [HISTORY_ENTRIES * HISTORY_WORDS];
  logic [31:0] pump_table [256];
  int          loaded_problem;
  int          written_pump;
  logic [31:0] written_config [11];

  function automatic logic [31:0] rec(input int index, input int word);
    return cases[index * RECORD + word];
  endfunction

  function automatic logic [31:0] rec_reg(input int index, input logic [11:0] addr);
    return cases[index * RECORD + (addr >= ADDR_POS ? 64 + (addr - ADDR_POS) / 4 : addr / 4)];
  endfunction

  function automatic int passes(input int index);
    return rec_reg(index, ADDR_PASSES);
  endfunction

  // the exact_restore run reads restore.hex, whose restore blocks follow the records
  task automatic read_cases();
    string file;

    file = test_name == "exact_restore" ? "restore" : test_name;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", file, ".hex"}, case_words);
    for (int i = 0; i < RECORDS * RECORD; i++)
      cases[i] = case_words[i];
    if (cases[0] === 32'hDEAD_BEEF)
      fail({"no case records in tests/cases/", file, ".hex"});
  endtask

  function automatic int restore_section();
    return RECORD * rec(0, REC_COUNT);
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      6: return 32'h0000_00FF;
      7: return 32'h000F_FFFF;
      9: return 32'h0000_001F;
      10: return 32'hFFFF_FFFF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      0: return 32'h0;
      1: return 32'h8000;
      2: return 32'h0400;
      3: return 32'h2000;
      4: return 32'h0100;
      5: return 32'h8000;
      6: return 32'h8;
      7: return 32'h0;
      8: return 32'd100;
      9: return 32'd15;
      default: return 32'h1;
    endcase
  endfunction

  // register helpers
  task automatic write_config(input int index);
    for (int i = 0; i < 11; i++) begin
      written_config[i] = rec_reg(index, ADDR_CONFIG + 4 * i);
      write_ok(ADDR_CONFIG + 4 * i, written_config[i]);
    end
  endtask

  task automatic check_config(input string when);
    for (int i = 0; i < 11; i++)
      read_expect(ADDR_CONFIG + 4 * i, written_config[i], {"configuration ", when});
  endtask

  task automatic check_config_reset(input string when);
    for (int i = 0; i < 11; i++)
      read_expect(ADDR_CONFIG + 4 * i, register_reset(i), {"configuration reset value ", when});
    read_expect(ADDR_IRQ_EN, 32'h0, {"IRQ_EN reset value ", when});
    read_expect(ADDR_IRQ, 32'h0, {"IRQ reset value ", when});
  endtask

  task automatic read_status(output logic [31:0] status);
    read_ok(ADDR_STATUS, status);
    if (status[31:5] != 0)
      fail($sformatf("STATUS reserved bits set: 0x%08h", status));
  endtask

  task automatic expect_status(input logic [4:0] expected, input string when);
    logic [31:0] status;
    read_status(status);
    if (status[4:0] !== expected)
      fail($sformatf("STATUS %s read 0x%02h, expected 0x%02h", when, status[4:0], expected));
  endtask

  task automatic wait_core_awake();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (!status[CORE_RESET])
        return;
      wait_fab(2);
    end
    fail("STATUS.CORE_RESET stayed set after the core reset");
  endtask

  task automatic set_irq_enable(input logic enable);
    if (enable)
      irq_enabled = 1'b1;
    write_ok(ADDR_IRQ_EN, {31'h0, enable});
    if (!enable) begin
      wait_fab(3);
      irq_enabled = 1'b0;
    end
  endtask

  task automatic clear_irq();
    write_ok(ADDR_IRQ, 32'h1);
    wait_fab(3);
    irq_possible = 1'b0;
    if (s_irq_done)
      fail("irq_done still high after IRQ was cleared");
    read_expect(ADDR_IRQ, 32'h0, "IRQ after clear");
  endtask

  task automatic write_pump(input int number);
    if (written_pump == number)
      return;
    for (int i = 0; i < 256; i++)
      pump_table[i] = 32'hDEAD_BEEF;
    $readmemh($sformatf("tests/cases/pump_%0d.hex", number), pump_table);
    if (pump_table[255] === 32'hDEAD_BEEF)
      fail($sformatf("tests/cases/pump_%0d.hex is short", number));
    for (int i = 0; i < 256; i++)
      write_ok(ADDR_PUMP + 4 * i, pump_table[i]);
    for (int i = 0; i < 256; i += 51)
      read_expect(ADDR_PUMP + 4 * i, pump_table[i], "pump entry");
    written_pump = number;
  endtask

  task automatic read_problem(input int number);
    for (int i = 0; i < BEATS; i++)
      beats[i] = {8{32'hDEAD_BEEF}};
    $readmemh($sformatf("tests/cases/problem_%0d.hex", number), beats);
    if (beats[BEATS - 1] === {8{32'hDEAD_BEEF}})
      fail($sformatf("tests/cases/problem_%0d.hex is short", number));
  endtask

  // arming clears the bench's beat count, so no beat may be taken while ARM crosses
  task automatic arm_open(output logic error);
    beats_taken = 0;
    ready_seen = 1'b0;
    load_open = 1'b1;
    ahb_write(ADDR_CTRL, CTRL_ARM, error);
    if (error)
      load_open = 1'b0;
  endtask

  task automatic arm(output logic error);
    stream_on = 1'b0;
    wait_core(3);
    stream_next = 0;
    arm_open(error);
  endtask

  task automatic stream(input int stop, input int gap);
    stream_stop = stop;
    stream_gap = gap;
    stream_on = 1'b1;
  endtask

  task automatic wait_beats(input int count, input int limit);
    for (int i = 0; i < limit && beats_taken < count; i++)
      @(posedge core_clk);
    if (beats_taken < count)
      fail($sformatf("load stalled at beat %0d of %0d", beats_taken, count));
  endtask

  task automatic load_problem(input int number, input int gap);
    logic error;

    read_problem(number);
    arm(error);
    if (error)
      fail("ARM answered ERROR");
    stream(BEATS, gap);
    wait_beats(BEATS, 200 * BEATS);
    stream_on = 1'b0;

    // a junk beat stays offered for a while and must not be taken
    stream_extra = 1'b1;
    wait_core(24);
    stream_extra = 1'b0;
    expect_status({1'b0, 1'b1, 1'b0, done_flag, 1'b0}, "after the load");
    loaded_problem = number;
  endtask

  // runs
  logic   done_flag;
  longint start_cycle;
  longint done_cycle;
  int     run_passes;

  task automatic start_run();
    irq_possible = 1'b1;
    done_flag = 1'b0;
    x_count = 1;
    x_addr[0] = ADDR_CTRL;
    x_write[0] = 1'b1;
    x_size[0] = 3'd2;
    x_other[0] = 1'b0;
    x_wdata[0] = CTRL_START;
    ahb_run();
    if (x_error[0])
      fail("START answered ERROR");
    start_cycle = x_done_cycle[0];
  endtask

  // START followed at once by configuration writes in the same pipelined burst
  task automatic start_then_config(input int index);
    irq_possible = 1'b1;
    done_flag = 1'b0;
    x_count = 12;
    x_addr[0] = ADDR_CTRL;
    x_write[0] = 1'b1;
    x_size[0] = 3'd2;
    x_other[0] = 1'b0;
    x_wdata[0] = CTRL_START;
    for (int i = 0; i < 11; i++) begin
      x_addr[1 + i] = ADDR_CONFIG + 4 * i;
      x_write[1 + i] = 1'b1;
      x_size[1 + i] = 3'd2;
      x_other[1 + i] = 1'b0;
      x_wdata[1 + i] = rec_reg(index, ADDR_CONFIG + 4 * i);
      written_config[i] = rec_reg(index, ADDR_CONFIG + 4 * i);
    end
    ahb_run();
    if (x_error[0])
      fail("START answered ERROR");
    for (int i = 1; i < 12; i++)
      if (x_error[i])
        fail($sformatf("configuration write to 0x%03h after START answered ERROR", x_addr[i]));
    start_cycle = x_done_cycle[0];
  endtask

  task automatic wait_done(input int pass_count);
    logic [31:0] status;
    int          limit;

    limit = (pass_count + 4) * PASS_READS / 2 + 1000;
    if (irq_enabled) begin
      for (int i = 0; i < limit && !s_irq_done; i++)
        @(posedge fab_clk);
      if (!s_irq_done)
        fail("irq_done did not rise at the end of the run");
      done_cycle = core_cycle;
      read_expect(ADDR_IRQ, 32'h1, "IRQ after done");
    end
    else begin
      status = 0;
      for (int i = 0; i < limit / 16 && !status[DONE]; i++) begin
        wait_fab(16);
        read_status(status);
      end
      if (!status[DONE])
        fail("STATUS.DONE did not rise at the end of the run");
      done_cycle = core_cycle;
      if (s_irq_done)
        fail("irq_done high while IRQ_EN is clear");
    end
    done_flag = 1'b1;
    read_status(status);
    if (status[BUSY] || !status[DONE] || status[ARMED] || status[CORE_RESET])
      fail($sformatf("STATUS after done read 0x%02h", status[4:0]));
  endtask

  task automatic check_results(input int index, input string what);
    logic [31:0] data;
    int          mismatches;

    mismatches = 0;
    read_ok(ADDR_NPASS, data);
    if (data !== passes(index) + 1)
      fail($sformatf("%s: NPASS %0d is not PASSES + 1 = %0d", what, data, passes(index) + 1));
    for (logic [11:0] addr = ADDR_NPASS; addr <= ADDR_CKTIME; addr += 4) begin
      read_ok(addr, data);
      if (data !== rec_reg(index, addr)) begin
        fail($sformatf("%s: register 0x%03h read 0x%08h, model 0x%08h", what, addr, data, rec_reg(index, addr)));
        mismatches++;
      end
    end
    for (logic [11:0] addr = ADDR_BEST; addr <= 12'h0FC; addr += 4) begin
      read_ok(addr, data);
      if (data !== rec_reg(index, addr)) begin
        if (mismatches < 4)
          fail($sformatf("%s: BEST word 0x%03h read 0x%08h, model 0x%08h", what, addr, data, rec_reg(index, addr)));
        mismatches++;
      end
    end
    for (logic [11:0] addr = ADDR_POS; addr <= 12'h9FC; addr += 4) begin
      read_ok(addr, data);
      if (data !== rec_reg(index, addr)) begin
        if (mismatches < 4)
          fail($sformatf("%s: POS word 0x%03h read 0x%08h, model 0x%08h", what, addr, data, rec_reg(index, addr)));
        mismatches++;
      end
    end
    if (mismatches == 0)
      note($sformatf("%s matches the model (NPASS %0d, EBEST 0x%08h)", what, rec_reg(index, ADDR_NPASS),
                     rec_reg(index, ADDR_EBEST)));
  endtask

  task automatic prepare(input int index, input int gap);
    if (written_pump != rec(index, REC_PUMP))
      write_pump(rec(index, REC_PUMP));
    if (loaded_problem != rec(index, REC_PROBLEM))
      load_problem(rec(index, REC_PROBLEM), gap);
  endtask

  task automatic run_record(input int index, input string what);
    prepare(index, 0);
    write_config(index);
    start_run();
    wait_done(passes(index));
    if (irq_enabled)
      clear_irq();
    check_results(index, what);
  endtask

  // bring-up after the first reset
  // +first_reset makes the resets at time 0 minimum-length ones, of the kind named
  string       first_reset;
  logic [63:0] start_marker;

  task automatic boot();
    logic [31:0] data;

    case (first_reset)
      "": begin
        #(60.0 + (random32() % 1000) / 100.0);
        fab_rst_n = 1'b1;
        #(3.1 + (random32() % 700) / 100.0);
        core_rst_n = 1'b1;
      end
      "core": begin
        #40.0;
        core_rst_n = 1'b1;
        #(20.0 + (random32() % 1000) / 100.0);
        fab_rst_n = 1'b1;
      end
      "fabric": begin
        #40.0;
        fab_rst_n = 1'b1;
        #(20.0 + (random32() % 1000) / 100.0);
        core_rst_n = 1'b1;
      end
      "together": begin
        #40.0;
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
      end
      "overlap": begin
        #13.0;
        fab_rst_n = 1'b0;
        #27.0;
        core_rst_n = 1'b1;
        #13.0;
        fab_rst_n = 1'b1;
      end
      default: fail({"unknown +first_reset=", first_reset});
    endcase
    wait_fab(3);
    wait_core_awake();
    read_expect(ADDR_ID, 32'h5BE0_0001, "ID");
    read_expect(ADDR_CTRL, 32'h0, "CTRL");
    expect_status(5'b00000, "after reset");
    check_config_reset("after reset");

    // start_marker is never written, so only a random start leaves it non-zero
    if (first_reset != "") begin
      check_cleared({"after a minimum ", first_reset, " reset from a random start"});
      if (start_marker === 64'h0)
        fail("the run asks for a random start, but the design started from zeros (+verilator+rand+reset+2 missing)");
      else
        note({"minimum ", first_reset, " reset from a random start done"});
    end

    // read-only registers ignore writes
    write_ok(ADDR_ID, 32'hFFFF_FFFF);
    read_expect(ADDR_ID, 32'h5BE0_0001, "ID after a write");
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(5'b00000, "after a write");

    // register widths
    for (int i = 0; i < 11; i++)
      write_ok(ADDR_CONFIG + 4 * i, 32'hFFFF_FFFF);
    for (int i = 0; i < 11; i++)
      read_expect(ADDR_CONFIG + 4 * i, register_mask(i), "register width");
    for (int i = 0; i < 11; i++)
      write_ok(ADDR_CONFIG + 4 * i, register_reset(i));
    write_ok(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_EN, 32'h1, "IRQ_EN width");
    write_ok(ADDR_IRQ_EN, 32'h0);
    for (int i = 0; i < 11; i++)
      written_config[i] = register_reset(i);
  endtask

  // error responses that hold in any state
  task automatic check_bus_errors();
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h07C, 12'h09C,
                                   12'h0BC, 12'h100, 12'h3FC, 12'hA00, 12'hBFC, 12'hFFC};
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped read");
      write_error(unmapped[i], 32'h0, "unmapped write");
    end
    sized_error(ADDR_ID, 1'b0, 3'd0);
    sized_error(ADDR_SEED, 1'b1, 3'd1);
    sized_error(ADDR_CONFIG, 1'b0, 3'd3);
    sized_error(ADDR_NPASS, 1'b0, 3'd1);
    sized_error(ADDR_BEST, 1'b0, 3'd0);
    sized_error(ADDR_CTRL, 1'b1, 3'd0);
    check_config("after error responses");
  endtask

  `include "sbe_tb_tests.svh"

`ifdef SBE_PROBES
  `include "sbe_probes.svh"

  // late first stages
  // A zero-delay run gives every synchronizer the same latency. With the
  // probes, each synchronizer of the bridge lets its first stage resolve a
  // cycle late at random instead (+late_percent, 0 turns it off).
  `define SBE_LATE_STAGE(name, cell, clk, low_ns) \
    always @(negedge clk) begin : name \
      logic held; \
      #(low_ns - 0.002); \
      if (late_percent > 0 && cell.d !== cell.stage1 && chance(late_percent)) begin \
        held = cell.stage1; \
        force cell.stage1 = held; \
        late_count++; \
        @(negedge clk); \
        release cell.stage1; \
      end \
    end

  `SBE_LATE_STAGE(late_request, dut.u_cdc_bridge.u_request_sync, core_clk, core_low_ns)
  `SBE_LATE_STAGE(late_fab_reset, dut.u_cdc_bridge.u_fab_reset_to_core, core_clk, core_low_ns)
  `SBE_LATE_STAGE(late_core_echo, dut.u_cdc_bridge.u_core_reset_echo, core_clk, core_low_ns)
  `SBE_LATE_STAGE(late_ack, dut.u_cdc_bridge.u_ack_sync, fab_clk, 2.0)
  `SBE_LATE_STAGE(late_core_reset, dut.u_cdc_bridge.u_core_reset_to_fab, fab_clk, 2.0)
  `SBE_LATE_STAGE(late_fab_echo, dut.u_cdc_bridge.u_fab_reset_echo, fab_clk, 2.0)
  `SBE_LATE_STAGE(late_done, dut.u_cdc_bridge.u_done_sync, fab_clk, 2.0)
  `SBE_LATE_STAGE(late_busy, dut.u_cdc_bridge.g_flag[0].u_flag_sync, fab_clk, 2.0)
  `SBE_LATE_STAGE(late_done_flag, dut.u_cdc_bridge.g_flag[1].u_flag_sync, fab_clk, 2.0)
  `SBE_LATE_STAGE(late_armed, dut.u_cdc_bridge.g_flag[2].u_flag_sync, fab_clk, 2.0)
  `SBE_LATE_STAGE(late_loaded, dut.u_cdc_bridge.g_flag[3].u_flag_sync, fab_clk, 2.0)
`endif

  initial begin : main
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    trace_bus = $test$plusargs("trace_bus");
`ifdef SBE_PROBES
    if (!$value$plusargs("late_percent=%d", late_percent))
      late_percent = 25;
`endif
    prng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (prng == 0)
      prng = 32'h1;

    if (!$value$plusargs("first_reset=%s", first_reset))
      first_reset = "";
    core_rst_n = 1'b0;
    fab_rst_n = first_reset == "overlap";
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;

    core_cycle = 0;
    core_low_edges = 0;
    fab_low_edges = 0;
    core_judge = 1'b0;
    fab_judge = 1'b0;
    data_ours = 1'b0;
    other_ready = 1'b1;
    other_waits = 0;
    other_wait_max = 0;
    bus_noise = 1'b0;
    mon_pending = 1'b0;
    mon_judged = 1'b0;
    mon_in_reset = 1'b0;
    mon_read = 1'b0;
    mon_error_first = 1'b0;
    mon_must_errors = 0;
    irq_enabled = 1'b0;
    irq_possible = 1'b0;
    stream_on = 1'b0;
    stream_next = 0;
    stream_stop = 0;
    stream_gap = 0;
    stream_extra = 1'b0;
    load_open = 1'b0;
    ready_seen = 1'b0;
    beats_taken = 0;
    loaded_problem = -1;
    written_pump = -1;
    done_flag = 1'b0;
    s_hreadyout = 1'b1;
    s_hresp = 1'b0;
    s_hrdata = 32'h0;
    s_hready = 1'b1;
    s_irq_done = 1'b0;
    s_cpl_ready = 1'b0;

    read_cases();
    case (test_name)
      "workload": test_workload();
      "rollback": test_rollback();
      "backtoback": test_backtoback();
      "walls": test_walls();
      "hostcases": test_hostcases();
      "resets": test_resets();
      "exact_restore": test_exact_restore();
      "tolerance": test_tolerance();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
