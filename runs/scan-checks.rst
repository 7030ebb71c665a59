RTL checks in scan shift
========================

In scan shift every clock gate is open and the RTL, which has no chains, loads its registers from
logic that is not running its function. Every check block of the RTL was enabled by the resets
alone, so with ``rst_n`` high in shift the checks related registers that held no meaning, and the
simulation stopped. Each check block is now enabled only while ``scan_en`` is 0
(``676ecad``, and ``0b9f169`` for the two blocks that the first change missed:
``sau_bank_tag`` and ``sau_top_fence``). ``sau_ingress_control``, ``sau_egress_arbiter``,
``sau_egress_credits`` and ``sau_top_fence`` take ``scan_en`` for it.

Tests
-----

Each bench has a shift phase after traffic: ``scan_en`` (and ``test_mode`` at the top) at 1,
``rst_n`` high, random ``scan_in`` and link inputs for 200 to 500 cycles with every assertion on,
then a reset of 8 edges with ``rst_n`` falling as ``scan_en`` does, and traffic checked by the
reference model.

========== =========================== =====================================================
bench      run                         phase
========== =========================== =====================================================
top        ``test=reset``              two rounds; every reset check and 40 random beats after
ingress    ``test=reset`` (seeds 1, 2) two rounds, every ``upd<i>_credit`` high in shift
bank       ``test=shift`` (new run)    four rounds; even rounds enter shift with a conflict
                                       held at the tag stage for an eviction credit
========== =========================== =====================================================

Before and after, ``signoff run CONFIG --only lock,design,bench`` and the benches' own runners:

========================= =============================================================================
RTL                       result
========================= =============================================================================
``1ffc6d4``, top          ``FAIL bench 14 of 15``: ``sau_ingress_control.sv:97: Assertion failed in
                          sau_tb.dut.u_ingress.u_control`` (seeds 1 to 5; ``sau_egress_credits.sv:49`` on
                          6 to 8)
``1ffc6d4``, ingress      ``FAIL bench 10 of 12``: ``sau_ingress_link.sv:72: Assertion failed in
                          ingress_tb.dut.g_bank[0].u_link`` (both reset runs)
``1ffc6d4``, bank         ``sau_bank_tag.sv:217: Assertion failed in sau_bank_tb.dut.u_tag`` on 100 of 100
                          seeds; run past the first error, ``sau_bank.sv:627``, ``sau_bank_evict.sv:78``
                          and ``:80``, ``sau_bank_input.sv:123`` and ``:125`` fire as well
``676ecad``, top, bank    ``sau_bank_tag.sv:217`` still fires (its block was not gated)
``0b9f169``               top ``PASS bench 15 of 15``, ingress ``12 of 12``, bank ``12 of 12``
========================= =============================================================================

Line 97 of the ingress control is ``!(flush_waiting == 1'b0 && state != IDLE)`` and line 72 of
the link is ``!(credits == 3'd4 && credit_in && !pop)``. With ``WB_CREDITS`` at 1 and
``QUEUE_DEPTH`` at 6, tried only in scratch copies whose defaults were changed (no bench
overrides a parameter), the old RTL fails the same way and the mended RTL passes seeds 1 to 20.
The top's mutants (350 s) and the ingress's mutants and coverage (275 of 275 lines, 82 of 82
branches, 30 of 30 and 20 of 20 mutants caught) pass with the new phases.

Netlists
--------

Synthesis drops the checks, but ORFS removes the formal cells only after coarse synthesis, so the
logic that feeds a check can still shape the bank's netlist. Every level was synthesized from the
RTL of ``1ffc6d4`` and of ``0b9f169`` with the same settings and four threads:

=========== ============================ ============================ ===================
level       ``1ffc6d4``                  ``0b9f169``                  cells
=========== ============================ ============================ ===================
sau_ingress ``5e526892...``              ``5e526892...``              the same file
sau_top     ``f1ecc964...``              ``f1ecc964...``              the same file
sau_bank    ``62834517...``              ``16cf32cb...``              10,592 and 10,692
=========== ============================ ============================ ===================

(SHA-256 of ``1_synth.v``.) The bank's netlist differs in structure, so its layout was built
again from synthesis. A Yosys ``eqy`` run of the two bank netlists against each other, with the
numbered wires unmatched and the clock gates as black boxes, left 319 of 9,480 partitions
unproven at depth 5 (registers named after their cell type, which differ between the two runs);
it is not a proof either way and was not kept. The sign-off's ``rtl`` check, which proves each
level's final netlist equal to the RTL, judges the rebuilt layouts (section Sign-off).
