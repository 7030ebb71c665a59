Physical flow
=============

The unit is hardened in three levels: ``sau_bank`` (placed four times), ``sau_ingress`` and
``sau_top``, which holds the partitions as blocks. Each level is synthesized by ORFS and then runs
our own OpenROAD stages, one script a stage, each reading the database of the stage before and
writing its own. Everything is built by ``make`` from the repository root into ``build/flow/<level>/``.

Stages
------

========= =========================================== =========================================
stage     script                                      result
========= =========================================== =========================================
synth     ORFS with ``flow/<level>/config.mk``        ``1_synth.v``, ``1_synth_stat.txt``
floorplan ``flow/scripts/floorplan.tcl`` (top: own)   die, core, rows and tracks
macros    ``flow/<level>/macros.tcl``                 bank macro row, or the top's partitions
pins      ``flow/<level>/pins.tcl``                   every port on its edge
pdn       ``flow/<level>/pdn.tcl``                    taps, row cuts at the halos, cells fixed
                                                      at the bank's macro pins, supply grid
scan      ``flow/scripts/scan_replace.tcl``           every DFFHQN replaced by its SDFH twin
gplace    ``flow/scripts/global_place.tcl``           port buffers, timing-driven placement
repair    ``flow/scripts/repair.tcl``                 ``repair_design``, ``repair_timing`` at SS
place     ``flow/scripts/detail_place.tcl``           legal placement and the reports
cts       ``flow/scripts/cts.tcl``                    clock tree, repair of setup and hold
groute    ``flow/scripts/groute.tcl``                 global route, repair on its parasitics
droute    ``flow/scripts/droute.tcl``                 fill, detailed route
eco       ``flow/scripts/eco.tcl``                    repair on extracted parasitics
mend      ``flow/sau_bank/mend.tcl`` (bank only)      nets that the repair stage's route ran
                                                      into a register file, routed again
hold      ``flow/sau_bank/hold.tcl`` (bank only)      hold on the mended route by Vt swaps
feed      ``flow/sau_top/feed.tcl`` (top only)        each partition's clock feed Vt on the
                                                      repaired route, by Vt swaps
final     ``flow/scripts/final.tcl``                  ``final.odb``, DEF, netlist, GDS, SPEF
========= =========================================== =========================================

A level can bring its own script for a stage from ``cts`` on as ``flow/<level>/<stage>.tcl``,
which then replaces the one in ``flow/scripts``. ``make bank-final`` and ``make ingress-final``
build a partition to its GDS, and ``make flow-final`` builds every level.

The ingress has no macro stage, so its databases are numbered one lower (``8_place.odb``
against ``9_place.odb``). The bank and the top bring their own ``eco`` stage, the bank alone
has the ``mend`` and ``hold`` stages and the top alone the ``feed`` stage (below). The ECO revision is a script on the top's final database (below),
not a stage.

Synthesis runs at the slow corner with LVT first and RVT and SLVT allowed, no adder map and
``-noabc`` inside ``synth``, so that ABC maps the whole datapath for delay. DFFHQx4 is added to
the platform's don't-use list on make's command line, because it has no scan twin. The partitions
are synthesized flat. At the top they are black boxes.

Placement is timed at SS (0.63 V, 100 C) only, with the constraints of the functional mode. The
SDC carries the uncertainty, the 5% derates and the 10% on the register-file macros, whose
Liberty view is typical only. Hold and the second corner wait for the clock tree. A level may
also name the typical corner (``flow_corners`` in its settings), and every stage from the tree
on then times and repairs hold there too. The ingress does, since its sign-off missed hold at TT
on paths that met it at SS and FF. The SDC holds
``scan_en`` (and ``test_mode`` at the top) by case analysis, which keeps the resizer off those
nets. They are freed for port buffering and design-rule repair, so that the scan enable gets its
buffer tree, and the SDC is read again before timing repair.

Make targets
------------

Each stage has a target ``<short>-<stage>`` with the short names ``bank``, ``ingress`` and
``top``, for example ``make bank-place`` or ``make top-pins``. Besides the stages:

- ``<short>-check`` runs ``scripts/check_floorplan.tcl`` on the placed database.
- ``<short>-image`` writes ``build/flow/<level>/placement.png``.
- ``bank-abstract`` and ``ingress-abstract`` write the views that the top reads.
- ``eco-edit``, ``eco-groute``, ``eco-route``, ``eco-mend`` and ``eco-final`` build the ECO revision of the
  top in ``build/eco/sau_top`` from the base top's final database, ``eco-image`` draws it,
  ``eco-access`` checks its pin access before the detailed route, and ``eco-budget`` and
  ``eco-congestion`` report its track budget and global-route congestion.

A stage reruns when the content of one of its inputs changes: its script, the shared loader,
the level's settings, the SDC, the previous database, and at the top the partitions' views. Each
stage keeps the hash list of these in ``build/flow/<level>/stamps/`` and rewrites it only when the
list differs. Synthesis empties its ORFS folder before each run, so no date-based rule inside
ORFS can reuse an old netlist. Every OpenROAD and Yosys run of a partition uses ``FLOW_THREADS``
threads (default 4), and the top's OpenROAD stages use ``FLOW_THREADS_sau_top`` (default 8),
because results repeat exactly only at a fixed count. The count is part of each stamp. ``FLOW_REVISION`` (``base``
or ``eco``) selects the top's pin order.

Floorplans
----------

The widths are the plan's. The height of a partition follows from its synthesized area, counted
with the scan flops, at 52% of the core for cells and macros together, in whole rows of 0.27 um.
Taps and timing repair then add one to two points. The top's die follows from the partitions'
views: two bank columns with a 12 um channel between them, a 12 um channel between the bank rows
and above them, the band of ingress and top logic, and 12 um strips along the north and south
edges.

Bank
~~~~

The twelve macros stand in one row along the south edge. The four tag macros are at the west
end, then the eight data macros in the order of the words that they hold. All macro pins sit on
the LEF's west edge, so each pair is mirrored (MY, then R0) and the two macros' pins face a
shared 10 um channel. Pairs stand back to back 2.2 um apart. The halo is 1.08 um, and a
placement blockage over each macro and its halo keeps cells out. The macros sit at a y on the
48 nm M4 pitch, so their pins meet the M4 tracks.

The macros block M1 to M4 over their height, and M5, the bank's top layer, runs north to south.
A wire between two pin channels therefore has no horizontal track below the top of the row. So
that no such wire is needed, the rows are cut half a channel wide beside every macro, which
leaves the channels without rows: they carry only wires, and every cell stands in the strip
above the row or west of the data macros. ``runs/route-bank.rst`` has the diagnosis.

The target utilization holds for the placed bank before the tree, within two points. The die is
still sized for the routed cell area, which is the scan netlist's area and 13.5% more in
``clean-build``. That makes the bank 176 x 49.14 um, the strip above the data macros about 13 um
high, and the placed bank 50.4%. Sized for the placed area instead (176 x 48.06 um), the strip
lost 1.9 um, and the incremental global route after repair did not converge
(``runs/bank-gating.rst``).

Each macro clock pin has a clock gate of its own in the macro's wrapper (ICGx8DC), opened by that
port's enable. Since the channels hold no rows, the pdn stage fixes each gate in the first rows
above its macro's halo: the read gate in the first row and the write gate in the second, set back
4 um from the pin over the macro body, so that they stay off the channel's mouth. The gated nets
are then about 7 um long. The tag macros' constant inputs (the write mask high, the four unused
data bits low) get a tie cell for each macro in the third row above its pin channel, in place of
the one TIEHIx1 and one TIELOx1 that synthesis gives the bank. Gates and ties are fixed before
global placement, so neither the placer nor the legalizer moves them.

