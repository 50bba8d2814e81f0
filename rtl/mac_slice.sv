module mac_slice (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                load_valid,
  input  logic                load_odd,
  input  logic                sum_valid,
  input  logic                accumulate,
  input  logic                accumulate_odd,
  input  logic                first_column,
  input  logic [127:0]        positions,
  input  logic [63:0]         couplings,
  output logic [1:0][16:0]    field,
  output logic [1:0][10:0]    sign_field
);

  logic stage_clk;
  logic column_clk;
  logic even_clk;
  logic odd_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load_valid | sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      ((load_valid & !load_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((accumulate & !accumulate_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((accumulate & accumulate_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // operand registers
  // positions and couplings are taken once per column group, at the even row. the
  // memory is not read for the odd row, so its half of the word waits in coupling_hold.
  logic [127:0] position_q;
  logic [31:0]  coupling_hold;
  logic [31:0]  coupling_q;

  always_ff @(posedge column_clk) begin
    position_q <= positions;
    coupling_hold <= couplings[63:32];
  end

  always_ff @(posedge stage_clk) begin
    coupling_q <= load_odd ? coupling_hold : couplings[31:0];
  end

  // ternary select and the first tree stage
  // a negative coupling takes the one's complement of the position, and the count of
  // negative couplings is added in the accumulator to make up the missing ones. each term
  // is biased by 128 so that it is unsigned, and the bias of a half of eight terms (1024
  // modulo 2048) is removed by flipping bit 10 of its sum.
  logic [10:0] half_partial [2];
  logic [4:0]  negative_partial;
  logic [5:0]  sign_partial;

  always_comb begin
    negative_partial = 5'd0;
    sign_partial = 6'd0;
    for (int half = 0; half < 2; half++) begin
      logic [10:0] sum;
      sum = 11'd0;
      for (int k = 0; k < 8; k++) begin
        int         j;
        logic       enabled;
        logic       negative;
        logic [7:0] position;
        logic [7:0] term;
        j = 8 * half + k;
        enabled = coupling_q[2 * j + 1];
        negative = coupling_q[2 * j];
        position = position_q[8 * j +: 8];
        term = enabled ? (position ^ {8{negative}} ^ 8'h80) : 8'h80;
        sum = sum + 11'(term);
        negative_partial = negative_partial + 5'(enabled & negative);
        sign_partial = sign_partial + 6'(enabled) - 6'({enabled & (negative ^ position[7]), 1'b0});
      end
      half_partial[half] = {~sum[10], sum[9:0]};
    end
  end

  logic [10:0] half_sum [2];
  logic [4:0]  negative_sum;
  logic [5:0]  sign_sum;

  always_ff @(posedge stage_clk) begin
    half_sum[0] <= half_partial[0];
    half_sum[1] <= half_partial[1];
    negative_sum <= negative_partial;
    sign_sum <= sign_partial;
  end

  // second tree stage and the accumulators of the two rows
  logic [16:0] field_even;
  logic [16:0] field_odd;
  logic [10:0] sign_even;
  logic [10:0] sign_odd;
  logic [16:0] field_base;
  logic [10:0] sign_base;
  logic [16:0] field_next;
  logic [10:0] sign_next;

  always_comb begin
    if (first_column) begin
      field_base = 17'd0;
      sign_base = 11'd0;
    end
    else if (accumulate_odd) begin
      field_base = field_odd;
      sign_base = sign_odd;
    end
    else begin
      field_base = field_even;
      sign_base = sign_even;
    end
  end

  assign field_next = field_base + 17'($signed(half_sum[0])) + 17'($signed(half_sum[1])) + 17'(negative_sum);
  assign sign_next = sign_base + 11'($signed(sign_sum));

  always_ff @(posedge even_clk) begin
    field_even <= field_next;
    sign_even <= sign_next;
  end

  always_ff @(posedge odd_clk) begin
    field_odd <= field_next;
    sign_odd <= sign_next;
  end

  assign field = {field_odd, field_even};
  assign sign_field = {sign_odd, sign_even};

endmodule
