// Decode input register
module fex_decode_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,
  input  logic         flush,
  input  logic [7:0]   dec_valid,
  input  logic [767:0] dec_op,
  output logic         dec_ready,
  output logic [7:0]   group_valid,
  output logic [767:0] group_op
);

  logic         stage_enable;
  logic         skid_load;
  logic         skid_full;
  logic         skid_full_next;
  logic         offered;
  logic [7:0]   stage_clock;
  logic [7:0]   skid_clock;

  assign stage_enable = ~stall | flush;
  assign skid_load = stall & dec_ready;
  assign offered = dec_ready & (|dec_valid);

  // Fill the skid while stalled, drain it on advance
  assign skid_full_next = ~flush & stall & (skid_full | offered);

  // Skid state and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      skid_full <= skid_full_next;
      dec_ready <= ~skid_full_next;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot

    logic        decode_valid;
    logic [95:0] decode_op;
    logic        skid_slot_valid;
    logic [95:0] skid_slot_op;

    // Gate each slot's registers
    fex_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[slot])
    );

    fex_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (test_enable),
      .gated_clk   (skid_clock[slot])
    );

    // Decode register
    always_ff @(posedge stage_clock[slot]) begin
      if (!rst_n || flush) begin
        decode_valid <= 1'b0;
      end else if (skid_full) begin
        decode_valid <= skid_slot_valid;
      end else begin
        decode_valid <= dec_ready & dec_valid[slot];
      end
    end

    always_ff @(posedge stage_clock[slot]) begin
      if (skid_full) begin
        decode_op <= skid_slot_op;
      end else begin
        decode_op <= dec_op[96*slot +: 96];
      end
    end

    // Skid group
    always_ff @(posedge skid_clock[slot]) begin
      skid_slot_valid <= dec_valid[slot];
      skid_slot_op <= dec_op[96*slot +: 96];
    end

    assign group_valid[slot] = decode_valid;
    assign group_op[96*slot +: 96] = decode_op;
  end

endmodule
