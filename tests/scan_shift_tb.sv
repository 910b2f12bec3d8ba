// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TILE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 32;
`endif
  localparam realtime PERIOD = 4.0ns;
  localparam realtime PAIR_OFFSET = 1.0ns;
  localparam realtime STROBE = 3.9ns;
  localparam realtime DRIVE = 0.8ns;
  localparam int SHOWN_ERRORS = 8;

  logic [3:0]        scan_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int max_length;
  int scan_flops;
  int seed;

  // Design under test
`ifdef SCAN_TILE
  fex_lane dut (
    .clk          (scan_clock[0]),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .stall        (1'b0),
    .flush        (1'b0),
    .in_valid     (1'b0),
    .in_op        ('0),
    .in_execute   (1'b0),
    .in_mark      (1'b0),
    .remote_write ('0),
    .remote_rd    ('0),
    .remote_data  ('0),
    .wb_rd        ('0),
    .wb_data      ('0),
    .wb_accept    ('0),
    .out_valid    (),
    .out_op       (),
    .out_done     (),
    .out_taken    (),
    .out_write    ()
  );
`else
  fex_cluster dut (
    .clk         (1'b0),
    .rst_n       (1'b1),
    .dec_valid   ('0),
    .dec_op      ('0),
    .dec_ready   (),
    .sch_valid   (),
    .sch_op      (),
    .sch_done    (),
    .sch_taken   (),
    .sch_ready   (1'b1),
    .sch_flush   (1'b0),
    .wb_valid    ('0),
    .wb_rd       ('0),
    .wb_tag      ('0),
    .wb_data     ('0),
    .apb_pclk    (1'b0),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_clk0   (scan_clock[0]),
    .scan_clk1   (scan_clock[1]),
    .scan_clk2   (scan_clock[2]),
    .scan_clk3   (scan_clock[3]),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Shift clocks, pair p rising p ns into each period.
  // Without delays every flop takes its scan input at the instant of its clock
  // edge. Within one pair all flops sample before any of them changes, as a
  // hold-clean layout does. Between pairs the edges stand 1 ns apart, so a bit
  // that hops from a later pair into an earlier one is taken in the next cycle,
  // as on silicon, while a hop from an earlier pair into a later one is taken
  // in the same cycle and the chain loses a bit. That run shows connectivity,
  // order, inversion, the shift path through the clock muxes and gates, and the
  // length of each chain. With delays annotated from the layout, the cells'
  // setup and hold checks also act, and clock skew and insertion are simulated.
  for (genvar pair = 0; pair < 4; pair++) begin : g_clock
    initial begin
      scan_clock[pair] = 1'b0;
      #(PERIOD + pair * PAIR_OFFSET);
      forever begin
        scan_clock[pair] = 1'b1;
        #(PERIOD / 2);
        scan_clock[pair] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // Strobe once a period, after every pair's edge and just before pair 0's
  // next one. Drive each chain 0.8 ns after the edge of its tile's pair. That
  // is later than the clock reaches the registers, with less than 600 ps of
  // insertion, and earlier than 1 ns after it, which is where the shift
  // constraints let the scan inputs change. A bit chosen in one period is
  // taken in the period after the next.
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] sampled;
  int period;

  function automatic int pair_of(int chain);
`ifdef SCAN_TILE
    return 0;
`else
    return chain / 8;
`endif
  endfunction

  task automatic shift(input logic [CHAINS-1:0] bits);
    #(PERIOD);
    period++;
    sampled = scan_out;
    driven[period] = bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] <= #(PERIOD - STROBE + pair_of(chain) * PAIR_OFFSET + DRIVE) bits[chain];
    end
  endtask

  // Chain measurements
  logic [CHAINS-1:0] inverting;
  logic [CHAINS-1:0] broken;
  int length [CHAINS];
  int errors [CHAINS];
  int failures;

  initial begin
    int ones_start;
    int pattern_start;
    int longest;
    int total;
    int pending;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("scan shift: FAIL, no +max_length given");
      $fatal(1);
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan shift: FAIL, no +scan_flops given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    driven = new[6 * max_length + 16];
    failures = 0;
    broken = '0;
    scan_in = '0;
    period = 0;
    driven[0] = '0;
    #(STROBE);
    $display("scan shift: %0d chains, %0d scan flops in the netlist, bound %0d per chain",
             CHAINS, scan_flops, max_length);

    // Flush zeros and read each chain's polarity
    $display("scan shift: flushing zeros for %0d cycles", max_length);
    repeat (max_length) shift('0);
    shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      errors[chain] = 0;
      inverting[chain] = sampled[chain];
      if ($isunknown(sampled[chain])) begin
        $display("scan shift: chain %0d gives %b after the zero flush", chain, sampled[chain]);
        broken[chain] = 1'b1;
        failures++;
      end
    end

    // Flush ones and time each chain's first changed bit
    $display("scan shift: flushing ones to measure the chains");
    ones_start = period;
    pending = CHAINS - $countones(broken);
    while (pending > 0 && period - ones_start <= max_length) begin
      shift('1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!broken[chain] && length[chain] == 0 && sampled[chain] !== inverting[chain]) begin
          length[chain] = period - 2 - ones_start;
          if (sampled[chain] !== ~inverting[chain]) begin
            $display("scan shift: chain %0d gives %b while flushing ones", chain, sampled[chain]);
            broken[chain] = 1'b1;
            failures++;
          end
          pending--;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!broken[chain] && length[chain] == 0) begin
        $display("scan shift: chain %0d passes no bit within %0d cycles", chain, max_length);
        broken[chain] = 1'b1;
        failures++;
      end
    end

    // Report lengths and check them against the netlist.
    // A chain that loses a bit still passes its patterns at the shorter length,
    // so the lengths must add up to the scan flops of the netlist.
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!broken[chain]) begin
        $display("scan shift: chain %0d length %0d, %s", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting");
        total += length[chain];
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end
    if (broken == '0 && total != scan_flops) begin
      $display("scan shift: the chains hold %0d bits, but the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end

    // Load alternating bits, then random bits, then unload them
    $display("scan shift: shifting alternating and random patterns for %0d cycles", 3 * longest + 2);
    pattern_start = period;
    for (int step = 0; step < 3 * longest + 2; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < longest || step > 2 * longest) begin
          bits[chain] = (step + chain) % 2;
        end else begin
          bits[chain] = $urandom % 2;
        end
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (broken[chain]) begin
          continue;
        end
        expected = driven[period - length[chain] - 1][chain] ^ inverting[chain];
        if (sampled[chain] !== expected) begin
          if (errors[chain] < SHOWN_ERRORS) begin
            $display("scan shift: chain %0d cycle %0d gives %b, expected %b", chain,
                     period - 2 - pattern_start, sampled[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    // Sum up
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("scan shift: chain %0d has %0d wrong bits", chain, errors[chain]);
        failures++;
      end
    end
    $display("scan shift: %0d chains, %0d bits, longest %0d, %0d broken", CHAINS, total, longest,
             $countones(broken));
    if (failures == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL, %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
