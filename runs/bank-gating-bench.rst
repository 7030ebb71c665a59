Bench cases for the gated register-file clocks
==============================================

Commit ``1912f16`` puts each register file's read and write clock behind a clock gate of its own,
enabled by the net that drives that macro's read or write enable. A gate that opens from any
other net misses accesses that the specification requires: the data-read stage re-reads its row
at every FP32 wait edge, the tag stage re-reads its set at every edge that it waits, and the
flush walk reads and clears the tags (review finding DR11). We wrote cases for each of them from
the interface specification and the bank notes, added them to the top-level bench and to the
bank's unit bench, and ran each against copies of the RTL in which one gate takes a wrong enable.

Cases
-----

In the top-level bench a pattern sends one beat a letter, each lane to its own bank, so every
bank sees the same updates one a cycle, and an empty beat is an idle cycle. The unit bench sends
the same patterns one update a cycle. Every word is checked bit-exact, against the reference
model and a value folded as the updates are queued, and the event counters are checked exactly.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - case
     - runs
     - what must clock its macro
   * - FP32 wait
     - ``test=fp`` (first part), ``gating``
     - An IADD to word X, one to three idle cycles, two FADD to word A, then an IADD to X, and
       variants with a follower in another macro, a third FADD or an FADD to another word (14
       patterns). The older IADD lands at a wait edge and leaves the forward window before the
       IADD behind the wait moves on, so only the re-read at the wait edge sees it.
   * - tag-stage wait
     - ``test=evict`` (first part), ``gating``
     - Behind an FP32 wait, an update to line L waits at the tag stage while an older update's
       dirty bit for L lands. As a conflict, an IADD waits for older FADD to L whose dirty bits
       land during the wait (12 patterns).
   * - victim wait
     - ``test=evict`` (second part), ``gating``
     - Set 30 holds three lines and the bank's evict credits are taken by spaced capacity
       misses. An allocation fills way 3 and the miss behind it waits for a credit. Tags read
       before the wait still show way 3 invalid, and the miss would allocate over it. Five to
       seven sectors at the top, in every bank, and one to three in the unit bench.
   * - flush walk
     - ``test=flush`` (first part), ``gating``
     - Set s of every bank holds s % 5 lines in the lowest ways, with 1 to 16 dirty words over
       all eight data macros. After the FLUSH every line takes an update to a dirty and to a
       clean word, and each must miss and start from zero.

The top-level cases sit in existing runs, because the bench already has the twelve runs that
sign-off allows, so the plusargs are unchanged. They added 758 cycles to ``test=fp`` (now 7,234),
5,202 to ``test=evict`` (14,760) and 1,815 to ``test=flush`` (31,006). The twelve runs took 3.9 s
of simulation together in the sign-off run below, against the bench's 40 s.

Wrong enables
-------------

Each copy changes the enable of one kind of gate in ``sau_bank.sv``, through an extra pin on
the wrapper, and leaves the macro's own enable pin as it is. A copy with that pin and the right
enables passes the three runs and every unit test. For these runs the top-level bench was built at ``-O0`` with its error
limit lifted, so that a run lists every miss. The last column is the bench of ``1912f16``,
before these cases.

