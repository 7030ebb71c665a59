# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The signed-off top level (runs/top-split.rst, the layout of commit `f32181d`): two rows of banks,
the ingress at the west end of the band under the north edge, the top's own logic east of it,
and the eviction buses in the channel between the bank columns. The picture draws M2 to M7; the
partitions show as their outlines with the top's M6 and M7 straps over them. The placement is in
runs/img/sau_top_place.png.

## Status

The design is **not signed off**. In the base revision each of the three levels gives SIGNOFF
PASS, but the flat skew across the hierarchy misses its limit; the ECO revision has not yet been
run on the present base.

The RTL was frozen at commit `8efd024` and changed once since, for a reason that the freeze
allows: each register file's read and write clock is now gated on its own enable (commit
`1912f16`, review items DR11 to DR14 in doc/design_review.rst). The kit's register-file view
charges its access energy on every clock edge, so the free-running macro clocks drew 286 of the
top's 310 mW and put the top's static drop at 4.88% against 2.4% (runs/ir-top.rst).

Where the levels of the present RTL stand:
- `sau_ingress` is **SIGNOFF PASS** (commit `f608731`, runs/ingress-hold.rst): setup +0.8 ps at
  SS, hold +0.5 ps at FF, both thin.
- `sau_bank` is **SIGNOFF PASS** (28 checks, run at commit `348aeb1` on the layout of the flow of
  `ca02a0e`, runs/bank-gating.rst). The tree stage hands the far sinks of a leaf that misses its
  slew target at its largest size to a leaf near them, so the worst clock pin sees 38.0 ps at TT
  against 60 ps (71.8 ps before). Setup +7.2 ps at SS, hold +8.5 ps at FF, power 32.5 mW at TT,
  IR drop 0.257%. Its router ended with four markers on one net that its database does not hold;
  the sign-off's routing and drc checks pass.
- `sau_top` is **SIGNOFF PASS** (29 checks, `levels` and the outline goals among them, run with
  `--record` at commit `c63bed2` on the layout of the flow of `f32181d`, runs/top-split.rst):
  setup +77.5 ps at SS, hold +9.6 ps SS, +13.0 ps TT, +5.0 ps FF, IR drop 1.56% VDD and 1.48% VSS,
  power 134.5 mW, clock pin slew 22.7 ps at TT.
- Own checks on that build (the sign-off folders of those three runs): flat timing passes (setup
  +8.6 ps at SS, hold +2.1 ps at FF, no pin over the slew limit), and so do `check_targets`,
  the scan shift simulation and the four-state reset simulation. Flat skew fails: 125.7 ps at SS,
  112.0 ps at TT and 107.0 ps at FF against 100 ps (row `flat_skew`). The ingress's flops stand
  68.4 ps after the top's registers on the routed top, because its clock feed detours through
  the band, and the ingress alone spreads its flops over 109 ps at SS.
- `sau_top_eco` (commit `9ff5be1`, on the base of `ddbfd88`, before the present bank) is **SIGNOFF FAIL**: 27 checks pass,
  `frozen` among them (1,289 cells added, 560 resized, 618 moved, 12.5% of the top's cells
  against 20%, the clock tree unchanged), routing, lvs and drc; setup misses by 689.6 ps at SS on
  346 of the 624 writeback outputs, 283 pins are over the slew limit, `levels` fails on the bank
  and `record` has no row yet (runs/eco-top.rst).

Other work:
- The route runs in pieces from one procedure (flow/scripts/route.tcl), which the bank, the
  top's repair stage and the ECO route share. A stage's stamp is written through a file of its
  own, since two make runs on one level once wrote one hash list into each other.
- The top's M6 straps over the banks are at 5.4 um (runs/ir-top-grid.rst).
- ECO revision: its port budgets bind (signoff/sau_top_eco.limits.toml, seen to fail with the
  base SDC), and its global route ends with no overflow through views of the partitions that
  give the top all of M7 over the ingress (runs/eco-top.rst). A detailed route trial converged
  to 895 violations in two passes, then stopped on DRT-1231. The edit stage now routes the
  untouched nets that cross new cells again, and the route stage checks pin access first and
  routes in pieces that save their wires. On the base of `ddbfd88` its edit stage and global route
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
  route of every net afresh). On the signed-off base (commit `67f5b1e`) the edit stage and this
  global route give 11.7% of the top's cells changed, no overflow, no net detoured but four
  repair buffers' nets, and the writeback outputs -5.6 ps at SS on one of 561 endpoints; its
  detailed route and sign-off have not run.
- The top-level bench's tests are methods of one class, so the bench builds in about 15 s where
  it took 13 minutes (runs/ci-time.rst).
- The bank and the ingress are judged on their own unit benches. Every drawn mutant of the
  ingress is caught, and the bank leaves three that no test at the ports can show
  (doc/verification.rst).
- `make handoff` builds the hand-off views of both revisions (doc/integration.rst). Its base
  half ran on the signed-off base at `3446fc8` (runs/top-split.rst); the ECO half waits for the
  ECO revision on that base.

