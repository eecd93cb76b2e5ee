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

  // sources starve at two homes that each hold one free reserved credit behind a full queue, so no reservation can be
  // made. a retried entry of each home then takes that credit, a shared credit frees one queue place at each home, and
  // the homes return their reserved credits 0 to 7 cycles apart. the older source must have the first reservation when
  // its credit returns no later than the younger one's. when the younger one's returns first, a round may judge the
  // credits before the older one's is back, so either may go first, and the older source must still have its
  // reservation within the bound. probes of both sources every four cycles show which reservation came first, and
  // first rejections of the other sources lengthen the pass, so that the offers formed before the credits were taken
  // are mostly still in place when they return.
  task automatic test_round_credits();
    int rounds;
    int depth;
    int serial;
    int strict_rounds;
    int strict_misses;
    int younger_first;
    int quick;
    rounds = 96;
    void'($value$plusargs("credit_rounds=%d", rounds));

    // draws that do not depend on the tests before
    void'($urandom(seed));
    watchdog_cycles = now + 1500 * rounds + 20000;
    strict_rounds = 0;
    strict_misses = 0;
    younger_first = 0;
    quick = 0;

    for (int round = 0; round < rounds; round++) begin
      int offset;
      int extra;
      bit older_low;
      bit older_first;
      bit strict;
      int pair[2];
      int home[2];
      int source[2];
      int entry[2];
      int others[$];
      int home_other;
      int writer;
      int stage;
      int issued;
      int probes[$];
      int probe_role[int];
      longint admitted[2];
      longint pulse[2];
      longint grant_at;
      longint start;
      int first;
      int winner;
      logic [31:0] made;
      logic [31:0] used;
      string what;

      // offset, order, placement and wait in turn at homes 0 and 7, then drawn at other pairs
      if (round < 64) begin
        offset = round % 8;
        older_first = (round / 8) % 2 == 0;
        older_low = (round / 16) % 2 == 0;
        extra = (round / 32) % 2 == 0 ? 0 : 20;
        pair = '{0, 7};
      end else begin
        offset = $urandom % 8;
        older_first = $urandom % 2;
        older_low = $urandom % 2;
        extra = $urandom % 24;
        pair[0] = $urandom % 7;
        pair[1] = pair[0] + 1 + $urandom % (7 - pair[0]);
      end
      strict = older_first || offset == 0;
      home[0] = older_low ? pair[0] : pair[1];
      home[1] = older_low ? pair[1] : pair[0];
      source[0] = $urandom % SOURCES;
      do
        source[1] = $urandom % SOURCES;
      while (source[1] == source[0]);
      for (int s = 0; s < SOURCES; s++)
        if (s != source[0] && s != source[1])
          others.push_back(s);
      others.shuffle();
      do
        home_other = $urandom % HOMES;
      while (home_other == pair[0] || home_other == pair[1]);
      what = $sformatf("round credits round %0d", round);

      // one credit of each kind at the pair, first request retried, responses held
      foreach (homes[h]) begin
        homes[h].latency = 4;
        homes[h].jitter = 0;
        homes[h].shared_total = 16;
        homes[h].reserved_total = 2;
        homes[h].retry_mode = RETRY_NONE;
        homes[h].hold_responses = 0;
        homes[h].hold_shared = 0;
      end
      foreach (pair[p]) begin
        homes[pair[p]].shared_total = 1;
        homes[pair[p]].reserved_total = 1;
        homes[pair[p]].retry_mode = RETRY_COUNT;
        homes[pair[p]].retry_budget = 1;
        homes[pair[p]].hold_responses = 1;
      end
      if (round == 0) begin
        bring_up();
        configure(REG_STARVE_THRESHOLD, 2);
        configure(REG_RETRY_LIMIT, 1);
        configure(REG_INFLIGHT_WINDOW, 2000);
      end else begin
        core_reset();
        wait_credits();
        configure(REG_SOURCE_QUOTA, 32);
      end
      foreach (pair[p])
        homes[pair[p]].hold_shared = 1;

      // first request sent, queue full behind it
      depth = queue_depth(registers.entries);
      for (int i = 0; i <= depth; i++)
        foreach (pair[p])
          send_expect(others[(2 * i + p) % others.size()], pair[p], EXPECT_ADMITTED, 0, serial);
      while (link.pending.size() > 0)
        step();
      step(20);
      foreach (pair[p]) begin
        if (homes[pair[p]].outstanding() != 1) begin
          report_error($sformatf("%s: home %0d holds %0d requests, expected 1", what, pair[p],
                                 homes[pair[p]].outstanding()));
          return;
        end
        entry[p] = homes[pair[p]].responses[0].entry;
      end
      configure(REG_SOURCE_QUOTA, 0);

      // older source rejected first, then both starved
      send_expect(source[0], home[0], CAUSE_SOURCE_QUOTA, 0, serial);
      wait_outcome(serial, $sformatf("%s: older source rejected", what));
      step(1 + $urandom % 16);
      send_expect(source[1], home[1], CAUSE_SOURCE_QUOTA, 0, serial);
      wait_outcome(serial, $sformatf("%s: younger source rejected", what));
      send_expect(source[0], home[0], CAUSE_SOURCE_QUOTA, 0, serial);
      send_expect(source[1], home[1], CAUSE_SOURCE_QUOTA, 0, serial);
      wait_outcome(serial, $sformatf("%s: both sources starved", what));

      // offers formed over two passes, varied wait
      step(200 + (round * 37) % 64);

      // credits taken and returned, probes until both admitted
      foreach (pair[p])
        homes[pair[p]].release_entry(entry[p]);
      admitted = '{-1, -1};
      pulse = '{-1, -1};
      first = older_first ? 0 : 1;
      grant_at = -1;
      writer = 0;
      stage = 0;
      issued = 0;
      start = now;
      while ((admitted[0] < 0 || admitted[1] < 0) && now < start + 800) begin
        if (link.pending.size() < 2) begin
          int role;
          role = issued % 4 == 0 ? 1 : issued % 4 == 2 ? 0 : -1;
          if (stage < 2 || role < 0 || admitted[role] >= 0) begin
            if (writer < others.size())
              send_expect(others[writer++], home_other, CAUSE_SOURCE_QUOTA, 0, serial);
          end else begin
            send_expect(source[role], home[role], CAUSE_SOURCE_QUOTA, 1, serial);
            probes.push_back(serial);
            probe_role[serial] = role;
          end
          issued++;
        end

        // credits of the pair
        case (stage)
          0:
            if (homes[pair[0]].reserved_seen > 0 && homes[pair[1]].reserved_seen > 0) begin
              foreach (pair[p])
                homes[pair[p]].pass_shared = 1;
              stage = 1;
            end else if (now > start + 100) begin
              report_error($sformatf("%s: the retried entries were not sent on the reserved credits", what));
              return;
            end
          1: begin
            if (homes[pair[0]].requests_seen >= 3 && homes[pair[1]].requests_seen >= 3 && grant_at < 0)
              grant_at = now + extra;
            if (grant_at >= 0 && now == grant_at) begin
              homes[home[first]].grant(0, 1);
              pulse[first] = now + 1;
              grant_at = now + offset;
              stage = 2;
            end else if (grant_at < 0 && now > start + 100) begin
              report_error($sformatf("%s: the queue heads were not sent on the shared credits", what));
              return;
            end
          end
          default: ;
        endcase
        if (stage == 2 && now == grant_at) begin
          homes[home[1 - first]].grant(0, 1);
          pulse[1 - first] = now + 1;
          stage = 3;
        end
        step();

        // probes in order
        while (probes.size() > 0) begin
          int role;
          role = probe_role[probes[0]];
          if (scoreboard.requests.exists(probes[0]) && scoreboard.requests[probes[0]].state != REQUEST_SENT) begin
            if (admitted[role] < 0)
              admitted[role] = scoreboard.requests[probes[0]].sent_cycle;
          end else if (in_flight(probes[0]))
            break;
          void'(probes.pop_front());
        end
      end

      if (admitted[0] < 0 || admitted[1] < 0) begin
        report_error($sformatf("%s: sources %0d and %0d admitted at %0d and %0d, credits returned at %0d and %0d",
                               what, source[0], source[1], admitted[0], admitted[1], pulse[0], pulse[1]));
        return;
      end
      winner = admitted[0] < admitted[1] ? 0 : 1;
      if (verbose)
        $display("%s: homes %0d and %0d, sources %0d and %0d, credits at %0d and %0d, admitted at %0d and %0d", what,
                 home[0], home[1], source[0], source[1], pulse[0], pulse[1], admitted[0], admitted[1]);

      // older source first, each within the bound
      if (admitted[winner] < (pulse[0] < pulse[1] ? pulse[0] : pulse[1]))
        report_error($sformatf("%s: source %0d admitted on a reservation at %0d, before either credit was free",
                               what, source[winner], admitted[winner]));
      if (strict)
        strict_rounds++;
      if (winner == 1) begin
        younger_first++;
        if (strict) begin
          strict_misses++;
          report_error($sformatf("%s: younger source %0d at home %0d went first, older source %0d at home %0d, %s",
                                 what, source[1], home[1], source[0], home[0],
                                 $sformatf("credits at %0d and %0d", pulse[0], pulse[1])));
        end
      end
      if (admitted[0] > pulse[0] + RESERVATION_BOUND)
        report_error($sformatf("%s: older source %0d admitted on its reservation %0d cycles after its credit", what,
                               source[0], admitted[0] - pulse[0]));
      if (winner == 0 && admitted[1] > (pulse[1] > admitted[0] ? pulse[1] : admitted[0]) + RESERVATION_BOUND)
        report_error($sformatf("%s: younger source %0d admitted on its reservation %0d cycles after the older one",
                               what, source[1], admitted[1] - admitted[0]));
      if (admitted[winner] <= (pulse[0] > pulse[1] ? pulse[0] : pulse[1]) + 40)
        quick++;

      // exactly two reservations, both used
      read_counter(COUNT_RESERVED, made);
      read_counter(COUNT_RESERVATION_USED, used);
      if (made != 2 || used != 2)
        report_error($sformatf("%s: %0d reservations made and %0d used, expected 2 and 2", what, made, used));
      while (link.pending.size() > 0)
        step();
      step(20);
    end
    $display("round credits: %0d rounds, the younger source first in %0d of %0d checked and %0d of %0d others, %s",
             rounds, strict_misses, strict_rounds, younger_first - strict_misses, rounds - strict_rounds,
             $sformatf("%0d first reservations within 40 cycles of the later credit", quick));

    // held requests out, reservations lapse
    foreach (homes[h]) begin
      homes[h].hold_responses = 0;
      homes[h].hold_shared = 0;
    end
    foreach (homes[h])
      if (homes[h].shared_total < RESPONSE_SLOTS)
        homes[h].grant(RESPONSE_SLOTS, 0);
    drain("round credits");
    wait_reservations();
    check_counters("round credits");
    check_home_credits("round credits");
  endtask