Every wire of a data pin channel turns into the rows at the channel's north end. A placement
blockage keeps the first four rows there free of cells, over the whole channel and 2 um over
each macro's pin-side corner, so that these turns find free M2 and M3 tracks and not only the
halo strip above the macros. The two write mask bits reach all 512 mask pins of the data macros.
Each eight adjacent mask pins get a BUFx4 of their own, fixed over the channel 2 um from the pin
edge in the fifth row, so that each mask net runs straight down the channel and no buffer stands
over a pin edge.

The bank's ports are on the north edge on M5. The update link takes the west end (x = 4 to
40 um), below the ingress, then ``rst_n``, flush and events. The eviction bus takes x = 50 to
172 um at 0.192 um in bit order, so each data macro's 64 bits leave above it. The credit and
eviction valid pins stand at the west end of their groups, because their flops take ``rst_n``
straight from the port, which enters among them. After global placement every port register is
moved to its pin with the buffers and inverters between them, and legalized there. The clock
sits on the south edge in the pin channel of the first data pair. The stitch stage moves each
scan port on the south edge below the flop at its end of the chain.

Ingress
~~~~~~~

The input and response pins lie midway between the top's pins of the base and the ECO
revision, so each revision jogs about 54 um in the north strip. The south edge carries the update
links of banks 0 and 2 at the west end, those of banks 1 and 3 at the east end, and control,
events, clock, reset and scan between them.

Top
~~~

The banks are placed R0, banks 0 and 1 in the upper row, 2 and 3 below, the ingress at the west
end of the band. Partitions stand at x on the 48 nm M5 pitch and y on whole rows, so their pins
meet the top's tracks. Positions are rounded down, so no channel between partitions is wider than
12 um. During global placement the strips and channels are blocked, so the top's
own logic lands in the band east of the ingress. The blockages are removed before repair, which
may then put repeaters in the channels.

The north edge follows ``flow/sau_top/pin_order.base.txt`` or ``pin_order.eco.txt``, which
``flow/sau_top/pin_order.py`` writes from the router's order. Each link is packed at 0.192 um,
alternating between M5 and M7 tracks, so pins on one layer are 0.384 um apart. In the base
revision ingress and response start at the west end and writeback ends at the east end. In the
ECO revision writeback starts at the west end and ingress and response follow it.

Power grid
----------

Every level has M1 and M2 rails on its rows.

======== ============================================================= ===========
level    straps                                                        supply pins
======== ============================================================= ===========
bank     M5 of 0.12 um at 5.4 um and at 1.08 um over the tag macros,   M5
         and a macro grid to the macros' M4
ingress  M5 and M6 at 5.4 um                                           M6
top      M5 in channels and band, M6 at 5.4 um over the banks and      M9
         10.8 um elsewhere, M7 at 10.8 um, M8 and M9 of 1.6 um at
         25 um from pdngen, at 6.25 um after the repair stage
======== ============================================================= ===========

Over a bank the top's M6 straps cross the bank's M5 pins, and over the ingress its M7 straps
cross the M6 pins. The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those
between M8 and M9 one of 0.114 um, since pdngen's default arrays break the deck's cut spacing
there.

Scan
----

The scan stage rebuilds every DFFHQN as the SDFH of the same drive and Vt under the same name.
SE goes to the ``scan_en`` port net, which the functional SDC holds at 0. Each flop's SI takes
its own QN until the chains are stitched: this loads QN as the chain will, and adds no cell. The
clock gates come from the RTL with their test enable on ``scan_en``.

Partition views
---------------

``bank-abstract`` and ``ingress-abstract`` write a LEF with ``write_abstract_lef
-bloat_occupied_layers`` and a Liberty
model with ``write_timing_model`` for each corner (slow, typical, fast) from ``final.odb`` and
the SPEF that the final stage extracted. Each corner is written in a session of its own, because
with several corners loaded every view gets the slow clock-to-output. The model is written from a
copy of the SDC without ``set_driving_cell``, because it would count a port's driver into that
port's arcs, and the clock port's into every arc. The clock is propagated, so the arcs carry the
partition's own tree insertion, which the top balances against.

In the LEF each layer that the partition uses is one obstruction over the whole block, with the
pins left as they are. The views with every wire as an obstruction (15,000 rectangles in the bank,
27,000 in the ingress) held the top's detailed router at about 19 GB and 51 minutes a pass.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database and the level's settings to the
floorplan and scan targets, and exits with 1 on any failure:

- Utilization of cells, taps and macros over the core lies within the level's window: 50% to
  54% in the bank and 48% to 60% in the ingress. ``scripts/check_targets.py`` holds each
  partition's placed database to the same window and prints the routed figure beside it.
- Every macro is fixed inside the core, and a placement blockage covers it and its halo. Once
  the placement is legal, no cell or macro lies within the halo. ``CHECK_STAGE`` (default
  ``place``) selects the database. The place stage's must be legal, and before legalization the
  cells are left to the legalizer, which the check says.
- Orientations alternate as the settings say. In the bank, pin channels are within 1 um of 10 um,
  the macros stand on the south edge, and the tags are west of the data macros.
- Every signal port is on its edge and layer, and the supply pins are on their layer.
- The flow's top routing layer is the one in the level's limits, and no pin or supply shape lies
  above it (supplies go up to M9 at the top).
- At the top, no channel between neighbouring partitions is wider than 12 um, and the die is
  between 1.8:1 and 2.2:1.
- Every flop is a scan flop with SE and SI connected.

The chains are stitched after global placement, and the check traces each from its ``scan_in`` to
its ``scan_out`` port through scan flops and lockups, and holds their lengths within two flops.

Results at placement
--------------------

Slow corner, ideal clocks, placement parasitics. Figures that cross a partition at the top rest
on the partitions' views and are estimates.

========== ============ ========= ================ ======== ======== ==========
level      synthesized  placed    die (um)         util.    WNS (ps) TNS (ps)
========== ============ ========= ================ ======== ======== ==========
bank       10,675       13,213    176.0 x 46.71    53.5%    -2.9     -2.9
ingress    15,885       15,821    170.0 x 32.13    51.8%    -3.5     -3.5
top        13,803       21,531    368.32 x 173.61  65.5%    +78.6    0
========== ============ ========= ================ ======== ======== ==========

Cell counts include macros, partitions and, once placed, taps and repair buffers. SLVT stays at
11%, 6% and 6% of the cells.

- Bank: the worst paths are eviction outputs (flop QN, the inverter that restores the polarity,
  the port buffer), at the edge of the 176 ps that a port path may take.
- Ingress: the update valid outputs, whose flops also take ``rst_n`` straight from the port and
  sit between the reset pin and their own, and ``rst_n`` to those flops (each link's credit count,
  credit input and valid, ``in_ready``, ``rsp_valid``, ``ctl_flush_req``). They lie at both ends
  of the 170 um south edge.
- Top: the egress select, from each bank FIFO's read pointer through the 560-bit select into the
  writeback output register. The port paths keep 235 ps (writeback), 188 ps (ingress) and
  223 ps (response) at the base budgets.

Clock tree
----------

