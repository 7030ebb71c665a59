Routing the top
===============

The top was built through ``make`` at four threads on the routed bank's views (commit
``cf7516e``) and the views of the ingress rebuilt with the port branch balancing (commit
``e03df73``), each view written in a session of its own. Figures are the flow's own, at SS for
setup and at SS and FF for hold.

Clock tree
----------

On the builder's tree the partitions' flops arrived 25 to 147 ps after the top's registers
(commit ``958ab91``). The tree stage now feeds each partition from a delay chain at the clock
port (doc/flow.rst). Its log, at commit ``c5a9ea7``::

    clock chain: registers' mean 373.3 ps on the port's net, register tree at tap 5 (137.5 ps)
    partition clock: g_bank\[0\].u_bank     repeaters BUFx12_ASAP7_75t_L      +2.8 ps off the top's mean
    partition clock: g_bank\[1\].u_bank     repeaters BUFx12_ASAP7_75t_L      -2.9 ps off the top's mean
    partition clock: g_bank\[2\].u_bank     repeaters BUFx8_ASAP7_75t_L       -0.3 ps off the top's mean
    partition clock: g_bank\[3\].u_bank     repeaters BUFx8_ASAP7_75t_L       -7.3 ps off the top's mean
    partition clock: u_ingress              repeaters BUFx8_ASAP7_75t_L       +6.1 ps off the top's mean

After setup and hold repair (696 hold buffers) and legalization, ``cts_partition_clocks.rpt``::

    partition                pin (ps)  view (ps) flops (ps)   off (ps)
    g_bank\[0\].u_bank          260.9      244.6      505.5       +6.1
    g_bank\[1\].u_bank          256.2      244.6      500.8       +1.3
    g_bank\[2\].u_bank          258.3      244.6      503.0       +3.5
    g_bank\[3\].u_bank          251.4      244.6      496.0       -3.5
    u_ingress                   208.3      301.7      509.9      +10.4
    top registers (mean)                                         499.5

A first version hung the register tree's long root wire directly on a tap of the chain. That
tap then stepped 55 ps instead of 26, and bank 3 could get no closer than 27 ps. The tree now
reaches that wire through a repeater of its own.

Congestion in the band
----------------------

The first global route on the new tree took 21 minutes of extra passes and 977 mm of wire, and
timing before repair read -1,027 ps: an OA211 leg of the writeback mux drove 83 fF to an OR4
93 um away, which sent its output back to a writeback flop beside the first cell. A global
route without its extra passes (``-congestion_iterations 0 -allow_congestion``) gave the
overflow by 24 um column and 12 um row. The band's rows, with x from 0 at the die's west edge:

=========== =============== =============== =============== ===============
row (um)    x 144 to 168    x 192 to 216    x 216 to 240    x 240 to 264
=========== =============== =============== =============== ===============
168 to 180  0               774             2,716           1,951
156 to 168  11              715             3,062           2,373
144 to 156  385             322             928             1,072
=========== =============== =============== =============== ===============

5,429 of the 6,286 nets in the hot columns were egress logic. The 512 writeback flops, packed
within 30 um of the band's west side, drew the muxes of all eight egress entries into that
corner. With the register over 90 um and the placement density at 0.50 (was 0.60), the same
probe on the new placement left at most 29 in any of the band's columns. What remains is where
bank 0's eviction bus turns north beside the ingress (x 144 to 168 um, rows 120 to 144 um: 1,372
horizontal and 686 vertical).

================================ ============== =============
figure                           before         after
================================ ============== =============
setup WNS after placement repair +85.6 ps       +165.0 ps
global route                     21 min, 977 mm 7 min, 750 mm
setup WNS before routed repair   -1,027 ps      -14.3 ps
hold WNS before routed repair    -44.2 ps       -17.2 ps
================================ ============== =============

Global route
------------

