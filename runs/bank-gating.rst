The bank with gated register-file clocks
========================================

Each register file's ``rclk`` and ``wclk`` now pass through a clock gate of their own in the
macro's wrapper (``sau_macro_clock_gate``, an ICGx8DC), opened by exactly that port's enable
(commit ``1912f16``). We rebuilt the bank from synthesis through global route with the gates
placed at their pins, a tree step that hangs the gates instead of the macro pins, the kit's slew
limit in the bank's SDC, a tie cell for each tag macro and the utilization judged on the placed
database. Every run used four threads and the flow folder of this branch. We stopped before the
detailed route. The last run is commit ``19d86d3``, on main as of ``98a27c6``.

Synthesis and placement
-----------------------

The bank's netlist holds 24 ICGx8DC, one for each of the twelve macros' two clock pins, named
``g_data[i].u_data_ram.u_read_gate.u_icg`` and so on, so the four banks of the top hold 96. Each
drives one macro pin, and its ENA is the net on that macro's ``ren_in`` or ``wen_in``. The
platform bars ICG* from mapping, but instantiated cells stay as they are.

The pin channels hold no rows, so the pdn stage fixes each gate in the first free sites above its
macro's halo, the read gate in the first row and the write gate in the second, centred on the pin
(FIRM, so the placer and the legalizer leave it). The gated nets are 2.7 to 4.8 um long, the
longest where a tap cell pushed the gates of data macro 5 aside.

Slew limit and tie cells
------------------------

The bank's SDC set no slew limit on the design, and the register files' view limits no input
pin. With the kit's 320 ps set on the whole design in both modes, the bank's own electrical
check of the clean build (``signoff run`` on a copy of ``signoff/sau_bank.toml`` outside the
repository whose files point at ``/var/cache/sau-clean/flow/sau_bank``, ``--only electrical``,
output in ``build/signoff-electrical-old``) fails::

    FAIL  electrical   7 of 13 items passed, 42 s
            fail slew/func/SS: 141 pins over; worst g_tag[3].u_tag_ram.u_macro/wmask_in[0] 0.7943 ns (at most 0.32), ...

The same 141 pins fail in both modes at SS, TT and FF. Synthesis gives the bank one TIEHIx1 for
the tag macros' 184 write-mask pins and one TIELOx1 for their 16 unused data bits. The pdn stage
now gives each tag macro its own pair, fixed in the third row above its pin channel. On the global
route of the last run the write masks read at most 75.7 ps and the data bits 11.6 ps, at every
corner.

Utilization and outline
-----------------------

The clean build's bank, sized for its routed area at 52%, placed at 49.6% and so missed the new
window of 50% to 54% on the placed database. ``scripts/check_targets.py`` now judges the placed
database and prints the routed figure beside it; on the clean build's placed bank it fails::

    FAIL utilization sau_bank: placed 49.6% (target 52%, allowed 50 to 54%), routed 50.8%

Sized for the placed area (``cell_growth`` 1.07), the bank was 176 x 48.06 um and placed at
51.6%, but the strip above the data macros fell from 14.2 to 12.3 um. Its global route cleared
only after 11 extra passes, and the incremental route after the design-rule repair had not
converged after 54 minutes (the router was in ``mazeRouteMSMD`` under ``global_route
-end_incremental`` when we stopped it). A two-pass diagnostic route of each tree stage's
database left 445 overflowing cells, against 192 for the clean build and 196 for the outline
below, most of them read data of data macros 4 to 7 crossing a macro.

The die is therefore still sized for the routed area, with the growth that ``clean-build``
measured (13.5%, ``cell_growth`` 1.135): 176 x 49.14 um, placed at 50.4% (50.2% after scan
stitching, which CI checks), 51.7% at global route. With it the top's floorplan stage gives
368.32 x 188.73 um, 69,513 um2 and 1.95:1, inside the locked goals (at most 70,900 um2, 1.8 to
2.2), against 368.32 x 190.35 um with the old bank.

Clock tree
----------

The tree stage takes the gates' clock pins off the clock net and leaves each macro pin on its own
gate. After the tree we tried three ways of hanging the gates, each through global route:

=============================================== ============== ================ ==================
gates hung                                      off the target reset port paths hold at FF,
                                                at the tree    at groute, ps    groute, ps
=============================================== ============== ================ ==================
a buffer per channel on any tree net            0.2 to 6.6 ps  -26.8            +5.0
                                                (channels)
a buffer per channel on the free registers'     5.8 to 13.9 ps -10.6            -9.2
tree only                                       (channels)
one trunk feeding six channel buffers           -0.6 to +7.8   -32.4            +6.1
                                                ps (pins)
trunk, with the port branches set first         -4.2 to +4.8   +0.6             +4.3
                                                ps (pins)
=============================================== ============== ================ ==================

