ECOs
====

A late change to a released layout is made here, as patches to a copy of the
release's files and as make stages on its routed database, so that the
release itself keeps rebuilding exactly. ``eco.mk`` holds the stages, and the
plan describes each change (section Late change 1).

``eco1/`` is late change 1, the clear of ``err_frame`` on release 1.3, which
became release 1.4. Its patches apply in the order of their numbers.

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