The routed repair then added 1,352 buffers for 717 slew misses and 232 hold buffers, and found
no setup miss. ``groute_corners.rpt`` at commit ``c5a9ea7``::

    slow  setup WNS     42.4 TNS        0.0  hold WNS     11.6 TNS        0.0
    fast  setup WNS    307.4 TNS        0.0  hold WNS     10.0 TNS        0.0

Three pins stay over the 320 ps slew limit, the worst at 340.3 ps. No overflow remains.

Detailed route
--------------

The first detailed route (``make top-final`` at four threads) was stopped by the kernel's
out-of-memory killer at 15.7 GB, beside the partitions' own runs, as was a second try at two
threads. The third, at four threads, ran with the machine's other jobs and paused itself
whenever less than 2 GB was free. Its first pass took 51 minutes and peaked at 19.2 GB::

    [INFO DRT-0199]   Number of violations = 9043.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    144      0    106      0     85      0    158      0
    EOL                  0    251      0     59      0     78      0     21      0      4      0      1
    Metal Spacing        0    139      0    353      0    265      0     49      0     64      0     58
    Recheck             10   1287      0    981      0    461      0    286      0    130      0     42
    Short                0    512     21    138      2    368     10     99     16    234      8    169
    eolKeepOut           0   1608      0    193      0    459      0    141      0     22      0     11
    Total wire length = 680634 um.

The passes then went::

    pass   violations   elapsed
    0      9,043        51 min
    1      1,080        about 45 min
    2      658          about 35 min
    3      86           5 min
    4      80           2 min
    5      80           under 1 min
    6      79           12 min (stubborn tiles)
    7      79           under 1 min

With a 12 minute pass every other pass and no progress, the 64 passes that the stage allowed
would have taken about five more hours, so the run was stopped after pass 8 had begun, and
nothing of it was saved. The stage now ends after five passes (commit ``4f16a76``) and was
started again from the global route's database at four threads. The session ended before its
first pass did, and that run left nothing.

On the rebuilt partitions' views
--------------------------------

Commit ``b4aa977`` writes each partition's LEF with one obstruction a layer
(``write_abstract_lef -bloat_occupied_layers``) and runs the top's stages at a fixed eight
threads. The top was built again from its floorplan (``make top-final``) on the views of the
rebuilt bank (commit ``8850a86``) and the rebuilt ingress (commit ``6ec9123``), each written by
``make bank-abstract`` and ``make ingress-abstract`` at commit ``b4aa977``. The partitions'
routed databases are those of their branches, whose stage stamps differ from this checkout only
in comments.

Its tree stage fed the partitions at -5.4 to +5.8 ps from the top registers' mean (471.6 ps).
Pin access found an access point on every partition pin. The first global route needed 20 extra
passes, since the whole block is now closed on the layers that a partition uses, and ended with no
overflow. The stage took 16.5 minutes and 804 mm. Its routed repair added 1,788 buffers on 882
nets for slew and 51 hold buffers.

=============================== =============== =============== ===============
figure (``*_corners.rpt``)      tree            global route    final
=============================== =============== =============== ===============
setup WNS, SS                   +140.2 ps       +24.2 ps        +84.3 ps
hold WNS, SS                    +30.0 ps        +30.7 ps        +14.7 ps
hold WNS, FF                    +9.2 ps         +10.0 ps        +4.6 ps
=============================== =============== =============== ===============

The detailed route ended clean in five passes and 31 minutes, with a peak of 22.9 GB::

    pass   violations   elapsed
    0      9,258        10.5 min
    1      1,183        13.5 min
    2      775          4.7 min
    3      14           2.2 min
    4      0            0.3 min

    Total wire length = 718678 um.
    Total number of vias = 298788.
    [INFO ANT-0002] Found 0 net violations.

The final stage's ``final_partition_clocks.rpt``, on the extracted layout::

    partition                pin (ps)  view (ps) flops (ps)   off (ps)
    g_bank\[0\].u_bank          241.2      241.0      482.2      +15.7
    g_bank\[1\].u_bank          227.3      241.0      468.4       +1.9
    g_bank\[2\].u_bank          233.7      241.0      474.7       +8.2
    g_bank\[3\].u_bank          214.1      241.0      455.1      -11.4
    u_ingress                   241.2      276.5      517.7      +51.3
    top registers (mean)                                         466.5