A channel's tap carried up to 90 um of wire. On the trunk above the register groups' clock gates
it delayed the gated registers and with them the mean that the port budgets count from, and on
the free registers' tree it delayed those. The trunk loads the register tree with one buffer, and
shows the cause: the builder leaves the free registers 36 ps early at SS, and the flops that take
``rst_n`` from the port hang on that tree. The bank now sets ``port_branch_balance`` with the
ingress's figures. Its tree step put the free registers within 9 ps of the mean and the reset
flops 20 to 23 ps after it::

    port branch free, after 1 delay cells: clkbuf_regs_0_core_clk   408 registers, ...  -12.4 and 0.2 ps off the mean at SS and FF
    port branch reset, after 0 delay cells: reset_clkbuf_0            8 registers, ...   20.4 and 17.5 ps off the mean at SS and FF

In one run the port branch step hung the eviction register's clock gate on the macro trunk, which
gave it 73 ps of clock slew at TT, so the macro clocks are now hung after the port branches. The
trunk then took ``clknet_0_clk`` as a BUFx16f, and each channel buffer its size (BUFx6f to
BUFx16f), with the macro pins 4.2 ps early to 4.8 ps late on the target of 200.7 ps at SS
(placement parasitics). The gate adds 38 to 41 ps.

After the tree the stage checks every macro clock net. On a copy of the placed database with
the ``rclk`` pins of data macros 0 and 1 swapped between their read gates, it stopped and wrote
no database::

    macro clock net: g_data\[0\].u_data_ram.u_macro/rclk is driven by g_data\[1\].u_data_ram.u_read_gate.u_icg, outside its own wrapper
    macro clock net: g_data\[1\].u_data_ram.u_macro/rclk is driven by g_data\[0\].u_data_ram.u_read_gate.u_icg, outside its own wrapper
    [ERROR FLW-0032] 2 of 24 macro clock pins are not alone on their own gate

Results
-------

Stage figures are the flow's reports (SS and FF in one session). The three-corner figures were
measured on the global route stage's database in a session per corner, with a global route of
their own.

====================================== ======================= =======================
figure                                 ``bank-close``          this run
====================================== ======================= =======================
outline, placed and groute utilization 176 x 49.95 um, 49.6%,  176 x 49.14 um, 50.4%,
                                       50.8% routed            51.7%
setup at SS, tree stage                +6.6 ps                 -7.9 ps
setup at SS, global route              +1.3 ps                 -3.5 ps (3 endpoints)
hold at SS and FF, global route        +18.5 ps, +9.3 ps       +6.5 ps, +4.3 ps
per corner, SS / TT / FF               not measured            setup -6.0 / +43.3 /
                                                               +64.3 ps, hold +5.8 /
                                                               +5.3 / +1.2 ps
global route overflow                  0                       0
macro pins against the target, tree    7 to 24 ps              -4.2 to +4.8 ps
macro lead at global route, SS         not measured            62 to 69 ps data, 39 to
                                                               46 ps tag macros
macro clock pin slew, SS / TT          up to 68 ps TT (routed) 37.9 / 27.1 ps
gate clock pin slew, SS / TT           no gates                59.2 / 42.6 ps
ENA setup at SS, hold at FF            no gates                +74.1 ps, +109.5 ps
tag write-mask slew                    794 ps                  75.7 ps
clock pin slew at TT, worst            not measured            55.5 ps (a register leaf)
====================================== ======================= =======================

The setup misses left at global route are eviction outputs (``evict_data[436]`` -3.5 ps,
``[415]`` -0.9 ps, ``[429]`` -0.4 ps), which the bank's repair stage handles on the routed
layout with SLVT registers. No slew, capacitance or fanout limit is broken at any corner. At
global route the tag macros' lead is 14 to 21 ps under the target and the data macros' 2 to 9 ps
over it, because the tree stage times the trunk's long wires as M5 and the router takes other
layers. Hold at FF (+1.2 ps in a session of its own) includes every macro input.

The top on this bank
--------------------

To see the top's floorplan, grid and placement on the new outline before the bank is routed, we
ran the top from synthesis through global route (commit ``c4d85aa``, eight threads at low
priority) on views of this bank written from its global route stage's database with placement
estimates in place of extracted parasitics (a copy of the view script, not committed), with the
ingress views of ``clean-build``. Its timing is a trial only, since the bank's clock insertion in
such a view is not the routed one. The partition figures are the tree stage's, as the flow
reports them (bank view insertion 240.9 ps routed, 293.9 ps in the interim view).

========================================== ===================== =====================
figure                                      ``clean-build`` top   this trial
========================================== ===================== =====================
die                                         368.32 x 190.62 um    368.32 x 188.73 um
partitions' flops against the top's mean    +2.6 to +9.6 ps       -1.4 to +3.4 ps
setup at SS, tree stage                     +126.8 ps             +114.1 ps
setup at SS, global route                   n/a                   +81.8 ps
hold at FF, global route                    n/a                   +10.0 ps
global route overflow                       0                     0
========================================== ===================== =====================

The top's grid of M6 straps at 5.4 um over the banks (``ir-top-grid``) is in this trial. The
detailed route has not run on it, so the lone VSS strap 0.11 um below the bank's north-edge pins
is still unjudged by the router.

