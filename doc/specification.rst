Scatter-add update cache: specification
=======================================

The scatter-add update cache (SAU) sits in each accelerator tile beside the network router. It
takes scatter updates (FP32 add, INT32 add, count) to 32-bit words, combines them in four cache
banks, and writes partial sums back by 64-byte sector, with a word mask, to the memory-side
atomic unit. A miss allocates a line without a fill. The unit is built in ASAP7 for 850 MHz at
the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports is specified in *Interface of the scatter-add update cache*. The
bank's pipeline is specified in *Bank partition*, the ingress in *Ingress partition* and the
top's own logic in *Top level*. This document gives the structure, the clocking, the floorplan
and the budgets that the layout is built to.

Levels
------

We build three levels. The bank is hardened once and placed four times.

=============== ========= ======= ============== ===============================================
level            hardened  copies  planned cells  units
=============== ========= ======= ============== ===============================================
``sau_bank``     yes       4       21,000         input buffer, tag stage, replacement, forward
                                                  match, INT32 and FP32 adders, dirty tracking,
                                                  eviction, flush walker, 12 macros
``sau_ingress``  yes       1       19,000         input skid, lane unpack, configuration
                                                  decode, counters, response link, 4x4
                                                  crossbar, four steering queues
``sau_top``      top       1       10,000 own     writeback arbiter, sector egress buffer,
                                                  credit counter, fence completion, reset
                                                  synchronizer
=============== ========= ======= ============== ===============================================

Together that was planned as about 113,000 cells and 48 macros as placed. The size parameter is
``QUEUE_DEPTH`` of ``sau_ingress`` (entries per steering queue), planned at 8 and allowed from 6
to 12. The top sets no parameter of a partition, so a bank does not know its own index, and the
top adds the bank bits to each sector address.

The first synthesis came out smaller than planned. At depth 8 the unit placed about 77,000
standard cells without taps, so we set ``QUEUE_DEPTH`` to 12, the deepest allowed and nearest the
plan. We neither pad nor cut function to reach the plan, and take these corrected sizes, from
the placement run with depth 12 (see the run records):

=============== ============== ============== ============================================
level            planned        corrected      reason
=============== ============== ============== ============================================
``sau_bank``     21,000         11,400         the datapath is one 32-bit lane a cycle; the
                                               storage is in the 12 macros
``sau_ingress``  19,000         20,200         four 12-entry queues with four write ports
``sau_top``      10,000 own     16,300 own     eight 560-bit egress entries and the output
                                               register are 5,040 flops
unit             113,000        82,100         4 banks, ingress and top; 95,500 with taps
=============== ============== ============== ============================================

