# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The routed top level after its repair stage (commit `2d8b212`): two rows of banks, the ingress
at the west end of the band under the north edge, and the top's own logic east of it. The
partitions are drawn as their outlines and the M8 and M9 supply straps over them. The placement
is in runs/img/sau_top_place.png.

## Status

The RTL is frozen (commit `8efd024`, runs/index.rst). Every level is routed to GDS. The bank,
after an ECO on its routed database, passes its full `signoff run` (SIGNOFF PASS, record
*Closing the routed bank by ECO*). The top was routed on partition views with one obstruction a
layer, clean in five router passes, and then repaired on its routed database (ingress clock feed,
reset release in shift, clock and data slew, hold). Its full sign-off after that repair ends
SIGNOFF FAIL with 26 checks passing, setup, hold, clocks, drc and lvs among them, and the IR
drop, 9 slew pins and the levels check open (runs/route-top.rst). The
ingress in the top's GDS is the detailed route of commit `6ec9123` without the repair stage,
whose own attempt left shorts (runs/ingress-eco.rst). The design is **not signed off**. Each
figure below names the run that made it; the table was last brought up to date at commit
`aa9869e`.

Open:
- The top's static IR drop: 10.5% on VDD and 14.2% on VSS against 2.4% in its first sign-off,
  worst at the partitions' supply nodes, with the top's own cells up to 5.4% and 11.7%
  (runs/route-top.rst).
- The top's slew: 9 data pins at SS up to 399 ps against 320, on nets from a bank's eviction
  outputs to the egress FIFO with no repeater (signoff/pending).
- The ingress: setup and hold in its own sign-off (signoff/pending), and `make ingress-final`,
  whose repair stage either stops on DRT-1231 or, at two router passes, leaves 23 shorts, so the
  delivered ingress layout is not rebuilt by `make`.
- Flat timing across the hierarchy: hold -12.2 ps at FF from `rsp_ready` into the ingress, and
  setup -24.2 ps at SS from `scan_in[9]` into an ingress scan input in function.
- `make signoff` from a clean checkout has not been run.
- The ECO revision.
- Four mutant survivors that no test at the ports can show (doc/verification.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 (bound by the busy bank's one update a cycle) | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), placed | setup met | WNS -26 ps bank, -41 ps ingress, +189 ps top; ideal clocks, estimates | runs/place-depth12.rst |
| core clock, routed | setup met | bank +2.4 ps in its sign-off after the ECO; ingress -25.4 ps in its sign-off (`rst_n` into the link credits, layout of `6ec9123`); top met at every corner and mode in its sign-off (through the partitions' views), +52.0 ps at its final stage | runs/bank-eco.rst, runs/ingress-close.rst, runs/route-top.rst |
| hold at SS and FF | met | bank +4.4 ps FF; ingress -11.8 ps SS, -9.8 ps FF (skid inputs); top met in its sign-off (+1.4 ps at FF); flat across the hierarchy -12.2 ps at FF (`rsp_ready` into the ingress) | runs/bank-eco.rst, runs/route-top.rst, signoff/pending |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | constraints/ |
| utilization of bank and ingress | 52% | bank 51% routed; ingress 55% routed | runs/bank-close.rst, runs/route-first.rst |
| top channels | at most 12 um | at most 11.97 um | runs/place-depth12.rst |
| outline | about 2:1, long edge north | 368.32 x 190.62 um (1.93:1), from the partitions at 52% and 12 um channels; proposed for the limits | top floorplan at commit `ba2c9c1` (doc/specification.rst) |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | runs/place-depth12.rst |
| SLVT share | at most 32% | 10.1% of the unit's cells at placement | runs/place-depth12.rst |
| core skew across the hierarchy | at most 100 ps | 72.4 ps SS, 69.0 ps TT, 72.5 ps FF over 17,575 registers (flat, after the top's repair stage; 106.9 ps at SS before it) | runs/route-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | bank 0.49% VDD, 0.54% VSS after its ECO; top 10.5% VDD, 14.2% VSS (open) | runs/bank-eco.rst, runs/route-top.rst |
| routing layers | bank M5, ingress M6, top M7, power M8-M9 | set in the flow; the routed bank and ingress use no layer above their own | doc/flow.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% lines, 99.3% branches at the top; mutants pass at every level | runs/function.rst, runs/index.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | bank after its ECO: SIGNOFF PASS (27 checks). Ingress of `6ec9123` (the layout in the top): SIGNOFF FAIL with 25 checks passing, slack open (setup -25.4 ps, hold -11.8 ps SS and -9.8 ps FF). Top after its repair stage: SIGNOFF FAIL with 26 checks passing, slack, clocks, drc and lvs among them; ir, electrical (slew) and levels open | runs/index.rst, runs/bank-eco.rst, runs/route-top.rst, signoff/pending |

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
