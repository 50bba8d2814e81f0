`timescale 1ns/1ps

module xprop_harness;

  localparam realtime RESET_NS = 40.0;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         cpl_valid = 1'b0;
  logic [255:0] cpl_data = '0;
  logic         cpl_ready;
  logic         irq_done;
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks
  // The core half periods differ by 1 ps so that the period is exactly
  // 0.943 ns at this precision. The fabric clock starts 0.3 ns late to keep
  // the two clocks' edges apart.
  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #2.0 fab_clk = 1'b1;
      #2.0 fab_clk = 1'b0;
    end
  end

  // bus
  // Only this slave is on the bus, so HREADY follows its own HREADYOUT while
  // one of its data phases is open.
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk) begin
    if (ahb_hready)
      data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // unknown values after reset
  localparam int SIGNALS = 9;

  string names [SIGNALS];
  string first_seen [SIGNALS];
  int unsigned times_seen [SIGNALS];
  int unsigned fab_cycles;
  int unsigned core_cycles;
  int unsigned failures;
  bit checking = 1'b0;

  initial begin
    names[0] = "cpl_ready";
    names[1] = "u_part3..0 up_valid";
    names[2] = "u_part3..0 up_energy_valid";
    names[3] = "u_part3..0 dn_valid";
    names[4] = "u_part3..0 st_valid";
    names[5] = "u_part3..0 dc_valid";
    names[6] = "ahb_hreadyout";
    names[7] = "ahb_hresp";
    names[8] = "irq_done";
  end

  task automatic check(input int index, input logic [3:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (times_seen[index] == 0)
        first_seen[index] = $sformatf("%0.3f ns (%b)", $realtime, value);
      times_seen[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      check(0, {3'b000, cpl_ready});
      check(1, {dut.u_part3.up_valid, dut.u_part2.up_valid, dut.u_part1.up_valid, dut.u_part0.up_valid});
      check(2, {dut.u_part3.up_energy_valid, dut.u_part2.up_energy_valid, dut.u_part1.up_energy_valid, dut.u_part0.up_energy_valid});
      check(3, {dut.u_part3.dn_valid, dut.u_part2.dn_valid, dut.u_part1.dn_valid, dut.u_part0.dn_valid});
      check(4, {dut.u_part3.st_valid, dut.u_part2.st_valid, dut.u_part1.st_valid, dut.u_part0.st_valid});
      check(5, {dut.u_part3.dc_valid, dut.u_part2.dc_valid, dut.u_part1.dc_valid, dut.u_part0.dc_valid});
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fab_cycles++;
      check(6, {3'b000, ahb_hreadyout});
      check(7, {3'b000, ahb_hresp});
      check(8, {3'b000, irq_done});
    end
  end

  // sequence
  int unsigned run_cycles = 300;
  int unsigned read_cycle = 40;
  int unsigned wait_cycles;
  logic [31:0] status;
  logic status_resp;

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));

    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    $display("XPROP resets released at %0.3f ns, checking from here", $realtime);

    repeat (read_cycle) @(posedge fab_clk);

    // idle read of STATUS, address phase set up half a cycle ahead
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_STATUS;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 64) begin
      @(negedge fab_clk);
      wait_cycles++;
    end
    status = ahb_hrdata;
    status_resp = ahb_hresp;
    if (ahb_hreadyout !== 1'b1) begin
      failures++;
      $display("XPROP FAIL STATUS read not answered after %0d fabric cycles", wait_cycles);
    end
    else begin
      $display("XPROP STATUS read at %0.3f ns: data %h, hresp %b, %0d wait states", $realtime, status, status_resp, wait_cycles);
      if ($isunknown(status) || $isunknown(status_resp)) begin
        failures++;
        $display("XPROP FAIL STATUS read returned unknown bits");
      end
    end

    while (fab_cycles < run_cycles)
      @(posedge fab_clk);
    checking = 1'b0;

    for (int i = 0; i < SIGNALS; i++) begin
      if (times_seen[i] != 0)
        $display("XPROP FAIL %s unknown in %0d cycles, first at %s", names[i], times_seen[i], first_seen[i]);
    end
    $display("XPROP checked %0d core cycles and %0d fabric cycles after reset", core_cycles, fab_cycles);
    if (failures == 0 && core_cycles > 0 && fab_cycles > 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
