module calella_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import calella_model::*;
  import calella_scoreboard_pkg::*;
  import calella_home_pkg::*;
  import calella_link_pkg::*;
  import calella_axi_pkg::*;

  // pins
  logic clk = 0;
  logic axi_clk_en = 0;
  logic rst_core_n = 0;
  logic rst_axi_n = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic link_req_valid = 0;
  logic [127:0] link_req_hdr = '0;
  wire link_req_ready;
  wire link_rsp_valid;
  wire [63:0] link_rsp_data;
  logic link_rsp_ready = 0;

  wire [7:0] home_req_valid;
  wire [7:0] home_req_reserved;
  wire [127:0] home_req_data [8];
  logic [7:0] home_rsp_valid = '0;
  logic [15:0] home_rsp_data [8];
  logic [7:0] home_shared_credit = '0;
  logic [7:0] home_reserved_credit = '0;

  logic axi_awvalid = 0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  calella dut (
    .clk                   (clk),
    .axi_clk_en            (axi_clk_en),
    .rst_core_n            (rst_core_n),
    .rst_axi_n             (rst_axi_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .link_req_valid        (link_req_valid),
    .link_req_hdr          (link_req_hdr),
    .link_req_ready        (link_req_ready),
    .link_rsp_valid        (link_rsp_valid),
    .link_rsp_data         (link_rsp_data),
    .link_rsp_ready        (link_rsp_ready),
    .home0_req_valid       (home_req_valid[0]),
    .home0_req_reserved    (home_req_reserved[0]),
    .home0_req_data        (home_req_data[0]),
    .home0_rsp_valid       (home_rsp_valid[0]),
    .home0_rsp_data        (home_rsp_data[0]),
    .home0_shared_credit   (home_shared_credit[0]),
    .home0_reserved_credit (home_reserved_credit[0]),
    .home1_req_valid       (home_req_valid[1]),
    .home1_req_reserved    (home_req_reserved[1]),
    .home1_req_data        (home_req_data[1]),
    .home1_rsp_valid       (home_rsp_valid[1]),
    .home1_rsp_data        (home_rsp_data[1]),
    .home1_shared_credit   (home_shared_credit[1]),
    .home1_reserved_credit (home_reserved_credit[1]),
    .home2_req_valid       (home_req_valid[2]),
    .home2_req_reserved    (home_req_reserved[2]),
    .home2_req_data        (home_req_data[2]),
    .home2_rsp_valid       (home_rsp_valid[2]),
    .home2_rsp_data        (home_rsp_data[2]),
    .home2_shared_credit   (home_shared_credit[2]),
    .home2_reserved_credit (home_reserved_credit[2]),
    .home3_req_valid       (home_req_valid[3]),
    .home3_req_reserved    (home_req_reserved[3]),
    .home3_req_data        (home_req_data[3]),
    .home3_rsp_valid       (home_rsp_valid[3]),
    .home3_rsp_data        (home_rsp_data[3]),
    .home3_shared_credit   (home_shared_credit[3]),
    .home3_reserved_credit (home_reserved_credit[3]),
    .home4_req_valid       (home_req_valid[4]),
    .home4_req_reserved    (home_req_reserved[4]),
    .home4_req_data        (home_req_data[4]),
    .home4_rsp_valid       (home_rsp_valid[4]),
    .home4_rsp_data        (home_rsp_data[4]),
    .home4_shared_credit   (home_shared_credit[4]),
    .home4_reserved_credit (home_reserved_credit[4]),
    .home5_req_valid       (home_req_valid[5]),
    .home5_req_reserved    (home_req_reserved[5]),
    .home5_req_data        (home_req_data[5]),
    .home5_rsp_valid       (home_rsp_valid[5]),
    .home5_rsp_data        (home_rsp_data[5]),
    .home5_shared_credit   (home_shared_credit[5]),
    .home5_reserved_credit (home_reserved_credit[5]),
    .home6_req_valid       (home_req_valid[6]),
    .home6_req_reserved    (home_req_reserved[6]),
    .home6_req_data        (home_req_data[6]),
    .home6_rsp_valid       (home_rsp_valid[6]),
    .home6_rsp_data        (home_rsp_data[6]),
    .home6_shared_credit   (home_shared_credit[6]),
    .home6_reserved_credit (home_reserved_credit[6]),
    .home7_req_valid       (home_req_valid[7]),
    .home7_req_reserved    (home_req_reserved[7]),
    .home7_req_data        (home_req_data[7]),
    .home7_rsp_valid       (home_rsp_valid[7]),
    .home7_rsp_data        (home_rsp_data[7]),
    .home7_shared_credit   (home_shared_credit[7]),
    .home7_reserved_credit (home_reserved_credit[7]),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_awprot            (axi_awprot),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_arprot            (axi_arprot),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp)
  );

  // bench state
  calella_registers registers;
  calella_scoreboard scoreboard;
  calella_link link;
  calella_axi axi;
  calella_home homes[HOMES];

  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;
  bit core_pin_next = 0;
  bit axi_pin_next = 0;
  bit axi_edge;
  bit verbose;
  event sampled;

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_FULL,
    TRAFFIC_RANDOM
  } traffic_e;

  traffic_e traffic = TRAFFIC_OFF;
  int traffic_percent = 100;
  int home_order[HOMES];
  int home_slot = HOMES;

  // reservations that a test knows to be held, by home
  int reservations_held[HOMES];

  int watched_home = -1;
  int ready_low_cycles = 0;
  longint dispatch_log[$];
  int dispatch_serials[$];

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // traffic sources
  function automatic int next_home();
    if (home_slot >= HOMES) begin
      foreach (home_order[h])
        home_order[h] = h;
      home_order.shuffle();
      home_slot = 0;
    end
    return home_order[home_slot++];
  endfunction

  function automatic void generate_traffic();
    case (traffic)
      TRAFFIC_FULL:
        while (link.pending.size() < 2)
          void'(link.send($urandom % SOURCES, next_home()));
      TRAFFIC_RANDOM:
        if (link.pending.size() < 2 && ($urandom % 100) < traffic_percent)
          void'(link.send($urandom % SOURCES, $urandom % HOMES, ($urandom % 32) != 0));
      default: ;
    endcase
  endfunction

  // no port takes a transfer while the logic behind it is in reset
  function automatic void check_reset_holds();
    if (scoreboard.core_held()) begin
      if (link_req_ready)
        report_error("link_req_ready high in core reset");
      if (link_rsp_valid)
        report_error("link_rsp_valid high in core reset");
      if (home_req_valid != 0)
        report_error($sformatf("home requests %b in core reset", home_req_valid));
    end
    if (axi_edge && scoreboard.axi_held() &&
        (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      report_error($sformatf("AXI4-Lite handshake signals %b in AXI reset",
                             {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
  endfunction

  function automatic bit homes_answering();
    foreach (homes[h])
      if (homes[h].hold_responses)
        return 0;
    return 1;
  endfunction

  // sampling edge
  function automatic bit sample_edge();
    now++;
    axi_edge = axi_clk_en;
    scoreboard.sample_pins(rst_core_n, rst_axi_n);
    check_reset_holds();
    if (rst_core_n && !scoreboard.core_held()) begin
      link.sample(link_req_valid && link_req_ready);
      if (link_rsp_valid && link_rsp_ready)
        scoreboard.link_beat(link_rsp_data);
      for (int h = 0; h < HOMES; h++)
        if (home_req_valid[h]) begin
          scoreboard.home_request(h, home_req_reserved[h], home_req_data[h]);
          homes[h].sample(1, home_req_reserved[h], home_req_data[h]);
          if (h == watched_home) begin
            dispatch_log.push_back(now);
            dispatch_serials.push_back(int'(home_req_data[h][127:104]));
          end
        end
    end
    if (scoreboard.core_running())
      for (int h = 0; h < HOMES; h++)
        if (home_rsp_valid[h])
          scoreboard.home_response(h, home_rsp_data[h]);

    // with the homes answering and the response port open, the request port is never closed for more than 64 cycles
    // in a row
    if (scoreboard.core_running() && link_rsp_ready && !link_req_ready && homes_answering()) begin
      ready_low_cycles++;
      if (ready_low_cycles == 65)
        report_error("link_req_ready low for more than 64 cycles with link_rsp_ready high");
    end else
      ready_low_cycles = 0;
    if (axi_edge)
      axi.sample(rst_axi_n, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
                 axi_rresp);
    generate_traffic();
    scoreboard.end_of_cycle();
    return now > watchdog_cycles;
  endfunction

  // the test process wakes on sampled, after every model has seen the edge
  always @(posedge clk) begin
    if (sample_edge()) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish();
    end
    ->sampled;
  end

  // driving edge
  // Each pin value is taken from the return of its model's drive call. Verilator may otherwise split the block and
  // read a model member before the call that sets it, which delays that pin by a cycle.
  always @(negedge clk) begin
    link_pins_t link_pins;
    home_pins_t home_pins;
    axi_pins_t axi_pins;

    rst_core_n <= core_pin_next;
    rst_axi_n <= axi_pin_next;
    axi_clk_en <= (now + 1) % 2 == 0;

    link_pins = link.drive(core_pin_next);
    link_req_valid <= link_pins.req_valid;
    link_req_hdr <= link_pins.req_header;
    link_rsp_ready <= link_pins.rsp_ready;

    for (int h = 0; h < HOMES; h++) begin
      home_pins = homes[h].drive(core_pin_next);
      home_rsp_valid[h] <= home_pins.rsp_valid;
      home_rsp_data[h] <= home_pins.rsp_data;
      home_shared_credit[h] <= home_pins.shared_credit;
      home_reserved_credit[h] <= home_pins.reserved_credit;
    end

    if (now % 2 == 0) begin
      axi_pins = axi.drive(axi_pin_next);
      axi_awvalid <= axi_pins.aw_valid;
      axi_awaddr <= axi_pins.aw_address;
      axi_awprot <= axi_pins.aw_prot;
      axi_wvalid <= axi_pins.w_valid;
      axi_wdata <= axi_pins.w_data;
      axi_wstrb <= axi_pins.w_strobe;
      axi_bready <= axi_pins.b_ready;
      axi_arvalid <= axi_pins.ar_valid;
      axi_araddr <= axi_pins.ar_address;
      axi_arprot <= axi_pins.ar_prot;
      axi_rready <= axi_pins.r_ready;
    end
  end

  // steps
  task automatic step(int cycles = 1);
    repeat (cycles) @(sampled);
  endtask

  function automatic void finish();
    foreach (homes[h])
      homes[h].check_reserved_grant();
    $display("summary: test %s, %0d cycles, %0d entries used, %0d errors", test_name, now,
             scoreboard.entries_used.num(), errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id;
    id = axi.write(address, data, strobe);
    while (!axi.finished(id))
      step();
    if (axi.done.exists(id))
      registers.write(address, data, strobe);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = axi.read(address);
    while (!axi.finished(id))
      step();
    data = axi.read_data.exists(id) ? axi.read_data[id] : 32'hDEAD_BEEF;
  endtask

  task automatic configure(logic [11:0] address, logic [31:0] value);
    axi_write(address, value);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_counter(counter_e counter, output logic [31:0] value);
    axi_read(REG_CNT_ADMITTED + 12'(4 * int'(counter)), value);
  endtask

  // counters read over AXI4-Lite against the events seen at the ports
  task automatic check_counters(string what, int parked = 0);
    logic [31:0] value[COUNTERS];
    for (int c = 0; c < int'(COUNTERS); c++)
      read_counter(counter_e'(c), value[c]);
    foreach (value[c]) begin
      counter_e counter;
      counter = counter_e'(c);
      if (counter == COUNT_RESERVED || counter == COUNT_RESERVATION_EXPIRED)
        continue;
      if (value[c] != 32'(scoreboard.count[c] + (counter == COUNT_ADMITTED ? parked : 0)))
        report_error($sformatf("%s: %s reads %0d, %0d seen at the ports", what, counter.name(), value[c],
                               scoreboard.count[c]));
    end
    if (value[COUNT_RESERVED] != value[COUNT_RESERVATION_USED] + value[COUNT_RESERVATION_EXPIRED])
      report_error($sformatf("%s: %0d reservations made, %0d used and %0d expired", what, value[COUNT_RESERVED],
                             value[COUNT_RESERVATION_USED], value[COUNT_RESERVATION_EXPIRED]));
    $display("%s: admitted %0d rejected %0d dispatched %0d accepted %0d retried %0d reserved %0d used %0d expired %0d",
             what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);

    // longest link handshake to home accept at the pins
    begin
      logic [31:0] latency;
      longint seen;
      axi_read(REG_LATENCY_MAX, latency);
      seen = scoreboard.accept_latency_max;
      if (seen < 65536 && longint'(latency) != seen)
        report_error($sformatf("%s: LATENCY_MAX reads %0d, %0d cycles seen from link handshake to home accept",
                               what, latency, seen));
      $display("%s: LATENCY_MAX %0d, longest link handshake to home accept %0d", what, latency, seen);
    end
  endtask

  // a quiet block holds exactly the credits its homes granted and got back
  task automatic check_home_credits(string what);
    for (int h = 0; h < HOMES; h++) begin
      logic [31:0] expected;
      expected = '0;
      expected[6:0] = 7'(homes[h].shared_at_block);
      expected[11:8] = 4'(homes[h].reserved_at_block);
      expect_register(REG_HOME_CREDITS + 12'(4 * h), expected, $sformatf("%s: home %0d credits", what, h));
    end
  endtask

  task automatic wait_credits();
    int limit;
    limit = 400;
    while (limit > 0) begin
      bit pending;
      pending = 0;
      foreach (homes[h])
        if ((!homes[h].hold_shared && homes[h].shared_to_send > 0) ||
            (!homes[h].hold_reserved && homes[h].reserved_to_send > 0) || homes[h].since_rise < HOME_QUIET_CYCLES)
          pending = 1;
      if (!pending)
        break;
      step();
      limit--;
    end
    step(4);
  endtask

  function automatic bit quiet();
    if (link.pending.size() != 0 || scoreboard.outstanding() != 0)
      return 0;
    foreach (homes[h])
      if (!homes[h].idle())
        return 0;
    return 1;
  endfunction

  task automatic drain(string what, int limit = 20000);
    while (!quiet() && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0) begin
      report_error($sformatf("%s: traffic did not drain, %0d requests open", what, scoreboard.outstanding()));
      scoreboard.check_drained();
    end
    step(8);
  endtask

  // reservations left unused lapse after their window, and a starved source may take the next one
  task automatic wait_reservations();
    logic [31:0] made;
    logic [31:0] used;
    logic [31:0] expired;
    step(registers.window_cycles() + 80);
    for (int round = 0; round < 20; round++) begin
      read_counter(COUNT_RESERVED, made);
      read_counter(COUNT_RESERVATION_USED, used);
      read_counter(COUNT_RESERVATION_EXPIRED, expired);
      if (made == used + expired)
        break;
      step(registers.window_cycles() + 20);
    end
  endtask

  task automatic wait_counter(counter_e counter, longint target, string what, int limit = 400);
    logic [31:0] value;
    read_counter(counter, value);
    while (value < 32'(target) && limit > 0) begin
      step(8);
      limit -= 8;
      read_counter(counter, value);
    end
    if (value != 32'(target))
      report_error($sformatf("%s: %s is %0d, expected %0d", what, counter.name(), value, target));
  endtask

  // The oldest eligible starved source has its reservation within RESERVATION_BOUND cycles. A read that starts after
  // the bound and still misses the reservation fails, because its count is taken at an edge after it starts.
  task automatic wait_reservation(longint target, longint since, string what, int limit = 1000);
    logic [31:0] value;
    longint start;
    while (1) begin
      start = now;
      read_counter(COUNT_RESERVED, value);
      if (value >= 32'(target))
        break;
      if (start >= since + RESERVATION_BOUND) begin
        report_error($sformatf("%s: reservation %0d not made %0d cycles after its source was the oldest eligible",
                               what, target, start - since));
        break;
      end
      step(2);
    end
    if (value > 32'(target))
      report_error($sformatf("%s: %0d reservations made, %0d expected", what, value, target));
    if (verbose)
      $display("%s: reservation %0d seen %0d cycles after its source was the oldest eligible", what, target,
               now - since);
  endtask

  function automatic bit in_flight(int serial);
    foreach (link.pending[i])
      if (int'(link.pending[i][127:104]) == serial)
        return 1;
    return scoreboard.requests.exists(serial);
  endfunction

  task automatic wait_outcome(int serial, string what, int limit = 2000);
    while (in_flight(serial) && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0)
      report_error($sformatf("%s: request %0d has no outcome", what, serial));
  endtask

  // the request has been taken at the link port
  task automatic wait_taken(int serial, int limit = 200);
    while (!scoreboard.requests.exists(serial) && limit > 0) begin
      step();
      limit--;
    end
  endtask

  task automatic send_expect(int source, int home, int cause, int reserved, output int serial);
    serial = link.send(source, home);
    scoreboard.expect_outcome(serial, cause, reserved);
    if (verbose)
      $display("cycle %0d: request %0d from source %0d to home %0d, expected cause %0d reserved %0d", now, serial,
               source, home, cause, reserved);
  endtask

  // The reference model's cause for a request, or 0, from the requests the bench holds. It is only valid while
  // nothing moves, since an open request that its home has not yet seen is counted in that home's queue.
  function automatic int cause_from_state(int source, int home);
    calella_admission state;
    logic [127:0] header;
    bit on_reservation;
    int reserved;
    state = new(registers);
    reserved = 0;
    foreach (reservations_held[h]) begin
      state.queue_used[h] += reservations_held[h];
      reserved += reservations_held[h];
    end
    foreach (scoreboard.requests[serial]) begin
      state.source_held[scoreboard.requests[serial].source]++;
      state.home_held[scoreboard.requests[serial].home]++;
      if (scoreboard.requests[serial].state == REQUEST_SENT)
        state.queue_used[scoreboard.requests[serial].home]++;
    end
    state.free_entries = registers.entries - scoreboard.outstanding() - reserved;
    header = '0;
    header[13:8] = 6'(source);
    header[40:38] = 3'(home);
    return state.admit(header, on_reservation);
  endfunction

  localparam int ANY_REJECT = -2;

  // a request expected as the state gives it, where the case needs the given cause or any reject
  task automatic send_case(int source, int home, int needed, int reserved, output int serial, input string what);
    int cause;
    cause = cause_from_state(source, home);
    if (needed == ANY_REJECT ? cause == CAUSE_NONE : cause != needed)
      report_error($sformatf("%s: the state gives cause %0d where the case needs %s", what, cause,
                             needed == ANY_REJECT ? "a reject" : $sformatf("cause %0d", needed)));
    send_expect(source, home, cause, reserved, serial);
  endtask

  // requests expected to be rejected that are still open, which a home without credits would otherwise hide
  function automatic void check_rejects_seen(string what);
    foreach (scoreboard.requests[serial])
      if (scoreboard.requests[serial].state == REQUEST_SENT && scoreboard.requests[serial].expected_cause > 0 &&
          now - scoreboard.requests[serial].sent_cycle > 16) begin
        report_error($sformatf("%s: request %0d, expected rejected with cause %0d, has no reject record", what, serial,
                               scoreboard.requests[serial].expected_cause));
        break;
      end
  endfunction

  function automatic void clear_reservations();
    foreach (reservations_held[h])
      reservations_held[h] = 0;
  endfunction

  // models back to their defaults between the tests of one run
  function automatic void next_test();
    foreach (homes[h]) begin
      homes[h].check_reserved_grant();
      homes[h] = new(h);
    end
    link.ready_percent = 100;
    link.hold_responses = 0;
    traffic = TRAFFIC_OFF;
    watched_home = -1;
    scoreboard.check_retry_order = 1;
    clear_reservations();
  endfunction

  task automatic bring_up();
    clear_reservations();
    foreach (homes[h])
      homes[h].reset();
    core_pin_next = 0;
    axi_pin_next = 0;
    step(RESET_CYCLES + 2);
    registers.reset();
    core_pin_next = 1;
    axi_pin_next = 1;
    step(4);
    begin
      logic [31:0] value;
      expect_register(REG_ID, ID_VALUE, "bring-up");
      axi_read(REG_ENTRIES, value);
      if (value < 384 || value > 512 || value % 4 != 0)
        report_error($sformatf("ENTRIES reads %0d", value));
      else if (int'(value) != scoreboard.entries) begin
        scoreboard.resize(int'(value));
        registers.entries = int'(value);
      end
    end
    wait_credits();
  endtask

  task automatic core_reset(int cycles = RESET_CYCLES);
    clear_reservations();
    core_pin_next = 0;
    step(cycles);
    core_pin_next = 1;
  endtask

  `include "calella_tests.svh"
  `include "calella_scan_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    now = 0;
    watchdog_cycles = 200000;
    registers = new(512);
    scoreboard = new(512, registers);
    link = new(scoreboard);
    axi = new();
    foreach (homes[h])
      homes[h] = new(h);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "admission": begin
        test_admission();
        next_test();
        test_uncontended();
        next_test();
        test_credit_loop();
      end
      "reset_core": test_resets(1, 0);
      "reset_axi": test_resets(0, 1);
      "reset_both": test_resets(1, 1);
      "reservation": begin
        test_reservation();
        next_test();
        test_reservation_use();
      end
      "window_race": test_window_race();
      "waiting": begin
        test_waiting();
        next_test();
        test_home_order();
        next_test();
        test_reserved_stack();
      end
      "bank_conflict": begin
        test_bank_conflict();
        next_test();
        test_write_buffer_order();
      end
      "starvation": begin
        test_starve_long();
        next_test();
        test_age_order();
        next_test();
        test_saturation_race();
        next_test();
        test_starved_order();
        next_test();
        test_round_credits();
      end
      "capacity": begin
        test_capacity(0);
        next_test();
        test_age_across_homes();
        next_test();
        test_free_churn();
        next_test();
        test_commit_across_homes();
        next_test();
        test_pick_across_sweeps();
      end
      "contention": test_capacity(1);
      "starved_order": test_starved_order();
      "reservation_use": test_reservation_use();
      "commit_across_homes": test_commit_across_homes();
      "pick_across_sweeps": test_pick_across_sweeps();
      "round_credits": test_round_credits();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
