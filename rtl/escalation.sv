module escalation (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       starve_threshold,
  input  logic [15:0]      inflight_window,
  input  logic             escalation_enable,

  input  logic             admit_normal,
  input  logic             admit_reserved,
  input  logic             reject_counted,
  input  logic [5:0]       request_source,
  input  logic [2:0]       request_home,

  input  logic [7:0]       reserve_room,
  input  logic [7:0]       reserve_slot,
  input  logic [7:0]       reserve_ok,
  output logic             reserve_take,
  output logic [2:0]       reserve_take_home,
  output logic             reserve_return,
  output logic [2:0]       reserve_return_home,

  output logic [63:0]      reservation_valid,
  output logic [63:0][2:0] reservation_home,
  output logic [15:0]      now
);

  logic [63:0][7:0]  rejections;
  logic [63:0][2:0]  rejected_home;
  logic [63:0]       saturated;
  logic [63:0][15:0] expiry;
  logic [63:0]       reservation_held;
  logic [63:0]       releasing;
  logic [63:0]       releasing_held;
  logic              use_late;
  logic [63:0]       used_late;
  logic [63:0]       starved;
  logic [63:0]       used;
  logic [63:0]       window_end;
  logic              pick_ready;
  logic              pick_new;
  logic              pick_live;
  logic              pick_drop;

  logic              event_clear;
  logic              event_counted;
  logic [5:0]        event_source;
  logic [2:0]        event_home;
  logic [7:0]        rejections_next;
  logic              first_rejection;

  logic              stamp_pending;
  logic [5:0]        stamp_source;
  logic [15:0]       stamp_time;
  logic              record_we;
  logic [5:0]        record_address;
  logic [27:0]       record_write;
  // the record holds the first-rejection stamp in bits 15:0, and the upper bits are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]       record_read;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0]        sweep_source;
  logic              read_valid;
  logic [5:0]        read_source;
  logic              read_active;
  logic              sample_valid;
  logic [5:0]        sample_source;
  logic              sample_active;
  logic [15:0]       sample_stamp;
  logic              sample_eligible;
  logic [2:0]        sample_home;
  logic              sample_saturated;
  logic              sweep_last;
  logic [7:0]        credit_free;
  logic [7:0]        home_open;
  logic [7:0]        threshold_last;
  logic              enable_last;
  logic              retire;
  logic [7:0]        taken;
  logic [7:0]        leaving;
  logic [7:0]        stale;
  logic [7:0]        best_gone;
  logic [7:0]        guarded;
  logic              scan_restart;
  logic              sweep_all_unsettled;
  logic [7:0]        sweep_unsettled;
  logic [7:0]        unsettled;
  logic [7:0]        scan_credit;
  logic [7:0]        scan_slot;

  logic [7:0]        best_valid;
  logic [7:0][5:0]   best_source;
  logic [7:0][15:0]  best_stamp;
  logic [7:0]        best_saturated;
  logic [7:0]        offer_valid;
  logic [7:0][5:0]   offer_source;
  logic [7:0][15:0]  offer_stamp;
  logic [7:0]        offer_saturated;
  logic              sample_older;

  logic [2:0]        scan_home;
  logic              scan_guard;
  logic              scan_candidate;
  logic              scan_open;
  logic              scan_saturated;
  logic              scan_older_open;
  logic              scan_older_any;
  logic              take_open;
  logic              take_any;
  logic              open_valid;
  logic              open_real;
  logic [2:0]        open_home;
  logic [5:0]        open_source;
  logic [15:0]       open_stamp;
  logic              open_saturated;
  logic              any_valid;
  logic              any_real;
  logic              pick_open;
  logic [2:0]        any_home;
  logic [5:0]        any_source;
  logic [15:0]       any_stamp;
  logic              any_saturated;
  logic              pick_valid;
  logic [5:0]        pick_source;
  logic [2:0]        pick_home;
  logic              commit;

  logic              release_found;
  logic [5:0]        release_source;

  // time base for stamps and windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // true when the first stamp waited longer than the second, each stamp with its saturation flag
  function automatic logic waited_longer(input logic [15:0] first_stamp, input logic first_saturated,
                                         input logic [15:0] second_stamp, input logic second_saturated);
    logic [15:0] between;
    logic        first_full;
    logic        second_full;
    between = second_stamp - first_stamp;
    first_full = first_saturated || now - first_stamp >= 16'h8000;
    second_full = second_saturated || now - second_stamp >= 16'h8000;
    return first_full ? !second_full : !second_full && !between[15] && between != 0;
  endfunction

  // offers of two homes that waited equally long, both saturated, go by source number as the sweep does in one home
  function automatic logic ranks_ahead(input logic [15:0] first_stamp, input logic first_saturated,
                                       input logic [5:0] first_source, input logic [15:0] second_stamp,
                                       input logic second_saturated, input logic [5:0] second_source);
    return waited_longer(first_stamp, first_saturated, second_stamp, second_saturated) ||
           !waited_longer(second_stamp, second_saturated, first_stamp, first_saturated) && first_source < second_source;
  endfunction

  // reservation use and expiry
  // a use must end the reservation at once, so that the next request of the source cannot use it again. the use is
  // registered and masks the held flags for a cycle, which keeps the admission decision off the 64 sources. a window
  // that ends in the cycle of a use starts a release that the mask then cancels, so the use wins. the end of a window
  // clears the rejection count whether or not a request uses it, because a use clears the count too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_late <= 1'b0;
    end else begin
      use_late <= admit_reserved;
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      starved[s] = rejections[s] >= starve_threshold;
      used[s] = admit_reserved && request_source == 6'(s);
      used_late[s] = use_late && event_source == 6'(s);
      reservation_valid[s] = reservation_held[s] && !used_late[s];
      releasing[s] = releasing_held[s] && !used_late[s];
      window_end[s] = reservation_valid[s] && expiry[s] == now;
    end
  end

  // rejection counts, one cycle after the admission that decides them
  // a source keeps the home of its first counted rejection until its count clears. with the latest home, rejections
  // that keep landing on a home without a free reserved credit let other sources pass it at the first home.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_clear <= 1'b0;
      event_counted <= 1'b0;
    end else begin
      event_clear <= admit_normal || admit_reserved;
      event_counted <= reject_counted;
    end
  end

  always_ff @(posedge clk) begin
    event_source <= request_source;
    event_home <= request_home;
  end

  assign first_rejection = rejections[event_source] == 0;
  assign rejections_next = rejections[event_source] == 8'hff ? 8'hff : rejections[event_source] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejections <= '0;
      rejected_home <= '0;
      saturated <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (window_end[s] || event_clear && event_source == 6'(s)) begin
          rejections[s] <= '0;
        end else if (event_counted && event_source == 6'(s)) begin
          rejections[s] <= rejections_next;
        end
        if (event_counted && event_source == 6'(s) && first_rejection && !window_end[s]) begin
          rejected_home[s] <= event_home;
        end
        if (window_end[s] || event_source == 6'(s) && (event_clear || event_counted && first_rejection)) begin
          saturated[s] <= 1'b0;
        end else if (sample_valid && sample_active && sample_source == 6'(s) && now - sample_stamp >= 16'h8000) begin
          saturated[s] <= 1'b1;
        end
      end
    end
  end

  // first-rejection stamps go to the record memory, which the sweep reads when no stamp is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_pending <= 1'b0;
    end else begin
      stamp_pending <= event_counted && first_rejection && !window_end[event_source];
    end
  end

  always_ff @(posedge clk) begin
    stamp_source <= event_source;
    stamp_time <= now;
  end

  assign record_we = stamp_pending;
  assign record_address = stamp_pending ? stamp_source : sweep_source;
  assign record_write = {12'd0, stamp_time};

  sram_1rw_64x28 u_records (
    .clk   (clk),
    .ce    (1'b1),
    .we    (record_we),
    .addr  (record_address),
    .wdata (record_write),
    .rdata (record_read)
  );

  // oldest sweep
  // a record counts only if its source had rejections when it was read, so its stamp was written before. the sweep
  // keeps the oldest starved source of each home, and each new sweep replaces these offers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_free <= '0;
      home_open <= '0;
    end else begin
      credit_free <= reserve_ok;
      home_open <= reserve_slot & reserve_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_source <= '0;
      read_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      read_valid <= !stamp_pending;
      sample_valid <= read_valid;
      if (!stamp_pending) begin
        sweep_source <= sweep_source + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stamp_pending) begin
      read_source <= sweep_source;
      read_active <= rejections[sweep_source] != 0;
    end
    sample_source <= read_source;
    sample_active <= read_active;
    sample_stamp <= record_read[15:0];
    sample_home <= rejected_home[read_source];
    sample_saturated <= saturated[read_source];
    sample_eligible <= read_valid && read_active && escalation_enable && starved[read_source] &&
                       !(event_clear && event_source == read_source) &&
                       !reservation_valid[read_source] && !releasing[read_source] &&
                       !(commit && pick_source == read_source) && credit_free[rejected_home[read_source]];
  end

  assign sweep_last = sample_valid && sample_source == 6'd63;

  // unsettled sweeps
  // a home's offer must come from a sweep in which every read saw the same shared state. a reserved credit that
  // frees halfway through would leave out the sources read before it, which are the lower-numbered ones.
  always_ff @(posedge clk) begin
    threshold_last <= starve_threshold;
    enable_last <= escalation_enable;
  end

  assign sweep_all_unsettled = starve_threshold != threshold_last || escalation_enable != enable_last;
  assign unsettled = ~credit_free | {8{sweep_all_unsettled}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_unsettled <= '1;
    end else if (sweep_last) begin
      sweep_unsettled <= unsettled;
    end else begin
      sweep_unsettled <= sweep_unsettled | unsettled;
    end
  end

  // stale sweeps and guards
  // a source that leaves its home by a commit or a drop may be the oldest that the sweep under way has found there.
  // the next oldest of the sources read before then is unknown, so the sweep is stale for that home unless a later
  // read there ranks ahead of the source that left. the read in the cycle of a commit was judged before the
  // reservation was set, so it is discarded.
  assign retire = commit || pick_drop;
  assign sample_older = !best_valid[sample_home] || waited_longer(sample_stamp, sample_saturated,
                        best_stamp[sample_home], best_saturated[sample_home]);

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      taken[h] = sample_valid && sample_eligible && sample_home == 3'(h) && sample_older;
      leaving[h] = retire && pick_home == 3'(h) &&
                   (taken[h] ? sample_source == pick_source : best_valid[h] && best_source[h] == pick_source);
      stale[h] = leaving[h] || best_gone[h] && !taken[h];
    end
  end

  // until a sweep that is not stale for it ends, a home that a source left keeps that source's offer as a guard.
  // its unknown sources rank behind it, so the scan picks no offer that ranks behind a guard.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_gone <= '0;
      guarded <= '0;
    end else if (sweep_last) begin
      best_gone <= '0;
      guarded <= stale;
    end else begin
      best_gone <= stale;
      for (int h = 0; h < 8; h++) begin
        if (retire && pick_home == 3'(h)) begin
          guarded[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= '0;
      offer_valid <= '0;
    end else begin
      for (int h = 0; h < 8; h++) begin
        if (sweep_last) begin
          best_valid[h] <= 1'b0;
          offer_valid[h] <= (best_valid[h] || taken[h]) && !sweep_unsettled[h] && !unsettled[h] && !stale[h];
        end else begin
          if (taken[h]) begin
            best_valid[h] <= 1'b1;
          end
          if (retire && pick_home == 3'(h)) begin
            offer_valid[h] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      if (taken[h]) begin
        best_source[h] <= sample_source;
        best_stamp[h] <= sample_stamp;
        best_saturated[h] <= sample_saturated;
      end
      if (sweep_last) begin
        offer_source[h] <= taken[h] ? sample_source : best_source[h];
        offer_stamp[h] <= taken[h] ? sample_stamp : best_stamp[h];
        offer_saturated[h] <= taken[h] ? sample_saturated : best_saturated[h];
      end
    end
  end

  // oldest offer, one home a cycle
  // homes with a free queue slot go first. without one, the oldest home with a reserved credit is picked and waits for
  // its slot, so that it takes the slot in the cycle in which the slot frees, ahead of admission. a free entry serves
  // every home alike, so only the commit checks it, and an entry freed halfway through a round cannot favour the homes
  // scanned after it. a guard competes like an offer, and a round whose oldest is a guard picks nothing. the scan
  // restarts at home 0 and the pick is cleared when a sweep replaces the offers, because a round that began before
  // would miss the new offers of the homes it had passed, and after a commit or a drop, because the round may hold an
  // offer that is gone. a pick therefore always belongs to the offers in place. a round reads the credits and slots
  // of its first cycle, so a credit or slot that frees partway through cannot favour the homes scanned after it.
  assign scan_restart = sweep_last || retire;

  always_ff @(posedge clk) begin
    if (scan_restart || scan_home == 3'd7) begin
      scan_credit <= credit_free;
      scan_slot <= home_open;
    end
  end

  assign scan_guard = guarded[scan_home];
  assign scan_candidate = (offer_valid[scan_home] || scan_guard) && scan_credit[scan_home];
  assign scan_open = scan_candidate && scan_slot[scan_home];
  assign scan_saturated = offer_saturated[scan_home];
  assign scan_older_open = !open_valid || ranks_ahead(offer_stamp[scan_home], scan_saturated, offer_source[scan_home],
                                                      open_stamp, open_saturated, open_source);
  assign scan_older_any = !any_valid || ranks_ahead(offer_stamp[scan_home], scan_saturated, offer_source[scan_home],
                                                    any_stamp, any_saturated, any_source);
  assign take_open = scan_open && scan_older_open;
  assign take_any = scan_candidate && scan_older_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_home <= '0;
      open_valid <= 1'b0;
      any_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      scan_home <= scan_restart ? 3'd0 : scan_home + 3'd1;
      if (scan_restart) begin
        open_valid <= 1'b0;
        any_valid <= 1'b0;
        pick_valid <= 1'b0;
      end else if (scan_home == 3'd7) begin
        open_valid <= 1'b0;
        any_valid <= 1'b0;
        pick_valid <= pick_open || (take_any ? !scan_guard : any_valid && any_real);
      end else begin
        open_valid <= open_valid || scan_open;
        any_valid <= any_valid || scan_candidate;
      end
    end
  end

  assign pick_open = take_open ? !scan_guard : open_valid && open_real;

  always_ff @(posedge clk) begin
    if (take_open) begin
      open_real <= !scan_guard;
      open_home <= scan_home;
      open_source <= offer_source[scan_home];
      open_stamp <= offer_stamp[scan_home];
      open_saturated <= scan_saturated;
    end
    if (take_any) begin
      any_real <= !scan_guard;
      any_home <= scan_home;
      any_source <= offer_source[scan_home];
      any_stamp <= offer_stamp[scan_home];
      any_saturated <= scan_saturated;
    end
    if (scan_home == 3'd7 && !scan_restart) begin
      if (take_open && !scan_guard) begin
        pick_home <= scan_home;
        pick_source <= offer_source[scan_home];
      end else if (!take_open && open_valid && open_real) begin
        pick_home <= open_home;
        pick_source <= open_source;
      end else if (take_any && !scan_guard) begin
        pick_home <= scan_home;
        pick_source <= offer_source[scan_home];
      end else begin
        pick_home <= any_home;
        pick_source <= any_source;
      end
    end
  end

  // reservation
  // a commit goes ahead of this cycle's admission, which then sees the entry and slot as held. the source itself is
  // checked one cycle late, so a new pick waits one cycle, and a pick whose source is no longer starved on that home
  // is dropped with its offer.
  always_ff @(posedge clk) begin
    pick_new <= scan_home == 3'd7 && !scan_restart;
    pick_ready <= escalation_enable && starved[pick_source] && !(event_clear && event_source == pick_source) &&
                  !(admit_normal && request_source == pick_source) && !reservation_valid[pick_source] &&
                  !releasing[pick_source] && rejected_home[pick_source] == pick_home;
  end

  assign pick_live = pick_valid && !pick_new;
  assign pick_drop = pick_live && !pick_ready;
  assign commit = pick_live && pick_ready && reserve_room[pick_home] && reserve_ok[pick_home];
  assign reserve_take = commit;
  assign reserve_take_home = pick_home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reservation_held <= '0;
      reservation_home <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (commit && pick_source == 6'(s)) begin
          reservation_held[s] <= 1'b1;
          reservation_home[s] <= pick_home;
        end else if (used_late[s] || window_end[s]) begin
          reservation_held[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (commit && pick_source == 6'(s)) begin
        expiry[s] <= now + inflight_window;
      end
    end
  end

  // expired reservations give back their credit, entry and slot one a cycle
  always_comb begin
    release_found = 1'b0;
    release_source = '0;
    for (int s = 0; s < 64; s++) begin
      if (releasing[s] && !release_found) begin
        release_found = 1'b1;
        release_source = 6'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      releasing_held <= '0;
      reserve_return <= 1'b0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (window_end[s]) begin
          releasing_held[s] <= 1'b1;
        end else if (used_late[s] || release_found && release_source == 6'(s)) begin
          releasing_held[s] <= 1'b0;
        end
      end
      reserve_return <= release_found;
    end
  end

  always_ff @(posedge clk) begin
    reserve_return_home <= reservation_home[release_source];
  end

  for (genvar s = 0; s < 64; s++) begin : g_check
    reservation_serves_its_own : assert property (@(posedge clk) disable iff (!rst_n)
      !used[s] || (reservation_valid[s] && reservation_home[s] == request_home));
    one_reservation_per_source : assert property (@(posedge clk) disable iff (!rst_n)
      !(commit && pick_source == 6'(s)) || (!reservation_valid[s] && !releasing[s]));
  end

endmodule
