# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The routed top level (runs/rebuild-scan-checks.rst, the layout of the repair stage of commit
`9d280ec`): two rows of banks, the ingress at the west end of the band under the north edge, the top's own logic east of it,
and the eviction buses in the channel between the bank columns. The picture draws M2 to M7; the
partitions show as their outlines with the top's M6 and M7 straps over them. The placement is in
runs/img/sau_top_place.png.

## Status

The design is **not signed off**. Every level was laid out again on the RTL whose checks are
enabled only while `scan_en` is 0 (runs/scan-checks.rst, runs/rebuild-scan-checks.rst). In the
base revision the ingress gives SIGNOFF PASS, and the bank and the top give SIGNOFF OPEN: the
bank on one short of its clock root at a register file's pin edge, the top on `levels` alone,
which reads the bank's verdict. The flat skew across the hierarchy misses its limit. The ECO
revision, rebuilt on this base, fails sign-off on shorts of its writeback wires.

The RTL was frozen at commit `8efd024` and changed twice since, for reasons that the freeze
allows: each register file's read and write clock is gated on its own enable (commit `1912f16`,
review items DR11 to DR14 in doc/design_review.rst), and every check block of the RTL is enabled
only while `scan_en` is 0 (commits `676ecad` and `0b9f169`), since in scan shift the checks fired
on registers that hold no function. Synthesis gives the same netlist for the ingress and the top
on the mended RTL and a bank netlist of another structure, so every level was rebuilt from
synthesis, and the sign-off's `rtl` check proves each final netlist equal to the RTL.

Where the levels stand (`signoff run --record`, runs/rebuild-scan-checks.rst):
- `sau_ingress` is **SIGNOFF PASS** (26 checks, the layout that the committed flow builds at
  `2bfe400`): setup +0.86 ps at SS, hold +1.52 ps, power 7.94 mW on its bench's run at four
  updates a cycle, IR drop 0.236% VDD and 0.200% VSS. Run again at its pinned thread counts, the
  ingress did not repeat the layout signed off at `4535883`; the new one was signed off.
- `sau_bank` is **SIGNOFF OPEN** (26 checks pass, layout of the flow of `2bfe400`): `routing`
  fails on one short on M4 at (86.393, 32.652) um, where the clock root `clknet_0_s8_clk` drops
  to a VIA45 whose enclosure reaches 9 nm into data macro 2's obstruction (row
  `sau_bank:routing`). Setup +5.4 ps at SS, hold +7.0 ps, power 37.71 mW on its bench's stream of
  hits at one update a cycle (32.0 mW of it the register files), IR drop 0.320% VDD and 0.464%
  VSS.
- `sau_top` is **SIGNOFF OPEN** (28 checks pass, `electrical`, `drc` and the outline goals among
  them; layout of the repair stage of `9d280ec`): `levels` reads the bank's OPEN (row
  `sau_top:levels`). Setup +74.6 ps at SS, hold +30.7 ps SS, +16.9 ps TT, +10.0 ps FF, power
  160.99 mW, IR drop 1.813% VDD and 1.717% VSS, clock pin slew 29.8 ps at TT.
- Own checks on those sign-off folders: flat timing passes in both modes (setup +25.4 ps at SS,
  hold +2.0 ps at FF, no pin over the slew limit), and so do the scan shift simulation (16
  chains), the four-state reset simulation and `check_targets` for the base (SLVT 14.5%, IR sum
  2.13% VDD and 2.18% VSS). Flat skew fails: 154.4 ps at SS and 114.9 ps at TT against 100 ps
  (97.3 ps at FF, row `flat_skew`). Bank 0's registers stand 78.3 ps after the top's mean on the
  routed top, where the tree stage left them 3.8 ps after, and the ingress alone spreads its
  flops over 110 ps at SS. `check_targets` fails on the ECO revision's missing report.
