Port registers of the routed ingress
====================================

The ingress rebuilt from its placed database (``9_place.odb``, unchanged since ``route-first``)
with the tree stage of commit ``e03df73``, routed, and signed off with ``signoff run
signoff/sau_ingress.toml -j 4`` on that build. Four threads a run. Detailed routing took 108
minutes and eight passes (13,305, 2,722, 2,234, 62, 5, 4, 4, 0 violations), and sign-off 73
minutes. The result is SIGNOFF FAIL: setup and slew are still missed, and hold is missed on more
endpoints than before.

Cause
-----

Every port path of the ingress is timed from the registers' mean clock arrival, 265 ps at SS,
with 5% derate on both clock paths. That derate alone takes 26 ps of the 176 ps port budget at SS
and 16 ps at FF. The rest of the budget went in the ``route-first`` layout as follows:

- ``rst_n`` enters at x = 86 um and reaches the link credit flops at x = 155 um through two
  BUFx12f and an AND4x1 in 95 ps. Those flops arrived 5 ps before the mean, the ``rsp_valid``
  and ``in_ready`` flops 11 ps before it.
- The builder had balanced the clock gates' branches by its own model, so the port registers
  arrived 43 ps before to 31 ps after the mean at SS (links of banks 0 and 2 at -42 ps, the input
  skid at -34 ps, links of banks 1 and 3 at +22 and +30 ps, response data at +19 ps).
- An input register's room lies between setup at SS and hold at FF, and the hold buffers cost
  two to three times their FF delay at SS. The free registers, which the builder delays by a chain
  of five LVT BUFx12, arrived 2 ps early at SS but 2 ps late at FF, which closes that room. After
  the hold repair, 234 of the skid's inputs failed setup by up to 9.4 ps, and 47 inputs were up
  to 11.4 ps short of hold at FF.
- The stage reports chose the reference register of the port delays before any parasitics were
  read. It lay 8 ps from the mean, and the reports showed the port paths 8 ps better than
  sign-off did.

Changes
-------

- ``cts.tcl`` (step enabled by ``port_branch_balance`` in the ingress settings): the free
  registers' delay chain is replaced by RVT BUFx2 and BUFx3 cells (and LVT BUFx2 to BUFx4 for
  finer steps) sized to the mean at SS. Late clock gates with port registers are hung on an
  earlier net of the ungated tree. The flops that take ``rst_n`` from the port get leaf buffers
  of their own, delayed to 20 ps after the mean.
- ``groute.tcl`` and ``final.tcl`` read the SDC once their parasitics are in
  (``flow_read_constraints`` in ``corners.tcl``), and ``groute.tcl`` repairs slew 10% under the
  limit.

From the tree stage's log::

    port branch advanced: g_bank\[3\].u_link.u_cg.u_icg   67 registers, -13.7 ps off the target, -13.8 and -4.4 ps off the mean at SS and FF
    port branch reset, after 10 delay cells: reset_clkbuf_4   2 registers, 17.0 ps off the target, 36.7 and 13.8 ps off the mean at SS and FF
    port branch free, at the end: clkbuf_regs_0_core_clk  212 registers, -9.0 ps off the target, -10.5 and -5.4 ps off the mean at SS and FF

Result
------

=========================== =================== ===================
sign-off figure             route-first         this run
=========================== =================== ===================
setup, SS                   -16.6 ps, 252 ends  -9.2 ps, 4 ends
output setup, SS            +3.9 ps             -6.7 ps, 4 ends
hold, SS                    +1.3 ps             -12.7 ps, 19 ends
hold, TT                    -4.4 ps, 10 ends    -16.5 ps, 359 ends
hold, FF                    -11.4 ps, 47 ends   -16.1 ps, 505 ends
slew over 320 ps, SS        22 pins, 336.8 ps   21 pins, 339.1 ps
port skew, SS               43.6 ps             48.4 ps (limit 58.8)
mean clock arrival, SS      265.5 ps            264.9 ps
clock pin slew, TT          40.3 ps             42.9 ps
cell area, utilization      3,827 um2, 54.8%    3,804 um2, 54.5%
static IR drop, VDD         not run             0.20% (limit 0.6%)
power, workload at TT       not run             6.39 mW
=========================== =================== ===================

The setup misses left are ``rst_n`` into the credit flops of bank 3 (-9.2 ps), whose leaf came
out only 7 ps after the mean, and the outputs of the reset flops whose leaves came out 37 to 49 ps
after it (``in_ready``, ``ctl_flush_req``, ``upd3_valid``, ``rsp_valid``, down to -6.7 ps). One
delay cell moved a leaf by 30 to 36 ps at SS, so the step cannot place a leaf within 15 ps of its
target.

The hold misses at FF are the skid's inputs (481 endpoints, down to -6.9 ps), the first flop of
three scan chains from ``scan_in`` (-16.1 ps), ``upd1_credit`` (-15.5 ps) and the event inputs
(down to -9.3 ps). Their setup has room at SS (the skid's inputs 25 ps), but the repair leaves
them: after the tree it found 709 endpoints and inserted 194 buffers, at global route 575 and 30,
ending at -11.8 ps. Run on the global-route database of the variant before this one with
``-setup_margin -30``, it reached -2.8 ps of hold at FF and broke setup at SS to a TNS of
-2,462 ps, so the buffers that it picks cost too much at SS for these windows.

The slew misses are the same high-fanout nets as before (``place3130/A`` 339.1 ps). Global route
showed five nets over the limit less 10%, which the repair buffered, and extraction put 21 others
over the limit itself.

Structure, power and IR drop now pass, and their rows leave ``signoff/pending``. DRC, LVS,
equivalence, routing, bench, coverage and mutants pass. Gate simulation fails as before
(``sau_bank.sv:625`` from every start), and ``record`` has no row, as the run was not recorded.

Tree variants at global route
-----------------------------

Each variant was judged on the global-route database, one corner a session as sign-off times it,
before the detailed route was started.

===================================================== ================= ==================
variant                                               setup SS          hold FF
===================================================== ================= ==================
port branches moved to the mean both ways, LVT cells  -9.1 ps, 233      -13.3 ps, 280
late port branches only, reset flops RVT +20 ps       -7.0 ps, 3        -16.9 ps, 509
and RVT free tree, hold margin 4 ps, cells rounded up -27.2 ps, 6       -14.5 ps, 515
hold margin 10 ps, cells rounded                      -14.4 ps, 5       -12.7 ps, 515
LVT sizes added to the delay cells (routed)           -11.4 ps, 8       -13.9 ps, 515
===================================================== ================= ==================

Moving the skid to the mean made its inputs need hold buffers on every bit, and with the skid
hung behind the builder's LVT chain it came out later at FF than at SS, so both checks failed on
it. The skid was then left early, where hold needs the least.

Open
----

- The delay cells move a branch in steps of about 30 ps. The reset leaves need a finer step, for
  example a leaf buffer chosen from the tree's nets by its arrival, as the late branches are.
- Hold repair must insert smaller delays on the input ports, or the inputs' windows must widen;
  a lower insertion delay would give back part of the 42 ps that the derate takes.
- The slew margin has to be larger, or the high-fanout nets buffered by their length.
- The bank uses the same tree script without the step, and its shared changes (SDC after the
  parasitics, slew margin) have not been run on it.
