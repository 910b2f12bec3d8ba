// Execution cluster testbench

`timescale 1ns / 1ps

`include "fex_stimulus.svh"

module fex_tb;
  import fex_model_pkg::*;
  import fex_stimulus_pkg::*;

  // Ready policies of the scheduler
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_WAIT = 2;
  localparam int READY_LOW = 3;

  // Decode traffic kinds
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_FULL = 2;

  // APB addresses
  localparam bit [11:0] ADDRESS_CTRL = 12'h000;
  localparam bit [11:0] ADDRESS_LANE_DISABLE = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_COUNTER_CLEAR = 12'h00c;
  localparam bit [11:0] ADDRESS_EXECUTED = 12'h010;
  localparam bit [11:0] ADDRESS_PASSED = 12'h014;

  // Clocks and pins
  real period_ns = 1.176;
  real apb_period_ns = 10.0;
  logic clk = 0;
  logic rst_n = 0;
  logic apb_pclk = 0;
  logic apb_presetn = 0;

  logic [7:0] dec_valid = '0;
  logic [767:0] dec_op = '0;
  logic dec_ready;
  logic [7:0] sch_valid;
  logic [767:0] sch_op;
  logic [7:0] sch_done;
  logic [7:0] sch_taken;
  logic sch_ready = 0;
  logic sch_flush = 0;
  logic [3:0] wb_valid = '0;
  logic [19:0] wb_rd = '0;
  logic [35:0] wb_tag = '0;
  logic [255:0] wb_data = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] scan_out;

  // Test pins, held for the whole run
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_clock = '0;

  fex_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_op(dec_op),
    .dec_ready(dec_ready),
    .sch_valid(sch_valid),
    .sch_op(sch_op),
    .sch_done(sch_done),
    .sch_taken(sch_taken),
    .sch_ready(sch_ready),
    .sch_flush(sch_flush),
    .wb_valid(wb_valid),
    .wb_rd(wb_rd),
    .wb_tag(wb_tag),
    .wb_data(wb_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clock[0]),
    .scan_clk1(scan_clock[1]),
    .scan_clk2(scan_clock[2]),
    .scan_clk3(scan_clock[3]),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // Run selection
  string test_name = "workload";
  int seed = 1;
  int ready_policy = READY_ALWAYS;
  int ready_percent = 70;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Select capture mode before the first clock edge
    if (test_name == "capture") begin
      test_mode = 1;
      scan_en = 0;
    end
    build_hypotheses();
  end

  // Core clock, and an APB clock whose edges drift against it
  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
    end
  end

  // Failure and watchdog

  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    #200000;
    $display("ERROR watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Model hypotheses, one for each pair of reset synchronizer depths
  fex_model hypotheses[$];
  longint cycle = 0;

  // In test mode the pin drives the core reset directly, so it acts on the first edge
  // after each change and only the zero-depth hypothesis is allowed.
  function automatic void build_hypotheses();
    fex_model hypothesis;
    if (test_mode) begin
      hypothesis = new("reset 0/0, test mode", 0, 0);
      hypotheses.push_back(hypothesis);
      return;
    end
    // Reset acts on the second or third edge after the pin falls, and ends on the third or fourth after it rises
    for (int entry = 1; entry <= 2; entry++)
      for (int leave = 2; leave <= 3; leave++) begin
        hypothesis = new($sformatf("reset %0d/%0d", entry, leave), entry, leave);
        hypotheses.push_back(hypothesis);
      end
  endfunction

  function automatic fex_model model();
    return hypotheses[0];
  endfunction

  // Decode driver
  fex_stimulus stimulus = new();
  offer_t offer_queue[$];
  offer_t current_offer;
  bit offer_live = 0;
  int traffic = TRAFFIC_IDLE;
  int quiet_requests = 0;
  bit quiet_safe = 0;
  bit tag_busy[512];
  bit tag_inside[512];
  int tag_pointer = 0;
  longint accepted_operations = 0;

  // Back-end
  typedef struct {
    bit [4:0]  rd;
    bit [8:0]  tag;
    bit [63:0] data;
    longint    due;
  } wb_entry_t;

  typedef struct {
    int        port;
    bit [4:0]  rd;
    bit [8:0]  tag;
    bit [63:0] data;
    longint    at;
  } wb_direct_t;

  wb_entry_t wb_queue[$];
  wb_entry_t wb_history[$];
  wb_direct_t wb_directed[$];
  bit wb_auto = 1;
  int wb_delay_max = 6;
  int wb_extra_percent = 30;
  int wb_queue_limit = 48;
  bit wb_all_busy = 0;

  // Outcomes that directed offers must have on the scheduler bus
  bit outcome_expected[512];
  bit outcome_done[512];
  int outcomes_open = 0;
  int outcomes_seen = 0;
  longint first_checked_take = -1;
  longint last_checked_take = -1;
  longint ready_rise_cycle = -1;
  bit ready_before = 0;

  // Reset and flush requests
  bit rst_n_next = 0;
  bit flush_next = 0;
  int wait_needed = 0;
  int wait_seen = 0;
  bit check_enable = 0;

  // Next free sequence tag
  function automatic bit [8:0] allocate_tag();
    for (int n = 0; n < 512; n++) begin
      bit [8:0] tag;
      tag = 9'(tag_pointer);
      tag_pointer = (tag_pointer + 1) % 512;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1;
        return tag;
      end
    end
    fail("no free sequence tag");
    return '0;
  endfunction

  // Tags that the cluster or the back-end still holds
  function automatic void refresh_tags();
    for (int t = 0; t < 512; t++) begin
      tag_busy[t] = 0;
      tag_inside[t] = 0;
    end
    foreach (hypotheses[h])
      hypotheses[h].tags_inside(tag_inside);
    if (offer_live)
      for (int i = 0; i < 8; i++)
        if (current_offer.valid[i])
          tag_inside[op_tag(current_offer.op[i])] = 1;
    for (int t = 0; t < 512; t++)
      tag_busy[t] = tag_inside[t];
    foreach (wb_queue[q])
      tag_busy[wb_queue[q].tag] = 1;
    foreach (wb_directed[q])
      tag_busy[wb_directed[q].tag] = 1;
  endfunction

  // Decode inputs for this cycle
  function automatic void drive_decode(bit ready_seen);
    bit quiet;
    quiet = quiet_requests > 0;
    if (!offer_live) begin
      if (offer_queue.size() > 0) begin
        current_offer = offer_queue.pop_front();
        offer_live = 1;
      end else if (traffic != TRAFFIC_IDLE) begin
        current_offer = stimulus.random_offer(traffic == TRAFFIC_FULL, quiet);
        offer_live = current_offer.valid != 0;
      end
      if (offer_live && !current_offer.keep_tags)
        for (int i = 0; i < 8; i++)
          current_offer.op[i][95:87] = allocate_tag();
      if (offer_live && quiet && !current_offer.keep_tags && offer_has_executable(current_offer))
        fail("the bench offered an operation that settings could change while they were in flight");
    end
    if (offer_live) begin
      dec_valid = current_offer.valid;
      for (int i = 0; i < 8; i++)
        dec_op[96*i +: 96] = current_offer.op[i];
      if (ready_seen) begin
        accepted_operations += $countones(current_offer.valid);
        if (current_offer.checked)
          expect_outcomes(current_offer);
        stimulus.note_destinations(current_offer);
        offer_live = 0;
      end
    end else begin
      dec_valid = '0;
      dec_op = {24{$urandom}};
    end
  endfunction

  // Scheduler inputs for this cycle
  function automatic void drive_scheduler(bit valid_seen);
    bit ready;
    case (ready_policy)
      READY_ALWAYS: ready = 1;
      READY_RANDOM: ready = $urandom_range(0, 99) < ready_percent;
      READY_WAIT: begin
        if (valid_seen)
          wait_seen++;
        ready = valid_seen && wait_seen > wait_needed;
        if (ready) begin
          wait_seen = 0;
          wait_needed = $urandom_range(0, 2);
        end
      end
      default: ready = 0;
    endcase
    sch_ready = ready;
  endfunction

  // Note the outcome that each slot of a taken offer must have
  function automatic void expect_outcomes(offer_t offer);
    if (first_checked_take < 0)
      first_checked_take = cycle;
    last_checked_take = cycle;
    for (int i = 0; i < 8; i++) begin
      bit [8:0] tag;
      if (!offer.valid[i])
        continue;
      tag = op_tag(offer.op[i]);
      if (outcome_expected[tag])
        fail($sformatf("tag %0d is checked twice", tag));
      outcome_expected[tag] = 1;
      outcome_done[tag] = offer.expect_done[i];
      outcomes_open++;
    end
  endfunction

  // Record the passed operations that the scheduler takes
  function automatic void record_scheduler_take();
    if (!(sch_valid != 0 && sch_ready))
      return;
    for (int i = 0; i < 8; i++) begin
      bit [95:0] op;
      wb_entry_t entry;
      op = sch_op[96*i +: 96];
      if (sch_valid[i] && outcome_expected[op_tag(op)]) begin
        if (sch_done[i] !== outcome_done[op_tag(op)])
          fail($sformatf("slot %0d tag %0d: sch_done %b, expected %b", i, op_tag(op), sch_done[i],
                         outcome_done[op_tag(op)]));
        outcome_expected[op_tag(op)] = 0;
        outcomes_open--;
        outcomes_seen++;
      end
      if (!sch_valid[i] || sch_done[i] || !writes_rd(op) || !wb_auto)
        continue;
      entry.rd = op_rd(op);
      entry.tag = op_tag(op);
      entry.data = {$urandom, $urandom};
      entry.due = cycle + 1 + longint'($urandom_range(0, wb_delay_max));
      wb_queue.push_back(entry);
    end
    while (wb_queue.size() > wb_queue_limit)
      void'(wb_queue.pop_front());
  endfunction

  // Write-back inputs for this cycle
  function automatic void drive_writeback();
    bit used[4];
    int port;
    wb_valid = '0;
    wb_rd = {4{5'($urandom)}};
    wb_tag = {4{9'($urandom)}};
    wb_data = {8{$urandom}};
    for (int p = 0; p < 4; p++)
      used[p] = 0;

    // Directed write-backs first
    for (int q = wb_directed.size() - 1; q >= 0; q--)
      if (wb_directed[q].at == cycle) begin
        port = wb_directed[q].port;
        used[port] = 1;
        wb_valid[port] = 1;
        wb_rd[5*port +: 5] = wb_directed[q].rd;
        wb_tag[9*port +: 9] = wb_directed[q].tag;
        wb_data[64*port +: 64] = wb_directed[q].data;
        wb_directed.delete(q);
      end

    // Due write-backs on random free ports
    for (int q = 0; q < wb_queue.size(); q++) begin
      int free_count;
      free_count = 0;
      for (int p = 0; p < 4; p++)
        free_count += !used[p];
      if (free_count == 0)
        break;
      if (wb_queue[q].due > cycle)
        continue;
      port = $urandom_range(0, 3);
      while (used[port])
        port = (port + 1) % 4;
      used[port] = 1;
      wb_valid[port] = 1;
      wb_rd[5*port +: 5] = wb_queue[q].rd;
      wb_tag[9*port +: 9] = wb_queue[q].tag;
      wb_data[64*port +: 64] = wb_queue[q].data;
      wb_history.push_back(wb_queue[q]);
      if (wb_history.size() > 32)
        void'(wb_history.pop_front());
      wb_queue.delete(q);
      q--;
    end

    // Stale, unexpected and duplicate ones on the rest
    for (int p = 0; p < 4; p++) begin
      int kind;
      bit [4:0] rd;
      bit [8:0] tag;
      if (used[p])
        continue;
      if (!wb_all_busy && $urandom_range(0, 99) >= wb_extra_percent)
        continue;
      kind = $urandom_range(0, 99);
      if (kind < 40 && wb_history.size() > 0) begin
        int pick;
        pick = $urandom_range(0, wb_history.size() - 1);
        rd = wb_history[pick].rd;
        tag = wb_history[pick].tag;
      end else if (kind < 60) begin
        int other;
        other = $urandom_range(0, 3);
        rd = wb_rd[5*other +: 5];
        tag = wb_tag[9*other +: 9];
        if (!wb_valid[other]) begin
          rd = 5'($urandom);
          tag = 9'($urandom);
        end
      end else if (kind < 65) begin
        rd = 5'd0;
        tag = 9'($urandom);
      end else begin
        rd = 5'($urandom);
        tag = 9'($urandom);
      end
      for (int n = 0; n < 8 && tag_inside[tag]; n++)
        tag = 9'($urandom);
      if (tag_inside[tag])
        continue;
      wb_valid[p] = 1;
      wb_rd[5*p +: 5] = rd;
      wb_tag[9*p +: 9] = tag;
      wb_data[64*p +: 64] = {$urandom, $urandom};
    end
  endfunction

  // Outputs as seen at the pins
  function automatic outputs_t pins();
    outputs_t seen;
    seen.dec_ready = dec_ready;
    seen.sch_valid = sch_valid;
    seen.sch_op = sch_op;
    seen.sch_done = sch_done;
    seen.sch_taken = sch_taken;
    return seen;
  endfunction

  // Keep the hypotheses that agree with the pins
  function automatic void check_outputs();
    fex_model survivors[$];
    string first_report;
    outputs_t seen;
    if (!check_enable)
      return;
    first_report = "";
    seen = pins();
    foreach (hypotheses[h]) begin
      string report;
      report = hypotheses[h].compare(seen);
      if (report == "")
        survivors.push_back(hypotheses[h]);
      else if (first_report == "")
        first_report = $sformatf("model (%s) against the pins:\n%s", hypotheses[h].name, report);
    end
    if (survivors.size() == 0) begin
      $display("MISMATCH at cycle %0d, test %s", cycle, test_name);
      $write("%s", first_report);
      fail("outputs differ from the model");
      return;
    end
    if (survivors.size() != hypotheses.size())
      $display("cycle %0d: %0d of %0d reset hypotheses remain", cycle, survivors.size(), hypotheses.size());
    hypotheses = survivors;
  endfunction

  function automatic void step_models();
    inputs_t in;
    in.rst_n = rst_n;
    in.dec_valid = dec_valid;
    in.dec_op = dec_op;
    in.sch_ready = sch_ready;
    in.sch_flush = sch_flush;
    in.wb_valid = wb_valid;
    in.wb_rd = wb_rd;
    in.wb_tag = wb_tag;
    in.wb_data = wb_data;
    foreach (hypotheses[h])
      hypotheses[h].step(in);
  endfunction

  // One core cycle: check the pins, drive the inputs, step the models
  event cycle_done;
  int blocked_cycles = 0;
  bit loop_started = 0;

  task automatic cycle_body();
    bit ready_seen;
    bit valid_seen;
    @(posedge clk);
    #(period_ns * 0.2);
    cycle++;
    if (cycle == 1)
      $display("start state: dec_ready %b sch_valid %b apb_pready %b", dec_ready, sch_valid, apb_pready);
    check_outputs();
    ready_seen = dec_ready === 1'b1;
    if (ready_seen && !ready_before)
      ready_rise_cycle = cycle;
    ready_before = ready_seen;
    if (ready_seen || traffic == TRAFFIC_IDLE || !rst_n)
      blocked_cycles = 0;
    else
      blocked_cycles++;
    if (blocked_cycles > 1000)
      fail("decode has been refused for 1000 cycles");
    valid_seen = sch_valid != 0;
    refresh_tags();
    for (int r = 0; r < 32; r++)
      stimulus.ready_hint[r] = !model().pending[r];
    rst_n = rst_n_next;
    sch_flush = flush_next;
    flush_next = 0;
    drive_decode(ready_seen);
    drive_scheduler(valid_seen);
    drive_writeback();
    record_scheduler_take();
    step_models();
    foreach (hypotheses[h])
      if (hypotheses[h].unknown_evaluations != 0)
        fail($sformatf("model (%s) evaluated an executable operation while settings were in flight",
                       hypotheses[h].name));
    quiet_safe = quiet_requests > 0 && !model().holds_settings_sensitive() &&
                 !(offer_live && offer_has_executable(current_offer));
  endtask

  initial begin
    wait (loop_started);
    forever begin
      cycle_body();
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  function automatic bit offer_has_executable(offer_t offer);
    for (int i = 0; i < 8; i++)
      if (offer.valid[i] && is_executable(offer.op[i]))
        return 1;
    return 0;
  endfunction

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // APB master and its register model
  bit apb_ctrl = 1;
  bit [7:0] apb_lane_disable = '0;
  bit apb_chain = 0;

  // Wait cycles of a transfer that starts while the APB domain is in reset
  int apb_waits_minimum = 0;
  int apb_waits_extra = 0;

  // APB reset release: synchronizer edges, then cycles with ready low while the domain learns the core's state.
  // In test mode the pin drives the reset directly, so the domain leaves it on the first edge.
  int apb_reset_edges_min = 3;
  int apb_reset_edges_max = 4;
  localparam int APB_LEARNING_CYCLES = 3;

  // Last read's outcome
  bit [31:0] apb_read_data;
  bit apb_read_error;
  realtime core_reset_changed = 0;

  // The core's reset state is certain in the APB domain this long after a pin change
  function automatic bit core_reset_settled();
    return $realtime - core_reset_changed > 6 * apb_period_ns + 4 * period_ns;
  endfunction

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                              output bit error, output int waits, output longint first, output longint last);
    if (!apb_chain) begin
      @(posedge apb_pclk);
      #1;
    end
    apb_chain = 0;
    first = cycle;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    forever begin
      #4;
      if (apb_pready === 1'b1)
        break;
      @(posedge apb_pclk);
      #1;
      waits++;
      if (waits > 40)
        fail($sformatf("APB access to 0x%03h never completed", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    last = cycle;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  function automatic bit [31:0] expected_register(bit [11:0] address, output bit error);
    error = 0;
    case (address[11:2])
      10'h000: return {31'd0, apb_ctrl};
      10'h001: return {24'd0, apb_lane_disable};
      10'h003: return 0;
      default: begin
        error = 1;
        return 0;
      end
    endcase
  endfunction

  function automatic bit is_counter(bit [11:0] address);
    return address[11:2] inside {[10'h004 : 10'h008]};
  endfunction

  // Write with the expected completion and effect on the APB registers
  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    int waits;
    longint first;
    longint last;
    bit expect_error;
    if (address[11:2] == 10'h003 && data[0])
      fail("a write with COUNTER_CLEAR bit 0 high must go through counter_clear");
    expect_error = !(address[11:2] inside {10'h000, 10'h001, 10'h003});
    apb_transfer(1, address, data, read_data, error, waits, first, last);
    if (waits < apb_waits_minimum || waits > apb_waits_extra)
      fail($sformatf("APB write to 0x%03h took %0d wait cycles, expected %0d to %0d", address, waits,
                     apb_waits_minimum, apb_waits_extra));
    if (error !== expect_error)
      fail($sformatf("APB write to 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    if (!expect_error) begin
      if (address[11:2] == 10'h000)
        apb_ctrl = data[0];
      else if (address[11:2] == 10'h001)
        apb_lane_disable = data[7:0];
    end
    $display("cycle %0d: APB write 0x%03h = 0x%08h", cycle, address, data);
  endtask

  // Read with the expected data, error and completion
  task automatic apb_read(bit [11:0] address);
    bit [31:0] read_data;
    bit error;
    int waits;
    longint first;
    longint last;
    bit expect_error;
    bit [31:0] expected;
    bit reset_before;
    bit settled_before;
    reset_before = !rst_n;
    settled_before = core_reset_settled();
    apb_transfer(0, address, 0, read_data, error, waits, first, last);
    apb_read_data = read_data;
    apb_read_error = error;
    if (is_counter(address)) begin
      bit in_reset_certain;
      bit running_certain;
      int index;
      index = int'(address[11:2]) - 4;
      in_reset_certain = reset_before && settled_before && !rst_n;
      running_certain = !reset_before && settled_before && rst_n && core_reset_settled();
      if (in_reset_certain && (error !== 1'b1 || read_data !== 0 || waits != 0))
        fail($sformatf("counter read 0x%03h during core reset: pslverr %b data 0x%08h waits %0d", address, error,
                       read_data, waits));
      if (running_certain && error !== 1'b0)
        fail($sformatf("counter read 0x%03h with the core running ended with pslverr", address));
      if (!error && waits > 12 + apb_waits_extra)
        fail($sformatf("counter read 0x%03h took %0d wait cycles", address, waits));
      if (waits < apb_waits_minimum)
        fail($sformatf("counter read 0x%03h completed after %0d wait cycles, in the APB reset or learning",
                       address, waits));
      if (error && read_data !== 0)
        fail($sformatf("failed counter read 0x%03h returned 0x%08h", address, read_data));
      if (!error) begin
        bit found;
        found = 0;
        foreach (hypotheses[h])
          if (hypotheses[h].counter_seen(index, read_data, first - 2, last + 1))
            found = 1;
        if (!found)
          fail($sformatf("counter 0x%03h read 0x%08h (%0d), never its value between cycles %0d and %0d (now %0d)",
                         address, read_data, read_data, first, last, model().counter_value(index)));
      end
      if (error)
        $display("cycle %0d: APB read 0x%03h failed with pslverr", cycle, address);
      else
        $display("cycle %0d: APB read 0x%03h = %0d", cycle, address, read_data);
    end else begin
      if (waits < apb_waits_minimum || waits > apb_waits_extra)
        fail($sformatf("APB read of 0x%03h took %0d wait cycles, expected %0d to %0d", address, waits,
                       apb_waits_minimum, apb_waits_extra));
      if (address[11:2] == 10'h002) begin
        if (error !== 1'b0 || read_data[31:1] !== 0)
          fail($sformatf("STATUS read 0x%08h pslverr %b", read_data, error));
        if (settled_before && core_reset_settled() && read_data[0] !== !rst_n)
          fail($sformatf("STATUS bit 0 is %b with rst_n %b", read_data[0], rst_n));
      end else begin
        expected = expected_register(address, expect_error);
        if (error !== expect_error || read_data !== expected)
          fail($sformatf("APB read of 0x%03h: data 0x%08h pslverr %b, expected 0x%08h pslverr %b", address,
                         read_data, error, expected, expect_error));
      end
    end
  endtask

  // Counter clear with the expected completion, noted in the models when it acts
  bit clear_error;
  int clear_waits;

  task automatic counter_clear(bit [31:0] data, bit [11:0] address = ADDRESS_COUNTER_CLEAR);
    bit [31:0] read_data;
    bit error;
    int waits;
    longint first;
    longint last;
    bit reset_before;
    bit settled_before;
    bit in_reset_certain;
    bit running_certain;
    if (!data[0])
      fail("counter_clear needs bit 0 high");
    reset_before = !rst_n;
    settled_before = core_reset_settled();
    apb_transfer(1, address, data, read_data, error, waits, first, last);
    clear_error = error;
    clear_waits = waits;

    // Completion as for a counter read
    in_reset_certain = reset_before && settled_before && !rst_n;
    running_certain = !reset_before && settled_before && rst_n && core_reset_settled();
    if (in_reset_certain && (error !== 1'b1 || waits < apb_waits_minimum || waits > apb_waits_extra))
      fail($sformatf("counter clear during core reset: pslverr %b after %0d wait cycles, expected 1 after %0d to %0d",
                     error, waits, apb_waits_minimum, apb_waits_extra));
    if (running_certain && error !== 1'b0)
      fail($sformatf("counter clear with the core running ended with pslverr after %0d wait cycles", waits));
    if (waits > 12 + apb_waits_extra)
      fail($sformatf("counter clear took %0d wait cycles, at most %0d allowed", waits, 12 + apb_waits_extra));
    if (waits < apb_waits_minimum)
      fail($sformatf("counter clear completed after %0d wait cycles, in the APB reset or learning", waits));

    // A clear that completed without error acted at one cycle of its window
    if (!error)
      foreach (hypotheses[h])
        hypotheses[h].counter_clear(first - 2, last + 1);
    if (error)
      $display("cycle %0d: counter clear failed with pslverr after %0d wait cycles", cycle, waits);
    else
      $display("cycle %0d: counters cleared in cycles %0d to %0d, %0d wait cycles", cycle, first, last, waits);
  endtask

  task automatic read_counters();
    for (int c = 0; c < 5; c++)
      apb_read(ADDRESS_EXECUTED + 12'(4 * c));
  endtask

  // Settings change, with traffic whose outcome it cannot change
  task automatic write_settings(bit [11:0] address, bit [31:0] data);
    quiet_requests++;
    wait (quiet_safe);
    apb_write(address, data);
    repeat (4) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      if (hypotheses[h].settings_held)
        hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
  endtask

  // Model settings after the core has asked for them
  task automatic settle_after_core_reset();
    repeat (14) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
  endtask

  // Core reset of a given length, in core cycles
  task automatic core_reset(int length);
    quiet_requests++;
    foreach (hypotheses[h])
      hypotheses[h].expect_reset_alone();
    rst_n_next = 0;
    tick();
    core_reset_changed = $realtime;
    ticks(length - 1);
    rst_n_next = 1;
    wb_all_busy = 1;
    tick();
    core_reset_changed = $realtime;
    ticks(6);
    wb_all_busy = 0;
    settle_after_core_reset();
    quiet_requests--;
  endtask

  // Wait bounds of an access whose setup phase ends at the given APB edge after the reset pin rises
  function automatic void apb_waits_after_reset(int setup_edge);
    apb_waits_minimum = apb_reset_edges_min + APB_LEARNING_CYCLES - setup_edge;
    apb_waits_extra = apb_reset_edges_max + APB_LEARNING_CYCLES - setup_edge;
    if (apb_waits_minimum < 0)
      fail($sformatf("no wait bound for a setup phase ending at APB edge %0d after the reset", setup_edge));
  endfunction

  // Ready low from the certain start of an APB reset to the certain end of learning
  task automatic watch_apb_ready_low();
    realtime fall;
    int edges;
    int after_rise;
    fall = $realtime;
    edges = 0;
    after_rise = 0;
    forever begin
      @(posedge apb_pclk);
      if ($realtime > fall)
        edges++;
      if (apb_presetn === 1'b1)
        after_rise++;
      if (after_rise >= apb_reset_edges_min + APB_LEARNING_CYCLES)
        break;
      #5;
      if (edges > apb_reset_edges_max && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is high in APB cycle %0d after the reset pin rose, in the reset or learning",
                       after_rise));
    end
  endtask

  task automatic apb_reset(int length);
    apb_presetn = 0;
    fork
      watch_apb_ready_low();
    join_none
    repeat (length) @(posedge apb_pclk);
    #1;
    apb_presetn = 1;
    apb_ctrl = 1;
    apb_lane_disable = '0;
  endtask

  // APB reset with traffic that the settings cannot change
  task automatic apb_reset_quiet(int length);
    quiet_requests++;
    wait (quiet_safe);
    apb_reset(length);
    repeat (8) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      if (hypotheses[h].settings_held)
        hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
  endtask

  // Wait for the cluster to empty
  task automatic drain();
    int saved_traffic;
    saved_traffic = traffic;
    traffic = TRAFFIC_IDLE;
    while (offer_live || offer_queue.size() > 0)
      tick();
    for (int n = 0; n < 400 && !model().pipeline_empty(); n++)
      tick();
    if (!model().pipeline_empty())
      fail("the cluster did not drain");
    ticks(8);
    traffic = saved_traffic;
  endtask

  // Final counter check with the cluster idle
  task automatic finish_run();
    int saved_policy;
    saved_policy = ready_policy;
    ready_policy = READY_ALWAYS;
    drain();
    wb_auto = 0;
    wb_extra_percent = 0;
    wb_all_busy = 0;
    ticks(8);
    read_counters();
    apb_read(ADDRESS_CTRL);
    apb_read(ADDRESS_LANE_DISABLE);
    apb_read(ADDRESS_STATUS);
    ready_policy = saved_policy;
    $display("test %s: %0d cycles, %0d operations accepted, %0d executed, %0d passed, %0d write-backs accepted, %0d dropped, %0d stall cycles",
             test_name, cycle, accepted_operations, model().counter[COUNT_EXECUTED], model().counter[COUNT_PASSED],
             model().counter[COUNT_ACCEPTED], model().counter[COUNT_DROPPED], model().counter[COUNT_STALL]);
    $display("BENCH PASS");
    $finish;
  endtask

  // Run setup common to every test
  int startup_core_cycles = 60;
  int startup_apb_cycles = 6;

  task automatic start_run();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    rst_n_next = 0;
    loop_started = 1;
    fork
      begin
        repeat (startup_apb_cycles) @(posedge apb_pclk);
        #1;
        apb_presetn = 1;
      end
    join_none
    quiet_requests++;
    ticks(8);
    check_enable = 1;
    ticks(startup_core_cycles - 8);
    rst_n_next = 1;
    tick();
    core_reset_changed = $realtime;
    traffic = TRAFFIC_RANDOM;
    settle_after_core_reset();
    quiet_requests--;
  endtask

  `include "fex_tb_tests.svh"

endmodule
