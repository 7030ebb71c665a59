# Scatter-add update cache (SAU)

The SAU sits in each tile of a graph-analytics accelerator beside the network router. It takes
scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache banks
and writes the partial sums back by 64-byte sector, with a word mask, to the memory-side atomic
unit. A miss allocates a line without a fill. It is built in ASAP7 for 850 MHz at the slow
corner, in three levels: `sau_bank` (hardened once, placed four times, 12 register-file macros
each), `sau_ingress` and `sau_top`.

![routed top level](runs/img/sau_top_layout.png)

The routed top level, rebuilt from an empty folder with the flow of commit `8448a8d`
(runs/clean-build.rst): two rows of banks, the ingress at the west end of the band under the north edge, the top's own
logic east of it, and the eviction buses in the channel between the bank columns. The picture
draws M2 to M7; the partitions show as their outlines with the top's M6 and M7 over them. The
placement is in runs/img/sau_top_place.png.

## Status

The RTL is frozen (commit `8efd024`, runs/index.rst). Every level has been routed to GDS and has
had a full `signoff run`. The design is **not signed off**.

`make signoff` was started in a fresh clone with an empty build folder (runs/clean-build.rst).
The bank and the ingress were rebuilt through `make`. The bank came out byte for byte as before,
and `make signoff` signed it off again: SIGNOFF PASS with 28 checks (runs/clean-build.rst). The ingress now ends its
repair stage with a hold pass on the extracted route (commit `a82f116`), and its own sign-off on
this build ends SIGNOFF OPEN with 25 checks passing and slack alone open: setup -1 ps on one scan
input, hold -4.0 ps at SS and -3.8 ps at FF on 2 and 12 endpoints, from -11.9 and -7.7 ps. The
top is being rebuilt on these views, with the kit's slew limit now set at the partitions' pins
(commit `12aafc3`) and a design-rule repair on layer values fitted to the extraction (commit
`8448a8d`). The rebuilt top routes clean and its final stage reads setup +55.6 ps at SS and hold
+8.4 ps at FF, with six pins over the slew limit at SS (runs/clean-build.rst), but the sign-off
command has not yet run on it. The top's sign-off figures below are from its earlier layout
(commit `c7133d6`, SIGNOFF FAIL, runs/route-top.rst, runs/ir-top.rst), which predates both
changes. The table was
last brought up to date with the runs of commits `a82f116` (ingress) and `c7133d6` (top).

Open:
- The top's static IR drop: 4.87% on VDD and 4.50% on VSS against 2.4% (10.5% and 14.2% before
  the finer mesh). The analysis adds the specification's macro estimates to the kit view's own
  macro power instead of using them in its place, so it counts 286 mW for the 48 register files
  where the specification's estimates give 59 mW; with the estimates the same layout reads 1.30%
  and 1.19% (runs/ir-top.rst).
- The top's slew. The earlier layout had 11 data pins at SS up to 398 ps against 320 on eviction
  nets in the channel between the bank columns, and 113 more at the partitions' pins, up to
  933 ps, which neither the flow nor the sign-off checked until the limit was set on the whole
  design. The rebuilt top's final stage reads six pins over the limit at SS, up to 471 ps on a
  net that the functional SDC holds constant and up to 356 ps at five placement buffers
  (runs/clean-build.rst).
- The sign-off of the rebuilt top, which is laid out on the ingress view that the sign-off's
  macros check failed on before.
- The ingress's hold at the skid inputs and `rsp_valid`, and setup of 1 ps on one scan input in
  function (signoff/pending).
- Flat timing across the hierarchy on the earlier layouts: hold -13.1 ps at FF from `rsp_ready`
  into the ingress, setup -45.5 ps at SS from a top scan input into an ingress scan input in
  function, and, with the new slew check, 744 pins over the limit at SS inside the partitions.
- `make signoff` from a clean checkout has built every level's layout and signed off the bank,
  but the sign-off command on the ingress and the top and the own checks on the rebuilt set
  remain.
- The ECO revision.
- Four mutant survivors that no test at the ports can show (doc/verification.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 (bound by the busy bank's one update a cycle) | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), placed | setup met | WNS -26 ps bank, -41 ps ingress, +189 ps top; ideal clocks, estimates | runs/place-depth12.rst |
| core clock, routed | setup met | bank +2.4 ps in its sign-off after the ECO; ingress -1 ps on one scan input in its sign-off (layouts of `f111401` and `a82f116`); top met at every corner and mode in its sign-off (through the partitions' views), +47.2 ps at its final stage (layout of `c7133d6`); rebuilt top +55.6 ps at its final stage (runs/clean-build.rst) | runs/bank-eco.rst, runs/ingress-eco.rst, runs/route-top.rst |
| hold at SS and FF | met | bank +4.4 ps FF; ingress -4.0 ps SS, -4.4 ps TT, -3.8 ps FF in its sign-off (layout of `a82f116`, skid inputs, `rsp_valid`); top met in its sign-off (+0.3 ps at FF, layout of `c7133d6`); flat across the hierarchy -13.1 ps at FF (`rsp_ready` into the ingress of `f111401`) | runs/bank-eco.rst, runs/clean-build.rst, runs/route-top.rst, signoff/pending |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | constraints/ |
| utilization of bank and ingress | 52% | bank 51% routed; ingress 55% routed | runs/bank-close.rst, runs/route-first.rst |
| top channels | at most 12 um | at most 11.97 um | runs/place-depth12.rst |
| outline | about 2:1, long edge north | 368.32 x 190.62 um (1.93:1), from the partitions at 52% and 12 um channels; proposed for the limits | top floorplan at commit `ba2c9c1` (doc/specification.rst) |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | runs/place-depth12.rst |
| SLVT share | at most 32% | 10.1% of the unit's cells at placement | runs/place-depth12.rst |
| core skew across the hierarchy | at most 100 ps | 79.1 ps SS, 74.4 ps TT, 73.0 ps FF over 17,575 registers (flat, top with the finer mesh, ingress of `f111401`) | runs/route-top.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | bank 0.49% VDD, 0.54% VSS after its ECO; ingress 0.20%, 0.21%; top 4.87% VDD, 4.50% VSS as the sign-off counts power (open), 1.30% and 1.19% with the specification's macro estimates | runs/bank-eco.rst, runs/ingress-eco.rst, runs/ir-top.rst |
| routing layers | bank M5, ingress M6, top M7, power M8-M9 | set in the flow; the routed bank and ingress use no layer above their own | doc/flow.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% lines, 99.3% branches at the top; mutants pass at every level | runs/function.rst, runs/index.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | bank after its ECO: SIGNOFF PASS (28 checks on the rebuild from an empty folder). Ingress of `a82f116` (rebuilt from an empty folder): SIGNOFF OPEN with 25 checks passing, slack open (setup -1 ps, hold -4.0 ps SS and -3.8 ps FF). Top with the finer mesh: SIGNOFF FAIL with 25 checks passing, slack, clocks, drc and lvs among them; macros failed (the ingress view changed since the top was laid out); ir, electrical (slew) and levels open | runs/index.rst, runs/bank-eco.rst, runs/clean-build.rst, runs/route-top.rst, signoff/pending |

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
