module mac_slice (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                load_valid,
  input  logic                sum_valid,
  input  logic                accumulate,
  input  logic                first_column,
  input  logic [127:0]        positions,
  input  logic [63:0]         couplings,
  output logic [1:0][16:0]    field,
  output logic [1:0][10:0]    sign_field
);

  logic stage_clk;
  logic sum_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load_valid | sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // operand registers
  logic [127:0] position_q;
  logic [63:0]  coupling_q;

  always_ff @(posedge stage_clk) begin
    position_q <= positions;
    coupling_q <= couplings;
  end

  // ternary select and the first tree stage
  // a negative coupling takes the one's complement of the position, and the count of
  // negative couplings is added in the accumulator to make up the missing ones. each term
  // is biased by 128 so that it is unsigned, and the bias of a half of eight terms (1024
  // modulo 2048) is removed by flipping bit 10 of its sum.
  for (genvar r = 0; r < 2; r++) begin : g_row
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
          enabled = coupling_q[2 * (16 * r + j) + 1];
          negative = coupling_q[2 * (16 * r + j)];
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

    // second tree stage and accumulators
    always_ff @(posedge sum_clk) begin
      field[r] <= (first_column ? 17'sd0 : $signed(field[r]))
                + 17'($signed(half_sum[0])) + 17'($signed(half_sum[1])) + 17'(negative_sum);
      sign_field[r] <= (first_column ? 11'sd0 : $signed(sign_field[r])) + 11'($signed(sign_sum));
    end
  end

endmodule