The wrappers are ``sau_data_ram`` (the 128x64 register file), ``sau_tag_ram`` (the 32x46
register file), ``sau_clock_gate`` (the kit's ICGx1 with its test enable on ``scan_en``),
``sau_macro_clock_gate`` (the kit's ICGx8DC, for one register-file clock pin, also with its test
enable on ``scan_en``) and ``sau_sync`` (a two-flop reset synchronizer).

Storage
-------

Each bank holds 32 sets of four ways of 16 words. The data row of a line is {way, set}, so a
data macro has 128 rows. Macro m holds words 2m and 2m+1 of every line, and a line is one row
across all eight macros. Each way has one tag macro, indexed by set, whose 46-bit word holds:

=========== =========================================
bits         field
=========== =========================================
[18:0]       tag, A[29:11]
[19]         valid
[35:20]      dirty mask, one bit per word
[41:36]      writeback op {region code, op}
[45:42]      zero
=========== =========================================

A word whose dirty bit is clear reads as zero whatever the data macro holds, which is what
lets a miss allocate without a fill.

Pipeline
--------

Edge numbers count from the clock edge at which a beat is captured at the SAU's input. With
empty queues and no stall, an update's sum is written at edge 12.

======= ============================================================ ==========
edge     stage                                                        level
======= ============================================================ ==========
0        input register (skid buffer)                                 ingress
1        lane unpack, configuration decode, region code read          ingress
2        crossbar, steering queue write                               ingress
3        queue head to the bank port register                         ingress
4        bank input buffer (credit link, four entries)                bank
5        tag macros read the set                                      bank
6        tag compare, way, victim choice, tag bypass                  bank
7        data macros read the row, tag write (dirty bit or new tag)   bank
8        operand: word half, forward match, zero for a clean word     bank
9-11     adder: FP32 in three stages, INT32 in the first              bank
12       sum written to its data macro with a 32-bit mask             bank
======= ============================================================ ==========

The hazard rules follow from the read at edge t and the write at t+5 in the data macros, and
from the tag read at edge 5 and write at edge 7. They are given in *Bank partition*.

Clocks and modes
----------------

There is one clock, on port ``clk``. The SDC names it per mode.

======== ================ ========= ===================================
mode      clock on clk     period    case analysis
======== ================ ========= ===================================
func      ``core_clk``     1.176 ns  ``scan_en`` = 0, ``test_mode`` = 0
shift     ``scan_clk``     10.0 ns   ``scan_en`` = 1, ``test_mode`` = 1
======== ================ ========= ===================================

- Setup uncertainty is 35 ps and hold uncertainty 8 ps. We derate every cell and net by 5%
  early and late, and the macros by 10%, because they have a typical timing view only. Setup is
  met at SS, hold at SS and FF.
- Each partition builds its own clock tree. The top drives the partitions' ``clk`` pins from a
  root near the south edge and balances them against the insertion delay of their views. Core
  skew across the hierarchy is at most 100 ps.
- The SRAM clock pins are taken off the macro tree and hung on the register tree, about 60 ps
  early, so that the macros' 50 ps hold on their inputs is met without buffer chains.
- Each register file's ``rclk`` and ``wclk`` pass through a clock gate of their own inside the
  wrapper, enabled by exactly the net that drives that macro's ``ren_in`` or ``wen_in``. Every
  access kind therefore clocks the macro: reads and writes of updates, the re-reads at wait
  edges, eviction reads, and the flush walker's reads and clears. The kit's register-file view
  charges its access energy on every clock edge whether the port is enabled or not, so free
  macro clocks would cost 4.6 mW a macro. The gate is an ICGx8DC, because an ICGx1 into a 25 fF
  clock pin gives about 270 ps of slew at SS. The tree hangs each gate's clock pin, one gate per
  macro pin, with the 60 ps lead measured at the macro pin.
- Clock gates sit on every register group of 32 bits or more that has an enable: queue
  entries, egress entries, the eviction register, the region table and the counters.
- Full scan in 16 chains of about equal length: two in each bank, four in the ingress and four
  in the top. No chain ends on a synchronizer's first stage.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously. It clears both stages of
``sau_sync`` in the top at once, and the synchronizer output rises at the second rising edge of
``clk`` after ``rst_n`` rises. The output, or ``rst_n`` itself when ``test_mode`` is 1, drives
each partition's ``rst_n``, so a partition's reset is low within one cycle of the fall of
``rst_n``. Each partition registers it once more and uses the registered copy as a synchronous
reset. The flops that drive a port's ready, valid or credit take the partition's ``rst_n``
directly, a cycle ahead of the logic behind them, so no port accepts or offers a transfer while
the logic behind it is in reset. The synchronizer's flops are the only ones with an
asynchronous clear, and they are not scan flops.

The minimum reset length is 8 rising edges of ``clk`` with ``rst_n`` low. In function the
partitions' reset can miss the first of them and stays low for two more edges after ``rst_n``
rises, and the partition register delays it by one, so the port flops and the logic of every
partition each see at least nine edges of reset, which clears every pipeline valid bit, credit
count and handshake. The tag walk after reset takes 32 cycles and is not part of the reset
length: the banks return their credits only when it is over.

Floorplan
---------

The die is a rectangle of about 2:1 with the long edge north. The plan drew it at about
370 x 188 um. With the partitions at 52% utilization (the bank sized for its routed area, the
ingress for its scan netlist) and 12 um channels, it comes to 368.32 x 190.62 um (1.93:1),
which we propose as the outline for the limits. The top's floorplan stage computes it from the
partitions' views: two bank columns of 176 um with a 12 um channel and 2.16 um margins, and, from
south to north, a 12 um strip, two bank rows of 49.95 um with 12 um channels, the 42.66 um band
of the ingress, and a 12 um north strip.

::

   north edge: [ in_* | rsp_* |            wb_* (east end)            ]
   +----------------------------------------------------------------+
   | north strip, 12 um: pin escape and ECO routing                 |
   | sau_ingress  ~170 x 26          | top logic ~180 x 26 (egress) |
   +----------------------------------------------------------------+ 12 um channel
   | bank0  ~176 x 56                | bank1  ~176 x 56             |
   +----------------------------------------------------------------+ 12 um channel
   | bank2  ~176 x 56                | bank3  ~176 x 56             |
   +----------------------------------------------------------------+ 12 um channel
   south edge: clk, rst_n, scan_en, test_mode, scan_in, scan_out

The partition sizes follow from 52% utilization, counting macros. The plan estimated them from
about 0.12 um2 a cell; the flow sizes each partition's height from its synthesized area, scan
flops counted, at the plan's width. The 52% holds for the placed bank within two points (50% to
54%). The bank adds 13.5% to its cell area for the tree, repair and hold buffers, so that its
routed design sits at the target and the placed one at 50.4%: every horizontal wire of the bank
crosses in the strip above its macro row, and routing attempts at the smaller heights did not
converge (``runs/route-bank.rst``, ``runs/bank-gating.rst``). With the bank at 176 x 49.14 um the
top's floorplan stage gives 368.32 x 188.73 um (1.95:1, 69,513 um2).

