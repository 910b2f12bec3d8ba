// APB3 register slave
module fex_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,
  input  logic        core_request,
  input  logic        counter_ack,
  input  logic [31:0] counter_snapshot,
  output logic        settings_toggle,
  output logic        settings_enable,
  output logic [7:0]  settings_lane_disable,
  output logic        counter_request,
  output logic [2:0]  counter_select
);

  // Select code that no counter uses, which asks the core side to clear them all
  localparam logic [2:0] ClearSelect = 3'd7;

  logic [9:0]  word;
  logic        request;
  logic [2:0]  startup;
  logic        armed;
  logic        is_control;
  logic        is_lane_disable;
  logic        is_status;
  logic        is_clear;
  logic        is_counter;
  logic        counter_read;
  logic        counter_clear;
  logic        access_error;
  logic [31:0] read_value;
  logic        counter_start;
  logic        read_waiting;
  logic        write_done;
  logic        write_control;
  logic        write_lane_disable;
  logic        send_after_reset;
  logic        send;
  logic        core_running_seen;
  logic        core_in_reset;
  logic        core_request_seen;
  logic        core_request_last;
  logic        counter_ack_seen;

  // Synchronize the core's signals
  fex_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_rst_n, core_request, counter_ack}),
    .q     ({core_running_seen, core_request_seen, counter_ack_seen})
  );

  assign core_in_reset = ~core_running_seen;

  // Wait after reset until the synchronizer shows the core's state, so that no transfer
  // is answered from the synchronizer's reset value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= '0;
    end else begin
      startup <= {startup[1:0], 1'b1};
    end
  end

  assign armed = startup[2];

  // Decode the address
  assign word = apb_paddr[11:2];
  // Take any selected transfer not yet answered, so that one whose setup phase fell in reset completes too
  assign request = apb_psel & ~apb_pready & ~read_waiting & armed;
  assign is_control = word == 10'd0;
  assign is_lane_disable = word == 10'd1;
  assign is_status = word == 10'd2;
  assign is_clear = word == 10'd3;
  assign is_counter = (word >= 10'd4) & (word <= 10'd8);
  assign counter_read = is_counter & ~apb_pwrite;
  assign counter_clear = is_clear & apb_pwrite & apb_pwdata[0];
  assign access_error = ~(is_control | is_lane_disable | is_status | is_clear | is_counter) | (apb_pwrite & (is_status | is_counter)) | ((counter_read | counter_clear) & core_in_reset);
  // A clear takes the counter handshake, so it completes as a counter read does
  assign counter_start = request & (counter_read | counter_clear) & ~core_in_reset;

  // Read data of the registers
  always_comb begin
    read_value = '0;
    if (!apb_pwrite) begin
      if (is_control) begin
        read_value[0] = settings_enable;
      end else if (is_lane_disable) begin
        read_value[7:0] = settings_lane_disable;
      end else if (is_status) begin
        read_value[0] = core_in_reset;
      end
    end
  end

  // Response, registered in the first cycle of the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (request && !counter_start) begin
      apb_pready <= 1'b1;
      apb_pslverr <= access_error;
      apb_prdata <= read_value;
    end else if (read_waiting && core_in_reset) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else if (read_waiting && counter_request && counter_ack_seen) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata <= counter_snapshot;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  // Counter read handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      read_waiting <= (counter_start | read_waiting) & ~core_in_reset & ~(counter_request & counter_ack_seen);
      // Raise the request only after the previous acknowledge has fallen
      counter_request <= (counter_start | read_waiting) & ~core_in_reset & ~counter_ack_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_select <= '0;
    end else if (counter_start) begin
      counter_select <= counter_clear ? ClearSelect : 3'(word - 10'd4);
    end
  end

  // Settings registers
  assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;
  assign write_control = write_done & is_control;
  assign write_lane_disable = write_done & is_lane_disable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_enable <= 1'b1;
      settings_lane_disable <= '0;
    end else begin
      if (write_control) begin
        settings_enable <= apb_pwdata[0];
      end
      if (write_lane_disable) begin
        settings_lane_disable <= apb_pwdata[7:0];
      end
    end
  end

  // Send settings to the core
  assign send = write_control | write_lane_disable | send_after_reset | (core_request_seen & ~core_request_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_after_reset <= 1'b1;
      core_request_last <= 1'b0;
      settings_toggle <= 1'b0;
    end else begin
      send_after_reset <= 1'b0;
      core_request_last <= core_request_seen;
      settings_toggle <= settings_toggle ^ send;
    end
  end

endmodule
