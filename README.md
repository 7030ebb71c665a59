# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The routed top level (runs/clock-first.rst, the layout of the flow of commit `b7b9a18`): two rows of banks, the ingress at the west end of the band under the north edge, the top's own logic east of it,
and the eviction buses in the channel between the bank columns. The picture draws M2 to M7; the
partitions show as their outlines with the top's M6 and M7 straps over them. The placement is in
runs/img/sau_top_place.png.

## Status

The base revision passes sign-off at every level: the ingress, the bank and the top each give
SIGNOFF PASS on the layouts of this build (runs/clock-first.rst). The design as
a whole is not signed off: the ECO revision has no layout on this base, and two of the project's
own checks across the hierarchy miss, flat skew at SS and flat timing.

The build folder was lost with the machine, so every level was built again from synthesis on the
committed flow at its pinned thread counts and signed off again with `--record`. The top is now
built with its clock nets routed first at the global route stage (commit `f391002`) and a new
`feed` stage (commit `b7b9a18`) that takes each partition's clock feed Vt again on the routed
layout within the slack at the partition's pins. The top's floorplan to detailed route ran on
bank views written from the bank's detailed route database (the same LEF as the final views; a
clock insertion 5.1 ps shorter at SS), and its repair, feed and final stages on the final views;
a make from the committed files runs the top from its floorplan on the final views, which has
not run.

The RTL was frozen at commit `8efd024` and changed twice since, for reasons that the freeze
allows: each register file's read and write clock is gated on its own enable (commit `1912f16`,
review items DR11 to DR14 in doc/design_review.rst), and every check block of the RTL is enabled
only while `scan_en` is 0 (commits `676ecad` and `0b9f169`), since in scan shift the checks fired
on registers that hold no function. The sign-off's `rtl` check proves each final netlist equal
to the RTL.

Where the levels stand (`signoff run --record`, runs/clock-first.rst):
- `sau_ingress` is **SIGNOFF PASS** (26 checks, the flow of `2bfe400`): setup +0.86 ps at SS,
  hold +1.52 ps, power 7.94 mW on its bench's run at four updates a cycle, IR drop 0.236% VDD and
  0.200% VSS. Every recorded figure equals the earlier sign-off's.
- `sau_bank` is **SIGNOFF PASS** (27 checks, the flow of `c9a1c6b` with its `mend` and `hold`
  stages): setup +5.9 ps at SS, hold +2.9 ps at FF, power 37.71 mW on its bench's stream of hits
  at one update a cycle (32.0 mW of it the register files), IR drop 0.321% VDD and 0.464% VSS.
  Every recorded figure equals the earlier sign-off's.
- `sau_top` is **SIGNOFF PASS** (29 checks, the flow of `b7b9a18`): setup +13.4 ps at SS, hold
  +20.4 ps SS, +17.3 ps TT, +9.8 ps FF, power 160.9 mW, IR drop 1.813% VDD and 1.717% VSS;
  `electrical`, `drc`, `lvs` and the outline goals pass.
- Own checks on those sign-off folders: flat skew 110.1 ps at SS against 100 ps (row
  `flat_skew`; 91.0 ps at TT and 82.9 ps at FF pass), down from 159.4, 118.1 and 100.0 ps on the
  earlier base. The ingress's own spread, 454.9 to 565.0 ps at SS, is the whole figure now; the
  other levels lie within 477.1 to 562.0 ps. Flat timing fails (row `flat_timing`): setup -36.4
  ps at SS in function mode on `scan_in[10]` through the top's repeaters into the ingress's
  first scan flop, which the ingress's timing view put at +3.1 ps when the feed stage chose the
  ingress's feed, and hold -0.1 ps at FF in shift mode at the reset synchronizer's first stage;
  hold in function mode +2.9 ps at FF, no pin over the slew limit. The scan shift simulation
  (16 chains) and the four-state reset simulation pass. `check_targets` fails only on the ECO
  disturbance, which it reads from the ECO revision's sign-off (row `check_targets`); SLVT
  14.5% of 90,069 cells, IR sum 2.13% VDD and 2.18% VSS.
