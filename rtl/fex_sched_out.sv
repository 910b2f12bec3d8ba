// Scheduler output register
module fex_sched_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   lane_valid,
  input  logic [767:0] lane_op,
  input  logic [7:0]   lane_done,
  input  logic [7:0]   lane_taken,
  input  logic         sch_ready,
  input  logic         sch_flush,
  output logic [7:0]   sch_valid,
  output logic [767:0] sch_op,
  output logic [7:0]   sch_done,
  output logic [7:0]   sch_taken,
  output logic         stall,
  output logic         flush
);

  logic         advance;
  logic         output_full;
  logic         output_free;
  logic         output_load;
  logic         skid_full;
  logic         skid_load;
  logic [7:0]   skid_valid;
  logic [7:0]   output_clock;
  logic [7:0]   skid_clock;

  assign advance = ~stall;

  // The scheduler takes or finds no group
  assign output_free = ~output_full | sch_ready;
  assign output_load = output_free | flush | ~rst_n;
  assign skid_load = advance & ~output_free;

  // Stall and flush registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      flush <= 1'b0;
    end else begin
      stall <= output_full & ~sch_ready & ~flush;
      flush <= sch_flush;
    end
  end

  // Occupancy of both groups
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      output_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (output_free) begin
        output_full <= skid_full ? (|skid_valid) : (advance & (|lane_valid));
      end
      skid_full <= ~output_free & (skid_full | (advance & (|lane_valid)));
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic        output_valid;
    logic [95:0] output_op;
    logic        output_done;
    logic        output_taken;
    logic        skid_slot_valid;
    logic [95:0] skid_slot_op;
    logic        skid_slot_done;
    logic        skid_slot_taken;

    fex_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (test_enable),
      .gated_clk   (output_clock[lane])
    );

    fex_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (test_enable),
      .gated_clk   (skid_clock[lane])
    );

    // Output register
    always_ff @(posedge output_clock[lane]) begin
      if (!rst_n || flush) begin
        output_valid <= 1'b0;
        output_done <= 1'b0;
        output_taken <= 1'b0;
      end else if (skid_full) begin
        output_valid <= skid_slot_valid;
        output_done <= skid_slot_done;
        output_taken <= skid_slot_taken;
      end else begin
        output_valid <= advance & lane_valid[lane];
        output_done <= advance & lane_done[lane];
        output_taken <= advance & lane_taken[lane];
      end
    end

    always_ff @(posedge output_clock[lane]) begin
      if (skid_full) begin
        output_op <= skid_slot_op;
      end else begin
        output_op <= lane_op[96*lane +: 96];
      end
    end

    // Skid group
    always_ff @(posedge skid_clock[lane]) begin
      skid_slot_valid <= lane_valid[lane];
      skid_slot_op <= lane_op[96*lane +: 96];
      skid_slot_done <= lane_done[lane];
      skid_slot_taken <= lane_taken[lane];
    end

    assign sch_valid[lane] = output_valid;
    assign sch_op[96*lane +: 96] = output_op;
    assign sch_done[lane] = output_done;
    assign sch_taken[lane] = output_taken;
    assign skid_valid[lane] = skid_slot_valid;
  end

endmodule
