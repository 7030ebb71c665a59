# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The routed top level on the gated banks (runs/top-gated.rst, the build of commit `ddbfd88`): two
rows of banks, the ingress at the west end of the band under the north edge, the top's own logic
east of it, and the eviction buses in the channel between the bank columns. The picture draws M2
to M7; the partitions show as their outlines with the top's M6 and M7 straps over them. The
placement is in runs/img/sau_top_place.png.

## Status

The design is **not signed off**, in either revision.

The RTL was frozen at commit `8efd024` and changed once since, for a reason that the freeze
allows: each register file's read and write clock is now gated on its own enable (commit
`1912f16`, review items DR11 to DR14 in doc/design_review.rst). The kit's register-file view
charges its access energy on every clock edge, so the free-running macro clocks drew 286 of the
top's 310 mW and put the top's static drop at 4.88% against 2.4% (runs/ir-top.rst).

Where the levels of the present RTL stand:
- `sau_ingress` is **SIGNOFF PASS** (commit `f608731`, runs/ingress-hold.rst): setup +0.8 ps at
  SS, hold +0.5 ps at FF, both thin.
- `sau_bank` passes every check of its sign-off (run at commit `ca02a0e` with the clock row
  still pending, which then failed `clocks` only for that stale row; with the row removed
  `--only clocks` passes; runs/bank-gating.rst). The tree stage hands the far sinks of a leaf
  that misses its slew target at its largest size to a leaf near them, so the worst clock pin
  sees 38.0 ps at TT against 60 ps (71.8 ps before). Setup +7.2 ps at SS, hold +8.5 ps at FF,
  power 32.5 mW at TT, IR drop 0.257%. Its router ended with four markers on one net that its
  database does not hold, and the sign-off's routing and drc checks pass. The top is being
  rebuilt on these views.
- `sau_top`, rebuilt on the views of the bank of `18f0249` (outline 368.32 x 188.73 um), is **SIGNOFF OPEN**: 28 checks
  pass, IR among them at 1.56% VDD and 1.49% VSS against 2.4% (4.88% and 4.50% before the
  gated clocks), power 134.4 mW, setup +75.6 ps at SS, hold +9.9 ps at FF (runs/top-gated.rst). `levels` stays open
  until the top is signed off on the present bank's views.
- Own checks on that build: scan shift simulation and four-state reset pass; `check_targets`
  passes every target, the ECO's share of changed cells among them; flat timing misses hold at
  FF by 1.3 ps at one bank input register and slew at SS on one bank input buffer (423 ps against
  320 ps); flat skew reads 127.0 ps at SS against 100 ps (rows `flat_timing`, `flat_skew`). The
  causes are read in runs/flat-top.rst: the slew is on an output that the ingress ties low and
  whose wire no view times, the hold gap comes from the ingress view's clock-to-output and the
  bank's clock pin, and the ingress alone spreads its flops over 109 ps at SS.
- `sau_top_eco` (commit `9ff5be1`, on the same base) is **SIGNOFF FAIL**: 27 checks pass,
  `frozen` among them (1,289 cells added, 560 resized, 618 moved, 12.5% of the top's cells
  against 20%, the clock tree unchanged), routing, lvs and drc; setup misses by 689.6 ps at SS on
  346 of the 624 writeback outputs, 283 pins are over the slew limit, `levels` fails on the bank
  and `record` has no row yet (runs/eco-top.rst).

Work since the last signed-off build:
- The route runs in pieces from one procedure (flow/scripts/route.tcl), which the bank, the
  top's repair stage and the ECO route share. A stage's stamp is written through a file of its
  own, since two make runs on one level once wrote one hash list into each other.
