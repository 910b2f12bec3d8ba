// Counter read across a core reset

`timescale 1ns / 1ps

module fex_counter_read_reset_tb;

  // APB addresses
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h020;

  // Reset lengths and read limits
  localparam int RESET_CYCLES = 60;
  localparam int MINIMUM_RESET_CYCLES = 48;
  localparam int READ_LIMIT_CYCLES = 12;
  localparam int WAIT_LIMIT_CYCLES = 40;
  localparam int STATUS_POLLS = 20;

  // Counter bounds
  localparam int START_COUNT = 100;
  // Allow 3 counts either way, because the interface does not fix the edge at which a counter takes its event
  localparam int LATENCY_SLACK = 3;
  localparam int RESET_REACH_EDGES = 3;
  localparam int ACTED_CYCLES = 4;
  localparam int REQUIRED_ACROSS_RESET = 5;

  // Reset offsets from the setup edge, in steps that match neither clock
  localparam real OFFSET_FIRST = -5.0;
  localparam real OFFSET_LAST = 60.0;
  localparam real OFFSET_STEP = 0.37;
  localparam int PROGRESS_TRIALS = 25;
  localparam int SHOWN_FAILURES = 30;
  localparam real WATCHDOG_NS = 150000.0;

  // Clocks and pins
  real period_ns = 1.176;
  real apb_period_ns = 10.0;
  logic clk = 0;
  logic rst_n = 0;
  logic apb_pclk = 0;
  logic apb_presetn = 0;

  logic [7:0] dec_valid = 8'h01;
  logic [767:0] dec_op = '0;
  logic dec_ready;
  logic [7:0] sch_valid;
  logic [767:0] sch_op;
  logic [7:0] sch_done;
  logic [7:0] sch_taken;
  logic sch_ready = 0;
  logic sch_flush = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] scan_out;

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
    .wb_valid(4'd0),
    .wb_rd(20'd0),
    .wb_tag(36'd0),
    .wb_data(256'd0),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // Core clock
  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Offset the APB clock so that its edges miss those of a 1.176 ns core clock
  initial begin
    #3.301;
    forever begin
      #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
    end
  end

  // Failures

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("BENCH FAIL: %s", message);
  endfunction

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.1f ns, %0d failed checks before it", $realtime, failures);
    $finish;
  end

  // Stall cycles seen at the ports

  logic stall_seen = 0;
  logic ready_seen = 0;
  int stall_count = 0;

  // Sample between core edges
  always @(negedge clk) begin
    stall_seen <= |sch_valid && !sch_ready;
    ready_seen <= dec_ready;
  end

  // Count stall register cycles, cleared with the core domain
  always @(posedge clk) begin
    if (!rst_n)
      stall_count <= 0;
    else if (stall_seen)
      stall_count <= stall_count + 1;
  end

  // Decode traffic

  logic [8:0] tag = '0;

  // Offer ADDI x1, x0, 5 in slot 0, with a new tag after each take
  initial begin
    forever begin
      @(posedge clk);
      if (ready_seen)
        tag = tag + 1;
      #(period_ns * 0.2);
      dec_op[95:0] = {tag, 5'd0, 5'd0, 5'd1, 64'd5, 8'h10};
    end
  end

  // APB master

  typedef struct {
    logic [31:0] data;
    logic error;
    bit completed;
    int access_cycles;
    realtime setup_time;
    realtime access_time;
    realtime completion_time;
    int count_at_access;
    int count_at_completion;
  } transfer_result;

  // Read from the current APB edge and return at the completing edge, still selected
  task automatic apb_read(input logic [11:0] address, output transfer_result result);
    logic ready_sampled;

    result.setup_time = $realtime;
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;

    @(posedge apb_pclk);
    result.access_time = $realtime;
    result.count_at_access = stall_count;
    #1;
    apb_penable = 1;

    // Sample mid-cycle until ready
    result.access_cycles = 0;
    do begin
      @(negedge apb_pclk);
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready unknown in an access cycle at %0.3f ns", $realtime));
      ready_sampled = apb_pready;
      result.error = apb_pslverr;
      result.data = apb_prdata;
      @(posedge apb_pclk);
      result.access_cycles++;
    end while (ready_sampled !== 1'b1 && result.access_cycles < WAIT_LIMIT_CYCLES);

    result.completed = ready_sampled === 1'b1;
    result.completion_time = $realtime;
    result.count_at_completion = stall_count;
  endtask

  task automatic apb_idle();
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Checks shared by every counter read
  function automatic bit counter_read_sound(string name, transfer_result read);
    if (!read.completed) begin
      fail($sformatf("%s: no apb_pready in %0d access cycles", name, WAIT_LIMIT_CYCLES));
      return 0;
    end
    if ($isunknown(read.error) || $isunknown(read.data)) begin
      fail($sformatf("%s: apb_pslverr %b or read data %h unknown at completion", name, read.error, read.data));
      return 0;
    end
    if (read.access_cycles + 1 > READ_LIMIT_CYCLES)
      fail($sformatf("%s: completed after %0d APB cycles, more than %0d", name, read.access_cycles + 1,
                     READ_LIMIT_CYCLES));
    if (read.error && read.data != 0)
      fail($sformatf("%s: apb_pslverr with read data %0d, not 0", name, read.data));
    return 1;
  endfunction

  // Check a value against its window
  function automatic void check_value(string name, transfer_result read, int lowest, int highest);
    if (read.error) begin
      fail($sformatf("%s: apb_pslverr where none was allowed", name));
      return;
    end
    if (int'(read.data) < lowest || int'(read.data) > highest)
      fail($sformatf("%s: read %0d, outside %0d to %0d", name, read.data, lowest, highest));
  endfunction

  // Check a read with no reset
  function automatic void check_plain_read(string name, transfer_result read);
    if (!counter_read_sound(name, read))
      return;
    check_value(name, read, read.count_at_access - LATENCY_SLACK, read.count_at_completion + LATENCY_SLACK);
  endfunction

  // Read STATUS, done in its first access cycle
  task automatic read_status(output logic in_reset, output realtime setup_time);
    transfer_result status;

    @(posedge apb_pclk);
    apb_read(ADDRESS_STATUS, status);
    apb_idle();
    setup_time = status.setup_time;
    in_reset = status.data[0];
    if (!status.completed || status.access_cycles != 1 || status.error !== 1'b0)
      fail($sformatf("STATUS read at %0.3f ns: %0d access cycles, apb_pslverr %b", status.setup_time,
                     status.access_cycles, status.error));
    if ($isunknown(status.data[0])) begin
      fail($sformatf("STATUS read at %0.3f ns: bit 0 unknown", status.setup_time));
      in_reset = 1'bx;
    end
  endtask

  // Poll STATUS until bit 0 shows the wanted state
  task automatic wait_status(logic wanted, realtime deadline);
    logic in_reset;
    realtime setup_time;
    int polls;

    polls = 0;
    do begin
      read_status(in_reset, setup_time);
      polls++;
      if (in_reset !== wanted && setup_time >= deadline)
        fail($sformatf("STATUS read at %0.3f ns: bit 0 is %b, %b expected by %0.3f ns", setup_time, in_reset,
                       wanted, deadline));
    end while (in_reset !== wanted && polls < STATUS_POLLS);
    if (in_reset !== wanted)
      fail($sformatf("STATUS bit 0 not %b after %0d reads", wanted, polls));
  endtask

  // Trials

  int trials = 0;
  int trials_with_error = 0;
  int trials_without_error = 0;
  int across_reset = 0;
  int group_with_error = 0;
  int group_without_error = 0;
  int group_across_reset = 0;

  // Read the stall counter while the core reset falls at an offset from the read's setup edge
  task automatic run_trial(real offset);
    transfer_result read;
    transfer_result blocked;
    realtime fall_time;
    realtime remaining;
    int count_at_fall;
    string name;

    // Start once enough stall cycles are counted
    wait (stall_count >= START_COUNT);
    @(posedge apb_pclk);

    // Drop the core reset at the offset while the read runs
    fork
      begin
        #(apb_period_ns + offset);
        count_at_fall = stall_count;
        fall_time = $realtime;
        rst_n = 0;
      end
      begin
        @(posedge apb_pclk);
        apb_read(ADDRESS_STALL_CYCLES, read);
        apb_idle();
      end
    join

    name = $sformatf("trial %0d, reset at %0.3f ns from setup, %0d access cycles, count %0d at access, %0d at reset",
                     trials, fall_time - read.setup_time, read.access_cycles, read.count_at_access, count_at_fall);

    // Judge the outcome by where the reset fell
    if (counter_read_sound(name, read)) begin
      if (read.error) begin
        trials_with_error++;
        group_with_error++;
      end else begin
        trials_without_error++;
        group_without_error++;
      end

      if (fall_time < read.setup_time) begin
        if (!read.error)
          fail($sformatf("%s: reset before the setup phase, no apb_pslverr", name));
      end else if (fall_time < read.access_time) begin
        if (!read.error || read.access_cycles < 2)
          fail($sformatf("%s: reset in the setup phase, apb_pslverr %b without waiting", name, read.error));
      end else if (fall_time < read.completion_time) begin
        if (!read.error) begin
          check_value(name, read, read.count_at_access - LATENCY_SLACK, count_at_fall + RESET_REACH_EDGES);
          if (read.completion_time - fall_time >= ACTED_CYCLES * period_ns) begin
            across_reset++;
            group_across_reset++;
          end
        end
      end else begin
        check_value(name, read, read.count_at_access - LATENCY_SLACK, read.count_at_completion + LATENCY_SLACK);
      end
    end

    // Check the APB domain sees the core reset
    wait_status(1'b1, fall_time + MINIMUM_RESET_CYCLES * period_ns);

    // Read a counter in reset
    @(posedge apb_pclk);
    apb_read(ADDRESS_STALL_CYCLES, blocked);
    apb_idle();
    if (counter_read_sound($sformatf("trial %0d, read in reset", trials), blocked)) begin
      if (!blocked.error || blocked.access_cycles != 1 || blocked.data != 0)
        fail($sformatf("trial %0d, read in reset: apb_pslverr %b, read %0d, %0d access cycles", trials, blocked.error,
                       blocked.data, blocked.access_cycles));
    end

    // Hold the reset for its full length
    remaining = fall_time + RESET_CYCLES * period_ns - $realtime;
    if (remaining > 0)
      #(remaining);
    rst_n = 1;

    // Wait for the core to leave reset
    wait_status(1'b0, $realtime + WAIT_LIMIT_CYCLES * apb_period_ns);
    repeat (3) @(posedge apb_pclk);

    trials++;
  endtask

  // Sequence

  initial begin
    transfer_result first;
    transfer_result second;
    real offset;
    real group_start;

    void'($value$plusargs("period_ns=%f", period_ns));
    $display("counter read across a core reset, clk period %0.3f ns", period_ns);

    // Reset both domains, the APB one first out
    #(RESET_CYCLES * period_ns);
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1;
    repeat (5) @(posedge apb_pclk);
    wait_status(1'b1, $realtime);
    rst_n = 1;
    wait_status(1'b0, $realtime + WAIT_LIMIT_CYCLES * apb_period_ns);

    // Read the stall counter with no reset, alone and back to back
    for (int n = 1; n <= 3; n++) begin
      wait (stall_count >= START_COUNT * n);
      @(posedge apb_pclk);
      apb_read(ADDRESS_STALL_CYCLES, first);
      apb_idle();
      check_plain_read($sformatf("plain read %0d", n), first);
      $display("plain read %0d: %0d, count %0d to %0d, %0d access cycles", n, first.data, first.count_at_access,
               first.count_at_completion, first.access_cycles);
    end
    @(posedge apb_pclk);
    apb_read(ADDRESS_STALL_CYCLES, first);
    apb_read(ADDRESS_STALL_CYCLES, second);
    apb_idle();
    check_plain_read("first read back to back", first);
    check_plain_read("second read back to back", second);
    $display("back to back: %0d then %0d, %0d and %0d access cycles", first.data, second.data, first.access_cycles,
             second.access_cycles);

    // Sweep the reset across the read
    offset = OFFSET_FIRST;
    group_start = offset;
    while (offset <= OFFSET_LAST) begin
      run_trial(offset);
      offset += OFFSET_STEP;
      if (trials % PROGRESS_TRIALS == 0 || offset > OFFSET_LAST) begin
        $display("trials to %0d, reset %0.2f to %0.2f ns from setup: %0d with apb_pslverr, %0d without, %0d across an acting reset",
                 trials, group_start, offset - OFFSET_STEP, group_with_error, group_without_error, group_across_reset);
        group_start = offset;
        group_with_error = 0;
        group_without_error = 0;
        group_across_reset = 0;
      end
    end

    // Report outcomes and coverage
    $display("%0d trials: %0d with apb_pslverr, %0d without, %0d without after the reset had acted for %0d cycles",
             trials, trials_with_error, trials_without_error, across_reset, ACTED_CYCLES);
    if (across_reset < REQUIRED_ACROSS_RESET)
      fail($sformatf("only %0d reads completed without apb_pslverr across an acting reset, %0d needed", across_reset,
                     REQUIRED_ACROSS_RESET));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
