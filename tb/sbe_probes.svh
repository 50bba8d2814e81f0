  // Internal probes, compiled in with SBE_PROBES only. They read partition pins and
  // registers inside dut, which the sign-off bench must not do.

  function automatic logic [3:0] pins_energy_valid();
    return {dut.u_part3.up_energy_valid, dut.u_part2.up_energy_valid,
            dut.u_part1.up_energy_valid, dut.u_part0.up_energy_valid};
  endfunction

  function automatic logic [3:0] pins_dc_valid();
    return {dut.u_part3.dc_valid, dut.u_part2.dc_valid, dut.u_part1.dc_valid, dut.u_part0.dc_valid};
  endfunction

  function automatic logic [19:0] pins_energy_term(input int q);
    case (q)
      0: return 20'($signed(dut.u_part0.up_energy));
      1: return 20'($signed(dut.u_part1.up_energy));
      2: return 20'($signed(dut.u_part2.up_energy));
      default: return 20'($signed(dut.u_part3.up_energy));
    endcase
  endfunction

  // decision loop at the partition pins
  localparam int LOOP_REGISTERS = 6;

  logic [3:0]  loop_energy_seen = 4'h0;
  logic [3:0]  loop_decided = 4'h0;
  longint      loop_energy_cycle;
  logic [19:0] loop_energy_sum;
  int          loop_count = 0;
  int          loop_longest = 0;

  always @(negedge core_clk) begin
    logic [3:0] energy_valid;
    logic [3:0] dc_valid;
    int         registers;

    energy_valid = pins_energy_valid();
    dc_valid = pins_dc_valid();
    if (!core_judge || !core_rst_n) begin
      loop_energy_seen = 4'h0;
      loop_decided = 4'h0;
      loop_energy_sum = 20'h0;
    end
    else begin
      if (energy_valid != 0) begin
        if (loop_decided != 0)
          fail("energy term while the last decision was still on its way to the partitions");
        if ((loop_energy_seen & energy_valid) != 0)
          fail($sformatf("second energy term of a pass from partitions %b", loop_energy_seen & energy_valid));
        for (int q = 0; q < 4; q++)
          if (energy_valid[q])
            loop_energy_sum = loop_energy_sum + pins_energy_term(q);
        loop_energy_seen = loop_energy_seen | energy_valid;
        loop_energy_cycle = core_cycle;
      end

      if (dc_valid != 0) begin
        if (loop_energy_seen != 4'hF)
          fail($sformatf("dc_valid with energy terms from partitions %b only", loop_energy_seen));
        if ((loop_decided & dc_valid) != 0)
          fail("second dc_valid of a pass");
        loop_decided = loop_decided | dc_valid;
      end

      // the partition input register takes dc_valid at the edge that ends this cycle
      if (loop_decided == 4'hF) begin
        registers = int'(core_cycle - loop_energy_cycle) + 2;
        if (registers > LOOP_REGISTERS)
          fail($sformatf("decision loop of %0d registers, from the last energy term in cycle %0d", registers,
                         loop_energy_cycle));
        loop_count++;
        if (registers > loop_longest)
          loop_longest = registers;
        loop_energy_seen = 4'h0;
        loop_decided = 4'h0;
        loop_energy_sum = 20'h0;
      end
    end
  end

  // decision register against the sum and limit registers of the cycle before
  localparam logic [1:0] KIND_NORMAL = 2'd1;

  logic        held_decide = 1'b0;
  logic [19:0] held_sum;
  logic [21:0] held_limit;
  logic [1:0]  held_kind;
  logic        held_minimum;
  int          decision_count = 0;

  always @(negedge core_clk) begin
    logic expected;

    if (core_judge && core_rst_n && dut.u_step_ctrl.decision_valid) begin
      expected = held_kind != KIND_NORMAL || $signed({{2{held_sum[19]}}, held_sum}) <= $signed(held_limit) || held_minimum;
      if (!held_decide)
        fail("decision register loaded with no decision in the cycle before");
      else if (dut.u_step_ctrl.decision_accept !== expected)
        fail($sformatf("decision %b, but 2E 0x%05h against limit 0x%06h (kind %0d, minimum step %b) gives %b",
                       dut.u_step_ctrl.decision_accept, held_sum, held_limit, held_kind, held_minimum, expected));
      else if (loop_energy_seen != 4'hF || held_sum !== 20'(-loop_energy_sum))
        fail($sformatf("sum register 0x%05h at the decision, the energy terms at the pins give 0x%05h",
                       held_sum, 20'(-loop_energy_sum)));
      decision_count++;
    end

    held_decide = core_rst_n && dut.u_step_ctrl.decide;
    held_sum = dut.u_step_ctrl.sum_energy;
    held_limit = dut.u_step_ctrl.limit;
    held_kind = dut.u_step_ctrl.kind;
    held_minimum = dut.u_step_ctrl.minimum_step;
  end

  // restored state in the SRAMs, against the model's blocks in restore.hex
  int         restore_count = 0;
  int         restore_case = -1;
  int         restore_seen;
  int         pass_index;
  logic       last_accept;
  logic [1:0] slot_checkpoint;
  logic [1:0] slot_read;
  logic [1:0] slot_write;
  logic [1:0] bank_checkpoint;
  logic [1:0] bank_current;
  logic [1:0] bank_next;

  function automatic logic [63:0] state_word(input int q, input int local_spin);
    case (q)
      0: return dut.u_part0.u_state.u_regfile.mem[local_spin];
      1: return dut.u_part1.u_state.u_regfile.mem[local_spin];
      2: return dut.u_part2.u_state.u_regfile.mem[local_spin];
      default: return dut.u_part3.u_state.u_regfile.mem[local_spin];
    endcase
  endfunction

  function automatic logic [7:0] position_byte(input logic [1:0] bank, input int spin);
    logic [63:0] word;
    int          column;
    int          position;

    column = spin / 16;
    position = spin % 16;
    if (position < 8)
      word = dut.u_position_store.u_sram_a.u_regfile.mem[32 * bank + column];
    else
      word = dut.u_position_store.u_sram_b.u_regfile.mem[32 * bank + column];
    return word[8 * (position % 8) +: 8];
  endfunction

  task automatic check_restore();
    int          block;
    int          base;
    int          mismatches;
    logic [63:0] word;
    logic [15:0] x;
    logic [15:0] y;
    logic [31:0] expected;

    if (restore_case < 0)
      return;
    restore_count++;
    if (restore_seen >= rec(restore_case, REC_RESTORES)) begin
      fail($sformatf("restore pass %0d, the model has only %0d in case %0d", pass_index,
                     rec(restore_case, REC_RESTORES), restore_case));
      return;
    end
    block = rec(restore_case, REC_FIRST_BLOCK) + restore_seen;
    base = restore_section() + 1 + RESTORE_BLOCK * block;
    restore_seen++;
    if (case_words[base] !== {8'(restore_case), 8'h0, 16'(pass_index)}) begin
      fail($sformatf("restore pass %0d of case %0d, the model's block %0d is for 0x%08h", pass_index, restore_case,
                     block, case_words[base]));
      return;
    end
    if (case_words[base + 1] !== {20'h0, 2'b0, slot_checkpoint, 2'b0, slot_read, 2'b0, slot_write})
      fail($sformatf("slot pointers ck %0d rd %0d wr %0d at restore pass %0d, model 0x%03h", slot_checkpoint,
                     slot_read, slot_write, pass_index, case_words[base + 1]));

    mismatches = 0;
    for (int spin = 0; spin < 512; spin++) begin
      word = state_word(spin / 128, spin % 128);
      y = word[16 * slot_read +: 16];
      case (slot_read)
        2'd0: x[7:0] = word[55:48];
        2'd1: x[7:0] = word[63:56];
        default: x[7:0] = position_byte(2'd3, spin);
      endcase
      x[15:8] = position_byte(bank_current, spin);
      expected = case_words[base + 2 + spin];
      if ({x, y} !== expected) begin
        if (mismatches < 4)
          fail($sformatf("restore pass %0d of case %0d, spin %0d: x 0x%04h y 0x%04h, model x 0x%04h y 0x%04h",
                         pass_index, restore_case, spin, x, y, expected[31:16], expected[15:0]));
        mismatches++;
      end
    end
    if (mismatches == 0)
      note($sformatf("restore pass %0d of case %0d: x and y of all 512 spins equal the model (slot %0d, bank %0d)",
                     pass_index, restore_case, slot_read, bank_current));
  endtask

  // slot and bank pointers follow the decisions as the partitions and the top keep them
  always @(negedge core_clk) begin
    logic [1:0] taken;

    if (!core_judge || !core_rst_n) begin
      last_accept = 1'b0;
    end
    else begin
      if (dut.u_part0.dc_valid)
        last_accept = dut.u_part0.dc_accept;
      if (dut.u_part0.st_valid) begin
        if (dut.u_part0.st_initial) begin
          pass_index = 0;
          {slot_checkpoint, slot_read, slot_write} = {2'd2, 2'd0, 2'd1};
          {bank_checkpoint, bank_current, bank_next} = {2'd2, 2'd0, 2'd1};
        end
        else begin
          pass_index++;
          if (last_accept) begin
            {slot_checkpoint, slot_read, slot_write} = {slot_read, slot_write, 2'(3 - slot_read - slot_write)};
            bank_checkpoint = bank_current;
            bank_current = bank_next;
            for (int bank = 3; bank >= 0; bank--)
              if (2'(bank) != bank_checkpoint && 2'(bank) != bank_current)
                taken = 2'(bank);
            bank_next = taken;
          end
          else begin
            slot_read = slot_checkpoint;
            bank_current = bank_checkpoint;
          end
        end
        if (dut.u_part0.st_restore)
          check_restore();
      end
    end
  end

  task automatic expect_restores(input int index);
    if (restore_seen != rec(index, REC_RESTORES))
      fail($sformatf("case %0d: %0d restore passes checked, the model makes %0d", index, restore_seen,
                     rec(index, REC_RESTORES)));
  endtask

  function automatic string probe_summary();
    return $sformatf("PROBES loops %0d longest %0d decisions %0d restores %0d", loop_count, loop_longest,
                     decision_count, restore_count);
  endfunction
