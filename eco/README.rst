ECOs
====

A late change to a released layout is made here, as patches to a copy of the
release's files and as make stages on its routed database, so that the
release itself rebuilds exactly beside it. ``eco.mk`` holds the stages, and
the plan describes each change (section Late change 1).

``eco1/`` is late change 1, the clear of ``err_frame`` on release 1.3, which
became release 1.4. ``eco2/`` is late change 2, the output gain on release
1.4, which became release 1.7. Its patches apply over late change 1's copy.
The patches of each apply in the order of their numbers.

Release 1.8 lays out the 140 MHz part whole from late change 2's patched copy
(``p140/p140.mk``), so the patches here still make its sources. The ECOs'
comparison, patch and layout stages and their sign-off runs, with the
configurations ``signoff/hussar_eca_eco1.toml`` and
``signoff/hussar_eca_eco2.toml``, are not built by ``make signoff`` or by the
landing checks since release 1.8. They work on the synthesis and routed
layouts of releases 1.3 and 1.4, which the sources of release 1.8 do not
build, and run at release 1.7's commit ``7db4ae0``.

=============================== ==================================================
File                            Change to the copy
=============================== ==================================================
``01-spec.patch``               the interface's framing and configuration tables
                                and the ``err_frame`` text
``02-model.patch``              the reference model, its self-test and the case
                                generator's three new runs
``03-testbench.patch``          the testbench and the runs of ``design.json``
``04-rtl.patch``                ``eca_ingress``
``faults/*.patch``              deliberate bugs that the ECO's sign-off
                                configuration plants as its faults
=============================== ==================================================

=========================== ==========================================================
Target                      Work
=========================== ==========================================================
``make eco1-source``        the copy in ``build/eco1/src`` with the patches applied and
                            the new cases written, and ``build/eco1/design.json``
``make eco1-compare``       the new synthesis of the copy against 1.3's
``make eco1-patch``         the patch, its edit list and the record of used spares
``make eco1``               the edit, the route, the splice, the final layout and GDS
                            in ``build/eco1``
``make eco1-bench``         the patched testbench on the patched RTL
``make eco1-paths``         the worst paths through the patch on a sign-off run
``make eco1-picture``       the pictures of the changed nets and the used spares
``make signoff-eco1``       the ECO's sign-off run, hand-off views and checks
=========================== ==========================================================

Late change 2 adds cells, so its layout steps are scripts of their own in
``layout/``, beside the patches.

=============================== ==================================================
File                            Change or step
=============================== ==================================================
``eco2/01-spec.patch``          target 11, the output gain, in the interface
``eco2/02-model.patch``         the model, its self-test and the gain cases in
                                the runs ``clear``, ``clear_stalls`` and
                                ``clear_soak``
``eco2/03-testbench.patch``     the testbench's gain coverage and the runs of
                                ``design.json``
``eco2/04-rtl.patch``           ``eca_egress``
``eco2/faults/*.patch``         deliberate bugs for the ECO's faults
``layout/eco2_edit.tcl``        new cells placed in free sites of 1.4's layout,
                                the spare flops renamed after the gain
                                register, the new paths repaired on new cells
                                only, and the nets to route again
``layout/eco2_route.tcl``       the route of those nets with every other net
                                held
``layout/eco2_final.tcl``       the final layout's checks and timing
``layout/eco2_paths.tcl``       the egress paths, the paths outside the new
                                logic and the gain flops' clock and reset
                                arrivals on the flow's extraction
=============================== ==================================================

=========================== ==========================================================
Target                      Work
=========================== ==========================================================
``make eco2-source``        the copy in ``build/eco2/src`` and ``build/eco2/design.json``
``make eco2-compare``       the new synthesis of the copy against 1.4's
``make eco2-patch``         the patch, its count against the spares and the edit list
``make eco2``               the edit, the route, the splice, the final layout and GDS
                            in ``build/eco2``
``make eco2-bench``         the patched testbench on the patched RTL
``make eco2-bench-base``    1.4's own twelve runs on the patched RTL at ``s`` = 0
``make eco2-record``        the record of cells, nets and masks against 1.4's layout
``make eco2-paths``         the paths of the change on 1.4's layout and the ECO's
``make eco2-picture``       the new cells and the nets routed again, whole and close
``make signoff-eco2``       the ECO's sign-off run, hand-off views and checks
=========================== ==========================================================
