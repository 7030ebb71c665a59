Building from an empty folder
=============================

``make -j3 signoff`` ran in a fresh clone of commit ``9ef1532`` with ``build`` linked to an
empty folder. The layouts step builds the three levels through ``make``, the bank and the
ingress side by side, each stage at its fixed thread count (bank 4, ingress 4 and 8 for its
repair stage, top 8). Three changes landed while it ran and were pulled into the clone before
the stages that read them started, so each stage's stamp holds the content it ran with:

============ ================================================== ====================================
commit       change                                             first stage that read it
============ ================================================== ====================================
``a82f116``  ingress repair stage: hold pass on the extracted   ingress ``eco``
             route (``ingress-eco.rst``)
``12aafc3``  top SDC: the kit's slew limit on the whole design  top ``floorplan`` (the top's
             (``route-top.rst``)                                synthesis ran before it)
``8448a8d``  top groute stage: design-rule repair on fitted     top ``groute``
             layer values (``route-top.rst``)
============ ================================================== ====================================

The top's synthesis stamp holds the SDC as it was before ``12aafc3``, so the next ``make`` runs
the top's synthesis again. Its netlist does not depend on the slew limit, and the floorplan's
stamp holds the netlist's hash, so the later stages rerun only if the netlist differs.

Repeatability
-------------

The rebuilt databases match the earlier builds byte for byte where their inputs did: the bank's
``13_droute.odb``, ``14_eco.odb``, ``final.v``, LEF and Liberty views, and the ingress's
``12_droute.odb``, its first repair round (``eco_routed.odb`` against the ``13_eco.odb`` of
``f111401``) and its LEF view. The GDS files differ only where they hold the time they were
written. The bank's layout is therefore the one that passed its sign-off (``bank-eco.rst``).
The bank's detailed route took 2 h 37 min at four threads and converged in its 60th pass, as
before.

Ingress
-------

The hold pass made 90 swaps to a slower Vt, as in its trial, and the final stage read setup
-0.8 ps at SS, hold -4.0 ps at SS and -3.9 ps at FF. ``signoff run signoff/sau_ingress.toml -j 4
--record`` on this build (74 minutes, outside ``make signoff``, in a folder of its own)::

    SIGNOFF OPEN sau_ingress (not signed off): 25 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    fail setup/func/SS: -0.001 ns (at least 0), scan_in[3] to g_bank[1].u_link.upd_operand[24]$_DFF_P_/SI; 1 of 9614 endpoints miss
    fail hold/func/SS: -0.004034 ns (at least 0), rst_n to u_response.rsp_valid$_SDFF_PN0_/D; 2 of 9614 endpoints miss
    fail hold/func/TT: -0.004405 ns (at least 0), rsp_ready to u_response.rsp_valid$_SDFF_PN0_/D; 8 of 9614 endpoints miss
    fail hold/func/FF: -0.003788 ns (at least 0), in_data[124] to u_skid.g_entry[1].entry_bits[124]$_DFF_P_/D; 12 of 9614 endpoints miss

The shift mode reads the same hold figures. Every other check passed, electrical, clocks, ir,
lvs, drc, equiv, bench, coverage and mutants among them. The run wrote its figures to
``runs/signoff.csv`` (hold -0.004405 ns, from -0.011947).

Top
---

The top's global route stage, with the slew limit on the partitions' pins and the fitted repair,
found 1,127 slew misses (1,039 without the limit in the trial of ``route-top.rst``) and put in
2,338 buffers on 1,126 nets, with no overflow. ``groute_corners.rpt``::

    slow  setup WNS     32.9 TNS        0.0  hold WNS     25.4 TNS        0.0
    fast  setup WNS    243.1 TNS        0.0  hold WNS     10.1 TNS        0.0

On the platform's estimates five pins stay over 320 ps: ``g_bank[3].u_bank/upd_op[1]`` at
537 ps, on a net that the functional SDC holds constant, which the repair does not touch, two
cells in the band at 377 and 361 ps, and the writeback register's QN nets at 328 ps.