Each partition builds its own tree in ``cts.tcl``, from the placed database, with both corners
loaded (SS and FF, the register-file macros' typical view in both). The tree is built and timed
with M5's wire resistance (``set_wire_rc -clock -layer M5``), since the platform's estimate of
51 ohm/um is nearly three times that of M4 and M5, where clock nets are routed. Buffers are LVT
BUFx4 to BUFx12, leaf clusters hold at most 20 sinks within 30 um, and the builder puts delay
buffers at the root so that the registers behind the clock gates and the free ones arrive
together. No dummy loads are used, because the builder picks an RVT inverter for them and then
fails to find its master when two corners are loaded (CTS-0118).

The builder sizes its buffers to the Liberty slew limit, while sign-off holds every clock pin to
60 ps at the typical corner. Where a level sets ``clock_leaf_slew`` (the bank, 40 ps), each
buffer whose flops or clock gates see more at SS on placement parasitics is upsized through
``clock_leaf_sizes``, up to BUFx24. In the bank's layout of ``route-bank`` one BUFx8 leaf of 20
flops spread over 80 um reached 64 ps at the typical corner after routing, where placement
parasitics had shown 66 ps at SS. The step runs before the macro buffers are hung, so a leaf that
also feeds one of them is sized without that load.

The builder's clustering can leave a few sinks on a leaf far outside its cluster, and at the
largest size their wire still holds the leaf over the target. Such a leaf gives up its farthest
sinks, one at a time, until it meets the target, and is then sized again from the builder's
size. Each group of dropped sinks within ``clock_cluster_diameter`` of each other joins the
nearest leaf of the same clock domain within that distance that still meets the target with
them. A neighbour must drive clock pins only, and the builder's delay buffers never qualify,
since the port branch step removes them. Where no neighbour qualifies, the group gets a leaf of
its own (``clkbuf_far_*``) at its centre, fed from the net that fed the old leaf. No port branch,
reset leaf or macro trunk is hung on such a leaf, since a reset leaf hung on one 56 um away took
68 ps at SS through its wire. Once the port branches are set, every leaf that misses the target
is upsized again, and the stage stops with FLW-0033 if one still misses at its largest size.
In the bank of ``runs/bank-gating.rst`` one leaf of the free registers had 15 flops within 10 um
and five stragglers up to 60 um west, and reached 71.8 ps at the typical corner after routing.

Each register-file clock pin (``rclk``, ``wclk``) hangs on a clock gate of its own. The pdn
stage fixes the two gates of a macro in the first two rows above it, set back 4 um from the pin
over the macro body. Centred on the pin, they stood over the mouth of the pin channel, where the
channel's wires turn into the rows, and the bank's route kept its last markers there.
The gates' clock pins are taken off the clock net before the tree is built, so that the builder
gives them no tree of their own, and each macro pin stays on its own gate's output. Once the
port branches below are set, the four gates of each pin channel get a channel buffer at their
clock pins, and one trunk buffer at the channels' centre feeds the six channel buffers. The
trunk takes the net of the register tree within 90 um and the size (BUFx4 to BUFx16f) that bring
the macro pins closest, on average, to the registers' mean arrival less 60 ps at SS, and each
channel buffer is then sized for its own pins, in two passes. The lead is taken at the macro
pin, so the gate's delay (about 41 ps at SS into a 25 fF pin) counts in it. The trunk never
hangs on a gated branch, a delay cell or a reset leaf. With a tap of its own for each channel, as
before the gates, the taps' wires slowed the nets that they hung on by up to 10 ps: on the trunk
above the clock gates they moved the registers' mean, from which the port budgets count, and on
the free registers' tree they moved hold.

The stage then checks every macro clock net: its one load must be the macro pin, and its driver
the gate in the same wrapper whose enable is that port's own (``ren_in`` for ``rclk``, ``wen_in``
for ``wclk``), both nets traced back through the buffers that repair may add. Otherwise it stops
with FLW-0032. A gate that clocked another macro would drop that
macro's accesses, which no timing report shows.

The chains are stitched after the port buffers went in, so each ``scan_in`` pin drives the first
flop of its chain directly, across the level. The stage puts a buffer at each of these pins, so
that timing repair can treat the wire.

Port registers
~~~~~~~~~~~~~~

Each port path is timed from the registers' mean clock arrival, with 5% derate on both clock
paths, so a port register's own offset from the mean comes straight off its port budget. An
input register that is late at SS loses setup, and one that is late at FF needs hold buffers
that cost two to three times their FF delay at SS. The window between the two is 20 to 40 ps
wide at SS on the ingress, and it closes where a register arrives later at FF than at SS. The
builder's tree gave the ingress port registers offsets from -43 to +31 ps at SS, and its free
registers, which it delays by five lightly loaded LVT buffers, arrived 2 ps early at SS but 2 ps
late at FF.

Where a level sets ``port_branch_balance`` (the ingress and the bank), ``cts.tcl`` adjusts the
tree after the builder, timed at SS with placement parasitics:

- The builder's delay buffers in front of the free registers' tree are replaced by RVT BUFx2 and
  BUFx3 cells, sized to the registers' mean at SS. They lose more of their delay from SS to FF
  than the LVT buffers, so the free registers move early at FF.
- Every clock gate whose registers include port registers, and that arrives more than 3 ps after
  the mean at SS, is hung on the earlier net of the ungated tree within 60 um that brings its
  registers closest to the mean. Each of the two best guesses is timed. Early branches stay,
  since an early input register needs fewer hold buffers and an early output register has setup
  to spare.
- The flops that take ``rst_n`` from the port (each link's credit count, credit input and valid,
  ``in_ready``, ``rsp_valid``, ``ctl_flush_req`` and the partition's reset register), and the
  registers that an input named in ``port_leaf_inputs`` reaches (on the ingress ``in_valid`` and
  ``rsp_ready``, which have no hold budget), move to leaf buffers of their own, one for each
  builder's leaf that holds them. The SDC is read with the tree first, so that each leaf is
  judged on its registers' slack. Each leaf is tried on the five nets of its own domain nearest
  the target at SS, at each size of ``clock_leaf_steps`` (RVT BUFx2 and BUFx3, LVT BUFx2 to
  BUFx12), and keeps the pair that leaves its registers least short of the setup margin at SS and
  the hold margin at every corner, and among those without a shortfall the one nearest the
  registers' mean at both SS and FF. No pair may put a leaf more than 25 ps from the mean at
  either corner. The sizes step the arrival by a few ps, where a delay cell moved a leaf by 30 to
  50 ps, and left one 52 ps late at SS (run record *Ingress hold before the detailed route*).
- The ingress's ``rst_n`` has a budget of its own, 100 to 800 ps, derived from the top's routed
  path (``constraints/sau_ingress.func.sdc``), so its leaves aim at the mean
  (``reset_clock_delay`` 0). With the links' 0 to 1000 ps they had to stand 20 ps late for the
  reset to reach the far flops, and their hold then missed by up to 21 ps.

Once the tree and the macro buffers are legalized, the SDC is read again with
``::clock_tree_built`` set, so that the port delays count from the registers' mean arrival.
Setup is then repaired at SS with a margin of 20 ps, and hold at SS and FF with 10 ps, without
giving up setup, followed by detailed placement. The bank keeps 10 ps of setup slack through
each hold repair (``hold_setup_margin``). In ``route-bank`` the hold buffers there had spent the
setup slack of ``rst_n`` into the port flops, and routing then took 8 ps more.

Routing and fill
----------------

``groute.tcl`` routes globally on M2 to the level's top layer (M5 in the bank, M6 in the
ingress), clock nets from M4, with 25% of each layer held back (10% in the bank). Design rules,
setup and hold are then repaired on the routed parasitics, and the nets that the repair or the
legalizer touched are routed again. Slew is repaired to a fifth under the limit. No margin at
this stage is safe, though: on the routed ingress, extraction read the slew at the far loads of
long nets up to 38% above the global-route estimate (median 6% over the pins above 150 ps), with
the same driver slew and nearly the same capacitance, so the difference lies in the resistance
of the wires as routed. A fifth would still have missed 7 of the 20 pins over the limit. The
slew is therefore repaired again on the extracted parasitics in the ``eco`` stage. Where a level
sets ``drv_after_timing`` (the bank), design rules are repaired once more after the timing
repair, since setup repair had moved loads on a write net from the sum register to the data
macros and left it at 341 ps of slew. The kit's technology LEF has no antenna rules, so
``check_antennas`` runs and finds nothing to repair.

A level may ask for more before the detailed route, so that the router routes every cell that
the repair adds with the rest. The ingress does all of it:

- ``groute_reset_fanout``: before the route, the reset's fan-out loses every buffer that feeds
  only other buffers, and with ``groute_reset_flat_branches`` every buffer below the first row of
  its tree, so that each branch reaches its gates through one buffer (``flow_flatten_reset``).
  The earlier repairs had left four buffers beside the ``rst_n`` pin that fed only buffers and a
  second row of five on the east branch, each a stage of 17 to 23 ps at SS.
