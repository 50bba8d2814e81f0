module ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_done,
  output logic        f_request,
  output logic        f_write,
  output logic [11:0] f_addr,
  output logic [31:0] f_wdata,
  input  logic        f_busy,
  input  logic        f_response,
  input  logic        f_error,
  input  logic [31:0] f_rdata,
  input  logic        f_core_rst,
  input  logic [3:0]  f_flags,
  input  logic        f_done_toggle,
  output logic [15:0] cfg_config,
  output logic [15:0] cfg_a0,
  output logic [15:0] cfg_c0,
  output logic [15:0] cfg_dt_init,
  output logic [15:0] cfg_dt_min,
  output logic [15:0] cfg_dt_max,
  output logic [7:0]  cfg_grow,
  output logic [19:0] cfg_tol,
  output logic [15:0] cfg_passes,
  output logic [4:0]  cfg_pshift,
  output logic [31:0] cfg_seed
);

  localparam logic [31:0] ID_VALUE = 32'h5BE0_0001;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ = 10'h003;
  localparam logic [9:0] WORD_IRQ_EN = 10'h004;
  localparam logic [9:0] WORD_CONFIG = 10'h008;
  localparam logic [9:0] WORD_A0 = 10'h009;
  localparam logic [9:0] WORD_C0 = 10'h00A;
  localparam logic [9:0] WORD_DT_INIT = 10'h00B;
  localparam logic [9:0] WORD_DT_MIN = 10'h00C;
  localparam logic [9:0] WORD_DT_MAX = 10'h00D;
  localparam logic [9:0] WORD_GROW = 10'h00E;
  localparam logic [9:0] WORD_TOL = 10'h00F;
  localparam logic [9:0] WORD_PASSES = 10'h010;
  localparam logic [9:0] WORD_PSHIFT = 10'h011;
  localparam logic [9:0] WORD_SEED = 10'h012;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_HOLD,
    PHASE_ISSUE,
    PHASE_WAIT,
    PHASE_ERROR
  } phase_t;

  phase_t      phase;
  logic        missed;
  logic [9:0]  data_word;
  logic        data_write;

  logic        select;
  logic [9:0]  address_word;
  logic        word_transfer;
  logic        local_word;
  logic        config_word;
  logic        core_word;
  logic        to_core;
  logic        to_config;
  logic        bad_transfer;

  logic        write_commit;
  logic        regfile_word;
  logic        regfile_enable;
  logic        regfile_clk;
  logic        done_seen;
  logic        done_event;
  logic        irq_pending;
  logic        irq_enable;

  logic        irq_pending_next;
  logic        irq_enable_next;
  logic [15:0] config_next;
  logic [15:0] a0_next;
  logic [15:0] c0_next;
  logic [15:0] dt_init_next;
  logic [15:0] dt_min_next;
  logic [15:0] dt_max_next;
  logic [7:0]  grow_next;
  logic [19:0] tol_next;
  logic [15:0] passes_next;
  logic [4:0]  pshift_next;
  logic [31:0] seed_next;
  logic [31:0] read_value;

  logic        unused_htrans;

  assign unused_htrans = ahb_htrans[0];

  // address phase decode
  assign select = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_word = ahb_haddr[11:2];
  assign word_transfer = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign config_word = (address_word >= WORD_CONFIG) & (address_word <= WORD_SEED);
  assign local_word = (address_word <= WORD_IRQ_EN) | config_word;
  assign core_word = ((address_word >= 10'h020) & (address_word <= 10'h026))
                   | ((address_word >= 10'h030) & (address_word <= 10'h03F))
                   | (address_word[9:8] == 2'b01)
                   | ((address_word >= 10'h200) & (address_word <= 10'h27F));
  assign to_core = core_word | ((address_word == WORD_CTRL) & ahb_hwrite);
  assign to_config = config_word & ahb_hwrite;
  assign bad_transfer = !word_transfer | !(local_word | core_word);

  // transfer sequencing
  // an address phase sampled in reset still gets the first error cycle from
  // the output registers. missed has no reset and carries that transfer into
  // its second error cycle when reset ends on the next edge
  always_ff @(posedge fab_clk) begin
    missed <= fab_rst & select;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= !select;
      ahb_hresp <= select | (ahb_hresp & !ahb_hreadyout);
    end else if (missed) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      case (phase)
        PHASE_IDLE,
        PHASE_WRITE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          phase <= PHASE_IDLE;
          if (select) begin
            if (bad_transfer | (to_core & f_core_rst)) begin
              phase <= PHASE_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (to_core) begin
              phase <= PHASE_ISSUE;
              ahb_hreadyout <= 1'b0;
            end else if (to_config & f_busy) begin
              phase <= PHASE_HOLD;
              ahb_hreadyout <= 1'b0;
            end else if (ahb_hwrite) begin
              phase <= PHASE_WRITE;
            end
          end
        end
        PHASE_HOLD: begin
          if (!f_busy) begin
            phase <= PHASE_WRITE;
            ahb_hreadyout <= 1'b1;
          end
        end
        PHASE_ISSUE: begin
          phase <= PHASE_WAIT;
        end
        PHASE_WAIT: begin
          if (f_response) begin
            if (f_error) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              phase <= PHASE_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // data phase
  always_ff @(posedge fab_clk) begin
    if (select & ahb_hreadyout) begin
      data_word <= address_word;
      data_write <= ahb_hwrite;
    end
  end

  // read data
  always_ff @(posedge fab_clk) begin
    if ((phase == PHASE_WAIT) & f_response) begin
      ahb_hrdata <= f_rdata;
    end else if (select & ahb_hreadyout & !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // bridge request
  assign f_request = phase == PHASE_ISSUE;
  assign f_write = data_write;
  assign f_addr = {data_word, 2'b00};
  assign f_wdata = ahb_hwdata;

  // register file
  // reads take the next-state values, so a read whose address phase meets
  // the data phase of a write to the same register returns the new value
  assign write_commit = phase == PHASE_WRITE;

  always_comb begin
    config_next = cfg_config;
    a0_next = cfg_a0;
    c0_next = cfg_c0;
    dt_init_next = cfg_dt_init;
    dt_min_next = cfg_dt_min;
    dt_max_next = cfg_dt_max;
    grow_next = cfg_grow;
    tol_next = cfg_tol;
    passes_next = cfg_passes;
    pshift_next = cfg_pshift;
    seed_next = cfg_seed;
    irq_enable_next = irq_enable;
    if (fab_rst) begin
      config_next = 16'h0000;
      a0_next = 16'h8000;
      c0_next = 16'h0400;
      dt_init_next = 16'h2000;
      dt_min_next = 16'h0100;
      dt_max_next = 16'h8000;
      grow_next = 8'd8;
      tol_next = 20'd0;
      passes_next = 16'd100;
      pshift_next = 5'd15;
      seed_next = 32'd1;
      irq_enable_next = 1'b0;
    end else if (write_commit) begin
      case (data_word)
        WORD_IRQ_EN: irq_enable_next = ahb_hwdata[0];
        WORD_CONFIG: config_next = ahb_hwdata[15:0];
        WORD_A0: a0_next = ahb_hwdata[15:0];
        WORD_C0: c0_next = ahb_hwdata[15:0];
        WORD_DT_INIT: dt_init_next = ahb_hwdata[15:0];
        WORD_DT_MIN: dt_min_next = ahb_hwdata[15:0];
        WORD_DT_MAX: dt_max_next = ahb_hwdata[15:0];
        WORD_GROW: grow_next = ahb_hwdata[7:0];
        WORD_TOL: tol_next = ahb_hwdata[19:0];
        WORD_PASSES: passes_next = ahb_hwdata[15:0];
        WORD_PSHIFT: pshift_next = ahb_hwdata[4:0];
        WORD_SEED: seed_next = ahb_hwdata;
        default: ;
      endcase
    end
  end

  assign regfile_word = (data_word == WORD_IRQ_EN) | ((data_word >= WORD_CONFIG) & (data_word <= WORD_SEED));
  assign regfile_enable = fab_rst | (write_commit & regfile_word);

  clock_gate u_regfile_gate (
    .clk         (fab_clk),
    .enable      (regfile_enable),
    .test_enable (scan_en),
    .gated_clk   (regfile_clk)
  );

  always_ff @(posedge regfile_clk) begin
    cfg_config <= config_next;
    cfg_a0 <= a0_next;
    cfg_c0 <= c0_next;
    cfg_dt_init <= dt_init_next;
    cfg_dt_min <= dt_min_next;
    cfg_dt_max <= dt_max_next;
    cfg_grow <= grow_next;
    cfg_tol <= tol_next;
    cfg_passes <= passes_next;
    cfg_pshift <= pshift_next;
    cfg_seed <= seed_next;
    irq_enable <= irq_enable_next;
  end

  // interrupt
  // done_seen also follows the toggle in reset, which keeps a done event of
  // the fabric reset time out of IRQ
  always_ff @(posedge fab_clk) begin
    done_seen <= f_done_toggle;
  end

  assign done_event = f_done_toggle != done_seen;

  always_comb begin
    irq_pending_next = irq_pending;
    if (write_commit & (data_word == WORD_IRQ) & ahb_hwdata[0]) begin
      irq_pending_next = 1'b0;
    end
    if (done_event) begin
      irq_pending_next = 1'b1;
    end
    if (fab_rst) begin
      irq_pending_next = 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    irq_pending <= irq_pending_next;
    irq_done <= irq_pending_next & irq_enable_next;
  end

  // read mux
  always_comb begin
    read_value = 32'h0000_0000;
    case (address_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {27'd0, f_core_rst, f_flags};
      WORD_IRQ: read_value = {31'd0, irq_pending_next};
      WORD_IRQ_EN: read_value = {31'd0, irq_enable_next};
      WORD_CONFIG: read_value = {16'd0, config_next};
      WORD_A0: read_value = {16'd0, a0_next};
      WORD_C0: read_value = {16'd0, c0_next};
      WORD_DT_INIT: read_value = {16'd0, dt_init_next};
      WORD_DT_MIN: read_value = {16'd0, dt_min_next};
      WORD_DT_MAX: read_value = {16'd0, dt_max_next};
      WORD_GROW: read_value = {24'd0, grow_next};
      WORD_TOL: read_value = {12'd0, tol_next};
      WORD_PASSES: read_value = {16'd0, passes_next};
      WORD_PSHIFT: read_value = {27'd0, pshift_next};
      WORD_SEED: read_value = seed_next;
      default: read_value = 32'h0000_0000;
    endcase
  end

endmodule
