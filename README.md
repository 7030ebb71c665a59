# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The routed top level, rebuilt from an empty folder with the flow of commit `aa7052c`
(runs/clean-build.rst): two rows of banks, the ingress at the west end of the band under the
north edge, the top's own logic east of it, and the eviction buses in the channel between the
bank columns. The picture draws M2 to M7; the partitions show as their outlines with the top's
M6 and M7 over them. No signal crosses the ingress, since the global router counts no M7 track
over a partition obstructed to M6 while M7 tops its range (runs/eco-top.rst). The placement is in runs/img/sau_top_place.png.

## Status

The design is **not signed off**, in either revision.

The RTL was frozen at commit `8efd024` and changed once since, for a reason that the freeze
allows: each register file's read and write clock is now gated on its own enable (commit
`1912f16`, review items DR11 to DR14 in doc/design_review.rst). The kit's register-file view
charges its access energy on every clock edge, so the free-running macro clocks drew 286 of the
top's 310 mW and put the top's static drop at 4.88% against 2.4% (runs/ir-top.rst).

Where the partitions of the present RTL stand:
- `sau_ingress` is **SIGNOFF PASS** (commit `f608731`, runs/ingress-hold.rst). Hold is now
  repaired at SS, TT and FF before the detailed route, the reset and input leaves hang by their
  slack, and the repair stage only swaps Vt on the extracted layout: setup +0.8 ps at SS, hold
  +0.5 ps at FF, both thin.
- `sau_bank` (gated clocks, tie pair for each tag macro, the kit's slew limit on the whole
  design) passes 26 checks and **fails `routing`** on seven router markers at the north-east
  corner of one register file (commit `d34ea39`, runs/bank-gating.rst, row `sau_bank:routing`).
  Its power at TT fell from 76.9 to 32.5 mW, its IR drop to 0.25%, its worst slew is 319 ps
  against the kit's 320, setup +5.1 ps and hold +5.0 ps. The cause of the markers is found: the
  pdn stage fixes each data macro's clock gates astride the pin channel's mouth, where the
  channel's wires turn into the rows. The flow now sets the gates back 4 um over the macro body
  (commit `978549c`); the bank rebuilt with it reached global route (setup -4.3 ps, hold +7.3 ps
  FF, no overflow), and its detailed route had not finished at this commit. So the committed
  flow no longer rebuilds the bank of `d34ea39` that the figures here come from.
- `sau_top` is rebuilt on these two views (outline 368.32 x 188.73 um): global route setup
  +110.0 ps at SS, hold +10.0 ps at FF, no overflow (the bank views of `d34ea39`). Its detailed route,
  repair stage and sign-off have not finished, so the top's figures in the table below are still
  those of the last signed-off build (runs/clean-build.rst), on the RTL before the gated clocks.

Work since the last signed-off build:
- The route runs in pieces from one procedure (flow/scripts/route.tcl), which the bank, the
  top's repair stage and the ECO route share. A stage's stamp is written through a file of its
  own, since two make runs on one level once wrote one hash list into each other.
- The top's M6 straps over the banks are at 5.4 um (runs/ir-top-grid.rst). With the gated
  banks at an estimated 36.9 mW each, the sign-off's IR step rerun by hand on the last routed
  top read 1.93% on VDD and 1.70% on VSS. The bank's own sign-off now measures 32.5 mW.
- ECO revision: its port budgets bind (signoff/sau_top_eco.limits.toml, seen to fail with the
  base SDC), and its global route ends with no overflow through views of the partitions that
  give the top all of M7 over the ingress (runs/eco-top.rst). A detailed route trial converged
  to 895 violations in two passes, then stopped on DRT-1231. The edit stage now routes the
  untouched nets that cross new cells again, and the route stage checks pin access first and
  routes in pieces that save their wires. The ECO has no routed database and no sign-off.
- The top-level bench's tests are methods of one class, which Verilator keeps as functions of
  their own, so the bench builds in about 15 s where it took 13 minutes, and CI takes 6 to 11
  minutes where it took 32 (runs/ci-time.rst).
- The bank and the ingress are judged on their own unit benches. Every drawn mutant of the
  ingress is caught, and the bank leaves three that no test at the ports can show
  (doc/verification.rst).
