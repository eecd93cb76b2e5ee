package calella_home_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import calella_model::*;
  import calella_scoreboard_pkg::*;

  typedef enum int {
    RETRY_NONE,
    RETRY_QUARTER,
    RETRY_ALL,
    RETRY_COUNT,
    RETRY_RANDOM
  } retry_mode_e;

  typedef struct {
    longint due;
    int entry;
    bit retry;
    int status;
  } response_t;

  typedef struct packed {
    logic rsp_valid;
    logic [15:0] rsp_data;
    logic shared_credit;
    logic reserved_credit;
  } home_pins_t;

  class calella_home;
    int index;

    // behaviour
    int latency;
    int jitter;
    int credit_delay;
    retry_mode_e retry_mode;
    int retry_budget;
    int retry_percent;
    int shared_total;
    int reserved_total;
    bit hold_responses;
    bit hold_shared;
    bit hold_reserved;
    int pass_responses;
    int pass_shared;
    bit noise_in_reset;

    // credits as the home sees them
    int shared_at_block;
    int reserved_at_block;
    int shared_to_send;
    int reserved_to_send;
    longint shared_returns[$];
    longint reserved_returns[$];

    // requests held by the home
    response_t responses[$];
    bit reserved_entry[int];
    longint last_due;
    int dispatches;
    int retries_owed;
    int since_rise;
    int since_fall;
    bit pin;

    // counts since the last core reset
    int requests_seen;
    int reserved_seen;
    int accepts_sent;
    int retries_sent;
    int shared_granted;
    int reserved_granted;
    int running_cycles;
    longint last_request_cycle;

    // outputs for the next edge
    bit rsp_valid;
    logic [15:0] rsp_data;
    bit shared_credit;
    bit reserved_credit;

    function new(int index);
      this.index = index;
      latency = 4;
      jitter = 0;
      credit_delay = 0;
      retry_mode = RETRY_NONE;
      retry_budget = 0;
      retry_percent = 0;
      shared_total = 16;
      reserved_total = 2;
      hold_responses = 0;
      hold_shared = 0;
      hold_reserved = 0;
      pass_responses = 0;
      pass_shared = 0;
      noise_in_reset = 0;
      pin = 0;
      since_fall = 0;
      since_rise = 0;
      reset();
    endfunction

    // every home grants at least one reserved credit, since an entry at the retry limit waits for one
    function void check_reserved_grant();
      if (running_cycles > HOME_QUIET_CYCLES + 16 && reserved_granted == 0)
        report_error($sformatf("home %0d ran %0d cycles and granted no reserved credit", index, running_cycles));
    endfunction

    function void reset();
      check_reserved_grant();
      running_cycles = 0;
      shared_at_block = 0;
      reserved_at_block = 0;
      shared_to_send = shared_total;
      reserved_to_send = reserved_total;
      shared_returns.delete();
      reserved_returns.delete();
      responses.delete();
      reserved_entry.delete();
      last_due = 0;
      dispatches = 0;
      retries_owed = 0;
      requests_seen = 0;
      reserved_seen = 0;
      accepts_sent = 0;
      retries_sent = 0;
      shared_granted = 0;
      reserved_granted = 0;
      pass_responses = 0;
      pass_shared = 0;
      last_request_cycle = -1;
      rsp_valid = 0;
      rsp_data = '0;
      shared_credit = 0;
      reserved_credit = 0;
    endfunction

    // a grant beyond the totals given at reset
    function void grant(int shared_count, int reserved_count);
      shared_total += shared_count;
      reserved_total += reserved_count;
      shared_to_send += shared_count;
      reserved_to_send += reserved_count;
    endfunction

    // the home keeps the next shared credits returned to it, so the block holds that many fewer
    function void withdraw_shared(int count);
      shared_total -= count;
      shared_to_send -= count;
    endfunction

    // the held response for one entry goes out next, ahead of the others
    function void release_entry(int entry);
      foreach (responses[i])
        if (responses[i].entry == entry) begin
          response_t response;
          response = responses[i];
          responses.delete(i);
          response.due = now;
          responses.push_front(response);
          pass_responses++;
          return;
        end
      report_error($sformatf("home %0d holds no request with entry %0d", index, entry));
    endfunction

    function bit idle();
      return responses.size() == 0 && shared_returns.size() == 0 && reserved_returns.size() == 0 &&
             (hold_shared || shared_to_send == 0) && (hold_reserved || reserved_to_send == 0);
    endfunction

    function int outstanding();
      return responses.size();
    endfunction

    function bit decide_retry(bit reserved);
      if (reserved)
        return 0;
      case (retry_mode)
        RETRY_QUARTER: begin
          if (retries_owed > 0) begin
            retries_owed--;
            return 1;
          end
          return 0;
        end
        RETRY_ALL: return 1;
        RETRY_COUNT: begin
          if (retry_budget > 0) begin
            retry_budget--;
            return 1;
          end
          return 0;
        end
        RETRY_RANDOM: return ($urandom % 100) < retry_percent;
        default: return 0;
      endcase
    endfunction

    // request seen at an edge while the block is out of reset
    function void sample(bit valid, bit reserved, logic [127:0] data);
      response_t response;
      longint due;
      if (!valid)
        return;
      requests_seen++;
      last_request_cycle = now;
      dispatches++;
      if (retry_mode == RETRY_QUARTER && dispatches % 4 == 0)
        retries_owed++;
      if (reserved) begin
        reserved_seen++;
        if (reserved_at_block == 0)
          report_error($sformatf("home %0d got a reserved request with no reserved credit granted", index));
        else
          reserved_at_block--;
      end else begin
        if (shared_at_block == 0)
          report_error($sformatf("home %0d got a request with no shared credit granted", index));
        else
          shared_at_block--;
      end
      if (responses.size() >= RESPONSE_SLOTS)
        report_error($sformatf("home %0d holds more than %0d requests", index, RESPONSE_SLOTS));
      response.entry = int'(data[24:16]);
      response.retry = decide_retry(reserved);
      response.status = $urandom % 16;
      due = now + latency + (jitter > 0 ? $urandom % (jitter + 1) : 0);
      if (due <= last_due)
        due = last_due + 1;
      response.due = due;
      last_due = due;
      reserved_entry[response.entry] = reserved;
      responses.push_back(response);
    endfunction

    // outputs for the edge after this falling edge
    function home_pins_t drive(bit core_pin);
      drive_outputs(core_pin);
      return '{rsp_valid: rsp_valid, rsp_data: rsp_data, shared_credit: shared_credit,
               reserved_credit: reserved_credit};
    endfunction

    function void drive_outputs(bit core_pin);
      longint target;
      target = now + 1;
      if (core_pin != pin) begin
        pin = core_pin;
        since_fall = 0;
        since_rise = 0;
        if (!core_pin)
          reset();
      end else if (core_pin) begin
        since_rise++;
        running_cycles++;
      end
      else
        since_fall++;

      rsp_valid = 0;
      rsp_data = '0;
      shared_credit = 0;
      reserved_credit = 0;

      if (!core_pin) begin
        // a block in reset must ignore whatever its home inputs carry
        if (noise_in_reset && since_fall >= 3) begin
          rsp_valid = $urandom % 2;
          rsp_data = 16'($urandom);
          shared_credit = $urandom % 2;
          reserved_credit = $urandom % 2;
        end
        return;
      end
      if (since_rise < HOME_QUIET_CYCLES)
        return;

      if ((!hold_responses || pass_responses > 0) && responses.size() > 0 && responses[0].due <= target) begin
        response_t response;
        if (hold_responses)
          pass_responses--;
        response = responses.pop_front();
        rsp_valid = 1;
        rsp_data = home_response(response.entry, response.retry, response.status);
        if (response.retry)
          retries_sent++;
        else
          accepts_sent++;
        if (reserved_entry[response.entry])
          reserved_returns.push_back(target + credit_delay);
        else
          shared_returns.push_back(target + credit_delay);
        reserved_entry.delete(response.entry);
      end

      while (shared_returns.size() > 0 && shared_returns[0] <= target) begin
        void'(shared_returns.pop_front());
        shared_to_send++;
      end
      while (reserved_returns.size() > 0 && reserved_returns[0] <= target) begin
        void'(reserved_returns.pop_front());
        reserved_to_send++;
      end
      if ((!hold_shared || pass_shared > 0) && shared_to_send > 0) begin
        if (hold_shared)
          pass_shared--;
        shared_credit = 1;
        shared_to_send--;
        shared_at_block++;
        shared_granted++;
      end
      if (!hold_reserved && reserved_to_send > 0) begin
        reserved_credit = 1;
        reserved_to_send--;
        reserved_at_block++;
        reserved_granted++;
      end
    endfunction
  endclass

endpackage