- ``groute_split_ties``: each tie cell is split into one beside each of its loads, since a new
  route of the TIELO net to the constant outputs' port buffers ran 115 um along the die and put
  355 ps of slew on 19 of them.
- ``groute_output_flop_vt``: registers of outputs within 5 ps of missing setup on placement
  estimates, which lie on the reset's late leaves, take that Vt in place.
- ``groute_hold_margin``: hold is repaired at every corner with this margin instead of the tree
  stage's. ``groute_hold_skips_reset`` keeps the reset's buffer tree from the hold repair.
- ``groute_hold_room``: loads still short of the margin get a BUFx2 in front of them where they
  have this much setup at SS (``flow_buffer_late_loads``), and once their nets are routed each
  buffer takes the slowest Vt that keeps its loads' setup (``flow_fit_hold_buffers``).

A master swapped under global-route estimates leaves its nets without wires until the estimate
is taken again, which read setup up to 7 ps off, and a repair command after such a swap stops
with EST-0104. The Vt of the hold buffers is therefore chosen last, in three steps with an
estimate after each.

The SDC picks the register nearest the mean clock arrival as the reference of every port delay
when it is read. The global route and final stages therefore read it only once they have the
parasitics that they time with (``flow_read_constraints``). Read before them, it picked a
register 8 ps from the mean on the routed ingress, and the stage reports were 8 ps better on the
port paths than sign-off.

``droute.tcl`` fills every row first, with fill and decap cells of all three Vt, because each
gap takes the implant of its neighbours and the decap cells have M1 shapes that the router must
see. It then routes in detail and fails on any net left unrouted.

Repair on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions run ``eco.tcl`` between ``droute`` and ``final``. It extracts the routed layout
with OpenRCX in a session of its own, because extraction rewrites every routed wire in the
database and drops the router's patches (52,618 patch shapes on 14,556 nets of the ingress), and
reads that SPEF for every corner. Design rules are then repaired with 5% in hand, setup at SS with
5 ps, and hold at SS and FF with 4 ps without giving up setup. Where hold misses at SS or FF
remain on loads that have at least 24 ps of setup slack at SS (20 on the ingress), which are
mainly the skid's inputs, a BUFx2 is put in front of those loads. The repair times new nets
without wires, so its own figures are slightly optimistic until ``final`` extracts again.

A level may ask for the steps of the global route stage here too (``eco_reset_fanout``,
``eco_reset_flat_branches``, ``eco_split_ties``, ``eco_output_flop_vt``, ``eco_hold_skips_reset``),
with the same procedures. The credit flops of banks 1 and 3 see their clock 25 ps before the
reference register at SS and 35 ps after it at FF, so their reset path must be short at SS and
yet not short at FF, and on the global-route estimate only a few ps lie between the two.

The ingress ran all of these steps here until its hold moved to the global route stage. Its
repair stage now sets ``eco_swaps_only`` and makes Vt swaps alone, so that no cell is added after
the detailed route: output registers that miss setup on the extraction take their SLVT twins,
and then the hold pass below runs (run record *Ingress hold before the detailed route*).

Only new and resized cells move. Every other cell is locked while the legalizer runs, and a cell
that only changed its Vt keeps its place and its wires. The wires and guides of every net whose
pins were added, removed, resized or moved are destroyed, and an incremental global route gives
those nets new guides. A net whose pins all lie in one or two routing cells gets no guide from
it, so it gets guides on M1 to M3 over its pins. The fill goes back where it stood, the holes
beside new cells are filled with fill of their left neighbour's Vt, and the detailed router
routes for at most five passes.

Every other net keeps its guides, because the router must sometimes move an untouched net and
cannot reroute one without guides. So the router takes every net, and each pass visits the whole
die (16 minutes on the ingress, 6 on the bank). A first repair stage extracted in the same
session as the repair: its router then counted 183,375 violations part way through the first
pass on the bank and ended with broken connectivity on 2,161 untouched nets. On an unchanged
ingress the same router counted 247 violations at that point without the extraction and 488,629
with it. ``runs/repair-stage.rst`` has the runs.

The router runs in a session of its own on the database that the repair wrote. On the rebuilt
ingress it stopped in its third pass with DRT-1231, a pin without an access point, on a flop
that the stage had not touched. The stage reads the pins from the error, destroys the wires of
their nets (their guides stay), and routes again from the same database, for at most three
rounds. It fails if the router still stops, or stops with any other error. On the ingress each
round's third pass met a new pin, and two passes left 23 shorts (``runs/ingress-eco.rst``).

A level may therefore be routed again as a whole (``eco_route_all``), as the ingress was. After the fill comes out,
every signal wire is destroyed, and a global route of the edited layout gives every net new
guides. The repair is timed on that route's estimates, so that the nets that it changes have
wires, and runs in two rounds: design rules, setup, hold and the BUFx2 pass first, then, after an
incremental global route of the changed nets, setup and the BUFx2 pass again on the new
estimates. On the ingress the BUFx2 pass makes one pass at SS and FF, because a later pass sees
the new nets without wires and stacked a second buffer on the skid's inputs. It takes along every
load of the same net with less than 10 ps of hold, since a load split off leaves the others
faster, and where a late load has no setup room, it buffers the last gate input on its path that
has. The detailed router then routes the whole block at eight threads to its own end, as the
routing stage does. Clearing the guides by hand before the global route, or swapping a master
through the database after the estimate, stopped the repair with EST-0104, and an incremental
route of every net changed since the start in the second round overflowed (GRT-0116), so the
second round routes only its own changes.

The whole-block route is repaired on global-route estimates, and its extracted wires read up to
6 ps worse in hold on the ingress's port paths. So the stage then runs a hold pass in a session
of its own on the routed database. It extracts again, and for each path with less than 2 ps of
hold at any of the level's corners it moves one cell of the data path to the next slower Vt (SLVT to LVT to RVT),
keeping the swap only where the cell's output keeps 3 ps of setup at SS and the endpoint gains
hold, for up to eight rounds. A Vt swap keeps the footprint and every wire, so no route follows.
Where the pass fails, the route stands as it was. A version that also put in BUFx2 cells and
routed their nets again had 705 violations after the router's first pass and was still in its
second after 40 minutes, so it was dropped.

``final.tcl`` writes ``final.odb``, ``final.def`` and ``final.v`` before extraction, which drops
the router's patches from the database. KLayout streams ``final.gds`` from the DEF with the
platform's layer map and merges the kit cells' layouts. Its technology file is generated into
the level's folder, with the LEF paths relative to the DEF, because a DEF streamed with paths
from elsewhere loses its signal vias. The register-file macros have no layout in the kit, so
empty ``fake*`` cells are allowed. OpenRCX then writes ``final.spef``, which the stage reads for
every corner for its reports and which the views use. ``make bank-image`` and
``make ingress-image`` also draw ``layout.png``, the routing layers of the final GDS.

Repair of the routed bank
~~~~~~~~~~~~~~~~~~~~~~~~~

The bank brings its own ``eco`` stage, ``flow/sau_bank/eco.tcl``, in place of the shared one.
On the routed bank of ``8850a86`` the shared stage's router stopped with DRT-1231 in its first
pass, and its repair could not reach the bank's last misses. The bank's stage extracts in a
session of its own as the shared one does, and then makes three kinds of change, each found by
query:

- A macro clock buffer more than 1.35 um from a VSS strap trades places with a cell of the same
  width in its row that spans a VDD and a VSS strap. The buffer draws about 50 uW, and through
  the thin M1 and M2 rails it set the bank's worst static drop. A buffer whose nets carry a
  non-default rule stays, because the incremental global route may drop the rule.
- A port register on a path with less than 5 ps of setup slack at SS takes its SLVT twin, unless
  a path into or out of it then keeps less than 2 ps of hold at FF.