=============== ============ ================ =============== ============== ================
level            plan cells   plan cell area   macro area       plan outline   built outline
=============== ============ ================ =============== ============== ================
``sau_bank``     21,000       2,520 um2        2,656 um2        176 x 56 um    176 x 49.14 um
``sau_ingress``  19,000       2,280 um2        none             170 x 26 um    170 x 42.66 um
=============== ============ ================ =============== ============== ================

The macro area of a bank is eight 8.36 x 33.6 um data macros (2,247 um2) and four
6.08 x 16.8 um tag macros (409 um2). The top's own 10,000 cells (about 1,200 um2) sit in a
180 x 26 um region, a quarter full, which leaves room for the ECO's repeaters.

Bank
~~~~

The eight data macros lie in one row along the bank's south edge, in mirrored pairs, so that
each pair's pins face a shared channel of about 10 um. The four tag macros sit at the west end
of the row, also in a mirrored pair of pairs. A pair of data macros with its channel is about
27 um wide and a pair of tag macros about 22 um, so the row is about 150 um long. The datapath
lies above the row, and the ports lie on the bank's north edge. All four copies are placed R0.

Channels and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Channels between partitions are at most 12 um wide and hold only the top's repeaters and
  clock buffers.
- The bank routes on M1 to M5, its power included. The ingress routes on M1 to M6, and the
  top on M1 to M7, with M8 and M9 for power. The top therefore crosses the banks on M6 and M7
  and the ingress on M7, and the lower banks' ports reach the north band on M7 over the upper
  banks.
- Eviction buses: bank1's and bank3's go north over bank1 on M7. Bank0's runs east on M6 over
  bank0 and in the north channel. Bank2's runs east along the middle channel and on M6 over
  bank2 and bank3, then north over bank1 on M7.

North edge
~~~~~~~~~~

