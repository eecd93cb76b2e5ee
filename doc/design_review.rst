Design review
=============

The plan was reviewed by reading, against the requirements, by reviewers who had no part in it. Each finding below is a
fault shown with a concrete failing case. The fix is in the plan or the Interface page, and the covering column names
the test or run that must show it closed. R1 to R12 came from the review, and R13 to R16 from a second reading of the
plan. R17 to R22 were found later, by the testbench and the protocol models, and each changed the architecture as its
fix says. R23 to R25 were found after RTL freeze by cases driven at the ports, and each changed the RTL (the plan's
RTL freeze section). C1 to C12 are the failing cases of run r05, the first routed pass, that changed the back end: a new clock
tree (trunk, H-tree, taps, and leaf buffers and cloned clock gates as leaf drivers), the power grid, the ECO stage and
CI. Run r07, the closure run on the new tree, decides those still open. D1 to D7 came from a reading of the changed
clock distribution and scan order on r07's first tree, measured on its tree-stage database, and D8 to D11 from a
reading of r09's changes to the grid, the tree ends, the AXI clock and the ingress skid.

Testbench runs are named by their ``+test`` plusarg. The status column gives the result of the sign-off bench run on
the RTL of commit a94c515 with the testbench of commit 844188a, in which all 12 runs passed, and of the runs recorded in
runs/. R23 and R24 give the bench runs of the RTL of commit 67193cc with the testbench that added their cases, in which
all 12 passed, and R25 those of the RTL of commit 5a58f60 with the testbench of commit f9846a7. That bench is built without
Verilator's ``--assert``, so the RTL assertions named here were checked in a separate build, which the Microarchitecture
page describes. Model variants are those of ``make model`` in the Protocol models page, where every variant stops on its
error.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 23 22 22

   * -
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A lowest-bank-first free list puts every entry in bank 0, so each tracker write meets a dispatch read on the same
       single-port bank and the block moves about 0.57 dispatches per cycle.
     - serious
     - A bank is eligible when it has a free entry and write-buffer room. The bank pointer takes the first eligible
       bank after that of the previous allocation, and the previous bank only when no other is eligible.
     - RTL assertion ``allocation_bank_rotates`` (the previous bank only when no other bank is eligible),
       ``bank_conflict``, and the dispatch figure of ``workload``
     - passes, 1000 dispatches per thousand cycles. The bench's own check still asks that two successive allocations
       never share a bank, and no run has reached the fallback.
   * - R2
     - With one response handler, responses ran at exactly its capacity, and allocation stamps collided with retry
       counts on the age-table ports in about 9 % of cycles, holding dispatch near 0.91 per cycle.
     - serious
     - Two response lanes (homes 0 to 3 and 4 to 7) have priority on every age-table port, and allocation stamps wait
       in a small buffer.
     - ``workload`` with home response latencies that differ, printing 1000 dispatches and 750 accepts per thousand
       cycles
     - passes, 1000 and 750
   * - R3
     - A starved source's next request goes to another home and takes a reservation made with a different home's
       reserved credit, so it is rejected again.
     - serious
     - A reservation serves one source and one home.
     - ``reservation`` (a reservation serves its own home only), and message model variant 2
     - passes, variant caught
   * - R4
     - The arbiter and escalation both decrement a home's reserved counter in one cycle and it wraps. A retry-limit
       entry can also wait a whole window behind escalation.
     - serious
     - ``dispatch`` owns every credit counter, and escalation asks it for a reserved credit as an arbitration candidate.
       A retry-limit entry waits in a per-home register with the first claim, and escalation takes a home's last
       reserved credit only when no entry waits.
     - ``waiting`` with one reserved credit wanted by a waiting entry and by escalation in the same cycle, the home
       models' check that no reserved request arrives beyond the reserved credits granted, RTL assertion
       ``reserved_take_has_credit``, and pipeline model variant 2
     - passes, variant caught
   * - R5
     - A request in the last cycle of a window takes the reserved entry while expiry returns it to the free list, so
       one entry serves two requests. After a reset, a stale valid bit in the unreset macro releases an entry in use.
     - serious
     - Reservations hold a count of free entries, not a named entry. Valid, home and expiry are reset flops, the macro
       holds only first-rejection stamps, and a use in the cycle of release wins.
     - ``window_race`` with requests in each cycle around the window's end, the pipeline model and its variant 1, and
       gate-level simulation from random macro contents
     - ``window_race`` passes, the model finds no error and catches the variant. The gate-level simulation has not
       been run.
   * - R6
     - After a core reset alone, a home that was not reset returns a late accept for an entry now given to a new
       request, and late credit pulses push a counter above the home's grant.
     - serious
     - ``rst_core_n`` resets the link slice, so the adapter's and homes' interfaces are reset with the block. Home
       inputs are ignored in reset, and credit counters start at zero.
     - ``reset_core`` in mid-traffic with the home models reset with the block and the first request after it, and the
       check that ``HOME_CREDITS`` of a quiet block equals the credits that each home model counts at the block
     - passes
   * - R7
     - After a core reset the AXI4-Lite master cannot tell which ``clk`` edge is an ``axi_clk`` edge, and on the wrong
       phase the ports keep 187 ps inside the block instead of 1298 ps. A divider held in core reset also stops
       ``axi_clk``, so the AXI reset is never seen.
     - serious
     - ``axi_clk_en`` comes from the die's divider that clocks the master and runs through both resets. ``rst_axi_n``
       is synchronized on ``clk`` and released on an ``axi_clk`` edge.
     - ``reset_core``, ``reset_axi`` and ``reset_both`` at minimum length, from a random start, in each cycle of an
       access between the clocks, with a link request and an AXI4-Lite access in the first cycle after each reset
     - passes
   * - R8
     - When the oldest starved source's home withholds reserved credits, escalation picks it every cycle and helps no
       other source. After 2^15 cycles the stamps wrap and the order inverts.
     - serious
     - Escalation picks only among starved sources whose home has a reserved credit free and for which an entry is
       free, and waiting ages saturate.
     - ``starvation``, in which home 3 grants no reserved credit while a source of home 5 gets its reservation, and a
       source starved for more than 2^16 cycles still goes first, and message model variant 1
     - passes, variant caught
   * - R9
     - Per-entry control alone is over 11,000 flops, the new-request queues were not budgeted, and admission did not
       check their space, so the flop count and the outline were too small.
     - serious
     - New-request queues in flops with a depth derived from ``TRACKER_ENTRIES`` (R17), admission checks their space,
       and the outline is derived from the measured netlist.
     - the first synthesis, which records flops, cells and area in runs/ and sets ``TRACKER_ENTRIES``
     - fixed in the outline, budgets exceeded. The frozen netlist of run r05 has 22,346 flops in chains of 2,793 or
       2,794, above the budgets of 16,000 to 20,000 and 2,000 to 2,500, and the outline fixed at RTL freeze is derived
       from it.
   * - R10
     - Per-entry fields are written in the west, read by the arbiter in the centre and read again for completions, so
       any single place puts one path across the core.
     - serious
     - Fields are placed by reader. Apart from the free bits, only the source and link tag are kept per entry, in
       flops beside ingress and egress, and the arbiter keeps no per-entry state.
     - timing and congestion of the placed netlist, recorded in runs/
     - open. Run r05 routed without overflow, and its sign-off misses setup by 56.7 ps at SS aged, worst from
       ``entry_header[8]`` to ``u_link_ingress.source_held[109]``; see C4.
   * - R11
     - The shift SDC holds ``scan_en`` at 1, and OpenSTA passes no rising edge through an ASAP7 ICG with its test enable
       at 1, so the flow leaves gated registers unclocked in shift and adds no hold buffers there.
     - moderate
     - The flow repairs hold with ``scan_en`` free, and a chain that changes branch gets a lockup latch where margin is
       small.
     - sign-off hold in ``shift`` and ``shift_fresh`` at FF, and the scan shift simulation through every chain
     - open. In r05's sign-off, with ``scan_en`` held high, the shift modes missed hold only at the link input
       registers, as ``func`` does (-55.8 ps at FF), and ``scripts/scan_flush`` shifts all 8 chains on the final
       netlist. With ``scan_en`` free in the shift modes, the same database misses hold on 86 scan enable paths at FF
       (worst -19.7 ps), which the flow does not repair (``runs/r05_shift_scan_en.rst``); see C2, C3 and C6.
   * - R12
     - A dispatch counter on ``axi_clk`` sees a one-cycle core pulse only when the next core edge is an ``axi_clk``
       edge, so it reads half the true count at the rated load.
     - moderate
     - Counters count on ``clk`` and are read through a holding register stable for a whole ``axi_clk`` cycle.
     - ``workload``, in which a counter read at the rated load must lie between the counts seen just before and after
       it, and the counter check at the end of every run
     - passes
   * - R13
     - A home that leaves reset before the block grants credit pulses that the block, still in reset, never counts.
       Those credits are lost for good.
     - serious
     - Homes grant no credit until 8 ``clk`` cycles after ``rst_core_n`` rises.
     - ``reset_core`` and ``reset_both`` with home models that keep that rule, and pipeline model variant 5
     - passes, variant caught
   * - R14
     - When one bank is read in consecutive cycles, writes to it pile up and its two-entry write buffer overflows.
     - serious
     - Allocation skips banks whose write buffer has no room, counting the write in stage two. Ingress holds the link
       while entries are available but no bank that has one has room.
     - ``bank_conflict``, in which home 7's retries keep one bank busy while two writes wait in its buffer, and RTL
       assertion ``write_buffer_never_overflows``
     - passes
   * - R15
     - A starved source that stops sending keeps its rejection count and oldest stamp, so it takes a home's reserved
       credit again each time its reservation expires unused, and other starved sources wait.
     - serious
     - The source's rejection count and stamp are cleared when its reservation expires unused.
     - ``reservation``, in which an unused reservation expires and the next starved source of that home is served, and
       pipeline model variant 3
     - passes, variant caught
   * - R16
     - A request that matches a reservation can still be rejected for its source's or home's quota or for queue space,
       so the reservation does not help.
     - serious
     - A reservation holds a new-request queue slot, and a request on it bypasses both quotas.
     - ``reservation``, with the starved source at its quota, its home's queue full and its home at quota, and
       pipeline model variant 6
     - passes, variant caught
   * - R17
     - With 8 new-request queue places, a home that holds back its responses takes 8 queued and 16 dispatched
       requests, so the eight homes hold about 200 requests whatever ``TRACKER_ENTRIES`` is. A fill at 388 entries
       admitted 193.
     - serious
     - Each new-request queue has ``TRACKER_ENTRIES`` / 8 - 16 places, rounded up (32 at 384 entries), so the eight
       homes hold every entry.
     - ``capacity``, which holds every entry at once, and RTL assertion ``queue_pointers_agree``
     - passes, 384 requests held with 384 entries built
   * - R18
     - A source remembered the home of its latest rejection. While its later rejections landed on a home without a
       free reserved credit, other sources could be given reservations at the home where it first waited, without
       limit.
     - serious
     - A source remembers the home of its first counted rejection until its count is cleared.
     - pipeline model variant 8 and message model variant 7, and ``reservation``, in which a source rejected first at
       home 1 and then at home 6 must get its reservation at home 1
     - passes, both variants caught
   * - R19
     - Two sources starved for 40,000 and 35,000 cycles both had waiting ages past 2^15, which compare equal, and the
       younger, lower-numbered source took the reservation, while the interface promised that the oldest source stays
       the oldest.
     - moderate
     - The interface counts waiting ages of 2^15 cycles or more as equal, the lower source number first. The stamps
       are 16 bits wide, although the record memory has room for 12 more.
     - ``starvation``, its age-order case
     - passes against the interface's rule. The requirement that the oldest starved source goes first is not met for
       two sources that have both waited 2^15 cycles (36.4 us) or more, which the README lists as open.
   * - R20
     - Every allocation wrote a stamp into the age tables, and nothing read it, so the stamp path served no function.
     - moderate
     - The stamp is the time of the link handshake, and the latency from it to the home accept at the pins gives
       ``LATENCY_MAX``.
     - every run, which compares ``LATENCY_MAX`` with the longest handshake-to-accept time that it saw
     - passes in all 12 runs
   * - R21
     - With every entry in use, admission waited for a free entry and held ``link_req_ready`` low, so a full tracker
       stalled every source and cause 5 was never given. Rotation also held a request whenever every free entry lay
       in the bank of the previous allocation.
     - serious
     - A request without a reservation is decided at once when no entry is available and rejected with cause 5,
       unless an earlier cause applies. The previous bank allocates when it is the only eligible one.
     - ``capacity``, with cause 5 while the last entry is held by a reservation, and ``contention``, in which a request
       with every entry in use must be rejected, not held
     - passes
   * - R22
     - When a home's last queue place frees while its starved source sends a request in every cycle, a rule that gives
       the place to the link request lets that request take it each time, so a home whose queue stays full never gets
       a reservation.
     - serious
     - Escalation takes the last free entry or queue place when a link request wants it in the same cycle, in the
       cycles in which its pick can claim (the Interface page, Where requests meet).
     - ``contention``, in which the starved source of home 3 asks in every cycle as the last place frees, the request
       of that cycle is rejected for its full queue, and a later one is admitted on the reservation
     - passes. The run failed until its check was changed to the settled rule, since it had expected the link request
       to take the place.
   * - R23
     - Two or more sources starved at a home without a reserved credit, then one credit granted there: the sweep
       counted a record only if the home's credit was free when it was read, so a credit that freed partway through
       a sweep left out the sources read before it, and a younger, higher-numbered source took the reservation.
     - serious
     - A home publishes no offer from a sweep during which its credit was not free in some cycle, and a drop, a
       threshold or enable change, or a commit that leaves its home a free credit clears every offer. The home scan
       tests the credits and slots of the cycle before its round.
     - ``starvation``, its starved-order case, with 2 to 6 sources starved 1 to 40 cycles apart at home 0 and its credit freed at every
       read of the sweep, and pairs at homes 1 to 7 whose ages both passed 2^15 cycles
     - passes. On the RTL before the change it failed with 29 of 94 picks at home 0 going to a younger source and 6
       of the 7 pairs to the higher source number. No run frees two homes' credits in one round of the home scan.
   * - R24
     - A source that had just used its reservation was given a second one from the same starvation: its count was
       cleared one cycle after the use, and a pick that a sweep had formed before the use passed the commit check in
       that cycle.
     - serious
     - The commit check and the sweep treat a source with a count clear pending, or admitted normally in the checked
       cycle, as not starved.
     - ``reservation``, its reservation-use case, with the use 0 to 130 cycles after each reservation and the next request back to back, 7
       cycles later, or after 100 quiet cycles
     - passes. On the RTL before the change it failed at one delay in each of the last two phases (7 errors). A
       request back to back with the use cannot show the fault at the ports, since its own rejection starts a new
       starvation.
   * - R25
     - The oldest eligible starved source waited past the 400-cycle bound when a younger source committed at another
       home and left it a reserved credit free: the commit cleared every home's offers and the sweep under way, so
       the oldest source lost one or two sweeps while stamps were written in every second cycle. A drop did the same.
     - serious
     - A commit or a drop clears only its home's offer, and the sweep under way is stale only for that home and only
       if it had found the leaving source to be the oldest there. Until a sweep that is not stale ends, the home
       keeps that offer as a guard in the home scan.
     - ``capacity``, its commit-across-homes case, with source 0 starved at home A and source 1 committing at home P
       0 to 240 cycles later while the link writes a stamp in every second cycle, 160 rounds, then 160 rounds in
       which source 1 is admitted at home D instead, so that its pick at P is dropped
     - passes, longest waits 282 and 286 cycles. On the RTL before the change 10 of the 160 commit rounds and 5 of
       the 160 drop rounds were over 400 cycles, the longest 466 and 470. The drop itself does not show at the
       ports, so the drop rounds do not check that one was made.
   * - C1
     - Clock insertion delay. The tree builder's leaf trees and the delay chains that balanced them put the mean
       register clock arrival at 422.9 ps at SS aged, where the plan allows about 300 ps. The aged late and early
       derates leave about 16 % of the unshared insertion delay as skew on every check, about 68 ps at that delay.
     - serious
     - A trunk and H-tree of placed repeaters on M6 and M7 down to the taps, with clock buffers and cloned clock gates
       as leaf drivers level with each other, and no delay chains.
     - ``make clock-arrival`` on the final database, at SS and FF
     - open, improved. r10's tree has eight stages to every register and reads 316 / 330 / 339 ps at SS (5 %, median,
       95 %, tree stage; r07: 321 / 334 / 353, r05: 452 / 464 / 476 ps), and ``make clock-arrival`` reads a mean of
       294.5 ps at SS on r11's final database (r10's routed one: 299.1 ps) and 293.5 ps on r13's and r15's; the aim
       of about 300 ps is met at the mean, not at the median of the tree-stage estimate (``runs/r10.rst``,
       ``runs/r11.rst``, ``runs/r15.rst``).
   * - C2
     - Scan order and tree-stage hold buffers. Chains are stitched at placement, before the tree, so a chain link
       joins flops on different leaf nets. In r05's first tree 11,914 of 12,559 hold misses with ``scan_en`` low were
       at scan inputs, and the tree stage added 18,524 hold buffers (5.9 % more area).
     - moderate
     - Order the chains after the tree, leaf cluster by leaf cluster, so that a link joins two flops on one leaf net,
       and give a link between branches with large skew a lockup latch.
     - the hold buffers of the tree stage, and ``scripts/scan_flush`` on the final database
     - fixed. 2,716 of 22,338 links join different leaf nets in r10 (r07: 2,749, r06: 19,867), and the tree stage
       added 3,647 hold buffers, 2.7 % of the instances (r07: 3,392, r06: 25,996); the aim was about 2 %, and
       ``scripts/scan_flush`` passes on r10.
   * - C3
     - Input hold and port buffers. The link header input registers clock at 471 ps late at SS, against a port budget
       whose reference register clocks at 380 ps early, so an input needs about 100 ps of delay. Sign-off of r05
       misses hold by 85.8 ps at SS and 55.7 ps at FF there, and 11 inputs meet logic without a port buffer.
     - serious
     - Buffer every input and output at placement, and give the input ports their hold delay ahead of the budget
       that hold repair spends on the rest.
     - sign-off hold at SS, TT and FF, and its check of a buffer at each port
     - fixed. Every port has a buffer, and sign-off of r11 meets hold at every input and register in all four modes at
       SS, TT and FF, worst +2.0 ps at FF at ``home3_reserved_credit`` (r10: 4 scan links at -2.4 ps; r07: the AXI
       inputs missed by up to 13.6 ps in the shift modes).
   * - C4
     - Setup by path class. Sign-off of r05 misses setup by 56.7 ps at SS aged on 498 endpoints, worst from the link
       port header register to the per-entry source flops, and the tree stage read 45 ps better than global routing.
     - serious
     - Reach global routing with about 60 ps of setup margin at SS, and repair each class (link ports, tracker read
       and crossbar, credit loop, source and tag flops) on extracted parasitics.
     - sign-off setup of ``func`` at SS, with the worst path of each class
     - fixed. The clock-gate enable class of r07 is removed by an RTL change (commit 7d6d690). Sign-off of r10's
       routed database missed setup by 37.6 ps at SS on 142 register paths (r07: 40.5 ps on 57, r05: 56.7 ps on 498);
       after the ECO round, sign-off of r11 met setup, worst +2.9 ps at SS, and r12 and r13 missed by 0.5 and 0.3 ps,
       since the round's route of the whole design moved setup by 5.5 and 10.6 ps against its estimate. The round now
       ends with threshold swaps on its own routed database and extraction, which gave sign-off's figures exactly:
       three swaps on r13's database took setup to +4.3 ps in r14 and in r15, whose sign-off meets setup in every mode
       and corner (``runs/r11.rst``, ``runs/r13.rst``, ``runs/r14.rst``, ``runs/r15.rst``).
   * - C5
     - Data transition. Sign-off of r05 finds 740 pins over 70 ps at SS, worst 216 ps at a clock-gate enable and
       208 ps at ``scan_out[1]``, because nothing repaired slew on extracted parasitics after the ECO round crashed.
     - serious
     - Repair slew on routed parasitics, with a buffer of its own for each ``scan_out`` and for each high-fanout
       enable.
     - sign-off's electrical check at SS, TT and FF
     - fixed. Sign-off of r15 finds no pin over 70 ps in any mode and corner. Before it: r12 found 19 pins over at SS,
       worst 72.6 ps, once the ECO round kept its setup repair from removing buffers (r11: 68 at SS, worst 126.8 ps;
       r10: 113; r05: 740), and r13, with a margin of 10 %, 20 at SS and 4 at TT and FF, worst 98.1 ps on
       ``scan_enable_branch_7_net``, which the round routed again without changing it. Threshold swaps of 5 drivers on
       r13's routed database cleared 16 of the 20 (r14); the branch net, which no driver brings under 70 ps, is split
       by a copy of its driver and only the changed nets are routed again among the other wires, after which its
       halves read at most 46.5 ps (``runs/r13.rst``, ``runs/r14.rst``, ``runs/r15.rst``).
   * - C6
     - ``scan_en`` timed in the shift modes. Every sign-off mode holds ``scan_en`` by case analysis, so no mode times
       its distribution, and the flow's multicycle of nine core cycles on ``scan_en`` rests on timing that is not run.
     - moderate
     - Time the paths from ``scan_en`` in a shift mode at the 10 ns shift period, as the proof of the flow's
       multicycle path.
     - sign-off timing of the shift modes with those paths timed
     - fixed. The shift modes time ``scan_en`` free at the 10 ns period; r07's sign-off has no ``scan_en`` miss in
       any shift mode.
   * - C7
     - Clock-layer rule. On r05's final database 5,857 wire pieces of the 3,690 clock nets above the leaf buffers lie
       below M6, mostly between the cells of the balancing delay chains and in the tree builder's nets under the
       taps.
     - serious
     - The new tree has no delay chains and no tree-builder nets above the leaf drivers, and the router holds every
       net above them to M6 and M7.
     - ``make clock-layer-report`` (``scripts/clock_layers``) on the final database
     - open. r15's and r13's final databases have 1,522 pieces below M6, most on the tap nets (r12: 1,508, r11: 1,534,
       r10: 1,522, r07: 1,423, r05: 5,857). Routing the 297 nets above the leaf drivers first, with M2 to M5 blocked
       outside their cells, gave each pin its stack of vias and passes ``scripts/clock_layers`` on those nets alone
       (none below M6), but left 6,558 violations in its first pass, 5,123 against the blockage, and the route of the
       rest around them did not progress; it is not in the flow (``runs/r12.rst``, ``runs/r13.rst``). In r16,
       islands round each cell (its outline grown by the check's 0.3 um, cut halfway to any neighbour) left
       43 to 61 pieces on the clock nets alone, most where a cell lies under an M6 strap pair, but routed among the
       other nets' wires the clock stacks took neighbouring pins' access (DRT-1231) and the violations did not fall
       (``make clock-islands``, ``runs/r16.rst``). In r17, on the route stage's global routes, 225 clock cells
       moved out of the rows under the strap pairs, the island pass kept the other pins' access points free and
       left 29 pieces, and the signal nets then routed round those wires with no violation and every pin accessed
       (``make clock-islands-first``, ``make clock-islands-signals``, ``runs/r17.rst``), but 71 violations between
       the clock wires and the supply or other pins remained. In r19 the gaps of the strap pairs were blocked and the
       island wires mended without the islands' blockages before the signal nets (``make clock-islands-r19-repair``):
       76 pieces and no router violation, but sign-off's routing check found 116 corner-spacing violations between
       clock and signal wires, which the router does not check against special wiring. With those wires grown by
       the corner spacing while they are held, the routing and deck checks leave 2 shorts on M2 (``runs/r19.rst``).
       In r21 the clock cells moved before the island pass, 0.15 um clear of the M6 strap pairs, 0.64 um from each
       other so that no two islands meet, and two sites from other cells (2,040 of 3,035 moved, 6.86 um at most,
       setup at global routing -52.4 ps against the route stage's -55.4 ps). The island pass then left no
       violation at another net's pin or an M6 strap; its pieces are jogs of M6 wires through other clock cells'
       islands (26 over whole islands, 16 with M4 and M5 open only round the pins, which put 13 stack pads beside M5
       supply straps). Blocking those jogs and mending left 17 pieces after one round, 2 after the second and 11
       after a third, each with no violation; the last are on two nets that cross the H-tree branch at y = 21 um,
       where the rounds do not converge. The signal nets routed round the first round's wires, held with their corners grown
       in full, with no violation, and sign-off's routing, drc and lvs checks pass on that database with its 17
       pieces (``make clock-islands-r21``, ``make clock-islands-r21c``, ``runs/r21.rst``). Run r22 took
       that route through the ECO round with the island wires held: the round's clock transition repair split four
       nets above the leaf drivers, whose loads then found no access beside the held stacks, and the round stopped;
       sign-off of the route without the round passed LVS, drop and power and failed on 14 M3 corner spacings, 13
       M5 supply spacings and the timing that the round repairs, with 16 pieces (``runs/r22.rst``). With
       ``CLOCK_ISLANDS=1`` the route stage runs these steps in order: the clock transition repair on the global
       routes, the move, the pass over whole islands, mending rounds that keep every earlier round's jogs blocked,
       the signal route round the held wires with their corners grown in full, the repair again on that route's
       extraction and, where it changed a cell, further rounds and the signal route again; the ECO round holds the
       island wires and its clock pass only reports. Run r23's route stage database had no piece below M6 and
       passed LVS; its ECO round, sign-off and the routing and drc results of its layout check were lost with its
       machine (``runs/r23.rst``). Run r24 ran the flow again from synthesis: 13 pieces after the pass, then 6, 2,
       1 and 1, the last a one-track M5 jog of ``clock_end_72_net`` that moved one track a round at the H-tree
       crossing where r21's rounds did not converge; a fifth round in a trial that kept the last round's access points
       left none (``runs/r24.rst``). The route stage takes about four hours
       here, so the flow with it has not run to sign-off in one working session; the default flow is unchanged and
       is the signed-off one.
   * - C8
     - Clock transition. On r05's final database 41 clock pins are over 45 ps at SS, worst 75.1 ps at a clock gate,
       and sign-off finds 5 register clock pins over at TT, worst 61.2 ps on one leaf net of the tree builder.
     - serious
     - Build the tree to meet 45 ps at SS, with leaf drivers sized for their clusters and clock gates cloned where a
       gate has more registers than one cluster.
     - ``scripts/clock_slew`` at every mode and corner, and sign-off's clock check
     - fixed. ``scripts/clock_slew`` passes on r12's and r13's final databases in every mode and corner, worst 44.6 ps
       at SS (r11: 128 pins over 45 ps, worst 50.9 ps; r10: 104; r07: 632). The ECO round times the clock nets again
       after each pass, and splits a net whose driver is the largest cell already, by a copy of the driver at the far
       half of its loads (two tap nets and two third-level branches), in place of sizing up the buffers above it
       (``runs/r12.rst``).
   * - C9
     - Power grid. Sign-off of r05 reads a static drop of 4.67 % at the register files, each of which met one M5
       strap a net, and 71 markers of M7.W.2 at the supply stacks, whose 12 cut columns make an M7 pad 1.54 um wide.
     - serious
     - M5 straps of their own over the macros at 1.08 um, joined to M4 and M6, and stacks of four cut columns.
     - sign-off's ir and drc checks
     - fixed. Sign-off of r10 passes the layout rules with M6 straps of 0.544 um and M9 straps 10.8 um apart, and
       reads a static drop of 1.66 % on VDD and 1.52 % on VSS (r07: 3.81 % and 4.00 %, r05: 4.67 % and 4.35 %).
   * - C10
     - ECO stage. The ECO round on r05's routed database added 11,901 hold buffers, and its detailed route reached
       3 million violations and crashed, so no ECO database exists.
     - moderate
     - Meet hold before routing, so that the first detailed route lays the buffers' wires, and keep the ECO round
       for tens of cells; ``FILL_INPUT=route`` fills without it.
     - the ``eco`` stage of the closure run and the sign-off of its database
     - fixed. The crash came from extracting and routing in one session, which drops the router's patches; the round
       now extracts in a session of its own and loads one corner a session. Routing only the changed nets did not
       converge on r10 (DRT-1231, then 107 markers that 64 passes did not clear), so the round's last session routes
       the whole design in detail along the kept global routes. On r10's routed database it added 70 cells, ended
       with no marker and hold at +5.2 ps at FF in 39 minutes, and its database passes setup and hold in sign-off
       (``runs/r11.rst``). r13's round added 266 cells against its bound of 400 and routed with no marker; r12's left
       two markers at a register file's unused read data pins, which its route stage had left too. Since the full
       route moves the last picoseconds, the round now ends on its own routed database: ``eco_split`` splits a net
       that no swap can fix and routes the 3 changed nets among the unchanged wires, removing the wires around a pin
       without an access point and, in a fresh session, those of the nets at each marker (216 nets in r15, no marker),
       and ``eco_vt`` swaps 7 cells to SL. In r15 the round added 267 cells and converged in both stages
       (``runs/r15.rst``).
   * - C11
     - CI time. A CI run in a clean clone took 38 minutes, most of it in placement, against an aim of 20 minutes.
     - moderate
     - Stop CI's flow after global placement and run the function checks beside it.
     - a timed CI run in a clean clone
     - partly. A clean clone of commit f1b5916 passed in 1,236 s (20.6 minutes) at eight threads, and CI's own run of
       8a4b490 in 1,225 s. A clean clone of commit e9b9113 passed in 1,364 s (23 minutes): the function lane,
       now on the cores that the flow leaves free, took 10 minutes, and the flow lane 21 minutes to global
       placement, then 2 minutes for the checks of the placed database, which run side by side with the early
       sign-off run's twelve sessions at once (commit f97f3c0: 1,452 s, commit 478aeea: 1,586 s, commit 903630d:
       31 minutes). Global
       placement's resizer sets the time, and more threads do not shorten it (``runs/r18.rst``). Its timing-driven
       iterations each rebuffer every driver on one thread, and the first such pass takes about 12 minutes wherever
       it comes. Without them the stage takes 53 s, but the placement stage's repair starts at -899 ps against
       -165 ps and had not converged after 660 iterations (``runs/r20.rst``). The aim of about 20 minutes is met only narrowly and not in every run.
   * - C12
     - README picture. The README's picture is r05's filled layout, a database that fails sign-off, and it does not
       show where the units lie.
     - minor
     - A picture of the placed design with cells coloured by unit, the macros, the pins and the clock structure
       (``make unit-picture``).
     - ``runs/r15_final_units.png``, ``make unit-picture STAGE=final`` on r15's final database (first shown as
       ``runs/r07_cts_units.png`` on r07's tree-stage database)
     - fixed; the README shows r15's
   * - D1
     - AXI arrival. With the AXI gate's buffer beside the gate at the east edge, its net spans 133 um to leaf
       drivers as far west as x = 142 um, so the free AXI registers clock 23 ps after the gated ones and their leaf
       inputs see 73 ps.
     - moderate
     - The AXI gate and its buffer (a ``BUFx24``) stand at the centre of the AXI registers.
     - ``scripts/clock_slew`` and ``make clock-arrival`` on the final database
     - fixed in the tree of r07; to be confirmed on its routed database
   * - D2
     - Clock transition of the first r07 tree. 183 clock pins over 45 ps at SS: gate clusters 51 to 78 um wide, end
       nets with 7 to 11 taps, the 120 um trunk from one buffer (49 ps at its end), and the sizing read only each
       driver's own output.
     - serious
     - Clusters limited to 25 um, end buffers for groups of four taps, the trunk repeater back, and sizing on the worst
       load pin.
     - ``scripts/clock_slew`` at every mode and corner
     - r07's tree stage leaves 7 clock cells with a load over 45 ps at SS (placement parasitics)
   * - D3
     - Input hold after the shorter tree. A link input needs 68.7 ps at SS and 45.9 ps at FF, since the late and early
       arrivals of one register differ by about 19 % of its insertion delay, not 16 %. In shift mode the AXI inputs
       lose the credit of the AXI gate and need 44 ps at SS, while the flow repairs them in the ``func`` view.
     - serious
     - Input hold repaired first at the tree stage; the plan states 19 %.
     - sign-off hold at SS, TT and FF in all four modes
     - fixed; r10's sign-off meets hold at every input in all four modes, the AXI inputs in shift by the flow's second
       reference to clk
   * - D4
     - Chain links between leaf nets. 35 links split at the trunk or the first branch level, with up to 41 ps of skew
       at FF, where the plan said a link spans at most the skew between two taps; about 120 need hold buffers.
     - minor
     - The plan is corrected; the tree stage repairs hold with ``scan_en`` free after the rest.
     - sign-off hold in ``shift`` and ``shift_fresh``, and ``scripts/scan_flush``
     - no hold miss at r07's tree stage with ``scan_en`` free (5 buffers)
   * - D5
     - Clock-gate enables. A gate is clocked one stage before its registers and its setup time is about 40 ps more than
       a flop's, so enable paths lose 75 to 100 ps at SS, where the plan said 35 ps; cloning widens each enable net.
     - serious
     - The plan budgets 80 ps; each member of a cloned gate has an enable buffer of its own.
     - sign-off setup of ``func`` at SS
     - improved. r07's worst enable (-40.5 ps at sign-off) is off the admission decision since commit 7d6d690, and no
       enable is among r10's worst setup endpoints
   * - D6
     - Pin access of the nets above the leaf drivers. The flow does nothing to make the router use straight via
       stacks; at r05's rate of about 0.9 pieces below M6 for each load pin, the 2,262 load pins of the new upper nets
       would leave about 2,000.
     - serious
     - Open.
     - ``make clock-layer-report`` on the routed database
     - open, run r07
   * - D7
     - Requirements against the plan. With ``scan_en`` held at 1 in the shift modes, OpenSTA clocks none of the
       17,521 gated core registers and 129 AXI registers; the tree report counts leaf nets by net type, which 897 gate
       output nets lack.
     - moderate
     - The shift modes leave ``scan_en`` free (C6). The net count is open.
     - sign-off timing of the shift modes
     - fixed for the shift modes; the tree report's leaf-net count stays low
   * - D8
     - M6 strap width. The wider M6 straps of run r09 are 0.576 um, which is not in the width table of M6 (0.032,
       0.16, 0.288, 0.416, 0.544 um) and is an even multiple of 32 nm, which M6.W.3 forbids.
     - serious
     - Straps of 0.544 um; the drop trial on them reads 1.64 % and 1.51 % at the north register file (macros only).
     - sign-off drc and ir on run r10
     - fixed; r10's deck passes, drop 1.66 % and 1.52 %
   * - D9
     - AXI gate's net. With a buffer at each AXI group's centre, the gate at ``ICGx5`` drives three ``BUFx24``
       inputs up to 95 um apart (r07's placement): 67.5 to 70.1 ps at placement and up to 78.2 ps at global routing,
       and 50 to 52 ps in r09, over the 45 ps clock limit. The tree's sizing never reads the gate's own net.
     - serious
     - The buffers stand halfway between the gate and their groups (34.9 ps at placement on r09's placement).
     - ``scripts/clock_slew`` on run r10
     - fixed; no AXI clock pin is among r10's 104 over 45 ps
   * - D10
     - End-buffer inputs. Judged against the 70 ps data limit in trial r08, the ends' ``BUFx24`` buffers load the
       third-level nets so that 41 of their inputs read up to 54 ps at global routing in r09, over the 45 ps clock
       limit.
     - serious
     - ``BUFx12`` end buffers, up to six an end for groups of two taps or more (40.2 ps at the end buffers and
       37.6 ps at the taps at placement).
     - ``scripts/clock_slew`` on run r10
     - improved; r10 reads 45.1 to 45.4 ps at three end-buffer inputs and 48.2 ps at two third-level inputs
   * - D11
     - Skid enable. The second slot now loads on every cycle with one header held. Worked by hand over every
       ``skid_count`` step, it differs only where the slot is not read next; a co-simulation of the old and new
       ingress (four seeds of two million cycles with random resets) saw no output differ, and a wrong enable was
       caught at once.
     - none
     - None needed.
     - the sign-off bench (15 of 15) and equivalence of r10's netlist to the RTL
     - holds; both pass in r10's sign-off