.. list-table::
   :header-rows: 1
   :widths: 7 25 36 32

   * - copy
     - gate and its enable
     - new cases
     - benches before the cases
   * - M1
     - data read: stage-6 valid and its macro, without the term for the wait
     - ``test=fp`` first part, 84 errors, 7 of 14 patterns; ``gating`` data re-read, 6
     - ``test=fp`` (6 errors in the DR4 part) and ``test=model`` fail; unit bench passes
   * - M1b
     - data read: stage-6 valid
     - ``test=fp`` first part, 60 errors, 5 of 14 patterns; ``gating`` data re-read, 4
     - only ``test=model`` fails; unit bench passes
   * - M2
     - tag read: when the tag stage takes an update, and for the walker
     - ``test=evict`` first part, 88 errors, 10 of 12 patterns; victim wait, 12 errors;
       ``gating`` tag re-read, 11, and victim wait, 2
     - 9 of 12 runs; every unit test
   * - M3
     - tag read: for the tag stage only, not the walker
     - ``test=flush`` first part, 616 errors; every ``gating`` section
     - 12 of 12 runs; 3 of 4 unit tests
   * - M4
     - tag write: the tag stage's update valid, not the walker's clears
     - ``test=flush`` first part, 996 errors; ``gating`` flush walk, 511
     - 10 of 12 runs; 3 of 4 unit tests
   * - M5
     - data read: without the read of all eight macros for an eviction
     - ``test=flush`` first part, 3,172 errors; every ``gating`` section
     - 11 of 12 runs; every unit test

M1 and M1b pass ``test=evict`` and ``test=flush``, and on M1b every part of ``test=fp`` passes
but the new one. The patterns that pass on M1 keep stage 6 busy with an update to the same macro
during the wait, which opens the gate anyway. On M2 the victim wait loses the line in way 3 with
six sectors taken, in each bank, as planned::

    [model] ERROR FENCE tag 1a: line 006a5f8 has 1 of 1 updates ahead of it not written back
    [1488] ERROR counter 3 (tag 1e) = 6, expected 7

The copies were made by a script under the build folder and are not committed. Its first version
used nets in the tag macros' port list ahead of their declaration. Verilator took them as the
module's nets, but Yosys made them implicit and undriven, so the first netlist of M2 had its tag
read gates always open. The copies were made again with the enables driven at the end of the
module, and every RTL run above is from the second version, with the same results.

Gate-level runs
---------------

The sign-off's ``bench`` check runs the bench on the RTL only. The netlists are its ``gatesim``
check, which runs every bench run on the synthesized netlist (``files.synth``) and on the final
netlist, from three random starts and from all ones, with the bank's netlist in place of each of
the four banks. We synthesized the gated bank with ``make bank-synth`` (two threads) and ran
both checks::

    signoff run signoff/sau_bank.toml -j 2 --only lock,design,bench --out build/signoff-bench-bank
    PASS  bench        15 of 15 items passed, 839 s
    SIGNOFF PARTIAL sau_bank (not signed off): 3 passed

    signoff run signoff/sau_bank.toml -j 2 --only gatesim --out build/signoff-gatesim-bank
    ERROR gatesim      12 of 13 items passed, 873 s
            error final/build: files.odb: there is no file build/flow/sau_bank/final.odb
    SIGNOFF FAIL sau_bank (not signed off): 0 passed; failed: gatesim

Every run, the DR11 cases included, passes on the synthesized netlist from all four starts (48
runs). That netlist holds the 24 macro clock gates (ICGx8DC), and the check simulates each as a
latch and an AND from its Liberty function. The half on the final netlist fails, because no
routed database of the gated bank exists yet: the bank's layout is from before the gates. It
must be run again once the bank is rebuilt.

We also ran the unit bench's five tests on the synthesized netlist, with the cells read from the
kit's typical Liberty by Yosys and the repository's two clock-gate models, from zeros, all ones
and three random starts: 25 of 25 pass. Netlists synthesized the same way from copies M1, M2 and
M4 fail ``gating`` in the same sections and with the same counts as their RTL (data re-read 6;
tag re-read 11 and victim wait 2; flush walk 511 and victim wait 2). These netlist runs used
scratch commands and are not part of the repository.

Not run
-------

- ``gatesim`` on a final netlist of the gated bank (none exists).
- Coverage and mutants on the new bench. The new parts come first in their runs and draw from
  the runs' random source, so the later parts of ``test=fp``, ``test=evict`` and ``test=flush``
  now see other operands than before.
- The top's own ``gatesim``, which keeps the banks as RTL and so adds nothing here.