- A gate of one load that drives such a register over more than 10 um moves into the fill beside
  it, when its other inputs keep 50 ps of slack.

The port registers swap before the incremental global route opens, since its end takes the
wires off every net of a swapped cell. The nets of moved cells are routed again as in the shared
stage. When the router stops with DRT-1231 on a pin, the stage destroys that pin's net's wires
and starts the router again, up to three times. It stops after ten passes. When no cell moved
and no net at the detailed route's last markers is also flagged by ``check_drc`` on the route as
read back from its database, the stage does not route at all and the wires stay as the router
left them. A route read back from its database shows some 160 markers to a bare ``check_drc``
that the sign-off's routing check does not count, and two repairs of those in ten passes took a
clean route to 890 and 340 markers. The router can also end with markers that its database does
not hold: the split leaf's route ended with four shorts on ``net2565``, whose wires in the
database touch neither the macro nor its rails, and the sign-off's routing check passed on it.
The 18f0249 route's short on ``net2023`` is in its database, and ``check_drc`` flags it.

The channel mouths' placement blockages are removed at the end of the stage, and plain filler
fills their rows, so that the n-wells run through and reach their taps. The filler carries only
the rails' M1, so it may go in after the route. The bank's LEF view does not change, since its
obstructions cover each layer whole and the pins do not move. The record *Closing the routed
bank by ECO* has the runs.

Nets into a register file
~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's ``mend`` stage, ``flow/sau_bank/mend.tcl``, runs between ``eco`` and ``final``. It
reads the repair stage's router report (``eco_drc.rpt``) and takes every net that a marker there
names together with a register file. On the bank rebuilt on the scan-gated RTL that is the clock
root ``clknet_0_s8_clk``: every route of the repair stage set a VIA45 in data macro 2's pin strip
whose M4 reached 9 nm into the macro's obstruction, whatever the stage tried (a routing blockage
over the strip, the net without its non-default rule), because its guide led it down the
macro's east edge out of the crowded clock-buffer strip above the macros. Such a net loses its
wires and its guides and gets one guide on M1 to M5 across its pins, from one routing cell above
the register files' row to three routing cells above its highest pin; every other net keeps its
wires and guides. The detailed router then runs for up to 15 passes and stops early when no
marker is left. The stage routes nothing when no such net is found.

The clock root's new wire clocks the s8 registers later: the s7 to s8 pipeline paths read -2.9 ps
of hold at FF after the mend. The ``hold`` stage extracts the mended layout in a session of its
own and gives each cell on a path with less than 2 ps of hold at FF its twin of the next slower
Vt (SLVT to LVT, LVT to RVT), which keeps footprint and wires, unless a path through it then keeps
less than 5 ps of setup at SS; clock cells stay. It changes no wire.

Repair of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``eco`` stage, ``flow/sau_top/eco.tcl``, extracts the routed top in a session of its
own, as the partitions' stages do, and times it on that SPEF with the partitions' views. It then
makes these changes:

- Each partition's feed repeaters take together the Vt, of SLVT, LVT and RVT, that brings its
  flops (pin arrival plus the view's ``max_clock_tree_path``) nearest the top's register mean on
  the detailed route's extraction. A twin keeps footprint and wires. The tree stage balances the
  feeds on placement estimates, and the routed wires move them.
- Two delay cells (HB4xp67, about 70 ps at SS and 35 ps at FF each) go in front of the reset
  synchronizer's reset pins. In shift the tester releases rst_n in step with scan_clk, which
  broke their removal check by up to 50.7 ps. The flow times function only, where that path has
  no hold check, so the cells are put in by the script rather than by the hold repair. The kit's
  delay cells are barred from the repair commands, not from this insertion.
- The free registers' four leaf nets reach flops spread across the band and along the south
  edge, and 37 of their clock pins had up to 158 ps of slew at TT, where sign-off allows 60. Each
  group of sinks within 20 um of its first gets a BUFx8 at its centre (seven on the routed top).
- Design rules with a fifth in hand, setup at SS with 10 ps and hold with the stage's
  ``hold_margin``, as after global route.
- A BUFx12f one micron outside the partition's edge, beside each partition output whose loads
  still read over the slew limit less a fifth on the extraction. A bank's eviction output drives
  about 5 ps a femtofarad in its view, and the design-rule repair, which plans on its own wire
  estimate and against the full limit, left five such nets up the channel at 339 to 356 ps. It
  also skips a net whose driver the SDC holds constant, such as bank 3's ``upd_op[1]`` (470 ps
  at its load). The rebuilt top got 17 of them, and its own timing then read no pin over the
  limit at SS, TT or FF in either mode (worst 279.3 ps at SS).

The fill is taken out for the repair and placed again. Cells that moved, changed footprint or
are new have their nets' wires destroyed and are routed again through the incremental global
route. The detailed router then works on the whole die for at most ten passes, and a net whose
pin has no access point (DRT-1231) loses its wires and the route starts again.

Feed Vt on the repaired route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage chooses the feeds' Vt before its own repairs and route, and without regard to
the paths at the partitions' pins: on the rebuilt top it put the ingress's feed in SLVT, which
took the ingress's clock pin 34 ps earlier and left the path from ``scan_in[10]`` into the
ingress 31.5 ps short of setup at SS. The ``feed`` stage extracts the repaired layout in a
session of its own and tries for each partition its feed repeaters in SLVT, LVT and RVT and in
mixes of two neighbouring Vts, the repeaters nearest the pin in the faster one. It keeps the
choice nearest the top's mean among those whose worst setup slack at the partition's signal
pins is 0 or more (or as high as any choice gives) and whose worst hold slack there is at least
``hold_margin`` or what the repair stage left. It changes no wire. The slack it reads is the
views': on the rebuilt top flat timing read the scan input path into the ingress at -36.4 ps,
where the stage read +3.1 ps through the ingress's view, which the stage does not allow for
(signoff/pending, row ``flat_timing``).

ECO revision
------------

The ECO revision is a script on the base top's final database (``build/flow/sau_top/final.odb``),
in five stages that write ``build/eco/sau_top/``. The partitions do not change: every partition
port is registered, and the ingress's own SDC already holds its input and response links to 15%
of the period.

=========== ============================== ===============================================
target      script                         result
=========== ============================== ===============================================
eco-edit    ``eco/sau_top.tcl``            pins, port buffers, repairs, fill: ``1_eco.odb``
eco-groute  ``eco/sau_top_groute.tcl``     global route of the changed nets: ``2_groute.odb``
eco-access  ``eco/sau_top_access.tcl``     pin access check: ``access_pins.rpt``
eco-route   ``eco/sau_top_route.tcl``      detailed route: ``3_route.odb``
eco-mend    ``eco/sau_top_mend.tcl``       repairs on the routed layout: ``4_mend.odb``
eco-final   ``flow/sau_top/final.tcl``     ``final.odb``, GDS and SPEF with the ECO's SDC
=========== ============================== ===============================================

The final stage times with ``constraints/sau_top.eco.func.sdc``, which reads the base SDC and
raises the three budgets. The targets are not named ``top-eco``, which is the base top's own
repair stage. Each stage depends on the base top's final database and the partitions' views,
which ``make`` builds first. A trial on a top built elsewhere links that top's ``final.odb`` and
views into ``build/flow`` and sets ``ECO_BASE`` empty. ``ECO_THREADS`` defaults to the top's
count.

The edit stage:

- freezes the clock tree: every clock net and the cells that drive one are marked don't-touch,
  and are neither moved nor resized;
- places the north edge's 886 pins at the positions of ``pin_order.eco.txt`` (writeback from
  the west end, ingress and response after it);
- moves each writeback port buffer from the east end into the channel under the ingress, two
  rows below the ingress's halo and under its new pin, so that the port net runs straight north
  over the ingress on M7 and the long way west lies on the net behind it. The earlier trials put
  them in the north strip beside their pins, where the ingress and response links jog east;
