// Control outputs known after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime APB_PERIOD = 10.0ns;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RESET_LATENCY = 4;
  localparam int CORE_RUN_CYCLES = 200;
  localparam int APB_RUN_CYCLES = 12;
  localparam int SHOWN_ERRORS = 10;

  logic         clk;
  logic         rst_n;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         dec_ready;
  logic [7:0]   sch_valid;
  logic [767:0] sch_op;
  logic [7:0]   sch_done;
  logic [7:0]   sch_taken;
  logic [31:0]  scan_out;

  // Design under test, every input at a known value
  fex_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dec_valid   (8'd0),
    .dec_op      ('0),
    .dec_ready   (dec_ready),
    .sch_valid   (sch_valid),
    .sch_op      (sch_op),
    .sch_done    (sch_done),
    .sch_taken   (sch_taken),
    .sch_ready   (1'b1),
    .sch_flush   (1'b0),
    .wb_valid    (4'd0),
    .wb_rd       ('0),
    .wb_tag      ('0),
    .wb_data     ('0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_clk0   (1'b0),
    .scan_clk1   (1'b0),
    .scan_clk2   (1'b0),
    .scan_clk3   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Checks from the edge by which each reset has acted
  int core_edges;
  int apb_edges;
  int core_samples;
  int apb_samples;
  int unknowns;
  bit running;

  task automatic report(input string name, input logic [7:0] value);
    if (unknowns < SHOWN_ERRORS) begin
      $display("xcheck: %s is %b at %0.3f ns", name, value, $realtime);
    end
    unknowns++;
  endtask

  always @(posedge clk) begin
    core_edges++;
  end

  always @(posedge apb_pclk) begin
    apb_edges++;
  end

  always @(negedge clk) begin
    if (running && core_edges >= RESET_LATENCY) begin
      core_samples++;
      if ($isunknown(dec_ready)) report("dec_ready", 8'(dec_ready));
      if ($isunknown(sch_valid)) report("sch_valid", sch_valid);
      if ($isunknown(sch_done)) report("sch_done", sch_done);
      if ($isunknown(sch_taken)) report("sch_taken", sch_taken);
    end
  end

  always @(negedge apb_pclk) begin
    if (running && apb_edges >= RESET_LATENCY) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report("apb_pready", 8'(apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", 8'(apb_pslverr));
    end
  end

  // One APB read, waiting a bounded time for its answer
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    $display("xcheck: APB read of 0x%03h gave %h, pready %b, pslverr %b after %0d cycles", address,
             apb_prdata, apb_pready, apb_pslverr, waited);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Both resets at their minimum lengths, then idle and two reads
  initial begin
    core_edges = 0;
    apb_edges = 0;
    core_samples = 0;
    apb_samples = 0;
    unknowns = 0;
    running = 1'b1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    $display("xcheck: both resets low, core for %0d cycles, APB for %0d", CORE_RESET_CYCLES, APB_RESET_CYCLES);

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: core reset released at %0.3f ns", $realtime);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        $display("xcheck: APB reset released at %0.3f ns", $realtime);
      end
    join

    repeat (CORE_RUN_CYCLES) @(posedge clk);
    apb_read(12'h008);
    apb_read(12'h000);
    repeat (APB_RUN_CYCLES) @(posedge apb_pclk);
    running = 1'b0;

    $display("xcheck: %0d core samples, %0d APB samples, %0d unknown", core_samples, apb_samples, unknowns);
    if (core_samples > 0 && apb_samples > 0 && unknowns == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
      $error("control outputs unknown");
    end
    $finish;
  end

endmodule
