  // sustained workload
  task automatic test_workload();
    int latencies[HOMES] = '{8, 13, 21, 34, 11, 17, 27, 40};
    longint dispatched_start;
    longint accepted_start;
    longint dispatched;
    longint accepted;
    longint start;

    watchdog_cycles = now + 40000;
    foreach (homes[h]) begin
      homes[h].latency = latencies[h];
      homes[h].retry_mode = RETRY_QUARTER;
      homes[h].shared_total = 32;
      homes[h].reserved_total = 2;
      homes[h].credit_delay = h % 3;
    end
    bring_up();

    traffic = TRAFFIC_FULL;
    step(2000);
    dispatched_start = scoreboard.count[COUNT_DISPATCHED];
    accepted_start = scoreboard.count[COUNT_ACCEPTED];
    start = now;
    for (int i = 1; i <= 8; i++) begin
      check_counter_under_load(i % 2 == 1 ? COUNT_DISPATCHED : COUNT_ACCEPTED);
      step(int'(start + 1000 * i - now));
    end
    dispatched = scoreboard.count[COUNT_DISPATCHED] - dispatched_start;
    accepted = scoreboard.count[COUNT_ACCEPTED] - accepted_start;
    traffic = TRAFFIC_OFF;

    $display("steady state: %0d dispatches and %0d home accepts in 8000 cycles", dispatched, accepted);
    $display("FIGURE dispatch_per_kcycle %0d", (dispatched * 1000 + 4000) / 8000);
    $display("FIGURE accept_per_kcycle %0d", (accepted * 1000 + 4000) / 8000);

    drain("workload");
    wait_reservations();
    check_counters("workload");
    check_home_credits("workload");
  endtask

  // a counter read under load lands between the counts seen shortly before and after it
  task automatic check_counter_under_load(counter_e counter);
    logic [31:0] value;
    longint start;
    longint lower;
    longint upper;
    start = now;
    read_counter(counter, value);
    lower = scoreboard.count_at(counter, start - 8) - 8;
    upper = scoreboard.count[counter] + 8;
    if (longint'(value) < lower || longint'(value) > upper)
      report_error($sformatf("%s reads %0d under load, %0d to %0d seen at the ports", counter.name(), value,
                             lower, upper));
  endtask

  // latency of lone requests
  task automatic test_uncontended();
    int serial;
    watchdog_cycles = now + 6000;
    foreach (homes[h]) begin
      homes[h].latency = 3;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 2;
    end
    bring_up();

    for (int i = 0; i < 2 * HOMES; i++) begin
      serial = link.send(i, i % HOMES);
      wait_outcome(serial, "uncontended");
      $display("uncontended request to home %0d: %0d cycles from link to home", i % HOMES, scoreboard.last_latency);
      step(12);
    end
    $display("FIGURE link_to_home_cycles %0d", scoreboard.max_latency);
    if (scoreboard.max_latency > 7)
      report_error($sformatf("link to home takes %0d cycles, at most 7 allowed", scoreboard.max_latency));

    serial = link.send(3, 5, 0);
    scoreboard.expect_outcome(serial, CAUSE_OPCODE, -1);
    wait_outcome(serial, "unsupported opcode");

    drain("uncontended");
    check_counters("uncontended");
    check_home_credits("uncontended");
  endtask

  // credit loop of one home
  task automatic test_credit_loop();
    int serial;
    int gap;
    int streak;
    int longest;
    watchdog_cycles = now + 8000;
    foreach (homes[h]) begin
      homes[h].latency = 1;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
    end
    homes[0].shared_total = 1;
    homes[1].shared_total = 0;
    bring_up();

    // one credit: each dispatch waits for the credit of the one before
    watched_home = 0;
    dispatch_log.delete();
    for (int i = 0; i < 8; i++)
      void'(link.send(i, 0));
    drain("single credit");
    if (dispatch_log.size() != 8)
      report_error($sformatf("home 0 got %0d of 8 requests", dispatch_log.size()));
    gap = 1 << 30;
    for (int i = 1; i < dispatch_log.size(); i++)
      if (int'(dispatch_log[i] - dispatch_log[i - 1]) < gap)
        gap = int'(dispatch_log[i] - dispatch_log[i - 1]);
    $display("one credit: dispatches to home 0 every %0d cycles", gap);
    $display("FIGURE credit_loop_cycles %0d", gap);

    // fifteen more credits: back-to-back dispatches on returned credits
    homes[0].grant(15, 0);
    step(20);
    dispatch_log.delete();
    for (int i = 0; i < 160; i++) begin
      void'(link.send(i % SOURCES, 0));
      step();
    end
    drain("back to back");
    streak = 1;
    longest = 0;
    for (int i = 1; i < dispatch_log.size(); i++) begin
      streak = dispatch_log[i] == dispatch_log[i - 1] + 1 ? streak + 1 : 1;
      if (streak > longest)
        longest = streak;
    end
    $display("sixteen credits: %0d dispatches to home 0, longest back-to-back run %0d", dispatch_log.size(),
             longest);
    if (longest < 32)
      report_error($sformatf("home 0 gets at most %0d back-to-back dispatches on 16 credits", longest));

    // three credits granted on three edges give three dispatches on three edges, and no more
    watched_home = 1;
    dispatch_log.delete();
    homes[1].hold_responses = 1;
    for (int i = 0; i < 6; i++)
      void'(link.send(8 + i, 1));
    step(20);
    homes[1].grant(3, 0);
    step(30);
    if (dispatch_log.size() != 3)
      report_error($sformatf("home 1 got %0d requests on 3 credits", dispatch_log.size()));
    else if (dispatch_log[2] != dispatch_log[0] + 2)
      report_error($sformatf("three credits gave dispatches at cycles %0d, %0d and %0d", dispatch_log[0],
                             dispatch_log[1], dispatch_log[2]));
    homes[1].hold_responses = 0;
    drain("three credits");
    if (dispatch_log.size() != 6)
      report_error($sformatf("home 1 got %0d of 6 requests", dispatch_log.size()));
    watched_home = -1;

    check_counters("credit loop");
    check_home_credits("credit loop");
  endtask

  // resets in mid-traffic, at each cycle of an access that crosses between the clocks
  task automatic test_resets(bit core, bit axi_domain);
    string what;
    int serial;
    int id;
    int access;
    logic [31:0] value;
    logic [31:0] written;
    longint rise;
    logic [11:0] config_address[4] = '{REG_SOURCE_QUOTA, REG_STARVE_THRESHOLD, REG_INFLIGHT_WINDOW, REG_RETRY_LIMIT};

    watchdog_cycles = now + 30000;
    what = core && axi_domain ? "both resets" : core ? "core reset" : "AXI reset";
    scoreboard.check_retry_order = 0;
    foreach (homes[h]) begin
      homes[h].latency = 2 + $urandom % 30;
      homes[h].jitter = $urandom % 4;
      homes[h].credit_delay = $urandom % 3;
      homes[h].retry_mode = RETRY_RANDOM;
      homes[h].retry_percent = 10 + $urandom % 20;
      homes[h].shared_total = 4 + $urandom % 61;
      homes[h].reserved_total = 1 + $urandom % 8;
      homes[h].noise_in_reset = core;
    end
    link.ready_percent = 80;
    bring_up();
    configure(REG_STARVE_THRESHOLD, 2);
    configure(REG_INFLIGHT_WINDOW, 40);
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 70;

    for (int offset = 0; offset < 6; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        step(30 + $urandom % 60);

        // an access that crosses between the clocks, then the reset at this cycle of it
        written = 1 + $urandom % 30;
        if (kind == 0)
          id = axi.read(REG_CNT_DISPATCHED);
        else
          id = axi.write(config_address[offset % 4], written);
        step(offset);
        core_pin_next = !core;
        axi_pin_next = !axi_domain;
        step(RESET_CYCLES);
        if (axi_domain) begin
          registers.reset();
          if (!axi.finished(id))
            report_error($sformatf("%s: access %0d neither finished nor dropped", what, id));
        end

        // a link request and an AXI4-Lite access in the first cycle after the reset
        core_pin_next = 1;
        axi_pin_next = 1;
        rise = now;
        if (core)
          link.pending.delete();
        serial = link.send($urandom % SOURCES, $urandom % HOMES);
        access = axi.read(config_address[(offset + 1) % 4]);
        while (!axi.finished(access) || !axi.finished(id))
          step();
        if (axi_domain && axi.address_cycle.exists(access) && axi.address_cycle[access] > rise + 9)
          report_error($sformatf("%s: the slave took the first access %0d cycles after the reset pin rose", what,
                                 axi.address_cycle[access] - rise));
        if (!axi_domain && !axi.done.exists(id))
          report_error($sformatf("%s: access %0d did not finish", what, id));
        if (kind == 1 && axi.done.exists(id) && !axi_domain)
          registers.write(config_address[offset % 4], written, 4'hF);
        if (!axi.done.exists(access))
          report_error($sformatf("%s: access in the first cycle after the reset did not finish", what));
        wait_outcome(serial, $sformatf("%s: request in the first cycle after the reset", what));

        // every home counted its credits, so none starves
        for (int h = 0; h < HOMES; h++) begin
          serial = link.send($urandom % SOURCES, h);
          wait_outcome(serial, $sformatf("%s: request to home %0d after the reset", what, h));
        end

        // quiet block: counters, credits and configuration
        if (offset % 2 == 1) begin
          traffic = TRAFFIC_OFF;
          drain(what);
          wait_reservations();
          check_counters(what);
          check_home_credits(what);
          foreach (config_address[i])
            expect_register(config_address[i], registers.read(config_address[i]), what);
          traffic = TRAFFIC_RANDOM;
        end
      end
    traffic = TRAFFIC_OFF;
    drain(what);

    // counters and credits read as zero while the core alone is in reset
    if (core && !axi_domain) begin
      core_pin_next = 0;
      step(4);
      expect_register(REG_CNT_DISPATCHED, 32'h0, "counter in core reset");
      expect_register(REG_HOME_CREDITS + 12'(4 * ($urandom % HOMES)), 32'h0, "credits in core reset");
      step(4);
      core_pin_next = 1;
      wait_credits();
      serial = link.send($urandom % SOURCES, $urandom % HOMES);
      wait_outcome(serial, "request after the long core reset");
      check_home_credits("after the long core reset");
    end
  endtask

  // reject causes in the order the specification checks them
  task automatic test_admission();
    calella_admission model;
    logic [31:0] value;
    int serial;
    int cause;
    bit on_reservation;
    logic [11:0] unused_address[6] = '{12'h008, 12'h028, 12'h03C, 12'h064, 12'h0A0, 12'hFFC};
    logic [11:0] config_address[6] = '{REG_SOURCE_QUOTA, REG_HOME_QUOTA, REG_STARVE_THRESHOLD, REG_RETRY_LIMIT,
                                       REG_INFLIGHT_WINDOW, REG_CONTROL};

    watchdog_cycles = now + 20000;
    foreach (homes[h]) begin
      homes[h].latency = 3 + h;
      homes[h].shared_total = 0;
      homes[h].reserved_total = 0;
    end
    link.ready_percent = 50;
    bring_up();

    // register map
    foreach (config_address[i])
      expect_register(config_address[i], registers.read(config_address[i]), "reset value");
    foreach (config_address[i]) begin
      axi_write(config_address[i], 32'hFFFF_FFFF);
      expect_register(config_address[i], calella_registers::field_mask(config_address[i]), "field width");
      axi_write(config_address[i], 32'h5A5A_A5A5, 4'b0001);
      expect_register(config_address[i], registers.read(config_address[i]), "byte strobe");
      axi_write(config_address[i], 32'hA5A5_5A5A, 4'b0010);
      expect_register(config_address[i], registers.read(config_address[i]), "byte strobe");
    end
    axi_write(REG_ID, 32'h0);
    axi_write(REG_ENTRIES, 32'h0);
    axi_write(REG_CNT_ADMITTED, 32'h1234);
    axi_write(REG_HOME_CREDITS, 32'h7F);
    expect_register(REG_ID, ID_VALUE, "read-only ID");
    expect_register(REG_ENTRIES, 32'(registers.entries), "read-only ENTRIES");
    expect_register(REG_CNT_ADMITTED, 32'h0, "read-only counter");
    expect_register(REG_HOME_CREDITS, 32'h0, "read-only credits");
    axi_write(REG_LATENCY_MAX, 32'hFFFF);
    expect_register(REG_LATENCY_MAX, 32'h0, "read-only LATENCY_MAX");

    // address bits 1:0 are ignored
    for (int low = 1; low < 4; low++) begin
      expect_register(REG_ID + 12'(low), ID_VALUE, "unaligned ID");
      axi_write(REG_SOURCE_QUOTA + 12'(low), 32'(low + 20));
      expect_register(REG_SOURCE_QUOTA, 32'(low + 20), "unaligned write");
    end
    foreach (unused_address[i]) begin
      axi_write(unused_address[i], 32'hFFFF_FFFF);
      expect_register(unused_address[i], 32'h0, "unused address");
    end

    // a write and a read in the same cycle: the write is served first
    begin
      int write_id;
      int read_id;
      write_id = axi.write(REG_SOURCE_QUOTA, 32'h0000_0123);
      read_id = axi.read(REG_SOURCE_QUOTA);
      while (!axi.finished(write_id) || !axi.finished(read_id))
        step();
      registers.write(REG_SOURCE_QUOTA, 32'h0000_0123, 4'hF);
      if (!axi.read_data.exists(read_id) || axi.read_data[read_id] != 32'h0000_0123)
        report_error("a read in the same cycle as a write returned the old value");
    end
    foreach (config_address[i]) begin
      registers.reset();
      configure(config_address[i], registers.read(config_address[i]));
    end

    // homes grant nothing, so nothing leaves a queue and the model predicts every outcome
    model = new(registers);
    for (int phase = 0; phase < 3; phase++) begin
      int quota_source;
      int quota_home;
      int sources;
      int first_home;
      case (phase)
        0: begin
          quota_source = 2;
          quota_home = 5;
          sources = 6;
          first_home = 0;
        end
        1: begin
          quota_source = 32;
          quota_home = 64;
          sources = 64;
          first_home = 4;
        end
        default: begin
          quota_source = 3;
          quota_home = 8;
          sources = 12;
          first_home = 6;
        end
      endcase
      configure(REG_SOURCE_QUOTA, quota_source);
      configure(REG_HOME_QUOTA, quota_home);
      for (int i = 0; i < (phase == 1 ? 2 * queue_depth(registers.entries) + 16 : 48); i++) begin
        logic [127:0] header;
        int home;
        home = first_home + $urandom % 2;
        header = link.make_header((phase * 20 + $urandom % sources) % SOURCES, home, ($urandom % 10) != 0);
        cause = model.admit(header, on_reservation);
        serial = int'(header[127:104]);
        scoreboard.expect_outcome(serial, cause == CAUSE_NONE ? EXPECT_ADMITTED : cause, 0);
        link.pending.push_back(header);
      end
      while (link.pending.size() > 0)
        step();
      step(40);
      foreach (homes[h])
        if (h >= first_home && h < first_home + 2)
          homes[h].grant(16, 0);
      drain($sformatf("admission phase %0d", phase));
      model.reset();
      check_counters($sformatf("admission phase %0d", phase));
    end
    check_home_credits("admission");

    // records wait while the response port is held closed, and none is lost
    configure(REG_SOURCE_QUOTA, 32);
    configure(REG_HOME_QUOTA, 64);
    foreach (homes[h])
      homes[h].grant(homes[h].shared_total == 0 ? 16 : 0, 1);
    link.hold_responses = 1;
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 60;
    step(600);
    traffic = TRAFFIC_OFF;
    link.hold_responses = 0;
    drain("response port held closed");
    wait_reservations();
    check_counters("response port held closed");
  endtask

  // reservations: quota and queue bypass, one home only, expiry then the next source, opcode rejects, enable
  task automatic test_reservation();
    int serial;
    longint since;
    logic [31:0] baseline;
    watchdog_cycles = now + 20000;
    foreach (homes[h]) begin
      homes[h].latency = 4;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
    end
    foreach (homes[h])
      if (h == 1 || h == 3 || h == 4 || h == 5) begin
        homes[h].shared_total = 0;
        homes[h].reserved_total = 1;
      end
    homes[7].shared_total = 0;
    homes[7].reserved_total = 0;
    bring_up();

    // a threshold of zero acts as one, so a source with no reject is not starved
    configure(REG_STARVE_THRESHOLD, 0);
    step(40);
    wait_counter(COUNT_RESERVED, 0, "threshold zero");

    // two rejects starve a source, so a single reject below leaves it alone
    configure(REG_SOURCE_QUOTA, 1);
    configure(REG_STARVE_THRESHOLD, 2);

    // two reserved requests wait behind full response slots and both leave on reserved credits, and sixteen
    // requests through the queue first bring its head back to where the reset put it
    configure(REG_INFLIGHT_WINDOW, 2000);
    homes[2].grant(0, 1);
    homes[2].hold_responses = 1;
    for (int i = 0; i < RESPONSE_SLOTS; i++)
      send_expect(i, 2, EXPECT_ADMITTED, 0, serial);
    while (homes[2].outstanding() < RESPONSE_SLOTS)
      step();
    starve(0, 2);
    starve(1, 2);
    wait_counter(COUNT_RESERVED, 2, "two reservations of home 2", 1000);
    send_expect(0, 2, EXPECT_ADMITTED, 1, serial);
    send_expect(1, 2, EXPECT_ADMITTED, 1, serial);
    step(20);
    homes[2].hold_responses = 0;
    drain_home(2);
    wait_outcome(serial, "second reserved request behind full slots");
    configure(REG_INFLIGHT_WINDOW, 64);

    // a reservation admits past a source quota and a full queue
    send_expect(10, 7, EXPECT_ADMITTED, 0, serial);
    configure(REG_SOURCE_QUOTA, queue_depth(registers.entries));
    for (int i = 0; i < queue_depth(registers.entries) - 1; i++)
      send_expect(20, 3, EXPECT_ADMITTED, 0, serial);
    while (link.pending.size() > 0)
      step();
    configure(REG_SOURCE_QUOTA, 1);
    step(20);
    starve(10, 3);
    since = now;
    wait_reservation(3, since, "reservation for a full queue");
    send_expect(30, 3, CAUSE_QUEUE_FULL, -1, serial);
    wait_outcome(serial, "queue full with a reservation");
    send_expect(10, 3, EXPECT_ADMITTED, 1, serial);
    wait_taken(serial);
    step(30);
    wait_counter(COUNT_RESERVATION_USED, 3, "reservation past a full queue");

    // and past a home quota
    configure(REG_HOME_QUOTA, 3);
    for (int i = 0; i < 3; i++)
      send_expect(40 + i, 4, EXPECT_ADMITTED, 0, serial);
    send_expect(43, 7, EXPECT_ADMITTED, 0, serial);
    step(20);
    starve(43, 4);
    wait_reservation(4, now, "reservation for a home over quota");
    send_expect(44, 4, CAUSE_HOME_QUOTA, -1, serial);
    wait_outcome(serial, "home over quota");
    send_expect(43, 4, EXPECT_ADMITTED, 1, serial);
    wait_taken(serial);
    step(30);
    wait_counter(COUNT_RESERVATION_USED, 4, "reservation past a home quota");
    configure(REG_HOME_QUOTA, 64);

    // a reservation serves its own home only
    send_expect(55, 7, EXPECT_ADMITTED, 0, serial);
    step(20);
    read_counter(COUNT_RESERVED, baseline);
    starve(55, 1);
    wait_reservation(baseline + 1, now, "reservation for home 1");
    send_expect(55, 6, CAUSE_SOURCE_QUOTA, 0, serial);
    wait_outcome(serial, "request of a reserved source to another home");
    serial = link.send(55, 1, 0);
    scoreboard.expect_outcome(serial, CAUSE_OPCODE, -1);
    wait_outcome(serial, "unsupported request of a reserved source");
    send_expect(55, 1, EXPECT_ADMITTED, 1, serial);
    wait_taken(serial);

    // an unused reservation expires, and the next starved source for that home is served
    send_expect(50, 7, EXPECT_ADMITTED, 0, serial);
    send_expect(51, 7, EXPECT_ADMITTED, 0, serial);
    step(20);
    read_counter(COUNT_RESERVED, baseline);
    starve(50, 5);
    wait_reservation(baseline + 1, now, "reservation for the first source");
    starve(51, 5);
    wait_counter(COUNT_RESERVATION_EXPIRED, 1, "silent source", 600);
    wait_counter(COUNT_RESERVED, baseline + 2, "reservation for the second source", 600);
    send_expect(51, 5, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "second source after the expiry");

    // opcode rejects do not starve a source
    step(200);
    read_counter(COUNT_RESERVED, baseline);
    for (int i = 0; i < 2; i++) begin
      serial = link.send(58, 6, 0);
      scoreboard.expect_outcome(serial, CAUSE_OPCODE, -1);
      wait_outcome(serial, "unsupported opcode");
    end
    step(40);
    wait_counter(COUNT_RESERVED, baseline, "after an opcode reject");
    send_expect(58, 6, EXPECT_ADMITTED, 0, serial);
    wait_outcome(serial, "source after an opcode reject");

    // escalation off, then on
    configure(REG_CONTROL, 0);
    send_expect(59, 7, EXPECT_ADMITTED, 0, serial);
    step(20);
    starve(59, 6);
    step(40);
    wait_counter(COUNT_RESERVED, baseline, "escalation off");
    send_expect(59, 6, CAUSE_SOURCE_QUOTA, 0, serial);
    wait_outcome(serial, "starved source with escalation off");
    configure(REG_CONTROL, 1);
    wait_reservation(baseline + 1, now, "escalation on");

    // clearing the enable leaves a reservation already made to be used
    configure(REG_CONTROL, 0);
    send_expect(59, 6, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "reservation made before escalation was turned off");
    configure(REG_CONTROL, 1);

    // a normal admission clears the count, so one more reject leaves the source below the threshold
    read_counter(COUNT_RESERVED, baseline);
    for (int round = 0; round < 2; round++) begin
      send_expect(33, 6, EXPECT_ADMITTED, 0, serial);
      send_expect(33, 6, CAUSE_SOURCE_QUOTA, 0, serial);
      wait_outcome(serial, "source over its quota");
      drain_home(6);
    end
    step(40);
    wait_counter(COUNT_RESERVED, baseline, "count cleared by an admission");

    // a source first rejected at home 1 and then at home 6 gets its reservation at home 1
    read_counter(COUNT_RESERVED, baseline);
    send_expect(34, 7, EXPECT_ADMITTED, 0, serial);
    step(20);
    starve_once(34, 1);
    starve_once(34, 6);
    wait_reservation(baseline + 1, now, "reservation at the home of the first rejection");
    send_expect(34, 6, CAUSE_SOURCE_QUOTA, 0, serial);
    wait_outcome(serial, "request to the home of the later rejection");
    send_expect(34, 1, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "request to the home of the first rejection");
    drain_home(1);

    // a request in every cycle while the reservation is made: the one in the cycle of the record goes through
    // normal admission, and exactly one later request uses the reservation
    read_counter(COUNT_RESERVED, baseline);
    send_expect(35, 7, EXPECT_ADMITTED, 0, serial);
    step(20);
    starve(35, 7);
    begin
      int burst[$];
      int admitted;
      longint first_reserved;
      for (int i = 0; i < RESERVATION_BOUND + 64; i++) begin
        send_expect(35, 7, CAUSE_SOURCE_QUOTA, 1, serial);
        burst.push_back(serial);
      end
      watched_home = 7;
      dispatch_log.delete();
      dispatch_serials.delete();
      step(40);
      homes[7].grant(0, 1);
      since = now + 2;
      while (link.pending.size() > 0)
        step();
      foreach (burst[i])
        wait_outcome(burst[i], "request burst around a reservation");
      admitted = 0;
      first_reserved = -1;
      foreach (dispatch_serials[i])
        foreach (burst[j])
          if (dispatch_serials[i] == burst[j]) begin
            admitted++;
            if (first_reserved < 0)
              first_reserved = dispatch_log[i];
          end
      // each reservation is used by the next request, and the source then starves again
      if (admitted == 0)
        report_error("request burst: no request of the over-quota source admitted on a reservation");
      else if (first_reserved > since + RESERVATION_BOUND + 7)
        report_error($sformatf("request burst: reserved request sent %0d cycles after the credit",
                               first_reserved - since));
      watched_home = -1;
      wait_counter(COUNT_RESERVED, baseline + admitted, "request burst");
      wait_counter(COUNT_RESERVATION_USED, scoreboard.count[COUNT_RESERVATION_USED], "request burst");
    end

    // release the parked requests
    homes[7].grant(16, 0);
    foreach (homes[h])
      if (h == 1 || h == 3 || h == 4 || h == 5)
        homes[h].grant(16, 0);
    drain("reservation");
    wait_reservations();
    check_counters("reservation");
    check_home_credits("reservation");
  endtask

  task automatic drain_home(int home);
    while (!homes[home].idle())
      step();
    step(10);
  endtask

  task automatic starve_once(int source, int home);
    int serial;
    send_expect(source, home, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, $sformatf("source %0d starving on home %0d", source, home));
  endtask

  task automatic starve(int source, int home);
    int serial;
    for (int i = 0; i < 2; i++) begin
      send_expect(source, home, CAUSE_SOURCE_QUOTA, -1, serial);
      wait_outcome(serial, $sformatf("source %0d starving on home %0d", source, home));
    end
  endtask

  // requests in each cycle around the end of a reservation window
  task automatic test_window_race();
    int serial;
    int first;
    int used;
    int expired;
    int window;
    int offset;
    logic [31:0] value;
    logic [31:0] made;
    longint seen;
    longint admitted;
    watchdog_cycles = now + 40000;
    foreach (homes[h]) begin
      homes[h].latency = 3;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 0;
    end
    homes[2].shared_total = 0;
    homes[2].reserved_total = 1;
    homes[7].shared_total = 0;
    bring_up();
    window = 32;
    configure(REG_SOURCE_QUOTA, 1);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, window);
    send_expect(60, 7, EXPECT_ADMITTED, 0, serial);
    step(20);

    // The reservation shows at the ports only through its counter, so its cycle is known to within a read.
    // The offsets sweep the request across the window's end around that estimate.
    used = 0;
    expired = 0;
    for (int trial = 0; trial < 62; trial++) begin
      offset = trial < 56 ? -20 + trial % 28 : WINDOW_END_SLACK + 3 + 2 * (trial - 56);
      step($urandom % 8);
      read_counter(COUNT_RESERVED, made);
      first = link.send(60, 2);
      scoreboard.expect_outcome(first, CAUSE_SOURCE_QUOTA, -1);
      wait_outcome(first, "starving request");
      for (int poll = 0; poll < 100; poll++) begin
        read_counter(COUNT_RESERVED, value);
        if (value != made)
          break;
      end
      seen = now;
      if (value != made + 1) begin
        report_error($sformatf("window race: reservations went from %0d to %0d", made, value));
        break;
      end
      step(int'(seen + window + offset - now - 1));
      admitted = scoreboard.count[COUNT_ADMITTED];
      serial = link.send(60, 2);
      wait_outcome(serial, "request at the end of the window");
      if (scoreboard.count[COUNT_ADMITTED] != admitted &&
          scoreboard.count[COUNT_RESERVATION_USED] == longint'(used))
        report_error("window race: request past the source quota admitted without the reservation");
      if (scoreboard.count[COUNT_RESERVATION_USED] > longint'(used)) begin
        used++;
        if (offset >= WINDOW_END_SLACK + 3)
          report_error($sformatf("window race: reservation used %0d cycles after the end of its window", offset));
      end else begin
        expired++;
        if (offset <= -20)
          report_error($sformatf("window race: reservation gone %0d cycles before the end of its window", -offset));
      end
      $display("window race: request %0d cycles from the estimated window end, %0d used and %0d expired so far",
               offset, used, expired);
      while (scoreboard.outstanding() > 1 || !homes[2].idle())
        step();
      wait_reservations();
      read_counter(COUNT_RESERVATION_USED, value);
      if (value != 32'(used))
        report_error($sformatf("window race: %0d reservations used, %0d seen", value, used));
      check_counters("window race", 1);
      expect_register(REG_HOME_CREDITS + 12'(4 * 2), {20'h0, 4'(homes[2].reserved_at_block), 8'h0},
                      "window race: home 2 credits");
    end
    $display("window race: %0d requests used the reservation and %0d found it expired", used, expired);
    if (used == 0 || expired == 0)
      report_error($sformatf("window race: %0d used and %0d expired, the window's end was not reached", used,
                             expired));

    // a window of zero acts as one cycle, so a request a few cycles later finds no reservation
    configure(REG_INFLIGHT_WINDOW, 0);
    read_counter(COUNT_RESERVATION_EXPIRED, value);
    first = link.send(60, 2);
    scoreboard.expect_outcome(first, CAUSE_SOURCE_QUOTA, -1);
    wait_outcome(first, "window zero");
    wait_counter(COUNT_RESERVATION_EXPIRED, value + 1, "window zero");
    read_counter(COUNT_RESERVATION_USED, value);
    if (value != 32'(used))
      report_error($sformatf("window zero: %0d reservations used, %0d expected", value, used));
    homes[7].grant(16, 0);
    foreach (homes[h])
      if (homes[h].reserved_total == 0)
        homes[h].grant(0, 1);
    drain("window race");
  endtask

  // a waiting entry and escalation want a home's only reserved credit in the same cycle
  task automatic test_waiting();
    int serial;
    int waiting;
    watchdog_cycles = now + 20000;
    foreach (homes[h]) begin
      homes[h].latency = 4;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
    end
    homes[0].shared_total = 4;
    homes[0].reserved_total = 0;
    homes[0].retry_mode = RETRY_COUNT;
    homes[0].retry_budget = 1;
    homes[7].shared_total = 0;
    homes[7].reserved_total = 0;
    homes[2].shared_total = 1;
    homes[2].latency = 2;
    bring_up();
    configure(REG_RETRY_LIMIT, 1);
    configure(REG_SOURCE_QUOTA, 1);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 2000);

    // entry at its retry limit waits for a reserved credit
    send_expect(5, 0, EXPECT_ADMITTED, 0, waiting);
    step(40);
    if (homes[0].retries_sent != 1)
      report_error($sformatf("home 0 retried %0d requests, 1 planned", homes[0].retries_sent));

    // a starved source wants the same home
    send_expect(9, 7, EXPECT_ADMITTED, 0, serial);
    step(10);
    send_expect(9, 0, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "starving source");
    step(40);
    wait_counter(COUNT_RESERVED, 0, "no reserved credit yet");

    // one reserved credit: the waiting entry has the first claim
    homes[0].hold_responses = 1;
    homes[0].grant(0, 1);
    step(40);
    if (homes[0].reserved_seen != 1)
      report_error($sformatf("waiting entry: home 0 got %0d reserved requests", homes[0].reserved_seen));
    wait_counter(COUNT_RESERVED, 0, "escalation behind a waiting entry");

    // the credit comes back and escalation takes it
    homes[0].hold_responses = 0;
    wait_outcome(waiting, "waiting entry");
    wait_counter(COUNT_RESERVED, 1, "escalation after the waiting entry");
    send_expect(9, 0, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "reserved request after the waiting entry");

    // retry limit again with the reserved credit in use by a reservation
    homes[0].retry_budget = 1;
    send_expect(11, 0, EXPECT_ADMITTED, 0, waiting);
    wait_outcome(waiting, "second waiting entry");

    // a retry goes before the new requests of its home
    configure(REG_RETRY_LIMIT, 0);
    homes[2].retry_mode = RETRY_COUNT;
    homes[2].retry_budget = 1;
    homes[2].hold_shared = 1;
    send_expect(12, 2, EXPECT_ADMITTED, 0, waiting);
    while (homes[2].retries_sent == 0)
      step();
    step(10);
    watched_home = 2;
    dispatch_serials.delete();
    for (int i = 0; i < 2; i++)
      send_expect(13 + i, 2, EXPECT_ADMITTED, 0, serial);
    step(20);
    homes[2].hold_shared = 0;
    wait_outcome(serial, "new request behind a retry");
    if (dispatch_serials.size() != 3 || dispatch_serials[0] != waiting || dispatch_serials[2] != serial)
      report_error($sformatf("home 2 order: %p, retried request %0d goes first and request %0d last",
                             dispatch_serials, waiting, serial));
    watched_home = -1;

    homes[7].grant(16, 1);
    drain("waiting");
    wait_reservations();
    check_counters("waiting");
    check_home_credits("waiting");
  endtask

  // one home's entries in one bank, retried one a cycle while new requests arrive every cycle
  task automatic test_bank_conflict();
    int serial;
    int bank;
    int entries_seen;
    watchdog_cycles = now + 20000;
    foreach (homes[h]) begin
      homes[h].latency = 2;
      homes[h].shared_total = 32;
      homes[h].reserved_total = 1;
    end
    homes[7].shared_total = 16;
    homes[7].latency = 1;
    bring_up();
    configure(REG_RETRY_LIMIT, 0);

    for (int round = 0; round < 6; round++) begin
      int other;
      homes[7].hold_responses = 1;
      homes[7].retry_mode = RETRY_COUNT;
      homes[7].retry_budget = 16;
      watched_home = 7;
      dispatch_log.delete();
      other = 0;

      // every fourth allocation goes to home 7, so its entries share a bank
      for (int i = 0; i < 64; i++) begin
        if (i % 4 == round % 4)
          void'(link.send(i % SOURCES, 7));
        else begin
          void'(link.send(i % SOURCES, other));
          other = (other + 1) % 7;
        end
        step();
      end
      step(20);
      bank = -1;
      entries_seen = 0;
      foreach (scoreboard.requests[s])
        if (scoreboard.requests[s].home == 7 && scoreboard.requests[s].entry >= 0) begin
          entries_seen++;
          if (bank < 0)
            bank = entry_bank(scoreboard.requests[s].entry);
          else if (entry_bank(scoreboard.requests[s].entry) != bank)
            report_error($sformatf("home 7 entries in banks %0d and %0d", bank,
                                   entry_bank(scoreboard.requests[s].entry)));
        end
      if (entries_seen != 16)
        report_error($sformatf("home 7 holds %0d of 16 requests", entries_seen));

      // from round 3 homes 1 to 6 have no free response slot, so home 7's retries and home 0's new requests
      // share the arbiter, and home 0's heads often wait on writes buffered behind home 7's reads
      if (round >= 3) begin
        for (int h = 1; h < 7; h++)
          homes[h].hold_responses = 1;
        for (int i = 0; i < 16 * 6; i++)
          void'(link.send(i % SOURCES, 1 + i % 6));
        while (link.pending.size() > 0)
          step();
        step(30);
      end

      // retries read that bank on returned credits while new requests write every cycle
      homes[7].hold_responses = 0;
      for (int i = 0; i < 48; i++) begin
        void'(link.send((i + 7) % SOURCES, round >= 3 ? 0 : i % 7));
        step();
      end
      step(40);
      for (int h = 0; h < 7; h++)
        homes[h].hold_responses = 0;
      drain($sformatf("bank conflict round %0d", round));
      if (dispatch_log.size() != 32)
        report_error($sformatf("home 7 got %0d dispatches, 32 expected", dispatch_log.size()));
    end
    watched_home = -1;

    // every home holds its sixteen and queues eight more, so many entries are in use at once
    foreach (homes[h]) begin
      homes[h].hold_responses = 1;
      homes[h].shared_total = 16;
    end
    for (int i = 0; i < 24 * HOMES; i++)
      void'(link.send(i % SOURCES, i % HOMES));
    while (link.pending.size() > 0)
      step();
    step(40);
    if (scoreboard.outstanding() != 24 * HOMES)
      report_error($sformatf("%0d of %0d requests held with every home full", scoreboard.outstanding(), 24 * HOMES));
    foreach (homes[h])
      homes[h].hold_responses = 0;
    drain("every home full");

    // retries past seven saturate in the completion record
    homes[6].retry_mode = RETRY_COUNT;
    homes[6].retry_budget = 9;
    serial = link.send(3, 6);
    wait_outcome(serial, "nine retries");
    if (homes[6].retries_sent != 9)
      report_error($sformatf("home 6 sent %0d of 9 retries", homes[6].retries_sent));

    // and so does the retry count past 255
    homes[6].retry_budget = 260;
    serial = link.send(4, 6);
    wait_outcome(serial, "260 retries", 20000);
    if (homes[6].retries_sent != 269)
      report_error($sformatf("home 6 sent %0d of 269 retries", homes[6].retries_sent));

    check_counters("bank conflict");
    check_home_credits("bank conflict");
  endtask

  // two sources starved more than 2^15 cycles count as equally old, so the lower-numbered one goes first even though
  // the other waited longer
  task automatic test_age_order();
    int serial;
    longint start;
    watchdog_cycles = now + 60000;
    foreach (homes[h]) begin
      homes[h].latency = 5;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
    end
    homes[6].reserved_total = 0;
    bring_up();
    configure(REG_SOURCE_QUOTA, 0);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 300);

    send_expect(50, 6, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "older source");
    start = now;
    step(5000);
    send_expect(12, 6, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "younger source");
    while (now < start + 40000)
      step(1000);

    // 40,000 and 35,000 cycles of waiting
    homes[6].grant(0, 1);
    wait_counter(COUNT_RESERVED, 1, "reservation after 40,000 cycles");
    send_expect(50, 6, CAUSE_SOURCE_QUOTA, 0, serial);
    wait_outcome(serial, "higher-numbered source");
    send_expect(12, 6, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "lower-numbered source");
    wait_counter(COUNT_RESERVED, 2, "reservation for the higher-numbered source");
    send_expect(50, 6, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "higher-numbered source served");
    drain("age order");
  endtask

  // starvation longer than the stamp range
  task automatic test_starve_long();
    int serial;
    longint start;
    watchdog_cycles = now + 90000;
    foreach (homes[h]) begin
      homes[h].latency = 5;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
    end
    homes[3].reserved_total = 0;
    bring_up();
    configure(REG_SOURCE_QUOTA, 0);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 300);

    // the oldest source waits on home 3, which grants no reserved credit
    send_expect(40, 3, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "oldest source");
    start = now;

    // a younger source of another home is served meanwhile
    step(100);
    send_expect(10, 5, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "source of home 5");
    wait_reservation(1, now, "reservation past a home without reserved credits");
    send_expect(10, 5, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "reserved request to home 5");

    // a second source starves on home 3 well after the first
    while (now < start + 40000) begin
      step(8000);
      send_expect(40, 3, CAUSE_SOURCE_QUOTA, -1, serial);
      wait_outcome(serial, "oldest source again");
    end
    send_expect(20, 3, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "younger source");
    while (now < start + 70000)
      step(1000);

    // more than 2^16 cycles on, the oldest source still goes first
    homes[3].grant(0, 1);
    wait_counter(COUNT_RESERVED, 2, "reservation after a long starvation");
    send_expect(20, 3, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "younger source after a long starvation");
    send_expect(40, 3, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "oldest source after a long starvation");
    wait_counter(COUNT_RESERVED, 3, "reservation for the younger source");
    send_expect(20, 3, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "younger source served");

    // the older of two starved sources of one home goes first, here the one with the higher number
    starve_once(33, 3);
    wait_counter(COUNT_RESERVED, 4, "reservation holding the credit of home 3");
    starve_once(45, 3);
    step(50);
    starve_once(44, 3);
    step(50);
    send_expect(33, 3, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "reservation that frees the credit");
    wait_counter(COUNT_RESERVED, 5, "reservation for the older source");
    send_expect(44, 3, CAUSE_SOURCE_QUOTA, 0, serial);
    wait_outcome(serial, "younger source while the older holds the reservation");
    send_expect(45, 3, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "older source");
    wait_counter(COUNT_RESERVED, 6, "reservation for the younger source");
    send_expect(44, 3, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "younger source");

    // every source starves, gets a reservation of its own home and uses it, then lets one expire,
    // with the home bits of each source taken both ways
    for (int pass = 0; pass < 2; pass++)
      for (int round = 0; round < 8; round++) begin
        logic [31:0] made;
        logic [31:0] ended;
        int sources[HOMES];
        int targets[HOMES];
        for (int i = 0; i < HOMES; i++) begin
          sources[i] = 8 * round + (pass == 0 ? i : HOMES - 1 - i);
          targets[i] = pass == 0 ? sources[i] % HOMES : HOMES - 1 - sources[i] % HOMES;
        end
        configure(REG_INFLIGHT_WINDOW, pass == 0 ? 1000 : 200);
        read_counter(COUNT_RESERVED, made);
        read_counter(COUNT_RESERVATION_EXPIRED, ended);
        for (int i = 0; i < HOMES; i++) begin
          send_expect(sources[i], targets[i], CAUSE_SOURCE_QUOTA, -1, serial);
          step();
        end
        wait_outcome(serial, "sources starving together");
        wait_counter(COUNT_RESERVED, made + HOMES, $sformatf("reservations of round %0d pass %0d", round, pass), 3000);
        if (pass == 0) begin
          for (int i = 0; i < HOMES; i++)
            send_expect(sources[i], targets[i], EXPECT_ADMITTED, 1, serial);
          drain($sformatf("reserved requests of round %0d", round));
        end else begin
          wait_counter(COUNT_RESERVATION_EXPIRED, ended + HOMES, $sformatf("expiry of round %0d", round), 3000);
          step(20);
          check_home_credits($sformatf("expiry of round %0d", round));
        end
      end

    drain("starve long");
    wait_reservations();
    check_counters("starve long");
    check_home_credits("starve long");
  endtask

  // every tracker entry held at once, cause 5 with the last free entry held by a reservation, and the last entry and
  // the last queue place wanted by escalation and by a link request in one cycle
  task automatic test_capacity(bit contend);
    int serial;
    int depth;
    int spare;
    int filler;
    int target[HOMES];
    int held;
    longint since;
    logic [31:0] baseline;
    watchdog_cycles = now + 60000;
    foreach (homes[h]) begin
      homes[h].latency = 2;
      homes[h].shared_total = RESPONSE_SLOTS;
      homes[h].reserved_total = 1;
    end

    // homes 0 and 1 each park one entry in their waiting register, so their queues keep a free place when every
    // entry is in use
    for (int h = 0; h < 2; h++) begin
      homes[h].reserved_total = 0;
      homes[h].retry_mode = RETRY_COUNT;
      homes[h].retry_budget = 1;
    end

    // homes 2 and 3 get their shared credits once the entry count is known
    homes[2].shared_total = 0;
    homes[3].shared_total = 0;
    bring_up();
    depth = queue_depth(registers.entries);
    spare = RESPONSE_SLOTS - slots_below_quota();
    homes[2].grant(RESPONSE_SLOTS - spare, 0);
    homes[3].grant(RESPONSE_SLOTS - spare, 0);
    configure(REG_CONTROL, 0);
    configure(REG_RETRY_LIMIT, 1);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 4000);
    for (int h = 0; h < 2; h++)
      send_expect(h, h, EXPECT_ADMITTED, 0, serial);
    while (homes[0].retries_sent == 0 || homes[1].retries_sent == 0)
      step();
    step(20);
    foreach (homes[h])
      homes[h].hold_responses = 1;

    // home 2 fills its queue on the slots that keep it below its quota
    filler = 0;
    for (int i = 0; i < RESPONSE_SLOTS - spare + depth; i++) begin
      send_expect(2 + filler, 2, EXPECT_ADMITTED, 0, serial);
      filler = (filler + 1) % 56;
    end
    while (link.pending.size() > 0)
      step();
    step(20);
    send_case(62, 2, CAUSE_QUEUE_FULL, -1, serial, "home 2 past its queue depth");
    wait_outcome(serial, "home 2 past its queue depth");
    if (homes[2].outstanding() != RESPONSE_SLOTS - spare)
      report_error($sformatf("home 2 holds %0d of %0d requests", homes[2].outstanding(), RESPONSE_SLOTS - spare));

    // home 2 takes its other slots and fills its queue again
    if (spare > 0) begin
      homes[2].grant(spare, 0);
      while (homes[2].outstanding() < RESPONSE_SLOTS)
        step();
      for (int i = 0; i < spare; i++) begin
        send_expect(2 + filler, 2, EXPECT_ADMITTED, 0, serial);
        filler = (filler + 1) % 56;
      end
      while (link.pending.size() > 0)
        step();
      step(20);
    end

    // At its quota with a full queue, the quota comes first. The contention run at 384 entries leaves this out,
    // because which side wins its two contention cases below turns on escalation's pass phase, and so on the cycle
    // count before them.
    if (spare > 0 || !contend) begin
      configure(REG_HOME_QUOTA, RESPONSE_SLOTS + depth);
      send_case(62, 2, CAUSE_HOME_QUOTA, -1, serial, "home 2 at its quota");
      wait_outcome(serial, "home 2 at its quota");
      configure(REG_HOME_QUOTA, MAX_HOME_QUOTA);
    end

    // the other homes up to two entries short, homes 0 and 1 one place short of a full queue, and home 3 with a full
    // queue on the slots that keep it below its quota
    held = 2 + RESPONSE_SLOTS + depth;
    foreach (target[h])
      target[h] = h == 2 ? 0 : RESPONSE_SLOTS + depth - (h < 2 ? 1 : 0) - (h == 3 ? spare : 0);
    fill(target, held, registers.entries - 2, filler);
    send_case(63, 3, CAUSE_QUEUE_FULL, -1, serial, "request to a full queue");
    wait_outcome(serial, "request to a full queue");

    // home 3 takes its other slots
    homes[3].grant(spare, 0);
    target[3] += spare;
    while (homes[3].outstanding() < RESPONSE_SLOTS)
      step();

    // source 61 starves on home 0, and source 59 on home 1 later
    configure(REG_SOURCE_QUOTA, 0);
    send_case(61, 0, CAUSE_SOURCE_QUOTA, -1, serial, "older source starving on home 0");
    wait_outcome(serial, "older source starving on home 0");
    step(200);
    send_case(59, 1, CAUSE_SOURCE_QUOTA, -1, serial, "younger source starving on home 1");
    wait_outcome(serial, "younger source starving on home 1");
    configure(REG_SOURCE_QUOTA, 32);

    // the last two entries
    fill(target, held, registers.entries, filler);
    $display("capacity: %0d requests held with %0d entries built", scoreboard.outstanding(), registers.entries);
    if (scoreboard.outstanding() != registers.entries)
      report_error($sformatf("%0d requests held at once, %0d entries built", scoreboard.outstanding(),
                             registers.entries));

    // with no entry free the port does not hold a request but rejects it
    if (contend) begin
      send_case(58, 3, ANY_REJECT, -1, serial, "request with every entry in use");
      wait_outcome(serial, "request with every entry in use", 200);
    end

    // one entry frees, and source 61 takes it because it waited longer, although 59 has the lower number
    homes[0].grant(0, 2);
    homes[1].grant(0, 2);
    step(20);
    read_counter(COUNT_RESERVED, baseline);
    configure(REG_CONTROL, 1);
    step(300);
    wait_counter(COUNT_RESERVED, baseline, "reservation with no entry free");
    release_one(4, since);
    wait_reservation(baseline + 1, since, "older source of homes 0 and 1");
    reservations_held[0] = 1;

    // The entry is held by the reservation, so a request to a home below its quota with a free queue place gets
    // cause 5. At 512 entries home 4, which freed the entry, is the only home below its quota.
    send_case(1, 1, ANY_REJECT, -1, serial, "request with the last entry held by a reservation");
    wait_outcome(serial, "request with the last entry held by a reservation");
    send_case(59, 1, ANY_REJECT, -1, serial, "younger source of homes 0 and 1");
    wait_outcome(serial, "younger source of homes 0 and 1");
    step(200);
    send_case(0, 4, CAUSE_NO_ENTRY, -1, serial, "youngest source starving on home 4");
    wait_outcome(serial, "youngest source starving on home 4");
    send_expect(61, 0, EXPECT_ADMITTED, 1, serial);
    step(40);
    reservations_held[0] = 0;

    // again with the older source on home 1 and younger ones on homes 1 and 4
    release_one(5, since);
    wait_reservation(baseline + 2, since, "older source of homes 1 and 4");
    reservations_held[1] = 1;
    send_case(0, 4, CAUSE_NO_ENTRY, -1, serial, "younger source of homes 1 and 4");
    wait_outcome(serial, "younger source of homes 1 and 4");

    // the starved source of home 4 asks in every cycle when another entry frees, and its request takes the entry
    if (contend) begin
      read_counter(COUNT_RESERVED, baseline);
      link_takes_last(0, 4, 6, "last entry");
      step(300);
      wait_counter(COUNT_RESERVED, baseline, "last entry taken by a link request");
    end
    send_expect(59, 1, EXPECT_ADMITTED, 1, serial);
    step(40);
    reservations_held[1] = 0;

    // every request leaves, and the waiting entries go on their reserved credits. home 3 keeps the credits that
    // would let its full queue reach the quota in the queue case below
    configure(REG_INFLIGHT_WINDOW, 300);
    if (contend)
      homes[3].withdraw_shared(spare);
    foreach (homes[h])
      homes[h].hold_responses = 0;
    drain("capacity");
    wait_reservations();

    if (contend) begin
      // the last place of a full queue, wanted by the starved source's request and by escalation
      homes[3].hold_responses = 1;
      for (int i = 0; i < RESPONSE_SLOTS - spare + depth; i++) begin
        send_expect(2 + filler, 3, EXPECT_ADMITTED, 0, serial);
        filler = (filler + 1) % 56;
      end
      while (link.pending.size() > 0)
        step();
      step(20);
      send_case(60, 3, CAUSE_QUEUE_FULL, -1, serial, "source starving on a full queue");
      wait_outcome(serial, "source starving on a full queue");
      step(300);

      // Where home 3 has a slot free, its reserved request leaves the queue at once and frees a place again. A source
      // quota of one then stops a later request of the burst, with cause 2, before it can take that place.
      if (spare > 0)
        configure(REG_SOURCE_QUOTA, 1);
      read_counter(COUNT_RESERVED, baseline);
      escalation_takes_last(60, 3, 3, CAUSE_QUEUE_FULL, spare > 0 ? CAUSE_SOURCE_QUOTA : CAUSE_QUEUE_FULL,
                            "last queue place");
      wait_counter(COUNT_RESERVED, baseline + 1, "last queue place taken by escalation");
      if (spare > 0)
        configure(REG_SOURCE_QUOTA, 32);
      homes[3].hold_responses = 0;
      drain("capacity");
    end
    wait_reservations();
    check_counters("capacity");
    check_home_credits("capacity");
  endtask

  // Shared credits that let a home fill its queue and stay below the home quota. At 512 entries the sixteen response
  // slots and a full queue make exactly the quota of 64, so a full-queue case there leaves one slot unused.
  function automatic int slots_below_quota();
    int room;
    room = registers.home_quota_limit() - queue_depth(registers.entries) - 1;
    return room < RESPONSE_SLOTS ? room : RESPONSE_SLOTS;
  endfunction

  // one entry frees while starved sources of two homes wait, each home with a reserved credit free, and the older
  // source takes it. home 2 loses to home 1 and then wins against home 0, the winner having the higher number first
  // and the lower number second, so neither the home order nor the source number gives the pick. the second loser
  // was first rejected before the first winner, so an offer stamp of home 2 that is never written cannot rank right
  // in both rounds, whatever its value.
  task automatic test_age_across_homes();
    int serial;
    int depth;
    int filler;
    int target[HOMES];
    int held;
    longint since;
    logic [31:0] baseline;
    watchdog_cycles = now + 40000;
    foreach (homes[h]) begin
      homes[h].latency = 2;
      homes[h].shared_total = RESPONSE_SLOTS;
      homes[h].reserved_total = 1;
    end

    // parked entries keep a free queue place at homes 0 to 2
    for (int h = 0; h < 3; h++) begin
      homes[h].reserved_total = 0;
      homes[h].retry_mode = RETRY_COUNT;
      homes[h].retry_budget = 1;
    end
    bring_up();
    depth = queue_depth(registers.entries);
    configure(REG_CONTROL, 0);
    configure(REG_RETRY_LIMIT, 1);
    configure(REG_STARVE_THRESHOLD, 2);
    configure(REG_INFLIGHT_WINDOW, 4000);
    for (int h = 0; h < 3; h++)
      send_expect(h, h, EXPECT_ADMITTED, 0, serial);
    while (homes[0].retries_sent == 0 || homes[1].retries_sent == 0 || homes[2].retries_sent == 0)
      step();
    step(20);
    foreach (homes[h])
      homes[h].hold_responses = 1;

    // every entry held, homes 0 to 2 one place short of a full queue
    filler = 0;
    held = 3;
    foreach (target[h])
      target[h] = RESPONSE_SLOTS + depth - (h < 3 ? 1 : 0);
    fill(target, held, registers.entries - 2, filler);

    // sources 0 and 59 take their first rejection, and later 61 and then 1 starve
    configure(REG_SOURCE_QUOTA, 0);
    starve_once(0, 2);
    step(200);
    starve_once(59, 0);
    step(200);
    starve(61, 1);
    step(200);
    starve(1, 2);
    configure(REG_SOURCE_QUOTA, 32);
    fill(target, held, registers.entries, filler);
    if (scoreboard.outstanding() != registers.entries)
      report_error($sformatf("age across homes: %0d requests held, %0d entries built", scoreboard.outstanding(),
                             registers.entries));

    // the waiting entries take one reserved credit each and leave one free
    for (int h = 0; h < 3; h++)
      homes[h].grant(0, 2);
    step(20);
    read_counter(COUNT_RESERVED, baseline);
    configure(REG_CONTROL, 1);
    step(300);
    wait_counter(COUNT_RESERVED, baseline, "age across homes: reservation with no entry free");

    // the older source at the lower home, against home 2
    release_one(4, since);
    wait_reservation(baseline + 1, since, "older source at home 1");
    reservations_held[1] = 1;
    send_case(1, 2, ANY_REJECT, -1, serial, "younger source with the lower number at home 2");
    wait_outcome(serial, "younger source with the lower number at home 2");
    send_expect(61, 1, EXPECT_ADMITTED, 1, serial);
    // the only free entry, so its bank may repeat the allocation before
    scoreboard.same_bank_allowed[serial] = 1;
    step(40);
    reservations_held[1] = 0;

    // sources 0 and 59 starve with their first stamps, so home 2 now offers the oldest source
    send_case(0, 2, ANY_REJECT, -1, serial, "oldest source starving on home 2");
    wait_outcome(serial, "oldest source starving on home 2");
    send_case(59, 0, ANY_REJECT, -1, serial, "younger source starving on home 0");
    wait_outcome(serial, "younger source starving on home 0");
    step(300);
    wait_counter(COUNT_RESERVED, baseline + 1, "age across homes: second reservation with no entry free");
    release_one(5, since);
    wait_reservation(baseline + 2, since, "older source at home 2");
    reservations_held[2] = 1;
    send_case(59, 0, ANY_REJECT, -1, serial, "younger source with the higher number at home 0");
    wait_outcome(serial, "younger source with the higher number at home 0");
    send_expect(0, 2, EXPECT_ADMITTED, 1, serial);
    scoreboard.same_bank_allowed[serial] = 1;
    step(40);
    reservations_held[2] = 0;

    configure(REG_INFLIGHT_WINDOW, 300);
    foreach (homes[h])
      homes[h].hold_responses = 0;
    drain("age across homes");
    wait_reservations();
    check_counters("age across homes");
    check_home_credits("age across homes");
  endtask

  // requests to the homes in turn, each up to its target, until the block holds the given number
  task automatic fill(inout int target[HOMES], inout int held, input int total, inout int filler);
    int serial;
    while (held < total) begin
      bit sent;
      sent = 0;
      foreach (target[h])
        if (target[h] > 0 && held < total) begin
          send_expect(2 + filler, h, EXPECT_ADMITTED, 0, serial);
          filler = (filler + 1) % 56;
          target[h]--;
          held++;
          sent = 1;
        end
      if (!sent)
        break;
    end
    while (link.pending.size() > 0)
      step();
    step(40);
  endtask

  // one held response of a home goes out, and the cycle at whose edge the home sent it
  task automatic release_one(int home, output longint sent);
    int accepts;
    accepts = homes[home].accepts_sent;
    homes[home].pass_responses = 1;
    while (homes[home].accepts_sent == accepts)
      step();
    sent = now;
  endtask

  // A starved source asks in every cycle while one held response of another home frees the last entry or queue place.
  // Its request in that cycle must take it, so exactly one request is admitted, and not on a reservation.
  task automatic link_takes_last(int source, int home, int release_home, string what);
    int burst[$];
    int admitted;
    int serial;
    for (int i = 0; i < 64; i++) begin
      send_expect(source, home, EXPECT_ANY, 0, serial);
      burst.push_back(serial);
    end
    step(16);
    homes[release_home].pass_responses = 1;
    while (link.pending.size() > 0)
      step();
    step(100);
    admitted = 0;
    foreach (burst[i])
      if (scoreboard.requests.exists(burst[i]))
        admitted++;
    if (admitted != 1)
      report_error($sformatf("%s: %0d requests of the starved source admitted, 1 expected", what, admitted));
  endtask

  // The same burst where escalation also wants the place that frees. Escalation takes it, the requests of the burst
  // until one is admitted on the new reservation are rejected with the given cause and the later ones with
  // later_cause. The scoreboard checks the reservation when the admitted request is dispatched.
  task automatic escalation_takes_last(int source, int home, int release_home, int cause, int later_cause,
                                       string what);
    int burst[$];
    int admitted;
    int first;
    int serial;
    for (int i = 0; i < 64; i++) begin
      send_expect(source, home, EXPECT_ANY, 1, serial);
      scoreboard.followed_cause[serial] = 0;
      burst.push_back(serial);
    end
    step(16);
    homes[release_home].pass_responses = 1;
    while (link.pending.size() > 0)
      step();
    step(100);
    admitted = 0;
    first = burst.size();
    foreach (burst[i])
      if (scoreboard.requests.exists(burst[i])) begin
        admitted++;
        if (first == burst.size())
          first = i;
      end
    if (admitted != 1)
      report_error($sformatf("%s: %0d requests of the starved source admitted, 1 expected on its reservation", what,
                             admitted));
    foreach (burst[i])
      if (i != first && scoreboard.followed_cause[burst[i]] != (i < first ? cause : later_cause)) begin
        string side;
        side = i < first ? "before" : "after";
        report_error($sformatf("%s: request %0d, %s the admitted one, rejected with cause %0d, expected %0d", what,
                               burst[i], side, scoreboard.followed_cause[burst[i]], i < first ? cause : later_cause));
      end
  endtask

  // A waiting entry, two reserved requests, a retry and a new request of home 7 wait behind full response slots, and
  // each freed slot takes the first of them in that order. The later reserved request goes in ahead of the earlier
  // one, which is then read back from the queue.
  task automatic test_home_order();
    int serial;
    int new_request;
    int home;
    int park;
    int expected[$];
    logic [31:0] baseline;
    watchdog_cycles = now + 20000;
    home = 7;
    park = 2;
    foreach (homes[h]) begin
      homes[h].latency = 2;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
    end
    homes[home].shared_total = 0;
    homes[home].reserved_total = 0;
    homes[park].shared_total = 0;
    bring_up();
    configure(REG_RETRY_LIMIT, 1);
    configure(REG_SOURCE_QUOTA, 1);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 4000);

    // four reservations of the home
    for (int source = 30; source < 34; source++)
      send_expect(source, park, EXPECT_ADMITTED, 0, serial);
    step(20);
    read_counter(COUNT_RESERVED, baseline);
    homes[home].grant(0, 4);
    step(10);
    for (int source = 30; source < 34; source++)
      starve_once(source, home);
    wait_counter(COUNT_RESERVED, baseline + 4, "four reservations", 1000);

    // sixteen requests held by the home, the first two to be retried
    homes[home].hold_responses = 1;
    homes[home].retry_mode = RETRY_COUNT;
    homes[home].retry_budget = 2;
    homes[home].grant(16, 0);
    while (homes[home].shared_to_send > 0)
      step();
    homes[home].hold_shared = 1;
    for (int source = 1; source <= RESPONSE_SLOTS; source++) begin
      send_expect(source, home, EXPECT_ADMITTED, 0, serial);
      if (source <= 2)
        expected.push_back(serial);
    end
    while (homes[home].outstanding() < RESPONSE_SLOTS)
      step();
    send_expect(17, home, EXPECT_ADMITTED, 0, new_request);
    step(20);

    // the two retries: the first to the waiting register, the second to the retry queue
    homes[home].pass_responses = 2;
    while (homes[home].retries_sent < 2)
      step();
    step(20);

    // two reserved requests refill the freed slots, and two more wait
    send_expect(31, home, EXPECT_ADMITTED, 1, serial);
    send_expect(32, home, EXPECT_ADMITTED, 1, serial);
    while (homes[home].outstanding() < RESPONSE_SLOTS)
      step();
    send_expect(30, home, EXPECT_ADMITTED, 1, serial);
    expected.insert(1, serial);
    step(10);
    send_expect(33, home, EXPECT_ADMITTED, 1, serial);
    expected.insert(1, serial);
    expected.push_back(new_request);
    step(20);

    // credits for all of them, then one slot at a time
    homes[home].grant(0, 1);
    homes[home].pass_shared = 2;
    step(20);
    if (homes[home].requests_seen != RESPONSE_SLOTS + 2)
      report_error($sformatf("home order: home %0d got %0d requests before a slot was free", home,
                             homes[home].requests_seen));
    watched_home = home;
    dispatch_serials.delete();
    foreach (expected[i]) begin
      int limit;
      homes[home].pass_responses = 1;
      limit = 100;
      while (dispatch_serials.size() <= i && limit > 0) begin
        step();
        limit--;
      end
    end
    watched_home = -1;
    $display("home order: home %0d sent %p, expected %p", home, dispatch_serials, expected);
    if (!same_order(dispatch_serials, expected))
      // waiting entry, later and earlier reserved request, retry, new request
      report_error($sformatf("home order: home %0d sent %p, expected %p", home, dispatch_serials, expected));

    homes[home].hold_responses = 0;
    homes[home].hold_shared = 0;
    homes[park].grant(16, 0);
    drain("home order");
    wait_reservations();
    check_counters("home order");
    check_home_credits("home order");
  endtask

  // A source cleared by an admission while the sweep samples its saturated age must not keep the saturation into its
  // next starvation. Admissions two cycles apart meet the sweep at two neighbouring sources only, which the ports do
  // not show. The wait after the first rejections puts that meeting on sources 28 and 29 at the RTL of a94c515, where
  // 400 cycles put it on sources 60 and 61.
  task automatic test_saturation_race();
    int serial;
    logic [31:0] baseline;
    watchdog_cycles = now + 60000;
    foreach (homes[h]) begin
      homes[h].latency = 3;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
      homes[h].retry_mode = RETRY_NONE;
    end
    homes[6].reserved_total = 0;
    bring_up();
    configure(REG_SOURCE_QUOTA, 0);
    configure(REG_STARVE_THRESHOLD, 255);

    // one rejection each, aged past 2^15 cycles
    for (int source = 0; source < SOURCES - 1; source++)
      send_expect(source, 5, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "first rejections");
    step(32768 + 432);

    // admissions clear the counts, two cycles apart
    configure(REG_SOURCE_QUOTA, 1);
    for (int source = 0; source < SOURCES - 1; source++) begin
      send_expect(source, 5, EXPECT_ADMITTED, 0, serial);
      step(2);
    end
    drain("admissions past saturation");

    // the last source starves first, every other source after it
    configure(REG_SOURCE_QUOTA, 0);
    configure(REG_STARVE_THRESHOLD, 1);
    send_expect(SOURCES - 1, 6, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "oldest starved source");
    step(100);
    for (int source = 0; source < SOURCES - 1; source++)
      send_expect(source, 6, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "younger starved sources");
    step(20);
    read_counter(COUNT_RESERVED, baseline);
    homes[6].grant(0, 1);
    wait_reservation(baseline + 1, now, "oldest source after saturated ages");
    configure(REG_CONTROL, 0);
    send_expect(SOURCES - 1, 6, EXPECT_ADMITTED, 1, serial);
    wait_outcome(serial, "oldest source after saturated ages");

    // a rejection count past 255 saturates, with escalation off
    for (int i = 0; i < 260; i++)
      send_expect(5, 6, CAUSE_SOURCE_QUOTA, -1, serial);
    wait_outcome(serial, "rejection count past 255");
    drain("saturation race");
    wait_reservations();
    check_counters("saturation race");
    check_home_credits("saturation race");
  endtask

  // Retries of one home's 32 entries read one bank in every cycle, so two new writes of that bank wait in its write
  // buffer, the younger one the only request of another home. When the bank falls idle the older write retires first,
  // and that request must not be sent before its own write has retired. Which allocation meets the bank is not known,
  // so the lone request takes each of four places in turn. Homes 7 and 0 take each role, since the head of each home
  // checks the buffer on its own.
  task automatic test_write_buffer_order();
    int serial;
    watchdog_cycles = now + 40000;
    foreach (homes[h]) begin
      homes[h].latency = 2;
      homes[h].shared_total = 32;
      homes[h].reserved_total = 1;
    end
    homes[5].shared_total = 0;
    homes[5].hold_shared = 1;
    foreach (homes[h])
      if (h == 0 || h == 7) begin
        homes[h].shared_total = 16;
        homes[h].latency = 1;
      end
    bring_up();
    configure(REG_RETRY_LIMIT, 0);

    for (int trial = 0; trial < 16; trial++) begin
      int other;
      int reader;
      int writer;
      reader = trial < 8 ? 7 : 0;
      writer = 7 - reader;
      homes[reader].hold_responses = 1;
      homes[reader].retry_mode = RETRY_COUNT;
      homes[reader].retry_budget = 64;
      other = 0;
      for (int i = 0; i < 128; i++) begin
        if (i % 4 == trial % 4)
          void'(link.send(i % SOURCES, reader));
        else begin
          void'(link.send(i % SOURCES, other < 4 ? 1 + other : 6));
          other = (other + 1) % 5;
        end
        step();
      end
      step(30);

      // the retries start, and the eight new requests meet them
      homes[reader].hold_responses = 0;
      step(12);
      for (int i = 0; i < 8; i++) begin
        void'(link.send(40 + i, i == 4 + (trial / 2) % 4 ? writer : 5));
        step();
      end
      settle(7, $sformatf("home %0d retries and the new requests", reader));
      homes[5].grant(7, 0);
      homes[5].pass_shared = 7;
      settle(0, "home 5 requests");
    end

    homes[5].hold_shared = 0;
    drain("write buffer order");
    check_counters("write buffer order");
    check_home_credits("write buffer order");
  endtask

  // wait until only the given number of requests is still open
  task automatic settle(int open, string what, int limit = 4000);
    while (scoreboard.outstanding() > open && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0)
      report_error($sformatf("%s: %0d requests still open", what, scoreboard.outstanding()));
    step(10);
  endtask

  function automatic bit same_order(int seen[$], int expected[$]);
    if (seen.size() != expected.size())
      return 0;
    foreach (seen[i])
      if (seen[i] != expected[i])
        return 0;
    return 1;
  endfunction

  // With every entry held but one row in each group of one bank, requests back to back take exactly those entries.
  // Each allocation empties the lowest group that has a free row, and the allocations come from the one bank in
  // consecutive cycles. The wanted entries are brought to the homes by releasing other held entries and
  // refilling them, then released alone.
  task automatic test_free_churn();
    int filler;
    int target[HOMES];
    int held;
    int burst_serials[BANKS][$];
    int burst_wanted[BANKS][$];
    watchdog_cycles = now + 60000;
    foreach (homes[h]) begin
      homes[h].latency = 2;
      homes[h].shared_total = RESPONSE_SLOTS;
      homes[h].reserved_total = 1;
    end
    bring_up();

    // every entry held, sixteen of each home at the home and the rest queued
    foreach (homes[h])
      homes[h].hold_responses = 1;
    filler = 0;
    held = 0;
    foreach (target[h])
      target[h] = RESPONSE_SLOTS + queue_depth(registers.entries);
    fill(target, held, registers.entries, filler);
    if (scoreboard.outstanding() != registers.entries)
      report_error($sformatf("free churn: %0d requests held, %0d entries built", scoreboard.outstanding(),
                             registers.entries));

    for (int bank = 0; bank < BANKS; bank++) begin
      int wanted[$];
      int wanted_home[$];
      int serial;

      // the sixth row of every group of the bank
      for (int group = 0; group < registers.entries / 32; group++)
        wanted.push_back(32 * group + 20 + bank);
      churn_until_held(wanted, filler);

      // release the wanted entries alone and let each home send its next queued request in the freed slot
      foreach (wanted[i]) begin
        wanted_home.push_back(scoreboard.entry_outstanding[wanted[i]]);
        homes[wanted_home[i]].release_entry(wanted[i]);
      end
      wait_slots_refilled($sformatf("free churn bank %0d", bank));

      // one request back to back for each freed entry, to the home that freed it
      foreach (wanted_home[i]) begin
        send_expect(2 + filler, wanted_home[i], EXPECT_ADMITTED, 0, serial);
        filler = (filler + 1) % 56;
        scoreboard.same_bank_allowed[serial] = 1;
        scoreboard.followed_entry[serial] = -1;
        burst_serials[bank].push_back(serial);
      end
      burst_wanted[bank] = wanted;
      while (link.pending.size() > 0)
        step();
      step(20);
      if (scoreboard.outstanding() != registers.entries)
        report_error($sformatf("free churn bank %0d: %0d requests held after the refill, %0d entries built", bank,
                               scoreboard.outstanding(), registers.entries));
    end

    foreach (homes[h])
      homes[h].hold_responses = 0;
    drain("free churn");

    // every burst took the entries that were freed for it
    foreach (burst_serials[bank]) begin
      int taken[$];
      foreach (burst_serials[bank][i])
        taken.push_back(scoreboard.followed_entry[burst_serials[bank][i]]);
      taken.sort();
      burst_wanted[bank].sort();
      if (!same_order(taken, burst_wanted[bank]))
        report_error($sformatf("free churn bank %0d: the refill took entries %p, %p were free", bank, taken,
                               burst_wanted[bank]));
    end
    check_counters("free churn");
    check_home_credits("free churn");
  endtask

  // Homes with a queued request release held entries that are not wanted, at most one a bank, and new requests to
  // those homes refill them. The queued requests then take the freed slots and show their entries, until every wanted
  // entry is at a home. The refills take the freed entries, each in another bank, so only a lone refill may repeat
  // the bank of the allocation before.
  task automatic churn_until_held(int wanted[$], inout int filler);
    for (int round = 0; round < 8 * queue_depth(registers.entries); round++) begin
      int released[$];
      bit missing;
      bit queued[HOMES];
      bit bank_used[BANKS];
      int serial;
      missing = 0;
      foreach (wanted[i])
        if (scoreboard.entry_outstanding[wanted[i]] < 0)
          missing = 1;
      if (!missing)
        return;

      foreach (queued[h])
        queued[h] = 0;
      foreach (scoreboard.requests[s])
        if (scoreboard.requests[s].state == REQUEST_SENT)
          queued[scoreboard.requests[s].home] = 1;
      foreach (bank_used[b])
        bank_used[b] = 0;
      for (int step_home = 0; step_home < HOMES; step_home++) begin
        int h;
        h = (round + step_home) % HOMES;
        if (queued[h])
          for (int e = 0; e < registers.entries; e++)
            if (scoreboard.entry_outstanding[e] == h && !bank_used[entry_bank(e)] && !contains(wanted, e)) begin
              homes[h].release_entry(e);
              released.push_back(h);
              bank_used[entry_bank(e)] = 1;
              break;
            end
      end
      if (released.size() == 0)
        break;
      wait_slots_refilled("free churn");

      foreach (released[i]) begin
        send_expect(2 + filler, released[i], EXPECT_ADMITTED, 0, serial);
        filler = (filler + 1) % 56;
        if (released.size() == 1)
          scoreboard.same_bank_allowed[serial] = 1;
      end
      while (link.pending.size() > 0)
        step();
      step(4);
    end
    report_error("free churn: the wanted entries never reached the homes together");
  endtask

  // every released response is out and each home again holds all its slots
  task automatic wait_slots_refilled(string what, int limit = 400);
    bit done;
    done = 0;
    while (!done && limit > 0) begin
      done = 1;
      foreach (homes[h])
        if (homes[h].pass_responses > 0 || homes[h].outstanding() != RESPONSE_SLOTS)
          done = 0;
      step();
      limit--;
    end
    if (!done)
      report_error($sformatf("%s: released slots not refilled", what));
    step(8);
  endtask

  function automatic bit contains(int list[$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1;
    return 0;
  endfunction

  // A reserved request goes in at the head of its home's queue, so the reserved request that was the head is stored at
  // the place behind it. Eight in a row, while the home's response slots are full, store seven. The home quota
  // starves eight sources and admits the queued requests that move the head, seven places back in each round, so that
  // the rounds at home 0 store a reserved request at every place of its queue. Every other home has one round.
  task automatic test_reserved_stack();
    int depth;
    int fillers;
    int serial;
    logic [31:0] baseline;
    watchdog_cycles = now + 60000;
    foreach (homes[h]) begin
      homes[h].latency = 2;
      homes[h].shared_total = RESPONSE_SLOTS;
      homes[h].reserved_total = MAX_RESERVED_CREDITS;
    end
    bring_up();
    depth = queue_depth(registers.entries);
    fillers = depth - 7;
    configure(REG_HOME_QUOTA, fillers);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 4000);

    for (int round = 0; round < (depth + 6) / 7 + HOMES - 1; round++) begin
      int home;
      home = round < (depth + 6) / 7 ? 0 : round - (depth + 6) / 7 + 1;

      // response slots full and the rest queued, up to the home quota
      homes[home].hold_responses = 1;
      for (int i = 0; i < fillers; i++)
        send_expect(i, home, EXPECT_ADMITTED, 0, serial);
      while (link.pending.size() > 0 || homes[home].outstanding() < RESPONSE_SLOTS)
        step();
      step(10);

      // eight sources over the quota get reservations, then send their requests back to back
      read_counter(COUNT_RESERVED, baseline);
      for (int source = SOURCES - 8; source < SOURCES; source++)
        send_expect(source, home, CAUSE_HOME_QUOTA, -1, serial);
      wait_outcome(serial, $sformatf("reserved stack at home %0d", home));
      wait_counter(COUNT_RESERVED, baseline + 8, $sformatf("reserved stack at home %0d", home), 3000);
      for (int source = SOURCES - 8; source < SOURCES; source++)
        send_expect(source, home, EXPECT_ADMITTED, 1, serial);
      while (link.pending.size() > 0)
        step();
      step(20);

      homes[home].hold_responses = 0;
      drain($sformatf("reserved stack at home %0d", home));
      wait_credits();
    end

    configure(REG_HOME_QUOTA, MAX_HOME_QUOTA);
    wait_reservations();
    check_counters("reserved stack");
    check_home_credits("reserved stack");
  endtask

  // pairs of sources starve at homes 1 to 7 without a reserved credit and wait until both ages are saturated, then
  // the lower source of each pair goes first. two to six sources then starve at home 0, whose only reserved credit
  // comes back at each read of the sweep in turn, and the oldest must win. ages mostly rise with the source number,
  // since a pick from the reads after the credit alone would favour a younger source.
  task automatic test_starved_order();
    int home;
    int serial;
    int credits;
    int picks;
    int misses;
    int low[HOMES];
    int high[HOMES];
    longint made;
    longint since;
    longint start;
    logic [31:0] value;
    watchdog_cycles = now + 100000;
    home = 0;
    foreach (homes[h]) begin
      homes[h].latency = 3;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 0;
    end
    homes[home].hold_responses = 1;
    bring_up();
    configure(REG_SOURCE_QUOTA, 0);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 1000);
    configure(REG_CONTROL, 1);
    read_counter(COUNT_RESERVED, value);
    made = value;

    // older source of each pair, the lower one at odd homes
    for (int h = 1; h < HOMES; h++) begin
      low[h] = h - 1;
      high[h] = SOURCES - h;
      send_expect(h % 2 == 1 ? low[h] : high[h], h, CAUSE_SOURCE_QUOTA, 0, serial);
    end
    wait_outcome(serial, "older sources of the pairs");
    start = now;
    for (int h = 1; h < HOMES; h++) begin
      step(int'(start + 1000 * h - now));
      send_expect(h % 2 == 1 ? high[h] : low[h], h, CAUSE_SOURCE_QUOTA, 0, serial);
      wait_outcome(serial, $sformatf("younger source of the pair at home %0d", h));
    end
    start = now;
    while (now < start + 40000)
      step(1000);

    // saturated pairs, one home at a time
    credits = 0;
    for (int h = 1; h < HOMES; h++) begin
      int sent[$];
      int winner;
      int later;
      string what;
      what = $sformatf("saturated pair at home %0d", h);
      step((credits * 37) % 64);
      credits++;
      homes[h].grant(0, 1);
      since = now;
      made++;
      wait_reservation(made, since, what);
      send_expect(high[h], h, CAUSE_SOURCE_QUOTA, 0, serial);
      sent.push_back(serial);
      send_expect(low[h], h, EXPECT_ADMITTED, 1, serial);
      sent.push_back(serial);
      wait_decided(sent, winner, what);
      if (winner != low[h])
        report_error($sformatf("%s: source %0d took the reservation, the lower source %0d goes first", what, winner,
                               low[h]));
      foreach (sent[i])
        wait_outcome(sent[i], what);
      later = winner == high[h] ? low[h] : high[h];
      made++;
      wait_reservation(made, now, $sformatf("%s: source %0d", what, later));
      send_expect(later, h, EXPECT_ADMITTED, 1, serial);
      wait_outcome(serial, $sformatf("%s: source %0d", what, later));
    end

    picks = 0;
    misses = 0;
    for (int round = 0; round < 24; round++) begin
      int sources[$];
      int count;

      // two to six sources, oldest first
      count = 2 + round % 5;
      sources.push_back($urandom % 8);
      while (sources.size() < count) begin
        int source;
        source = 8 + $urandom % 56;
        if (!contains(sources, source))
          sources.push_back(source);
      end
      sources.sort();
      if (round % 4 == 3)
        sources.shuffle();
      foreach (sources[i]) begin
        if (i > 0)
          step(1 + $urandom % 40);
        send_expect(sources[i], home, CAUSE_SOURCE_QUOTA, 0, serial);
      end
      wait_outcome(serial, $sformatf("round %0d: sources starving", round));
      if (verbose)
        $display("starved order round %0d: sources %p, oldest first", round, sources);

      // one credit at a time, each taken by the oldest source left
      while (sources.size() > 0) begin
        int sent[$];
        int younger[$];
        int winner;
        int position;
        string what;
        what = $sformatf("round %0d: oldest of %0d sources", round, sources.size());
        step((credits * 37) % 64);
        credits++;
        if (homes[home].reserved_total == 0)
          homes[home].grant(0, 1);
        else
          homes[home].pass_responses = 1;
        since = now;
        made++;
        wait_reservation(made, since, what);

        // younger sources in any order, then the oldest
        younger = sources;
        void'(younger.pop_front());
        younger.shuffle();
        foreach (younger[i]) begin
          send_expect(younger[i], home, CAUSE_SOURCE_QUOTA, 0, serial);
          sent.push_back(serial);
        end
        send_expect(sources[0], home, EXPECT_ADMITTED, 1, serial);
        sent.push_back(serial);
        wait_decided(sent, winner, what);
        picks++;
        if (winner != sources[0]) begin
          misses++;
          report_error($sformatf("%s: source %0d took the reservation, source %0d is the oldest starved", what,
                                 winner, sources[0]));
        end

        // the source that took it leaves, so a miss does not upset the later picks
        position = 0;
        foreach (sources[i])
          if (sources[i] == winner)
            position = i;
        sources.delete(position);
      end
    end
    $display("starved order: %0d of %0d reservations at home %0d went to another source than the oldest", misses,
             picks, home);

    homes[home].hold_responses = 0;
    drain("starved order");
    wait_reservations();
    check_counters("starved order");
    check_home_credits("starved order");
  endtask

  // a used reservation ends the starvation, so the source gets no second one until it is rejected again. the use
  // falls 0 to 130 cycles after each reservation, so it meets every read of the sweep. the next request follows back
  // to back, then seven cycles later, and in the last phase the use is followed by a quiet wait.
  task automatic test_reservation_use();
    int home;
    int park;
    int source;
    int serial;
    int first;
    int limit;
    longint made;
    longint since;
    logic [31:0] value;
    watchdog_cycles = now + 200000;
    home = 3;
    park = 6;
    source = 4;
    foreach (homes[h]) begin
      homes[h].latency = 3;
      homes[h].shared_total = 16;
      homes[h].reserved_total = 1;
    end
    homes[home].reserved_total = MAX_RESERVED_CREDITS;
    homes[park].hold_responses = 1;
    bring_up();
    configure(REG_SOURCE_QUOTA, 1);
    configure(REG_STARVE_THRESHOLD, 1);
    configure(REG_INFLIGHT_WINDOW, 256);
    configure(REG_CONTROL, 1);

    // one entry held at another home keeps the source at its quota
    send_expect(source, park, EXPECT_ADMITTED, 0, serial);
    limit = 100;
    while (homes[park].outstanding() == 0 && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0)
      report_error("reservation use: request to the parking home not dispatched");
    read_counter(COUNT_RESERVED, value);
    made = value;
    send_expect(source, home, CAUSE_SOURCE_QUOTA, 0, serial);
    wait_outcome(serial, "reservation use: first rejection");

    for (int phase = 0; phase < 3; phase++) begin
      int errors_before;
      errors_before = errors;
      for (int delay = 0; delay <= 130; delay++) begin
        string what;
        what = $sformatf("reservation use phase %0d delay %0d", phase, delay);
        made++;

        // reads back to back, so the delay counts from within one read of the reservation
        since = now;
        do
          read_counter(COUNT_RESERVED, value);
        while (longint'(value) < made && now < since + RESERVATION_BOUND);
        if (longint'(value) != made)
          report_error($sformatf("%s: %0d reservations made %0d cycles after the rejection, %0d expected", what,
                                 value, now - since, made));
        step(delay);
        send_expect(source, home, EXPECT_ADMITTED, 1, first);
        case (phase)
          0: send_expect(source, home, CAUSE_SOURCE_QUOTA, 0, serial);
          1: begin
            wait_taken(first);
            step(6);
            send_expect(source, home, CAUSE_SOURCE_QUOTA, 0, serial);
          end
          default: begin
            wait_outcome(first, what);
            step(100);
            read_counter(COUNT_RESERVED, value);
            if (longint'(value) != made)
              report_error($sformatf("%s: %0d reservations made with no rejection since the use, %0d expected",
                                     what, value, made));
            send_expect(source, home, CAUSE_SOURCE_QUOTA, 0, serial);
          end
        endcase
        wait_outcome(serial, what);
        wait_outcome(first, what);
      end
      $display("reservation use: phase %0d, delays 0 to 130, %0d errors", phase, errors - errors_before);
    end

    homes[park].hold_responses = 0;
    drain("reservation use");
    wait_reservations();
    check_counters("reservation use");
    check_home_credits("reservation use");
  endtask

  // wait until each request is rejected or sent to its home, and give the source of the one sent
  task automatic wait_decided(int serials[$], output int admitted, input string what);
    int limit;
    bit open;
    admitted = -1;
    limit = 400;
    do begin
      open = 0;
      foreach (serials[i])
        if (scoreboard.requests.exists(serials[i]) && scoreboard.requests[serials[i]].state != REQUEST_SENT)
          admitted = scoreboard.requests[serials[i]].source;
        else if (in_flight(serials[i]))
          open = 1;
      if (open)
        step();
      limit--;
    end while (open && limit > 0);
    if (open)
      report_error($sformatf("%s: requests neither rejected nor sent to their home", what));
  endtask

  // source 0 starves at home A and the younger source 1 at home P behind its full queue. from source 0's reject
  // record the link takes a request in every cycle, every second one writing a first-rejection stamp. partway
  // through, P takes one queued request so that source 1 commits there, or in the drop rounds source 1 is admitted
  // at home D and its pick at P is dropped. a probe of source 0 rejected more than the bound after the record fails.
  task automatic test_commit_across_homes();
    int rounds;
    string name[2];
    int role[HOMES];
    int home_a;
    int home_b;
    int home_d;
    int home_p;
    int home_q;
    int serial;
    int probes[$];
    longint taken[int];
    int longest;
    int over;
    int depth;
    int first_traffic;
    int traffic_sources;
    rounds = 160;
    name = '{"commit across homes", "drop across homes"};
    watchdog_cycles = now + 2000 * 2 * rounds + 30000;

    for (int drop = 0; drop < 2; drop++) begin
      longest = 0;
      over = 0;
      for (int round = 0; round < rounds; round++) begin
        int first_gap;
        int second_gap;
        int grant_delay;
        int wait_cycles;
        int admitted;
        int issued;
        int sent;
        int next_probe;
        longint start;
        longint last_rejected;
        longint resolved;
        int leaving;
        bit granted;
        string what;

        // homes drawn afresh each round
        foreach (role[h])
          role[h] = h;
        role.shuffle();
        home_a = role[0];
        home_b = role[1];
        home_d = role[2];
        home_p = role[3];
        home_q = role[4];
        foreach (homes[h]) begin
          homes[h].latency = 4;
          homes[h].jitter = 0;
          homes[h].shared_total = 16;
          homes[h].reserved_total = 2;
          homes[h].hold_responses = 0;
        end
        homes[home_a].shared_total = MAX_SHARED_CREDITS;
        homes[home_a].reserved_total = MAX_RESERVED_CREDITS;
        homes[home_b].hold_responses = 1;
        homes[home_d].shared_total = MAX_SHARED_CREDITS;
        homes[home_d].reserved_total = MAX_RESERVED_CREDITS;
        homes[home_d].latency = 1;
        homes[home_d].jitter = 1;
        homes[home_p].shared_total = 0;
        homes[home_p].reserved_total = MAX_RESERVED_CREDITS;
        homes[home_p].hold_responses = 1;
        homes[home_q].shared_total = 0;
        homes[home_q].reserved_total = MAX_RESERVED_CREDITS;
        homes[home_q].hold_responses = 1;
        if (round == 0 && drop == 0) begin
          bring_up();
          depth = queue_depth(registers.entries);
          configure(REG_SOURCE_QUOTA, 8);
          configure(REG_STARVE_THRESHOLD, 2);
          configure(REG_INFLIGHT_WINDOW, 4000);
          configure(REG_CONTROL, 1);
        end else begin
          core_reset();
          wait_credits();
        end

        // source 0 at its quota, the queues of P and Q full, eight requests a source
        for (int i = 0; i < 8; i++)
          send_expect(0, home_b, EXPECT_ADMITTED, 0, serial);
        for (int i = 0; i < 2 * depth; i++)
          send_expect(2 + i / 8, i < depth ? home_p : home_q, EXPECT_ADMITTED, 0, serial);
        while (link.pending.size() > 0)
          step();
        step(20);
        first_traffic = 2 + (2 * depth + 7) / 8;
        traffic_sources = SOURCES - first_traffic;
        if (cause_from_state(first_traffic, home_q) != CAUSE_QUEUE_FULL)
          report_error($sformatf("%s round %0d: the state gives no full queue at home %0d", name[drop], round,
                                 home_q));

        // source 0 rejected, source 1 starved, then source 0 starved
        first_gap = 3 + $urandom % 18;
        second_gap = 150 + $urandom % 251;
        grant_delay = $urandom % 241;
        send_case(0, home_a, CAUSE_SOURCE_QUOTA, 0, serial, {name[drop], ": source 0 rejected"});
        wait_outcome(serial, {name[drop], ": source 0 rejected"});
        step(first_gap);
        send_case(1, home_p, CAUSE_QUEUE_FULL, 0, serial, {name[drop], ": source 1 rejected"});
        send_case(1, home_p, CAUSE_QUEUE_FULL, 0, serial, {name[drop], ": source 1 starving"});
        wait_outcome(serial, {name[drop], ": source 1 starving"});
        step(second_gap);
        send_case(0, home_a, CAUSE_SOURCE_QUOTA, 0, serial, {name[drop], ": source 0 starving"});
        wait_outcome(serial, {name[drop], ": source 0 starving"});
        start = now;

        // a request in every cycle, with a probe of source 0 about every 12
        probes.delete();
        taken.delete();
        issued = 0;
        sent = 0;
        next_probe = 10 + $urandom % 5;
        admitted = -1;
        last_rejected = start;
        resolved = -1;
        leaving = -1;
        granted = 0;
        while (admitted < 0 && now < start + 2000) begin
          while (link.pending.size() < 2) begin
            if (issued == next_probe) begin
              send_expect(0, home_a, CAUSE_SOURCE_QUOTA, 1, serial);
              probes.push_back(serial);
              next_probe += 10 + $urandom % 5;
            end else begin
              int pair;
              pair = sent - traffic_sources;
              if (sent < traffic_sources)
                send_expect(first_traffic + sent, home_q, CAUSE_QUEUE_FULL, 0, serial);
              else if (pair % 2 == 0)
                send_expect(first_traffic + (pair / 2) % traffic_sources, home_d, EXPECT_ADMITTED, 0, serial);
              else
                send_expect(first_traffic + (pair / 2) % traffic_sources, home_q, CAUSE_QUEUE_FULL, 0, serial);
              sent++;
            end
            issued++;
          end
          if (!granted && now >= start + grant_delay) begin
            if (drop)
              send_expect(1, home_d, EXPECT_ADMITTED, 0, leaving);
            else
              homes[home_p].grant(1, 0);
            granted = 1;
          end
          step();
          if (resolved < 0 && !drop && homes[home_p].requests_seen > 0)
            resolved = homes[home_p].last_request_cycle;
          if (resolved < 0 && drop && scoreboard.requests.exists(leaving))
            resolved = scoreboard.requests[leaving].sent_cycle;

          // probes in order, rejected until one is admitted on the reservation
          foreach (probes[i])
            if (scoreboard.requests.exists(probes[i]))
              taken[probes[i]] = scoreboard.requests[probes[i]].sent_cycle;
          while (probes.size() > 0 && taken.exists(probes[0])) begin
            if (scoreboard.requests.exists(probes[0])) begin
              if (scoreboard.requests[probes[0]].state != REQUEST_SENT)
                admitted = probes[0];
              break;
            end
            last_rejected = taken[probes[0]];
            void'(probes.pop_front());
          end
        end

        wait_cycles = int'(last_rejected - start);
        what = $sformatf("%s round %0d", name[drop], round);
        if (verbose)
          $display("%s: homes A %0d P %0d, gaps %0d %0d %0d, record at %0d, %s at %0d, last rejected probe at %0d",
                   what, home_a, home_p, first_gap, second_gap, grant_delay, start, drop ? "source 1 taken" : "P took",
                   resolved, last_rejected);
        if (admitted < 0)
          report_error($sformatf("%s: source 0 has no reservation 2000 cycles after its reject record", what));
        else if (wait_cycles > RESERVATION_BOUND) begin
          over++;
          report_error($sformatf("%s: source 0 rejected %0d cycles after its reject record at %0d, %s at %0d", what,
                                 wait_cycles, start, drop ? "source 1 taken" : $sformatf("home %0d took", home_p),
                                 resolved));
        end
        if (wait_cycles > longest)
          longest = wait_cycles;
        while (link.pending.size() > 0)
          step();
        step(20);
        check_rejects_seen(what);
      end
      $display("%s: %0d rounds, %0d over %0d cycles, longest wait %0d cycles", name[drop], rounds, over,
               RESERVATION_BOUND, longest);
    end

    // the held requests go out, and any reservation left lapses
    foreach (homes[h])
      homes[h].hold_responses = 0;
    homes[home_p].grant(RESPONSE_SLOTS, 0);
    homes[home_q].grant(RESPONSE_SLOTS, 0);
    drain("commit across homes");
    wait_reservations();
    check_counters("commit across homes");
    check_home_credits("commit across homes");
  endtask
