// Execution cluster test stimulus

package fex_stimulus_pkg;
  import fex_model_pkg::*;

  typedef struct {
    bit [7:0]  valid;
    bit [95:0] op[8];
    bit        keep_tags;
    bit        checked;
    bit [7:0]  expect_done;
  } offer_t;

  class fex_stimulus;
    int fill_percent = 70;
    int register_span = 31;
    int hole_percent = 10;
    bit [4:0] recent_registers[$];
    bit ready_hint[32];
    int ready_source_percent = 60;

    // Pick operation fields
    function bit [4:0] pick_destination();
      if ($urandom_range(0, 99) < 4)
        return 5'd0;
      return 5'($urandom_range(1, register_span));
    endfunction

    function bit [4:0] pick_source();
      int choice;
      bit [4:0] ready_registers[$];
      choice = $urandom_range(0, 99);
      if (choice < 8)
        return 5'd0;
      if (choice < 8 + ready_source_percent) begin
        for (int r = 1; r <= register_span; r++)
          if (ready_hint[r])
            ready_registers.push_back(5'(r));
        if (ready_registers.size() > 0)
          return ready_registers[$urandom_range(0, ready_registers.size() - 1)];
      end
      if (choice < 90 && recent_registers.size() > 0)
        return recent_registers[$urandom_range(0, recent_registers.size() - 1)];
      return 5'($urandom_range(1, register_span));
    endfunction

    function bit [63:0] pick_immediate();
      int choice;
      bit [63:0] wide;
      choice = $urandom_range(0, 99);
      wide = {$urandom, $urandom};
      if (choice < 45)
        return {{52{wide[11]}}, wide[11:0]};
      if (choice < 60)
        return 64'($urandom_range(0, 127));
      if (choice < 70) begin
        case ($urandom_range(0, 5))
          0: return 64'd0;
          1: return '1;
          2: return 64'h8000_0000_0000_0000;
          3: return 64'h7fff_ffff_ffff_ffff;
          4: return 64'h0000_0000_8000_0000;
          default: return 64'h0000_0000_7fff_ffff;
        endcase
      end
      return wide;
    endfunction

    function bit [3:0] legal_function(bit [3:0] class_code);
      bit [3:0] alu_register[10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 13};
      bit [3:0] alu_immediate[9] = '{0, 1, 2, 3, 4, 5, 6, 7, 13};
      bit [3:0] word_form[5] = '{0, 1, 5, 8, 13};
      bit [3:0] word_immediate[4] = '{0, 1, 5, 13};
      bit [3:0] branch[6] = '{0, 1, 4, 5, 6, 7};
      case (class_code)
        4'd0: return alu_register[$urandom_range(0, 9)];
        4'd1: return alu_immediate[$urandom_range(0, 8)];
        4'd2: return word_form[$urandom_range(0, 4)];
        4'd3: return word_immediate[$urandom_range(0, 3)];
        4'd4: return branch[$urandom_range(0, 5)];
        default: return 4'($urandom_range(0, 15));
      endcase
    endfunction

    function bit [3:0] illegal_function(bit [3:0] class_code);
      bit [3:0] f;
      f = 4'd15;
      for (int n = 0; n < 64; n++) begin
        f = 4'($urandom_range(0, 15));
        if (!is_legal(make_op(class_code, f, '0, '0, '0, '0, '0)))
          break;
      end
      if (is_legal(make_op(class_code, f, '0, '0, '0, '0, '0)))
        f = 4'd15;
      return f;
    endfunction

    // One operation; a quiet one never depends on the settings
    function bit [95:0] random_op(bit quiet);
      int choice;
      bit [3:0] class_code;
      bit [3:0] function_code;
      choice = $urandom_range(0, 99);
      if (quiet) begin
        if (choice < 40)
          class_code = 4'd6;
        else if (choice < 60)
          class_code = 4'd7;
        else if (choice < 70)
          class_code = 4'd8;
        else if (choice < 80)
          class_code = 4'($urandom_range(9, 15));
        else
          class_code = 4'($urandom_range(0, 4));
        if (class_code <= 4'd4)
          function_code = illegal_function(class_code);
        else
          function_code = 4'($urandom_range(0, 15));
      end else begin
        if (choice < 14)
          class_code = 4'd5;
        else if (choice < 36)
          class_code = 4'd0;
        else if (choice < 54)
          class_code = 4'd1;
        else if (choice < 62)
          class_code = 4'd2;
        else if (choice < 70)
          class_code = 4'd3;
        else if (choice < 80)
          class_code = 4'd4;
        else if (choice < 88)
          class_code = 4'd6;
        else if (choice < 92)
          class_code = 4'd7;
        else if (choice < 95)
          class_code = 4'd8;
        else if (choice < 97)
          class_code = 4'($urandom_range(9, 15));
        else
          class_code = 4'($urandom_range(0, 4));
        if (choice >= 97 && class_code <= 4'd4)
          function_code = illegal_function(class_code);
        else
          function_code = legal_function(class_code);
      end
      return make_op(class_code, function_code, pick_immediate(), pick_destination(), pick_source(), pick_source(), '0);
    endfunction


    function offer_t random_offer(bit full, bit quiet);
      offer_t offer;
      int count;
      offer.keep_tags = 0;
      offer.checked = 0;
      offer.expect_done = '0;
      offer.valid = '0;
      if (full)
        count = 8;
      else
        count = ($urandom_range(0, 99) < fill_percent) ? $urandom_range(1, 8) : 0;
      for (int i = 0; i < 8; i++) begin
        offer.op[i] = random_op(quiet);
        if (i < count)
          offer.valid[i] = 1;
      end
      if (!full && $urandom_range(0, 99) < hole_percent)
        offer.valid = 8'($urandom);
      if (offer.valid == 0)
        for (int i = 0; i < 8; i++)
          offer.op[i] = {$urandom, $urandom, $urandom};
      return offer;
    endfunction

    function void note_destinations(offer_t offer);
      for (int i = 0; i < 8; i++)
        if (offer.valid[i] && op_rd(offer.op[i]) != 0) begin
          recent_registers.push_back(op_rd(offer.op[i]));
          if (recent_registers.size() > 12)
            void'(recent_registers.pop_front());
        end
    endfunction


    // Build an offer from explicit operations
    function offer_t directed_offer(bit [7:0] valid, bit [95:0] ops[8]);
      offer_t offer;
      offer.valid = valid;
      offer.keep_tags = 0;
      offer.checked = 0;
      offer.expect_done = '0;
      for (int i = 0; i < 8; i++)
        offer.op[i] = ops[i];
      return offer;
    endfunction

    function bit [95:0] move_op(bit [4:0] rd, bit [63:0] immediate);
      return make_op(4'd5, 4'($urandom), immediate, rd, 5'($urandom), 5'($urandom), '0);
    endfunction

    function bit [95:0] load_op(bit [4:0] rd);
      return make_op(4'd6, 4'($urandom), {$urandom, $urandom}, rd, 5'($urandom), 5'($urandom), '0);
    endfunction

    // An executable reader of r in either source, writing rd
    function bit [95:0] reader_op(bit [4:0] rd, bit [4:0] r);
      bit [3:0] class_code;
      bit [4:0] other;
      class_code = 4'($urandom_range(0, 4));
      other = ($urandom_range(0, 1) == 0) ? 5'd0 : r;
      if ($urandom_range(0, 1) == 0)
        return make_op(class_code, legal_function(class_code), pick_immediate(), rd, r, other, '0);
      return make_op(class_code, legal_function(class_code), pick_immediate(), rd, other, r, '0);
    endfunction

    // Filler operation that neither reads nor writes r
    function bit [95:0] filler_op(bit [4:0] r);
      bit [95:0] op;
      op = random_op(0);
      for (int n = 0; n < 200 && (op_rd(op) == r || op_rs1(op) == r || op_rs2(op) == r); n++)
        op = random_op(0);
      if (op_rd(op) == r || op_rs1(op) == r || op_rs2(op) == r)
        op = make_op(4'd7, 4'd0, '0, 5'd0, 5'd0, 5'd0, '0);
      return op;
    endfunction

    function bit [4:0] other_register(bit [4:0] r);
      bit [4:0] pick;
      pick = 5'($urandom_range(0, 31));
      if (pick == r)
        pick = pick + 5'd1;
      return pick;
    endfunction

  endclass

endpackage
