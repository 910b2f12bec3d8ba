// Write-back input registers
module fex_writeback_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   wb_valid,
  input  logic [19:0]  wb_rd,
  input  logic [35:0]  wb_tag,
  input  logic [255:0] wb_data,
  output logic [3:0]   arrived_valid,
  output logic [19:0]  arrived_rd,
  output logic [35:0]  arrived_tag,
  output logic [19:0]  held_rd,
  output logic [255:0] held_data
);

  logic [255:0] arrived_data;

  // East input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= '0;
    end else begin
      arrived_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_rd <= wb_rd;
    arrived_tag <= wb_tag;
    arrived_data <= wb_data;
  end

  // Hold data until the compare is done
  always_ff @(posedge clk) begin
    held_rd <= arrived_rd;
    held_data <= arrived_data;
  end

endmodule
