// Issue registers
module fex_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,
  input  logic         flush,
  input  logic [7:0]   group_valid,
  input  logic [767:0] group_op,
  input  logic [7:0]   execute,
  input  logic [7:0]   mark,
  output logic [7:0]   issue_valid,
  output logic [767:0] issue_op,
  output logic [7:0]   issue_execute,
  output logic [7:0]   issue_mark
);

  logic       stage_enable;
  logic [7:0] lane_clock;

  assign stage_enable = ~stall | flush;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic        slot_valid;
    logic [95:0] slot_op;
    logic        slot_execute;
    logic        slot_mark;

    fex_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      if (!rst_n || flush) begin
        slot_valid <= 1'b0;
      end else begin
        slot_valid <= group_valid[lane];
      end
    end

    always_ff @(posedge lane_clock[lane]) begin
      slot_op <= group_op[96*lane +: 96];
      slot_execute <= execute[lane];
      slot_mark <= mark[lane];
    end

    assign issue_valid[lane] = slot_valid;
    assign issue_op[96*lane +: 96] = slot_op;
    assign issue_execute[lane] = slot_execute;
    assign issue_mark[lane] = slot_mark;
  end

endmodule
