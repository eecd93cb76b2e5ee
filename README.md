# Calella-HA

Calella-HA is the cross-die request throttling home of a chiplet server I/O die. It takes 128-bit request headers from
one die-to-die link adapter, holds them in a tracker of `TRACKER_ENTRIES` entries (built at 384), and sends them to
eight home ports at up to one dispatch per cycle. Homes accept or ask for a retry. Retried requests wait in per-home
retry queues, and a source that is refused too often is given a reserved tracker entry and a reserved home credit.
Completions and reject records return to the adapter on a 64-bit port, and thresholds, quotas and counters sit behind
an AXI4-Lite slave. The block is flat, on ASAP7, with 13 SRAM macros, and is closed at 900 MHz at SS with aging derates.

![final design by unit, run r27](runs/r27_final_units.png)

The picture is run r27's final database (`make unit-picture STAGE=final`): registers coloured by unit (the flat
netlist keeps the unit only in register names, so other cells are grey), the SRAM macros (tracker banks in the centre,
retry queues north and south, age tables east, the reservation record west), the pins on the die edges, and the clock
trunk, H-tree and taps drawn as straight lines from each buffer to the buffers that it drives.

**The sign-off passes; one requirement is open, so release 1.0 is not signed off.** Run r27 (`runs/r27.rst`) took
the RTL of commit 5a58f60, which mends the escalation fault R25 of the design review (the plan's RTL freeze section),
through the whole flow from synthesis, with the outline kept from RTL freeze and the ECO round's `eco_split` of commit
c0928e0, and `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS for `calella` (27 checks passed, the lock check not applicable in the clone): setup, hold,
data transition, the router's check, the static drop, the layout rules, LVS and every clock check of sign-off pass,
as do `scripts/clock_slew` and the other own checks but one. The project's clock-layer check (`scripts/clock_layers`)
finds 1,478 wire pieces below M6 on the clock nets above the leaf drivers, so the requirement that they lie on M6 and
M7 is not met; it stands in `signoff/pending` with its figure and cause. Run r26 (`runs/r26.rst`) is the sign-off of
the RTL before commit 5a58f60, and run r15 (`runs/r15.rst`) that of the RTL before commit 67193cc, which run r18
(`runs/r18.rst`) rebuilt byte for byte from a clean checkout.

## Targets and measured results

Figures of the layout come from run r27: the whole flow from synthesis in a clean clone of commit 6aa7006 (the RTL of
commit 5a58f60), the stages from `eco_split` on again with the script of commit c0928e0, and `make signoff
SIGNOFF_ARGS=--record` on the testbench of commit 097c72c, recorded in `runs/signoff.csv` (`runs/r27.rst`). The r26
column is the sign-off of the RTL of commit 67193cc (`runs/r25.rst`, `runs/r26.rst`).

| target | specification | measured (r27) | r26 | source |
|---|---|---|---|---|
| dispatch rate | 1000 per 1000 cycles | 1000 | 1000 | `bench_dispatch_per_kcycle` in the sign-off of r27 |
| home accept rate | 750 per 1000 cycles | 750 | 750 | `bench_accept_per_kcycle`, same run |
| link port to home port, uncontended | at most 7 cycles | 5 | 5 | `bench_link_to_home_cycles`, same run |
| rates at 384 and 512 entries | hold over the range | 1000 and 750 at both; met | 1000 and 750 at both (RTL of 67193cc) | `make rates` on the RTL of commit 5a58f60 and the testbench of commit 097c72c, judged by `scripts/check_rates` |
| coverage | 90 % of lines and branches | met (the percentages were not read for r27) | 99.5 % of lines, 99.5 % of branches | sign-off of r27 |
| mutants | 85 % of 30, 70 % of 20 in control | 26 of 30 (86.7 %), 20 of 20 (100 %) with the testbench of commit 097c72c | 26 of 30, 20 of 20 | sign-off of r27 |
| core clock, SS 0.63 V 100 C, aged | 1111 ps, setup met | +2.5 ps at SS; met (the path was not read) | +3.1 ps | sign-off of r27 |
| hold in every mode and corner | met | +4.3 ps; met (the path was not read) | +0.5 ps | sign-off of r27 |
| clock insertion | about 300 ps at SS aged | mean 296.6 ps at SS in `func` on the final database; 8 stages to every register | mean 296.0 ps | `flow/clock_arrival.tcl` on r27 |
| tree-stage hold buffers | about 2 % of instances | 3,655 (2.7 % of 134,518) | 3,791 (2.8 %) | r27 clock tree stage |
| routing | M1 to M7 signals, M8 and M9 supply | no overflow; no marker, no open, no short | same | sign-off of r27 |
| data transition | 70 ps | none over in any mode and corner; met | same | sign-off of r27 |
| clock checks of sign-off | every clock pin within limits | pass | pass | sign-off of r27 |
| clock transition | 45 ps in every mode and corner | none over in the twelve mode and corner pairs, worst 42.0 ps at SS at `clock_end_44/A`; met | none over, worst 43.0 ps | `scripts/clock_slew` on r27's final database |
| clock nets above the leaves on M6 and M7 | no segment below M6 | 1,478 pieces below M6; not met (with `CLOCK_ISLANDS=1`: none on run r23's route stage database, which passed LVS but did not reach sign-off; 1 on r24's after four mending rounds, none after a fifth in a trial) | 1,455 | `scripts/clock_layers` on r27's final database; the route stage's own checks for r23 and r24 |
| layout rules | no deck violation | pass; LVS passes | pass | sign-off of r27 |
| static IR drop | at most 2 % per rail | 1.66 % VDD, 1.52 % VSS | 1.66 %, 1.52 % | sign-off of r27 |
| power | from the workload's activity | 94.6 mW (macros as their views and assumed figures state) | 94.7 mW | sign-off of r27 |
| SLVT share | at most 25 % of cells | 1.88 % (2,529 of 134,588) | 2.08 % | `scripts/slvt_share` on r27's final database |
| outline | 1.5:1 at 52 % starting utilization; die at most 39,105 um2 | core 238.95 x 159.30 um, kept from RTL freeze (52.1 % at floorplan); die 242.19 x 161.46 um, 39,104 um2 | same (51.9 %) | `die_area_um2` in the sign-off of r27 |
| scan | 8 chains, with clock gating | 8 chains of 2,792 to 2,808 flops, 899 clock gates, ordered by leaf net after the tree; shift passes on the final netlist | 8 chains of 2,790 to 2,808 flops | `scripts/scan_flush` on r27's final database |
| size | about 50,000 cells (estimate) | 105,118 cells, 22,397 flops after synthesis | 104,100 cells, 22,385 flops | `synth_cells` in the sign-off of r27 |
| CI time | about 20 minutes | 2,239 s (37.3 minutes) in a clean clone of commit 334926e here with an empty HOME, beside the last stages of run r28; 2,329 s in one of commit 4c6a83a, 2,131 s of it synthesis to global placement; CI's run of commit b193b21 took 2,167 s | 1,225 s in CI's run of commit 8a4b490 | see below |

The size is more than twice the plan's estimate although the tracker is built at its smallest accepted size, 384
entries. The per-entry source, tag and free-list state and the per-home new-request queues, which must hold every
entry, dominate. Macro timing rests on typical-only views, so every slack figure is an estimate.

## Closed and open

Closed in r27: the escalation fault R25 of the design review (the plan's RTL freeze section), in which a commit or a
drop at one home cleared every home's offers and held the oldest eligible source of another home past the 400-cycle
bound. The commit-across-homes case of the `capacity` run fails on the RTL before commit 5a58f60 in its commit and its
drop rounds and passes after it. The whole flow ran again from synthesis, and the ECO round's `eco_split` now sizes up
or buffers a logic driver that its SL twin leaves over the transition limit, which two clock-gate enables needed in
r27 (`runs/r27.rst`). Closed in r26: clock transition at the AXI clock roots, which r25 left 0.6 ps over, by the swap of the AXI clock gate
to SL in `eco_vt`. Closed in r25: the two escalation faults R23 and R24 of the design review (the plan's RTL freeze section), each with
a case in the bench that fails on the RTL before commit 67193cc. The whole flow ran again from synthesis on the
changed RTL, and the ECO round closed it without a change to its scripts: setup +3.1 ps at SS, hold +0.3 ps at FF, no
pin over 70 ps, no marker (`runs/r25.rst`). Closed in r15 and kept: setup at SS and data transition in every mode and
corner, with the ECO round's `eco_split` and `eco_vt` stages (`runs/r14.rst`, `runs/r15.rst`). Closed in r11 and kept:
hold at every corner and mode, the router's markers, and the ECO round's convergence. Closed in r10 and kept: the
static drop, hold at the AXI inputs in the shift modes, and the clock-gate enable that led r07's setup report (a
post-freeze RTL change, see the specification's RTL freeze section). Closed in r07 and kept: the clock checks of
sign-off, the layout rules, port buffers, scan enable timing in the shift modes, chain order by leaf net.

Open, in `signoff/pending`:

- 1,478 wire pieces below M6 on the clock nets above the leaves in the default flow (r26: 1,455; r15: 1,522), 1,258 of them
  on the tap nets in r27's report (716 on M3), where the router joins leaf drivers' pins a few rows apart. With `CLOCK_ISLANDS=1` the route stage moves
  the clock cells clear of the M6 strap pairs and of each other, routes the nets above the leaf drivers first in
  islands round their cells, mends the jogs below M6 in rounds that keep every earlier jog blocked, routes the signal
  nets round those wires, and repairs clock transition on the global routes and again on the first signal route's
  extraction. Run r23's route stage database had no piece below M6 and passed LVS; its ECO round, sign-off and the
  routing and drc results of its layout check were lost with its machine (`runs/r23.rst`). Run r24 ran the flow again
  from synthesis and left 1 piece after four rounds, a one-track M5 jog at an H-tree crossing that moved one track a
  round, as in r21 (`runs/r24.rst`); a fifth round in a trial, keeping the last round's access points and skipping the
  router's pin access, left none and took 16.5 minutes against 24, and the rounds after the first of a call now do
  so. That route stage took about four hours on r24's machine, so the whole flow with it has not yet run to sign-off
  in one working session, and the default flow stays the signed-off one. Earlier trials: `runs/r16.rst`,
  `runs/r17.rst`, `runs/r19.rst`, `runs/r21.rst`, `runs/r22.rst`.

Open and not in `signoff/pending`, since no check of the sign-off or of the project fails on them:

- CI takes longer than about 20 minutes: CI's run of commit b193b21 took 2,167 s, and clean clones of commits 4c6a83a and
  334926e took 2,329 s and 2,239 s here. Most of it is synthesis and timing-driven global placement. A
  placement without the timing-driven iterations takes under a minute but starts the placement stage's repair 734 ps
  further from closure (`runs/r20.rst`).
- Tree-stage hold buffers are 2.7 % of the instances in r27 (2.8 % in r25, 2.7 % in r15) against about 2 %.
- The escalation unit does not pick the oldest starved source among sources that have all waited 2^15 cycles (36.4 us
  at 900 MHz) or more. Their ages rank equal and the lower source number goes first (Interface page, Throttling and
  escalation), so the requirement that the oldest starved source is picked is met only below that age. Sustained
  overload with windows of up to 65,535 cycles can reach it.
- The rates figures have no margin: one dispatch a cycle is the ceiling, and the testbench's homes retry exactly one
  dispatch in four. The figures are rounded, so up to 4 lost dispatches or accepts in the 8,000 measured cycles would
  still read 1000 and 750.
- The bench's sign-off builds the block at 384 entries only. `make bench-512` builds it at 512 and runs the twelve
  runs at their sign-off plusargs; it is in neither the sign-off nor CI. At commit 73dcfbd all twelve passed at 512
  entries (`make bench-512`, 18.5 minutes). At 512 entries a home's 16 response slots and 48 queue places make exactly
  the home quota of 64, so the full-queue cases leave one slot unused, in the last-place case of the `capacity` run a
  source quota of one stops the burst's later request with cause 2 where a full queue does with cause 4 at 384 entries,
  and cause 5 there is reached only through home 4.
- The reservation-use case of the `reservation` run catches the second reservation of R24 (design review) at one delay
  in each of two phases.
- The escalation unit can give a reservation to a younger source a few cycles after an older source at another home
  became eligible. A round of the home scan judges the reserved credits as they stood before it began, and its pick
  stands until it commits or the next round replaces it, so a pick made while the older source's credit was taken
  commits once its own credit returns, even if the older source's credit came back first. The round-credits case of
  the `starvation` run checks this order at the ports. It passes at the run's seed, but run alone
  (`+test=round_credits`) it fails on the RTL of commit 5a58f60 at seeds 2 and 13 of 1 to 16, each with one
  reservation that went to the younger source 2 and 3 cycles after the older one's credit returned, at homes 5 and 7
  and at homes 6 and 7. The Interface page's rule that the oldest eligible starved source is picked is therefore met
  only up to one round of the scan. When the younger source's credit returns first, the case checks only the
  400-cycle bound. It probes both sources every four cycles, so it cannot order two reservations made closer together
  than that, and whether a round would catch a fault of the scan depends on its drawn timing.
- Which side takes the last entry or queue place in the two contention cases of the `contention` run depends on
  whether escalation holds a pick in that cycle (the Interface page, Where requests meet), which the ports do not
  show. The run's timing before those cases is therefore kept as it is, and its seed does not change its cycle count.
  At 384 entries the order check of home quota ahead of a full queue runs only in the `capacity` run.
- The capacity cases derive their expected causes from the bench's own state through the reference model's admission
  order, so a fault that the model shares would go unseen. Only the commit-across-homes and pick-across-sweeps cases
  check that a request expected to be rejected has its reject record before the core reset that ends the round.
- A handshake can complete at the edge at which a reset takes effect: `link_req_ready`, `axi_awready`, `axi_wready`
  and `axi_arready` are flops that stay high through the cycle in which the synchronized reset is already low, and the
  logic behind them is reset at that edge and keeps nothing of the transfer. The Interface page says that a transfer
  in flight when a reset acts is lost, so the requirement that no port accepts a transfer while the logic behind it is
  in reset is met only if that last cycle is not counted as in reset. Ready gated by the synchronized reset would close
  it; no such change has been made.
- The commit-across-homes case detects a wait past the bound only to within its probe interval of 10 to 14 cycles,
  and on the RTL before the change only 3 to 6 % of its rounds go over, so a seed that shows nothing is possible. A
  drop does not show at the ports, so its drop rounds do not check that one was made. The pick-across-sweeps case
  catches its control mutant by at most 26 cycles past the bound, in a few of its 48 rounds.
- Four drawn mutants survive, none of them in control logic. The specification's Verification section lists them,
  with the reason that no test at the interface catches them.
- The clock-layer case of `make script-cases` is caught on a database that fails that check already (1,479 pieces
  against 1,478 on r27), so it shows little until the check passes.

## Using the repository

The project needs the `signoff` command of this machine (the sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for the protocol models only, rumur. Paths to the kit come from `$FLOW_HOME` and
`$PDK_ROOT`. `build/` is a scratch folder and may be a link.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants) and the four-state reset check, beside the flow through global placement with its checks (`scripts/check_gplace`, the early sign-off run and the floorplan check on `gplace.odb`) |
| `make check-gplace-cases` | `scripts/check_gplace` against its bad inputs in `tests/cases/check_gplace/` |
| `make bench` | the testbench through `signoff run --only design,bench` |
| `make bench-512` | every run of the bench with the top built at 512 entries, each failing on an error, a missing summary or a non-zero exit (about 20 minutes, not in CI) |
| `make rates` | the workload at 384 and 512 entries, each failing below the dispatch or accept goal (`scripts/check_rates`) |
| `make rates-cases` | `scripts/check_rates` against its bad logs in `tests/cases/rates/` (in CI) |
| `make model` | both Murphi models and their broken variants (outside CI, about 5 minutes) |
| `make grade` | the aged set-up from the installed kit, under `build/grade/` |
| `make synth floorplan pdn gplace place` | the flow stages, each saving a database under `build/flow/` |
| `make tree cts route eco eco_split eco_vt fill final` | the back end: the clock tree with the second scan stitching, repair, routing, the ECO round with its net splits and threshold swaps, fill, and the final database with DEF and GDS; `FILL_INPUT=route` fills the routed database without the ECO round |
| `make signoff CLOCK_ISLANDS=1` | the flow with the clock-island route stage (`flow/route.tcl`): the clock transition repair on the global routes, the island move and pass, mending rounds until the clock-layer check finds no piece (at most four a call), the signal route round the island wires, and the clock transition repair on its extraction; the ECO round holds the island wires and its clock pass only reports (`runs/r23.rst`, `runs/r24.rst`) |
| `make views` | GDS, abstract LEF, logical and physical netlists, SPEF, a flat SDC per mode and Liberty of `func` and `func_fresh` at SS and FF, from `VIEWS_DB` (default `build/flow/final.odb`) into a `views` folder beside it |
| `make views-check` | loads the views together in fresh sessions and fails on an unlinked cell, an unannotated net, an unconstrained endpoint or an SDC object that matches nothing (outside CI); `make views-check-cases` runs it against its bad inputs |
| `make clock-islands` | trial on the routed database: the clock nets above the leaf drivers routed alone in islands round their cells, then the clock-layer check (`runs/r16.rst`); `make clock-islands-move` then moves those wires among the other nets' wires |
| `make clock-islands-first` | trial on the route stage's global routes: the clock cells moved out of the rows under the M6 strap pairs, then the island pass (`make clock-islands-pass` alone) with the other pins' access points kept free, then the clock-layer check (`runs/r17.rst`); `make clock-islands-signals` then routes the signal nets round those wires |
| `make clock-islands-r21` | the clock cells moved clear of the M6 strap pairs, 0.64 um apart and two sites from other cells on the route stage's global routes, then the island pass with M4 and M5 open round the pins (`runs/r21.rst`); `make clock-islands-r21c` runs the pass over whole islands on that move, and `make clock-islands-r21c-mend` then blocks and mends its jogs and routes the signal nets round the mended wires (`make clock-islands-r21c-mend2` and `make clock-islands-r21c-mend3` mend once and twice more); `make clock-islands-r21-mend` mends r21's own pass |
| `make clock-islands-r19` | the island pass with the gaps of the M6 strap pairs blocked, on r17's moved placement, then the signal nets (`runs/r19.rst`); `make clock-islands-r19-repair` mends the island wires without the islands' blockages before the signal nets, `make clock-islands-r19-corners` routes the signal nets round the mended wires grown by the corner spacing, and `make clock-islands-repair` routes r19's database again with every wire regular |
| `make clock-layer-report` | the clock-layer report of the final database: wire per layer of every clock net above the leaf drivers, every piece below M6 with its reason, and a verdict |
| `make clock-arrival` | insertion delay and port register arrivals of `func` and `func_fresh` at SS and FF, one corner a session |
| `make picture` | the layout picture of the final database |
| `make unit-picture STAGE=cts` | a picture of a stage's database with cells coloured by unit, macros, pins and the clock trunk and H-tree, as `build/flow/STAGE_units.png` |
| `make signoff` | the whole sign-off run and the project's own checks (clock slew, clock layers, SLVT share, scan flush, floorplan, four-state reset); `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
| `make script-cases` | each own check of the final database against its bad inputs in `tests/cases/` |
| `make corner-timing STAGE=cts` | setup and hold of a stage's database with one corner loaded at a time (SS, then FF), the worst port slack of each interface and the worst 100 setup endpoints by path class |

CI runs `.ci/run`, which installs the Debian packages it uses and then runs `make ci`; CI's machine runs it with
`THREADS=8`. A clean clone of commit 334926e with an empty HOME passed here in 2,239 s, while run r28's ECO,
fill and view stages ran beside it. A clean clone of commit 4c6a83a with an empty HOME passed here in 2,329 s: the function lane
took 625 s, the flow lane 2,131 s to global placement (30 minutes of it global placement), then 194 s for its checks. The function checks run beside the flow, which stops after global placement, on the cores that the flow
leaves free, and the three checks of the placed database then run side by side, the early sign-off run with its twelve
sessions at once. A clean clone of commit aa53cde with an empty HOME passed here in 1,338 s, with other runs sharing
the machine: the function lane took 570 s, the flow lane 1,209 s to global placement, then 124 s for its checks. CI's
own run of the last landing (commit 1fd2e66) took 2,265 s, and its run of commit 8a4b490 1,225 s (20.4 minutes). A clean clone of commit 7c1fb0a passed in 2,349 s on a slower machine, on which global placement took 29 minutes against 17 (`runs/r24.rst`). A clean clone of commit f1b5916 with an empty HOME passed here in 1,236 s (function
lane 578 s, flow lane 1,099 s to global placement, then 135 s for its checks). A clean clone of commit e9b9113 with an empty HOME passed here in 1,364 s (23
minutes) against an aim of 20, with nothing else running on the machine: the function lane took 594 s, and the flow
lane 1,234 s to global placement, then 126 s for its checks (commit f97f3c0: 1,452 s, with 1,317 s and 131 s). Global
placement alone takes about 17 minutes, most of them in one pass of the resizer that rebuffers every driver on one
thread: the stage gave the same database at nine threads as at eight and was no faster (`runs/r18.rst`). Run r20
(`runs/r20.rst`) moved and dropped its timing-driven iterations: every schedule that keeps one took 1,006 to 1,111 s,
and the placement without them took 53 s but left the placement stage's repair at -899 ps against -165 ps, so the flow
keeps its placement and the aim of 20 minutes is met only narrowly and not in every run. The die-area goal is judged by `make
signoff`, since CI builds no routed layout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the four SRAM macros and the ICG cell |
| `model/` | the reference model (SystemVerilog) and the Murphi protocol models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by clock and interface, and one top file per mode |
| `flow/` | one Yosys or OpenROAD script per stage |
| `scripts/` | the grade set-up and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | the specification (reStructuredText), starting at `doc/index.rst` |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
| `tests/cases/` | bad inputs that each own check must fail on |

## Release 1.0

Release 1.0 is not signed off. The release database is run r27's: the RTL of commit 5a58f60 from synthesis with the
scripts of commit 6aa7006, and the stages from `eco_split` on with those of commit c0928e0, checked by `make signoff
SIGNOFF_ARGS=--record`, whose verdict was SIGNOFF PASS for `calella` (27 checks passed), with the figures in
`runs/signoff.csv` and in the table above (`runs/r27.rst`). What is open is the list above, which matches
`signoff/pending`: the project's clock-layer check, 1,478 pieces below M6. `signoff run --release` was not run, since
`signoff/pending` is not empty. `scripts/views_check` passed on r27's views in all four modes. Run r26 is the release
database of the RTL before commit 5a58f60, run r15 that of the RTL before commit 67193cc, and run r18 rebuilt r15 byte
for byte from a clean checkout (`runs/r18.rst`).
