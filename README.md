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

The RTL is frozen (commit `8efd024`, runs/index.rst). Every level has been routed to GDS and has
had a full `signoff run`. The design is **not signed off**.

`make signoff` has run through every step in a fresh clone with an empty build folder
(runs/clean-build.rst): the bank SIGNOFF PASS with 28 checks, the ingress SIGNOFF OPEN with 26
checks passing and slack alone open (setup -1 ps on one scan input, hold -4.4 ps at TT), flat
skew, the scan shift simulation and the four-state reset simulation pass, and flat timing meets
setup and hold across the hierarchy at SS and FF in both modes. The top, rebuilt with a buffer
beside each partition output left over the slew limit (commit `aa7052c`), passes 27 checks of its
sign-off, slack, electrical, clocks, drc and lvs among them. That run failed only on the pending
row of the slew misses that it closed, which is now removed, so the top stands open on its IR
drop and on the ingress's slack (levels).

Open:
- The top's static IR drop: 4.88% on VDD and 4.50% on VSS against 2.4%. The specification gives
  1.6 and 0.5 mW as the macros' power, the locked limits state them as `macro_mw`, and the
  sign-off adds that to the kit view's own macro power (4.58 mW a macro from its clocks) instead
  of using it in its place, so the check runs at 286 mW for the 48 register files where the
  specification gives 59 mW. With the specification's figures the same grid reads 1.30% and
  1.19% (runs/ir-top.rst). We take this as a limit that misstates the specification.
- The ingress's hold: -4.4 ps at TT and -3.8 ps at FF on skid inputs and `rsp_valid`, and setup
  of 1 ps on one scan input in function. A trial with delay cells closed every slack item but
  broke corner spacing in its route, and was not kept (runs/ingress-eco.rst).
- Flat slew: 564 pins over the limit, all of them the write-mask inputs of one tag macro in each
  bank, held high by a single tie cell over the macro row (794 ps on a constant net). Splitting
  the tie needs a bank rebuild.
- The ECO revision. Its script, SDC, sign-off configuration and `make` targets are in place, and
  `make signoff` now builds and judges it, but no ECO database has been finished. Its global
  route now ends without overflow, with the writeback bus on M6 over bank 0 and on M7 over the
  ingress under its pins. A detailed route trial stopped in its third pass with DRT-1231 on an
  untouched net whose kept wire crossed a new buffer. The edit stage now routes such nets again,
  and the route stage checks pin access before the router and routes in pieces that save their
  wires. The detailed route, final stage and sign-off have not run (runs/eco-top.rst).
- Mutant survivors (doc/verification.rst). The ingress's unit bench catches all 50 of its draw.
  The bank's unit bench leaves three and the top's bench two, none of which a test at the ports
  can show.

The figures below are from the `make signoff` run of runs/clean-build.rst (commits `a82f116` for
the ingress, `aa7052c` for the top) unless a row names another run. `.ci/run` from a fresh clone
with an empty HOME passed at commit `9d21b4f` ("10 passed, 0 failed"); the later commits change
only documents, runs and pending rows.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, bank-balanced stream that hits | at least 4.0 updates a cycle | 4.00 | bench `test=workload` (runs/function.rst) |
| rate on a skewed stream (70% to one bank) | follows `QUEUE_DEPTH` | 1.41 at depth 8 and 12 (bound by the busy bank's one update a cycle) | bench `test=skewed` (runs/function.rst) |
| core clock, 1.176 ns at SS (0.63 V, 100 C), placed | setup met | WNS -26 ps bank, -41 ps ingress, +189 ps top; ideal clocks, estimates | runs/place-depth12.rst |
| core clock, routed | setup met | bank +2.4 ps in its sign-off; ingress -1 ps on one scan input in function; top +55.6 ps at SS in its sign-off (through the partitions' views); flat across the hierarchy +18.3 ps at SS | runs/bank-eco.rst, runs/clean-build.rst |
| hold at SS and FF | met | bank +4.4 ps FF; ingress -4.0 ps SS, -4.4 ps TT, -3.8 ps FF (skid inputs, `rsp_valid`); top +4.2 ps in its sign-off; flat across the hierarchy +25.3 ps SS, +4.0 ps FF | runs/bank-eco.rst, runs/clean-build.rst, signoff/pending |
| setup / hold uncertainty, OCV | 35 / 8 ps, 5%, 10% on macros | in the SDC | constraints/ |
| utilization of bank and ingress | 52% | bank 51% routed; ingress 55% routed | runs/bank-close.rst, runs/route-first.rst |
| top channels | at most 12 um | at most 11.97 um | runs/place-depth12.rst |
| outline | about 2:1, long edge north | 368.32 x 190.62 um (1.93:1), from the partitions at 52% and 12 um channels; proposed for the limits | top floorplan at commit `ba2c9c1` (doc/specification.rst) |
| cells as placed | about 113,000 | 82,152 standard cells (95,515 with taps), 48 macros | runs/place-depth12.rst |
| SLVT share | at most 32% | 13.7% of the unit's 89,872 logic cells, routed | runs/clean-build.rst |
| core skew across the hierarchy | at most 100 ps | 91.2 ps SS, 60.5 ps TT, 52.1 ps FF over 17,574 registers (flat) | runs/clean-build.rst |
| static IR drop | 3% per rail (2.4% top, 0.6% partition) | bank 0.49% VDD, 0.54% VSS; ingress 0.20%, 0.21%; top 4.88% VDD, 4.50% VSS as the sign-off counts power (open), 1.30% and 1.19% with the specification's macro estimates on the earlier layout | runs/bank-eco.rst, runs/clean-build.rst, runs/ir-top.rst |
| routing layers | bank M5, ingress M6, top M7, power M8-M9 | set in the flow; the routed bank and ingress use no layer above their own | doc/flow.rst |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% lines, 99.3% branches at the top; mutants pass at every level | runs/function.rst, runs/index.rst |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | bank: SIGNOFF PASS (28 checks). Ingress: SIGNOFF OPEN with 26 checks passing, slack open. Top (`aa7052c`): 27 checks passing, ir and levels open; its verdict read FAIL on the stale electrical row, now removed. ECO revision: not run | runs/clean-build.rst, runs/eco-top.rst, signoff/pending |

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