Routed under the merged tree script
-----------------------------------

We rebuilt the bank in the main build from its tree stage with the merged ``cts.tcl`` (commit
``a7804c0`` and later), four threads except the detailed route at eight. The tree and global
route gave the same figures as above: every macro clock pin alone on its own gate at 196.6 to
205.5 ps against a target of 200.7 ps, the worst clock pin slew 57.0 ps at SS, global route setup
-3.5 ps and hold +6.5 ps SS and +4.3 ps FF, no overflow.

The detailed route does not end clean on its own. The first run of the router's whole schedule
(the branch's build, same database) reached three markers after pass 22 and then sat on two
from pass 25 to past pass 53 (over two hours), at the east pin edge of ``g_data[2]``'s register
file. The route now runs in pieces (``flow/scripts/route.tcl``). We tried three ways to finish it:

============================================== ==================== =========================
attempt                                        markers              where
============================================== ==================== =========================
whole schedule, one call (branch build)        2 after pass 53      ``g_data[2]`` pin edge
pass 5, then the nets at 86 markers ripped     846, then 181        stopped, worse
pass 22, then the nets at 3 markers ripped     3, 6, then 9         the same three nets
repair stage: pin-strip blockages, 115 nets    7                    ``g_data[2]``'s NE corner
============================================== ==================== =========================

Each register file's M4 obstruction stops 0.1 um short of its pin edge, and the macro's supply
rails on M4 reach into that strip. Where no pin stands (the free end of the edge and the gaps
between pin groups) the router ran wires into the strip and never found room. The repair stage
now puts an M4 blockage there (52 over the twelve macros), and routes afresh the nets at the
route's markers (115 nets: those three and the ones the stage's own moves and swaps touch).
Ten passes left seven markers, all within 0.2 um of the north-east corner of ``g_data[2]``'s
register file, where the read data of ``g_data[2]`` and ``g_data[3]`` turn out of the 10 um pin
channel into the logic above. An M4 wire there sits on a track centred on the macro's top edge
(34.176 um, a multiple of the M4 pitch), half over the macro's obstruction.

The repair stage (run of ``d34ea39``) gave setup +5.9 ps and hold +5.2 ps SS and +4.6 ps FF. The
sign-off (``make signoff-sau_bank`` at ``SIGNOFF_J=6``, commit ``d34ea39``) passes 26 checks and
fails two::

  FAIL  routing      5 of 9 items passed
          fail rules/Short/M4: 2 ... g_data[2].u_data_ram.read_data[7] and inst:g_data[2].u_data_ram.u_macro at 86.369 34.176 um, ...
  FAIL  record       11 of 14 items passed
  SIGNOFF FAIL sau_bank (not signed off): 26 passed; failed: routing, record

``record`` fails because the recorded figures came from the top's bench (the bank is now judged
on its own bench) and from the bank before gating; it needs ``--record`` once ``routing``
passes. The other figures of that run:

=================================== =================== =====================
figure                              clean build          gated bank
=================================== =================== =====================
power at TT, ``test=random``         76.9 mW              32.5 mW
IR drop VDD / VSS                    0.489% / 0.536%      0.246% / 0.257%
worst slew, whole design, SS         794 ps (unlimited)   319 ps (limit 320)
setup / hold, func                   +2.4 / +4.4 ps       +5.1 ps SS / +5.0 ps FF
core clock port skew, SS             n/a                  36.7 ps (limit 58.8)
drc (deck on the GDS)                pass                 pass
=================================== =================== =====================

A fourth attempt, outside the flow on the repaired database, put blockages on the M4 track
along each macro's top edge and on the M3 track along its pin edge, and routed the 53 nets at
the new markers afresh in five passes: 538, 93, 74, 15 and 12 markers, at the same corner. It was
not kept.

The corner is where the pdn stage fixes the macro's clock gates. Each data macro's two ICGx8DC
(2.6 um wide) stand in the first row above the macro, astride the pin edge: ``g_data[2]``'s from
85.2 to 87.8 um over the edge at 86.5 um, ``g_data[4]``'s (the other marker of the first route)
from 114.1 to 116.7 um over its edge at 115.4 um. Every wire that leaves the 10 um channel turns
into the rows right there, and the gates' M1 pins take M2 tracks from that turn. The clean-build
bank, without gates, routed clean after 62 passes. The fix is to set the gates back over the
macro body, a few microns from the pin edge, so that the channel's mouth stays free. That moves
them in the pdn stage, so the bank must be rebuilt from there.

The register files' pin edges hold no signal shape in the GDS (the kit's register-file layout
is empty), so the deck passes; the router's own check, which ``routing`` reads, does not.

The top on the routed bank
--------------------------

