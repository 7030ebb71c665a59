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

The base revision is **signed off**: the ingress, the bank and the top each give SIGNOFF PASS
(runs/mend.rst, runs/rebuild-scan-checks.rst). The design as a whole is not: the ECO revision is
open (its new mend stage has not yet completed a run whose layout was signed off), and the
project's own flat skew check across the hierarchy misses its limit.

The RTL was frozen at commit `8efd024` and changed twice since, for reasons that the freeze
allows: each register file's read and write clock is gated on its own enable (commit `1912f16`,
review items DR11 to DR14 in doc/design_review.rst), and every check block of the RTL is enabled
only while `scan_en` is 0 (commits `676ecad` and `0b9f169`), since in scan shift the checks fired
on registers that hold no function. Synthesis gives the same netlist for the ingress and the top
on the mended RTL and a bank netlist of another structure, so every level was rebuilt from
synthesis, and the sign-off's `rtl` check proves each final netlist equal to the RTL.

Where the levels stand (`signoff run --record` unless said):
- `sau_ingress` is **SIGNOFF PASS** (26 checks, the layout that the committed flow builds at
  `2bfe400`; runs/rebuild-scan-checks.rst): setup +0.86 ps at SS, hold +1.52 ps, power 7.94 mW
  on its bench's run at four updates a cycle, IR drop 0.236% VDD and 0.200% VSS. Run again at
  its pinned thread counts, the ingress did not repeat the layout signed off at `4535883`; the
  new one was signed off.
- `sau_bank` is **SIGNOFF PASS** (27 checks; the layout of the flow of `c9a1c6b`, with its new
  `mend` and `hold` stages; runs/mend.rst): the clock root that ran into data macro 2's pin strip
  is routed again on a guide above the macro row, and 14 Vt swaps restore the hold that its new
  wire took from the s7 to s8 paths. Setup +5.9 ps at SS, hold +2.9 ps at FF (+21.0 ps SS, +15.4
  ps TT), power 37.71 mW on its bench's stream of hits at one update a cycle (32.0 mW of it the
  register files), IR drop 0.321% VDD and 0.464% VSS.
