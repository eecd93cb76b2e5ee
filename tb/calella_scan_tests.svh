  // source 0 is the oldest and starves at home 0 just as source 1 commits at home 7 on a queue slot that frees there.
  // home 7 keeps the guard of source 1 through the next sweep, which holds back the younger source 63 starved at home
  // 0. when the guard ends, home 0 offers source 0, and the scan must start again from home 0 to pick it. stamp
  // traffic from the starving request on stretches the sweeps, and a probe of source 0 rejected more than the bound
  // after its starving reject record fails.
  task automatic test_pick_across_sweeps();
    int rounds;
    int role[6];
    int home_q;
    int home_d;
    int serial;
    int starving;
    int probes[$];
    longint taken[int];
    int longest;
    int over;
    int depth;
    rounds = 48;
    void'($value$plusargs("sweep_rounds=%d", rounds));
    watchdog_cycles = now + 2500 * rounds + 20000;
    longest = 0;
    over = 0;

    for (int round = 0; round < rounds; round++) begin
      int wait_cycles;
      int admitted;
      int issued;
      int sent;
      int next_probe;
      int delay;
      longint start;
      longint last_rejected;
      string what;

      // queue home Q and admitting home D drawn afresh each round
      foreach (role[i])
        role[i] = i + 1;
      role.shuffle();
      home_q = role[0];
      home_d = role[1];
      foreach (homes[h]) begin
        homes[h].latency = 4;
        homes[h].jitter = 0;
        homes[h].shared_total = 16;
        homes[h].reserved_total = 2;
        homes[h].hold_responses = 0;
      end
      homes[0].reserved_total = MAX_RESERVED_CREDITS;
      homes[7].shared_total = 0;
      homes[7].reserved_total = MAX_RESERVED_CREDITS;
      homes[home_q].shared_total = 0;
      homes[home_q].reserved_total = 1;
      homes[home_d].shared_total = MAX_SHARED_CREDITS;
      homes[home_d].reserved_total = MAX_RESERVED_CREDITS;
      homes[home_d].latency = 1;
      homes[home_d].jitter = 1;
      if (round == 0) begin
        bring_up();
        depth = queue_depth(registers.entries);
        configure(REG_SOURCE_QUOTA, 8);
        configure(REG_STARVE_THRESHOLD, 2);
        configure(REG_INFLIGHT_WINDOW, 1000);
        configure(REG_CONTROL, 1);
      end else begin
        core_reset();
        wait_credits();
      end

      // sources 0, 1 and 63 at their quota in the queue of Q, and the traffic sources in turn fill the rest of that
      // queue and the queue of home 7
      for (int i = 0; i < 8; i++) begin
        send_expect(0, home_q, EXPECT_ADMITTED, 0, serial);
        send_expect(1, home_q, EXPECT_ADMITTED, 0, serial);
        send_expect(63, home_q, EXPECT_ADMITTED, 0, serial);
      end
      for (int i = 0; i < 2 * depth - 24; i++)
        send_expect(2 + i % 61, i < depth ? 7 : home_q, EXPECT_ADMITTED, 0, serial);
      while (link.pending.size() > 0)
        step();
      step(20);
      if (cause_from_state(2, home_q) != CAUSE_QUEUE_FULL)
        report_error($sformatf("pick across sweeps round %0d: the state gives no full queue at home %0d", round,
                               home_q));

      // first rejections in age order, then source 1 starves at home 7
      send_case(0, 0, CAUSE_SOURCE_QUOTA, 0, serial, "pick across sweeps: source 0 rejected");
      wait_outcome(serial, "pick across sweeps: source 0 rejected");
      step(1 + $urandom % 8);
      send_case(1, 7, CAUSE_SOURCE_QUOTA, 0, serial, "pick across sweeps: source 1 rejected");
      wait_outcome(serial, "pick across sweeps: source 1 rejected");
      step(1 + $urandom % 8);
      send_case(63, 0, CAUSE_SOURCE_QUOTA, 0, serial, "pick across sweeps: source 63 rejected");
      wait_outcome(serial, "pick across sweeps: source 63 rejected");
      step(1 + $urandom % 8);
      send_case(1, 7, CAUSE_SOURCE_QUOTA, 0, serial, "pick across sweeps: source 1 starving");
      wait_outcome(serial, "pick across sweeps: source 1 starving");
      delay = 200 + $urandom % 64;
      step(delay);

      // sources 0 and 63 starve at home 0 as home 7 frees its queue
      send_case(0, 0, CAUSE_SOURCE_QUOTA, 0, starving, "pick across sweeps: source 0 starving");
      send_case(63, 0, CAUSE_SOURCE_QUOTA, 0, serial, "pick across sweeps: source 63 starving");
      homes[7].grant(RESPONSE_SLOTS, 0);

      // a request in every cycle, with a probe of source 0 about every 18 cycles and every other one past the bound
      probes.delete();
      taken.delete();
      issued = 0;
      sent = 0;
      next_probe = 16 + $urandom % 5;
      admitted = -1;
      start = -1;
      last_rejected = 0;
      while (admitted < 0 && (start < 0 || now < start + 2000)) begin
        while (link.pending.size() < 2) begin
          if (issued == next_probe) begin
            send_expect(0, 0, CAUSE_SOURCE_QUOTA, 1, serial);
            probes.push_back(serial);
            if (start >= 0 && now >= start + RESERVATION_BOUND)
              next_probe += 2 + $urandom % 2;
            else if (start >= 0 && now + 20 >= start + RESERVATION_BOUND)
              next_probe += int'(start + RESERVATION_BOUND - now) + 1;
            else
              next_probe += 16 + $urandom % 5;
          end else begin
            int pair;
            pair = sent - 61;
            if (sent < 61)
              send_expect(2 + sent, home_q, CAUSE_QUEUE_FULL, 0, serial);
            else if (pair % 2 == 0)
              send_expect(2 + (pair / 2) % 61, home_d, EXPECT_ADMITTED, 0, serial);
            else
              send_expect(2 + (pair / 2) % 61, home_q, CAUSE_QUEUE_FULL, 0, serial);
            sent++;
          end
          issued++;
        end
        step();
        if (start < 0 && !in_flight(starving))
          start = now;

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
      what = $sformatf("pick across sweeps round %0d", round);
      if (verbose)
        $display("%s: homes Q %0d D %0d, delay %0d, reject record at %0d, last rejected probe at %0d", what, home_q,
                 home_d, delay, start, last_rejected);
      if (admitted < 0)
        report_error($sformatf("%s: source 0 has no reservation 2000 cycles after its reject record", what));
      else if (wait_cycles > RESERVATION_BOUND) begin
        over++;
        report_error($sformatf("%s: source 0 rejected %0d cycles after its reject record at %0d", what, wait_cycles,
                               start));
      end
      if (wait_cycles > longest)
        longest = wait_cycles;
      while (link.pending.size() > 0)
        step();
      step(20);
      check_rejects_seen(what);
    end
    $display("pick across sweeps: %0d rounds, %0d over %0d cycles, longest wait %0d cycles", rounds, over,
             RESERVATION_BOUND, longest);

    // the queued requests go out, and the reservations left lapse
    homes[home_q].grant(RESPONSE_SLOTS, 0);
    drain("pick across sweeps");
    wait_reservations();
    check_counters("pick across sweeps");
    check_home_credits("pick across sweeps");
  endtask
