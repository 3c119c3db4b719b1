Run 004: logic checks of the final netlist
==========================================

With the inverter names of run 003 mended, the final netlist could be read,
and the logic checks showed three problems of their own. They were worked
through with partial runs (``--only``) on the same layout, in
``build/signoff/run004-logic``, ``run005-logic`` and ``run006-rtl``.

Crossings
---------

The configuration listed the outside reset as a synchroniser crossing, which
the check could not match to the reset synchronizer::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n
    (asynchronous) to u_reset_sync.stages[1] (clk)

``rst_n`` clears both stages at once and the second stage releases the
block, which is the check's ``reset`` scheme. The entry in
``signoff/hussar_eca.toml`` now says so, with ``to = ["u_reset_sync.stages"]``,
and the check passed in ``run005-logic``.

Equivalence with register copies
--------------------------------

The flow's equivalence job starts both designs from any state. A copy and its
source can then differ until their first load, so the equivalence checker
found no relation between the copies and the RTL and gave no answer on the
final netlist. With the reset named it reported a difference at ``u_lb3_ram``
``A_DIN[41]``, behind ``u_back.u_line_buffers.g_cache[1].high_copy``. Copies of
registers without reset can keep their own power-up value until their gated
clock first runs, which a start from reset does not settle, and the same job
passed on the netlist before cloning.

``make equivalence-final`` now first checks each copy against
its source: the same kind of cell and the same signal on every input, traced
through buffers, delay cells and inverters, and through the copies of other
registers. It then folds the copies into their sources and proves the result
against the RTL with the unchanged job. It reported 187 copies folded, and
the proof passed (exit 0).

The sign-off command's own ``equiv`` check, against the synthesized netlist,
passed with the copies in place.

RTL comparison
--------------

For these runs the copies were named as synthesis names its copies
(``advanced_copy1`` for ``advanced``), which the RTL comparison did not pair
either. Run 005 went back to the ``_clone`` ending, which the scan check
needs.

``rtl`` failed on 4,821 of 6,066 registers, because 512 registers of the RTL
and 685 of the netlist had no partner by name. The copies are part of that,
and so is synthesis. On the placed netlist of run 002, with no copies at all,
the check already failed on 715 registers with 35 and 32 left without a
partner (``u_back.stage_config[18]``, ``u_back.last_count[0]`` and more),
where synthesis recoded control registers. The modules whose registers were
left without a partner are listed under ``[[retimed]]``, with the flow's
equivalence proof as the reason. The check then passed, with 59 of 22,387
compare points resting on the random cycles::

    PASS  rtl          7 of 7 items passed, 152 s
    note: not a full proof: 59 of 22387 compare points rest on 20000 random
    cycles (u_front.u_calibration.u_in_phase.total[22], ...)

======================== =============== ============= ==========
Check                    Run 003         run004-logic  Last
======================== =============== ============= ==========
structure                error           pass          pass
equiv                    error           pass          pass
gatesim                  error           pass          pass
power                    error           pass, 86 mW   pass
ir                       error           pass          pass
parasitics               fail, 128 nets  pass          pass
crossings                error           fail          pass
rtl                      error           fail, 4,821   pass
flow equivalence, final  not run         no answer     equivalent
======================== =============== ============= ==========

The 59 points that rest on random cycles are undecided, not different. They
are the upper bits of the sums and carries of the product-sum units in
calibration and mixing (``u_in_phase.total``, ``u_quadrature.total``,
``product_a_carry``, ``product_b_carry``), whose proof is the flow's
equivalence job.