The ingress's feed came out 46 ps later than the tree stage had timed it (195.4 ps at its pin).
Traced through its four repeaters, the global route's estimate already gives 234.9 ps: the leg
from the repeater at (181.2, 116.1) um to the one at (138.2, 129.9) um adds 24 ps of wire where
the tree stage's placement estimate saw far less, and each BUFx12 takes 36 to 44 ps. The tree
stage balances on placement parasitics and sizes the feeds there. The spread of -11.4 to
+51.3 ps stays inside the 100 ps of core skew, and timing through the views is met, so the
feed was left as routed.

First sign-off of the routed top
--------------------------------

``signoff run signoff/sau_top.toml -j 4`` on that layout (commit ``b4aa977``, before the repair
stage), with the bank of ``8850a86`` and the ingress of ``6ec9123`` in the GDS, took 99
minutes::

    PASS  drc          3 of 3 items passed, 5918 s
            note: the deck ran on 148 of the die's 740 windows; --seed draws others
            note: 76229 markers lie in 21 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  gatesim      24 of 24 items passed, 4426 s
    PASS  mutants      2 of 2 items passed, 5302 s
    FAIL  electrical   7 of 13 items passed, 3474 s
            fail slew/func/SS: 40 pins over; worst u_egress.g_bank[2].u_fifo.g_entry[0].sector[513]$_DFF_P_/D 0.399 ns (at most 0.32)
    FAIL  slack        30 of 39 items passed, 3476 s
            fail hold/func/FF: -0.009993 ns (at least 0), rsp_ready to u_ingress/rsp_ready; 208 of 10742 endpoints miss
            fail removal/shift/SS: -0.050681 ns (at least 0), rst_n to u_reset.u_sync.first_stage$_DFF_PN0_/RESETN
    FAIL  clocks       8 of 10 items passed, 4223 s
            fail slew/func/TT: 158.07 ps (at most 60), u_fence.done_seen[0]$_SDFF_PN0_/CLK; 37 of 5103 pins over
    FAIL  ir           0 of 2 items passed, 4275 s
            fail drop/VDD: 10.508 % (at most 2.4), 73.6 mV at g_bank[0].u_bank (57.287, 98.962)
            fail drop/VSS: 14.229 % (at most 2.4), 99.6 mV at g_bank[2].u_bank (57.095, 37.124)
    FAIL  levels       1 of 2 items passed, 0 s
            fail sau_ingress: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL sau_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical, levels, record

Setup passed at every corner and in both modes. The misses and their causes:

- Hold on the links into the ingress (in_data, rsp_ready) at every corner: the ingress's flops
  stand 51 ps after the top's registers, since its feed detoured once routed (above). The flow's
  own report had +4.6 ps at FF on the same layout.
- Removal at the reset synchronizer in shift only. In function rst_n has no hold check, and the
  flow times function only.
- Clock slew at TT on the four leaf nets of the free registers' tree, whose 37 flops lie apart
  across the band and by the south edge. The tree is built to the slow corner's limit.
- Slew on 40 data pins at SS, in the egress FIFOs' wide sector nets, where the global route's
  repair had left 3.
- Static IR drop. Each partition counts with the power of its own run (76.94 mW a bank) and
  appears as one terminal in ``ir/VDD.voltage.csv``, where the worst figures lie. We did not
  examine how the solver spreads a partition's power over its supply pins. Away from the
  partitions the top's own cells still read up to 5.4% on VDD and 11.7% on VSS. The VSS figures are worst along the south edge, which has no VSS
  bump row (the first lies at y = 34 um), and M8 and M9 carry 1.6 um straps every 25 um, at
  0.4 ohm a square in the sign-off's rules. The grid needs wider and denser M8 and M9 straps
  over the banks and a VSS bump row by the south edge, which moves every stage of the top.
