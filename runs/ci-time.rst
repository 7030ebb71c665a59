Build time of the top-level bench
=================================

CI (``.ci/run``, which runs ``scripts/ci.sh``) took 31.3 minutes at commit ``574d1e5`` and 33.5 at
``2a555ae``, against an aim of 20. The partitions' function checks run on their unit benches and
end within about five minutes, and the bank's flow through scan stitching within seven. What
bounded CI was the top-level bench: ``bench``, ``coverage`` and ``mutants`` of ``sau_top`` each
build it, and each build took about 13 minutes.

Cause
-----

We verilated the bench with the sign-off's own command line (``--output-groups 4
--output-split-cfuncs 1000``) and looked at the C++. One file, ``Vbench_sau_tb__0.cpp``, held
17.6 MB of the 21.9 MB, and nearly all of it was one coroutine of 270,062 lines::

    VlCoroutine Vbench_sau_tb___eval_initial__TOP__sau_tb__Vtiming__2__1(Vbench_sau_tb* vlSelf) {
        ...
        IData/*31:0*/ __Vtask_test_workload__43__unnamedblk6__DOT__region;

Verilator inlines every task and function of a module at each call, package functions included.
The test sequence is a tree of small helpers, so each call of ``fence_and_read_counters`` brought
in ``drain``, eight counter reads, and the ``push_lane`` and ``end_beat`` under each of them. The
coroutine held 1,562 inlined copies of ``end_beat``, 1,053 of ``push_lane``, 637 of
``counter_read``, 193 of ``drain`` (each with ``finish_run``), 528 wait points and 32,579 local
variables. Verilator split the main process only between its three top-level statements
(``__Vtiming__2__0`` to ``__2__2``), and the middle one is the ``case`` over the test name, so
``--output-split-cfuncs`` could not break it up. The compiler spent 13 minutes on that file on one
core, while the other 40 files were done after 14 s.

``/*verilator no_inline_task*/`` does not apply. Verilator 5.046 stops with ``%Error-IMPURE``
on a task that reads a module variable, and every helper reads the bench's state.

Fix
---

The tests and their helpers are now methods of one class, ``test_sequence``, declared inside the
bench module, and the main process calls them on one object. Verilator never inlines a class
method, so every test and helper is a C++ function of its own, and the methods still read and
drive the module's variables and wait on its clock. The module keeps the port process, its
checks at every falling edge and ``finish_run``. The change moves code and drops the redundant
``automatic`` of the methods. No test, check, message or random draw changed.

All twelve runs print exactly the same lines before and after, cycle counts and figures included
(``tb/sau_tb.sv`` of ``d9f223a`` against ``ed8a033``, both built with the sign-off's flags). They
do so from a start of zeros, from all ones and from three random starts
(``+verilator+rand+reset+2``, seeds 1 to 3), 60 runs of each bench, all passing.

Results
-------

Build of the top-level bench alone, with the sign-off's Verilator and make command lines, on a
machine that also ran two detailed routes. The files are those of ``design.json``, the bench's
files after them, and the sign-off's models of the macros and clock gates first::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir OUT/obj \
      --cc --main --exe --prefix Vbench --top-module sau_tb -o bench --x-initial unique \
      --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      -Imodel -Itb -Irtl -I. OUT/models.sv FILES
    make -s -C OUT/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=

=================================== ===================== =====================
measure                             before (``d9f223a``)  after (``ed8a033``)
=================================== ===================== =====================
C++ written by Verilator            21.9 MB in 41 files   5.7 MB in 43 files
largest file                        17.6 MB               0.81 MB
largest function                    270,062 lines         1,102 lines
Verilator                           7.9 s                 2.5 s
C++ compile                         798.1 s               13.2 s
=================================== ===================== =====================

``tb/run.sh`` builds the bench in 16.5 s after the change, and its twelve runs pass.

``scripts/ci.sh`` from the repository root, pinned to four cores with ``taskset -c 11-14``, with
a load average of 15 to 22 on the machine from other layout runs. Before is a clone of
``d9f223a``, after is ``ed8a033``, where only the bench differs. ``lock`` is not applicable in the
clone, which has no locked copies beside it.

================================ ====================== ======================
check                            before                 after
================================ ====================== ======================
``sau_top`` bench                1,035 s                66 s
``sau_top`` coverage             1,037 s                77 s
``sau_top`` mutants              1,912 s                354 s
``function-sau_top`` ends at     31.9 min               6.0 min
bank's flow ends at              5.0 min                6.6 min
``scripts/ci.sh``                31 min 58 s            10 min 37 s
result                           10 passed, 0 failed    10 passed, 0 failed
================================ ====================== ======================

The last check to end is now the floorplan check on the bank's stitched placement, after the flow
and the three ``--early`` runs, so the top's function checks are off the critical path. CI gives
the top four sign-off jobs instead of eight from commit ``3573628`` on, to leave cores to the
layout runs. ``.ci/run`` from a fresh clone of that commit, with an empty ``HOME`` and on the same
four cores, passed in 10 min 37 s::

    ci: PASS floorplan-sau_bank
    ci: PASS function-sau_top
    ci: PASS function-sau_bank
    ci: PASS function-sau_ingress

    10 passed, 0 failed

There the top's function checks ended after 6.8 minutes (bench 102 s, coverage 108 s, mutants
402 s), the flow after 6.3 and the floorplan check after 10.6.

The top's function checks alone, ``signoff run signoff/sau_top.toml -j 4 --only
lock,design,bench,coverage,mutants``, took 3 min 35 s (bench 44 s, coverage 61 s, mutants 213 s)::

    PASS  bench        15 of 15 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 213 s
            note: survivor 28 (all): rtl/sau_top.sv:177: u_egress.wb_valid stuck at 0 in '~wb_valid', in the logic of u_fence.output_empty
            note: survivor 104 (control): rtl/sau_bank.sv:580: g_bank[0].u_bank.u_evict.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of g_bank[3].u_bank.evt_hit
    figures: bench_updates_per_cycle=4 bench_cycles=4268 bench_skewed_updates_per_cycle=1.41

Coverage is unchanged at 99.747% of lines and 99.349% of branches. The mutant draw is the same,
29 of 30 and 19 of 20 are caught, and the two survivors are the two that the verification plan
lists. The run that a mutant's entry names can differ from one sign-off run to the next, since
the runs are started in parallel and the first to fail is recorded. Two entries of the top's
``mutants.csv`` differ in that column between the two CI runs above (11 and 101), and entries of
two earlier runs of the old bench differ in the same way. To compare the benches run by run, we
ran the mutant build of each CI run (both carry the same 50 mutants, switched by
``+signoff_mutant``) with every one of the twelve runs, for each mutant and for none, from the
all-ones start that sign-off uses. All 612 pairs printed the same lines, so every mutant fails
in the same runs with the same messages under both benches, and 28 and 104 pass all twelve.

Gate-level runs
---------------

``signoff run signoff/sau_top.toml -j 4 --only gatesim -D flow=FOLDER`` on the clean build of
``runs/clean-build.rst`` (top of ``aa7052c``). Its top logic is that of the present RTL, since
only the bank and its macro wrappers changed after it, and the partitions are simulated as their
present RTL. Every run passed on the synthesized and the final netlist, from three random starts
and from all ones::

    PASS  gatesim      24 of 24 items passed, 90 s

Earlier full sign-off runs of the top, with the old bench, spent 4,426 s (layout of ``b4aa977``)
and 4,857 s (``2d8b212``) in this check.

Not run
-------

- The build time of ``tb/run.sh`` before the change was not measured.
- No layout run, and no full ``signoff run``, was made for this change.
