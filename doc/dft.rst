Scan and reset checks
=====================

Every flop of the unit but two is an SDFH scan flop with its SE pin on ``scan_en``. The flops
shift along 16 chains, two in each bank, four in the ingress and four in the top logic, from
``scan_in[k]`` to ``scan_out[k]``. The two stages of the reset synchronizer are cleared
asynchronously by ``rst_n``, and the kit has no scan flop with an asynchronous set or clear, so
they stay DFFASRHQN flops outside every chain. The clock gates open while ``scan_en`` is 1, and
``test_mode`` drives the partitions' reset straight from ``rst_n`` during test.

Chains
------

The chains are stitched in the layout by ``flow/scripts/scan_stitch.tcl``, a stage that runs
once the cells have their global placement. Each level stitches its own flops. At the top,
chains 0 to 11 are the partitions' chains, which the top netlist already joins to its ports, and
chains 12 to 15 hold the top's own flops.

We order the flops by location. The core is cut into stripes 40 um wide, which are taken from
west to east. Inside a stripe the flops are grouped by clock source, the group of the previous
flop first, and each group is walked from one flop to its nearest neighbour. The ordered list is
then cut into chains of equal length (within one flop), so each chain covers a band of the
level from west to east.

A flop's clock source is the clock gate or clock port that is reached from its CLK pin through
buffers and inverters. A lockup latch goes between two consecutive flops of a chain whose
sources differ. It is a DLLx1 of the launching flop's Vt, clocked by that flop's clock, so it is
open while the clock is low and holds the bit through the high phase. The capturing flop's
later edge then still sees the old bit. Flops of one source sit on the same branch down from
that gate, and the chain order keeps neighbours a few microns apart, so the tree builder
normally puts them under the same or a nearby leaf buffer. The remaining skew on shift paths
is covered by hold timing in the shift mode, not by latches. Stripes of 20 um gave 74 lockups
in the bank and a single stripe 13, for 2% less and 6% more wire than 40 um.

Every SDFH has only QN, so each flop stage inverts the shifted bit and a lockup latch does not.
A chain of L flops returns the complement of its input after L edges when L is odd.

The stage writes ``scan_chains.txt`` beside its database. It gives, for each chain, a line
``chain K scan_in[K] scan_out[K] FLOPS LOCKUPS``, followed by the chain's elements in shift
order. The ``scan_out`` ports, which the RTL ties low, are moved from the tie net to the last
flop, and a tie cell left without a load is removed.

The scan stage (``flow/scripts/scan_replace.tcl``) finds the flops with an asynchronous set or
clear by asking timing for the registers' asynchronous pins (``all_registers -async_pins``), and
keeps their master. The stitch takes scan flops only, so no chain passes a synchronizer stage or
ends on its first stage. ``scripts/check_floorplan.tcl`` finds the same flops with the same
query, reports them, and fails on any other flop that is not a scan flop.

Chains on the placed databases of the current flow, with the lockup latches legalized
afterwards:

=========== ======= =========== ===================== ========= ==================
level        chains  flops       length per chain      lockups   clock sources
=========== ======= =========== ===================== ========= ==================
sau_bank     0, 1    1,873       936, 937              45        14
sau_ingress  8-11    3,645       911 to 912            94        50
sau_top      12-15   5,058       1,264 to 1,265        44        10
=========== ======= =========== ===================== ========= ==================

The ingress's chains are numbered 0 to 3 in its own netlist. The chain wire in the bank, counted
from the scan_in pin from flop to flop, is 5.8 mm, and placement HPWL rose from 96.7 to 101.0 mm
(4.5%). Legalization after the stitch moved no cell more than 0.6 um.