- marks every net and cell that is not on a moved pin's net, or on a net of a cell there,
  don't-touch, so that the repairs leave the rest of the signed-off base alone;
- repairs design rules with a fifth in hand, then setup with 30 ps in hand and hold, on Steiner
  estimates with the M6 value that the top's global route stage fits to the extraction. The
  writeback bits that run west in the channel may take M4, whose fitted value put the worst
  writeback path 16 ps behind its M6 estimate, hence the margin. On global-route estimates
  every repeater made the router reroute its dirty nets through the crowded north strip, which
  took minutes a repeater. The longest writeback paths, register to pin, are reported on the
  same estimates against their 590 ps budget (``eco_writeback.rpt``);
- legalizes the new, moved and resized cells with every other cell locked, refills, and destroys
  the wires of every changed net;
- marks every cell that is new, moved or of another footprint with the property ``eco_placed``,
  and destroys the wires of every untouched net that crosses such a cell on M1 or M2, or with a
  via from either. Those wires were routed without the cell's pins, and the router would have to
  take them up again (run record *Pin access before the detailed route*).

The global route stage routes in three steps, with the partitions standing as route views
(below) and the clock nets keeping their wires, which the router counts as blockages:

- The changed nets, which have no wires since the edit stage, are routed once without the
  overflow iterations against the base's wires of every other net. The routing cells where a
  layer then overflows make up the congested region (``groute_overflow_first.rpt``, by region
  and layer). Every untouched net with a wire on a layer through such a cell loses its wire, and
  so does every net with a wire in the band east of the ingress or the channel under it.
- The nets from each writeback and response output back to its register or partition pin are
  routed first, with the overflow iterations, as critical nets and with the resistance of each
  layer weighed in the layer assignment. Every other net without a wire is taken out of the
  block meanwhile, except a net with a port, since connecting a port again during an incremental
  route stops the session (ORD-2008).
- Those nets are connected again and routed incrementally around the output paths.

Routed afresh as a whole, the top overflowed by 41,111 tracks in the first iteration (M6 and M4
over the east half of the ingress and in the channel under it, where the moved writeback bus
runs west), and the overflow iterations detoured 617 nets, most of them untouched, and put the
writeback outputs 652.5 ps late on the global route's estimates (run record *ECO revision of the
top*, *Global route without detours*). With the base's wires kept everywhere, the detailed route had
stalled near 1,400 violations in the logic band east of the ingress, which is why that band's
nets are routed afresh. The stage's layout has not been routed in detail.

The global router takes five of the nine tracks a routing cell of the layer just above a
partition's highest obstruction, and all nine where that layer tops the routing range. So it saw
no M7 over the ingress (obstructed to M6, with the top routing to M7) and four M6 tracks a cell
over the banks (obstructed to M5), where the detailed router may use all of them. The
partitions' power pins, the supply straps, the layer adjustments and a range up to M8 did not
cause it: a top-level routing blockage of the same box in place of the view's obstruction gave
the tracks back (``eco/route_capacity.tcl``). The stage therefore writes a copy of each
partition's view without its highest obstruction layer, swaps the instances to it, puts a
routing blockage of that box on the layer in the block, routes, and swaps back
(``eco/route_views.tcl``). The timer compares the arcs of both masters when an instance changes
master, so each copy gets the partition's Liberty view of each corner under its own name. The
router ranks nets by slack on placement estimates with the layer values that the top's own
global route stage fits to the extraction. The congestion markers stay in the database and are
counted by region (``groute_congestion_regions.rpt``), and the route's segments are written
beside the database (``2_groute.segments``).

``make eco-detours`` measures every net's global route length, from its guides, against its wire
in the base top's final database, or against its pins' half-perimeter for a net that is new or
has a moved pin, and lists the nets over 1.5 times (``eco/detours.py``, ``detours.rpt``). It also
times the writeback and response outputs at SS on the route's segments with the fitted layer
values and the base's extraction of the clock nets (``eco/sau_top_groute_timing.tcl``,
``groute_outputs.rpt``). ``ECO_THREADS_groute`` sets the global route's own thread count.

The route stage first runs the router's pin access step alone (``eco/access.tcl``, also
``make eco-access``). It stops the stage when the router counts a cell or partition pin without
an access point, when a connected cell pin has no preferred access point or a port none at all,
when a kept wire crosses a cell marked ``eco_placed``, or when no cell is marked. The report is
``route_pins.rpt``. The detailed router then runs in two calls, six passes and, when at most 50
violations are left, five more after the nets at the markers lose their wires. Each call ends
with a saved database (``route_piece_1.odb`` and so on), and the next starts from its wires, so a
stop with DRT-1231 costs one call. The pin's net then loses its wires and the call runs again,
three times at most over the stage. The route ends early once a call leaves no violation.

The mend stage (``eco/sau_top_mend.tcl``) works on the routed layout. It extracts it in a session
of its own, keeps the clock tree out of the repairs as the edit stage does, and puts a repeater
half way along the shortest path from the driver to each pin within 10 ps of the slew limit at
SS whose route runs over 100 um, at the point of either L-shaped path nearest the middle that
lies 2 um off every partition (``eco/routed_paths.tcl``, with the base top's route-graph
procedures).
Slew and capacitance are then repaired with 20% in hand, setup at SS with 10 ps (without gate
cloning or buffer removal, so that the base's cells stay) and hold with the edit stage's margin.
Only new and resized cells are legalized. The nets of new, moved and resized cells, the nets at
the route stage's markers and the untouched nets whose wires cross a placed cell lose their
wires, and an incremental global route gives them guides, with the partitions standing as their
route views as in the global route stage. Over the ingress the M7 straps block
about ten tracks each and the ingress's view blocks M6, so a wire cannot change track there,
and the writeback pins that stand above a strap's column need a jog north and south of the
ingress that a guide one routing cell wide leaves no room for. Each net at the markers therefore
gets, beside its own guides, its guides on M5 to M7 widened by 2 um on M5, M6 and M7, on M5 and
M6 only off the partitions. The
detailed router runs for seven passes, and when markers are left, the nets at them lose their
wires, get the same widened guides and have seven more passes. The final stage is the base
flow's.

``make eco-budget`` writes the track budget of the north band for the ECO's pin order
(``flow/sau_top/track_budget.py``) and the global router's capacity along the same cuts with the
partitions' views and with the route views (``eco/route_capacity.tcl``, on the top without its
cells, in that session only). ``make eco-congestion`` draws the global route's congestion
markers over the floorplan (``congestion.png``).

The sign-off configuration ``signoff/sau_top_eco.toml`` shares everything but its files, modes
and budgets with the base top's (``signoff/sau_top.common.toml``), and its ``[frozen]`` table
holds ports, logic, clock tree and outline to the base database. Its port budgets stand in
``signoff/sau_top_eco.limits.toml``, included ahead of the base limits, because the sign-off binds
the first entry that names a port. The run record *ECO revision of the top* has the figures.

Results after the tree and routing
----------------------------------

Slack in ps, setup at SS and hold at SS and FF, from the stage reports (placement parasitics
at ``cts``, global-route parasitics at ``groute``, OpenRCX at ``final``). DRC is the router's
count.

================ ========= ============ ============== ============== ============== =========
level            stage     setup SS     hold SS        hold FF        overflow       DRC
================ ========= ============ ============== ============== ============== =========
bank             groute    -18.3        -1.6           +0.1           0
bank             droute                                                              1
bank             final     -43.9        -11.8          -6.3                          1
bank, rebuilt    cts       +6.6         +15.4          +8.6
bank, rebuilt    groute    +1.3         +18.5          +9.3           0
bank, rebuilt    droute                                                              0
bank, rebuilt    final     -6.3         +28.1          +8.5                          0
bank, ECO        eco                                                                 0
bank, ECO        final     +2.7         +22.0          +4.4                          0
ingress          cts       -13.2        +2.3           -11.4
ingress          groute    -13.2        -10.1          -15.7          0
ingress          droute                                                              0
ingress          final     -8.4         -12.1          -18.2                         0
ingress, rebuilt cts       -25.6        -13.2          -12.6
ingress, rebuilt groute    -27.5        -7.1           -10.3          0
ingress, rebuilt droute                                                              0
ingress, rebuilt final     -25.4        -11.7          -9.8                          0
================ ========= ============ ============== ============== ============== =========

