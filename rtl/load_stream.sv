module load_stream (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         cpl_valid,
  input  logic [255:0] cpl_data,
  output logic         cpl_ready,
  input  logic         arm,
  input  logic         run_active,
  output logic         wr_valid,
  output logic         wr_pair,
  output logic [9:0]   wr_index,
  output logic [127:0] wr_data_low,
  output logic [127:0] wr_data_high,
  output logic         armed,
  output logic         loaded,
  output logic         empty
);

  localparam logic [11:0] LOAD_BEATS = 12'd2048;

  logic         ready_q;
  logic         beat_taken;
  logic [11:0]  beat_count;
  logic [11:0]  count_next;
  logic         last_beat;
  logic         armed_next;
  logic         loaded_next;
  logic         room_next;

  logic         load_enable;
  logic         load_clk;

  logic         pin_valid;
  logic [255:0] pin_data;
  logic [10:0]  pin_beat;

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         write_slot;
  logic         read_slot;
  logic [255:0] skid_data [2];
  logic [10:0]  skid_beat [2];
  logic         skid_any;

  logic         take_head;
  logic         bypass;
  logic         push;

  // beat accounting
  // the bound also counts the beat taken in this cycle, which reaches the
  // pin register only at the edge, so the registered ready never lets a
  // beat past the 2,048th through. cpl_valid comes late from the pins and
  // only selects between two bounds
  assign beat_taken = cpl_valid & cpl_ready;
  assign last_beat = pin_valid & (beat_count == LOAD_BEATS - 12'd1);
  assign count_next = arm ? 12'd0 : beat_count + {11'd0, pin_valid};
  assign armed_next = arm | (armed & !last_beat);
  assign loaded_next = !arm & (loaded | last_beat);
  assign room_next = beat_taken ? (count_next < LOAD_BEATS - 12'd1) : (count_next < LOAD_BEATS);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      beat_count <= 12'd0;
      armed <= 1'b0;
      loaded <= 1'b0;
    end else begin
      ready_q <= armed_next & !run_active & room_next & (skid_count_next == 2'd0);
      beat_count <= count_next;
      armed <= armed_next;
      loaded <= loaded_next;
    end
  end

  // cpl_ready falls in the cycle the synchronized reset acts, and the beat
  // offered then is not taken
  assign cpl_ready = ready_q & !core_rst;

  // load path clock
  assign load_enable = core_rst | ready_q | pin_valid | skid_any | wr_valid;

  clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // pin register
  always_ff @(posedge load_clk) begin
    pin_data <= cpl_data;
  end

  assign pin_beat = beat_count[10:0];

  // skid buffer
  // writes stop during a run, and the two slots hold the beat in the pin
  // register and the one taken while the registered ready falls
  assign skid_any = skid_count != 2'd0;
  assign take_head = !run_active & skid_any;
  assign bypass = !run_active & !skid_any & pin_valid;
  assign push = pin_valid & !bypass;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, take_head};

  always_ff @(posedge load_clk) begin
    if (core_rst) begin
      pin_valid <= 1'b0;
      skid_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      pin_valid <= beat_taken;
      skid_count <= skid_count_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (take_head) begin
        read_slot <= !read_slot;
      end
      wr_valid <= take_head | bypass;
    end
  end

  always_ff @(posedge load_clk) begin
    if (push) begin
      skid_data[write_slot] <= pin_data;
      skid_beat[write_slot] <= pin_beat;
    end
  end

  // partition writes
  always_ff @(posedge load_clk) begin
    if (take_head) begin
      wr_pair <= skid_beat[read_slot][10];
      wr_index <= skid_beat[read_slot][9:0];
      wr_data_low <= skid_data[read_slot][127:0];
      wr_data_high <= skid_data[read_slot][255:128];
    end else if (bypass) begin
      wr_pair <= pin_beat[10];
      wr_index <= pin_beat[9:0];
      wr_data_low <= pin_data[127:0];
      wr_data_high <= pin_data[255:128];
    end
  end

  assign empty = !pin_valid & !skid_any & !wr_valid;

endmodule
