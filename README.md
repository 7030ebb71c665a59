# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The routed top level (commit `b4aa977`): two rows of banks, the ingress at the west end of the
band under the north edge, and the top's own logic east of it. The partitions are drawn as their
outlines and the M8 and M9 supply straps over them. The placement is in
runs/img/sau_top_place.png.

## Status

The RTL is frozen (commit `8efd024`, runs/index.rst). The bank and the ingress have been routed
to GDS and through the full `signoff run`; neither passes yet. The top now feeds each partition
from a delay chain at its clock port, so the partitions' flops arrive within 10.4 ps of the top's
registers, and its global route ends with no overflow and no timing miss (runs/route-top.rst).
Its detailed route needs about 19 GB and up to 51 minutes a pass at four threads. The first full
run went from 9,043 to 79 violations in eight passes and then stopped making progress, so it
was stopped. The stage now ends after five passes, and its rerun had not ended when this was
written, so the top has no GDS and no sign-off run yet. The rebuilt partitions' full sign-off
runs end SIGNOFF FAIL with slack open (runs/index.rst). The design is **not signed off**. Each
figure below names the run that made it; the table was last brought up to date at commit
`d72cbaa`.

Open:
- The top's detailed route, GDS and full sign-off; then flat timing, flat skew, the IR sum, the
  scan shift simulation through every chain and `make signoff`, which need the routed top.
- Sign-off of the partitions, with each miss in signoff/pending: the rebuilt bank misses setup
  by 5.4 ps and VSS IR drop by 0.02 points, the rebuilt ingress setup by 25.4 ps and hold by
  9.8 ps at FF (runs/bank-close.rst, runs/ingress-close.rst).
- The repair stage on the routed layout (runs/repair-stage.rst) stops on the rebuilt ingress
  when the router meets a pin without an access point (DRT-1231), so `make ingress-final` stops
  there; the ingress's final database was made from its detailed route by hand.
- The ECO revision.
- Four mutant survivors that no test at the ports can show (doc/verification.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 (bound by the busy bank's one update a cycle) | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), placed | setup met | WNS -26 ps bank, -41 ps ingress, +189 ps top; ideal clocks, estimates | runs/place-depth12.rst |
| core clock, routed | setup met | bank -6.3 ps at the final stage, -5.4 ps in sign-off (`rst_n`); ingress -25.4 ps (`rst_n` into the link credits); top +42.4 ps at global route, not yet detail-routed | runs/bank-close.rst, runs/ingress-close.rst, runs/route-top.rst |
| hold at SS and FF | met | bank +28.1 ps SS, +8.5 ps FF; ingress -11.7 ps SS, -9.8 ps FF (skid inputs); top +11.6 ps SS, +10.0 ps FF at global route | runs/bank-close.rst, runs/ingress-close.rst, runs/route-top.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | constraints/ |
| utilization of bank and ingress | 52% | bank 51% routed; ingress 55% routed | runs/bank-close.rst, runs/route-first.rst |
| top channels | at most 12 um | at most 11.97 um | runs/place-depth12.rst |
| outline | about 2:1, long edge north | 368.32 x 190.62 um (1.93:1), from the partitions at 52% and 12 um channels; proposed for the limits | top floorplan at commit `ba2c9c1` (doc/specification.rst) |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | runs/place-depth12.rst |
| SLVT share | at most 32% | 10.1% of the unit's cells at placement | runs/place-depth12.rst |
| core skew across the hierarchy | at most 100 ps | open: the partitions' flops arrive -3.5 to +10.4 ps from the top's registers' mean (tree stage, estimate from the views); flat skew waits for the routed top | runs/route-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | bank 0.49% VDD, 0.62% VSS at a macro clock buffer; ingress 0.20% (layout of `e03df73`); top open | runs/bank-close.rst, runs/index.rst |
| routing layers | bank M5, ingress M6, top M7, power M8-M9 | set in the flow; the routed bank and ingress use no layer above their own | doc/flow.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% lines, 99.3% branches at the top; mutants pass at every level | runs/function.rst, runs/index.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | full runs: bank of `cf7516e` SIGNOFF FAIL with 22 checks passing (drc, lvs, equivalence, gate-level simulation 24 of 24, mutants among them); ingress of `e03df73` SIGNOFF FAIL (slack and slew open; drc, lvs, equivalence, IR, power, bench, coverage, mutants pass). Rebuilt bank SIGNOFF FAIL with 25 checks passing (open: setup -5.4 ps, VSS IR 0.616%, and its unrecorded figures); rebuilt ingress SIGNOFF FAIL with 24 passing (open: slack; sdc on the 26 link inputs, declared after the run). Top: not run | runs/index.rst, runs/bank-close.rst, runs/ingress-close.rst, signoff/pending |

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
| `make ci` | the test command: lint, the bench and mutants of every level and coverage at the top through `signoff`, the bank's flow through global placement, `signoff --early` on every level, and the floorplan check |
| `make test` | lint and the bench on the RTL through `signoff` |
| `make model` | both Murphi models (outside CI) |
| `make flow-place` | every level through placement; `make bank-place` and so on for one level |
| `make flow-check` | the floorplan and scan check on every placed level |
| `make flow-final` | every level to its routed database and GDS; `make bank-final` and so on for one level |
| `make bank-abstract ingress-abstract` | the partitions' views for the top (LEF, and Liberty at each corner in a session of its own) |
| `make signoff` | every level to GDS from the committed files, `signoff run` on each, and the project's own checks (flat timing and skew, targets and IR sum, scan shift simulation, four-state reset) |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.
