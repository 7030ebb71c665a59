# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![placed top level](runs/img/sau_top_place.png)

The top level at placement: two rows of banks, the ingress at the west end of the band under
the north edge, and the top's own logic east of it.

## Status

The trial netlist is complete: the full-size RTL, its testbench, reference model and Murphi
models, the constraints, and the flow through placement of every level, which `make ci` checks
on every landing. The first full pass has begun: the ingress is routed with no router violation,
but the bank does not route on its present floorplan, so the top cannot be routed either. The
design is **not signed off**. The figures are from the runs named in the table; each run's
record in runs/ gives its commit, and this table was last brought up to date at commit `df61c08`.

Open:
- The bank's floorplan: its register files block M1 to M4 and its only layer above them runs
  north-south, so the wires between pin channels overflow the strip above the row
  (runs/route-first.rst).
- The top's tree, routing and GDS, which wait for the bank's routed views.
- Gate-level simulation from a random start, which trips the RTL's assertions before the reset
  reaches them (doc/verification.rst).
- Full sign-off, hold, skew and IR drop at every level, RTL freeze, coverage in CI, and the ECO
  revision.
- Four mutant survivors that no test at the ports can show (doc/verification.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 (bound by the busy bank's one update a cycle) | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), placed | setup met | WNS -26 ps bank, -41 ps ingress, +189 ps top; ideal clocks, estimates | runs/place-depth12.rst |
| core clock, routed | setup met | ingress -8.4 ps; bank not routed | runs/route-first.rst |
| hold at SS and FF | met | ingress -12.1 ps SS, -18.2 ps FF; bank after the tree -36.0 ps FF | runs/route-first.rst |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | constraints/ |
| utilization of bank and ingress | 52% | 54%, 52% placed; ingress 55% routed | runs/place-depth12.rst |
| top channels | at most 12 um | at most 11.97 um | runs/place-depth12.rst |
| outline | about 2:1, long edge north | 368.32 x 173.61 um (2.12:1), from the partitions at 52% and 12 um channels; proposed for the limits | runs/place-depth12.rst |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | runs/place-depth12.rst |
| SLVT share | at most 32% | 10.1% of the unit's cells at placement | runs/place-depth12.rst |
| core skew across the hierarchy | at most 100 ps | open: needs every level routed | |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | open: needs routing | |
| routing layers | bank M5, ingress M6, top M7, power M8-M9 | set in the flow and checked on the placed databases | doc/flow.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | pass at every level | runs/function.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | ingress routed: 16 checks pass, slack (-16.6 ps setup, -11.4 ps hold), slew, structure, power and IR open; bank not routed; top not run | runs/route-first.rst, signoff/pending |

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
| `make ci` | the test command: lint, the bench and mutants of every level through `signoff`, the bank's flow through global placement, `signoff --early` on every level, and the floorplan check |
| `make test` | lint and the bench on the RTL through `signoff` |
| `make model` | both Murphi models (outside CI) |
| `make flow-place` | every level through placement; `make bank-place` and so on for one level |
| `make flow-check` | the floorplan and scan check on every placed level |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.