The top was rebuilt from synthesis on the views of this bank and of the signed-off ingress (main
build, eight threads). Its tree put the partitions' clock pins within -6.1 to +2.2 ps of the
top's mean, and its global route gave setup +110.0 ps and hold +31.4 ps at SS, hold +10.0 ps at
FF, with no overflow on 368.32 x 188.73 um. Its detailed route (eight threads, beside the bank's)
had finished its first pass (8,276 violations) when this was written; the repair stage, the final
stage and the sign-off have not run on it.

Gates set back from the channel's mouth
---------------------------------------

On a branch (commit ``978549c``), the pdn stage places each macro's two clock gates 4 um from the
pin over the macro body (``g_data[2]``'s now from 81.2 to 83.8 um, 2.7 um clear of its edge); the
gated net grows from about 3.5 to 7.1 um for the read gate and 7.5 um for the write gate. The
tree's check of the macro clock nets stopped that build at first: repair had buffered
``g_tag[2]``'s read enable, so the gate's enable net was no longer the one at the macro's
``ren_in``. The check now traces both back through buffers. Run on that tree database, it passes,
and with the read enables of ``g_data[2]`` and ``g_data[3]`` swapped it fails on both pins. Global
route: setup -4.3 ps and hold +17.8 ps at SS, hold +7.3 ps at FF, no overflow, every macro clock
pin within 4.2 ps of its target. Its detailed route (eight threads) was at pass 5 when this was
written, ahead of the route with the gates at the mouth on the same schedule:

=================== ====== ====== ====== ===== ===== =====
pass                0      1      2      3     4     5
=================== ====== ====== ====== ===== ===== =====
gates at the mouth  7,511  2,146  1,726  231   111   86
gates set back      7,167  1,992  1,670  245   59    36
=================== ====== ====== ====== ===== ===== =====

Routed and signed off with the gates set back
---------------------------------------------

The main build took that bank's databases through the global route (commit ``978549c``, the
flow of ``f320264``) and ran ``make bank-abstract`` on from there: the detailed route at eight
threads, the repair stage at four. Router counts, by pass:

=================================== ==========================================================
call                                 violations after each pass
=================================== ==========================================================
detailed route, piece 1 (23 passes)  7,167, 1,992, 1,670, 245, 59, 36, 36, 3, ... 2, 1
piece 2, after ``net2023`` ripped     9, 3, 3, 2
piece 3, after ``net2023`` ripped     10, 4, 4, 3
repair stage, 67 nets ripped at the   1,296, 221, 183, 17, 11, 8, 7, 6, 6, 2
pin-strip blockages (10 passes)
=================================== ==========================================================

The route took 67 minutes and the repair stage 28. Two markers are left (row
``sau_bank:routing``):

- a short on M3 at 86.589, 34.209 um, at the north-east corner of ``g_data[2]``'s register
  file: in the final DEF the write gate's enable runs on the M3 track at x = 86.589 um from
  31.980 to 34.407 um (from the macro's ``wen_in`` up to the rows), and ``read_data[55]`` jogs
  onto the same track from 34.173 to 34.245 um between two M2 wires. The sign-off's trace of the
  GDS finds the same short (row ``sau_bank:lvs``).
- a short on M4 at 115.286, 23.820 um: ``net2023``, the write mask that a BUFx6f drives into
  17 ``wmask_in`` pins of ``g_data[4]``, has a 96 nm M4 piece at y = 23.820 um between two mask
  pins, with a VIA45 at each end; the west via's M4 enclosure reaches 3 nm into the register
  file's obstruction.

So setting the gates back took the repaired route from seven markers to two, and the corner at
the channel's mouth keeps one of them.

Setup at SS after the repair read -2.9 ps, from ``u_tag.addr[6]`` to ``g_tag[3]``'s
``raddr_in[0]``. Timed by hand through that pin on the detailed route's extraction, the worst
path started at ``u_tag.addr[8]`` and kept +20.1 ps; after the repair the arrival at the pin is
17.3 ps later (1,272.7 against 1,255.4 ps) and the macro's read clock 5.8 ps earlier (its channel
buffer 60.9 against 66.1 ps). The repair stage now
extracts its routed layout again in a session of its own and gives each cell on a path under
5 ps at SS its SLVT twin, which keeps footprint and wires, unless a path through it starts at an
input or ends at an output, it is a clock cell, or hold at FF through it falls under 2 ps
(commit ``c112479``). It swapped 17 cells in one round. The bank's LEF and its three Liberty
views came out byte for byte the same as before the swap, so the top built on them stands.

A fifth attempt at the markers ran on a branch: after the repair route, every signal net whose
route guide reaches within 2 um of a marker (212 nets; none on a port path, clock nets kept)
lost its wires and was routed again in ten passes: 1,254, 262, 157, 80, 22, 10, 10, 3, 3, 3. The
same two shorts came back at the same boxes, with a spacing marker at ``g_data[2]``'s pin edge
(86.398, 14.304 um) as a third. It also moved the bank's clock port capacitance in the Liberty
view (8.5176 to 8.5402 fF), which would have rebuilt the top. It was not kept.

A sixth attempt, also on a branch, ran the repair stage's route as two pieces (ten passes, then
five), with the nets at the markers ripped between them: ``read_data[55]``, the write gate's
enable and ``net2023``. The second piece went 51, 5, 5, 3, 3: the same two shorts at the same
boxes and a second short of ``net2023`` on the mask pin strip (115.286, 24.636 um). It was not
kept.