- `make handoff` builds the hand-off views of both revisions (doc/integration.rst); it has not
  run end to end.

Open (signoff/pending has each row with its figure and cause):
- The bank's routing (row `sau_bank:routing`): the rebuild with the gates off the channel's
  mouth, its route, repair stage and sign-off.
- The top on the final partition views: detailed route, repair stage and sign-off with
  `levels` passing (row `sau_top:levels`); then flat timing (row `flat_timing`), flat skew, the
  top's IR drop (row `sau_top:ir`, a miss of the design until the top on the gated banks is
  signed off) and the IR sum of `check_targets`.
- The ECO revision: a detailed route that ends clean, its sign-off, flat timing and skew, and
  the disturbance table, which will take its counts from the sign-off's `frozen` figures.
- One `make signoff` from an empty build folder, `make handoff`, and release 1.0.

The figures below are from runs/clean-build.rst (commits `a82f116` for the ingress, `aa7052c` for
the top) unless a row names another run. `.ci/run` from a fresh clone with an empty HOME passed
at commit `f320264` ("10 passed, 0 failed", 10.8 minutes beside two detailed routes at eight
threads each; 6.5 minutes at `e3cde4a` on a lighter load). Later commits change only this file and
the run records.

| target | specification | base revision, measured | ECO revision | run |
|---|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | same RTL | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 | same RTL | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), routed | setup met | gated bank +5.1 ps; ingress +0.8 ps; top +55.6 ps (clean build), +110.0 ps at global route on the new views; flat +18.3 ps (clean build) | +30.5 ps on the writeback paths, estimates before the route | runs/bank-gating.rst, runs/ingress-hold.rst, runs/clean-build.rst, runs/eco-top.rst |
| hold at SS and FF (and TT) | met | gated bank +5.0 ps FF; ingress +5.3 ps SS, +6.1 ps TT, +0.5 ps FF; top +4.2 ps (clean build); flat +4.0 ps FF (clean build) | not run | runs/bank-gating.rst, runs/ingress-hold.rst, runs/clean-build.rst |
| port budgets | 470 / 420 ps base; 610, 590, 530 ps ECO | met in the top's sign-off | the ECO's `sdc` check passes with its budgets, fails with the base SDC | runs/clean-build.rst, runs/eco-top.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | the same | constraints/ |
| utilization of bank and ingress | 52% | judged on the placed database, 50 to 54%: rebuilt bank 50.4%, rebuilt ingress 52.4% | the same partitions | runs/bank-gating.rst, runs/ingress-hold.rst |
| top channels | at most 12 um | at most 11.97 um | the same | runs/place-depth12.rst |
| outline | about 2:1, at most 70,900 um2, aspect 1.8 to 2.2 | 368.32 x 190.62 um (1.93:1); 368.32 x 188.73 um (1.95:1) on the rebuilt bank | the same | runs/clean-build.rst, runs/bank-gating.rst |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | 1,152 added, 561 resized, 615 moved at the top (11.8% of 19,768, limit 20%), estimates before the route | runs/place-depth12.rst, runs/eco-top.rst |
| SLVT share | at most 32% | 13.7% of 89,872 logic cells | not run | runs/clean-build.rst |
| core skew across the hierarchy | at most 100 ps | 91.2 ps SS, 60.5 ps TT, 52.1 ps FF | not run | runs/clean-build.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | top 4.88% VDD, 4.50% VSS with free macro clocks (open); 1.93% / 1.70% estimated with gated clocks and the new grid; gated bank 0.246% / 0.257%; ingress 0.20% | not run | runs/clean-build.rst, runs/ir-top-grid.rst |
| global route overflow | none | none at every level | none (was 4,476 markers) | runs/clean-build.rst, runs/eco-top.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | top 99.7% lines, 99.3% branches; mutants pass at every level | same RTL | runs/function.rst, runs/ci-time.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | ingress PASS (`f608731`); gated bank FAIL on routing alone (`d34ea39`); top not yet run on the new views | not run | runs/ingress-hold.rst, runs/bank-gating.rst, signoff/pending |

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
