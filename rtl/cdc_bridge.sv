module cdc_bridge (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        f_request,
  input  logic        f_write,
  input  logic [11:0] f_addr,
  input  logic [31:0] f_wdata,
  output logic        f_busy,
  output logic        f_response,
  output logic        f_error,
  output logic [31:0] f_rdata,
  output logic        f_core_rst,
  input  logic [3:0]  c_flags,
  output logic [3:0]  f_flags,
  input  logic        c_done_toggle,
  output logic        f_done_toggle,
  output logic        c_request,
  output logic        c_write,
  output logic [11:0] c_addr,
  output logic [31:0] c_wdata,
  input  logic        c_response,
  input  logic        c_error,
  input  logic [31:0] c_rdata,
  output logic        c_fab_rst
);

  logic        fab_reset_flag;
  logic        fab_reset_echo;
  logic        core_reset_flag;
  logic        core_reset_echo;
  logic        fab_hold;
  logic        core_side_rst;

  logic        queued;
  logic        waiting;
  logic        aborted;
  logic        request_toggle;
  logic        request_seen;
  logic        ack_taken;
  logic        ack_event;
  logic        launch;
  logic        launch_write;
  logic [11:0] launch_addr;
  logic [31:0] launch_wdata;

  logic        request_taken;
  logic        serving;
  logic        orphan;
  logic        take;
  logic        ack_toggle;
  logic        ack_seen;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // reset exchange
  // each flag stays set until its echo comes back. a reset of one cycle then
  // still reaches the other domain, and neither side leaves reset before the
  // synchronizers toward it have been flushed
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_reset_flag <= 1'b1;
    end else if (fab_reset_echo) begin
      fab_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_echo) begin
      core_reset_flag <= 1'b0;
    end
  end

  sync_cell u_fab_reset_to_core (
    .clk (core_clk),
    .d   (fab_reset_flag),
    .q   (c_fab_rst)
  );

  sync_cell u_fab_reset_echo (
    .clk (fab_clk),
    .d   (c_fab_rst),
    .q   (fab_reset_echo)
  );

  sync_cell u_core_reset_to_fab (
    .clk (fab_clk),
    .d   (core_reset_flag),
    .q   (f_core_rst)
  );

  sync_cell u_core_reset_echo (
    .clk (core_clk),
    .d   (f_core_rst),
    .q   (core_reset_echo)
  );

  assign fab_hold = fab_reset_flag | fab_reset_echo;
  assign core_side_rst = core_rst | core_reset_flag | core_reset_echo | c_fab_rst;

  // handshake synchronizers
  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  sync_cell u_ack_sync (
    .clk (fab_clk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // fabric side
  // ack_taken follows the synchronized acknowledge in every cycle, so an
  // edge ends a transfer only while it waits. A request that meets the core
  // reset, or is outstanding when it comes, is answered with an error on the
  // next cycle and never hangs the transfer
  assign ack_event = ack_seen != ack_taken;
  assign launch = (f_request | queued) & !waiting & !fab_hold;

  always_ff @(posedge fab_clk) begin
    ack_taken <= ack_seen;
  end

  // the toggles are cleared only while their own reset and its echo are both
  // active. The other side is then held, and stays held until the change
  // has passed its synchronizer, so the change is never taken as an edge
  always_ff @(posedge fab_clk) begin
    if (fab_rst & fab_reset_echo) begin
      request_toggle <= 1'b0;
    end else if (launch & !fab_rst & !f_core_rst) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      queued <= 1'b0;
      waiting <= 1'b0;
      aborted <= 1'b0;
    end else if (f_core_rst) begin
      queued <= 1'b0;
      waiting <= 1'b0;
      aborted <= f_request | queued | waiting;
    end else begin
      aborted <= 1'b0;
      if (f_request & !f_busy) begin
        queued <= 1'b1;
      end
      if (launch) begin
        queued <= 1'b0;
        waiting <= 1'b1;
      end
      if (waiting & ack_event) begin
        waiting <= 1'b0;
      end
    end
  end

  // launch data
  always_ff @(posedge fab_clk) begin
    if (f_request & !f_busy) begin
      launch_write <= f_write;
      launch_addr <= f_addr;
      launch_wdata <= f_wdata;
    end
  end

  assign f_busy = queued | waiting;
  assign f_response = aborted | (waiting & ack_event & !f_core_rst);
  assign f_error = aborted | answer_error;
  assign f_rdata = answer_rdata;

  // core side
  // the core still answers an access that a fabric reset dropped here, and
  // that answer is swallowed before the next request is taken
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      orphan <= 1'b0;
    end else if (serving & c_fab_rst & !c_response) begin
      orphan <= 1'b1;
    end else if (c_response) begin
      orphan <= 1'b0;
    end
  end

  assign take = (request_seen != request_taken) & !serving & !orphan;

  // while held in reset the core reloads its copy of the request toggle, so
  // a request that crossed before the reset is dropped here
  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      request_taken <= request_seen;
      serving <= 1'b0;
      c_request <= 1'b0;
    end else begin
      c_request <= 1'b0;
      if (take) begin
        request_taken <= request_seen;
        serving <= 1'b1;
        c_request <= 1'b1;
      end
      if (serving & c_response) begin
        serving <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst & core_reset_echo) begin
      ack_toggle <= 1'b0;
    end else if (serving & c_response & !core_side_rst) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // launch_* and answer_* hold still from one toggle to the next and cross
  // without synchronizers
  always_ff @(posedge core_clk) begin
    if (take) begin
      c_write <= launch_write;
      c_addr <= launch_addr;
      c_wdata <= launch_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (serving & c_response) begin
      answer_error <= c_error;
      answer_rdata <= c_rdata;
    end
  end

  // core flags and the done event
  // done crosses as a toggle of its own, because the DONE flag can be
  // shorter than a fabric cycle when a START follows it
  sync_cell u_done_sync (
    .clk (fab_clk),
    .d   (c_done_toggle),
    .q   (f_done_toggle)
  );

  for (genvar i = 0; i < 4; i++) begin : g_flag
    sync_cell u_flag_sync (
      .clk (fab_clk),
      .d   (c_flags[i]),
      .q   (f_flags[i])
    );
  end

endmodule