- The top's M6 straps over the banks are at 5.4 um (runs/ir-top-grid.rst).
- ECO revision: its port budgets bind (signoff/sau_top_eco.limits.toml, seen to fail with the
  base SDC), and its global route ends with no overflow through views of the partitions that
  give the top all of M7 over the ingress (runs/eco-top.rst). A detailed route trial converged
  to 895 violations in two passes, then stopped on DRT-1231. The edit stage now routes the
  untouched nets that cross new cells again, and the route stage checks pin access first and
  routes in pieces that save their wires. On the present base its edit stage and global route
  ran (commit `2aa2498`): 1,289 cells added, 560 resized, 618 moved (12.5% of the top's 19,688,
  limit 20%), the longest writeback path +33.0 ps against its 590 ps budget on estimates, no
  overflow, and every pin with an access point (runs/eco-top.rst). With the base's wires kept
  its detailed route stalled near 1,400 violations in the logic band east of the ingress; the
  global route stage now routes every signal net afresh (clock wires kept), and the route then
  ends with 3 router markers and none at sign-off. That global route detours 1,434 nets, which is
  where the ECO's timing misses come from. The global route stage now keeps the base's wires
  outside the region that overflows in its first iteration and the band east of the ingress, and
  routes the writeback and response paths first (runs/eco-top.rst): no overflow, no net detoured,
  and the writeback outputs +13.9 ps at SS on the global route's estimates (-652.5 ps for the
  route of every net afresh). Its detailed route and sign-off have not run.
- The top-level bench's tests are methods of one class, so the bench builds in about 15 s where
  it took 13 minutes (runs/ci-time.rst).
- The bank and the ingress are judged on their own unit benches. Every drawn mutant of the
  ingress is caught, and the bank leaves three that no test at the ports can show
  (doc/verification.rst).
- `make handoff` builds the hand-off views of both revisions (doc/integration.rst); it has not
  run end to end.

Open (signoff/pending has each row with its figure and cause):
- The bank's clock pin slew on one leaf (row `sau_bank:clocks`), fixed in the tree but not yet
  routed clean and signed off, and with it the top's `levels`.
- Flat hold and slew at two bank inputs and the flat skew at SS (rows `flat_timing`,
  `flat_skew`).
- The top's repair stage stops twice on DRT-1231 before its route completes on the retry, and
  its router ends with 256 markers that the sign-off's routing check does not count
  (runs/top-gated.rst); the cause is not found.
- The ECO revision's detours (rows `sau_top_eco:slack`, `sau_top_eco:electrical`,
  `flat_timing_eco`, `flat_skew_eco`), and its `levels` and `record` rows.
- One `make signoff` from an empty build folder, `make handoff`, and release 1.0.

The figures below are from the sign-off runs of the ingress at `f608731` (runs/ingress-hold.rst),
the bank at `18f0249` (runs/bank-gating.rst), the top at `ddbfd88` (runs/top-gated.rst) and the
ECO revision at `9ff5be1` (runs/eco-top.rst), unless a row names another run. `.ci/run` from a fresh clone with an empty HOME passed at commit
`2f03131` ("10 passed, 0 failed", 5 minutes beside layout runs). Later commits change only
documentation, the run records and the pending rows.

