module link_ingress #(
  parameter int TRACKER_ENTRIES = 512
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             link_req_valid,
  input  logic [127:0]     link_req_hdr,
  output logic             link_req_ready,

  input  logic [9:0]       source_quota,
  input  logic [6:0]       home_quota,

  input  logic             alloc_possible,
  input  logic [8:0]       alloc_index,
  output logic             alloc,

  input  logic [63:0]      reservation_valid,
  input  logic [63:0][2:0] reservation_home,
  input  logic             reserve_take,
  input  logic [2:0]       reserve_take_home,
  input  logic             reserve_return,
  input  logic [2:0]       reserve_return_home,
  output logic             admit_normal,
  output logic             admit_reserved,
  output logic             reject_counted,
  output logic [5:0]       request_source,
  output logic [2:0]       request_home,
  output logic [7:0]       reserve_room,
  output logic [7:0]       reserve_slot,

  input  logic [7:0]       pop_new,

  input  logic             reject_room,
  output logic             reject_valid,
  output logic [31:0]      reject_record,

  input  logic             free_valid,
  input  logic [5:0]       free_source,
  input  logic [2:0]       free_home,
  input  logic [8:0]       lookup_index,
  output logic [5:0]       lookup_source,
  output logic [11:0]      lookup_tag,

  output logic             entry_valid,
  output logic [8:0]       entry_index,
  output logic [2:0]       entry_home,
  output logic             entry_reserved,
  output logic [127:0]     entry_header,

  output logic             admitted,
  output logic             rejected
);

  localparam int QUEUE_DEPTH = (TRACKER_ENTRIES + 7) / 8 - 16;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                 port_valid;
  logic                 port_ready;
  logic [127:0]         port_header;
  logic [1:0][127:0]    skid_header;
  logic [1:0]           skid_count;
  logic                 port_taken;

  logic                 item_valid;
  logic [127:0]         item;
  logic                 go;
  logic [5:0]           source;
  logic [2:0]           home;
  logic [11:0]          tag;
  logic                 unsupported;
  logic                 on_reservation;
  logic                 source_full;
  logic                 home_full;
  logic                 queue_full;
  logic                 no_entry;
  logic [3:0]           cause;
  logic [63:0]          source_at_quota;
  logic [7:0]           home_at_quota;
  logic [7:0]           queue_at_depth;
  logic [1:0]           skid_next;

  logic [63:0][9:0]     source_held;
  logic [7:0][7:0]      home_held;
  logic [7:0][COUNT_BITS-1:0] queue_used;
  logic [9:0]           available;
  logic [10:0]          supply;
  logic                 none_free;
  logic                 one_free;
  logic                 release_late;
  logic [9:0]           source_quota_less_one;
  logic [63:0]          source_pending;
  logic [9:0]           source_taking;
  logic [9:0]           source_leaving;

  logic [TRACKER_ENTRIES-1:0][5:0]  entry_source;
  logic [TRACKER_ENTRIES-1:0][11:0] entry_tag;
  logic [5:0]           written_source;
  logic [11:0]          written_tag;

  // west port register, loaded every cycle straight from the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= link_req_valid;
      port_ready <= link_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_header <= link_req_hdr;
  end

  assign port_taken = port_valid && port_ready;

  // skid
  assign item_valid = skid_count != 0 || port_taken;
  assign item = skid_count != 0 ? skid_header[0] : port_header;
  // with no entry available a request without a reservation is decided at once, so a full tracker never holds the
  // link. a request on a reservation has its entry held and waits for a bank.
  assign go = item_valid && reject_room && (alloc_possible || no_entry && !on_reservation);
  assign skid_next = skid_count - 2'(go && skid_count != 0) + 2'(port_taken && (skid_count != 0 || !go));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      link_req_ready <= 1'b0;
    end else begin
      skid_count <= skid_next;
      link_req_ready <= skid_next == 0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && skid_count != 0) begin
      skid_header[0] <= skid_count == 2 ? skid_header[1] : port_header;
    end else if (skid_count == 0) begin
      skid_header[0] <= port_header;
    end
    // the second slot is read only with two held, and it fills only from one held without go; loading it on every
    // cycle with one held keeps the admission decision off its enable
    if (skid_count == 1) begin
      skid_header[1] <= port_header;
    end
  end

  // decode and admission
  assign source = item[13:8];
  assign home = item[40:38];
  assign tag = item[27:16];
  assign unsupported = item[7:6] != 2'b00;
  assign on_reservation = reservation_valid[source] && reservation_home[source] == home;
  assign source_full = source_at_quota[source];
  assign home_full = home_at_quota[home];
  assign queue_full = queue_at_depth[home];
  assign no_entry = none_free || one_free && reserve_take;

  // every limit is compared before the source and home select one, which keeps the compare off the admission path.
  // the admission of the cycle before is still missing from source_held, so its source counts one more.
  assign source_quota_less_one = source_quota - 10'd1;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      source_pending[s] = entry_valid && written_source == 6'(s);
      source_at_quota[s] = source_held[s] >= source_quota ||
                           source_pending[s] && source_held[s] == source_quota_less_one;
    end
    for (int h = 0; h < 8; h++) begin
      home_at_quota[h] = home_held[h] >= 8'(home_quota);
      queue_at_depth[h] = queue_used[h] == COUNT_BITS'(QUEUE_DEPTH) || queue_used[h] == COUNT_BITS'(QUEUE_DEPTH - 1) &&
                          reserve_take && reserve_take_home == 3'(h);
    end
  end

  always_comb begin
    if (unsupported) begin
      cause = 4'd1;
    end else if (on_reservation) begin
      cause = 4'd0;
    end else if (source_full) begin
      cause = 4'd2;
    end else if (home_full) begin
      cause = 4'd3;
    end else if (queue_full) begin
      cause = 4'd4;
    end else if (no_entry) begin
      cause = 4'd5;
    end else begin
      cause = 4'd0;
    end
  end

  assign alloc = go && cause == 0;
  assign admit_reserved = alloc && on_reservation;
  assign admit_normal = alloc && !on_reservation;
  assign reject_counted = go && cause > 4'd1;
  assign request_source = source;
  assign request_home = home;
  assign admitted = alloc;
  assign rejected = go && cause != 0;

  // occupancy
  // one source takes and one source leaves in a cycle, so two shared adders serve all 64 counters. a source's count
  // takes its admission a cycle late, from the stage two registers, to keep the admission decision off the 64
  // counters.
  assign source_taking = source_held[written_source] + 10'd1 - 10'(free_valid && free_source == written_source);
  assign source_leaving = source_held[free_source] - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_held <= '0;
      home_held <= '0;
      queue_used <= '0;
      available <= 10'(TRACKER_ENTRIES);
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (source_pending[s]) begin
          source_held[s] <= source_taking;
        end else if (free_valid && free_source == 6'(s)) begin
          source_held[s] <= source_leaving;
        end
      end
      for (int h = 0; h < 8; h++) begin
        home_held[h] <= home_held[h] + 8'(alloc && home == 3'(h)) - 8'(free_valid && free_home == 3'(h));
        queue_used[h] <= queue_used[h] + COUNT_BITS'(admit_normal && home == 3'(h)) + COUNT_BITS'(reserve_take &&
                         reserve_take_home == 3'(h)) - COUNT_BITS'(pop_new[h]) - COUNT_BITS'(reserve_return &&
                         reserve_return_home == 3'(h));
      end
      available <= 10'(supply) - 10'(admit_normal) - 10'(reserve_take);
    end
  end

  // available entries
  // a released entry is counted a cycle late, when the free list first offers it. the flags for no entry and one
  // entry are set from the count before the late admission and commit are known, so cause 5 starts at a flop.
  assign supply = 11'(available) + 11'(release_late) + 11'(reserve_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_late <= 1'b0;
      none_free <= 1'b0;
      one_free <= 1'b0;
    end else begin
      release_late <= free_valid;
      if (admit_normal && reserve_take) begin
        none_free <= supply == 11'd2;
        one_free <= supply == 11'd3;
      end else if (admit_normal || reserve_take) begin
        none_free <= supply == 11'd1;
        one_free <= supply == 11'd2;
      end else begin
        none_free <= supply == 11'd0;
        one_free <= supply == 11'd1;
      end
    end
  end

  // room for a reservation, which goes ahead of this cycle's admission
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      reserve_slot[h] = queue_used[h] < COUNT_BITS'(QUEUE_DEPTH);
      reserve_room[h] = !none_free && reserve_slot[h];
    end
  end

  // stage two: tracker write, queue push, reject record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      reject_valid <= 1'b0;
    end else begin
      entry_valid <= alloc;
      reject_valid <= go && cause != 0;
    end
  end

  // loaded in every cycle, because every reader qualifies them with entry_valid or reject_valid, which keeps the
  // admission decision off some 190 enables
  always_ff @(posedge clk) begin
    entry_index <= alloc_index;
    entry_home <= home;
    entry_reserved <= on_reservation;
    entry_header <= {item[127:28], 3'd0, alloc_index, item[15:0]};
    written_source <= source;
    written_tag <= tag;
    reject_record <= {5'd0, home, cause, tag, source, 2'd2};
  end

  // source and link tag of every entry, read by the egress
  always_ff @(posedge clk) begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (entry_valid && entry_index == 9'(e)) begin
        entry_source[e] <= written_source;
        entry_tag[e] <= written_tag;
      end
    end
  end

  assign lookup_source = entry_source[lookup_index];
  assign lookup_tag = entry_tag[lookup_index];

  admission_without_reservation_needs_entry : assert property (@(posedge clk) disable iff (!rst_n)
    !admit_normal || available > 10'(reserve_take));
  allocation_has_bank : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc || alloc_possible);
  free_flags_follow_count : assert property (@(posedge clk) disable iff (!rst_n)
    none_free == (available == 10'd0) && one_free == (available == 10'd1));
  queue_slots_never_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    7'(queue_used[home]) + 7'(admit_normal) + 7'(reserve_take && reserve_take_home == home) <= 7'(QUEUE_DEPTH));
  reservation_used_by_its_source_and_home : assert property (@(posedge clk) disable iff (!rst_n)
    !admit_reserved || (reservation_valid[source] && reservation_home[source] == home));
  skid_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    skid_next <= 2'd2);
  home_count_never_wraps : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc && home_held[home] == 8'hff));

endmodule