- levels: the ingress's sign-off run in the build was not made on this ingress GDS.
- record: runs/signoff.csv has no row of the top yet.

The DRC ran on a sample of windows, as the note says. Our own checks on the same layout
(``make signoff-<check>``):

- scan_shift_sim: PASS, 16 chains of ``sau_top``, 1,465 shift cycles.
- xcheck_reset: PASS.
- flat_timing: FAIL. Setup in function at SS -15.7 ps (scan_in[9] into a queue flop's SI in the
  ingress, through the ingress's hold buffer on its scan input, 420 ps with the top's wire),
  hold in function -13.7 ps at SS and -19.1 ps at FF (rsp_ready and in_data into the ingress),
  hold in shift -37.4 ps at SS and -32.4 ps at FF (the synchronizer's removal and the same
  links).
- flat_skew: FAIL at SS, 106.9 ps over 17,575 registers (limit 100), earliest the reset
  synchronizer at 430.1 ps, latest an ingress link flop at 537.0 ps. TT 88.7 ps and FF 83.6 ps
  pass.

An IR model of our own
~~~~~~~~~~~~~~~~~~~~~~

To see what the top's straps contribute, we ran OpenROAD's ``analyze_power_grid`` on the
final database of the repair stage (commit ``2d8b212``) with a model of our own, which is not
the sign-off's: the kit's layer resistances, 0.4 ohm a square on M8 and M9, activity 0.2 from the
SS libraries, 77 mW set on each bank instance, and the solver's own bump array (50 um pitch,
16 um pads). It drew 0.320 W in all:

================================== =============== ===============
figure (mV, at SS)                 straps as built M8 and M9 4x wider
================================== =============== ===============
VDD, worst bank node               39.3            35.9
VSS, worst bank node               40.7            37.2
VDD, worst standard cell           4.9             4.5
VSS, worst standard cell           4.5             4.1
================================== =============== ===============

In this model each bank is again one node, and its figure hardly moves with the top's straps, so
it is set by how the solver brings a partition's power onto the grid rather than by the M8 and M9
mesh. We did not examine that further. The sign-off's own figures for the top's cells (5.4% on
VDD, 11.7% on VSS) rest on its resistances, which this model does not use, so the next step is
to learn which layers carry the drop in the sign-off's own voltage map before the grid is
changed.

Sign-off after the repair stage
-------------------------------

``signoff run signoff/sau_top.toml -j 4 --record`` on the final database of the repair stage
(commit ``2d8b212``), with the bank after its ECO and the ingress of ``6ec9123`` in the GDS,
took 110 minutes beside the ingress's own run::

    PASS  slack        39 of 39 items passed, 3704 s
    PASS  clocks       10 of 10 items passed, 3845 s
    PASS  drc          3 of 3 items passed, 6574 s
    PASS  lvs          7 of 7 items passed, 513 s
    FAIL  electrical   ...
            fail slew/func/SS: 9 pins over; worst u_egress.g_bank[2].u_fifo.g_entry[0].sector[513]$_DFF_P_/D 0.399 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 3714 s
            fail drop/VDD: 10.508 % (at most 2.4), 73.6 mV at g_bank[0].u_bank (57.287, 98.962)
            fail drop/VSS: 14.229 % (at most 2.4), 99.6 mV at g_bank[2].u_bank (57.095, 37.124)
    FAIL  levels       1 of 2 items passed, 0 s
            fail sau_ingress: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sau_top (not signed off): 26 passed; failed: ir, electrical, levels

Hold into the ingress, the synchronizer's removal in shift and the clock slew now pass. Hold at
FF is thin (+1.4 ps in the sign-off's hold report). The IR figures did not move at all. The
slew misses are the nets from a bank's eviction outputs (``evict_mask[33]`` of bank 2 and
others) straight to the egress FIFO's flops: the driver pin gives 56 ps, the far loads 399 ps.
The ingress's own run on this GDS ended SIGNOFF FAIL (slack, and a pending row that nothing fell
under any more), and levels takes that as no judgement.

