// Migmatite-FEX cluster top
module fex_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   dec_valid,
  input  logic [767:0] dec_op,
  output logic         dec_ready,
  output logic [7:0]   sch_valid,
  output logic [767:0] sch_op,
  output logic [7:0]   sch_done,
  output logic [7:0]   sch_taken,
  input  logic         sch_ready,
  input  logic         sch_flush,
  input  logic [3:0]   wb_valid,
  input  logic [19:0]  wb_rd,
  input  logic [35:0]  wb_tag,
  input  logic [255:0] wb_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic         shift_mode;
  logic         core_clock;
  logic         apb_clock;
  logic [3:0]   pair_clock;
  logic [3:0]   scan_clock;
  logic         core_rst_n;
  logic         apb_rst_n;

  logic         stall;
  logic         flush;
  logic [7:0]   group_valid;
  logic [767:0] group_op;
  logic [7:0]   execute;
  logic [7:0]   mark;
  logic [7:0]   lane_allowed;

  logic [7:0]   issue_valid;
  logic [767:0] issue_op;
  logic [7:0]   issue_execute;
  logic [7:0]   issue_mark;

  logic [7:0]   lane_valid;
  logic [767:0] lane_op;
  logic [7:0]   lane_done;
  logic [7:0]   lane_taken;
  logic [7:0]   lane_write;
  logic [6:0]   remote_write [8];
  logic [34:0]  remote_rd [8];
  logic [447:0] remote_data [8];

  logic [3:0]   arrived_valid;
  logic [19:0]  arrived_rd;
  logic [35:0]  arrived_tag;
  logic [19:0]  held_rd;
  logic [255:0] held_data;
  logic [3:0]   wb_accept;
  logic [3:0]   wb_drop;

  logic         settings_toggle;
  logic         settings_enable;
  logic [7:0]   settings_lane_disable;
  logic         core_request;
  logic         counter_request;
  logic [2:0]   counter_select;
  logic         counter_ack;
  logic [31:0]  counter_snapshot;

  // Scan outputs are stitched after synthesis
  assign scan_out = '0;

  // Clock selection
  assign shift_mode = test_mode & scan_en;
  assign scan_clock = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  fex_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk0),
    .select  (shift_mode),
    .clk_out (core_clock)
  );

  fex_clock_mux u_apb_clock_mux (
    .clk0    (apb_pclk),
    .clk1    (scan_clk0),
    .select  (shift_mode),
    .clk_out (apb_clock)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    fex_clock_mux u_pair_clock_mux (
      .clk0    (clk),
      .clk1    (scan_clock[pair]),
      .select  (shift_mode),
      .clk_out (pair_clock[pair])
    );
  end

  // Reset synchronizers
  fex_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .test_mode   (test_mode),
    .rst_n_async (rst_n),
    .rst_n       (core_rst_n)
  );

  fex_reset_sync u_apb_reset_sync (
    .clk         (apb_clock),
    .test_mode   (test_mode),
    .rst_n_async (apb_presetn),
    .rst_n       (apb_rst_n)
  );

  // Decode input
  fex_decode_in u_decode_in (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .stall       (stall),
    .flush       (flush),
    .dec_valid   (dec_valid),
    .dec_op      (dec_op),
    .dec_ready   (dec_ready),
    .group_valid (group_valid),
    .group_op    (group_op)
  );

  // Scoreboard
  fex_scoreboard u_scoreboard (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .stall         (stall),
    .flush         (flush),
    .group_valid   (group_valid),
    .group_op      (group_op),
    .lane_allowed  (lane_allowed),
    .arrived_valid (arrived_valid),
    .arrived_rd    (arrived_rd),
    .arrived_tag   (arrived_tag),
    .execute       (execute),
    .mark          (mark),
    .wb_accept     (wb_accept),
    .wb_drop       (wb_drop)
  );

  // Issue registers
  fex_issue u_issue (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .stall         (stall),
    .flush         (flush),
    .group_valid   (group_valid),
    .group_op      (group_op),
    .execute       (execute),
    .mark          (mark),
    .issue_valid   (issue_valid),
    .issue_op      (issue_op),
    .issue_execute (issue_execute),
    .issue_mark    (issue_mark)
  );

  // Route each lane's result to the other seven
  for (genvar lane = 0; lane < 8; lane++) begin : g_remote
    for (genvar other = 0; other < 8; other++) begin : g_other
      if (other != lane) begin : g_link
        localparam int Port = (other < lane) ? other : other - 1;
        assign remote_write[lane][Port] = lane_write[other];
        assign remote_rd[lane][5*Port +: 5] = lane_op[96*other+72 +: 5];
        assign remote_data[lane][64*Port +: 64] = lane_op[96*other+8 +: 64];
      end
    end
  end

  // Lane tiles
  fex_lane u_lane0 (
    .clk          (pair_clock[0]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[0]),
    .in_op        (issue_op[95:0]),
    .in_execute   (issue_execute[0]),
    .in_mark      (issue_mark[0]),
    .remote_write (remote_write[0]),
    .remote_rd    (remote_rd[0]),
    .remote_data  (remote_data[0]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[0]),
    .out_op       (lane_op[95:0]),
    .out_done     (lane_done[0]),
    .out_taken    (lane_taken[0]),
    .out_write    (lane_write[0])
  );

  fex_lane u_lane1 (
    .clk          (pair_clock[0]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[1]),
    .in_op        (issue_op[191:96]),
    .in_execute   (issue_execute[1]),
    .in_mark      (issue_mark[1]),
    .remote_write (remote_write[1]),
    .remote_rd    (remote_rd[1]),
    .remote_data  (remote_data[1]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[1]),
    .out_op       (lane_op[191:96]),
    .out_done     (lane_done[1]),
    .out_taken    (lane_taken[1]),
    .out_write    (lane_write[1])
  );

  fex_lane u_lane2 (
    .clk          (pair_clock[1]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[2]),
    .in_op        (issue_op[287:192]),
    .in_execute   (issue_execute[2]),
    .in_mark      (issue_mark[2]),
    .remote_write (remote_write[2]),
    .remote_rd    (remote_rd[2]),
    .remote_data  (remote_data[2]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[2]),
    .out_op       (lane_op[287:192]),
    .out_done     (lane_done[2]),
    .out_taken    (lane_taken[2]),
    .out_write    (lane_write[2])
  );

  fex_lane u_lane3 (
    .clk          (pair_clock[1]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[3]),
    .in_op        (issue_op[383:288]),
    .in_execute   (issue_execute[3]),
    .in_mark      (issue_mark[3]),
    .remote_write (remote_write[3]),
    .remote_rd    (remote_rd[3]),
    .remote_data  (remote_data[3]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[3]),
    .out_op       (lane_op[383:288]),
    .out_done     (lane_done[3]),
    .out_taken    (lane_taken[3]),
    .out_write    (lane_write[3])
  );

  fex_lane u_lane4 (
    .clk          (pair_clock[2]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[4]),
    .in_op        (issue_op[479:384]),
    .in_execute   (issue_execute[4]),
    .in_mark      (issue_mark[4]),
    .remote_write (remote_write[4]),
    .remote_rd    (remote_rd[4]),
    .remote_data  (remote_data[4]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[4]),
    .out_op       (lane_op[479:384]),
    .out_done     (lane_done[4]),
    .out_taken    (lane_taken[4]),
    .out_write    (lane_write[4])
  );

  fex_lane u_lane5 (
    .clk          (pair_clock[2]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[5]),
    .in_op        (issue_op[575:480]),
    .in_execute   (issue_execute[5]),
    .in_mark      (issue_mark[5]),
    .remote_write (remote_write[5]),
    .remote_rd    (remote_rd[5]),
    .remote_data  (remote_data[5]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[5]),
    .out_op       (lane_op[575:480]),
    .out_done     (lane_done[5]),
    .out_taken    (lane_taken[5]),
    .out_write    (lane_write[5])
  );

  fex_lane u_lane6 (
    .clk          (pair_clock[3]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[6]),
    .in_op        (issue_op[671:576]),
    .in_execute   (issue_execute[6]),
    .in_mark      (issue_mark[6]),
    .remote_write (remote_write[6]),
    .remote_rd    (remote_rd[6]),
    .remote_data  (remote_data[6]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[6]),
    .out_op       (lane_op[671:576]),
    .out_done     (lane_done[6]),
    .out_taken    (lane_taken[6]),
    .out_write    (lane_write[6])
  );

  fex_lane u_lane7 (
    .clk          (pair_clock[3]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (),
    .stall        (stall),
    .flush        (flush),
    .in_valid     (issue_valid[7]),
    .in_op        (issue_op[767:672]),
    .in_execute   (issue_execute[7]),
    .in_mark      (issue_mark[7]),
    .remote_write (remote_write[7]),
    .remote_rd    (remote_rd[7]),
    .remote_data  (remote_data[7]),
    .wb_rd        (held_rd),
    .wb_data      (held_data),
    .wb_accept    (wb_accept),
    .out_valid    (lane_valid[7]),
    .out_op       (lane_op[767:672]),
    .out_done     (lane_done[7]),
    .out_taken    (lane_taken[7]),
    .out_write    (lane_write[7])
  );

  // Write-back input
  fex_writeback_in u_writeback_in (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .wb_valid      (wb_valid),
    .wb_rd         (wb_rd),
    .wb_tag        (wb_tag),
    .wb_data       (wb_data),
    .arrived_valid (arrived_valid),
    .arrived_rd    (arrived_rd),
    .arrived_tag   (arrived_tag),
    .held_rd       (held_rd),
    .held_data     (held_data)
  );

  // Scheduler output
  fex_sched_out u_sched_out (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .lane_valid  (lane_valid),
    .lane_op     (lane_op),
    .lane_done   (lane_done),
    .lane_taken  (lane_taken),
    .sch_ready   (sch_ready),
    .sch_flush   (sch_flush),
    .sch_valid   (sch_valid),
    .sch_op      (sch_op),
    .sch_done    (sch_done),
    .sch_taken   (sch_taken),
    .stall       (stall),
    .flush       (flush)
  );

  // APB registers
  fex_apb u_apb (
    .clk                   (apb_clock),
    .rst_n                 (apb_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .core_rst_n            (core_rst_n),
    .core_request          (core_request),
    .counter_ack           (counter_ack),
    .counter_snapshot      (counter_snapshot),
    .settings_toggle       (settings_toggle),
    .settings_enable       (settings_enable),
    .settings_lane_disable (settings_lane_disable),
    .counter_request       (counter_request),
    .counter_select        (counter_select)
  );

  // Core-side settings and counters
  fex_core_control u_core_control (
    .clk                   (core_clock),
    .rst_n                 (core_rst_n),
    .settings_toggle       (settings_toggle),
    .settings_enable       (settings_enable),
    .settings_lane_disable (settings_lane_disable),
    .core_request          (core_request),
    .lane_allowed          (lane_allowed),
    .counter_request       (counter_request),
    .counter_select        (counter_select),
    .counter_ack           (counter_ack),
    .counter_snapshot      (counter_snapshot),
    .event_executed        ({8{~stall}} & execute),
    .event_passed          ({8{~stall}} & group_valid & ~execute),
    .event_accepted        (wb_accept),
    .event_dropped         (wb_drop),
    .event_stall           (stall)
  );

endmodule