Sign-off, ``signoff run signoff/sau_bank.toml -j 4 --record`` at ``18f0249`` (the layout of
``make bank-abstract`` with the swap)::

  FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: g_data[2].u_data_ram.read_data[55] to g_data[2].u_data_ram.u_write_gate.enable
  PASS  slack        36 of 36 items passed
  OPEN  routing      4 of 7 items passed
          fail rules/Short/M3: 1 ... at 86.589 34.209 um
          fail rules/Short/M4: 1 ... inst:g_data[4].u_data_ram.u_macro and net2023 at 115.286 23.820 um
  SIGNOFF FAIL sau_bank (not signed off): 25 passed; failed: lvs; open: routing

=================================== =====================
figure (that run)                    value
=================================== =====================
setup, func, SS                      +5.2 ps
hold, func, FF / SS                  +4.4 ps / +22.4 ps
power at TT                          32.5 mW (29.8 mW the register files)
IR drop                              0.338% (2.37 mV)
core clock port skew, SS             34.7 ps
clock skew                           66.5 ps
utilization                          51.7% routed
router markers                       2
=================================== =====================

Kept-free channel mouths and mask drivers
-----------------------------------------

We read the demand at the two markers on the placed and globally routed databases of the main
build (flow of ``18f0249``). Each data pin channel carries about 210 pins of each macro, and every
wire leaves it at the north end. The rows start 1.2 um above the macros (the halo), so a wire
that turns west or east over a macro has the halo strip and the first rows for it. Those rows
held the read muxes of the two macros, the write data buffers and the write mask buffers, all
placed by the placer right at the mouth. In a window from 2 um over one macro to 2 um over the
other, from the macros' top to the fourth row, the main build's global route shows:

============ ============== ======= ========= =================
mouth        nets (guides)  cells   cell pins M2 / M3 guides
============ ============== ======= ========= =================
macros 0, 1  296            64      174       388 / 409
macros 2, 3  307            75      200       488 / 420
macros 4, 5  353            81      224       474 / 452
macros 6, 7  267            58      170       350 / 325
============ ============== ======= ========= =================

The two write mask bits reach all 512 mask pins. Repair hung up to 26 pins of one macro's edge on
one buffer, and most of these buffers stood in the first rows straight above the pin edge
(``net2023``'s BUFx6f at 115.594, 35.505 um). Some mask nets crossed macros (``net2031`` from
x = 66 um to ``g_data[4]``). In the final DEF, ``net2023`` comes down M5 on the track at
x = 115.308 um, 80 nm inside the edge, from its buffer to y = 23.820 um and drops there to M4.
That track's VIA45 reaches into the obstruction, which starts 100 nm inside the edge.

The pdn stage now does two things (commit ``caec15f``):

- A placement blockage keeps the first four rows over each data channel's mouth free of cells,
  from 2 um over the west macro to 2 um over the east one. The set-back clock gates stay
  outside it. The blockage is cut around the tap cells, because the legalizer failed on taps
  inside it (DPL-0033, five taps).
- Each eight adjacent mask pins get a BUFx4 of their own, fixed over the channel 2 um from the
  pin edge in the fifth row. That makes 64 buffers, and no mask buffer stands over a pin edge.

The enables of the read and write gates still climb the channel. The router has no per-net
layer range, so we left them to the freed rows.

On the same windows the new global route has 218 to 278 nets (18 to 21% fewer), no cells, and
134 to 283 M2 guides. Figures of the stages, from the flow's reports:

===================================== ======================= =======================
figure                                gates set back          this run
===================================== ======================= =======================
placed utilization (check_targets)    50.4%                   50.5%
setup / hold at the tree, SS / FF     -9.7 / +7.3 ps          +9.3 / +8.4 ps
setup at SS, global route             -4.3 ps                 +8.1 ps
hold at SS / FF, global route         +17.8 / +7.3 ps         +13.2 / +4.5 ps
global route overflow                 0                       0
hold buffers at the tree              147                     274
===================================== ======================= =======================

The detailed route ran at four threads and ended clean in its first piece, after 14 passes
(37 minutes for the router):

=========================== ====================================================================
route                       violations after each pass
=========================== ====================================================================
gates set back (8 threads)  7,167, 1,992, 1,670, 245, 59, 36, 36, 3, ... 2, 1, then two pieces
this run (4 threads)        7,083, 2,010, 1,478, 188, 95, 33, 13, 5, 5, 1, 1, 1, 1, 0
=========================== ====================================================================

The repair stage then undid it twice. It adds the M4 blockages in the pin strips, runs a bare
``check_drc`` and rips every net at its markers. On this clean route that check found 185
markers: 26 where the new blockages meet wires, and 159 that the same check also reports on the
detailed route's own database (end-of-line and spacing marks, most of one net alone). The
sign-off's routing check, run on a copy of that database (``--only routing``, configuration
copy outside the repository), passes every item. Ripping all 92 nets at the 185 markers gave
1,734, 885, 1,949, 1,100, 1,046, 910, 898, 898, 894, 890 in the ten passes. Ripping only the 18
nets at the blockages gave 499, 324, 651, 476, 450, 340, 340 before we stopped it.

