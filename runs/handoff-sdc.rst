Hand-off constraints and the top's timing views
===============================================

Two defects in the hand-off, mended in one change with the RTL checks of *RTL checks in scan
shift*.

The top's port drivers in its timing views
------------------------------------------

A timing view counts a port's driving cell into its arcs, the clock port's into every arc, so the
views are written with ``::timing_view`` set to 1 and each level's SDC sets its port drivers only
when that variable is unset or 0. The partitions' SDCs had that guard. The top's function and
shift SDCs set a BUFx4 driver on ``[all_inputs]``, ``clk`` included, with no guard, and the view
script took the driver out by deleting ``set_driving_cell`` lines from the text of the file that
it was given. The ECO revision's function SDC has no such line itself: it sources the base's
function SDC, so its views kept the driver. The top's SDCs now carry the same guard
(``e834d80``), and the view script reads the SDC as it is.

The views were written three ways from the base top's final layout of this build (commit
``6c799cc``'s flow), each corner in a session of its own through ``flow/scripts/abstract.tcl``:
with the base's function SDC, with the ECO revision's function SDC, and with the ECO revision's
SDC under the view script and top SDC of before the guard (``e834d80``'s parent). The clock
port's insertion, the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of ``clk`` in ps:

=============================== ================== ================== ==================
views written with              SS max / min       TT max / min       FF max / min
=============================== ================== ================== ==================
base SDC                        343.92 / 270.92    264.45 / 200.73    217.16 / 159.50
ECO SDC, after the mend         343.92 / 270.92    264.45 / 200.73    217.16 / 159.50
ECO SDC, before the mend        349.68 / 276.38    268.52 / 204.60    220.01 / 162.21
=============================== ================== ================== ==================

Before the mend the ECO SDC's views carried the BUFx4 driver on the clock port, 5.8 ps at SS,
4.1 ps at TT and 2.8 ps at FF; after it they equal the base's. These views were written from the
base layout, since the ECO revision had not been rebuilt on it then.

On the ECO revision's own final layout, rebuilt on the present base (run record *ECO revision of
the top*, section On the rebuilt base), the same script with the ECO's SDC, against the base
top's delivered views of the same base:

=============================== ================== ================== ==================
views written with              SS max / min       TT max / min       FF max / min
=============================== ================== ================== ==================
base top, base SDC              343.92 / 270.91    264.45 / 200.73    217.16 / 159.49
ECO top, after the mend         339.03 / 270.93    260.20 / 200.87    213.47 / 159.59
ECO top, before the mend        344.84 / 276.42    264.30 / 204.77    216.33 / 162.32
=============================== ================== ================== ==================

Before the mend the ECO's views carry the clock port's driver, 5.5 ps of minimum insertion at
SS over the base's. After it the minimum insertion is the base's within 0.2 ps, and the maximum
is 4.9 ps shorter at SS. The cause of that 4.9 ps was not traced.

Delivered SDCs
--------------

``make handoff`` copied each level's constraint source. Every one sources the sign-off command's
helper for its port budgets (``/opt/signoff/sdc.tcl``), and the ECO top's function SDC sources
``constraints/sau_top.func.sdc``, a path of this repository. Outside a checkout none of them loads
on its own. ``flow/scripts/handoff_sdc.tcl`` now writes each level's function and shift SDC of
each revision flat on its final layout and extraction (``62c10a6``), and the package takes those.

``scripts/handoff_check.sh`` (``make handoff-check``) copies a package to a folder under /tmp and
loads each SDC there in a fresh ``sta`` session with the level's delivered netlist and SPEF at the
slow corner; a ``source`` inside the SDC, an error or a warning while it is read, a missing clock
or an unconstrained design fails it.

Partitions, on their final layouts of this build (bank before its present repair stage, see
below), in two scratch packages that hold only the partitions:

================================= ========================================================
package                           result
================================= ========================================================
constraint sources copied (old)   ``FAIL package/base/sau_bank/sau_bank.func.sdc: Error:
                                  sau_bank.func.sdc, 43 it sources /opt/signoff/sdc.tcl``, and
                                  the same for the bank's shift SDC and both of the ingress's;
                                  ``4 files, 4 failed``
written SDCs (new)                ``PASS`` for all four: bank function +5.0 ps, shift
                                  +4,748.8 ps; ingress function +0.2 ps, shift +4,805.6 ps
                                  (worst setup slack at SS on the flow's own extraction);
                                  ``4 files, 0 failed``
================================= ========================================================

The base package of the rebuilt layouts (``make -o build/flow/sau_top/13_droute.odb
handoff-base``, then ``make handoff-check``), with the top of ``9d280ec``'s repair stage, the
bank of ``2bfe400``'s and the ingress rebuilt at the pinned thread counts::

    PASS package/base/sau_bank/sau_bank.func.sdc: core_clk, worst setup slack 5.0 ps at SS
    PASS package/base/sau_bank/sau_bank.shift.sdc: scan_clk, worst setup slack 4748.8 ps at SS
    PASS package/base/sau_ingress/sau_ingress.func.sdc: core_clk, worst setup slack 0.8 ps at SS
    PASS package/base/sau_ingress/sau_ingress.shift.sdc: scan_clk, worst setup slack 4805.5 ps at SS
    PASS package/base/sau_top/sau_top.func.sdc: core_clk, worst setup slack 74.6 ps at SS
    PASS package/base/sau_top/sau_top.shift.sdc: scan_clk, worst setup slack 4788.9 ps at SS
    6 files, 0 failed

Both packages, after ``make -o build/flow/sau_top/13_droute.odb handoff-eco`` on the ECO
revision rebuilt on the present base (its top SDCs written flat on its final layout), then
``make handoff-check``: the six base SDCs as above and the six of the ECO package pass, the ECO
top's function SDC at -39.5 ps of setup at SS (its layout's miss, row ``sau_top_eco:slack``),
``12 files, 0 failed``.
