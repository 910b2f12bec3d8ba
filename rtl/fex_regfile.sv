// Lane register file copy

module fex_regfile (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   group_write,
  input  logic [39:0]  group_rd,
  input  logic [511:0] group_data,
  input  logic [3:0]   writeback_write,
  input  logic [19:0]  writeback_rd,
  input  logic [255:0] writeback_data,
  input  logic [4:0]   read_row1,
  input  logic [4:0]   read_row2,
  output logic [63:0]  read_data1,
  output logic [63:0]  read_data2
);

  logic [31:0] group_decode [8];
  logic [31:0] writeback_decode [4];
  logic [63:0] row_value [32];

  // Decode write rows
  always_comb begin
    for (int source = 0; source < 8; source++) begin
      group_decode[source] = '0;
      group_decode[source][group_rd[5*source +: 5]] = group_write[source];
    end
    for (int port = 0; port < 4; port++) begin
      writeback_decode[port] = '0;
      writeback_decode[port][writeback_rd[5*port +: 5]] = writeback_write[port];
    end
  end

  assign row_value[0] = '0;

  for (genvar row = 1; row < 32; row++) begin : g_row
    logic [7:0]  group_hit;
    logic [3:0]  writeback_hit;
    logic [3:0]  writeback_select;
    logic        group_any;
    logic        row_enable;
    logic        row_clk;
    logic [63:0] row_data;
    logic [63:0] row_q;

    always_comb begin
      for (int source = 0; source < 8; source++) begin
        group_hit[source] = group_decode[source][row];
      end
      for (int port = 0; port < 4; port++) begin
        writeback_hit[port] = writeback_decode[port][row];
      end
    end

    // Group write wins, then the lowest port
    assign group_any = |group_hit;
    assign writeback_select[0] = writeback_hit[0] & ~group_any;
    assign writeback_select[1] = writeback_hit[1] & ~group_any & ~writeback_hit[0];
    assign writeback_select[2] = writeback_hit[2] & ~group_any & ~|writeback_hit[1:0];
    assign writeback_select[3] = writeback_hit[3] & ~group_any & ~|writeback_hit[2:0];
    assign row_enable = group_any | |writeback_hit;

    // Select write data
    always_comb begin
      row_data = '0;
      for (int source = 0; source < 8; source++) begin
        row_data = row_data | ({64{group_hit[source]}} & group_data[64*source +: 64]);
      end
      for (int port = 0; port < 4; port++) begin
        row_data = row_data | ({64{writeback_select[port]}} & writeback_data[64*port +: 64]);
      end
    end

    fex_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_data;
    end

    assign row_value[row] = row_q;
  end

  // Read ports
  assign read_data1 = row_value[read_row1];
  assign read_data2 = row_value[read_row2];

endmodule