The detailed route took 36 minutes at eight threads and five passes (9,105, 1,253, 673, 6, 0
violations), peak 22.7 GB. The repair stage then read, on its own extraction, setup +36.6 ps
at SS and hold +12.7 ps at SS and +5.8 ps at FF, found 127 slew misses against the limit less a
fifth, and put in 120 buffers and 31 hold buffers (161 cells added, 420 nets routed again). Its
incremental route went 3,693, 116 and 0 violations. ``final_corners.rpt``::

    slow  setup WNS     55.6 TNS        0.0  hold WNS     29.5 TNS        0.0
    fast  setup WNS    281.3 TNS        0.0  hold WNS      8.4 TNS        0.0

The final stage's own timing (``final_timing.rpt``, its extraction) has six pins over 320 ps at
SS, against 11 in the earlier layout's and 124 once its partitions' pins are counted::

    g_bank[3].u_bank/upd_op[1]            320.00  470.64 -150.64 (VIOLATED)
    place4669/A                           320.00  356.15  -36.15 (VIOLATED)
    place4613/A                           320.00  355.12  -35.12 (VIOLATED)
    place4679/A                           320.00  348.81  -28.81 (VIOLATED)
    place4607/A                           320.00  345.22  -25.22 (VIOLATED)
    place4626/A                           320.00  339.11  -19.11 (VIOLATED)

The first is the constant net above. The other five are BUFx3 repeaters that the placement
stage's repair put at x = 179.4 um in the channel, on bank 2's ``evict_data`` outputs: each net
runs from the bank's north pin (x = 132 to 141 um, y = 62 um) to its repeater 40 to 50 um away,
with about 48 fF of wire, and the repair stage left them alone though its estimate counts
a fifth in hand. The three that we looked at (``place4669``, ``place4613``, ``place4607``) are
all of this kind; the other two were not looked at. The partitions' flops reach the top's
register mean +12.1 to +37.7 ps late (``final_partition_clocks.rpt``).

``make signoff`` then ran the sign-off command on the rebuilt bank (-j 8, 33 minutes)::

    SIGNOFF PASS sau_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

