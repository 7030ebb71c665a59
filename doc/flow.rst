Physical flow through placement
===============================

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
pdn       ``flow/<level>/pdn.tcl``                    taps, row cuts at the halos, supply grid
scan      ``flow/scripts/scan_replace.tcl``           every DFFHQN replaced by its SDFH twin
gplace    ``flow/scripts/global_place.tcl``           port buffers, timing-driven placement
repair    ``flow/scripts/repair.tcl``                 ``repair_design``, ``repair_timing`` at SS
place     ``flow/scripts/detail_place.tcl``           legal placement and the reports
========= =========================================== =========================================

The ingress has no macro stage, so its databases are numbered one lower (``8_place.odb``
against ``9_place.odb``).

Synthesis runs at the slow corner with LVT first and RVT and SLVT allowed, no adder map and
``-noabc`` inside ``synth``, so that ABC maps the whole datapath for delay. DFFHQx4 is added to
the platform's don't-use list on make's command line, because it has no scan twin. The partitions
are synthesized flat. At the top they are black boxes.

Placement is timed at SS (0.63 V, 100 C) only, with the constraints of the functional mode. The
SDC carries the uncertainty, the 5% derates and the 10% on the register-file macros, whose
Liberty view is typical only. Hold and the second corner wait for the clock tree. The SDC holds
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

A stage reruns when the content of one of its inputs changes: its script, the shared loader,
the level's settings, the SDC, the previous database, and at the top the partitions' views. Each
stage keeps the hash list of these in ``build/flow/<level>/stamps/`` and rewrites it only when the
list differs. Synthesis empties its ORFS folder before each run, so no date-based rule inside
ORFS can reuse an old netlist. Every OpenROAD and Yosys run uses ``FLOW_THREADS`` threads
(default 4), because results repeat exactly only at a fixed count. ``FLOW_REVISION`` (``base``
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
shared 10 um channel, where the address, data and hold logic of both is placed. Pairs stand back
to back 2.2 um apart. The halo is 1.08 um. The rows are cut there, and a placement blockage over
each macro and its halo keeps cells out. The macros sit at a y on the 48 nm M4 pitch, so their
pins meet the M4 tracks.

The bank's ports are on the north edge on M5. The update link takes the west end (x = 4 to
40 um), below the ingress, then flush and events. The eviction bus takes x = 50 to 172 um at
0.192 um in bit order, so each data macro's 64 bits leave above it. The credit and eviction
valid pins stand at the west end of their groups, because their flops take ``rst_n`` straight
from the port. Clock and reset sit on the south edge in the pin channel of the first data pair,
under those flops, and scan pins east of the macro row.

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
bank     M5 of 0.12 um at 5.4 um, and a macro grid to the macros' M4   M5
ingress  M5 and M6 at 5.4 um                                           M6
top      M5 in channels and band, M6 and M7 at 10.8 um, M8 and M9 of   M9
         1.6 um at 25 um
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

``bank-abstract`` and ``ingress-abstract`` write a LEF with ``write_abstract_lef`` and a Liberty
model with ``write_timing_model`` for each corner (slow, typical, fast), each corner in a session
of its own. The model is written from a copy of the SDC without ``set_driving_cell``, because it
would count a port's driver into that port's arcs, and the clock port's into every arc. Before the tree the model takes the clock gates' unbuffered
loads as clock insertion (over 1 ns), which the top then subtracts from every output arc. The arcs
themselves count from an ideal clock, so the insertion is written as zero until the views come from
a built tree.

These views rest on placement parasitics and ideal clocks. Every figure of the top that crosses
a partition is therefore an estimate at placement.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database and the level's settings to the
floorplan and scan targets, and exits with 1 on any failure:

- Utilization of cells, taps and macros over the core lies between 48% and 60% in the
  partitions, which are sized at 52%.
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

Scan chains are not stitched by this flow yet, and the script says so rather than passing them.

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

Open items
----------

- Clock tree, hold repair, routing and the fast corner are not in this flow yet.
- Chains are not stitched and the check does not cover them.
- The views and every figure at the top are estimates at placement.
- Bank and ingress miss by 3 ps at placement, on port paths. Over the runs of this flow on
  changing RTL the ingress ranged from -3 to -22 ps, always on ``rst_n`` and the flops behind it.
- At the top a few repair buffers in the egress select exceed the 320 ps slew limit by up to
  24 ps.
- At the top, 23 endpoints have no timing: partition outputs that synthesis made constant
  (``upd*_op[1]`` of the ingress, and ``rsp_data`` bits 35 to 51, 62 and 63) drive them, and a
  constant output has no arc in the partition's model.