- `sau_top_eco` has no layout: the ECO is a script on the base top's routed database, and the
  base top was built again, so its edit, route and mend stages must all run again on it. Its
  `mend` stage at `8bf6231` has not run on any base. Its layouts on the earlier base (the route
  stage's, SIGNOFF FAIL on shorts to the supply straps, setup -39.9 ps on 26 writeback outputs
  and 29 slew misses; and the mend stage's second run at `f0331aa`, whose limited sign-off read
  setup -78.9 ps on 9 outputs and 11 slew misses) were lost with the build folder, as was the
  ECO hand-off package (run record *Mending the bank's clock root and the ECO revision's route*).

Hand-off: the base package was built on these layouts (`make handoff-base`), and `make
handoff-check` loads its 6 SDCs outside the checkout, 0 failed (top function SDC +13.2 ps at
SS). No ECO package exists in the build.

Other work:
- The hand-off delivers each level's function and shift SDC written flat on its final layout,
  which loads with the delivered netlist and SPEF alone (runs/handoff-sdc.rst).
- Each partition's power and IR drop are judged on a sustained full-rate run of its own bench
  (runs/power-workload.rst).
- The top's repair stage puts a repeater at the middle of each routed net that its detailed
  route detoured past the slew limit.
- The route runs in pieces from one procedure (flow/scripts/route.tcl), which the bank, the
  top's repair stage and the ECO route share.
- The top-level bench's tests are methods of one class, so the bench builds in about 15 s
  (runs/ci-time.rst). The bank and the ingress are judged on their own unit benches. Every drawn
  mutant of the ingress is caught, and the bank leaves three that no test at the ports can show
  (doc/verification.rst).

Open (signoff/pending has each row with its figure and cause):
- The flat skew at SS (row `flat_skew`): the ingress's own clock spread.
- The flat timing (row `flat_timing`): the scan input path into the ingress, which the
  ingress's timing view reads about 40 ps better than flat timing (most likely the view's scalar
  arc, which assumes a sharp edge at the pin, against 131.6 ps of slew from the top's wire), and the
  reset synchronizer's shift hold, 0.1 ps short on the flat check's reference register.
- The ECO revision (rows `sau_top_eco:*`, `flat_timing_eco`, `flat_skew_eco`, `check_targets`):
  to be built again on this base, its mend stage run, signed off, its flat checks run, its
  disturbance counts read from the signed-off layout and its hand-off package built.
- Whether the ingress's layout repeats exactly at its pinned thread counts: this build gave the
  same recorded figures and layout pictures as the sign-off at `2bfe400`, and an earlier one did
  not.
- The top's floorplan to detailed route ran on early bank views (above).
- Repeated code: the fitted layer values are written twice (flow/sau_top/groute.tcl and
  eco/layer_rc.tcl); the Vt swap and reroute loops of the bank's and the top's repair stages
  repeat each other; the ECO mend's route-graph procedures and the bank's hold Vt swap copy the
  top's repair stage (flow/sau_top/eco.tcl), its route views' Liberty copies the ECO global
  route stage's, and the feed stage's opening and its walk along a feed copy the repair stage's. They are left
  so, since a change to those files reruns their stages.
- One `make signoff` from a clean checkout, and release 1.0.

The base revision's figures below are from this build's sign-off runs and the project's own
checks on them (runs/clock-first.rst); the ECO revision's are from its last sign-off at
`9ff5be1`, on an older base (runs/eco-top.rst), unless a row names another run. `.ci/run` from a
fresh clone with an empty HOME passed at commit `1d6b785` ("10 passed, 0 failed", 6 min 8 s);
the later commits change only documentation, the run record and signoff/pending.

