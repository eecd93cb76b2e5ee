# Calella-HA

Calella-HA is the cross-die request throttling home of a chiplet server I/O die. It takes 128-bit request headers from
one die-to-die link adapter, holds them in a tracker of `TRACKER_ENTRIES` entries (built at 384), and sends them to
eight home ports at up to one dispatch per cycle. Homes accept or ask for a retry. Retried requests wait in per-home
retry queues, and a source that is refused too often is given a reserved tracker entry and a reserved home credit.
Completions and reject records return to the adapter on a 64-bit port, and thresholds, quotas and counters sit behind
an AXI4-Lite slave. The block is flat, on ASAP7, with 13 SRAM macros, and is closed at 900 MHz at SS with aging derates.

![placed layout, run r04](runs/r04_place.png)

The picture is the placed database of run r04 (tracker banks in the centre, retry queues north and south of them, age
tables east, the reservation record west of centre).

**The block is not signed off.** It has been placed at full size and meets the placement bar, but the clock tree,
routing, GDS and a whole sign-off run have not been completed yet.

## Targets and measured results

| target | specification | measured | source |
|---|---|---|---|
| dispatch rate | 1000 per 1000 cycles | 1000 | bench run `test=workload,seed=1`, RTL a94c515 with testbench 844188a |
| home accept rate | 750 per 1000 cycles | 750 | same run |
| link port to home port, uncontended | at most 7 cycles | 5 | bench run `test=admission` (uncontended phase), RTL a94c515 with testbench 844188a |
| rates at 384 and 512 entries | hold over the range | 1000 and 750 at both | `make rates`, testbench of the bench's first landing (9bf0e68) |
| core clock, SS 0.63 V 100 C, aged | 1111 ps, setup met | before the tree WNS +5.2 ps (placement parasitics), -38.3 ps (global-routing parasitics), TNS -7.5 ns | run r04, commit 031f554, placed, ideal clocks |
| placement bar of the trial netlist | WNS no worse than about -55 ps | -38.3 ps (r04), -30.5 ps (r03) | runs r04 (commit 031f554) and r03 (RTL 5d8a250) |
| hold at SS and FF, fresh and aged | met | -291 ps at SS aged after the tree, scan_en low, placement parasitics; not met | run r02, clock tree stage (flow 415089c) |
| max transition | 70 ps data, 45 ps clock | not yet measured after the tree | |
| clock nets above the leaves on M6 and M7 | no segment below M6 | not yet routed | `scripts/clock_layers` is ready |
| SLVT share | at most 25 % of cells | 0.26 % (311 of 120,034) | run r03 (RTL 5d8a250) |
| outline | 1.5:1 at 52 % starting utilization | core 238.95 x 159.30 um, 51.8 %; die 242.19 x 161.46 um, fixed at RTL freeze | run r05 floorplan (commit 782e3c8) |
| pin edges | link west, homes 0-3 north and 4-7 south in order, AXI and clocks east | as specified | `scripts/check_floorplan` on run r04 (commit 031f554) |
| scan | 8 chains, with clock gating | 8 chains of 2,793 or 2,794 flops, 898 clock gates | run r04 (commit 031f554) |
| static IR drop | at most 2 % per rail | not yet measured | |
| size | about 50,000 cells (estimate) | 104,226 cells, 22,346 flops after synthesis | run r04 (commit 031f554) |

The size is more than twice the plan's estimate although the tracker is built at its smallest accepted size, 384
entries. The per-entry source, tag and free-list state and the per-home new-request queues, which must hold every
entry, dominate. The first synthesis at 512 entries gave 90,882 cells before the queues grew (see `runs/runs.csv`).
Macro timing rests on typical-only views, so every slack figure is an estimate.

## Open items

- Clock tree, routing, fill, GDS, hand-off views and `make signoff` have not been run to the end. The scripts are in
  `flow/` and `mk/backend.mk`. The clock tree on run r02 left the gated branches about 230 ps later than the ungated
  ones, so setup fell to WNS -191 ps and hold to -291 ps after the tree (`runs/r02_clock_tree.rst`). Global routing
  had no overflow at WNS -254 ps; detailed routing did not finish.
- The scan flush fails on the clock-tree netlist: a tie buffer still drives each `scan_out` name, and scan-enable nets
  share their driver's name (`runs/r02_scan_flush.rst`, `signoff/pending`).
- The flow constraints give `scan_en` a multicycle of nine core cycles. Its proof is the shift modes' sign-off timing
  of the same paths at 10 ns, which has not run on a routed database yet.
- Mutants are under the bar (listed in `signoff/pending` with the figure and survivors).
- The RTL is frozen at commit a94c515 (see the specification's RTL freeze section). The outline it gives is a die of
  242.19 by 161.46 um (39,104.0 um2), which `scripts/check_floorplan` now holds.
- `signoff/pending` lists every open item with its figure and cause.

## Using the repository

The project needs the `signoff` command of this machine (the sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for the protocol models only, rumur. Paths to the kit come from `$FLOW_HOME` and
`$PDK_ROOT`. `build/` is a scratch folder and may be a link.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants, goals), the four-state reset check, the flow through placement, the early sign-off run on the placed database and the floorplan check |
| `make bench` | the testbench through `signoff run --only design,bench` |
| `make rates` | the workload at 384 and 512 entries |
| `make model` | both Murphi models and their broken variants (outside CI, about 5 minutes) |
| `make grade` | the aged set-up from the installed kit, under `build/grade/` |
| `make synth floorplan pdn place` | the flow stages, each saving a database under `build/flow/` |
| `make cts route eco fill final views` | the back end and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off run and the project's own checks |

CI runs `.ci/run`, which installs the Debian packages it uses and then runs `make ci`. A CI run takes about an hour,
most of it in placement, against an aim of 20 minutes.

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