The north edge carries 886 pins in the router's order, west to east: ingress (258), response
(66) and writeback (562). Each group is packed at one uniform pitch of about 0.2 um on the M5
and M7 tracks, so the three groups take about 177 um of the 370 um edge. In the base revision
the writeback group sits at the east end. The ingress partition's ``in_*`` and ``rsp_*`` pins
lie midway between their base and ECO positions, so each revision jogs about 55 um in the
north strip. The egress output register stands in the west half of the top logic region, within
90 um of its west side and near the middle of the edge, so every writeback pin of either revision
is within about 270 um of it. Packed into 30 um there, it drew the muxes of all eight entries
into one corner, whose first global route overflowed by up to 3,000 tracks a gcell column.

Track budget of the north band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision the 562 writeback pins stand at x = 2 to 110 um, over the ingress, while the
egress output register stays in the band east of it (x above 172 um). Every writeback bit
therefore crosses each vertical cut between its pin and the ingress's east edge. The 324 ingress
and response links jog about 54 um east in the north strip, from the ingress's pins to their
own. Over the ingress the top may route on M7 only, since the ingress's view obstructs M1 to M6,
and over bank 0 on M6 and M7. M1 holds only cell pins, since the top's signal layers are M2 to
M7.

We count, at named cuts, the tracks of each layer that crosses the cut, less those under a
supply strap (with the layer's spacing on each side), those inside a partition's obstruction,
and those taken by the wires of the base layout that the ECO keeps. The figures come from
``make eco-budget`` on the base top of the rebuild from an empty folder (run record *Building
from an empty folder*), with the ECO's pin order. A vertical cut spans the north strip
(12.15 um), the band of the ingress (no track free), the channel under the ingress (11.88 um)
and bank 0, where only M6 is free.

================================== ================================ ======= ======= =======
vertical cut                       links that must cross            strip   channel bank 0
================================== ================================ ======= ======= =======
x = 56 um, middle of writeback     writeback 281                    661     584     720
x = 110 um, writeback to ingress   writeback 562, ingress 258,      661     353     716
                                   response 23
x = 135 um, middle of ingress      writeback 562, ingress 129,      661     317     713
                                   response 66
x = 160 um, ingress to response    writeback 562, response 66       660     266     674
x = 171 um, east edge of ingress   writeback 562, response 5        660     262     665
================================== ================================ ======= ======= =======

Free tracks in the strip are M2, M4 and M6 together (234, 252 and 175 at x = 56 um), and in the
channel the same layers less the base's own wires there, mostly bank 0's eviction bus, which
runs east in the channel on M4 and M6 (338 of 741 tracks taken at x = 110 um, 429 at 171 um).
Over bank 0 the base uses M6 hardly at all.

The horizontal cut through the middle of the ingress (y = 157 um) has M7 alone:

========================= ======= ============ ======= ==============================
segment                   tracks  under straps free    writeback bits under their pins
========================= ======= ============ ======= ==============================
x = 2 to 110 um           1,684   200          1,482   562
x = 110 to 160 um         774     100          674     none
x = 160 to 172 um         198     20           177     none
========================= ======= ============ ======= ==============================

The budget sets the ECO's routes:

- The north strip is left to the ingress and response links and to the pins' escapes. At most
  281 links cross a cut there, against 660 free tracks.
- The writeback bus runs west on M6 over bank 0 (665 to 720 free tracks) and in what the channel
  has left (262 to 584), then north on M7 under its own pins across the ingress (562 of 1,482
  free tracks). Had it also taken the strip, 843 links would cross x = 110 um there against 661
  tracks.
- Each writeback port buffer stands in the channel's upper rows under its pin, so that the port
  net is a straight M7 wire over the ingress and the strip's rows under the pins keep no cell.
- The ECO's repeaters add no crossing. They stand in the band east of the ingress and in the
  channel's rows.

In the base revision the ingress and response links jog west in the strip (258 at x = 52 um,
against 660 free tracks), and the writeback group leaves the egress straight north at the east
end, so no cut of the band carries it.

The global router counts the layer above a partition's highest obstruction short (M7 over the
ingress, M6 over the banks), so the ECO's global route sees the partitions through views that
leave those layers to their tracks (*Physical flow*, section ECO revision).

Timing budgets
--------------