| target | specification | base revision, measured | ECO revision | run |
|---|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | same RTL | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 | same RTL | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), routed | setup met | bank +5.2 ps; ingress +0.8 ps; top +75.6 ps; flat +21.9 ps | -689.6 ps at SS on 346 of the 624 writeback outputs and -166.8 ps at 6 inner endpoints (open, detoured nets); flat -701.6 ps (`9ff5be1`) | runs/bank-gating.rst, runs/ingress-hold.rst, runs/top-gated.rst, runs/eco-top.rst |
| hold at SS and FF (and TT) | met | bank +4.4 ps FF; ingress +5.3 ps SS, +6.1 ps TT, +0.5 ps FF; top +29.2 ps SS, +16.7 ps TT, +9.9 ps FF; flat -1.3 ps FF at one bank input register (open) | +29.4 ps SS, +16.3 ps TT, +6.6 ps FF; flat +1.9 ps FF | runs/bank-gating.rst, runs/ingress-hold.rst, runs/top-gated.rst |
| port budgets | 470 / 420 ps base; 610, 590, 530 ps ECO | met in the top's sign-off | the ECO's `sdc` check passes with its budgets, fails with the base SDC | runs/top-gated.rst, runs/eco-top.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | the same | constraints/ |
| utilization of bank and ingress | 52% | judged on the placed database, 50 to 54%: bank 50.4% (routed 51.7%), ingress 52.3% (routed 55.2%) | the same partitions | runs/top-gated.rst (`check_targets`) |
| top channels | at most 12 um | at most 11.97 um | the same | runs/place-depth12.rst |
| outline | about 2:1, at most 70,900 um2, aspect 1.8 to 2.2 | 368.32 x 188.73 um, 69,513 um2, 1.95:1 (goals pass) | the same | runs/top-gated.rst |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | 1,289 added, 560 resized, 618 moved at the top (12.5% of 19,688, limit 20%), none in the partitions, clock tree unchanged (`frozen`); 21,649 nets rerouted | runs/place-depth12.rst, runs/eco-top.rst |
| SLVT share | at most 32% | 14.1% of 88,860 logic cells | not run | runs/top-gated.rst |
| core skew across the hierarchy | at most 100 ps | 127.0 ps SS (open), 99.2 ps TT, 84.3 ps FF | 131.8 ps SS (open), 107.3 ps TT (open), 91.5 ps FF | runs/top-gated.rst, runs/flat-top.rst, runs/eco-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | top 1.56% VDD, 1.49% VSS; bank 0.338%; ingress 0.20%; sum 1.78% / 1.82% | top 1.56% | runs/top-gated.rst, runs/bank-gating.rst, runs/eco-top.rst |
| global route overflow | none | none at every level | none, with every signal net routed afresh (was 4,476 markers) | runs/top-gated.rst, runs/eco-top.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | top 99.7% lines, 99.3% branches; mutants pass at every level | same RTL | runs/function.rst, runs/ci-time.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | ingress PASS (`f608731`); bank FAIL on two shorts (`18f0249`), and at `6b9598e` FAIL on `clocks` alone after both shorts are fixed; top SIGNOFF OPEN, 28 checks pass and `levels` is open on the bank (layout of `ddbfd88`, run at `1761afb`) | SIGNOFF FAIL, 27 checks pass; slack, electrical, levels and record fail (`9ff5be1`) | runs/ingress-hold.rst, runs/bank-gating.rst, runs/top-gated.rst, signoff/pending |

The ECO revision's disturbance, from the `frozen` figures of its sign-off at `9ff5be1` against the
base's databases (runs/eco-top.rst). The partitions serve unchanged in both revisions, and
`frozen` compares every clock cell's master and place with the base and passes.

| level | instances | added | resized | moved | changed | limit | nets rerouted |
|---|---|---|---|---|---|---|---|
| `sau_top` | 19,688 | 1,289 | 560 | 618 | 2,467 (12.5%) | 20% | 21,649 |
| `sau_bank` | 11,916 | 0 | 0 | 0 | 0 | 5% | 0 |
| `sau_ingress` | 21,508 | 0 | 0 | 0 | 0 | 5% | 0 |

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog of the three levels, the macro and clock-gate wrappers; `rtl/macros/` the behavioural models of the two register files |
| `tb/`, `model/` | the top-level testbench, its reference model, and the Murphi models |
| `tests/` | unit benches of the adders, bank, ingress and top logic; generated test vectors in `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `scripts/` | lint, CI, and the project's own checks (floorplan, scan shift, four-state reset) |
| `doc/` | specification, interface, partitions, models, flow, review and integration notes |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
signs the design off. It also uses OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the
asap7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. `make model`
needs `rumur`, which it installs through apt when it is missing.

## Commands

| command | does |
|---|---|
| `make ci` | the test command: lint, the bench and mutants of every level (the partitions on their unit benches) and coverage at the top through `signoff`, the bank's flow through global placement, `signoff --early` on every level, and the floorplan check |
| `make test` | lint and the bench on the RTL through `signoff` |
| `make model` | both Murphi models (outside CI) |
| `make flow-place` | every level through placement; `make bank-place` and so on for one level |
| `make flow-check` | the floorplan and scan check on every placed level |
| `make flow-final` | every level to its routed database and GDS; `make bank-final` and so on for one level |
| `make bank-abstract ingress-abstract` | the partitions' views for the top (LEF, and Liberty at each corner in a session of its own) |
| `make eco-groute`, `make eco-final` | the ECO revision on the base top's final database: edits, global route, detailed route and final stage |
| `make handoff` | the hand-off views of both revisions into `build/handoff/` |
| `make signoff` | every level of both revisions to GDS from the committed files, `signoff run` on each, and the project's own checks (flat timing and skew of both revisions, targets and IR sum, scan shift simulation, four-state reset) |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.
