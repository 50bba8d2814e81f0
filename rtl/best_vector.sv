module best_vector (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         broadcast_valid,
  input  logic [8:0]   broadcast_index,
  input  logic [15:0]  broadcast_signs,

  input  logic         run_start,
  input  logic         judge_valid,
  input  logic         judge_accept,
  input  logic [19:0]  judge_energy,

  input  logic [3:0]   read_word,
  output logic [31:0]  read_data,
  output logic [19:0]  best_energy,
  output logic [7:0]   improvement_count
);

  logic capture;
  logic improve;

  // row group 0 sweeps every column group once
  assign capture = broadcast_valid & (broadcast_index[8:6] == 3'd0) & !broadcast_index[0];

  // candidate capture, one gate per column group
  logic [31:0][15:0] candidate;

  for (genvar c = 0; c < 32; c++) begin : g_candidate
    logic        candidate_clk;
    logic [15:0] signs_held;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((capture & (broadcast_index[5:1] == 5'(c))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      signs_held <= broadcast_signs;
    end

    assign candidate[c] = signs_held;
  end

  // best energy and improvement count
  assign improve = judge_valid & judge_accept & ($signed(judge_energy) < $signed(best_energy));

  always_ff @(posedge core_clk) begin
    if (core_rst | run_start) begin
      best_energy <= 20'h7ffff;
      improvement_count <= 8'd0;
    end
    else if (improve) begin
      best_energy <= judge_energy;
      improvement_count <= improvement_count + 8'd1;
    end
  end

  // best vector
  logic         best_clk;
  logic [511:0] best;

  clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      (improve | core_rst),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best <= candidate;
  end

  assign read_data = best[32 * read_word +: 32];

endmodule