========================================== =============================================
budget                                     value
========================================== =============================================
period less setup uncertainty              1,176 - 35 = 1,141 ps
ingress input (``in_*``)                   470 ps outside, so 671 ps to the first flop
writeback and response outputs             470 ps outside
``in_ready``, ``rsp_ready``, ``wb_credit`` 420 ps outside
partition port path                        at most 15% of the period (176 ps) inside
top wire between partitions                the remaining 85% (1,000 ps)
bank scan ports in function                600 ps outside, the rest of the period inside
hold at partition links, bank ``rst_n``    30 ps held after the mean clock arrival
========================================== =============================================

Port budgets count from the mean clock arrival at the port registers. Each partition's input
and output delays are therefore 1,000 ps, so a port path inside a partition has 176 ps less the
uncertainty.

For hold, every link between partitions starts at a port register, whose clock-to-output and
port buffer keep the old data for at least 30 ps at FF after the mean clock arrival. The bank's
link outputs are held to that (minimum output delay -30 ps) and its link inputs count on it
(minimum input delay 30 ps). With no hold budget at all, the bank's port registers, whose clock
paths carry more wire delay than the mean, left no window between setup at SS and hold at FF
(``runs/route-bank.rst``). Flat timing across the hierarchy checks each boundary as a whole.

The bank's ``rst_n`` counts on the same 30 ps in both modes. In function it leaves the top's
synchronizer, a register. In shift the tester drives it through the synchronizer's bypass, and
the top holds it by delaying that path, which carries no function and has the whole 10 ns period
for setup. The bank's flops that take ``rst_n`` lie on the same paths in both modes, and their
setup in function is short, so padding them for shift would cost the function
(``runs/bank-close.rst``).

Scan ports keep a hold budget of zero, since they can come straight from the top's pins. In
function ``scan_en`` holds every scan flop on its D input, so ``scan_in`` reaches only the
deselected scan input of its chain's first flop and ``scan_out`` carries no function. We still
time them, with a budget instead of an exception. The outside takes 600 ps, which is the top's
470 ps at its own scan pins and about 130 ps for its wire to the bank, and the bank takes the
rest of the period. The links' 176 ps did not cover the wire from a scan pin on the south edge
to the first flop of a chain, which may stand anywhere in the bank. In shift the scan ports have
2 ns outside and 8 ns inside.

The operand stage is the longest in the bank: the macro's clock to output, about 240 ps with
its derate, then the wire across the 150 um macro row, the word-half select and the forward
select, against 1,141 ps. The 30-bit compares against the five older addresses start from
registers in parallel with the read, so only the final select is in series with the macro.

Power
-----

- Banks: M1 and M2 rails and M5 straps, with pins on M5. The straps stand every 5.4 um, and
  every 1.08 um over the tag macros, which feed each supply through eleven thin M4 rails.
  Ingress: M5 and M6. Top: an M8 and M9 mesh that reaches the partitions through M6 and M7.
- The feed points are the chip's bump sites on M9, each rail's about 50 um apart. Each bump is
  modelled as source points along the M9 straps under its pad.
- We estimate the macros at 1.6 mW for each 128x64 and 0.5 mW for each 32x46, so 59 mW for
  the 48 macros, in about 0.07 mm2.
- Static IR drop is within 3% per rail, split as 2.4% at the top and 0.6% in each partition,
  since the drops of the levels add.

Late change
-----------

The ECO revision raises the ingress input delay to 610 ps, the writeback output delay to 590 ps
and the response output delay to 530 ps, and moves the writeback group to the west end of the
north edge, with the other groups shifted east in the router's order. We design the base
layout to absorb it: every partition port is registered, so a partition sees only its own
budgets move; the north strip and channels are kept sparse for repeaters; and the base routing
leaves spare M6 tracks over the upper banks and M7 tracks over the ingress for the moved bus.
The ECO is a script on the routed database. It adds no clock cell and no register stage, and
changes at most 5% of each partition's instances and 20% of the top's.
