// Decode-time scoreboard
module fex_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,
  input  logic         flush,
  input  logic [7:0]   group_valid,
  input  logic [767:0] group_op,
  input  logic [7:0]   lane_allowed,
  input  logic [3:0]   arrived_valid,
  input  logic [19:0]  arrived_rd,
  input  logic [35:0]  arrived_tag,
  output logic [7:0]   execute,
  output logic [7:0]   mark,
  output logic [3:0]   wb_accept,
  output logic [3:0]   wb_drop
);

  // Legal functions by class
  localparam logic [15:0] AluRegisterFunctions = 16'h21FF;
  localparam logic [15:0] AluImmediateFunctions = 16'h20FF;
  localparam logic [15:0] AluRegisterWordFunctions = 16'h2123;
  localparam logic [15:0] AluImmediateWordFunctions = 16'h2023;
  localparam logic [15:0] BranchFunctions = 16'h00F3;

  logic        advance;
  logic        group_clock;

  // Register state, indexed by register number with x0's bit held at zero
  logic [31:0] pending;
  logic [31:0] known;
  logic [8:0]  tag [1:31];
  // Lanes that may not read the register yet: set for all but the writer's lane when the
  // youngest writer executed in the previous advancing cycle
  logic [7:0]  blocked [1:31];

  // Slot fields
  logic [3:0]  op_class [8];
  logic [3:0]  op_function [8];
  logic [4:0]  rd [8];
  logic [4:0]  rs1 [8];
  logic [4:0]  rs2 [8];
  logic [8:0]  op_tag [8];
  logic [7:0]  legal;
  logic [7:0]  executable;
  logic [7:0]  reads_rs1;
  logic [7:0]  reads_rs2;
  logic [7:0]  writer;

  // Readiness
  logic [31:0] ready_column [8];
  logic [7:0]  older_writes_rs1;
  logic [7:0]  older_writes_rs2;
  logic [7:0]  rs1_ready;
  logic [7:0]  rs2_ready;

  // Group update
  logic [7:0]  younger_writes_rd;
  logic [7:0]  writer_hit [1:31];
  logic [7:0]  youngest [1:31];
  logic [31:0] group_writes;
  logic [31:0] youngest_executed;
  logic [8:0]  youngest_tag [1:31];
  logic [31:0] pending_next;

  // Write-back check
  logic [3:0]  check_valid;
  logic [31:0] check_select [4];
  logic [8:0]  check_tag [4];
  // Equal register numbers for each pair of ports, lower port in the low bits
  logic [5:0]  check_pair_same;
  logic [8:0]  stored_tag [4];
  logic [3:0]  candidate;
  logic [3:0]  accept;
  logic [31:0] release_register;

  assign advance = ~stall;

  // Decode each slot
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      op_class[slot] = group_op[96*slot+4 +: 4];
      op_function[slot] = group_op[96*slot +: 4];
      rd[slot] = group_op[96*slot+72 +: 5];
      rs1[slot] = group_op[96*slot+77 +: 5];
      rs2[slot] = group_op[96*slot+82 +: 5];
      op_tag[slot] = group_op[96*slot+87 +: 9];
      case (op_class[slot])
        4'd0: legal[slot] = AluRegisterFunctions[op_function[slot]];
        4'd1: legal[slot] = AluImmediateFunctions[op_function[slot]];
        4'd2: legal[slot] = AluRegisterWordFunctions[op_function[slot]];
        4'd3: legal[slot] = AluImmediateWordFunctions[op_function[slot]];
        4'd4: legal[slot] = BranchFunctions[op_function[slot]];
        default: legal[slot] = 1'b0;
      endcase
      executable[slot] = legal[slot] | (op_class[slot] == 4'd5);
      reads_rs1[slot] = legal[slot];
      reads_rs2[slot] = legal[slot] & ~op_class[slot][0];
      writer[slot] = group_valid[slot] & (rd[slot] != 5'd0) & (op_class[slot] != 4'd7) & ~(op_class[slot] == 4'd4 & legal[slot]);
    end
  end

  // Ready per register and lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      ready_column[lane][0] = 1'b1;
      for (int r = 1; r < 32; r++) begin
        ready_column[lane][r] = ~pending[r] & ~blocked[r][lane];
      end
    end
  end

  // Older writers in the group
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      older_writes_rs1[slot] = 1'b0;
      older_writes_rs2[slot] = 1'b0;
      for (int older = 0; older < slot; older++) begin
        older_writes_rs1[slot] = older_writes_rs1[slot] | (writer[older] & (rd[older] == rs1[slot]));
        older_writes_rs2[slot] = older_writes_rs2[slot] | (writer[older] & (rd[older] == rs2[slot]));
      end
    end
  end

  // Execute decision
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      rs1_ready[slot] = ready_column[slot][rs1[slot]] & ~older_writes_rs1[slot];
      rs2_ready[slot] = ready_column[slot][rs2[slot]] & ~older_writes_rs2[slot];
      execute[slot] = group_valid[slot] & executable[slot] & (rs1_ready[slot] | ~reads_rs1[slot]) & (rs2_ready[slot] | ~reads_rs2[slot]) & lane_allowed[slot];
    end
  end

  // Mark the youngest writers
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      younger_writes_rd[slot] = 1'b0;
      for (int younger = slot + 1; younger < 8; younger++) begin
        younger_writes_rd[slot] = younger_writes_rd[slot] | (writer[younger] & (rd[younger] == rd[slot]));
      end
      mark[slot] = writer[slot] & ~younger_writes_rd[slot];
    end
  end

  // Youngest writer of each register
  always_comb begin
    group_writes[0] = 1'b0;
    youngest_executed[0] = 1'b0;
    for (int r = 1; r < 32; r++) begin
      for (int slot = 0; slot < 8; slot++) begin
        writer_hit[r][slot] = writer[slot] & (rd[slot] == r[4:0]);
        youngest[r][slot] = mark[slot] & (rd[slot] == r[4:0]);
      end
      group_writes[r] = |writer_hit[r];
      youngest_executed[r] = |(youngest[r] & execute);
      youngest_tag[r] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        youngest_tag[r] = youngest_tag[r] | (op_tag[slot] & {9{youngest[r][slot]}});
      end
    end
  end

  // Pending bits stay clocked in a stall, because write-back releases go on
  always_comb begin
    pending_next[0] = 1'b0;
    for (int r = 1; r < 32; r++) begin
      if (advance && group_writes[r]) begin
        pending_next[r] = ~youngest_executed[r];
      end else begin
        pending_next[r] = pending[r] & ~release_register[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= 32'hFFFF_FFFE;
    end else begin
      pending <= pending_next;
    end
  end

  // Group fields update only on advance
  fex_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (advance | flush),
    .test_enable (test_enable),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (!rst_n || flush) begin
      known <= '0;
      for (int r = 1; r < 32; r++) begin
        blocked[r] <= '0;
      end
    end else begin
      known <= {known[31:1] | (group_writes[31:1] & ~youngest_executed[31:1]), 1'b0};
      for (int r = 1; r < 32; r++) begin
        blocked[r] <= {8{youngest_executed[r]}} & ~youngest[r];
      end
    end
  end

  always_ff @(posedge group_clock) begin
    for (int r = 1; r < 32; r++) begin
      if (group_writes[r]) begin
        tag[r] <= youngest_tag[r];
      end
    end
  end

  // Write-back check register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= arrived_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      check_select[port][0] <= 1'b0;
      for (int r = 1; r < 32; r++) begin
        check_select[port][r] <= arrived_rd[5*port +: 5] == r[4:0];
      end
      check_tag[port] <= arrived_tag[9*port +: 9];
      for (int lower = 0; lower < port; lower++) begin
        check_pair_same[port*(port-1)/2 + lower] <= arrived_rd[5*port +: 5] == arrived_rd[5*lower +: 5];
      end
    end
  end

  // Compare against the scoreboard
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      stored_tag[port] = '0;
      for (int r = 1; r < 32; r++) begin
        stored_tag[port] = stored_tag[port] | (tag[r] & {9{check_select[port][r]}});
      end
      // A group that writes the register wins over its write-back, even while stalled
      candidate[port] = check_valid[port] & ~flush & (|(check_select[port][31:1] & pending[31:1] & known[31:1] & ~group_writes[31:1])) & (stored_tag[port] == check_tag[port]);
    end
  end

  // Lowest port wins a register
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      accept[port] = candidate[port];
      for (int lower = 0; lower < port; lower++) begin
        accept[port] = accept[port] & ~(candidate[lower] & check_pair_same[port*(port-1)/2 + lower]);
      end
    end
  end

  always_comb begin
    release_register = '0;
    for (int port = 0; port < 4; port++) begin
      release_register = release_register | (check_select[port] & {32{accept[port]}});
    end
  end

  // Accept register to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_accept <= '0;
      wb_drop <= '0;
    end else begin
      wb_accept <= accept;
      wb_drop <= check_valid & ~accept;
    end
  end

endmodule
