// Execution cluster testbench runs

  // Sustained throughput with all slots and write-back ports busy
  task automatic run_workload();
    longint first_cycle;
    longint first_count;
    real rate;
    bit reads_done;
    traffic = TRAFFIC_FULL;
    ready_policy = READY_ALWAYS;
    wb_all_busy = 1;
    wb_delay_max = 2;
    ticks(100);
    first_cycle = cycle;
    first_count = accepted_operations;
    reads_done = 0;
    fork
      begin
        repeat (3)
          read_counters();
        reads_done = 1;
      end
    join_none
    ticks(1500);
    rate = real'(accepted_operations - first_count) / (real'(cycle - first_cycle) * period_ns);
    $display("steady window: %0d operations in %0d cycles", accepted_operations - first_count, cycle - first_cycle);
    $display("FIGURE sustained_gops %0.3f", rate);
    $display("FIGURE cycles %0d", cycle);
    wait (reads_done);
    finish_run();
  endtask

  // Random traffic with settings changes, flushes and counter reads
  task automatic run_random();
    string policy;
    int span;
    ready_policy = READY_RANDOM;
    if ($value$plusargs("ready=%s", policy)) begin
      if (policy == "wait")
        ready_policy = READY_WAIT;
      else if (policy == "always")
        ready_policy = READY_ALWAYS;
    end
    if ($value$plusargs("span=%d", span))
      stimulus.register_span = span;
    stimulus.fill_percent = 85;
    wb_extra_percent = 35;
    fork
      begin
        repeat (8) begin
          ticks($urandom_range(100, 250));
          case ($urandom_range(0, 2))
            0: write_settings(ADDRESS_LANE_DISABLE, $urandom_range(0, 3) == 0 ? 0 : $urandom);
            1: write_settings(ADDRESS_CTRL, 32'($urandom_range(0, 3) != 0));
            default: read_counters();
          endcase
        end
        write_settings(ADDRESS_CTRL, 1);
        write_settings(ADDRESS_LANE_DISABLE, 0);
      end
      begin
        repeat (10) begin
          ticks($urandom_range(80, 300));
          flush_next = 1;
        end
      end
    join
    ticks(200);
    finish_run();
  endtask

  // Producer in one lane, readers in every lane some groups later
  task automatic dependence_case(int distance, bit [7:0] producers, bit [4:0] r);
    bit [95:0] ops[8];
    for (int i = 0; i < 8; i++) begin
      if (producers[i]) begin
        case ($urandom_range(0, 2))
          0: ops[i] = stimulus.move_op(r, {$urandom, $urandom});
          1: ops[i] = make_op(4'd1, stimulus.legal_function(4'd1), stimulus.pick_immediate(), r, 5'd0, 5'($urandom), '0);
          default: ops[i] = make_op(4'd3, stimulus.legal_function(4'd3), stimulus.pick_immediate(), r, 5'd0, 5'($urandom), '0);
        endcase
      end else begin
        ops[i] = stimulus.filler_op(r);
      end
    end
    offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
    for (int g = 1; g < distance; g++) begin
      for (int i = 0; i < 8; i++)
        ops[i] = stimulus.filler_op(r);
      offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
    end
    for (int i = 0; i < 8; i++)
      ops[i] = stimulus.reader_op(stimulus.other_register(r), r);
    offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
    while (offer_queue.size() > 0)
      tick();
  endtask

  // Dependences one to five groups apart on every lane pair
  task automatic run_dependences();
    stimulus.fill_percent = 100;
    wb_extra_percent = 20;
    for (int pass = 0; pass < 2; pass++) begin
      ready_policy = pass == 0 ? READY_ALWAYS : READY_RANDOM;
      for (int distance = 1; distance <= 5; distance++)
        for (int producer = 0; producer < 8; producer++)
          dependence_case(distance, 8'(1 << producer), 5'($urandom_range(1, 31)));
      $display("cycle %0d: dependence pass %0d done", cycle, pass);
    end
    ready_policy = READY_RANDOM;
    for (int n = 0; n < 40; n++) begin
      bit [7:0] writers;
      writers = 8'($urandom) | 8'(1 << $urandom_range(0, 7));
      dependence_case($urandom_range(1, 5), writers, 5'($urandom_range(1, 31)));
    end
    ticks(20);
    finish_run();
  endtask

  // Stalls that start and end in every pipeline cycle
  task automatic run_stalls();
    stimulus.fill_percent = 100;
    stimulus.register_span = 10;
    wb_extra_percent = 60;
    wb_delay_max = 3;
    for (int start = 0; start < 8; start++)
      for (int length = 1; length <= 7; length++) begin
        ready_policy = READY_ALWAYS;
        ticks(start + 1);
        ready_policy = READY_LOW;
        ticks(length);
      end
    ready_policy = READY_ALWAYS;
    ticks(10);

    // Long stall with write-backs arriving throughout
    ready_policy = READY_LOW;
    ticks(30);
    ready_policy = READY_WAIT;
    ticks(200);
    ready_policy = READY_RANDOM;
    ready_percent = 40;
    ticks(300);
    finish_run();
  endtask

  // Lane and cluster disable in mid-traffic
  task automatic run_lanes();
    bit [7:0] masks[$] = '{8'h01, 8'h80, 8'h5a, 8'hff, 8'h00, 8'h18, 8'he7};
    stimulus.fill_percent = 95;
    ready_policy = READY_RANDOM;
    foreach (masks[m]) begin
      write_settings(m % 2 == 0 ? ADDRESS_LANE_DISABLE : ADDRESS_LANE_DISABLE + 12'd2, {24'($urandom), masks[m]});
      apb_read(ADDRESS_LANE_DISABLE);
      ticks(60);
    end
    write_settings(ADDRESS_CTRL, 32'hfffffffe);
    apb_read(ADDRESS_CTRL);
    ticks(60);
    write_settings(ADDRESS_LANE_DISABLE + 12'd1, 32'h0000_0024);
    ticks(40);
    write_settings(ADDRESS_CTRL, 32'h0000_0001);
    apb_read(ADDRESS_CTRL);
    ticks(60);
    write_settings(ADDRESS_CTRL + 12'd3, 32'h0000_0000);
    ticks(30);
    write_settings(ADDRESS_CTRL, 32'h8000_0001);
    write_settings(ADDRESS_LANE_DISABLE, 32'h0);
    ticks(60);
    finish_run();
  endtask

  // Executable operations in every lane, reading only x0
  function automatic offer_t executable_offer(bit [7:0] expect_done);
    bit [95:0] ops[8];
    offer_t offer;
    for (int i = 0; i < 8; i++) begin
      bit [3:0] class_code;
      class_code = 4'($urandom_range(0, 5));
      if (class_code == 4'd4)
        class_code = 4'd1;
      if (class_code == 4'd5)
        ops[i] = stimulus.move_op(stimulus.pick_destination(), stimulus.pick_immediate());
      else
        ops[i] = make_op(class_code, stimulus.legal_function(class_code), stimulus.pick_immediate(),
                         stimulus.pick_destination(), 5'd0, class_code[0] ? 5'($urandom) : 5'd0, '0);
    end
    offer = stimulus.directed_offer(8'hff, ops);
    offer.checked = 1;
    offer.expect_done = expect_done;
    return offer;
  endfunction

  // S4: a core reset alone with a lane disabled, executable operations before and after the settings return
  task automatic settings_window_case(int lane);
    int saved_traffic;
    int saved_policy;
    bit [7:0] executing;
    if (!apb_ctrl)
      write_settings(ADDRESS_CTRL, 32'h1);
    write_settings(ADDRESS_LANE_DISABLE, 32'(1 << lane));
    saved_traffic = traffic;
    saved_policy = ready_policy;
    traffic = TRAFFIC_IDLE;
    ready_policy = READY_ALWAYS;
    while (offer_live || offer_queue.size() > 0)
      tick();
    ticks(20);

    // Hold the reset with sixteen groups offered
    foreach (hypotheses[h])
      hypotheses[h].expect_reset_alone();
    rst_n_next = 0;
    tick();
    core_reset_changed = $realtime;
    ticks(47 + $urandom_range(0, 16));
    for (int g = 0; g < 16; g++)
      offer_queue.push_back(executable_offer(8'h00));
    first_checked_take = -1;
    last_checked_take = -1;
    rst_n_next = 1;
    tick();
    core_reset_changed = $realtime;
    while (offer_live || offer_queue.size() > 0)
      tick();
    $display("cycle %0d: dec_ready rose in cycle %0d, groups taken in cycles %0d to %0d", cycle, ready_rise_cycle,
             first_checked_take, last_checked_take);
    if (first_checked_take != ready_rise_cycle || last_checked_take != ready_rise_cycle + 15)
      fail("the groups were not taken in the first 16 cycles after dec_ready rose");

    // Lane stays disabled once the settings are back
    settle_after_core_reset();
    ticks(10);
    executing = ~(8'(1) << lane);
    for (int g = 0; g < 8; g++)
      offer_queue.push_back(executable_offer(executing));
    drain();
    if (outcomes_open != 0)
      fail($sformatf("%0d checked operations never reached the scheduler", outcomes_open));
    $display("cycle %0d: S4 case with lane %0d disabled done, %0d outcomes checked", cycle, lane, outcomes_seen);
    traffic = saved_traffic;
    ready_policy = saved_policy;
  endtask

  // APB reset, then an access whose setup phase ends at the given APB edge after the pin rises
  task automatic access_after_apb_reset(int setup_edge, bit write, bit [11:0] address, bit [31:0] data);
    quiet_requests++;
    wait (quiet_safe);
    if (!rst_n || !core_reset_settled())
      fail("an access after the APB reset needs the core running");
    apb_reset(4 + $urandom_range(0, 2));
    if (setup_edge > 1) begin
      repeat (setup_edge - 1) @(posedge apb_pclk);
      #1;
    end

    // Ready is low until the domain has left reset and learnt the core's state
    apb_waits_after_reset(setup_edge);
    apb_chain = 1;
    if (write)
      apb_write(address, data);
    else
      apb_read(address);
    if (!write && (is_counter(address) || address == ADDRESS_STATUS)) begin
      if (apb_read_error !== 1'b0)
        fail($sformatf("read of 0x%03h right after the APB reset ended with pslverr while the core runs", address));
      if (address == ADDRESS_STATUS && apb_read_data[0] !== 1'b0)
        fail("STATUS bit 0 reads 1 right after the APB reset while the core runs");
    end
    apb_waits_minimum = 0;
    apb_waits_extra = 0;
    if (write) begin
      apb_chain = 1;
      apb_read(address);
    end
    repeat (8) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      if (hypotheses[h].settings_held)
        hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
  endtask

  // Each reset alone in mid-traffic, with accesses right after
  task automatic run_resets();
    stimulus.fill_percent = 90;
    ready_policy = READY_RANDOM;
    wb_extra_percent = 40;

    // Core reset after one write, counter reads in and around it
    write_settings(ADDRESS_LANE_DISABLE, 32'h08);
    ticks(80);
    fork
      apb_read(ADDRESS_EXECUTED);
      begin
        ticks(3);
        core_reset(48 + $urandom_range(0, 20));
      end
      begin
        ticks(30);
        read_counters();
        apb_read(ADDRESS_STATUS);
      end
    join
    ticks(60);
    apb_read(ADDRESS_LANE_DISABLE);
    read_counters();

    // S4: no settings in the first 16 cycles after a core reset alone
    settings_window_case(3);
    settings_window_case($urandom_range(0, 7));
    ticks(40);

    // Core reset after two writes, a counter read in the first APB cycle after it
    write_settings(ADDRESS_LANE_DISABLE, 32'h41);
    write_settings(ADDRESS_LANE_DISABLE, 32'h82);
    write_settings(ADDRESS_CTRL, 32'h1);
    ticks(60);
    quiet_requests++;

    // The write during the reset arrives only on the core's request
    foreach (hypotheses[h])
      hypotheses[h].expect_reset_alone();
    rst_n_next = 0;
    tick();
    core_reset_changed = $realtime;
    ticks(60);
    fork
      begin
        apb_read(ADDRESS_PASSED);
        apb_read(ADDRESS_STATUS);
      end
      ticks(20);
    join
    apb_write(ADDRESS_LANE_DISABLE, 32'h82);
    rst_n_next = 1;
    tick();
    core_reset_changed = $realtime;
    fork
      apb_read(ADDRESS_EXECUTED);
      ticks(2);
    join
    settle_after_core_reset();
    quiet_requests--;
    ticks(80);

    // APB reset alone after one write, a write in the first APB cycle after it
    write_settings(ADDRESS_LANE_DISABLE, 32'h10);
    ticks(60);
    apb_reset_quiet(4);
    ticks(60);
    apb_read(ADDRESS_LANE_DISABLE);
    apb_read(ADDRESS_CTRL);
    quiet_requests++;
    wait (quiet_safe);
    apb_reset(4 + $urandom_range(0, 3));
    repeat (2) @(posedge apb_pclk);
    #1;
    apb_waits_after_reset(3);
    apb_chain = 1;
    apb_write(ADDRESS_LANE_DISABLE, 32'h21);
    apb_waits_minimum = 0;
    apb_waits_extra = 0;
    repeat (6) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
    apb_read(ADDRESS_LANE_DISABLE);
    ticks(80);

    // Accesses whose setup phase is in the first or second APB cycle after the reset pin rises
    for (int setup_edge = 1; setup_edge <= 2; setup_edge++) begin
      access_after_apb_reset(setup_edge, 1, ADDRESS_LANE_DISABLE, 32'($urandom_range(1, 255)));
      ticks(30);
      access_after_apb_reset(setup_edge, 1, ADDRESS_CTRL, 32'h0);
      ticks(30);
      access_after_apb_reset(setup_edge, 0, ADDRESS_EXECUTED + 12'(4 * setup_edge), 0);
      ticks(30);
      access_after_apb_reset(setup_edge, 0, ADDRESS_STATUS, 0);
      ticks(30);
    end
    $display("cycle %0d: accesses right after the APB reset done", cycle);

    // APB reset after two writes
    write_settings(ADDRESS_CTRL, 32'h0);
    write_settings(ADDRESS_LANE_DISABLE, 32'h03);
    ticks(40);
    apb_reset_quiet(5);
    ticks(80);

    // APB ready stays low while its domain is in reset
    apb_presetn = 0;
    repeat (3) @(posedge apb_pclk);
    #1;
    apb_psel = 1;
    apb_paddr = ADDRESS_CTRL;
    apb_pwrite = 0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    repeat (2) begin
      #4;
      if (apb_pready !== 1'b0)
        fail("apb_pready is high while the APB domain is in reset");
      @(posedge apb_pclk);
      #1;
    end
    apb_psel = 0;
    apb_penable = 0;
    quiet_requests++;
    apb_presetn = 1;
    apb_ctrl = 1;
    apb_lane_disable = 0;
    repeat (8) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
    ticks(60);

    // Core reset in mid-traffic with a counter read waiting
    fork
      read_counters();
      begin
        ticks($urandom_range(2, 12));
        core_reset(48);
      end
    join
    ticks(60);
    finish_run();
  endtask

  // Minimum-length resets during a settings transfer
  task automatic transfer_with_reset(int offset, int kind, bit [7:0] mask);
    quiet_requests++;
    wait (quiet_safe);
    apb_write(ADDRESS_LANE_DISABLE, {24'd0, mask});
    ticks(offset);
    fork
      if (kind != 1)
        begin
          rst_n_next = 0;
          tick();
          core_reset_changed = $realtime;
          ticks(47);
          rst_n_next = 1;
          tick();
          core_reset_changed = $realtime;
        end
      if (kind != 0)
        begin
          #(period_ns * 0.3);
          apb_presetn = 0;
          #(4 * apb_period_ns);
          apb_presetn = 1;
          apb_ctrl = 1;
          apb_lane_disable = 0;
        end
    join
    repeat (14) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
    ticks(25);
  endtask

  task automatic run_reset_minimum();
    bit [7:0] mask;
    stimulus.fill_percent = 90;
    ready_policy = READY_RANDOM;
    mask = 8'h01;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 12; offset++) begin
        mask = {mask[6:0], mask[7]} ^ 8'(offset);
        transfer_with_reset(offset, kind, mask);
      end
    apb_read(ADDRESS_LANE_DISABLE);
    read_counters();

    // Core reset in each cycle of a counter snapshot
    for (int offset = 0; offset < 60; offset += 5) begin
      fork
        apb_read(ADDRESS_EXECUTED + 12'(4 * (offset % 5)));
        begin
          ticks(offset);
          core_reset(48);
        end
      join
      ticks(20);
      read_counters();
    end

    // Counter clears that the resets meet
    clears_with_resets();
    finish_run();
  endtask

  // Flushes with stalls, write-backs and traffic
  task automatic run_flush();
    stimulus.fill_percent = 90;
    stimulus.register_span = 12;
    wb_extra_percent = 40;
    for (int n = 0; n < 40; n++) begin
      ready_policy = (n % 3 == 0) ? READY_WAIT : READY_RANDOM;
      ticks($urandom_range(3, 40));
      if (n % 4 == 1) begin
        ready_policy = READY_LOW;
        ticks($urandom_range(1, 3));
      end
      flush_next = 1;
      if (n % 5 == 2) begin
        tick();
        flush_next = 1;
      end
      tick();
    end
    ready_policy = READY_RANDOM;
    ticks(100);
    finish_run();
  endtask

  // Offer one group and wait until it is taken
  task automatic offer_now(bit [7:0] valid, bit [95:0] ops[8], bit keep_tags);
    offer_t offer;
    offer = stimulus.directed_offer(valid, ops);
    offer.keep_tags = keep_tags;
    offer_queue.push_back(offer);
    while (offer_queue.size() > 0 || offer_live)
      tick();
  endtask

  function automatic void readers_of(bit [4:0] base, int count, int rotate, ref bit [95:0] ops[8]);
    for (int i = 0; i < 8; i++)
      ops[i] = stimulus.reader_op(5'(20 + i), 5'(base + (i + rotate) % count));
  endfunction

  function automatic void schedule_writeback(int port, bit [4:0] rd, bit [8:0] tag, longint at);
    wb_direct_t entry;
    entry.port = port;
    entry.rd = rd;
    entry.tag = tag;
    entry.data = {$urandom, $urandom};
    entry.at = at;
    wb_directed.push_back(entry);
  endfunction

  // Directed cases of the design review and of requests that meet
  task automatic run_review();
    bit [95:0] ops[8];
    bit [8:0] tags[8];
    traffic = TRAFFIC_IDLE;
    ready_policy = READY_ALWAYS;
    wb_auto = 0;
    wb_extra_percent = 0;
    ticks(20);

    // R1: back-to-back write-backs on all ports, read at the earliest cycle
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        tags[i] = allocate_tag();
        ops[i] = stimulus.load_op(5'(1 + i));
        ops[i][95:87] = tags[i];
      end
      offer_now(8'hff, ops, 1);
      ticks(7);
      for (int i = 0; i < 8; i++)
        schedule_writeback((i + round) % 4, 5'(1 + i), tags[i], cycle + 1 + longint'(i / 4));
      for (int g = 0; g < 10; g++) begin
        readers_of(5'd1, 8, g + round, ops);
        offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
      end
      while (offer_queue.size() > 0)
        tick();
      ticks(8);
    end
    $display("cycle %0d: R1 cases done", cycle);

    // R2: write-back compared while a group in the decode register claims x9
    for (int variant = 0; variant < 2; variant++) begin
      bit [8:0] first_tag;
      bit [8:0] second_tag;
      first_tag = allocate_tag();
      for (int i = 0; i < 8; i++)
        ops[i] = stimulus.filler_op(5'd9);
      ops[2] = stimulus.load_op(5'd9);
      ops[2][95:87] = first_tag;
      offer_now(8'hff, ops, 1);
      for (int g = 0; g < 6; g++) begin
        readers_of(5'd9, 1, 0, ops);
        offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
      end
      while (offer_queue.size() > 0)
        tick();
      second_tag = allocate_tag();
      for (int i = 0; i < 8; i++)
        ops[i] = stimulus.filler_op(5'd9);
      ops[5] = stimulus.load_op(5'd9);
      ops[5][95:87] = second_tag;
      if (variant == 0) begin
        schedule_writeback(1, 5'd9, first_tag, cycle + 1);
        tick();
        offer_now(8'h3f, ops, 1);
      end else begin
        offer_now(8'h3f, ops, 1);
        ready_policy = READY_LOW;
        schedule_writeback(1, 5'd9, first_tag, cycle + 1);
        schedule_writeback(2, 5'd9, first_tag, cycle + 2);
        ticks(6);
        ready_policy = READY_ALWAYS;
      end
      for (int g = 0; g < 8; g++) begin
        readers_of(5'd9, 1, 0, ops);
        offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
      end
      ticks(9);
      schedule_writeback(3, 5'd9, second_tag, cycle + 1);
      while (offer_queue.size() > 0)
        tick();
      ticks(8);
    end
    $display("cycle %0d: R2 cases done", cycle);

    // R3: two and three executed writers of one register in a group
    ready_policy = READY_RANDOM;
    for (int n = 0; n < 24; n++) begin
      bit [7:0] writers;
      int first;
      int second;
      first = $urandom_range(0, 6);
      second = $urandom_range(first + 1, 7);
      writers = 8'(1 << first) | 8'(1 << second);
      if (n % 3 == 2)
        writers |= 8'(1 << $urandom_range(0, 7));
      dependence_case(1 + n % 4, writers, 5'($urandom_range(1, 31)));
    end
    ready_policy = READY_ALWAYS;
    ticks(10);
    $display("cycle %0d: R3 cases done", cycle);

    // R4: write-backs in each cycle of a stall, then readers
    for (int i = 0; i < 8; i++) begin
      tags[i] = allocate_tag();
      ops[i] = stimulus.load_op(5'(1 + i));
      ops[i][95:87] = tags[i];
    end
    offer_now(8'hff, ops, 1);
    ticks(7);
    for (int g = 0; g < 12; g++) begin
      readers_of(5'd1, 8, g, ops);
      offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
    end
    ticks(3);
    ready_policy = READY_LOW;
    for (int i = 0; i < 8; i++)
      schedule_writeback(i % 4, 5'(1 + i), tags[i], cycle + 2 + longint'(i));
    ticks(12);
    ready_policy = READY_ALWAYS;
    while (offer_queue.size() > 0)
      tick();
    ticks(8);
    $display("cycle %0d: R4 cases done", cycle);

    // Write-backs that meet on one register
    for (int i = 0; i < 8; i++) begin
      tags[i] = allocate_tag();
      ops[i] = stimulus.load_op(5'(1 + i % 4));
      ops[i][95:87] = tags[i];
    end
    ops[7] = stimulus.move_op(5'd7, {$urandom, $urandom});
    offer_now(8'hff, ops, 1);
    ticks(7);
    schedule_writeback(0, 5'd1, tags[0], cycle + 1);
    schedule_writeback(1, 5'd1, tags[4], cycle + 1);
    schedule_writeback(2, 5'd1, tags[4], cycle + 1);
    schedule_writeback(3, 5'd2, tags[5], cycle + 1);
    schedule_writeback(0, 5'd2, tags[5], cycle + 2);
    schedule_writeback(1, 5'd7, tags[6], cycle + 2);
    schedule_writeback(2, 5'd0, tags[6], cycle + 2);
    schedule_writeback(3, 5'd3, tags[2], cycle + 2);
    schedule_writeback(3, 5'd3, tags[6], cycle + 3);
    schedule_writeback(2, 5'd4, tags[7], cycle + 3);
    schedule_writeback(1, 5'd4, tags[3], cycle + 3);
    for (int g = 0; g < 8; g++) begin
      readers_of(5'd1, 4, g, ops);
      offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
    end
    while (offer_queue.size() > 0)
      tick();
    ticks(4);

    // Flush, then write-backs that the forgotten registers drop
    flush_next = 1;
    tick();
    schedule_writeback(0, 5'd3, tags[6], cycle + 1);
    schedule_writeback(1, 5'd4, tags[7], cycle + 2);
    ticks(3);
    for (int g = 0; g < 4; g++) begin
      readers_of(5'd1, 4, g, ops);
      offer_queue.push_back(stimulus.directed_offer(8'hff, ops));
    end
    while (offer_queue.size() > 0)
      tick();
    ticks(8);
    $display("cycle %0d: meeting cases done", cycle);

    // Random traffic with a small register set
    traffic = TRAFFIC_RANDOM;
    stimulus.register_span = 6;
    stimulus.fill_percent = 100;
    wb_auto = 1;
    wb_extra_percent = 50;
    wb_delay_max = 1;
    ready_policy = READY_RANDOM;
    ticks(400);
    finish_run();
  endtask

  // APB registers, errors and counter reads
  task automatic run_apb();
    bit [11:0] unmapped[$] = '{12'h030, 12'h024, 12'h028, 12'h100, 12'h800, 12'hffc};
    stimulus.fill_percent = 80;
    ready_policy = READY_RANDOM;
    apb_read(ADDRESS_CTRL);
    apb_read(ADDRESS_LANE_DISABLE);
    apb_read(ADDRESS_STATUS);
    foreach (unmapped[u]) begin
      apb_write(unmapped[u], $urandom);
      apb_read(unmapped[u]);
    end
    for (int c = 0; c < 5; c++)
      apb_write(ADDRESS_EXECUTED + 12'(4 * c), $urandom);
    apb_write(ADDRESS_STATUS, $urandom);
    apb_read(ADDRESS_CTRL);
    apb_read(ADDRESS_LANE_DISABLE);
    read_counters();

    // Counter reads back to back
    for (int n = 0; n < 6; n++) begin
      apb_chain = 1;
      apb_read(ADDRESS_EXECUTED + 12'(4 * (n % 5)));
      apb_chain = 1;
      apb_read(ADDRESS_EXECUTED + 12'(4 * ((n + 1) % 5)));
    end
    write_settings(ADDRESS_LANE_DISABLE, 32'hffff_ff5a);
    apb_read(ADDRESS_LANE_DISABLE + 12'd3);
    write_settings(ADDRESS_CTRL + 12'd2, 32'h0000_0000);
    apb_read(ADDRESS_CTRL);
    read_counters();
    write_settings(ADDRESS_CTRL, 32'h0000_0003);
    write_settings(ADDRESS_LANE_DISABLE, 32'h0);
    for (int n = 0; n < 4; n++) begin
      ticks($urandom_range(5, 40));
      read_counters();
    end

    // Counter clears in traffic
    clears_in_traffic();
    finish_run();
  endtask

  // Core reset in test mode, with the outputs checked on the first edge after each pin change
  task automatic capture_core_reset(int length);
    quiet_requests++;
    foreach (hypotheses[h])
      hypotheses[h].expect_reset_alone();
    rst_n_next = 0;
    tick();
    core_reset_changed = $realtime;
    tick();
    if (dec_ready !== 1'b0 || sch_valid !== '0)
      fail($sformatf("dec_ready %b sch_valid %b on the first edge after rst_n fell in test mode", dec_ready,
                     sch_valid));
    ticks(length - 2);
    rst_n_next = 1;
    wb_all_busy = 1;
    tick();
    core_reset_changed = $realtime;
    tick();
    if (dec_ready !== 1'b1)
      fail("dec_ready is still low on the first edge after rst_n rose in test mode");
    ticks(5);
    wb_all_busy = 0;
    settle_after_core_reset();
    quiet_requests--;
    $display("cycle %0d: core reset of %0d cycles in test mode done", cycle, length);
  endtask

  // Capture mode at speed, with both resets driven straight from the pins
  task automatic run_capture();
    int span;
    longint first_count;
    span = stimulus.register_span;
    void'($value$plusargs("span=%d", span));
    stimulus.register_span = span;
    apb_reset_edges_min = 1;
    apb_reset_edges_max = 1;
    stimulus.fill_percent = 90;
    ready_policy = READY_RANDOM;
    wb_extra_percent = 35;
    $display("capture mode: test_mode %b scan_en %b, scan clocks held at %b", test_mode, scan_en, scan_clock);
    ticks(100);

    // Core resets in mid-traffic, with counter reads waiting
    fork
      read_counters();
      begin
        ticks($urandom_range(2, 12));
        capture_core_reset(48);
      end
    join
    ticks(40);
    write_settings(ADDRESS_LANE_DISABLE, 32'h24);
    ticks(40);
    capture_core_reset(48 + $urandom_range(0, 30));
    apb_read(ADDRESS_STATUS);
    apb_read(ADDRESS_LANE_DISABLE);
    ticks(40);

    // Settings absent for 16 cycles after a core reset alone
    settings_window_case($urandom_range(0, 7));
    ticks(40);

    // APB resets, with accesses in the first APB cycles after them
    access_after_apb_reset(1, 1, ADDRESS_LANE_DISABLE, 32'h81);
    ticks(30);
    access_after_apb_reset(2, 0, ADDRESS_EXECUTED, 0);
    ticks(30);
    apb_read(ADDRESS_CTRL);
    apb_read(ADDRESS_LANE_DISABLE);
    write_settings(ADDRESS_LANE_DISABLE, 32'h0);

    // Full groups over every register with every write-back port busy
    stimulus.register_span = 31;
    traffic = TRAFFIC_FULL;
    ready_policy = READY_ALWAYS;
    wb_all_busy = 1;
    wb_delay_max = 2;
    first_count = accepted_operations;
    fork
      read_counters();
      ticks(400);
    join
    $display("cycle %0d: %0d operations taken at full rate in capture mode", cycle, accepted_operations - first_count);

    // Random traffic with stalls and flushes
    stimulus.register_span = span;
    traffic = TRAFFIC_RANDOM;
    ready_policy = READY_RANDOM;
    wb_all_busy = 0;
    wb_delay_max = 6;
    repeat (4) begin
      ticks($urandom_range(60, 150));
      flush_next = 1;
    end
    ticks(100);
    finish_run();
  endtask

  // Counter clears in mid-traffic, each followed by counter reads
  task automatic clears_in_traffic();
    traffic = TRAFFIC_FULL;
    ready_policy = READY_ALWAYS;
    wb_all_busy = 1;
    wb_delay_max = 2;
    ticks(100);

    // Clears with every slot and write-back port busy, and in a long stall where every cycle counts
    for (int n = 0; n < 8; n++) begin
      if (n == 6) begin
        ready_policy = READY_LOW;
        ticks(12);
      end
      counter_clear($urandom | 32'h1, ADDRESS_COUNTER_CLEAR + 12'(n % 4));
      apb_chain = n % 2;
      read_counters();
      ticks($urandom_range(0, 30));
    end
    ready_policy = READY_ALWAYS;
    $display("cycle %0d: clears at full rate and in a stall done", cycle);

    // Clears, writes with bit 0 low, reads of COUNTER_CLEAR and counter reads back to back, at full rate first
    for (int n = 0; n < 72; n++) begin
      if (n == 24) begin
        traffic = TRAFFIC_RANDOM;
        ready_policy = READY_RANDOM;
        wb_all_busy = 0;
        wb_extra_percent = 40;
        ticks(50);
      end
      apb_chain = n > 0 && n != 24;
      case (n % 8)
        1, 4, 5: counter_clear($urandom | 32'h1);
        6: apb_write(ADDRESS_COUNTER_CLEAR + 12'(n % 4), $urandom & 32'hffff_fffe);
        7: apb_read(ADDRESS_COUNTER_CLEAR + 12'(n % 3));
        default: apb_read(ADDRESS_EXECUTED + 12'(4 * (n % 5)));
      endcase
    end
    $display("cycle %0d: back-to-back clears and reads done", cycle);

    // Idle cluster, where every counter reads 0 after a clear
    drain();

    // Keep traffic off here, because drain() puts the earlier setting back
    traffic = TRAFFIC_IDLE;
    wb_auto = 0;
    wb_extra_percent = 0;
    ticks(8);
    if (wb_queue.size() != 0 || wb_directed.size() != 0)
      fail("write-backs are still due with the cluster idle");
    counter_clear(32'h1);
    ticks(4);
    for (int c = 0; c < 5; c++) begin
      apb_read(ADDRESS_EXECUTED + 12'(4 * c));
      if (apb_read_error || apb_read_data != 0)
        fail($sformatf("counter 0x%03h reads %0d after a clear with the cluster idle", ADDRESS_EXECUTED + 12'(4 * c),
                       apb_read_data));
    end
    traffic = TRAFFIC_RANDOM;
    wb_auto = 1;
    wb_extra_percent = 35;

    // Random traffic with stalls and flushes, clears and reads at random
    fork
      repeat (12) begin
        int kind;
        ticks($urandom_range(20, 120));
        kind = $urandom_range(0, 3);
        if (kind < 2)
          counter_clear($urandom | 32'h1);
        else if (kind == 2)
          apb_write(ADDRESS_COUNTER_CLEAR, $urandom & 32'hffff_fffe);
        apb_chain = kind == 1;
        read_counters();
      end
      repeat (6) begin
        ticks($urandom_range(80, 200));
        flush_next = 1;
      end
    join
    ticks(100);
  endtask

  // Clears, writes with bit 0 low and reads of COUNTER_CLEAR while the core domain is in reset
  task automatic clear_during_core_reset();
    quiet_requests++;
    wait (quiet_safe);
    rst_n_next = 0;
    tick();
    core_reset_changed = $realtime;
    ticks(60);
    for (int n = 0; n < 6; n++) begin
      apb_chain = n > 0;
      case (n % 3)
        0: counter_clear($urandom | 32'h1);
        1: apb_write(ADDRESS_COUNTER_CLEAR, $urandom & 32'hffff_fffe);
        default: apb_read(n == 2 ? ADDRESS_COUNTER_CLEAR : ADDRESS_EXECUTED + 12'(4 * COUNT_ACCEPTED));
      endcase
    end
    rst_n_next = 1;
    tick();
    core_reset_changed = $realtime;
    settle_after_core_reset();
    quiet_requests--;
    ticks(40);
    read_counters();
  endtask

  // Clear as the first access after a core reset, its setup phase some APB cycles after the pin rises
  task automatic clear_after_core_reset(int setup_delay);
    quiet_requests++;
    wait (quiet_safe);
    rst_n_next = 0;
    tick();
    core_reset_changed = $realtime;
    ticks(47 + $urandom_range(0, 8));
    rst_n_next = 1;
    tick();
    core_reset_changed = $realtime;
    repeat (setup_delay) @(posedge apb_pclk);

    // The APB domain sees the core either still in reset or running, so pslverr comes at once or not at all
    counter_clear($urandom | 32'h1);
    if (clear_error && clear_waits != 0)
      fail($sformatf("clear after a core reset ended with pslverr after %0d wait cycles", clear_waits));
    $display("cycle %0d: clear %0d APB cycles after the core reset: pslverr %b", cycle, setup_delay, clear_error);
    settle_after_core_reset();
    quiet_requests--;
    ticks(20);
    read_counters();
  endtask

  // Clear as the first access after an APB reset, its setup phase ending at the given APB edge after the pin rises
  task automatic clear_after_apb_reset(int setup_edge);
    quiet_requests++;
    wait (quiet_safe);
    if (!rst_n || !core_reset_settled())
      fail("a clear after the APB reset needs the core running");
    apb_reset(4 + $urandom_range(0, 2));
    if (setup_edge > 1) begin
      repeat (setup_edge - 1) @(posedge apb_pclk);
      #1;
    end
    apb_waits_after_reset(setup_edge);
    apb_chain = 1;
    counter_clear($urandom | 32'h1);
    apb_waits_minimum = 0;
    apb_waits_extra = 0;
    repeat (8) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      if (hypotheses[h].settings_held)
        hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
    read_counters();
  endtask

  // Outcomes of clears that a core reset met, by where rst_n fell
  int race_count[4] = '{default: 0};
  int race_errors[4] = '{default: 0};

  // Core reset of minimum length starting some core cycles into a clear's handshake
  task automatic clear_with_core_reset(int offset);
    realtime setup_time;
    realtime access_time;
    realtime end_time;
    realtime fall_time;
    int region;
    quiet_requests++;
    wait (quiet_safe);
    fork
      begin
        ticks(12);
        #(period_ns * 0.1);
        counter_clear($urandom | 32'h1);
      end
      begin
        @(posedge apb_psel);
        setup_time = $realtime - 1.0;
        @(posedge apb_penable);
        access_time = $realtime - 1.0;
        @(negedge apb_penable);
        end_time = $realtime - 1.0;
      end
      begin
        ticks(offset);
        rst_n_next = 0;
        tick();
        fall_time = $realtime;
        core_reset_changed = $realtime;
        ticks(47);
        rst_n_next = 1;
        tick();
        core_reset_changed = $realtime;
      end
    join

    // Both outcomes only when rst_n fell in an access cycle, up to the completion
    if (fall_time < setup_time)
      region = 0;
    else if (fall_time < access_time)
      region = 1;
    else if (fall_time < end_time)
      region = 2;
    else
      region = 3;
    race_count[region]++;
    race_errors[region] += clear_error;
    case (region)
      0: if (clear_error !== 1'b1)
           fail($sformatf("rst_n fell %0.1f ns before the setup phase of a clear, which completed without pslverr",
                          setup_time - fall_time));
      1: if (clear_error !== 1'b1 || clear_waits == 0)
           fail($sformatf("rst_n fell in the setup phase of a clear: pslverr %b after %0d wait cycles, expected 1 after waiting",
                          clear_error, clear_waits));
      3: if (clear_error !== 1'b0)
           fail("a clear that completed before rst_n fell ended with pslverr");
      default: ;
    endcase
    settle_after_core_reset();
    quiet_requests--;
    ticks(10);
    read_counters();
  endtask

  // APB reset whose pin falls in a given cycle of a clear's wait, with the transfer kept selected
  // through the reset or dropped while the APB domain is certainly in reset
  int apb_reset_clears = 0;

  task automatic clear_with_apb_reset(int wait_cycle, bit keep_selected);
    int waits;
    int after_rise;
    bit completed;
    bit selected;
    bit error;
    longint first;
    longint first_access_end;
    longint rise;
    longint last;
    quiet_requests++;
    wait (quiet_safe);
    if (!rst_n || !core_reset_settled())
      fail("a clear with an APB reset needs the core running");

    // Setup phase, then access cycles until the chosen one
    @(posedge apb_pclk);
    #1;
    first = cycle;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = ADDRESS_COUNTER_CLEAR;
    apb_pwdata = $urandom | 32'h1;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    completed = 0;
    first_access_end = -1;
    forever begin
      #4;
      if (apb_pready === 1'b1) begin
        completed = 1;
        break;
      end
      if (waits == wait_cycle)
        break;
      @(posedge apb_pclk);
      #1;
      if (waits == 0)
        first_access_end = cycle;
      waits++;
    end

    // Completed before the chosen cycle, so no reset
    if (completed) begin
      error = apb_pslverr;
      @(posedge apb_pclk);
      #1;
      last = cycle;
      apb_psel = 0;
      apb_penable = 0;
      if (error !== 1'b0 || waits > 12)
        fail($sformatf("counter clear: pslverr %b after %0d wait cycles", error, waits));
      if (error === 1'b0)
        foreach (hypotheses[h])
          hypotheses[h].counter_clear(first - 2, last + 1);
      quiet_requests--;
      $display("cycle %0d: clear completed after %0d wait cycles, before an APB reset in wait cycle %0d", cycle, waits,
               wait_cycle);
      return;
    end
    apb_reset_clears++;

    // Hold the reset pin low for four APB cycles; the transfer still ends if it completes before the reset acts
    apb_presetn = 0;
    fork
      watch_apb_ready_low();
    join_none
    selected = 1;
    error = 0;
    for (int n = 1; n <= 4; n++) begin
      @(posedge apb_pclk);
      #1;
      if (first_access_end < 0)
        first_access_end = cycle;
      if (completed && selected) begin
        last = cycle;
        apb_psel = 0;
        apb_penable = 0;
        selected = 0;
      end
      if (n == 4)
        break;
      #4;
      if (selected && apb_pready === 1'b1) begin
        completed = 1;
        error = apb_pslverr;
      end
    end
    apb_presetn = 1;
    apb_ctrl = 1;
    apb_lane_disable = '0;
    rise = cycle;
    if (!keep_selected && selected) begin
      apb_psel = 0;
      apb_penable = 0;
      selected = 0;
    end

    // A transfer still selected is taken again after the learning cycles and completes as a second clear
    if (selected) begin
      after_rise = 0;
      forever begin
        #4;
        if (apb_pready === 1'b1)
          break;
        @(posedge apb_pclk);
        #1;
        after_rise++;
        if (after_rise > apb_reset_edges_max + APB_LEARNING_CYCLES + 12)
          fail("a clear kept selected through an APB reset never completed");
      end
      error = apb_pslverr;
      @(posedge apb_pclk);
      #1;
      last = cycle;
      apb_psel = 0;
      apb_penable = 0;
      if (after_rise < apb_reset_edges_min + APB_LEARNING_CYCLES)
        fail($sformatf("a clear kept selected through an APB reset completed %0d APB cycles after the pin rose",
                       after_rise));
      if (error !== 1'b0)
        fail("a clear kept selected through an APB reset ended with pslverr");
      foreach (hypotheses[h])
        hypotheses[h].counter_clear(rise - 2, last + 1);
      $display("cycle %0d: APB reset in wait cycle %0d, clear taken again and completed %0d APB cycles after the reset",
               cycle, wait_cycle, after_rise);
    end else if (completed) begin
      if (error !== 1'b0)
        fail($sformatf("a clear that completed before the APB reset acted ended with pslverr"));
      foreach (hypotheses[h])
        hypotheses[h].counter_clear(first - 2, last + 1);
      $display("cycle %0d: APB reset in wait cycle %0d, clear completed before the reset acted", cycle, wait_cycle);
    end else begin
      // The core takes the request within the first access cycle, before the APB reset acts
      foreach (hypotheses[h])
        hypotheses[h].counter_clear(first - 2, first_access_end + 1);
      $display("cycle %0d: APB reset in wait cycle %0d, clear dropped in the reset", cycle, wait_cycle);
    end

    // Settings return to their reset values
    repeat (8) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      if (hypotheses[h].settings_held)
        hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;

    // The next counter read and clear work as usual
    read_counters();
    counter_clear($urandom | 32'h1);
    apb_read(ADDRESS_EXECUTED + 12'(4 * (wait_cycle % 5)));
  endtask

  // Minimum-length APB reset, alone or with a core reset, some core cycles after a clear starts
  task automatic clear_with_minimum_resets(int offset, bit with_core);
    quiet_requests++;
    wait (quiet_safe);
    apb_waits_minimum = 0;
    apb_waits_extra = 4 + apb_reset_edges_max + APB_LEARNING_CYCLES;
    fork
      counter_clear($urandom | 32'h1);
      begin
        ticks(offset);
        fork
          if (with_core)
            begin
              rst_n_next = 0;
              tick();
              core_reset_changed = $realtime;
              ticks(47);
              rst_n_next = 1;
              tick();
              core_reset_changed = $realtime;
            end
          begin
            #(period_ns * 0.3);
            apb_presetn = 0;
            fork
              watch_apb_ready_low();
            join_none
            #(4 * apb_period_ns);
            apb_presetn = 1;
            apb_ctrl = 1;
            apb_lane_disable = 0;
          end
        join
      end
    join
    apb_waits_minimum = 0;
    apb_waits_extra = 0;
    repeat (14) @(posedge apb_pclk);
    @(posedge clk);
    #(period_ns * 0.1);
    foreach (hypotheses[h])
      hypotheses[h].set_settings(apb_ctrl, apb_lane_disable);
    quiet_requests--;
    ticks(10);
    read_counters();
  endtask

  // Counter clears that resets meet, from a random start state with minimum-length resets
  task automatic clears_with_resets();
    stimulus.fill_percent = 90;
    ready_policy = READY_RANDOM;
    wb_extra_percent = 40;

    // Clear with the core running
    ticks(40);
    counter_clear(32'h1);
    read_counters();

    // Clear while the core domain is in reset
    clear_during_core_reset();
    $display("cycle %0d: clears during a core reset done", cycle);

    // Clear as the first access after each reset
    for (int setup_delay = 0; setup_delay <= 6; setup_delay++)
      clear_after_core_reset(setup_delay);
    for (int setup_edge = 1; setup_edge <= 2; setup_edge++) begin
      clear_after_apb_reset(setup_edge);
      ticks(20);
    end
    $display("cycle %0d: clears right after the resets done", cycle);

    // Core reset from each core cycle of a clear's handshake, until rst_n has fallen after the completion four times
    for (int offset = 0; offset < 160 && race_count[3] < 4; offset++)
      clear_with_core_reset(offset);
    $display("cycle %0d: core reset during a clear, rst_n fell before the setup phase %0d times (%0d pslverr), in the setup phase %0d (%0d), in an access cycle %0d (%0d), after the completion %0d (%0d)",
             cycle, race_count[0], race_errors[0], race_count[1], race_errors[1], race_count[2], race_errors[2],
             race_count[3], race_errors[3]);
    for (int region = 0; region < 4; region++)
      if (race_count[region] == 0)
        fail("the core resets missed a part of the clear's handshake");

    // APB reset in each APB cycle of a clear's wait
    for (int wait_cycle = 0; wait_cycle < 12; wait_cycle++) begin
      clear_with_apb_reset(wait_cycle, 1);
      clear_with_apb_reset(wait_cycle, 0);
    end
    if (apb_reset_clears == 0)
      fail("no APB reset met a waiting clear");
    $display("cycle %0d: %0d APB resets met a waiting clear", cycle, apb_reset_clears);

    // Minimum-length APB reset alone and with a core reset
    for (int offset = 0; offset <= 36; offset += 3) begin
      clear_with_minimum_resets(offset, 0);
      clear_with_minimum_resets(offset, 1);
    end
    $display("cycle %0d: minimum-length resets during clears done", cycle);
  endtask

  initial begin
    #1;
    if (test_name == "reset_minimum") begin
      startup_core_cycles = 48;
      startup_apb_cycles = 4;
    end
    start_run();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "dependences": run_dependences();
      "stalls": run_stalls();
      "lanes": run_lanes();
      "resets": run_resets();
      "reset_minimum": run_reset_minimum();
      "flush": run_flush();
      "review": run_review();
      "apb": run_apb();
      "capture": run_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end