Bank
~~~~

The figures are from the rebuild at commit ``8850a86`` (``runs/bank-close.rst``). The layout
before it (commit ``cf7516e``, ``runs/route-bank.rst``) missed setup by 43.9 ps at SS from
``scan_in[1]``, which the function SDC then timed with the links' budget, and hold by 6.3 ps at
FF. With the scan ports' own budget, the leaves that arrived late upsized and 10 ps of setup kept
through hold repair, hold is met at both corners and global routing ends with no overflow. The
misses left are port paths at SS: ``rst_n`` into ``evt_conflict`` (-6.3 ps in the final report,
-5.4 ps at sign-off) and two eviction outputs at sign-off (-0.6 and -0.3 ps). The detailed router
ended with no violation after 64 passes, which took 2 h 36 min, an hour of it in the 60th pass.

The bank's repair stage then closed those misses on the routed database. It moved one macro
clock buffer and its partner, swapped nine port registers to SLVT and moved the AND4 of
``rst_n`` next to ``evt_conflict``. The router needed five passes and one restart. Setup is now
+2.7 ps at SS on ``rst_n`` into ``evt_capacity``, and hold at FF fell from 8.5 to 4.4 ps on the
paths into data macro 0, whose clock buffer now stands 2.9 um further from its pins.

Ingress
~~~~~~~

