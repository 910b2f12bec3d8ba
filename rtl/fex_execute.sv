// Lane execute datapath

module fex_execute (
  input  logic         valid,
  input  logic         execute,
  input  logic         mark,
  input  logic [95:0]  op,
  input  logic [63:0]  copy_data1,
  input  logic [63:0]  copy_data2,
  input  logic         own_write,
  input  logic [4:0]   own_rd,
  input  logic [63:0]  own_data,
  input  logic [7:0]   stage2_write,
  input  logic [39:0]  stage2_rd,
  input  logic [511:0] stage2_data,
  input  logic [7:0]   stage3_write,
  input  logic [39:0]  stage3_rd,
  input  logic [511:0] stage3_data,
  output logic [95:0]  result_op,
  output logic         result_done,
  output logic         result_taken,
  output logic         result_write
);

  logic [3:0]  class_code;
  logic [3:0]  function_code;
  logic [63:0] immediate;
  logic        word;
  logic        use_immediate;
  logic        branch;
  logic        move;
  logic        subtract;
  logic [63:0] operand1;
  logic [63:0] operand2;
  logic [63:0] addend;
  logic [64:0] sum;
  logic        equal;
  logic        less_unsigned;
  logic        less_signed;
  logic [5:0]  shift_amount;
  logic        shift_fill;
  logic [63:0] right_input;
  logic [63:0] shift_right;
  logic [63:0] shift_left;
  logic [63:0] sized_result;
  logic [63:0] full_result;
  logic [63:0] result;
  logic        condition;
  logic        executed;
  logic        replace;

  // Decode class
  assign class_code = op[7:4];
  assign function_code = op[3:0];
  assign immediate = op[71:8];
  assign word = (class_code == 4'd2) | (class_code == 4'd3);
  assign use_immediate = (class_code == 4'd1) | (class_code == 4'd3);
  assign branch = class_code == 4'd4;
  assign move = class_code == 4'd5;
  assign subtract = branch | (function_code == 4'd8) | (function_code[3:1] == 3'b001);

  // Select operands
  fex_bypass u_bypass1 (
    .source        (op[81:77]),
    .use_immediate (1'b0),
    .immediate     (immediate),
    .copy_data     (copy_data1),
    .own_write     (own_write),
    .own_rd        (own_rd),
    .own_data      (own_data),
    .stage2_write  (stage2_write),
    .stage2_rd     (stage2_rd),
    .stage2_data   (stage2_data),
    .stage3_write  (stage3_write),
    .stage3_rd     (stage3_rd),
    .stage3_data   (stage3_data),
    .operand       (operand1)
  );

  fex_bypass u_bypass2 (
    .source        (op[86:82]),
    .use_immediate (use_immediate),
    .immediate     (immediate),
    .copy_data     (copy_data2),
    .own_write     (own_write),
    .own_rd        (own_rd),
    .own_data      (own_data),
    .stage2_write  (stage2_write),
    .stage2_rd     (stage2_rd),
    .stage2_data   (stage2_data),
    .stage3_write  (stage3_write),
    .stage3_rd     (stage3_rd),
    .stage3_data   (stage3_data),
    .operand       (operand2)
  );

  // Add, subtract and compare
  assign addend = operand2 ^ {64{subtract}};
  assign sum = {1'b0, operand1} + {1'b0, addend} + {64'd0, subtract};
  assign equal = operand1 == operand2;
  assign less_unsigned = ~sum[64];
  assign less_signed = (operand1[63] ^ operand2[63]) ? operand1[63] : less_unsigned;

  // Shift
  assign shift_amount = word ? {1'b0, operand2[4:0]} : operand2[5:0];
  assign shift_fill = function_code[3] & (word ? operand1[31] : operand1[63]);
  assign right_input = word ? {{32{shift_fill}}, operand1[31:0]} : operand1;
  assign shift_right = 64'($signed({shift_fill, right_input}) >>> shift_amount);
  assign shift_left = operand1 << shift_amount;

  // Pick the result
  always_comb begin
    case (function_code[2:0])
      3'd0:    full_result = sum[63:0];
      3'd1:    full_result = shift_left;
      3'd2:    full_result = {63'd0, less_signed};
      3'd3:    full_result = {63'd0, less_unsigned};
      3'd4:    full_result = operand1 ^ operand2;
      3'd5:    full_result = shift_right;
      3'd6:    full_result = operand1 | operand2;
      default: full_result = operand1 & operand2;
    endcase
  end

  assign sized_result = word ? {{32{full_result[31]}}, full_result[31:0]} : full_result;
  assign result = move ? immediate : sized_result;

  // Branch outcome
  always_comb begin
    case (function_code[2:1])
      2'd0:    condition = equal ^ function_code[0];
      2'd2:    condition = less_signed ^ function_code[0];
      2'd3:    condition = less_unsigned ^ function_code[0];
      default: condition = 1'b0;
    endcase
  end

  // Form the R1 slot
  assign executed = valid & execute;
  assign replace = executed & ~branch;
  assign result_op = replace ? {op[95:72], result, op[7:0]} : op;
  assign result_done = executed;
  assign result_taken = executed & branch & condition;
  assign result_write = executed & mark;

endmodule
