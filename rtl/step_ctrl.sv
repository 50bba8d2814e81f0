module step_ctrl (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,

  input  logic             c_request,
  input  logic             c_write,
  // byte lanes and the upper half-word carry nothing for the core registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      c_addr,
  input  logic [31:0]      c_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             c_response,
  output logic             c_error,
  output logic [31:0]      c_rdata,
  output logic [3:0]       c_flags,
  output logic             c_done_toggle,

  input  logic [15:0]      cfg_config,
  input  logic [15:0]      cfg_a0,
  input  logic [15:0]      cfg_c0,
  input  logic [15:0]      cfg_dt_init,
  input  logic [15:0]      cfg_dt_min,
  input  logic [15:0]      cfg_dt_max,
  input  logic [7:0]       cfg_grow,
  input  logic [19:0]      cfg_tol,
  input  logic [15:0]      cfg_passes,
  input  logic [4:0]       cfg_pshift,
  input  logic [31:0]      cfg_seed,

  output logic             arm,
  output logic             run_active,
  input  logic             load_armed,
  input  logic             load_loaded,
  input  logic             load_empty,

  input  logic [3:0]       energy_valid,
  input  logic [3:0][17:0] energy,

  output logic             pass_start,
  output logic             pass_initial,
  output logic             pass_restore,
  output logic [15:0]      pass_p,
  output logic [15:0]      pass_q,
  output logic [15:0]      pass_r,
  output logic             decision_valid,
  output logic             decision_accept,
  output logic [15:0]      cfg_word,

  output logic             bcast_valid,
  output logic [8:0]       bcast_index,
  output logic [1:0]       current_bank,
  output logic [1:0]       next_bank,
  output logic [1:0]       checkpoint_bank,

  output logic             fill_start,
  output logic [31:0]      fill_seed,
  input  logic             store_idle,
  input  logic             returns_in,
  output logic             pos_read,
  output logic [6:0]       pos_word,
  input  logic [31:0]      pos_rdata,

  output logic             pump_read,
  output logic [7:0]       pump_index,
  input  logic [15:0]      pump_data,
  output logic             pump_host_valid,
  output logic             pump_host_write,
  output logic [7:0]       pump_host_index,
  output logic [15:0]      pump_host_wdata,
  input  logic [31:0]      pump_host_rdata,

  output logic             run_start,
  output logic [19:0]      decision_energy,
  output logic [3:0]       best_word,
  input  logic [31:0]      best_rdata,
  input  logic [19:0]      best_energy,
  input  logic [7:0]       improvement_count
);

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_PENDING,
    RUN_FILL,
    RUN_BROADCAST,
    RUN_DRAIN
  } run_state_t;

  typedef enum logic [1:0] {
    KIND_INITIAL,
    KIND_NORMAL,
    KIND_RESTORE
  } pass_kind_t;

  typedef enum logic [2:0] {
    COEF_IDLE,
    COEF_READ_A,
    COEF_READ_B,
    COEF_TAKE_A,
    COEF_TAKE_B,
    COEF_MULTIPLY,
    COEF_STORE
  } coef_state_t;

  run_state_t  run_state;
  logic        busy;
  logic        done;
  logic [1:0]  settle;
  logic        run_begin;
  logic        launch;
  logic        finish;
  logic        decide;
  logic        accept;

  // configuration snapshot, taken with a START
  logic        take_start;
  logic        config_clk;
  logic [15:0] a0;
  logic [15:0] c0;
  logic [15:0] dt_init;
  logic [15:0] dt_min;
  logic [15:0] dt_max;
  logic [7:0]  grow;
  logic [19:0] tolerance;
  logic [15:0] passes;
  logic [4:0]  pump_shift;

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (take_start | core_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_word <= cfg_config;
    a0 <= cfg_a0;
    c0 <= cfg_c0;
    dt_init <= cfg_dt_init;
    dt_min <= cfg_dt_min;
    dt_max <= cfg_dt_max;
    grow <= cfg_grow;
    tolerance <= cfg_tol;
    passes <= cfg_passes;
    pump_shift <= cfg_pshift;
    fill_seed <= cfg_seed;
  end

  // register decoder
  logic        access_ctrl;
  logic        access_counter;
  logic        access_best;
  logic        access_pump;
  logic        access_pos;
  logic        access_host;
  logic        refuse;
  logic        host_wait;
  logic [31:0] counter_data;
  logic [31:0] read_data;

  logic [16:0] npass;
  logic [16:0] naccept;
  logic [16:0] nreject;
  logic [31:0] t_checkpoint;
  logic [15:0] h_checkpoint;

  assign access_ctrl = c_addr[11:2] == 10'h001;
  assign access_counter = (c_addr[11:5] == 7'h04) & (c_addr[4:2] != 3'd7);
  assign access_best = c_addr[11:6] == 6'h03;
  assign access_pump = c_addr[11:10] == 2'b01;
  assign access_pos = c_addr[11:9] == 3'b100;

  // POS writes are ignored and answered at once
  assign access_host = access_pump | (access_pos & !c_write);

  assign refuse = !(access_ctrl | access_counter | access_best | access_pump | access_pos)
                | (busy & (access_pump | access_pos))
                | (busy & access_ctrl & c_write & (c_wdata[0] | c_wdata[1]));

  assign take_start = c_request & !refuse & access_ctrl & c_write & c_wdata[0];

  assign best_word = c_addr[5:2];
  assign pos_word = c_addr[8:2];
  assign pump_host_index = c_addr[9:2];
  assign pump_host_write = c_write;
  assign pump_host_wdata = c_wdata[15:0];

  always_comb begin
    case (c_addr[4:2])
      3'd0:    counter_data = {15'd0, npass};
      3'd1:    counter_data = {15'd0, naccept};
      3'd2:    counter_data = {15'd0, nreject};
      3'd3:    counter_data = {{12{decision_energy[19]}}, decision_energy};
      3'd4:    counter_data = {improvement_count, {4{best_energy[19]}}, best_energy};
      3'd5:    counter_data = {16'd0, h_checkpoint};
      default: counter_data = t_checkpoint;
    endcase
  end

  always_comb begin
    if (access_counter)
      read_data = counter_data;
    else if (access_best)
      read_data = best_rdata;
    else
      read_data = 32'd0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      c_response <= 1'b0;
      c_error <= 1'b0;
      arm <= 1'b0;
      pump_host_valid <= 1'b0;
      pos_read <= 1'b0;
      host_wait <= 1'b0;
    end
    else begin
      c_response <= (c_request & (refuse | !access_host)) | host_wait;
      c_error <= c_request & refuse;
      arm <= c_request & !refuse & access_ctrl & c_write & c_wdata[1];
      pump_host_valid <= c_request & !refuse & access_pump;
      pos_read <= c_request & !refuse & access_pos & !c_write;
      host_wait <= pump_host_valid | pos_read;
    end
  end

  // c_addr holds until the response and still selects the macro data
  always_ff @(posedge core_clk) begin
    if (host_wait)
      c_rdata <= access_pump ? pump_host_rdata : pos_rdata;
    else if (c_request)
      c_rdata <= read_data;
  end

  assign c_flags = {load_loaded, load_armed, done, busy};

  // every done changes c_done_toggle, which no reset touches, so that a
  // START right after done cannot hide it from the fabric side
  always_ff @(posedge core_clk) begin
    if (finish & !core_rst)
      c_done_toggle <= !c_done_toggle;
  end

  // run sequence
  logic       first_pass;
  logic       final_pass;
  logic       decided;
  logic       coef_ready;
  logic       coef_first_ready;
  pass_kind_t kind;
  logic [1:0] current_after;
  logic [1:0] next_after;
  logic [1:0] checkpoint_after;
  logic [1:0] next_free;

  // the settle count lets the load stream show ARMED when one write carries ARM and START
  assign run_begin = (run_state == RUN_PENDING) & (settle == 2'd0) & load_empty & !load_armed;

  assign launch = ((run_state == RUN_FILL) & coef_first_ready & store_idle)
                | ((run_state == RUN_DRAIN) & decided & store_idle & returns_in & !final_pass);

  assign finish = (run_state == RUN_DRAIN) & decided & store_idle & returns_in & final_pass;

  assign run_active = (run_state != RUN_IDLE) & (run_state != RUN_PENDING);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      run_state <= RUN_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      settle <= 2'd0;
      run_start <= 1'b0;
      fill_start <= 1'b0;
      pass_start <= 1'b0;
      bcast_valid <= 1'b0;
      bcast_index <= 9'd0;
      first_pass <= 1'b0;
    end
    else begin
      run_start <= run_begin;
      fill_start <= run_begin;
      pass_start <= launch;

      case (run_state)
        RUN_IDLE: begin
          if (take_start) begin
            run_state <= RUN_PENDING;
            busy <= 1'b1;
            done <= 1'b0;
            settle <= 2'd3;
          end
        end

        RUN_PENDING: begin
          if (settle != 2'd0)
            settle <= settle - 2'd1;
          else if (run_begin) begin
            run_state <= RUN_FILL;
            first_pass <= 1'b1;
          end
        end

        RUN_FILL: begin
          if (launch) begin
            run_state <= RUN_BROADCAST;
            first_pass <= 1'b0;
            bcast_valid <= 1'b1;
            bcast_index <= 9'd0;
          end
        end

        RUN_BROADCAST: begin
          bcast_index <= bcast_index + 9'd1;
          if (bcast_index == 9'd511) begin
            run_state <= RUN_DRAIN;
            bcast_valid <= 1'b0;
          end
        end

        default: begin
          if (launch) begin
            run_state <= RUN_BROADCAST;
            bcast_valid <= 1'b1;
            bcast_index <= 9'd0;
          end
          else if (finish) begin
            run_state <= RUN_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // pass parameters, written by the decision for the next pass and held until it launches
  logic [31:0] t_current;
  logic [15:0] h_current;
  logic [15:0] d_current;
  logic        minimum_step;
  logic        grow_hit;
  logic [7:0]  run_length;

  logic [15:0] coef_p_a;
  logic [15:0] coef_q_a;
  logic [15:0] coef_r_a;
  logic [15:0] coef_p_b;
  logic [15:0] coef_q_b;
  logic [15:0] coef_r_b;

  always_ff @(posedge core_clk) begin
    if (launch) begin
      minimum_step <= (h_current <= dt_min);
      grow_hit <= (kind == KIND_NORMAL) & ({1'b0, run_length} + 9'd1 == {1'b0, grow});
      final_pass <= {1'b0, npass} == {2'b00, passes};
    end
  end

  // bank pointers rotate at launch and at the end of the run
  always_ff @(posedge core_clk) begin
    if (core_rst | run_begin) begin
      current_bank <= 2'd0;
      next_bank <= 2'd1;
      checkpoint_bank <= 2'd2;
    end
    else if (launch | finish) begin
      current_bank <= current_after;
      next_bank <= next_after;
      checkpoint_bank <= checkpoint_after;
    end
  end

  always_comb begin
    if ((current_bank != 2'd0) & (next_bank != 2'd0))
      next_free = 2'd0;
    else if ((current_bank != 2'd1) & (next_bank != 2'd1))
      next_free = 2'd1;
    else
      next_free = 2'd2;
  end

  // energy sum
  logic [3:0]  energy_seen;
  logic        energy_complete;
  logic        sum_valid;
  logic [19:0] energy_total;
  logic [19:0] sum_energy;
  logic [21:0] limit;

  assign energy_complete = &(energy_seen | energy_valid);

  assign energy_total = 20'($signed(energy[0])) + 20'($signed(energy[1]))
                      + 20'($signed(energy[2])) + 20'($signed(energy[3]));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      energy_seen <= 4'd0;
      sum_valid <= 1'b0;
    end
    else if (energy_complete) begin
      energy_seen <= 4'd0;
      sum_valid <= 1'b1;
    end
    else begin
      energy_seen <= energy_seen | energy_valid;
      if (decide)
        sum_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (energy_complete)
      sum_energy <= -energy_total;
  end

  // decision
  logic [31:0] coef_t_a;
  logic [15:0] coef_d_a;
  logic [15:0] coef_d_b;

  assign decide = sum_valid & coef_ready;

  assign accept = (kind != KIND_NORMAL)
                | ($signed({{2{sum_energy[19]}}, sum_energy}) <= $signed(limit))
                | minimum_step;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      decision_valid <= 1'b0;
      decided <= 1'b0;
    end
    else begin
      decision_valid <= decide;
      if (decide)
        decided <= 1'b1;
      else if (launch)
        decided <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decide)
      decision_accept <= accept;
  end

  always_ff @(posedge core_clk) begin
    if (run_begin) begin
      kind <= KIND_INITIAL;
      t_current <= 32'd0;
      h_current <= 16'd0;
      d_current <= dt_init;
      pass_initial <= 1'b1;
      pass_restore <= 1'b0;
      current_after <= 2'd0;
      next_after <= 2'd1;
      checkpoint_after <= 2'd2;
    end
    else if (decide) begin
      if (accept)
        kind <= KIND_NORMAL;
      else
        kind <= KIND_RESTORE;
      t_current <= accept ? coef_t_a : t_checkpoint;
      h_current <= accept ? d_current : h_checkpoint;
      d_current <= accept ? coef_d_a : coef_d_b;
      pass_initial <= 1'b0;
      pass_restore <= !accept;
      current_after <= accept ? next_bank : checkpoint_bank;
      next_after <= accept ? next_free : next_bank;
      checkpoint_after <= accept ? current_bank : checkpoint_bank;
    end
  end

  // the initial pass takes the set computed at run start
  always_ff @(posedge core_clk) begin
    if (launch & first_pass) begin
      pass_p <= coef_p_a;
      pass_q <= coef_q_a;
      pass_r <= coef_r_a;
    end
    else if (decide) begin
      pass_p <= accept ? coef_p_a : coef_p_b;
      pass_q <= accept ? coef_q_a : coef_q_b;
      pass_r <= accept ? coef_r_a : coef_r_b;
    end
  end

  // bookkeeping that no launch reads follows one cycle later, to keep it off the accept net
  logic decision_normal;

  always_ff @(posedge core_clk) begin
    if (decide)
      decision_normal <= kind == KIND_NORMAL;
  end

  always_ff @(posedge core_clk) begin
    if (decision_valid & decision_accept)
      limit <= {{2{decision_energy[19]}}, decision_energy} + {2'b00, tolerance};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | run_begin) begin
      naccept <= 17'd0;
      nreject <= 17'd0;
    end
    else if (decision_valid) begin
      if (!decision_accept)
        nreject <= nreject + 17'd1;
      else if (decision_normal)
        naccept <= naccept + 17'd1;
    end
  end

  // judged and checkpoint state, counters
  always_ff @(posedge core_clk) begin
    if (core_rst | run_begin) begin
      npass <= 17'd0;
      run_length <= 8'd0;
      decision_energy <= 20'd0;
      t_checkpoint <= 32'd0;
      h_checkpoint <= 16'd0;
    end
    else if (decide) begin
      npass <= npass + 17'd1;
      decision_energy <= sum_energy;
      if (accept) begin
        t_checkpoint <= t_current;
        h_checkpoint <= h_current;
      end
      if (!accept)
        run_length <= 8'd0;
      else if (kind == KIND_NORMAL)
        run_length <= grow_hit ? 8'd0 : run_length + 8'd1;
    end
  end

  // candidates for the next pass, one set per outcome
  logic [32:0] time_sum;
  logic [16:0] step_doubled;
  logic [15:0] step_grown;
  logic [15:0] step_halved;

  assign time_sum = {1'b0, t_current} + {17'd0, d_current};
  assign step_doubled = {d_current, 1'b0};
  assign step_grown = (step_doubled > {1'b0, dt_max}) ? dt_max : step_doubled[15:0];
  assign step_halved = ((h_current >> 1) < dt_min) ? dt_min : (h_current >> 1);

  always_ff @(posedge core_clk) begin
    if (run_begin) begin
      coef_t_a <= 32'd0;
      coef_d_a <= dt_init;
      coef_d_b <= dt_init;
    end
    else if (pass_start) begin
      coef_t_a <= time_sum[32] ? 32'hffff_ffff : time_sum[31:0];
      coef_d_a <= grow_hit ? step_grown : d_current;
      coef_d_b <= step_halved;
    end
  end

  // coefficient sequencer, two pump reads and six products on one radix-4 multiplier
  coef_state_t        coef_state;
  logic [2:0]         product;
  logic [3:0]         digit;
  logic [16:0]        pump_term_a;
  logic [16:0]        pump_term_b;
  logic signed [16:0] multiplicand;
  logic signed [18:0] multiplicand_triple;
  logic [15:0]        multiplier;
  logic signed [32:0] accumulator;
  logic signed [16:0] load_multiplicand;
  logic [15:0]        load_multiplier;
  logic signed [18:0] partial;
  logic               store;
  logic [2:0]         store_index;
  logic [15:0]        saturated;

  always_comb begin
    case (product)
      3'd0: begin
        load_multiplicand = pump_term_a;
        load_multiplier = coef_d_a;
      end
      3'd1: begin
        load_multiplicand = {1'b0, c0};
        load_multiplier = coef_d_a;
      end
      3'd2: begin
        load_multiplicand = {1'b0, a0};
        load_multiplier = coef_d_a;
      end
      3'd3: begin
        load_multiplicand = pump_term_b;
        load_multiplier = coef_d_b;
      end
      3'd4: begin
        load_multiplicand = {1'b0, c0};
        load_multiplier = coef_d_b;
      end
      default: begin
        load_multiplicand = {1'b0, a0};
        load_multiplier = coef_d_b;
      end
    endcase
  end

  always_comb begin
    case (multiplier[15:14])
      2'd0:    partial = 19'sd0;
      2'd1:    partial = 19'(multiplicand);
      2'd2:    partial = 19'(multiplicand) <<< 1;
      default: partial = multiplicand_triple;
    endcase
  end

  always_comb begin
    if ((accumulator[32:30] == 3'b000) | (accumulator[32:30] == 3'b111))
      saturated = accumulator[30:15];
    else if (accumulator[32])
      saturated = 16'h8000;
    else
      saturated = 16'h7fff;
  end

  assign store = ((coef_state == COEF_MULTIPLY) & (digit == 4'd0) & (product != 3'd0))
               | (coef_state == COEF_STORE);

  assign store_index = (coef_state == COEF_STORE) ? 3'd5 : product - 3'd1;

  function automatic logic [7:0] pump_entry(input logic [31:0] time_value, input logic [4:0] shift);
    logic [31:0] shifted;
    shifted = time_value >> shift;
    pump_entry = (shifted[31:8] != 24'd0) ? 8'hff : shifted[7:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      coef_state <= COEF_IDLE;
      pump_read <= 1'b0;
      coef_ready <= 1'b0;
      coef_first_ready <= 1'b0;
    end
    else if (run_begin | pass_start) begin
      coef_state <= COEF_READ_A;
      pump_read <= 1'b0;
      coef_ready <= 1'b0;
      coef_first_ready <= 1'b0;
    end
    else begin
      case (coef_state)
        COEF_READ_A: begin
          pump_read <= 1'b1;
          coef_state <= COEF_READ_B;
        end
        COEF_READ_B: begin
          coef_state <= COEF_TAKE_A;
        end
        COEF_TAKE_A: begin
          pump_read <= 1'b0;
          coef_state <= COEF_TAKE_B;
        end
        COEF_TAKE_B: begin
          coef_state <= COEF_MULTIPLY;
        end
        COEF_MULTIPLY: begin
          if ((digit == 4'd8) & (product == 3'd5))
            coef_state <= COEF_STORE;
          if (store & (store_index == 3'd2))
            coef_first_ready <= 1'b1;
        end
        COEF_STORE: begin
          coef_state <= COEF_IDLE;
          coef_ready <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // the reject set steps the checkpoint, whose time holds until the decision
  always_ff @(posedge core_clk) begin
    if ((coef_state == COEF_READ_A) | (coef_state == COEF_READ_B))
      pump_index <= pump_entry((coef_state == COEF_READ_A) ? coef_t_a : t_checkpoint, pump_shift);
  end

  always_ff @(posedge core_clk) begin
    if (coef_state == COEF_TAKE_A)
      pump_term_a <= {1'b0, a0} - {1'b0, pump_data};
    if (coef_state == COEF_TAKE_B)
      pump_term_b <= {1'b0, a0} - {1'b0, pump_data};
  end

  always_ff @(posedge core_clk) begin
    if (coef_state != COEF_MULTIPLY) begin
      product <= 3'd0;
      digit <= 4'd0;
    end
    else if (digit == 4'd8) begin
      product <= product + 3'd1;
      digit <= 4'd0;
    end
    else begin
      digit <= digit + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (digit == 4'd0) begin
      multiplicand <= load_multiplicand;
      multiplicand_triple <= 19'(load_multiplicand) + (19'(load_multiplicand) <<< 1);
      multiplier <= load_multiplier;
      accumulator <= 33'sd0;
    end
    else begin
      multiplier <= multiplier << 2;
      accumulator <= (accumulator <<< 2) + 33'(partial);
    end
  end

  always_ff @(posedge core_clk) begin
    if (store) begin
      case (store_index)
        3'd0:    coef_p_a <= saturated;
        3'd1:    coef_q_a <= saturated;
        3'd2:    coef_r_a <= saturated;
        3'd3:    coef_p_b <= saturated;
        3'd4:    coef_q_b <= saturated;
        default: coef_r_b <= saturated;
      endcase
    end
  end

endmodule
