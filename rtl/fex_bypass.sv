// Source operand bypass

module fex_bypass (
  input  logic [4:0]   source,
  input  logic         use_immediate,
  input  logic [63:0]  immediate,
  input  logic [63:0]  copy_data,
  input  logic         own_write,
  input  logic [4:0]   own_rd,
  input  logic [63:0]  own_data,
  input  logic [7:0]   stage2_write,
  input  logic [39:0]  stage2_rd,
  input  logic [511:0] stage2_data,
  input  logic [7:0]   stage3_write,
  input  logic [39:0]  stage3_rd,
  input  logic [511:0] stage3_data,
  output logic [63:0]  operand
);

  logic       own_hit;
  logic [7:0] stage2_hit;
  logic [7:0] stage3_hit;
  logic       register_select;
  logic       own_select;
  logic [7:0] stage2_select;
  logic [7:0] stage3_select;
  logic       copy_select;

  // Match kept results
  assign own_hit = own_write & (own_rd == source);

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      stage2_hit[entry] = stage2_write[entry] & (stage2_rd[5*entry +: 5] == source);
      stage3_hit[entry] = stage3_write[entry] & (stage3_rd[5*entry +: 5] == source);
    end
  end

  // Youngest result first
  assign register_select = ~use_immediate;
  assign own_select = register_select & own_hit;
  assign stage2_select = {8{register_select & ~own_hit}} & stage2_hit;
  assign stage3_select = {8{register_select & ~own_hit & ~|stage2_hit}} & stage3_hit;
  assign copy_select = register_select & ~own_hit & ~|stage2_hit & ~|stage3_hit;

  // Combine one-hot sources
  always_comb begin
    operand = {64{use_immediate}} & immediate;
    operand = operand | ({64{own_select}} & own_data);
    operand = operand | ({64{copy_select}} & copy_data);
    for (int entry = 0; entry < 8; entry++) begin
      operand = operand | ({64{stage2_select[entry]}} & stage2_data[64*entry +: 64]);
      operand = operand | ({64{stage3_select[entry]}} & stage3_data[64*entry +: 64]);
    end
  end

endmodule