The ingress routes globally without overflow: M2 62%, M3 52%, M4 44%, M5 11% and M6 21% of the
held-back capacity, 261 mm of wire. Its remaining misses are port paths. Setup misses by 13 ps
on ``rst_n`` into the flops that take it directly (``rsp_valid``, the links' credits), which lie
at both ends of the 170 um edge. Hold misses by up to 16 ps at FF on inputs into their port
registers (``ctl_done``, ``upd*_credit``, ``evt_*``). Hold repair inserts no buffer there,
because each such buffer costs about 29 ps at SS for 10 ps at FF, and the setup margin of those
paths is gone. Repairing them anyway left hold clean and setup at -83 ps.

Both misses come from the tree. At SS the ingress registers arrive between 245 and 331 ps, the
input skid (514 flops) at 245 to 256 ps and the region table at 330 ps, so port registers lie up
to 40 ps from the mean. Their offset also changes sign between the corners, because branches
with long leaf wires are slower against the mean at FF than at SS. The input registers
therefore see an early capture at SS and a late one at FF.

Detailed routing of the ingress (four threads) took 97 minutes and five passes: 13,397
violations after the first, most of them on M2 (4,605 end-of-line keep-out, 1,272 shorts), then
2,758, 2,231, 115 and none. ``check_antennas`` found nothing. On the extracted parasitics of
``final.spef`` the routed ingress misses setup by 8.4 ps (TNS -72.5 ps) on ``rst_n`` into the
link credits, ``rsp_valid`` and ``in_ready``, and hold by 12.1 ps at SS and 18.2 ps at FF (TNS
-689.9 ps) on the inputs named above. 21 pins exceed the 320 ps slew limit by up to 17 ps. Cell
area is 3,849 um2 (55% of the core), and the worst clock pin slew is 52 ps at SS.

Larger leaf clusters narrow the spread, because fewer leaf buffers hang on the long nets of the
upper levels. We built the tree alone (before timing repair) from the same placed databases:

=========== ================= ====================== ====================== ===================
level       clusters          registers at SS (ps)   setup SS before repair hold FF before repair
=========== ================= ====================== ====================== ===================
ingress     16 sinks, 20 um   242 to 332             -23.4                  -31.4
ingress     20 sinks, 30 um   258 to 305             -10.7                  -35.1
ingress     30 sinks, 40 um   247 to 305             -9.7                   -33.8
ingress     8 sinks, 12 um    263 to 318             -11.2                  -28.9
bank        16 sinks, 20 um   275 to 341             -109.6                 -55.4
bank        20 sinks, 30 um   275 to 326             -99.7                  -44.4
=========== ================= ====================== ====================== ===================

The bank's settings now take 20 sinks within 30 um, since the bank must be rebuilt anyway. The
ingress keeps 16 within 20 um, which its routed database was built with. The routed bank of
``route-bank`` reached 63.6 ps at the typical corner on five flops of one wide leaf. With the leaf
sizing the rebuild's flops see at most 43.9 ps there at sign-off. The macros' clock pins, which
that check does not count, see up to 68 ps (70 ps before). The ingress reached 52 ps at SS.

The repair stage then routes the rebuilt ingress again as a whole (``runs/ingress-eco.rst``).
Its router took seven passes in 57 minutes at eight threads, from 13,566 violations to none. On
the extracted layout the ingress meets setup but for 0.8 ps on one path and misses hold by
11.9 ps at SS and 7.8 ps at FF, against -25.4, -11.7 and -9.8 ps before the stage.

Top level after placement
-------------------------

The top runs its own versions of the backend stages, because its clock tree must meet the
partitions' insertion, its grid reaches the partitions from above, and its GDS holds theirs.
Each stage reads the placed database of the stage before, with the slow and fast corners and
each partition's view of that corner.

======== =============================== ==================================================
stage    script                          result
======== =============================== ==================================================
cts      ``flow/sau_top/cts.tcl``        tree, partition clock buffers, setup and hold repair
groute   ``flow/sau_top/groute.tcl``     global route on M2 to M7, repair on its parasitics
droute   ``flow/sau_top/droute.tcl``     detailed route on M2 to M7, decap and filler cells
eco      ``flow/sau_top/eco.tcl``        repair on the extracted route (below)
feed     ``flow/sau_top/feed.tcl``       each partition's feed Vt within its pins' slack
final    ``flow/sau_top/final.tcl``      extraction, reports, ``final.odb``, DEF, netlist,
                                         SDC and ``final.gds``
======== =============================== ==================================================

Clock tree
~~~~~~~~~~

The partitions' ``clk`` pins are taken off the clock net before the tree is built, so the tree
builder sees only the top's own flops and its nine clock gates. Otherwise it puts the pins on a
macro tree and delays the register tree to meet it.

The builder treats each clock gate as one sink, and it left the 36 free registers 30 to 190 ps
ahead of the 4,800 gated ones. Several of them drive links into the banks, whose hold budget
counts from the mean, so each leaf of the ungated tree that drives registers gets BUFx2 delay
cells in front of its buffer until its registers lie within half a cell's delay of the mean.

The partitions need their clock well ahead of the top's registers. Their views put the flops
245 ps (bank) and 302 ps (ingress) behind the ``clk`` pin, and the ingress's pin lies 226 um of
channel away from the clock port. On the builder's tree alone the ingress's flops arrived 147 ps
after the top's registers. So a chain of BUFx4 cells stands at the clock port, about 26 ps a
cell at SS, and the register tree hangs on one tap of it through a repeater. Each partition has
a feed of its own: BUFx12 repeaters every 60 um up the channel between the bank columns and
along the channel below the partition, and one at its pin. The register tree takes the first tap
that leaves no partition more than half a step late. Each feed then walks along the chain,
timed at each tap, while that brings its flops (pin arrival plus the view's
``max_clock_tree_path`` at SS) closer to the registers' mean, and its repeaters are sized
together, from BUFx6f to BUFx16f, for the rest. Chain cells past the last tap in use are removed.
The SDC is then read again, so the port delays count from the mean, and setup and hold are
repaired at both corners.

Global route
~~~~~~~~~~~~

The clock nets are routed first and alone: every other signal net gives up its pins for that
route, takes them back, and is routed after it in an incremental route, which keeps the clock
nets' routes. Routed together with the signals, the feeds took detours round the crowded
channels (the ingress's leg 173 um for a hop of 57 um), and bank 0's flops stood 72.6 ps after
the top's registers in flat timing at SS where the tree stage had put them 3.8 ps after. The
stage reports each feed net's route against the distance between its pins (``feed_routes``) and
each partition's flops against the registers' mean on the route's estimates
(``partition_clocks_routed``). The signal nets routed after the clocks are longer: on the
rebuilt top the design-rule repair then added 2,435 buffers (run record *The base rebuilt, with
the top's clock nets routed first*).

The ingress ties 23 of its outputs low inside itself (each bank's ``upd_op[1]`` and 19 bits of
``rsp_data``), and its view has no arc for a tied output, so the top sees no arrival and no slew
on those nets. Before the route, each partition output that has no arrival and drives a load
gets a BUFx4, the driver that the partitions' SDCs assume at their inputs, beside its pin. The
buffer and the short net from the pin have names of their own (``constant_output_buffer`` and
``constant_output_net`` with a number). When both had one name, the extraction wrote the net's
nodes as ``NAME:1``, which the SPEF reader takes for pins of the instance, and sign-off found the
23 nets without parasitics.

The SDC holds the test controls and these outputs constant, and the resizer leaves a constant
net alone. The design-rule repair after the route therefore runs with them freed, and they are
held at 0 again after it. The SDC is not read again there, since that would pick the port delays'
reference register anew on the route's estimates. The first global route has taken ``scan_en`` round the ingress in every
run so far (1.65 to 1.86 ns at the ingress's pin), and without the repair only an incremental
route that happened to take the net up again put it back.

Hold is repaired at the tree and global route stages with a margin of 10 ps (``hold_margin``),
and with 5 ps more (``partition_hold_margin``) on paths captured at a partition's input pin.
Flat timing read such a path 11.2 ps worse than the views, since the ingress's view gives a
slower clock to output than its netlist and the bank's clock pin sits later flat. A margin of
15 ps covers that gap with 3.8 ps to spare for the pins where it was not measured. The extra
5 ps is a hold uncertainty on the partitions' ``clk`` pins, set for the repair and removed
before the reports. A pin's uncertainty replaces the clock's, so both of the SDC's values are
read from it and restated. The sign-off's SDC does not change.

Power grid
~~~~~~~~~~

The top's M8 and M9 straps are 1.6 um wide at a 25 um pitch for each rail, and they reach the
banks through M6 and M7 straps and the ingress through M7. The chip's bumps stand 50 um apart
for each rail, on two interleaved grids. Each bump sits over one M9 strap of its rail and is
modelled as points every 2 um along that strap under its 16 um pad. ``flow/sau_top/bumps.tcl``
writes these points from the grid in the database into the sign-off configuration of the top.
The top's share of the static drop is 2.4% of the supply.

At 25 um the drop on the M8 and M9 straps was most of the top's share, with M9 carrying each
bump's current away from its pad. The repair stage therefore adds straps of each rail at a
quarter of the grid's pitch on both layers, 6.25 um, with pdngen's width and via arrays, and
leaves out a strap that would come within 0.4 um of either rail's straps, since pdngen set a few
of its own off the pitch (runs/ir-top.rst). M8 and M9 hold no signal wires and the new
vias between M7 and M8 stand inside the M7 straps, so the routing does not change. The grid
stage still builds the 25 um pitch: moving the finer pitch into it means rebuilding the top from
that stage, which we have not run.

The sign-off's IR step draws a bank's current from its M5 pins along the row through their
centre, so the bank's 0.12 um M5 pins between the top's M6 straps and that row are part of the
top's network. On the routed top with 10.8 um M6 straps these pins lost more of the drop than
any layer of the top, about 45% (the run record *The top's supply grid over the banks*). Over the
banks the M6 straps therefore stand at 5.4 um, the bank's own M5 pitch, which halves those
pieces. The global route uses only a few M6 tracks over the banks, since every eviction bus
leaves its bank through the north edge and the lower banks' buses cross the upper banks on M7.

Routing and GDS
~~~~~~~~~~~~~~~

Signals route on M2 to M7, and the partitions' LEF views block the layers that they use, so the
top crosses the banks on M6 and M7 and the ingress on M7. The global route reduces M2 to half
its tracks and M3 by a third, since the top logic's pins crowd them, M4 and M5 by 20%, and M6
and M7 by 5% only, since they alone carry the eviction buses over the banks. The final stage streams the top from its DEF and merges each partition's
``final.gds``. The banks' register files have a LEF and no layout in the PDK, so their cells are
allowed to stay empty. The stage fails when a partition's GDS is missing.

Runs on the placement views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the stages outside ``make`` on copies of the placed top (QUEUE_DEPTH 12, stitched
chains) and of the partitions' placement views. Figures are estimates on placement parasitics
unless marked, and rest on those views.

============================================= ===============================================
figure                                         value
============================================= ===============================================
top flops' mean clock arrival, SS              380.6 ps
partition flops against that mean              banks +68 to +106 ps, ingress -2 ps
setup WNS after the tree, SS                   +143.2 ps
hold WNS after repair, SS and FF               +21.1 and +4.9 ps, with 1,817 hold buffers
global route, first pass                       776 mm, no overflow after 18 extra iterations
design-rule repair on routed parasitics        962 buffers for 479 slew violations
hold WNS on routed parasitics, before repair   -73.7 ps (``evict_credit`` of bank 3)
============================================= ===============================================

An earlier version of the tree stage, which balanced the partitions before the mean had been
timed with their buffers connected, left the ingress 101 ps early. Its global route failed after
hold repair (GRT-0116, three gcells over capacity in the egress band), which led to the
incremental routes that may keep overflow. The hold repair on routed parasitics had not ended
after 29 minutes, when the run was stopped, so detailed routing, extraction and the GDS of the top have not been run.
The GDS merge was tried on the tree stage's DEF with the partitions left empty, and streamed
without missing cells or orphans.

Open items
----------

- The top's static IR drop (4.87% on VDD, 4.50% on VSS against 2.4%), with the macros' power
  counted as the sign-off counts it (``runs/ir-top.rst``). With the macro clocks gated (a bank
  estimated at 36.8 mW) and the M6 straps at 5.4 um over the banks, the IR step rerun by hand
  reads 1.93% and 1.70%. No top with the new grid has been routed or signed off yet (run
  record *The top's supply grid over the banks*).
- The repair stages of the bank and the top, and the ECO script, carry their own copies of the
  router's DRT-1231 retry. The ECO keeps the base's scripts as they are, so its copy stays.
- The ingress misses hold by up to 4.4 ps at TT and 3.8 ps at FF on skid inputs and
  ``rsp_valid``, and setup by 1 ps on one scan input in function, in its last sign-off. Its hold
  is now repaired at the global route with a margin. With the reset's own budget and the leaves
  placed by slack, the rebuild meets hold there at every corner (+5.7 ps SS, +2.3 ps TT, +1.2 ps
  FF) and misses setup by 2.2 ps on ``rsp_valid``'s LVT output register, which the repair stage
  turns SLVT (run record *Ingress hold before the detailed route*). Its detailed route has not
  finished, and it has not been signed off.
- The ECO revision has been routed globally without overflow, but its detailed route, final stage
  and sign-off have not run (*ECO revision of the top*).
- The bank's own ``eco`` stage does not run the shared stage's design-rule and hold repair, and
  its stamp does not list the shared script, so a change there does not rerun the bank's stage.
- The banks' tag macros take their write mask from one tie cell each, over the macro row, which
  flat timing reads at 794 ps (``runs/clean-build.rst``). The bank's flow now gives each tag
  macro its own tie cells, but that bank has not yet been routed (``runs/bank-gating.rst``).
