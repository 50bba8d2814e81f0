module pump_table (
  input  logic        core_clk,

  input  logic        coef_read,
  input  logic [7:0]  coef_index,
  output logic [15:0] coef_data,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [15:0] host_wdata,
  output logic [31:0] host_rdata
);

  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] read_data;

  // the step controller only reads during a run and the host only gets in while idle
  assign enable = coef_read | host_valid;
  assign write = host_valid & host_write & !coef_read;
  assign address = coef_read ? coef_index : host_index;

  sram_pump u_sram (
    .clk        (core_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data ({16'd0, host_wdata}),
    .read_data  (read_data)
  );

  assign coef_data = read_data[15:0];
  assign host_rdata = read_data;

endmodule