| target | specification | base revision, measured | ECO revision | run |
|---|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | same RTL | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 | same RTL | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), routed | setup met | bank +5.9 ps; ingress +0.86 ps; top +13.4 ps; flat -36.4 ps (open, row `flat_timing`) | no layout on this base; on the earlier base -39.9 ps at SS on 26 of the 624 writeback outputs before its mend stage, -78.9 ps on 9 after the mend's second run (limited run, runs/mend.rst) (open); -689.6 ps at `9ff5be1` | runs/clock-first.rst, runs/mend.rst, runs/eco-top.rst |
| hold at SS and FF (and TT) | met | bank +2.9 ps FF; ingress +1.52 ps; top +20.4 ps SS, +17.3 ps TT, +9.8 ps FF; flat +2.9 ps FF in function mode, -0.1 ps FF in shift mode (open, row `flat_timing`) | +29.4 ps SS, +16.3 ps TT, +6.6 ps FF; flat +1.9 ps FF (`9ff5be1`) | runs/clock-first.rst, runs/eco-top.rst |
| port budgets | 470 / 420 ps base; 610, 590, 530 ps ECO | met in the top's sign-off | the ECO's `sdc` check passes with its budgets, fails with the base SDC | runs/clock-first.rst, runs/eco-top.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | the same | constraints/ |
| utilization of bank and ingress | 52% | judged on the placed database, 50 to 54%: bank 50.6% (routed 51.8%), ingress 52.3% (routed 55.2%) | the same partitions | runs/clock-first.rst (`check_targets`) |
| top channels | at most 12 um | at most 11.97 um | the same | runs/clock-first.rst (`check_targets`) |
| outline | about 2:1, at most 70,900 um2, aspect 1.8 to 2.2 | 368.32 x 188.73 um, 69,513 um2, 1.95:1 (goals pass) | the same | runs/clock-first.rst |
| cells as placed | about 113,000 | 90,069 logic cells without taps and fill (top 20,369, bank 12,048 placed four times, ingress 21,508), 48 macros | 1,289 added, 560 resized, 618 moved at the top (12.5% of 19,688, limit 20%), none in the partitions, clock tree unchanged (`frozen`, `9ff5be1`); 21,649 nets rerouted | runs/clock-first.rst (`check_targets`), runs/eco-top.rst |
| SLVT share | at most 32% | 14.5% of 90,069 logic cells | not run | runs/clock-first.rst (`check_targets`) |
| core skew across the hierarchy | at most 100 ps | 110.1 ps SS (open, the ingress's own spread), 91.0 ps TT, 82.9 ps FF | 131.8 ps SS (open), 107.3 ps TT (open), 91.5 ps FF (`9ff5be1`) | runs/clock-first.rst, runs/eco-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | top 1.813% VDD, 1.717% VSS; bank 0.321% VDD, 0.464% VSS; ingress 0.236% VDD, 0.200% VSS; sum 2.13% VDD, 2.18% VSS, on each level's sustained workload | top 1.56% (`9ff5be1`, partitions at their random runs) | runs/power-workload.rst, runs/clock-first.rst, runs/eco-top.rst |
| global route overflow | none | none at every level | none, with every signal net routed afresh | runs/clock-first.rst, runs/eco-top.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | top 99.7% lines, 99.7% branches, 29 of 30 and 19 of 20 mutants; mutants pass at every level | same RTL | runs/clock-first.rst, runs/function.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | ingress PASS (26 checks); bank PASS (27 checks); top PASS (29 checks) | no layout on this base; SIGNOFF FAIL on the earlier base before its mend stage, 24 checks pass | runs/clock-first.rst, runs/mend.rst, signoff/pending |

The ECO revision's disturbance, from the `frozen` figures of its sign-off at `9ff5be1` against the
databases of an older base (runs/eco-top.rst); the ECO revision has no layout on the present base. The partitions serve unchanged in both revisions, and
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
| `make eco-groute`, `make eco-mend`, `make eco-final` | the ECO revision on the base top's final database: edits, global route, detailed route, repairs on the routed layout and final stage |
| `make handoff` | the hand-off views of both revisions into `build/handoff/` |
| `make handoff-check` | loads each delivered SDC of the hand-off in a fresh timing session outside the checkout, with the delivered netlist and SPEF |
| `make signoff` | every level of both revisions to GDS from the committed files, `signoff run` on each, and the project's own checks (flat timing and skew of both revisions, targets and IR sum, scan shift simulation, four-state reset) |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.

Each stage's stamp holds the thread count that it ran at, since a run repeats exactly only at a
fixed count. Setting `FLOW_THREADS` on make's command line therefore runs every stage of the
partitions again at that count, and their layouts can come out different.