The repair stage now leaves the route as the router ended it when no cell moved and the
detailed route left no marker (commit ``127d7af``). Its SLVT swaps keep footprints and wires,
but only ahead of the incremental global route. Run after ``global_route
-start_incremental``, ``-end_incremental`` took the wires off all five nets of the swapped
register ``u_evict.evict_mask[2]``, which the stage then found unrouted (FLW-0051). The port
registers' swap now runs before it. Where the stage does route again, only the nets at the
detailed route's own markers and at the new blockages lose their wires. That narrower rip is
untried on a layout that needs the route, and on this one it did no better than the full rip.

The sign-off's trace of that layout then failed ``lvs`` on its ``wells`` item: the blockages
had kept the fill out of the mouth rows, so their n-wells broke at every mouth, and the stretch
between the mouths of macros 4, 5 and 6, 7 (x = 134.838 um, both n-wells of the first four
rows) reached no tap. The repair stage now removes the mouth blockages after the route and
fills those rows with plain filler, which carries only the rails' M1 (commit ``6b9598e``).

Sign-off, ``signoff run signoff/sau_bank.toml -j 4 --out build/signoff/sau_bank`` (no
``--record``) on that layout::

  FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row sau_bank:lvs: remove the row
  FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row sau_bank:routing: remove the row
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 71.77 ps (at most 60), s8_source[1]$_SDFF_PN0_/CLK; 3 of 1914 pins over
          fail slew/shift/TT: 71.77 ps (at most 60), s8_source[1]$_SDFF_PN0_/CLK; 3 of 1914 pins over
  SIGNOFF FAIL sau_bank (not signed off): 25 passed; failed: routing, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Both shorts are gone and the router's checker finds no marker (``router_violations`` 0). With the
rows ``sau_bank:routing`` and ``sau_bank:lvs`` removed and a row for the clock pins added,
``--only routing,lvs,clocks`` (output in ``build/signoff/sau_bank-recheck``) gives ``PASS lvs``,
``PASS routing`` and ``OPEN clocks``. ``record`` passed too, since the figures match.

=================================== ===================== =====================
figure                              gates set back        this run
=================================== ===================== =====================
router markers (sign-off)           2                     0
lvs                                 1 short               pass
setup, func, SS                     +5.2 ps               +6.8 ps
hold, func, FF / SS                 +4.4 / +22.4 ps       +8.0 / +19.7 ps
power at TT                         32.5 mW               32.5 mW
IR drop                             0.338%                0.271% (VSS, 1.9 mV)
core clock port skew, SS            34.7 ps               24.4 ps
clock pin slew at TT, worst         under 60 ps           71.8 ps (3 pins over)
utilization, routed                 51.7%                 51.8%
cell area without macros            1,672 um2             1,679 um2
wire length                         n/a                   124,811 um
=================================== ===================== =====================

The clock pin slew is the new miss (row ``sau_bank:clocks``). Three pins hang on the free
registers' leaf ``clkbuf_leaf_13_clk_regs``, a BUFx24 at 150.3, 44.3 um. It drives 15 flops of
the FP32 adder's first stage within 10 um of it, and five stragglers that the builder's
clustering left on it, up to 60 um to the west: ``s8_source[1]`` at 90.9, 38.1 um (71.8 ps),
``scan_lockup_1_13`` and ``u_fp32_add.sum[2]`` at 114.8 um (63.6 and 63.1 ps). The tree stage's
leaf upsizing ended at its largest size with 52.2 ps at SS on placement estimates, over its
40 ps target, and went on without a word. Its SLVT twin, tried on the final extraction, gives
71.4 ps, so the cure is in the tree, not the cell. That calls for a new tree and a new detailed
route, which the time left did not allow.

Not run: the bank's views were written (``make bank-abstract``, LEF and the three Liberty views
differ from those of ``18f0249``: the scan ports follow the chains' ends, and the port
capacitances move), but the top was not rebuilt on them, so ``sau_top:levels`` stays open.
Every stage of this build from the pdn stage on ran at four threads from the scripts of
``6b9598e``, in a build folder that started as a copy of the main build's bank.

Far sinks of a register leaf
----------------------------

The builder's clustering (20 sinks within 30 um) left leaf 13 of the free registers with 15
flops of the FP32 adder's first stage within 10 um of its buffer and five sinks up to 60 um
west. The tree stage upsized it to BUFx24, its largest size, and went on over its target::

  leaf slew: clkbuf_leaf_13_clk_regs now BUFx24_ASAP7_75t_L, 67.6 ps to 52.2 ps at SS over 20 pins

