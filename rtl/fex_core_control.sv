// Core-side settings and counters
module fex_core_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_toggle,
  input  logic        settings_enable,
  input  logic [7:0]  settings_lane_disable,
  output logic        core_request,
  output logic [7:0]  lane_allowed,
  input  logic        counter_request,
  input  logic [2:0]  counter_select,
  output logic        counter_ack,
  output logic [31:0] counter_snapshot,
  input  logic [7:0]  event_executed,
  input  logic [7:0]  event_passed,
  input  logic [3:0]  event_accepted,
  input  logic [3:0]  event_dropped,
  input  logic        event_stall
);

  // Select code of a clear, which no counter uses
  localparam logic [2:0] ClearSelect = 3'd7;

  logic [2:0]  startup;
  logic        armed;
  logic        toggle_seen;
  logic        toggle_last;
  logic        settings_arrive;
  logic        settings_valid;
  logic        request_seen;
  logic        counter_clear;
  logic [7:0]  executed_bits;
  logic [7:0]  passed_bits;
  logic [3:0]  accepted_bits;
  logic [3:0]  dropped_bits;
  logic        stall_bit;
  logic [31:0] executed_count;
  logic [31:0] passed_count;
  logic [31:0] accepted_count;
  logic [31:0] dropped_count;
  logic [31:0] stall_count;
  logic [31:0] selected_count;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // Synchronize the APB signals
  fex_sync #(
    .WIDTH(2)
  ) u_apb_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({settings_toggle, counter_request}),
    .q     ({toggle_seen, request_seen})
  );

  // Ignore the toggle until the synchronizer has settled after reset, so that a toggle
  // level left from before the reset is not taken for a new value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= '0;
    end else begin
      startup <= {startup[1:0], 1'b1};
    end
  end

  assign armed = startup[2];
  assign settings_arrive = armed & (toggle_seen ^ toggle_last);

  // Settings in force
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      settings_valid <= 1'b0;
      lane_allowed <= '0;
      core_request <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (settings_arrive) begin
        settings_valid <= 1'b1;
        lane_allowed <= ~settings_lane_disable & {8{settings_enable}};
      end
      core_request <= armed & ~settings_valid;
    end
  end

  // Clear the counters in the cycle that takes a request with the clear code
  assign counter_clear = request_seen & ~counter_ack & (counter_select == ClearSelect);

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executed_bits <= '0;
      passed_bits <= '0;
      accepted_bits <= '0;
      dropped_bits <= '0;
      stall_bit <= 1'b0;
      executed_count <= '0;
      passed_count <= '0;
      accepted_count <= '0;
      dropped_count <= '0;
      stall_count <= '0;
    end else begin
      executed_bits <= event_executed;
      passed_bits <= event_passed;
      stall_bit <= event_stall;
      // Write-backs reach their increment registers a cycle after their compare, so
      // a clear empties those too, and every counter drops the events of the same cycles
      if (counter_clear) begin
        accepted_bits <= '0;
        dropped_bits <= '0;
        executed_count <= '0;
        passed_count <= '0;
        accepted_count <= '0;
        dropped_count <= '0;
        stall_count <= '0;
      end else begin
        accepted_bits <= event_accepted;
        dropped_bits <= event_dropped;
        executed_count <= executed_count + 32'(ones(executed_bits));
        passed_count <= passed_count + 32'(ones(passed_bits));
        accepted_count <= accepted_count + 32'(ones({4'd0, accepted_bits}));
        dropped_count <= dropped_count + 32'(ones({4'd0, dropped_bits}));
        stall_count <= stall_count + 32'(stall_bit);
      end
    end
  end

  // Snapshot for the APB read
  always_comb begin
    case (counter_select)
      3'd0: selected_count = executed_count;
      3'd1: selected_count = passed_count;
      3'd2: selected_count = accepted_count;
      3'd3: selected_count = dropped_count;
      default: selected_count = stall_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_ack <= 1'b0;
    end else begin
      counter_ack <= request_seen;
    end
  end

  // The snapshot keeps its value through a core reset, so that a read completing across
  // the reset never captures a register that is changing
  always_ff @(posedge clk) begin
    if (request_seen && !counter_ack) begin
      counter_snapshot <= selected_count;
    end
  end

endmodule