That run was stopped at the start of the ingress's sign-off. In the next session the clone was
brought to ``ed4098a`` (README, runs and pending rows only) and the remaining steps of ``make
signoff`` ran as their own targets in the same build folder: ``make signoff-layouts`` found every
stage up to date (the top's synthesis had run again before the stop and given the same netlist),
then ``make signoff-sau_ingress`` (-j 4) and ``make signoff-sau_top`` (-j 8) side by side, and the
own checks. ``make signoff-summary`` then read::

    layouts        built
    sau_bank       SIGNOFF PASS sau_bank: 28 passed
    sau_ingress    SIGNOFF OPEN sau_ingress (not signed off): 26 passed; open: slack
    sau_top        FAIL (SIGNOFF FAIL sau_top: 25 passed; failed: macros, record; open: ir, electrical, levels)
    flat_timing    OPEN, pending: 4 misses, first slew func SS: 572 pins over the limit
    flat_skew      PASS
    check_targets  OPEN, pending: 2 misses, first ir VDD: 5.36% = top 4.87% + sau_bank 0.489% (limit 3%)
    scan_shift_sim PASS
    xcheck_reset   PASS
    make signoff: FAIL

The top's two failures were bookkeeping. The macros check passed on the rebuilt top and failed
only on its stale pending row, which was removed. The record check failed on the cell area
(3,550.2 against 3,442.7 um2 recorded from the earlier layout), which ``signoff run
signoff/sau_top.toml --only placement --record`` renewed. Every other figure of the top was within
2% of the record. The top's sign-off then ran again on the same layout, once the ingress's own
run was in place: its power read 316.66 mW instead of 309.97, since it now took the ingress's
6.69 mW from that run where the first had only the Liberty view's, and ``--only power --record``
wrote that figure. The top was then rebuilt with its partition output buffers (below).

Top sign-off
------------

Slack, clocks, drc and lvs passed on the rebuilt top: setup +55.6 ps and hold +4.2 ps over all
corners and modes. The electrical check reads six pins over 320 ps at SS and one at TT and FF,
in both modes, the same pins as the final stage's own timing::

    fail slew/func/SS: 6 pins over; worst g_bank[3].u_bank/upd_op[1] 0.4696 ns (at most 0.32), place4669/A 0.3562 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst g_bank[3].u_bank/upd_op[1] 0.47 ns (at most 0.32)

The static IR drop is 4.87% on VDD and 4.50% on VSS, as on the earlier layout with the same grid
(``ir-top.rst``), and the levels check stays open on the ingress's slack.

Own checks
----------

Flat timing (both netlists of each partition and the top, their sign-off SPEF) meets setup and
hold in both modes at SS and FF for the first time::

    PASS setup func SS: WNS 18.3 ps, TNS 0.0 ps, worst at g_bank[0].u_bank/u_cg_s6.u_icg/ENA
    PASS hold func SS: WNS 25.3 ps, TNS 0.0 ps, worst at g_bank[0].u_bank/u_input.port_entry[47]$_DFF_P_/SI
    PASS setup func FF: WNS 250.2 ps, TNS 0.0 ps
    PASS hold func FF: WNS 4.0 ps, TNS 0.0 ps, worst at u_ingress/u_response.rsp_valid$_SDFF_PN0_/D
    FAIL slew func SS: 572 pins over the limit, worst g_bank[0].u_bank/g_tag[3].u_tag_ram.u_macro/wmask_in[0] with slack -474.3 ps

Of the 572 slew pins, 564 are the write-mask inputs of one tag macro in each bank, which one
TIEHIx1 holds high over the bank's macro row (794 ps on a constant net). The bank's own sign-off
does not limit them, since neither its SDC nor the macro's view sets a slew limit there. The
others are ``hold2902/A`` of bank 3 behind the top's ``upd_op[1]`` net (695 ps), one cell of the
ingress at 410.5 ps, the five channel repeaters above and one top buffer at 320.5 ps. The first
run of flat timing shared its work folder with flat skew, started at the same time, and failed
on a Liberty file that the other was still writing. It was run again alone, and the figures
above are from that run. Flat skew passed (91.0 ps at SS, 60.3 ps at TT and 52.2 ps at FF over 17,574
registers), as did the scan shift simulation (16 chains, 1,465 shift cycles) and the four-state
reset simulation. The targets check fails on the IR sum alone (5.36% on VDD, 5.04% on VSS
against 3%).

Top with partition output buffers
---------------------------------

The top's repair stage then gained a BUFx12f beside each partition output whose loads still
read over the slew limit less a fifth (commit ``aa7052c``, ``doc/flow.rst``). ``make top-final``
in the same folder reran the top's repair and final stages, 178 cells added, incremental route
to 0 violations. The first attempt was killed by the out-of-memory killer at 22.4 GB beside
other routes, and ran again alone. ``final_corners.rpt``::

    slow  setup WNS     55.6 TNS        0.0  hold WNS     29.4 TNS        0.0
    fast  setup WNS    272.4 TNS        0.0  hold WNS      8.3 TNS        0.0

``make signoff-sau_top`` on it::

    SIGNOFF FAIL sau_top (not signed off): 27 passed; failed: electrical; open: ir, levels
    fail pending/*: nothing fails under the pending row sau_top:electrical: remove the row

Every slew item passes at every corner in both modes, so the electrical row was removed and the
top stands OPEN on its IR drop and on the ingress's slack. Setup is +55.6 ps and hold +4.2 ps;
the record check passes. This top was laid out on the ingress views of ``a82f116``, which
``make`` still builds. Flat timing on it meets setup and hold as before (+18.3 ps at SS, +4.0 ps
at FF), and its slew misses are the 564 tag write-mask pins alone. Flat skew reads 91.2, 60.5 and 52.1 ps
at SS, TT and FF, and the IR sum 5.37% on VDD (top 4.88%) and 5.04% on VSS.

Not run: the ECO revision, which ``make signoff`` did not yet build at these commits.
