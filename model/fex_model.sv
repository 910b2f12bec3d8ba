// Execution cluster reference model

`timescale 1ns / 1ps

package fex_model_pkg;

  localparam int SLOTS = 8;
  localparam int PORTS = 4;
  localparam int COUNTERS = 5;
  localparam int HISTORY = 8192;

  // Core cycles after dec_ready rises in which a core reset alone leaves no settings
  localparam int SETTINGS_ABSENT_CYCLES = 16;

  // Counter indices, in register order
  localparam int COUNT_EXECUTED = 0;
  localparam int COUNT_PASSED = 1;
  localparam int COUNT_ACCEPTED = 2;
  localparam int COUNT_DROPPED = 3;
  localparam int COUNT_STALL = 4;

  typedef struct {
    bit [7:0]  valid;
    bit [95:0] op[SLOTS];
    bit [7:0]  done;
    bit [7:0]  taken;
  } group_t;

  typedef struct {
    bit        valid;
    bit [4:0]  rd;
    bit [8:0]  tag;
    bit [63:0] data;
  } writeback_t;

  typedef struct {
    bit         rst_n;
    bit [7:0]   dec_valid;
    bit [767:0] dec_op;
    bit         sch_ready;
    bit         sch_flush;
    bit [3:0]   wb_valid;
    bit [19:0]  wb_rd;
    bit [35:0]  wb_tag;
    bit [255:0] wb_data;
  } inputs_t;

  // A cycle that may have been a counter clear's, with the counts and reset count of that cycle
  typedef struct {
    longint                  cycle;
    longint                  epoch;
    bit [COUNTERS-1:0][31:0] base;
  } clear_candidate_t;

  typedef struct {
    bit         dec_ready;
    bit [7:0]   sch_valid;
    bit [767:0] sch_op;
    bit [7:0]   sch_done;
    bit [7:0]   sch_taken;
  } outputs_t;

  // Slot field access
  function automatic bit [3:0] op_class(bit [95:0] op);
    return op[7:4];
  endfunction

  function automatic bit [3:0] op_function(bit [95:0] op);
    return op[3:0];
  endfunction

  function automatic bit [63:0] op_immediate(bit [95:0] op);
    return op[71:8];
  endfunction

  function automatic bit [4:0] op_rd(bit [95:0] op);
    return op[76:72];
  endfunction

  function automatic bit [4:0] op_rs1(bit [95:0] op);
    return op[81:77];
  endfunction

  function automatic bit [4:0] op_rs2(bit [95:0] op);
    return op[86:82];
  endfunction

  function automatic bit [8:0] op_tag(bit [95:0] op);
    return op[95:87];
  endfunction

  function automatic bit [95:0] make_op(bit [3:0] class_code, bit [3:0] function_code, bit [63:0] immediate,
                                        bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2, bit [8:0] tag);
    return {tag, rs2, rs1, rd, immediate, class_code, function_code};
  endfunction

  // Legal functions by class
  function automatic bit is_legal(bit [95:0] op);
    /* verilator no_inline_task */
    bit [3:0] f;
    f = op_function(op);
    case (op_class(op))
      4'd0: return f inside {0, 1, 2, 3, 4, 5, 6, 7, 8, 13};
      4'd1: return f inside {0, 1, 2, 3, 4, 5, 6, 7, 13};
      4'd2: return f inside {0, 1, 5, 8, 13};
      4'd3: return f inside {0, 1, 5, 13};
      4'd4: return f inside {0, 1, 4, 5, 6, 7};
      4'd5: return 1;
      default: return 0;
    endcase
  endfunction

  // Whether an operation can execute in the cluster
  function automatic bit is_executable(bit [95:0] op);
    /* verilator no_inline_task */
    return op_class(op) <= 4'd5 && is_legal(op);
  endfunction

  function automatic bit reads_rs1(bit [95:0] op);
    return is_executable(op) && op_class(op) <= 4'd4;
  endfunction

  function automatic bit reads_rs2(bit [95:0] op);
    return is_executable(op) && op_class(op) inside {4'd0, 4'd2, 4'd4};
  endfunction

  function automatic bit writes_rd(bit [95:0] op);
    /* verilator no_inline_task */
    bit [3:0] c;
    c = op_class(op);
    if (op_rd(op) == 5'd0)
      return 0;
    if (c == 4'd7)
      return 0;
    if (c == 4'd4 && is_legal(op))
      return 0;
    return 1;
  endfunction

  function automatic bit [63:0] sign_word(bit [31:0] word);
    return {{32{word[31]}}, word};
  endfunction

  // RV64I integer operation
  function automatic bit [63:0] alu(bit [3:0] class_code, bit [3:0] function_code, bit [63:0] a, bit [63:0] b);
    /* verilator no_inline_task */
    bit [31:0] word;
    if (class_code <= 4'd1) begin
      case (function_code)
        4'd0: return a + b;
        4'd1: return a << b[5:0];
        4'd2: return ($signed(a) < $signed(b)) ? 64'd1 : 64'd0;
        4'd3: return (a < b) ? 64'd1 : 64'd0;
        4'd4: return a ^ b;
        4'd5: return a >> b[5:0];
        4'd6: return a | b;
        4'd7: return a & b;
        4'd8: return a - b;
        4'd13: return $signed(a) >>> b[5:0];
        default: return 64'd0;
      endcase
    end
    case (function_code)
      4'd0: word = a[31:0] + b[31:0];
      4'd1: word = a[31:0] << b[4:0];
      4'd5: word = a[31:0] >> b[4:0];
      4'd8: word = a[31:0] - b[31:0];
      4'd13: word = $signed(a[31:0]) >>> b[4:0];
      default: word = 32'd0;
    endcase
    return sign_word(word);
  endfunction

  function automatic bit branch_outcome(bit [3:0] function_code, bit [63:0] a, bit [63:0] b);
    case (function_code)
      4'd0: return a == b;
      4'd1: return a != b;
      4'd4: return $signed(a) < $signed(b);
      4'd5: return $signed(a) >= $signed(b);
      4'd6: return a < b;
      4'd7: return a >= b;
      default: return 0;
    endcase
  endfunction

  function automatic group_t empty_group();
    group_t g;
    g.valid = '0;
    g.done = '0;
    g.taken = '0;
    for (int i = 0; i < SLOTS; i++)
      g.op[i] = '0;
    return g;
  endfunction

  class fex_model;
    string name;

    // Reset synchronizer depth, in edges, on entry and on exit
    int entry_latency;
    int exit_latency;
    bit pin_history[4];
    bit reset_active;

    // Scoreboard and register values
    bit        pending[32];
    bit        known[32];
    bit [8:0]  producer_tag[32];
    int        producer_lane[32];
    bit        previous[32];
    bit [63:0] value[32];

    // Pipeline, from decode to scheduler
    group_t decode_group;
    group_t decode_skid;
    group_t issue_group;
    group_t tile_group;
    group_t result_group;
    group_t output_group;
    group_t output_skid;
    bit     stall;
    bit     flush_pending;
    bit     dec_ready;

    // Write-back input stages
    writeback_t wb_first[PORTS];
    writeback_t wb_second[PORTS];

    // Settings in force
    bit       settings_held;
    bit       cluster_enable;
    bit [7:0] lane_disable;

    // Settings after a core reset: certainly absent in the first cycles, then in flight until the bench sets them
    bit       reset_alone;
    bit       settings_unknown;
    int       ready_age;
    int       unknown_evaluations;

    // Event counters and their history
    bit [31:0] counter[COUNTERS];
    bit [31:0] counter_history[COUNTERS][HISTORY];
    longint    cycle;

    // Counter clears: the cycles that the last clear may have taken, and the core reset cycles so far.
    // The counters above keep counting from the last core reset, and a read after a clear is
    // compared against their difference from the clear cycle.
    clear_candidate_t clear_candidates[$];
    longint    reset_count;
    longint    reset_history[HISTORY];

    function new(string label, int entry_depth, int exit_depth);
      name = label;
      entry_latency = entry_depth;
      exit_latency = exit_depth;
      for (int i = 0; i < 4; i++)
        pin_history[i] = 0;
      reset_active = 0;
      reset_alone = 0;
      unknown_evaluations = 0;
      cycle = 0;
      reset_count = 0;
      clear_state();
      for (int r = 0; r < 32; r++)
        value[r] = '0;
    endfunction

    // Return every core-domain register to its reset value
    function void clear_state();
      reset_scoreboard();
      decode_group = empty_group();
      decode_skid = empty_group();
      issue_group = empty_group();
      tile_group = empty_group();
      result_group = empty_group();
      output_group = empty_group();
      output_skid = empty_group();
      stall = 0;
      flush_pending = 0;
      dec_ready = 0;
      for (int p = 0; p < PORTS; p++) begin
        wb_first[p] = '{default: '0};
        wb_second[p] = '{default: '0};
      end
      settings_held = 0;
      cluster_enable = 0;
      lane_disable = '0;
      settings_unknown = !reset_alone;
      ready_age = -1;
      for (int c = 0; c < COUNTERS; c++)
        counter[c] = '0;
      clear_candidates.delete();
    endfunction

    function void reset_scoreboard();
      for (int r = 0; r < 32; r++) begin
        pending[r] = (r != 0);
        known[r] = 0;
        producer_tag[r] = '0;
        producer_lane[r] = 0;
        previous[r] = 0;
      end
    endfunction

    // Settings as the bench knows them to be in force
    function void set_settings(bit enable, bit [7:0] mask);
      settings_held = 1;
      settings_unknown = 0;
      reset_alone = 0;
      cluster_enable = enable;
      lane_disable = mask;
    endfunction

    // Declare the next core reset to be alone, with no APB write in flight
    function void expect_reset_alone();
      reset_alone = 1;
    endfunction

    // Close the window of certain absence once it has passed
    function void age_settings();
      if (ready_age >= 0)
        ready_age++;
      else if (dec_ready)
        ready_age = 0;
      if (!settings_held && ready_age > SETTINGS_ABSENT_CYCLES) begin
        settings_unknown = 1;
        reset_alone = 0;
      end
    endfunction

    function outputs_t predict();
      outputs_t out;
      out.dec_ready = dec_ready;
      out.sch_valid = output_group.valid;
      out.sch_done = output_group.done;
      out.sch_taken = output_group.taken;
      for (int i = 0; i < SLOTS; i++)
        out.sch_op[96*i +: 96] = output_group.op[i];
      return out;
    endfunction

    // Differences between the prediction and the pins
    function string compare(outputs_t seen);
      outputs_t predicted;
      string text;
      predicted = predict();
      text = "";
      if (predicted.dec_ready != seen.dec_ready)
        text = {text, $sformatf("  dec_ready dut %0b model %0b\n", seen.dec_ready, predicted.dec_ready)};
      if (predicted.sch_valid != seen.sch_valid)
        text = {text, $sformatf("  sch_valid dut %b model %b\n", seen.sch_valid, predicted.sch_valid)};
      for (int i = 0; i < SLOTS; i++) begin
        bit [95:0] expected;
        bit [95:0] actual;
        expected = predicted.sch_op[96*i +: 96];
        actual = seen.sch_op[96*i +: 96];
        if (predicted.sch_valid != 0 && actual != expected)
          text = {text, $sformatf("  slot %0d sch_op dut %h model %h (class %0d function %0d rd %0d rs1 %0d rs2 %0d tag %0d)\n",
                                  i, actual, expected, op_class(expected), op_function(expected), op_rd(expected),
                                  op_rs1(expected), op_rs2(expected), op_tag(expected))};
        if (seen.sch_done[i] != predicted.sch_done[i])
          text = {text, $sformatf("  slot %0d sch_done dut %b model %b\n", i, seen.sch_done[i], predicted.sch_done[i])};
        if (seen.sch_taken[i] != predicted.sch_taken[i])
          text = {text, $sformatf("  slot %0d sch_taken dut %b model %b\n", i, seen.sch_taken[i], predicted.sch_taken[i])};
      end
      return text;
    endfunction

    function bit group_writes(group_t g, bit [4:0] r);
      for (int i = 0; i < SLOTS; i++)
        if (g.valid[i] && writes_rd(g.op[i]) && op_rd(g.op[i]) == r)
          return 1;
      return 0;
    endfunction

    function bit source_ready(group_t g, int lane, bit [4:0] r);
      if (r == 0)
        return 1;
      if (pending[r])
        return 0;
      if (previous[r] && producer_lane[r] != lane)
        return 0;
      for (int j = 0; j < lane; j++)
        if (g.valid[j] && writes_rd(g.op[j]) && op_rd(g.op[j]) == r)
          return 0;
      return 1;
    endfunction

    function bit [63:0] read_value(bit [4:0] r);
      return (r == 0) ? 64'd0 : value[r];
    endfunction

    // Scoreboard evaluation of the group in the decode register
    function group_t evaluate(group_t g, ref int executed_count, ref int passed_count, ref bit [7:0] executed);
      group_t result;
      bit [63:0] a;
      bit [63:0] b;
      result = g;
      executed = '0;
      executed_count = 0;
      passed_count = 0;
      for (int i = 0; i < SLOTS; i++) begin
        bit go;
        bit [95:0] op;
        op = g.op[i];
        result.done[i] = 0;
        result.taken[i] = 0;
        if (!g.valid[i])
          continue;
        go = is_executable(op) && settings_held && cluster_enable && !lane_disable[i];
        if (reads_rs1(op) && !source_ready(g, i, op_rs1(op)))
          go = 0;
        if (reads_rs2(op) && !source_ready(g, i, op_rs2(op)))
          go = 0;
        if (is_executable(op) && !settings_held && settings_unknown && (!reads_rs1(op) ||
            source_ready(g, i, op_rs1(op))) && (!reads_rs2(op) || source_ready(g, i, op_rs2(op))))
          unknown_evaluations++;
        if (!go) begin
          passed_count++;
          continue;
        end
        executed[i] = 1;
        executed_count++;
        result.done[i] = 1;
        a = read_value(op_rs1(op));
        b = read_value(op_rs2(op));
        case (op_class(op))
          4'd0, 4'd2: result.op[i][71:8] = alu(op_class(op), op_function(op), a, b);
          4'd1, 4'd3: result.op[i][71:8] = alu(op_class(op), op_function(op), a, op_immediate(op));
          4'd4: result.taken[i] = branch_outcome(op_function(op), a, b);
          default: result.op[i][71:8] = op_immediate(op);
        endcase
      end
      return result;
    endfunction

    // Scoreboard update from an evaluated group
    function void update(group_t g, group_t result, bit [7:0] executed);
      bit written[32];
      for (int r = 0; r < 32; r++)
        written[r] = 0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        bit [4:0] r;
        if (!g.valid[i] || !writes_rd(g.op[i]))
          continue;
        r = op_rd(g.op[i]);
        if (written[r])
          continue;
        written[r] = 1;
        if (executed[i]) begin
          pending[r] = 0;
          producer_lane[r] = i;
          previous[r] = 1;
          value[r] = result.op[i][71:8];
        end else begin
          pending[r] = 1;
          known[r] = 1;
          producer_tag[r] = op_tag(g.op[i]);
          previous[r] = 0;
        end
      end
      for (int r = 0; r < 32; r++)
        if (!written[r])
          previous[r] = 0;
    endfunction

    function group_t take_input(inputs_t in);
      group_t g;
      g = empty_group();
      g.valid = in.dec_valid;
      for (int i = 0; i < SLOTS; i++)
        g.op[i] = in.dec_op[96*i +: 96];
      return g;
    endfunction

    function void record_history();
      for (int c = 0; c < COUNTERS; c++)
        counter_history[c][int'(cycle % HISTORY)] = counter[c];
      reset_history[int'(cycle % HISTORY)] = reset_count;
    endfunction

    // One rising edge of clk, with the pin inputs of the cycle that it ends
    function void step(inputs_t in);
      bit apply_reset;
      bit advance;
      bit flush_now;
      bit output_taken;
      bit output_visible;
      bit accepted_register[32];
      bit release_register[32];
      bit [63:0] release_value[32];
      group_t evaluated;
      bit [7:0] executed;
      int executed_count;
      int passed_count;

      // Synchronized core reset
      for (int i = 3; i > 0; i--)
        pin_history[i] = pin_history[i - 1];
      pin_history[0] = in.rst_n;
      if (reset_active)
        apply_reset = !pin_history[exit_latency];
      else
        apply_reset = !pin_history[entry_latency];
      reset_active = apply_reset;
      if (apply_reset) begin
        reset_count++;
        clear_state();
        cycle++;
        record_history();
        return;
      end

      advance = !stall;
      flush_now = flush_pending;
      output_visible = (output_group.valid != 0);
      output_taken = output_visible && in.sch_ready;
      if (stall)
        counter[COUNT_STALL]++;

      // Write-back compare against the state at the start of the cycle
      for (int r = 0; r < 32; r++) begin
        accepted_register[r] = 0;
        release_register[r] = 0;
        release_value[r] = '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        writeback_t w;
        bit accept;
        w = wb_second[p];
        if (!w.valid)
          continue;
        accept = w.rd != 0 && pending[w.rd] && known[w.rd] && w.tag == producer_tag[w.rd];
        accept = accept && !group_writes(decode_group, w.rd) && !flush_now && !accepted_register[w.rd];
        if (accept) begin
          accepted_register[w.rd] = 1;
          release_register[w.rd] = 1;
          release_value[w.rd] = w.data;
          counter[COUNT_ACCEPTED]++;
        end else begin
          counter[COUNT_DROPPED]++;
        end
      end

      // Scoreboard evaluation in an advancing cycle
      evaluated = empty_group();
      if (advance) begin
        evaluated = evaluate(decode_group, executed_count, passed_count, executed);
        counter[COUNT_EXECUTED] += executed_count;
        counter[COUNT_PASSED] += passed_count;
        update(decode_group, evaluated, executed);
      end
      for (int r = 1; r < 32; r++)
        if (release_register[r]) begin
          pending[r] = 0;
          value[r] = release_value[r];
        end

      // Write-back input stages
      for (int p = 0; p < PORTS; p++) begin
        wb_second[p] = wb_first[p];
        wb_first[p].valid = in.wb_valid[p];
        wb_first[p].rd = in.wb_rd[5*p +: 5];
        wb_first[p].tag = in.wb_tag[9*p +: 9];
        wb_first[p].data = in.wb_data[64*p +: 64];
      end

      // Pipeline movement
      if (flush_now) begin
        decode_group = empty_group();
        decode_skid = empty_group();
        issue_group = empty_group();
        tile_group = empty_group();
        result_group = empty_group();
        output_group = empty_group();
        output_skid = empty_group();
        reset_scoreboard();
        stall = 0;
      end else begin
        bit taken_at_decode;
        taken_at_decode = dec_ready && (in.dec_valid != 0);
        if (advance) begin
          if (output_group.valid != 0 && !output_taken)
            output_skid = result_group;
          else
            output_group = result_group;
          result_group = tile_group;
          tile_group = issue_group;
          issue_group = evaluated;
          if (decode_skid.valid != 0) begin
            decode_group = decode_skid;
            decode_skid = empty_group();
          end else if (taken_at_decode) begin
            decode_group = take_input(in);
          end else begin
            decode_group = empty_group();
          end
        end else begin
          if (output_taken) begin
            output_group = output_skid;
            output_skid = empty_group();
          end
          if (taken_at_decode)
            decode_skid = take_input(in);
        end
        stall = output_visible && !in.sch_ready;
      end
      dec_ready = (decode_skid.valid == 0);
      age_settings();
      flush_pending = in.sch_flush;
      cycle++;
      record_history();
    endfunction

    // Counter value at a cycle if the last clear took the given cycle; a core reset after it voids the clear
    function bit [31:0] counter_after_clear(int index, clear_candidate_t candidate, longint at);
      bit [31:0] count;
      count = counter_history[index][int'(at % HISTORY)];
      if (candidate.epoch == reset_history[int'(at % HISTORY)])
        return count - candidate.base[index];
      return count;
    endfunction

    // Counter value seen in some cycle of a window. After a clear, only the clear cycles that agree
    // with this read are kept, so that every read after one clear must agree on its cycle.
    function bit counter_seen(int index, bit [31:0] observed, longint first, longint last);
      clear_candidate_t kept[$];
      if (first < 0)
        first = 0;
      if (last > cycle)
        last = cycle;
      if (cycle - first >= HISTORY)
        first = cycle - HISTORY + 1;
      if (clear_candidates.size() == 0) begin
        for (longint c = first; c <= last; c++)
          if (counter_history[index][int'(c % HISTORY)] == observed)
            return 1;
        return 0;
      end
      foreach (clear_candidates[k])
        for (longint c = (first > clear_candidates[k].cycle) ? first : clear_candidates[k].cycle; c <= last; c++)
          if (counter_after_clear(index, clear_candidates[k], c) == observed) begin
            kept.push_back(clear_candidates[k]);
            break;
          end
      if (kept.size() == 0)
        return 0;
      clear_candidates = kept;
      return 1;
    endfunction

    // Counter clear at some cycle of a window, which replaces the clear cycles of any earlier clear
    function void counter_clear(longint first, longint last);
      clear_candidate_t candidate;
      clear_candidates.delete();
      if (first < 0)
        first = 0;
      if (last > cycle)
        last = cycle;
      if (cycle - first >= HISTORY)
        first = cycle - HISTORY + 1;
      for (longint c = first; c <= last; c++) begin
        candidate.cycle = c;
        candidate.epoch = reset_history[int'(c % HISTORY)];
        for (int index = 0; index < COUNTERS; index++)
          candidate.base[index] = counter_history[index][int'(c % HISTORY)];
        clear_candidates.push_back(candidate);
      end
    endfunction

    // Counter value now, under the first clear cycle still possible
    function bit [31:0] counter_value(int index);
      if (clear_candidates.size() == 0)
        return counter[index];
      return counter_after_clear(index, clear_candidates[0], cycle);
    endfunction

    // Whether an operation that settings could change waits to be evaluated
    function bit holds_settings_sensitive();
      for (int i = 0; i < SLOTS; i++) begin
        if (decode_group.valid[i] && is_executable(decode_group.op[i]))
          return 1;
        if (decode_skid.valid[i] && is_executable(decode_skid.op[i]))
          return 1;
      end
      return 0;
    endfunction

    function bit pipeline_empty();
      return decode_group.valid == 0 && decode_skid.valid == 0 && issue_group.valid == 0 && tile_group.valid == 0 &&
             result_group.valid == 0 && output_group.valid == 0 && output_skid.valid == 0;
    endfunction

    // Tags of every operation inside the cluster
    function void tags_inside(ref bit busy[512]);
      group_t groups[7];
      groups[0] = decode_group;
      groups[1] = decode_skid;
      groups[2] = issue_group;
      groups[3] = tile_group;
      groups[4] = result_group;
      groups[5] = output_group;
      groups[6] = output_skid;
      for (int k = 0; k < 7; k++)
        for (int i = 0; i < SLOTS; i++)
          if (groups[k].valid[i])
            busy[op_tag(groups[k].op[i])] = 1;
    endfunction

  endclass

endpackage