The tree stage now treats such a leaf at its cause (commit ``cf6c761``). A leaf that still misses
``clock_leaf_slew`` at its largest size gives up its farthest sinks, one at a time, until it
meets the target, and is sized again from the builder's size. The sinks it gave up join the
nearest leaf of the same clock domain within 30 um that still meets the target with them, or
else get a leaf of their own at their centre (``clkbuf_far_*``), fed from the old leaf's input
net. After the port branches every leaf is checked again, and the stage stops with FLW-0033 if
one misses at its largest size. The change is in the shared tree script, inside the step that
only a level with ``clock_leaf_slew`` runs. On this bank it gives::

  leaf slew: clkbuf_leaf_13_clk_regs drops 1 far sinks, now BUFx16f_ASAP7_75t_L, 35.6 ps at SS over 19 pins (s8_source\[1\]$_SDFF_PN0_)
  leaf slew: 1 far sinks at 91.0 38.2 um now on clkbuf_far_0 (BUFx4_ASAP7_75t_L), 14.2 ps at SS
  leaf slew: every leaf within 40 ps at SS

No leaf of the free registers stands within 30 um of ``s8_source[1]``, so it has a BUFx4 of its
own, fed from ``clknet_1_1_0_clk_regs`` (driver at 113.0, 36.7 um). Dropping that one sink was
enough: the two stragglers at 114.8 um stay on leaf 13. Two trials on the way were not kept:

- The first took the builder's delay buffer ``delaybuf_1_core_clk`` as the neighbour. The port
  branch step removes those buffers and destroys their output net, so a neighbour must now drive
  clock pins only, and a delay buffer never qualifies. We stopped that run at the tree.
- The second gave ``s8_source[1]`` its own leaf, and the port branch step then hung the reset
  flops' leaf ``reset_clkbuf_0`` on it, 56 um away. At global route that leaf's wire took
  68.5 ps at SS, the BUFx4 leaf saw 52.6 ps at its flop at SS, and setup fell to +2.2 ps on
  ``evt_hit``. A leaf of far sinks is now left out of the nets that the port branches, the
  reset leaves and the macro trunk may hang on, and ``reset_clkbuf_0`` went back to the net it
  had before (20.1 ps after the mean at SS, 20.0 before).

With ``clock_leaf_slew`` set to 5 ps in a copy of the bank's settings outside the repository,
the tree stage ran on the same placed database for 98 minutes, nearly all of them in the
far-sink step. It took sinks off 161 leaves, gave 178 groups of them leaves of their own, and
then stopped without writing a database::

  [ERROR FLW-0033] 343 clock leaves miss the 5 ps slew target at SS at their largest size

We read the slews in a session per corner on the tree stage's database (placement parasitics)
and on the global route stage's database with a global route of its own, over every clock pin
of flops, latches, clock gates and macros (scripts in ``build/analysis/bankclock``). The
register tree below leaves out the clock pins of the macro gates, which the channel buffers drive
and which read at most 41.5 ps at TT on the tree's database in both runs (43.7 ps at global
route).

=========================================== ===================== =====================
figure                                      before (``6b9598e``)  this run
=========================================== ===================== =====================
leaf 13                                     BUFx24, 20 pins       BUFx16f, 19 pins
register tree clock pins, tree, SS / TT     52.2 / 47.9 ps        38.8 / 29.8 ps
register tree clock pins, groute, SS / TT   72.2 / 68.0 ps        47.7 / 41.5 ps
``s8_source[1]`` clock pin, groute, TT      68.0 ps               9.8 ps
setup at SS, tree / groute                  +9.3 / +8.1 ps        +8.8 / +3.0 ps
hold at SS, tree / groute                   +16.4 / +13.2 ps      +16.1 / +7.5 ps
hold at FF, tree / groute                   +8.4 / +4.5 ps        +8.4 / +9.0 ps
hold buffers at the tree                    274                   273
global route overflow                       0                     0
=========================================== ===================== =====================

The setup path at global route is the same in both runs, ``evict_mask[2]`` to its output, with
the same data arrival (428.5 ps). Its required time fell by 5.1 ps because the SDC's reference
register, the one nearest the registers' mean arrival, changed from ``s9_addr[24]`` to
``s9_addr[25]``, whose clock arrives earlier on the global route's estimate.
``s8_source[1]`` now sees its clock 41 ps before the mean at SS (236.3 against 277.1 ps at the
tree). Its paths at the tree keep +381.5 ps of setup in and +192.1 ps out, and +90.9 ps of hold
in and +9.9 ps out at FF (into ``u_fp32_add.sum[2]``).

The detailed route of the new tree ran at four threads in its three pieces (22, 3 and 3
passes, 74 minutes). It followed the last run's route closely, then kept four markers from pass
11 on, all on ``net2565``, a write data net from its BUFx16f at 83.3, 35.9 um to ``wdata_in[13]``
and ``wdata_in[45]`` of data macros 0 and 1::

  violation type: Short
  	srcs: inst:g_data\[1\].u_data_ram.u_macro net:net2565
  	bbox = (67.7080, 19.0560) - (67.8110, 19.0800) on Layer M4
  violation type: Short
  	srcs: net:VSS net:net2565
  	bbox = (67.6560, 19.0560) - (67.8110, 19.0800) on Layer M4

