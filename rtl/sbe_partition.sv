module sbe_partition (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         dn_valid,
  input  logic         dn_kind,
  input  logic [9:0]   dn_addr,
  input  logic [127:0] dn_data,
  input  logic         dn_self,

  input  logic         st_valid,
  input  logic         st_initial,
  // the slot pointers follow the decision, and a restore pass needs no flag of its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         st_restore,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  st_p,
  input  logic [15:0]  st_q,
  input  logic [15:0]  st_r,

  input  logic         dc_valid,
  input  logic         dc_accept,

  // bits 15:1 are not read in this revision
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         up_valid,
  output logic         up_low,
  output logic [2:0]   up_group,
  output logic [127:0] up_data,
  output logic         up_energy_valid,
  output logic [17:0]  up_energy,

  input  logic         scan_en,
  // scan chains are stitched during implementation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int ROWS = 8;
  localparam int SLICES = ROWS;

  logic         rst;
  logic [7:0]   coupling_enable;
  logic [7:0]   coupling_write;
  logic [7:0]   coupling_address;
  logic [127:0] coupling_data;
  logic         broadcast_valid;
  logic         broadcast_self;
  logic [2:0]   broadcast_group;
  logic [4:0]   broadcast_column;
  logic         broadcast_odd;
  logic [127:0] broadcast_data;
  logic [127:0] positions;
  logic         load_valid;
  logic         load_odd;
  logic         sum_valid;
  logic         accumulate;
  logic         accumulate_odd;
  logic         first_column;
  logic         group_end;
  logic [2:0]   end_group;
  logic [15:0]  pass_p;
  logic [15:0]  pass_q;
  logic [15:0]  pass_r;
  logic         pass_initial;
  logic [1:0]   read_slot;
  logic [1:0]   write_slot;

  assign scan_out = 8'd0;

  part_seq u_seq (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .dn_valid         (dn_valid),
    .dn_kind          (dn_kind),
    .dn_addr          (dn_addr),
    .dn_data          (dn_data),
    .dn_self          (dn_self),
    .st_valid         (st_valid),
    .st_initial       (st_initial),
    .st_p             (st_p),
    .st_q             (st_q),
    .st_r             (st_r),
    .dc_valid         (dc_valid),
    .dc_accept        (dc_accept),
    .discrete         (cfg_word[0]),
    .rst              (rst),
    .coupling_enable  (coupling_enable),
    .coupling_write   (coupling_write),
    .coupling_address (coupling_address),
    .coupling_data    (coupling_data),
    .broadcast_valid  (broadcast_valid),
    .broadcast_self   (broadcast_self),
    .broadcast_group  (broadcast_group),
    .broadcast_column (broadcast_column),
    .broadcast_odd    (broadcast_odd),
    .broadcast_data   (broadcast_data),
    .positions        (positions),
    .load_valid       (load_valid),
    .load_odd         (load_odd),
    .sum_valid        (sum_valid),
    .accumulate       (accumulate),
    .accumulate_odd   (accumulate_odd),
    .first_column     (first_column),
    .group_end        (group_end),
    .end_group        (end_group),
    .pass_p           (pass_p),
    .pass_q           (pass_q),
    .pass_r           (pass_r),
    .pass_initial     (pass_initial),
    .read_slot        (read_slot),
    .write_slot       (write_slot)
  );

  // coupling memories and their mac slices
  // both rows of every slice
  logic [2*SLICES-1:0][16:0] field;
  logic [2*SLICES-1:0][10:0] sign_field;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [63:0] couplings;

    sram_coupling u_sram (
      .clk        (core_clk),
      .enable     (coupling_enable[k]),
      .write      (coupling_write[k]),
      .address    (coupling_address),
      .write_data (coupling_data[64 * (k % 2) +: 64]),
      .read_data  (couplings)
    );

    mac_slice u_mac (
      .clk            (core_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .load_valid     (load_valid),
      .load_odd       (load_odd),
      .sum_valid      (sum_valid),
      .accumulate     (accumulate),
      .accumulate_odd (accumulate_odd),
      .first_column   (first_column),
      .positions      (positions),
      .couplings      (couplings),
      .field          (field[2 * k +: 2]),
      .sign_field     (sign_field[2 * k +: 2])
    );
  end

  // state memory and update
  logic        state_read;
  logic [6:0]  state_read_address;
  logic [63:0] state_read_data;
  logic        state_write;
  logic [6:0]  state_write_address;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;

  sram_state u_state (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_data     (state_read_data),
    .write         (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask)
  );

  update_unit u_update (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .broadcast_valid     (broadcast_valid),
    .broadcast_self      (broadcast_self),
    .broadcast_group     (broadcast_group),
    .broadcast_column    (broadcast_column),
    .broadcast_odd       (broadcast_odd),
    .broadcast_data      (broadcast_data),
    .group_end           (group_end),
    .end_group           (end_group),
    .pass_p              (pass_p),
    .pass_q              (pass_q),
    .pass_r              (pass_r),
    .pass_initial        (pass_initial),
    .read_slot           (read_slot),
    .write_slot          (write_slot),
    .field               (field),
    .sign_field          (sign_field),
    .state_read          (state_read),
    .state_read_address  (state_read_address),
    .state_read_data     (state_read_data),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .state_write_mask    (state_write_mask),
    .up_valid            (up_valid),
    .up_low              (up_low),
    .up_group            (up_group),
    .up_data             (up_data),
    .up_energy_valid     (up_energy_valid),
    .up_energy           (up_energy)
  );

endmodule