- `sau_top_eco`: the last sign-off (commit `9ff5be1`, on the base of `ddbfd88`) was SIGNOFF FAIL
  on slack (-689.6 ps at SS on 346 of the 624 writeback outputs), electrical, levels and record
  (runs/eco-top.rst). On the present base it was built again (runs/eco-top.rst): 1,162 cells added,
  561 resized, 802 moved, a global route without overflow, 70 router markers left, and setup
  -35.3 ps at SS and hold +8.4 ps at FF on its final stage's extraction. Its sign-off there is
  **SIGNOFF FAIL** (24 checks pass, `frozen` among them): 5 shorts and 13 M7 spacing faults of
  writeback wires against the supply straps fail routing, lvs and drc, 26 of 624 writeback
  outputs miss setup by up to 39.9 ps and 29 pins are over the slew limit. Its views and flat
  SDCs are delivered, and all 12 SDCs of both packages pass `make handoff-check`.

Other work:
- The hand-off delivers each level's function and shift SDC written flat on its final layout,
  which loads with the delivered netlist and SPEF alone; on the rebuilt base package the six
  SDCs pass `make handoff-check` outside the checkout (runs/handoff-sdc.rst). The top's SDCs set
  their port drivers only outside the view writer, so the ECO revision's views no longer count
  the clock port's BUFx4 (5.8 ps of clock insertion at SS before, measured on the base layout).
- Each partition's power and IR drop are judged on a sustained full-rate run of its own bench
  (runs/power-workload.rst): the ingress's rose from 2.15 to 7.94 mW, the bank's from 32.5 to
  37.71 mW and the top's from 134.5 to 160.99 mW; every level stays inside its IR share.
- The top's repair stage puts a repeater at the middle of each routed net that its detailed
  route detoured past the slew limit (six nets, the worst 349 um long for a 37 by 62 um box and
  651 ps at SS before).
- The route runs in pieces from one procedure (flow/scripts/route.tcl), which the bank, the
  top's repair stage and the ECO route share.
- The top-level bench's tests are methods of one class, so the bench builds in about 15 s
  (runs/ci-time.rst). The bank and the ingress are judged on their own unit benches. Every drawn
  mutant of the ingress is caught, and the bank leaves three that no test at the ports can show
  (doc/verification.rst).

Open (signoff/pending has each row with its figure and cause):
- The bank's short (row `sau_bank:routing`): the router laid the clock root the same way through
  every repair tried, and the top stays open on it (row `sau_top:levels`).
- The flat skew (row `flat_skew`): bank 0's feed on the routed top and the ingress's own spread.
- The ECO revision on the present base (rows `sau_top_eco:*`): shorts and spacing faults on
  the writeback wires, setup and slew misses on the writeback paths; its flat timing and skew
  were not run on it (rows `flat_timing_eco`, `flat_skew_eco` hold the older base's).
- The ingress's layout does not repeat exactly at its pinned thread counts; where its rebuild
  first departs was not found.
- The top's floorplan to detailed route ran on the first rebuilt bank's views and the ingress's
  views of `4535883`; its repair and final stages ran on the present ones. The bank's differ in
  three Liberty values by at most 0.00013 ps and the ingress's LEF is the same. A make from the
  committed files reruns the top from its floorplan.
- The fitted layer values are written twice (flow/sau_top/groute.tcl and eco/layer_rc.tcl), and
  the Vt swap and reroute loops of the bank's and the top's repair stages repeat each other; both
  are left for the next rebuild of the top, since a change to those files reruns its stages.
- One `make signoff` from a clean checkout, and release 1.0.

The base revision's figures below are from the sign-off runs of the rebuilt layouts (ingress
and bank of the flow of `2bfe400`, top of `9d280ec`, runs/rebuild-scan-checks.rst) and the
project's own checks on them; the ECO revision's are from its last sign-off at `9ff5be1`, on an
older base (runs/eco-top.rst), unless a row names another run. `.ci/run` from a fresh clone with
an empty HOME passed at commit `0203945` ("10 passed, 0 failed", 6 min 30 s beside layout runs);
later commits change only documentation and the run records.