Both pairs sit in the M4 strip along macro 1's west pin edge, where its supply rails reach into
the strip, at y = 13.7 and 19.1 um. Ripping the net between the pieces gave 8 and then the same
4 in both later pieces.

========================= =====================================================================
route                     violations after each pass
========================= =====================================================================
last run (``6b9598e``)    7,083, 2,010, 1,478, 188, 95, 33, 13, 5, 5, 1, 1, 1, 1, 0
this run, first piece     7,240, 1,931, 1,737, 187, 87, 18, 18, 6, 6, 5, 5, 4, then 4 to pass 22
this run, two more pieces 8, 8, 4, then 8, 8, 4
========================= =====================================================================

The repair stage extracted the detailed route first (``eco_before.spef``): setup +4.2 ps at SS,
hold +10.2 ps at SS and +8.3 ps at FF. We timed that layout with that extraction in a session per
corner, as above. The same reading on the last run's final layout and extraction gives the
sign-off's figures exactly (71.8, 63.6 and 63.1 ps at TT), so we take it as a fair measure,
though it is not the sign-off:

=========================================== ===================== =====================
clock pin slew, routed and extracted        last run, final       this run, droute
=========================================== ===================== =====================
worst at TT, every clock pin                71.8 ps               41.3 ps (a macro gate)
worst at TT, register tree                  71.8 ps               38.0 ps
leaf 13's pins at TT                        up to 71.8 ps         up to 38.0 ps
``s8_source[1]`` at TT                      71.8 ps               10.1 ps
worst at SS, register tree                  n/a                   44.1 ps
=========================================== ===================== =====================

The repair stage then put 52 blockages on M4 in the pin strips and routed 18 nets afresh, those
at the markers and those that the blockages met. Its first piece stopped once on DRT-1231 at
``u_input.g_entry[0].stored[31]``'s scan enable and ran again. Its ten passes gave 382, 292,
272, 159, 152 and then 151 five times, and the stage wrote its database with 151 violations left
(``build/flow/sau_bank/logs/14_eco.log``, 21 minutes). Like the two reroutes of the last run (890
and 340 markers), this narrower one did not converge. The final stage, ``make bank-abstract``
and the sign-off did not run, so the bank has no final database, views or sign-off on the new
tree.

Router markers that the database does not hold
----------------------------------------------

The four markers of the split leaf's route are not in its database. The database holds
``net2565`` as an M5 wire at x = 67.5 um with two VIA45s and short M4 pieces to the pins at
67.62 um, and nothing of it east of the pin edge, where the markers lie (67.656 to 67.811 um,
on rail tracks that moved from piece to piece: 19.06, 13.68, 14.40 and 18.62 um). A bare
``check_drc`` on ``13_droute.odb`` (52 s at four threads) gave 156 markers, the read-back kind
of the section above, none of them on ``net2565``. On the 18f0249 route the same check flags
``net2023``, the real short into data macro 4's obstruction that failed that bank's sign-off.

So the repair stage now routes again only when a cell moved or a net at the router's last
markers is also flagged by that check (commit ``ca02a0e``). On the split leaf's route it logged::

  route: net2565 has router markers that the database check does not show
  route: no cell moved and no marker of the detailed route is in the database, so its wires stay

It swapped one port register to SLVT, and then the final stage and ``make bank-abstract`` ran.
The stage took five minutes. The bank's detailed route is now pinned at four threads in
``flow/flow.mk``, the count at which this route was made. The sign-off (``signoff run
signoff/sau_bank.toml -j 4``, 6 minutes, commit ``ca02a0e`` with the row ``sau_bank:clocks``
still listed) passed every check but ``clocks``, which failed only because nothing failed under
that row any more. With the row removed, ``--only clocks`` passes:

======================================= ========================= =========================
figure (sign-off)                       ``6b9598e``               split leaf, ``ca02a0e``
======================================= ========================= =========================
worst clock pin slew at TT              71.8 ps                   38.0 ps (``u_fp32_add.sum[2]``)
clock skew                              not read                  73.5 ps
setup at SS                             +6.8 ps                   +7.2 ps (output), +8.6 ps
hold at FF                              +8.0 ps                   +8.5 ps
router markers, routing check           0, pass                   4 (not in the database), pass
IR drop, worse rail                     0.271%                    0.257% (VSS)
power at TT                             32.5 mW                   32.5 mW
======================================= ========================= =========================

The sign-off's mutation check passes and names two survivors of its draw: number 14,
``!s10_valid`` stuck at 1 in ``u_walker.bank_empty``, and number 93, the victim tree's reset
value stuck at 1. Both are the walk start and pseudo-LRU reset mutants that the verification
plan lists as having no effect at the ports (section *Mutants without an effect at the ports*).

.. image:: img/sau_bank_layout.png

The signed-off bank (``make bank-image``, M2 to M5): the twelve register files in their row at the
south edge, the logic above them.

Not done
--------

- The top on the new bank views, and with it ``sau_top:levels``.
