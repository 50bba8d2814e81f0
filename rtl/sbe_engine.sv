module sbe_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         cpl_valid,
  input  logic [255:0] cpl_data,
  output logic         cpl_ready,

  output logic         irq_done,

  input  logic         scan_en,
  input  logic         scan_mode,
  // chains 8 to 15 belong to the top and are stitched during implementation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_rst_sync;
  logic fab_rst_sync;
  logic core_rst;
  logic fab_rst;

  sync_cell u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync)
  );

  sync_cell u_fab_rst_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_sync)
  );

  assign core_rst = !core_rst_sync;
  assign fab_rst = !fab_rst_sync;

  // host side
  logic        f_request;
  logic        f_write;
  logic [11:0] f_addr;
  logic [31:0] f_wdata;
  logic        f_busy;
  logic        f_response;
  logic        f_error;
  logic [31:0] f_rdata;
  logic        f_core_rst;
  logic [3:0]  f_flags;
  logic        f_done_toggle;
  logic        c_request;
  logic        c_write;
  logic [11:0] c_addr;
  logic [31:0] c_wdata;
  logic        c_response;
  logic        c_error;
  logic [31:0] c_rdata;
  logic [3:0]  c_flags;
  logic        c_done_toggle;
  logic [15:0] cfg_config;
  logic [15:0] cfg_a0;
  logic [15:0] cfg_c0;
  logic [15:0] cfg_dt_init;
  logic [15:0] cfg_dt_min;
  logic [15:0] cfg_dt_max;
  logic [7:0]  cfg_grow;
  logic [19:0] cfg_tol;
  logic [15:0] cfg_passes;
  logic [4:0]  cfg_pshift;
  logic [31:0] cfg_seed;

  ahb_slave u_ahb_slave (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .scan_en       (scan_en),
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
    .irq_done      (irq_done),
    .f_request     (f_request),
    .f_write       (f_write),
    .f_addr        (f_addr),
    .f_wdata       (f_wdata),
    .f_busy        (f_busy),
    .f_response    (f_response),
    .f_error       (f_error),
    .f_rdata       (f_rdata),
    .f_core_rst    (f_core_rst),
    .f_flags       (f_flags),
    .f_done_toggle (f_done_toggle),
    .cfg_config    (cfg_config),
    .cfg_a0        (cfg_a0),
    .cfg_c0        (cfg_c0),
    .cfg_dt_init   (cfg_dt_init),
    .cfg_dt_min    (cfg_dt_min),
    .cfg_dt_max    (cfg_dt_max),
    .cfg_grow      (cfg_grow),
    .cfg_tol       (cfg_tol),
    .cfg_passes    (cfg_passes),
    .cfg_pshift    (cfg_pshift),
    .cfg_seed      (cfg_seed)
  );

  cdc_bridge u_cdc_bridge (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .f_request     (f_request),
    .f_write       (f_write),
    .f_addr        (f_addr),
    .f_wdata       (f_wdata),
    .f_busy        (f_busy),
    .f_response    (f_response),
    .f_error       (f_error),
    .f_rdata       (f_rdata),
    .f_core_rst    (f_core_rst),
    .c_flags       (c_flags),
    .f_flags       (f_flags),
    .c_done_toggle (c_done_toggle),
    .f_done_toggle (f_done_toggle),
    .c_request     (c_request),
    .c_write       (c_write),
    .c_addr        (c_addr),
    .c_wdata       (c_wdata),
    .c_response    (c_response),
    .c_error       (c_error),
    .c_rdata       (c_rdata),
    // no core unit acts on the fabric reset
    /* verilator lint_off PINCONNECTEMPTY */
    .c_fab_rst     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // coupling load
  logic         arm;
  logic         run_active;
  logic         wr_valid;
  logic         wr_pair;
  logic [9:0]   wr_index;
  logic [127:0] wr_data_low;
  logic [127:0] wr_data_high;
  logic         load_armed;
  logic         load_loaded;
  logic         load_empty;

  load_stream u_load_stream (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .cpl_valid    (cpl_valid),
    .cpl_data     (cpl_data),
    .cpl_ready    (cpl_ready),
    .arm          (arm),
    .run_active   (run_active),
    .wr_valid     (wr_valid),
    .wr_pair      (wr_pair),
    .wr_index     (wr_index),
    .wr_data_low  (wr_data_low),
    .wr_data_high (wr_data_high),
    .armed        (load_armed),
    .loaded       (load_loaded),
    .empty        (load_empty)
  );

  // step controller
  logic             pass_start;
  logic             pass_initial;
  logic             pass_restore;
  logic [15:0]      pass_p;
  logic [15:0]      pass_q;
  logic [15:0]      pass_r;
  logic             decision_valid;
  logic             decision_accept;
  logic [19:0]      decision_energy;
  logic [15:0]      cfg_word;
  logic             bcast_valid;
  logic [8:0]       bcast_index;
  logic [1:0]       current_bank;
  logic [1:0]       next_bank;
  logic [1:0]       checkpoint_bank;
  logic             fill_start;
  logic [31:0]      fill_seed;
  logic             store_idle;
  logic             returns_in;
  logic             pos_read;
  logic [6:0]       pos_word;
  logic [31:0]      pos_rdata;
  logic             pump_read;
  logic [7:0]       pump_index;
  logic [15:0]      pump_data;
  logic             pump_host_valid;
  logic             pump_host_write;
  logic [7:0]       pump_host_index;
  logic [15:0]      pump_host_wdata;
  logic [31:0]      pump_host_rdata;
  logic             run_start;
  logic [3:0]       best_word;
  logic [31:0]      best_rdata;
  logic [19:0]      best_energy;
  logic [7:0]       improvement_count;
  logic [3:0]       energy_valid;
  logic [3:0][17:0] energy;

  step_ctrl u_step_ctrl (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .c_request         (c_request),
    .c_write           (c_write),
    .c_addr            (c_addr),
    .c_wdata           (c_wdata),
    .c_response        (c_response),
    .c_error           (c_error),
    .c_rdata           (c_rdata),
    .c_flags           (c_flags),
    .c_done_toggle     (c_done_toggle),
    .cfg_config        (cfg_config),
    .cfg_a0            (cfg_a0),
    .cfg_c0            (cfg_c0),
    .cfg_dt_init       (cfg_dt_init),
    .cfg_dt_min        (cfg_dt_min),
    .cfg_dt_max        (cfg_dt_max),
    .cfg_grow          (cfg_grow),
    .cfg_tol           (cfg_tol),
    .cfg_passes        (cfg_passes),
    .cfg_pshift        (cfg_pshift),
    .cfg_seed          (cfg_seed),
    .arm               (arm),
    .run_active        (run_active),
    .load_armed        (load_armed),
    .load_loaded       (load_loaded),
    .load_empty        (load_empty),
    .energy_valid      (energy_valid),
    .energy            (energy),
    .pass_start        (pass_start),
    .pass_initial      (pass_initial),
    .pass_restore      (pass_restore),
    .pass_p            (pass_p),
    .pass_q            (pass_q),
    .pass_r            (pass_r),
    .decision_valid    (decision_valid),
    .decision_accept   (decision_accept),
    .cfg_word          (cfg_word),
    .bcast_valid       (bcast_valid),
    .bcast_index       (bcast_index),
    .current_bank      (current_bank),
    .next_bank         (next_bank),
    .checkpoint_bank   (checkpoint_bank),
    .fill_start        (fill_start),
    .fill_seed         (fill_seed),
    .store_idle        (store_idle),
    .returns_in        (returns_in),
    .pos_read          (pos_read),
    .pos_word          (pos_word),
    .pos_rdata         (pos_rdata),
    .pump_read         (pump_read),
    .pump_index        (pump_index),
    .pump_data         (pump_data),
    .pump_host_valid   (pump_host_valid),
    .pump_host_write   (pump_host_write),
    .pump_host_index   (pump_host_index),
    .pump_host_wdata   (pump_host_wdata),
    .pump_host_rdata   (pump_host_rdata),
    .run_start         (run_start),
    .decision_energy   (decision_energy),
    .best_word         (best_word),
    .best_rdata        (best_rdata),
    .best_energy       (best_energy),
    .improvement_count (improvement_count)
  );

  pump_table u_pump_table (
    .core_clk   (core_clk),
    .coef_read  (pump_read),
    .coef_index (pump_index),
    .coef_data  (pump_data),
    .host_valid (pump_host_valid),
    .host_write (pump_host_write),
    .host_index (pump_host_index),
    .host_wdata (pump_host_wdata),
    .host_rdata (pump_host_rdata)
  );

  // position store
  logic                bcast_out_valid;
  logic [8:0]          bcast_out_index;
  logic [127:0]        bcast_out_data;
  logic [3:0]          return_valid;
  logic [3:0]          return_low;
  logic [3:0][2:0]     return_group;
  logic [3:0][127:0]   return_data;

  position_store u_position_store (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .bcast_valid     (bcast_valid),
    .bcast_index     (bcast_index),
    .current_bank    (current_bank),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_index (bcast_out_index),
    .bcast_out_data  (bcast_out_data),
    .pass_start      (pass_start),
    .next_bank       (next_bank),
    .return_valid    (return_valid),
    .return_low      (return_low),
    .return_group    (return_group),
    .return_data     (return_data),
    .returns_in      (returns_in),
    .fill_start      (fill_start),
    .fill_seed       (fill_seed),
    .idle            (store_idle),
    .host_read       (pos_read),
    .host_word       (pos_word),
    .checkpoint_bank (checkpoint_bank),
    .host_rdata      (pos_rdata)
  );

  // best vector
  logic [15:0] bcast_signs;

  for (genvar j = 0; j < 16; j++) begin : g_sign
    assign bcast_signs[j] = bcast_out_data[8 * j + 7];
  end

  best_vector u_best_vector (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .broadcast_valid   (bcast_out_valid),
    .broadcast_index   (bcast_out_index),
    .broadcast_signs   (bcast_signs),
    .run_start         (run_start),
    .judge_valid       (decision_valid),
    .judge_accept      (decision_accept),
    .judge_energy      (decision_energy),
    .read_word         (best_word),
    .read_data         (best_rdata),
    .best_energy       (best_energy),
    .improvement_count (improvement_count)
  );

  // partition port registers on the top side
  logic [3:0]          part_rst_n;
  logic [3:0]          dn_valid;
  logic [3:0]          dn_kind;
  logic [3:0][9:0]     dn_addr;
  logic [3:0][127:0]   dn_data;
  logic [3:0]          dn_self;
  logic [3:0]          st_valid;
  logic [3:0]          st_initial;
  logic [3:0]          st_restore;
  logic [3:0][15:0]    st_p;
  logic [3:0][15:0]    st_q;
  logic [3:0][15:0]    st_r;
  logic [3:0]          dc_valid;
  logic [3:0]          dc_accept;
  logic [3:0][15:0]    part_cfg_word;
  logic [3:0]          up_valid;
  logic [3:0]          up_low;
  logic [3:0][2:0]     up_group;
  logic [3:0][127:0]   up_data;
  logic [3:0]          up_energy_valid;
  logic [3:0][17:0]    up_energy;

  for (genvar q = 0; q < 4; q++) begin : g_port
    logic         dn_write;
    logic         dn_load;
    logic         dn_clk;
    logic [127:0] dn_data_held;
    logic         up_clk;
    logic         low_held;
    logic [2:0]   group_held;
    logic [127:0] data_held;

    // load writes while idle, pair 0 to partitions 0 and 1 and pair 1 to partitions 2 and 3
    assign dn_write = wr_valid & (wr_pair == 1'(q / 2));
    assign dn_load = bcast_out_valid | dn_write;

    always_ff @(posedge core_clk) begin
      part_rst_n[q] <= !core_rst;
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        dn_valid[q] <= 1'b0;
        st_valid[q] <= 1'b0;
        dc_valid[q] <= 1'b0;
      end
      else begin
        dn_valid[q] <= dn_load;
        st_valid[q] <= pass_start;
        dc_valid[q] <= decision_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      dn_kind[q] <= !bcast_out_valid;
      dn_addr[q] <= bcast_out_valid ? {1'b0, bcast_out_index} : wr_index;
      dn_self[q] <= bcast_out_valid & (bcast_out_index[5:4] == 2'(q)) & (bcast_out_index[3:1] == bcast_out_index[8:6]);
      st_initial[q] <= pass_initial;
      st_restore[q] <= pass_restore;
      st_p[q] <= pass_p;
      st_q[q] <= pass_q;
      st_r[q] <= pass_r;
      dc_accept[q] <= decision_accept;
      part_cfg_word[q] <= cfg_word;
    end

    clock_gate u_dn_gate (
      .clk         (core_clk),
      .enable      (dn_load | core_rst),
      .test_enable (scan_en),
      .gated_clk   (dn_clk)
    );

    always_ff @(posedge dn_clk) begin
      if (bcast_out_valid)
        dn_data_held <= bcast_out_data;
      else
        dn_data_held <= (q % 2 == 0) ? wr_data_low : wr_data_high;
    end

    assign dn_data[q] = dn_data_held;

    // returns are held here until the position store has written them
    always_ff @(posedge core_clk) begin
      if (core_rst)
        return_valid[q] <= 1'b0;
      else
        return_valid[q] <= up_valid[q];
    end

    clock_gate u_up_gate (
      .clk         (core_clk),
      .enable      (up_valid[q] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (up_clk)
    );

    always_ff @(posedge up_clk) begin
      low_held <= up_low[q];
      group_held <= up_group[q];
      data_held <= up_data[q];
    end

    assign return_low[q] = low_held;
    assign return_group[q] = group_held;
    assign return_data[q] = data_held;

    always_ff @(posedge core_clk) begin
      if (core_rst)
        energy_valid[q] <= 1'b0;
      else
        energy_valid[q] <= up_energy_valid[q];
    end

    always_ff @(posedge core_clk) begin
      if (up_energy_valid[q])
        energy[q] <= up_energy[q];
    end
  end

  // partitions, scan chain i running through u_part0 to u_part3
  logic [7:0] chain_01;
  logic [7:0] chain_12;
  logic [7:0] chain_23;
  logic [7:0] chain_out;

  sbe_partition u_part0 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[0]),
    .dn_valid        (dn_valid[0]),
    .dn_kind         (dn_kind[0]),
    .dn_addr         (dn_addr[0]),
    .dn_data         (dn_data[0]),
    .dn_self         (dn_self[0]),
    .st_valid        (st_valid[0]),
    .st_initial      (st_initial[0]),
    .st_restore      (st_restore[0]),
    .st_p            (st_p[0]),
    .st_q            (st_q[0]),
    .st_r            (st_r[0]),
    .dc_valid        (dc_valid[0]),
    .dc_accept       (dc_accept[0]),
    .cfg_word        (part_cfg_word[0]),
    .up_valid        (up_valid[0]),
    .up_low          (up_low[0]),
    .up_group        (up_group[0]),
    .up_data         (up_data[0]),
    .up_energy_valid (up_energy_valid[0]),
    .up_energy       (up_energy[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (chain_01)
  );

  sbe_partition u_part1 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[1]),
    .dn_valid        (dn_valid[1]),
    .dn_kind         (dn_kind[1]),
    .dn_addr         (dn_addr[1]),
    .dn_data         (dn_data[1]),
    .dn_self         (dn_self[1]),
    .st_valid        (st_valid[1]),
    .st_initial      (st_initial[1]),
    .st_restore      (st_restore[1]),
    .st_p            (st_p[1]),
    .st_q            (st_q[1]),
    .st_r            (st_r[1]),
    .dc_valid        (dc_valid[1]),
    .dc_accept       (dc_accept[1]),
    .cfg_word        (part_cfg_word[1]),
    .up_valid        (up_valid[1]),
    .up_low          (up_low[1]),
    .up_group        (up_group[1]),
    .up_data         (up_data[1]),
    .up_energy_valid (up_energy_valid[1]),
    .up_energy       (up_energy[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (chain_01),
    .scan_out        (chain_12)
  );

  sbe_partition u_part2 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[2]),
    .dn_valid        (dn_valid[2]),
    .dn_kind         (dn_kind[2]),
    .dn_addr         (dn_addr[2]),
    .dn_data         (dn_data[2]),
    .dn_self         (dn_self[2]),
    .st_valid        (st_valid[2]),
    .st_initial      (st_initial[2]),
    .st_restore      (st_restore[2]),
    .st_p            (st_p[2]),
    .st_q            (st_q[2]),
    .st_r            (st_r[2]),
    .dc_valid        (dc_valid[2]),
    .dc_accept       (dc_accept[2]),
    .cfg_word        (part_cfg_word[2]),
    .up_valid        (up_valid[2]),
    .up_low          (up_low[2]),
    .up_group        (up_group[2]),
    .up_data         (up_data[2]),
    .up_energy_valid (up_energy_valid[2]),
    .up_energy       (up_energy[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (chain_12),
    .scan_out        (chain_23)
  );

  sbe_partition u_part3 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[3]),
    .dn_valid        (dn_valid[3]),
    .dn_kind         (dn_kind[3]),
    .dn_addr         (dn_addr[3]),
    .dn_data         (dn_data[3]),
    .dn_self         (dn_self[3]),
    .st_valid        (st_valid[3]),
    .st_initial      (st_initial[3]),
    .st_restore      (st_restore[3]),
    .st_p            (st_p[3]),
    .st_q            (st_q[3]),
    .st_r            (st_r[3]),
    .dc_valid        (dc_valid[3]),
    .dc_accept       (dc_accept[3]),
    .cfg_word        (part_cfg_word[3]),
    .up_valid        (up_valid[3]),
    .up_low          (up_low[3]),
    .up_group        (up_group[3]),
    .up_data         (up_data[3]),
    .up_energy_valid (up_energy_valid[3]),
    .up_energy       (up_energy[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (chain_23),
    .scan_out        (chain_out)
  );

  assign scan_out = {8'd0, chain_out};

endmodule