A trial of a repeater beside each partition output pin whose loads saw more than 256 ps at SS
(123 nets, BUFx4, put in after the design-rule repair) routed clean in five passes but made the
slew far worse (1,047 ps at a FIFO flop), since the repeaters then drive the long wires with no
repair after them. It was not kept. The repeater has to go in before the design-rule repair, or
at the far end of the net.

Our own checks on this layout:

========================= =========================================================================
check                     result
========================= =========================================================================
flat_skew                 PASS: 72.4 ps SS, 69.0 ps TT, 72.5 ps FF over 17,575 registers
flat_timing               FAIL: hold -12.2 ps at FF in both modes (``rsp_ready`` into the
                          ingress's ``rsp_valid``), setup -24.2 ps at SS in function
                          (``scan_in[9]`` into an ingress queue flop's SI); hold at SS +12.5 ps
scan_shift_sim            PASS: 16 chains of ``sau_top``
xcheck_reset              PASS
check_targets             FAIL: IR sum 11% on VDD, 14.8% on VSS against 3%; utilization (bank
                          50.8%, ingress 55.1%), channels (11.968 um) and SLVT (13.6% of 89,349
                          cells) pass
========================= =========================================================================

Repair stage, second round
--------------------------

We ran the repair stage again on the routed top of ``b4aa977`` (``make -o`` on ``13_droute.odb``
and on the partitions' views, eight threads) to take out the slew misses and to add a finer M8
and M9 mesh (runs/ir-top.rst). The slew part failed and was taken out again. What stands is the
database of the first round (commit ``2d8b212``) with the mesh added.

Partition outputs. A BUFx12f beside each partition output pin whose loads saw more than 256 ps
at SS before the design-rule repair (133 nets) left the incremental route at 16,766 and 652
violations, then DRT-1231 on ``u_egress.g_bank[2].u_fifo.g_entry[1].sector[46]``; after that
net lost its wires the route went 17,425, 1,305, 915 and stayed at 652 through its last eight
passes, 304 of them cut spacing on V6 over the banks, most on the repeaters' and the eviction
nets. With the repeaters after the design-rule repair, on nets over 300 ps (90 nets), the route
stopped with DRT-1231 on the same flop again. A route of the whole top on the guides after the
edits then ended clean (10,113, 1,356, 815, 10, 1, 1 and 0 violations in seven passes, 32
minutes), but our own timing of that layout on its final SPEF showed 30 pins over the slew
limit at SS, up to 606 ps, against 11 on the first round's layout.

The reason is in the routes. The slow nets run from a bank's north edge to the egress FIFO in
the channel between the bank columns, and the router takes most of that distance on M3 in the
channel, since M6 and M7 over the banks are full: ``evict_mask[33]`` of bank 2 after the
repeater had 153.8 um on M3 and 55.9 um on M7, ``evict_data[345]`` of bank 0 81.4 um on M3 and
47.4 um on M4. On M3 the wire's resistance sets the far end's slew: the driver pin of
``evict_mask[33]`` shows 56 ps and its loads 399 ps, and with the BUFx12f its loads still read
359.6 ps. The new route of the whole block moved more of the eviction nets into the channel. A repeater has to
stand part way along the channel, or the nets have to keep to M6 and M7; neither was tried.

Mesh. The first mesh took its pitch from each rail's first two M8 straps and also copied the two
straps that pdngen had set off its pitch, so copies of VDD overlapped VSS straps on M8; the
sign-off's lvs found the short (``fail shorts: 1 shorts: VDD to VSS``) and that run was stopped.
The corrected section places straps at a quarter of each rail's most common pitch and leaves out
any that would come within 0.4 um of a strap of either rail: 21 M8 and 43 M9 straps a rail, 492
and 562 vias between M7 and M8, 1,603 between M8 and M9. A check of all supply shapes on M6 to
M9 found no overlap between the rails.

The stage's script is now the first round's with the mesh at its end (commit ``c7133d6``). The
mesh runs after the route, so we added it to the first round's database by hand, with the section
read from the committed script, and ran the final stage; ``make`` would run the whole stage.

Final stage (OpenRCX, the partitions' views at each corner):

========================= ============================= ==================================
figure                    first round, ingress of       first round with the mesh, ingress
                          ``6ec9123``                   after its new repair stage
========================= ============================= ==================================
setup WNS, SS             +52.0 ps                      +47.2 ps
hold WNS, SS / FF         +27.7 / +6.5 ps               +27.9 / +6.6 ps
ingress flops vs mean     +18.4 ps                      +25.0 ps
slew over 320 ps at SS    9 pins (sign-off)             11 pins, up to 398 ps (own timing)
========================= ============================= ==================================

Sign-off of the top with the finer mesh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sau_top.toml -j 4 --record`` on that layout, with the bank after its ECO
and the ingress of ``f111401`` in the GDS, took 110 minutes::

    FAIL  macros       10 of 11 items passed, 3092 s
            fail lef/sau_ingress: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    OPEN  electrical   7 of 13 items passed, 3134 s
            fail slew/func/SS: 11 pins over; worst u_egress.g_bank[2].u_fifo.g_entry[0].sector[513]$_DFF_P_/D 0.3984 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 3134 s
    PASS  clocks       10 of 10 items passed, 3957 s
    OPEN  ir           0 of 2 items passed, 4787 s
            fail drop/VDD: 4.8696 % (at most 2.4), 34.1 mV at g_bank[0].u_bank (57.287, 98.962)
            fail drop/VSS: 4.4997 % (at most 2.4), 31.5 mV at g_bank[2].u_bank (57.095, 37.124)
    PASS  lvs          7 of 7 items passed, 490 s
    PASS  drc          3 of 3 items passed, 6579 s
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF FAIL sau_top (not signed off): 25 passed; failed: macros; open: ir, electrical, levels

Setup slack is +53.6 ps at SS and hold +15.8 ps at SS and +0.3 ps at FF, in both modes; the
recorded figures are in runs/signoff.csv. The macros check compares the ingress's LEF in the
build (``f111401``) with the one in the top's database (``6ec9123``): the pins are the same and
each layer's obstruction now starts at x = 0.493 um instead of 0.421 um. The levels check read
the ingress's earlier run, which was still in the build when the top's run began; ``signoff run
signoff/sau_top.toml --only levels`` after the ingress's run of ``f111401`` had been put in its
place read ``build/signoff/sau_ingress/report.json says OPEN``.

Our own checks on this layout, with the ingress's and the bank's sign-off output folders:

========================= =========================================================================
check                     result
========================= =========================================================================
flat_skew                 PASS: 79.1 ps SS, 74.4 ps TT, 73.0 ps FF over 17,575 registers
flat_timing               FAIL: setup -45.5 ps at SS in function (a top scan input into
                          ``g_bank[2].u_queue.g_slot[0].slot_bits[11]``'s SI in the ingress),
                          hold -13.1 ps at FF in both modes (``rsp_ready`` into the ingress's
                          ``rsp_valid``); hold at SS +1.8 ps
scan_shift_sim            PASS: 16 chains of ``sau_top``, 1,465 shift cycles
check_targets             FAIL: IR sum 5.36% on VDD, 5.04% on VSS against 3%; utilization (bank
                          50.8%, ingress 55.4%), channels (11.968 um) and SLVT (13.9% of 89,629
                          cells) pass
========================= =========================================================================

check_targets took an IR check that the sign-off reports as open (a miss in signoff/pending) for
one that had not run; it now reads the figures of an open check as of a failed one.

Slew at the partitions' pins
----------------------------

The partitions' timing views carry no slew limit on their pins, so neither the top's flow nor
its sign-off checked the slew that the top's wires put on them. Flat timing of the layout above
(the top of ``c7133d6``, the bank after its ECO, the ingress of ``f111401``), with a slew check
added to ``scripts/flat_timing.tcl``, reads 744 pins over 320 ps at SS in function, all of them
inside the partitions behind their input pins. The worst is 983.8 ps at the SE pins behind bank
1's ``scan_en``. The top's net from ``wire1453`` (BUFx12f) to ``u_ingress/scan_in[1]`` has
9.7 kOhm and 65.3 fF in the sign-off's SPEF, 307 ps of wire delay and 923 ps of slew at the
ingress's first cell, and it is the path of the flat setup miss of -45.5 ps.

Timed at the top alone with the sign-off's SPEF and ``set_max_transition 320 [current_design]``,
the slew misses at SS go from 11 to 124 pins::

    u_ingress/scan_in[1]                  320.0  933.1 -613.1 (VIOLATED)
    g_bank[1].u_bank/scan_en              320.0  923.5 -603.5 (VIOLATED)
    g_bank[3].u_bank/scan_en              320.0  861.8 -541.8 (VIOLATED)
    u_ingress/scan_in[0]                  320.0  798.6 -478.6 (VIOLATED)
    u_ingress/evt_hit[3]                  320.0  792.1 -472.1 (VIOLATED)
    g_bank[3].u_bank/upd_addr[26]         320.0  766.9 -446.9 (VIOLATED)

So the top's SDCs now set the kit's limit on the whole design (commit ``12aafc3``), which holds
the top's repair and its sign-off to it at the partitions' pins. The layouts above predate it.

Design-rule repair on fitted layer values
-----------------------------------------

The eviction nets' slew misses come from how the extraction places coupling capacitance, not
from the amount of it. ``evict_mask[33]`` runs 237 um (154 um of M5 in the channel at
x = 182.7 um, 50 um of M7, 31 um of M4). The global-route estimate gave it 41.1 fF and
4.61 kOhm, the sign-off's extraction 50.6 fF and 4.41 kOhm. A fit over 12,860 nets of the
signed-off layout gives extracted capacitance at 0.89 to 1.21 times the platform's per micron
and resistance at 0.64 to 0.96 times. But on the 9,981 wire pieces over 300 ohm, 42,490 fF of
coupling sits on the node away from the driver and 1,082 fF on the near one, so a long straight
piece has about twice the delay of the estimate's pi model: 155 ps of wire delay against 89 ps,
and 398 ps of far-end slew against 243 ps.

The groute stage's design-rule repair now runs on layer values fitted to those extracted slews
(resistance 0.87 to 1.8 times the platform's on M2 to M7, capacitance 1.15 times on M6), and the
platform's values come back before the timing repair (commit ``8448a8d``). On 1,488 loads over
150 ps the spread between estimate and extraction falls from 18% to 13% rms and the bias from
+10% to +1%. Runs at four threads from ``11_cts.odb`` of this layout with the current views:

=========================================== =================== ===================
figure                                      unchanged stage     fitted values
=========================================== =================== ===================
slew misses found by the repair             865                 1,039
buffers on nets                             1,751 on 862        2,137 on 1,034
overflow                                    0                   0
setup at SS                                 +8.2 ps             +7.9 ps
hold at SS / FF                             +31.4 / +10.1 ps    +27.0 / +10.0 ps
partition-output loads over 320 ps          8 (up to 348 ps)    0 (worst 255 ps)
=========================================== =================== ===================

The repeaters stand part way along the channel, ``evict_mask[33]``'s BUFx16f at (187.7, 31.6)
um. The detailed route of that database (57 minutes, 21.3 GB, six passes: 8,390, 1,299, 764,
27, 1, 1) ended with one M3 spacing violation, and the flow's extraction read setup +34.1 ps at
SS, hold +23.0 ps at SS and +3.0 ps at FF, and 7 pins over 320 ps, up to 360 ps, all on the
writeback register's QN nets in the band, where the repair stage buffered them before. No
partition-output net read over 316.8 ps. The repair stage, the final stage and the sign-off were
not run on that layout. The table is fitted on one layout and stands for a property of the
extraction, so it must be fitted again if the extraction rules or the routing change. The fit's
scripts were not kept.
