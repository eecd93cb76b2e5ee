package calella_scoreboard_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import calella_model::*;

  int errors = 0;
  longint now = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", now, message);
  endfunction

  typedef enum int {
    REQUEST_SENT,
    REQUEST_QUEUED,
    REQUEST_OUTSTANDING,
    REQUEST_ACCEPTED
  } request_state_e;

  typedef struct {
    logic [127:0] header;
    int source;
    int tag;
    int home;
    request_state_e state;
    int entry;
    int retries;
    int status;
    bit reserved_first;
    longint sent_cycle;
    longint dispatch_cycle;
    int expected_cause;
    int expected_reserved;
  } request_t;

  // expectation codes for a request's outcome
  localparam int EXPECT_ANY = -1;
  localparam int EXPECT_ADMITTED = 0;

  class calella_scoreboard;
    int entries;
    calella_registers registers;

    request_t requests[int];
    int key_serial[int];
    int entry_owner[];
    int entry_outstanding[];
    int last_reject_serial;
    int retry_order[HOMES][$];
    bit check_retry_order;
    bit entries_used[int];
    int expected_cause[int];
    int expected_reserved[int];

    // allocation order for the bank rule
    int admission_order[$];
    int resolved_entry[int];
    int previous_bank;
    bit same_bank_allowed[int];

    // entries given to the requests that a test follows, -1 until the first dispatch
    int followed_entry[int];

    // reject causes of the requests that a test follows, 0 until the reject
    int followed_cause[int];

    // events seen at the ports since the last core reset
    longint count[COUNTERS];
    longint history[COUNTERS][64];

    // reset windows
    bit core_pin;
    bit axi_pin;
    int core_edges;
    int axi_edges;

    // latency of each first dispatch
    int last_latency;
    int max_latency;
    longint accept_latency_max;
    int min_latency;
    int outcomes_seen;

    function new(int entries, calella_registers registers);
      this.entries = entries;
      this.registers = registers;
      core_pin = 0;
      axi_pin = 0;
      check_retry_order = 1;
      core_edges = 0;
      axi_edges = 0;
      clear();
    endfunction

    function void clear();
      requests.delete();
      key_serial.delete();
      entry_owner = new[entries];
      entry_outstanding = new[entries];
      foreach (entry_owner[e]) begin
        entry_owner[e] = -1;
        entry_outstanding[e] = -1;
      end
      last_reject_serial = -1;
      foreach (retry_order[h])
        retry_order[h].delete();
      admission_order.delete();
      resolved_entry.delete();
      previous_bank = -1;
      same_bank_allowed.delete();
      followed_entry.delete();
      followed_cause.delete();
      foreach (count[c]) begin
        count[c] = 0;
        foreach (history[c][i])
          history[c][i] = 0;
      end
      max_latency = 0;
      accept_latency_max = 0;
      min_latency = 1 << 30;
      last_latency = -1;
    endfunction

    function void resize(int entries);
      this.entries = entries;
      clear();
    endfunction

    static function int key(int source, int tag);
      return (source << 12) | tag;
    endfunction

    function bit key_busy(int source, int tag);
      return key_serial.exists(key(source, tag));
    endfunction

    function int outstanding();
      return requests.num();
    endfunction

    // the block is certainly in core reset from the fourth edge after the pin falls to the second after it rises
    function bit core_held();
      return (!core_pin && core_edges >= 4) || (core_pin && core_edges <= 2);
    endfunction

    function bit core_running();
      return core_pin && core_edges >= 3;
    endfunction

    function bit axi_held();
      return (!axi_pin && axi_edges >= 5) || (axi_pin && axi_edges <= 2);
    endfunction

    // a request's outcome, given before or after it is taken
    function void expect_outcome(int serial, int cause, int reserved);
      if (requests.exists(serial)) begin
        requests[serial].expected_cause = cause;
        requests[serial].expected_reserved = reserved;
      end else begin
        expected_cause[serial] = cause;
        expected_reserved[serial] = reserved;
      end
    endfunction

    function longint count_at(counter_e counter, longint cycle);
      if (cycle > now)
        cycle = now;
      if (now - cycle >= 64)
        cycle = now - 63;
      if (cycle < 0)
        return 0;
      return history[counter][cycle % 64];
    endfunction

    // pins as the edge sees them
    function void sample_pins(bit core_pin, bit axi_pin);
      if (core_pin != this.core_pin) begin
        if (core_pin)
          clear();
        this.core_pin = core_pin;
        core_edges = 0;
      end
      if (axi_pin != this.axi_pin) begin
        this.axi_pin = axi_pin;
        axi_edges = 0;
      end
      core_edges = core_edges < 1000 ? core_edges + 1 : core_edges;
      axi_edges = axi_edges < 1000 ? axi_edges + 1 : axi_edges;
    endfunction

    function void link_request(logic [127:0] header);
      request_t request;
      int serial;
      int request_key;
      serial = int'(header[127:104]);
      request_key = key(header_source(header), header_tag(header));
      if (requests.exists(serial) || key_serial.exists(request_key)) begin
        report_error($sformatf("request %0d reuses a live serial or source and tag", serial));
        return;
      end
      request.header = header;
      request.source = header_source(header);
      request.tag = header_tag(header);
      request.home = header_home(header);
      request.state = REQUEST_SENT;
      request.entry = -1;
      request.retries = 0;
      request.status = 0;
      request.reserved_first = 0;
      request.sent_cycle = now;
      request.dispatch_cycle = -1;
      request.expected_cause = EXPECT_ANY;
      request.expected_reserved = -1;
      if (expected_cause.exists(serial)) begin
        request.expected_cause = expected_cause[serial];
        request.expected_reserved = expected_reserved[serial];
        expected_cause.delete(serial);
        expected_reserved.delete(serial);
      end
      requests[serial] = request;
      key_serial[request_key] = serial;
      admission_order.push_back(serial);
    endfunction

    function void home_request(int home, bit reserved, logic [127:0] data);
      int serial;
      int entry;
      request_state_e state;
      count[COUNT_DISPATCHED]++;
      serial = int'(data[127:104]);
      entry = int'(data[24:16]);
      if (data[27:25] != 3'b000)
        report_error($sformatf("home %0d request bits 27:25 are %0d", home, data[27:25]));
      if (entry >= entries) begin
        report_error($sformatf("home %0d request carries entry %0d of %0d", home, entry, entries));
        return;
      end
      if (!requests.exists(serial)) begin
        report_error($sformatf("home %0d request %h matches no live request", home, data));
        return;
      end
      if (requests[serial].home != home)
        report_error($sformatf("request %0d for home %0d sent to home %0d", serial, requests[serial].home, home));
      if (entry_outstanding[entry] >= 0)
        report_error($sformatf("entry %0d sent to home %0d while outstanding at home %0d", entry, home,
                               entry_outstanding[entry]));
      state = requests[serial].state;
      case (state)
        REQUEST_SENT: begin
          if (entry_owner[entry] >= 0)
            report_error($sformatf("entry %0d given to request %0d while held by request %0d", entry, serial,
                                   entry_owner[entry]));
          entry_owner[entry] = serial;
          entries_used[entry] = 1;
          requests[serial].entry = entry;
          requests[serial].dispatch_cycle = now;
          requests[serial].reserved_first = reserved;
          last_latency = int'(now - requests[serial].sent_cycle);
          if (last_latency > max_latency)
            max_latency = last_latency;
          if (last_latency < min_latency)
            min_latency = last_latency;
          count[COUNT_ADMITTED]++;
          if (reserved)
            count[COUNT_RESERVATION_USED]++;
          // a reject cause with reserved 1 also allows admission on a reservation
          if (requests[serial].expected_cause > 0 && !(requests[serial].expected_reserved == 1 && reserved))
            report_error($sformatf("request %0d admitted, expected reject cause %0d", serial,
                                   requests[serial].expected_cause));
          if (requests[serial].expected_reserved >= 0 && requests[serial].expected_reserved != int'(reserved))
            report_error($sformatf("request %0d first sent with reserved %0d, expected %0d", serial, reserved,
                                   requests[serial].expected_reserved));
          if (followed_entry.exists(serial))
            followed_entry[serial] = entry;
          resolved_entry[serial] = entry;
          check_allocation_order();
        end
        REQUEST_QUEUED: begin
          if (requests[serial].entry != entry)
            report_error($sformatf("request %0d resent with entry %0d, admitted with %0d", serial, entry,
                                   requests[serial].entry));
          if (reserved && requests[serial].retries == 0)
            report_error($sformatf("request %0d resent on a reserved credit without a retry", serial));
          if (reserved && registers.retry_limit != 0 && requests[serial].retries < int'(registers.retry_limit))
            report_error($sformatf("request %0d resent on a reserved credit after %0d of %0d retries", serial,
                                   requests[serial].retries, registers.retry_limit));
          check_retry_queue(home, entry, reserved);
        end
        default: begin
          report_error($sformatf("request %0d sent to home %0d while outstanding or accepted", serial, home));
          return;
        end
      endcase
      if (data != home_record(requests[serial].header, requests[serial].entry))
        report_error($sformatf("home %0d request %h, expected %h", home, data,
                               home_record(requests[serial].header, requests[serial].entry)));
      requests[serial].state = REQUEST_OUTSTANDING;
      entry_outstanding[entry] = home;
    endfunction

    function void home_response(int home, logic [15:0] data);
      int entry;
      int serial;
      entry = int'(data[8:0]);
      if (entry >= entries || entry_outstanding[entry] != home) begin
        report_error($sformatf("home %0d answers entry %0d that it does not hold", home, entry));
        return;
      end
      entry_outstanding[entry] = -1;
      serial = entry_owner[entry];
      if (serial < 0 || !requests.exists(serial)) begin
        report_error($sformatf("home %0d answers entry %0d with no owner", home, entry));
        return;
      end
      if (data[9]) begin
        count[COUNT_RETRIED]++;
        requests[serial].retries++;
        requests[serial].state = REQUEST_QUEUED;
        retry_order[home].push_back(entry);
      end else begin
        count[COUNT_ACCEPTED]++;
        if (now - requests[serial].sent_cycle > accept_latency_max)
          accept_latency_max = now - requests[serial].sent_cycle;
        requests[serial].status = int'(data[13:10]);
        requests[serial].state = REQUEST_ACCEPTED;
        entry_owner[entry] = -1;
      end
    endfunction

    function void link_record(logic [31:0] record);
      int kind;
      int source;
      int tag;
      int serial;
      request_t request;
      kind = int'(record[1:0]);
      source = int'(record[7:2]);
      tag = int'(record[19:8]);
      if (kind != KIND_COMPLETION && kind != KIND_REJECT) begin
        report_error($sformatf("link record %h has kind %0d", record, kind));
        return;
      end
      if (!key_serial.exists(key(source, tag))) begin
        report_error($sformatf("link record %h for no live request of source %0d tag %0d", record, source, tag));
        return;
      end
      serial = key_serial[key(source, tag)];
      request = requests[serial];
      outcomes_seen++;
      if (kind == KIND_COMPLETION) begin
        if (request.state != REQUEST_ACCEPTED)
          report_error($sformatf("completion for request %0d before its home accepted it", serial));
        else if (record != completion_record(source, tag, request.status, request.home, request.retries))
          report_error($sformatf("completion %h for request %0d, expected %h", record, serial,
                                 completion_record(source, tag, request.status, request.home, request.retries)));
      end else begin
        count[COUNT_REJECTED]++;
        if (request.state != REQUEST_SENT)
          report_error($sformatf("reject for request %0d that was admitted", serial));
        if (record[26:24] != 3'(request.home) || record[31:27] != 0)
          report_error($sformatf("reject record %h for request %0d has a wrong home or nonzero high bits", record,
                                 serial));
        if (!header_supported(request.header) && record[23:20] != 4'(CAUSE_OPCODE))
          report_error($sformatf("request %0d with opcode %h rejected with cause %0d", serial, request.header[7:0],
                                 record[23:20]));
        if (header_supported(request.header) && (record[23:20] < 4'(CAUSE_SOURCE_QUOTA) ||
                                                  record[23:20] > 4'(CAUSE_NO_ENTRY)))
          report_error($sformatf("request %0d rejected with cause %0d", serial, record[23:20]));
        if (request.expected_cause == EXPECT_ADMITTED)
          report_error($sformatf("request %0d rejected with cause %0d, expected admitted", serial, record[23:20]));
        else if (request.expected_cause > 0 && record[23:20] != 4'(request.expected_cause))
          report_error($sformatf("request %0d rejected with cause %0d, expected %0d", serial, record[23:20],
                                 request.expected_cause));
        if (serial < last_reject_serial)
          report_error($sformatf("reject for request %0d after the reject for later request %0d", serial,
                                 last_reject_serial));
        last_reject_serial = serial;
        if (followed_cause.exists(serial))
          followed_cause[serial] = int'(record[23:20]);
        resolved_entry[serial] = -1;
        check_allocation_order();
      end
      requests.delete(serial);
      key_serial.delete(key(source, tag));
    endfunction

    function void link_beat(logic [63:0] beat);
      if (beat[1:0] == 2'(KIND_EMPTY))
        report_error($sformatf("link beat %h has an empty record 0", beat));
      else
        link_record(beat[31:0]);
      if (beat[33:32] != 2'(KIND_EMPTY))
        link_record(beat[63:32]);
    endfunction

    // a home's retry queue is first in, first out, but an entry at its retry limit may sit in the waiting
    // register instead and so may be passed
    function bit may_wait(int entry);
      int serial;
      serial = entry_owner[entry];
      return registers.retry_limit != 0 && serial >= 0 && requests.exists(serial) &&
             requests[serial].retries >= int'(registers.retry_limit);
    endfunction

    function void check_retry_queue(int home, int entry, bit reserved);
      int position;
      position = -1;
      foreach (retry_order[home][i])
        if (retry_order[home][i] == entry) begin
          position = i;
          break;
        end
      if (position < 0) begin
        report_error($sformatf("entry %0d resent to home %0d without a retry", entry, home));
        return;
      end
      if (check_retry_order && !reserved)
        for (int i = 0; i < position; i++)
          if (!may_wait(retry_order[home][i])) begin
            report_error($sformatf("home %0d: entry %0d resent ahead of entry %0d, retried before it", home, entry,
                                   retry_order[home][i]));
            break;
          end
      retry_order[home].delete(position);
    endfunction

    // successive allocations never share a bank, except where a test has freed entries of one bank alone
    function void check_allocation_order();
      while (admission_order.size() > 0 && resolved_entry.exists(admission_order[0])) begin
        int serial;
        int entry;
        serial = admission_order.pop_front();
        entry = resolved_entry[serial];
        resolved_entry.delete(serial);
        if (entry >= 0) begin
          if (entry_bank(entry) == previous_bank && !same_bank_allowed.exists(serial))
            report_error($sformatf("request %0d took entry %0d in bank %0d, the bank of the allocation before",
                                   serial, entry, previous_bank));
          previous_bank = entry_bank(entry);
        end
        same_bank_allowed.delete(serial);
      end
    endfunction

    function void end_of_cycle();
      foreach (count[c])
        history[c][now % 64] = count[c];
    endfunction

    function void check_drained();
      if (requests.num() != 0) begin
        foreach (requests[serial]) begin
          report_error($sformatf("request %0d (source %0d tag %0d home %0d) has no outcome, state %s entry %0d",
                                 serial, requests[serial].source, requests[serial].tag, requests[serial].home,
                                 requests[serial].state.name(), requests[serial].entry));
          break;
        end
      end
      foreach (entry_outstanding[e])
        if (entry_outstanding[e] >= 0) begin
          report_error($sformatf("entry %0d still outstanding at home %0d", e, entry_outstanding[e]));
          break;
        end
    endfunction
  endclass

endpackage
