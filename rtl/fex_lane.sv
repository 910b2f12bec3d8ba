// Lane tile

module fex_lane #(
  parameter int BYPASS_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         stall,
  input  logic         flush,
  input  logic         in_valid,
  input  logic [95:0]  in_op,
  input  logic         in_execute,
  input  logic         in_mark,
  input  logic [6:0]   remote_write,
  input  logic [34:0]  remote_rd,
  input  logic [447:0] remote_data,
  input  logic [19:0]  wb_rd,
  input  logic [255:0] wb_data,
  input  logic [3:0]   wb_accept,
  output logic         out_valid,
  output logic [95:0]  out_op,
  output logic         out_done,
  output logic         out_taken,
  output logic         out_write
);

  logic         stage_enable;
  logic         input_clk;
  logic         result_clk;
  logic         slot_valid;
  logic [95:0]  slot_op;
  logic         slot_execute;
  logic         slot_mark;
  logic [95:0]  result_op;
  logic         result_done;
  logic         result_taken;
  logic         result_write;
  logic [7:0]   broadcast_write;
  logic [39:0]  broadcast_rd;
  logic [511:0] broadcast_data;
  logic [7:0]   stage2_write;
  logic [39:0]  stage2_rd;
  logic [511:0] stage2_data;
  logic [7:0]   stage3_write;
  logic [39:0]  stage3_rd;
  logic [511:0] stage3_data;
  logic [7:0]   last_write;
  logic [39:0]  last_rd;
  logic [511:0] last_data;
  logic         advanced;
  logic [7:0]   group_write;
  logic [19:0]  writeback_rd;
  logic [255:0] writeback_data;
  logic [63:0]  copy_data1;
  logic [63:0]  copy_data2;

  // Scan is stitched after synthesis
  assign scan_out = 4'd0;

  // Stage clock enable
  assign stage_enable = ~stall | flush | ~rst_n;

  // Input register
  fex_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n || flush) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    slot_op <= in_op;
    slot_execute <= in_execute;
    slot_mark <= in_mark;
  end

  // Execute
  fex_execute u_execute (
    .valid        (slot_valid),
    .execute      (slot_execute),
    .mark         (slot_mark),
    .op           (slot_op),
    .copy_data1   (copy_data1),
    .copy_data2   (copy_data2),
    .own_write    (out_write),
    .own_rd       (out_op[76:72]),
    .own_data     (out_op[71:8]),
    .stage2_write (stage2_write),
    .stage2_rd    (stage2_rd),
    .stage2_data  (stage2_data),
    .stage3_write (stage3_write),
    .stage3_rd    (stage3_rd),
    .stage3_data  (stage3_data),
    .result_op    (result_op),
    .result_done  (result_done),
    .result_taken (result_taken),
    .result_write (result_write)
  );

  // Result register R1
  fex_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      out_done <= 1'b0;
      out_taken <= 1'b0;
      out_write <= 1'b0;
    end else begin
      out_valid <= slot_valid;
      out_done <= result_done;
      out_taken <= result_taken;
      out_write <= result_write;
    end
  end

  always_ff @(posedge result_clk) begin
    out_op <= result_op;
  end

  // Own result first, then remote lanes
  assign broadcast_write = {remote_write, out_write};
  assign broadcast_rd = {remote_rd, out_op[76:72]};
  assign broadcast_data = {remote_data, out_op[71:8]};

  // Kept stage 2
  if (BYPASS_DEPTH >= 2) begin : g_stage2
    logic stage2_clk;

    fex_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      if (!rst_n || flush) begin
        stage2_write <= '0;
      end else begin
        stage2_write <= broadcast_write;
      end
    end

    always_ff @(posedge stage2_clk) begin
      stage2_rd <= broadcast_rd;
      stage2_data <= broadcast_data;
    end
  end else begin : g_no_stage2
    assign stage2_write = '0;
    assign stage2_rd = '0;
    assign stage2_data = '0;
  end

  // Kept stage 3
  if (BYPASS_DEPTH >= 3) begin : g_stage3
    logic stage3_clk;

    fex_clock_gate u_stage3_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
      if (!rst_n || flush) begin
        stage3_write <= '0;
      end else begin
        stage3_write <= stage2_write;
      end
    end

    always_ff @(posedge stage3_clk) begin
      stage3_rd <= stage2_rd;
      stage3_data <= stage2_data;
    end
  end else begin : g_no_stage3
    assign stage3_write = '0;
    assign stage3_rd = '0;
    assign stage3_data = '0;
  end

  // Pick the last kept stage
  if (BYPASS_DEPTH >= 3) begin : g_last3
    assign last_write = stage3_write;
    assign last_rd = stage3_rd;
    assign last_data = stage3_data;
  end else if (BYPASS_DEPTH == 2) begin : g_last2
    assign last_write = stage2_write;
    assign last_rd = stage2_rd;
    assign last_data = stage2_data;
  end else begin : g_last1
    assign last_write = broadcast_write;
    assign last_rd = broadcast_rd;
    assign last_data = broadcast_data;
  end

  // A held stage must not write the copy again, so the write follows only an advancing cycle
  always_ff @(posedge clk) begin
    advanced <= rst_n & ~stall;
  end

  assign group_write = last_write & {8{advanced}};

  // Write-back register
  always_ff @(posedge clk) begin
    writeback_rd <= wb_rd;
    writeback_data <= wb_data;
  end

  // Register file copy
  fex_regfile u_regfile (
    .clk             (clk),
    .scan_en         (scan_en),
    .group_write     (group_write),
    .group_rd        (last_rd),
    .group_data      (last_data),
    .writeback_write (wb_accept),
    .writeback_rd    (writeback_rd),
    .writeback_data  (writeback_data),
    .read_row1       (slot_op[81:77]),
    .read_row2       (slot_op[86:82]),
    .read_data1      (copy_data1),
    .read_data2      (copy_data2)
  );

endmodule