| target | specification | base revision, measured | ECO revision | run |
|---|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | same RTL | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 | same RTL | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), routed | setup met | bank +5.4 ps; ingress +0.86 ps; top +74.6 ps; flat +25.4 ps | -39.9 ps at SS on 26 of the 624 writeback outputs on the rebuilt base (open); -689.6 ps at `9ff5be1` | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| hold at SS and FF (and TT) | met | bank +7.0 ps; ingress +1.52 ps; top +30.7 ps SS, +16.9 ps TT, +10.0 ps FF; flat +2.0 ps FF | +29.4 ps SS, +16.3 ps TT, +6.6 ps FF; flat +1.9 ps FF (`9ff5be1`) | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| port budgets | 470 / 420 ps base; 610, 590, 530 ps ECO | met in the top's sign-off (`9d280ec`) | the ECO's `sdc` check passes with its budgets, fails with the base SDC | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | the same | constraints/ |
| utilization of bank and ingress | 52% | judged on the placed database, 50 to 54%: bank 50.6% (routed 51.8%), ingress 52.3% (routed 55.2%) | the same partitions | runs/rebuild-scan-checks.rst (`check_targets`) |
| top channels | at most 12 um | at most 11.97 um | the same | runs/place-depth12.rst |
| outline | about 2:1, at most 70,900 um2, aspect 1.8 to 2.2 | 368.32 x 188.73 um, 69,513 um2, 1.95:1 (goals pass) | the same | runs/rebuild-scan-checks.rst |
| cells as placed | about 113,000 | 89,521 logic cells without taps and fill (top 19,821, bank 12,048 placed four times, ingress 21,508), 48 macros | 1,289 added, 560 resized, 618 moved at the top (12.5% of 19,688, limit 20%), none in the partitions, clock tree unchanged (`frozen`, `9ff5be1`); 21,649 nets rerouted | runs/rebuild-scan-checks.rst (`check_targets`), runs/eco-top.rst |
| SLVT share | at most 32% | 14.5% of 89,521 logic cells | not run | runs/rebuild-scan-checks.rst (`check_targets`) |
| core skew across the hierarchy | at most 100 ps | 154.4 ps SS (open), 114.9 ps TT (open), 97.3 ps FF | 131.8 ps SS (open), 107.3 ps TT (open), 91.5 ps FF (`9ff5be1`) | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | top 1.813% VDD, 1.717% VSS; bank 0.320% VDD, 0.464% VSS; ingress 0.236% VDD, 0.200% VSS; sum 2.13% VDD, 2.18% VSS, on each level's sustained workload | top 1.56% (`9ff5be1`, partitions at their random runs) | runs/power-workload.rst, runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| global route overflow | none | none at every level | none, with every signal net routed afresh | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | top 99.7% lines, 99.7% branches, 29 of 30 and 19 of 20 mutants; mutants pass at every level | same RTL | runs/rebuild-scan-checks.rst, runs/function.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | ingress PASS (26 checks); bank OPEN (routing); top OPEN (levels), 28 checks pass | SIGNOFF FAIL on the rebuilt base, 24 checks pass; routing, lvs and drc fail, slack, electrical, levels and record open | runs/rebuild-scan-checks.rst, runs/eco-top.rst, signoff/pending |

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
| `make handoff-check` | loads each delivered SDC of the hand-off in a fresh timing session outside the checkout, with the delivered netlist and SPEF |
| `make signoff` | every level of both revisions to GDS from the committed files, `signoff run` on each, and the project's own checks (flat timing and skew of both revisions, targets and IR sum, scan shift simulation, four-state reset) |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.

Each stage's stamp holds the thread count that it ran at, since a run repeats exactly only at a
fixed count. Setting `FLOW_THREADS` on make's command line therefore runs every stage of the
partitions again at that count, and their layouts can come out different.