Open (signoff/pending has each row with its figure and cause):
- The flat skew (row `flat_skew`): the ingress's clock feed detours on the routed top, and the
  ingress's own spread. A branch gives the ingress's skid inputs a hold budget and narrows its
  spread to 46.9 ps at the global route (runs/ingress-hold.rst); it is not routed.
- The ECO revision on the present base: its last run (rows `sau_top_eco:*`, `flat_timing_eco`,
  `flat_skew_eco`) was on the base of `ddbfd88`, and its new global route has not been run on
  the present base or routed.
- The top's repair stage stops once on DRT-1231 before its route completes on the retry, and its
  router ends with 188 markers that the sign-off's routing check does not count
  (runs/top-split.rst); the cause is not found.
- The fitted layer values are written twice (flow/sau_top/groute.tcl and eco/layer_rc.tcl), and
  the Vt swap loops of the bank's and the top's repair stages repeat each other; both are left for
  the next rebuild of the top, since a change to those files reruns its stages.
- One `make signoff` from a clean checkout, `make handoff`, and release 1.0.

The figures below are from the sign-off runs of the ingress at `f608731` (runs/ingress-hold.rst),
the bank at `348aeb1` (runs/bank-gating.rst), the top at `c63bed2` (runs/top-split.rst) and the
ECO revision at `9ff5be1` (runs/eco-top.rst), unless a row names another run. `.ci/run` from a
fresh clone with an empty HOME passed at commit `267b325` ("10 passed, 0 failed", 5 minutes beside layout runs); later commits change only documentation and the run records.

| target | specification | base revision, measured | ECO revision | run |
|---|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | same RTL | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 | same RTL | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), routed | setup met | bank +7.2 ps; ingress +0.8 ps; top +77.5 ps; flat +8.6 ps | -689.6 ps at SS on 346 of the 624 writeback outputs and -166.8 ps at 6 inner endpoints (open, detoured nets); flat -701.6 ps (`9ff5be1`) | runs/bank-gating.rst, runs/ingress-hold.rst, runs/top-split.rst, runs/eco-top.rst |
| hold at SS and FF (and TT) | met | bank +8.5 ps FF; ingress +5.3 ps SS, +6.1 ps TT, +0.5 ps FF; top +9.6 ps SS, +13.0 ps TT, +5.0 ps FF; flat +2.1 ps FF | +29.4 ps SS, +16.3 ps TT, +6.6 ps FF; flat +1.9 ps FF (`9ff5be1`) | runs/bank-gating.rst, runs/ingress-hold.rst, runs/top-split.rst |
| port budgets | 470 / 420 ps base; 610, 590, 530 ps ECO | met in the top's sign-off (`c63bed2`) | the ECO's `sdc` check passes with its budgets, fails with the base SDC | runs/top-split.rst, runs/eco-top.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | the same | constraints/ |
| utilization of bank and ingress | 52% | judged on the placed database, 50 to 54%: bank 50.5% (routed 51.8%), ingress 52.3% (routed 55.2%) | the same partitions | runs/top-split.rst (`check_targets`) |
| top channels | at most 12 um | at most 11.97 um | the same | runs/place-depth12.rst |
| outline | about 2:1, at most 70,900 um2, aspect 1.8 to 2.2 | 368.32 x 188.73 um, 69,513 um2, 1.95:1 (goals pass) | the same | runs/top-split.rst |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | 1,289 added, 560 resized, 618 moved at the top (12.5% of 19,688, limit 20%), none in the partitions, clock tree unchanged (`frozen`); 21,649 nets rerouted | runs/place-depth12.rst, runs/eco-top.rst |
| SLVT share | at most 32% | 13.1% of 89,926 logic cells | not run | runs/top-split.rst (`check_targets`) |
| core skew across the hierarchy | at most 100 ps | 125.7 ps SS, 112.0 ps TT, 107.0 ps FF (open) | 131.8 ps SS (open), 107.3 ps TT (open), 91.5 ps FF | runs/top-split.rst, runs/flat-top.rst, runs/eco-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | top 1.56% VDD, 1.48% VSS; bank 0.178% VDD, 0.257% VSS; ingress 0.14% VDD, 0.118% VSS; sum 1.74% per rail | top 1.56% | runs/top-split.rst, runs/bank-gating.rst, runs/eco-top.rst |
| global route overflow | none | none at every level | none, with every signal net routed afresh (was 4,476 markers) | runs/top-split.rst, runs/eco-top.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | top 99.7% lines, 99.3% branches; mutants pass at every level | same RTL | runs/function.rst, runs/ci-time.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | ingress PASS (`f608731`); bank PASS (`348aeb1`); top PASS, 29 checks (`c63bed2`) | SIGNOFF FAIL, 27 checks pass; slack, electrical, levels and record fail (`9ff5be1`) | runs/ingress-hold.rst, runs/bank-gating.rst, runs/top-split.rst, signoff/pending |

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
