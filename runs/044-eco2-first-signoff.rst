Run 044: late change 2's first whole sign-off, FAIL on a goal and a fault
==========================================================================

``make signoff-eco2 SIGNOFF_FULL=build/signoff/run044 SIGNOFF_FLAGS=--record``
on commit ``e121978`` signed off the layout of runs 042 and 043 in its own
configuration, ``hussar_eca_eco2``, with all 862 DRC rules. A partial run
before it (``build/signoff/eco2-try``) had found three faults, all fixed before
this one: a cell and a net both named ``eco2_reset_leaf``, which the sign-off's
netlist reader refused, the new loads of ``result_beat[31]``, which took its net
to 9 pins over the kit's fanout of 8, and with them the parasitics of that net.

::

    PASS  frozen       6 of 6 items passed, 243 s
    PASS  rtl          7 of 7 items passed, 512 s
    PASS  drc          3 of 3 items passed, 1718 s
    FAIL  goals        19 of 20 items passed, 0 s
            fail cells_removed: 6 (at most 0)
    ERROR faults       11 of 12 items passed, 107 s
            error eco2_record_clock_moved: the command fails without the fault
    SIGNOFF FAIL hussar_eca_eco2 (not signed off): 29 passed; failed: goals, faults

Two causes:

- The sign-off counts cells by name, so the six spare flops that took the gain
  register's names count as six cells removed and six added (271 added). The
  ECO removed no cell. The goal now allows the six, and the ECO's record,
  which checks every start cell by place and size, lists them.
- The sign-off runs each fault's command on a clean copy first. The record's
  clock fault read a DEF that only its build step writes, so the clean command
  failed. The build step now plants the moved buffer over the record's own
  input, as the project's other layout faults do.

Everything else passed: the layout was the one that run 045 signs off. The
hand-off list of spares stopped on the renamed flops, so the hand-off views
were made again after ``scripts/spare_list.py`` learned the record's renamed
spares.