- `sau_top` is **SIGNOFF PASS** (29 checks; layout of the repair stage of `9d280ec`, its final stage
  run again on the mended bank's views and GDS; runs/mend.rst): setup +74.6 ps at SS, hold
  +30.7 ps SS, +16.9 ps TT, +10.0 ps FF, power 161.0 mW, IR drop 1.813% VDD and 1.717% VSS;
  `electrical`, `drc`, `lvs` and the outline goals pass. Its first run on the mended bank
  (`--out build/signoff/sau_top`) passed every check but `levels`, which failed only because
  the pending row for the bank's earlier OPEN still stood; the row went and the top was signed
  off again (`--out build/signoff/sau_top2`, SIGNOFF PASS).
- Own checks on those sign-off folders (this session's bank and top runs): flat timing passes
  in both modes (setup +26.0 ps at SS, hold +2.0 ps at FF, no pin over the slew limit). Flat skew
  fails: 159.4 ps at SS and 118.1 ps at TT against 100 ps (100.0 ps at FF, row `flat_skew`).
  Bank 0's registers stand 72.6 ps after the top's mean at SS (its clock feed is lengthened by
  the top's route), and the ingress alone spreads its flops over 110 ps. The scan shift
  simulation (16 chains) and the four-state reset simulation pass on these layouts.
  `check_targets` passes: SLVT 14.5% of 89,521 cells, IR sum 2.13% VDD and 2.18% VSS, and the
  ECO disturbance 12.7% of the top's cells (read from the ECO revision's sign-off report of the
  route stage's layout, the last one it has).
- `sau_top_eco`: the ECO revision rebuilt on the present base (runs/eco-top.rst) ended its route
  with 70 markers; its sign-off there was SIGNOFF FAIL on shorts of writeback wires against the
  supply straps, setup -39.9 ps on 26 writeback outputs and 29 slew misses. A `mend` stage now
  repairs the routed layout (runs/mend.rst). Its second run (`f0331aa`) routed to 0 markers, and a
  sign-off of that layout limited to `routing`, `lvs`, `slack` and `electrical` (not a sign-off,
  not recorded) passed routing and lvs but read setup -78.9 ps on 9 of 624 writeback outputs and
  11 pins over the slew limit: seven port nets went round the ingress on the incremental global
  route, and repeaters at the middle of detoured routes stood at the detours' far ends. The third
  run (`c9a1c6b`, route views and repeaters on the shortest path) stopped with four shorts of
  `evict_mask[7]` over the ingress on M6, where its widened guide lay; the guides now stop at the
  partitions (`8bf6231`), and that version has not run. The ECO hand-off package was not rebuilt
  and still holds the route stage's layout and the bank before its mend.

Other work:
- The hand-off delivers each level's function and shift SDC written flat on its final layout,
  which loads with the delivered netlist and SPEF alone. The base package was rebuilt on the
  mended bank (`make handoff-base`), and `make handoff-check` loads all 12 SDCs of both packages
  outside the checkout, 0 failed (runs/handoff-sdc.rst). The top's SDCs set their port drivers
  only outside the view writer, so the ECO revision's views no longer count the clock port's
  BUFx4 (5.8 ps of clock insertion at SS before, measured on the base layout).
- Each partition's power and IR drop are judged on a sustained full-rate run of its own bench
  (runs/power-workload.rst).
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
- The flat skew (row `flat_skew`): bank 0's feed on the routed top and the ingress's own spread.
- The ECO revision (rows `sau_top_eco:*`): a run of the present mend stage, its final stage and
  sign-off, its flat timing and skew (rows `flat_timing_eco`, `flat_skew_eco` hold the older
  base's) and its hand-off package.
- The ingress's layout does not repeat exactly at its pinned thread counts; where its rebuild
  first departs was not found.
- The top's floorplan to detailed route ran on the first rebuilt bank's views and the ingress's
  views of `4535883`; its repair stage ran on the bank's views before the bank's mend, and its
  final stage again on the mended bank's views and GDS (`make -o` on the repair stage). The
  mended bank's LEF is the same and its Liberty changes only by the clock root's wire. A make
  from the committed files reruns the top from its floorplan.
- Repeated code: the fitted layer values are written twice (flow/sau_top/groute.tcl and
  eco/layer_rc.tcl); the Vt swap and reroute loops of the bank's and the top's repair stages
  repeat each other; the ECO mend's route-graph procedures and the bank's hold Vt swap copy the
  top's repair stage (flow/sau_top/eco.tcl), and its route views' Liberty copies the ECO global
  route stage's. They are left so, since a change to those files reruns their stages.
- One `make signoff` from a clean checkout, and release 1.0.

The base revision's figures below are from the sign-off runs of the ingress (flow of `2bfe400`,
runs/rebuild-scan-checks.rst), the mended bank (flow of `c9a1c6b`) and the top on it (repair
stage of `9d280ec`, final stage again on the mended bank), runs/mend.rst, and the project's own
checks on them; the ECO revision's are from its last sign-off at `9ff5be1`, on an older base
(runs/eco-top.rst), unless a row names another run. `.ci/run` from a fresh clone with an empty
HOME passed at commit `8bf6231` ("10 passed, 0 failed", beside layout runs); later commits change
only documentation, the run records and signoff/pending.

| target | specification | base revision, measured | ECO revision | run |
|---|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | same RTL | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 | same RTL | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), routed | setup met | bank +5.9 ps; ingress +0.86 ps; top +74.6 ps; flat +26.0 ps | -39.9 ps at SS on 26 of the 624 writeback outputs on the rebuilt base before its mend stage, -78.9 ps on 9 after the mend's second run (limited run, runs/mend.rst) (open); -689.6 ps at `9ff5be1` | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| hold at SS and FF (and TT) | met | bank +2.9 ps FF; ingress +1.52 ps; top +30.7 ps SS, +16.9 ps TT, +10.0 ps FF; flat +2.0 ps FF | +29.4 ps SS, +16.3 ps TT, +6.6 ps FF; flat +1.9 ps FF (`9ff5be1`) | runs/mend.rst, runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| port budgets | 470 / 420 ps base; 610, 590, 530 ps ECO | met in the top's sign-off on the mended bank | the ECO's `sdc` check passes with its budgets, fails with the base SDC | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | the same | constraints/ |
| utilization of bank and ingress | 52% | judged on the placed database, 50 to 54%: bank 50.6% (routed 51.8%), ingress 52.3% (routed 55.2%) | the same partitions | runs/rebuild-scan-checks.rst (`check_targets`) |
| top channels | at most 12 um | at most 11.97 um | the same | runs/place-depth12.rst |
| outline | about 2:1, at most 70,900 um2, aspect 1.8 to 2.2 | 368.32 x 188.73 um, 69,513 um2, 1.95:1 (goals pass) | the same | runs/rebuild-scan-checks.rst |
| cells as placed | about 113,000 | 89,521 logic cells without taps and fill (top 19,821, bank 12,048 placed four times, ingress 21,508), 48 macros | 1,289 added, 560 resized, 618 moved at the top (12.5% of 19,688, limit 20%), none in the partitions, clock tree unchanged (`frozen`, `9ff5be1`); 21,649 nets rerouted | runs/rebuild-scan-checks.rst (`check_targets`), runs/eco-top.rst |
| SLVT share | at most 32% | 14.5% of 89,521 logic cells | not run | runs/rebuild-scan-checks.rst (`check_targets`) |
| core skew across the hierarchy | at most 100 ps | 159.4 ps SS (open), 118.1 ps TT (open), 100.0 ps FF | 131.8 ps SS (open), 107.3 ps TT (open), 91.5 ps FF (`9ff5be1`) | runs/mend.rst, runs/eco-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | top 1.813% VDD, 1.717% VSS; bank 0.321% VDD, 0.464% VSS; ingress 0.236% VDD, 0.200% VSS; sum 2.13% VDD, 2.18% VSS, on each level's sustained workload | top 1.56% (`9ff5be1`, partitions at their random runs) | runs/power-workload.rst, runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| global route overflow | none | none at every level | none, with every signal net routed afresh | runs/rebuild-scan-checks.rst, runs/eco-top.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | top 99.7% lines, 99.7% branches, 29 of 30 and 19 of 20 mutants; mutants pass at every level | same RTL | runs/rebuild-scan-checks.rst, runs/function.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | ingress PASS (26 checks); bank PASS (27 checks); top PASS (29 checks) | SIGNOFF FAIL on the rebuilt base before its mend stage, 24 checks pass; the mend stage's layout not signed off | runs/mend.rst, runs/rebuild-scan-checks.rst, runs/eco-top.rst, signoff/pending |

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
| `make eco-groute`, `make eco-mend`, `make eco-final` | the ECO revision on the base top's final database: edits, global route, detailed route, repairs on the routed layout and final stage |
| `make handoff` | the hand-off views of both revisions into `build/handoff/` |
| `make handoff-check` | loads each delivered SDC of the hand-off in a fresh timing session outside the checkout, with the delivered netlist and SPEF |
| `make signoff` | every level of both revisions to GDS from the committed files, `signoff run` on each, and the project's own checks (flat timing and skew of both revisions, targets and IR sum, scan shift simulation, four-state reset) |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.

Each stage's stamp holds the thread count that it ran at, since a run repeats exactly only at a
fixed count. Setting `FLOW_THREADS` on make's command line therefore runs every stage of the
partitions again at that count, and their layouts can come out different.