The top's row above predates the asynchronous clear, when its two synchronizer flops were scan
flops left out of the chains by name. We ran the top's stages again from synthesis to the stitch
with the current RTL and the partitions' placement views. Synthesis mapped the two stages to
DFFASRHQNx1, the scan stage kept both and swapped the other 5,058 flops, and the stitch built the
four chains of 1,264 and 1,265 flops, with 45 lockups where the table has 44. The floorplan check passes on that
database, and fails on the earlier one with its two synchronizer scan flops off every chain. The
shift simulation of that top, with the stitched bank and ingress of the current flow, passed on
all 16 chains in 1,465 shift cycles (4.7 min).

Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` takes a stitched database or netlist of a level with its
``scan_chains.txt``, and for the top the same pair for a bank and for the ingress. It builds a
testbench in Icarus with the kit's cell models and the macro models in ``rtl/macros``, holds
``scan_en``, ``test_mode`` and ``rst_n`` at 1, and shifts an independent random stream into
every chain for the longest chain's length plus 200 edges. The kit ships models of its RVT
cells only, so the copy of the netlist that is simulated names every cell by its RVT twin.

For a chain of L flops, the output after edge c must be input bit c - L + 1, inverted when L is
odd. Before edge L - 1 the output must still be unknown, since every flop starts at X. A
broken, shorter or longer chain therefore fails. The script also fails when a scan flop of the
netlist is neither in a chain nor listed as left out.

The simulation has no delays. It does not judge lockups or hold on shift paths, which belong to
timing in the shift mode. A bank netlist with its 45 latches replaced by buffers still passed.

Reset check
-----------

``scripts/xcheck_reset.sh`` runs ``scripts/xcheck_reset.sv`` on the RTL of ``sau_top``. Icarus
cannot elaborate the RTL's loop-indexed packed arrays, so Yosys reads the RTL with
``read_slang``, runs ``proc`` and ``bwmuxmap`` only, and writes it back flat. Every if and case
is then a mux whose unknown select gives an unknown result, which is stricter than event-driven
RTL semantics. The clock gates use ``sim/ICGx1_ASAP7_75t_L.v``.

All flops start at X. ``rst_n`` is low for 8 rising edges, the specification's minimum, with the
clock running. ``in_valid``, ``wb_credit``, ``scan_en`` and ``test_mode`` are 0, and ``in_data``
is X throughout. The run is made with ``rsp_ready`` at 0 and at 1. The bench checks that
``in_ready``, ``rsp_valid`` and ``wb_valid`` are 0 at the end of reset, and that none of the
following is X or Z in any of the 100 cycles from the release of ``rst_n``:

- the top's ``in_ready``, ``rsp_valid`` and ``wb_valid``
- the partitions' ``upd_valid``, ``upd_credit``, ``evict_valid``, ``ctl_flush_req``,
  ``ctl_flush_done`` and event strobes, as they arrive in ``sau_top``
- the top logic's ``evict_credit``, ``ctl_done`` and ``evt_sector``

``ctl_fence`` and the data buses are not checked, since they are only defined with their valid.

Note that a flop without a reset whose input is itself clean within the 8 reset edges is
flushed during reset and passes. The check finds flops that hold an unknown state.

Runs
----

All runs used the placed databases of the current flow, copied into ``build/dft``, and the RTL
of the work tree.

================================================== ======== ===========================
run                                                 result   time
================================================== ======== ===========================
shift, ``sau_bank``, 2 chains                       pass     11 s
shift, ``sau_ingress``, 4 chains                    pass     35 s
shift, ``sau_top`` flat with four banks and the     pass     4.7 min
ingress, 16 chains
shift, bank with one link cut (SI of flop 500 of    fail     chain 0, from edge 436
chain 0 tied low)
reset check, ``rsp_ready`` 0 and 1                  pass     5 s
reset check, ``rsp_valid`` of the ingress without   fail     101 unknown with
its reset                                                    ``rsp_ready`` 0
================================================== ======== ===========================

The commands, from the repository root::

    python3 scripts/scan_shift_sim.py build/dft/sim_bank build/dft/sau_bank/legal.odb \
      build/dft/sau_bank/scan_chains.txt
    python3 scripts/scan_shift_sim.py build/dft/sim_top build/dft/sau_top/legal.odb \
      build/dft/sau_top/scan_chains.txt build/dft/sau_bank/legal.odb \
      build/dft/sau_bank/scan_chains.txt build/dft/sau_ingress/legal.odb \
      build/dft/sau_ingress/scan_chains.txt
    python3 scripts/scan_shift_sim.py build/dft/sim_bank_cut build/dft/scratch/bank_cut.v \
      build/dft/sau_bank/scan_chains.txt
    scripts/xcheck_reset.sh
    scripts/xcheck_reset.sh build/dft/scratch/rtl_norst build/dft/xcheck_norst

Not yet done: the chains are not stitched by ``make``, and the shift simulation has run on
placed databases only, not on the routed ones that sign-off reads.
