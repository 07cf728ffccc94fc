Run 23: revision B's ECO made to repeat
=======================================

Two ``make signoff`` runs on the same revision A database gave ECOs of the
same size (124 cells added, none moved) that differed in the nets rerouted
(489 and 494) and in the setup slack of the path from
``u_strain_fitter1.fit_step[0]`` to ``eco_reg_22`` (+0.082 and +0.258 ns).

Cause
-----

``eco/netlist_diff.py`` was run twice on the release dumps of run 20
(``revision_a.tsv``, ``revision_b.tsv``). The logs were equal, but the
patches were not: one input of ``eco_opt_45`` (a ``sg13g2_nand4_1``) read
``net22051`` with ``PYTHONHASHSEED=1``, ``net22046`` with seed 2 and
``net22049`` in run 20. The three nets are equally loaded nets of one
buffer tree. When the fanout balance moves a new load off a net over the
limit, it takes the first of these nets in the order of a Python set of net
names, and that order follows the string hash, which Python draws anew for
every process.

The gate becomes ``eco_cell_45`` of the ECO, on the worst path to
``eco_reg_22``. The ECO script places a new gate at the middle of the cells
it connects to, so the other net moved ``eco_cell_45`` by 17 µm in x and
23 µm in y, moved the cells after it on the path and changed the nets that
were rerouted.

.. list-table::
   :header-rows: 1

   * - Cell
     - Run 20 (µm)
     - Run 22 (µm)
   * - eco_cell_45 (nand4_1)
     - 2489.76, 389.34
     - 2507.04, 412.02
   * - eco_cell_46 (a221oi_1)
     - 2346.24, 423.36
     - 2351.04, 442.26
   * - eco_data_buffer_4 (buf_8)
     - 2207.52, 393.12
     - 2211.36, 381.78

Fix
---

The balance now breaks ties between equally loaded nets by name, so the
patch no longer depends on the hash. ``make eco-b-repeat`` runs the
difference under ``PYTHONHASHSEED`` 1 and 2 and fails unless the patches
are equal. With the difference of 357af8f it failed at line 713 of
``patch.json`` (``net22051`` against ``net22046``). With the fix it passed,
and both seeds gave ``net22046``.

Two runs
--------

``make eco-b-apply NUM_CORES=2`` was run twice at the same time, in two work
folders that each held a copy of run 20's revision A ``6_final.odb`` and
``5_route.sdc`` and of revision B's ``1_2_yosys.v``. The ECO script took 57
minutes in each run, most of it in the two detailed routes (the second one
follows the antenna repair).

.. list-table::
   :header-rows: 1

   * - Result
     - Run 22a against 22b
   * - Netlist dumps, ``patch.json``, difference log
     - identical
   * - ECO log, times left out
     - identical (144 cells added, 47 pins rewired, 19 removed, 30 reused,
       124 placed, 0 moved, 386 nets rerouted, 0 antenna violations at the
       end)
   * - ``5_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``,
       ``6_final.spef``
     - byte for byte identical
   * - ``6_final.gds``
     - identical but for the dates of the library and structure records
   * - ``6_report.json``
     - identical (setup worst slack +0.328 ns, hold +0.057 ns at the flow's
       corner)

Compared with revision A's ``6_final.def``, 339 nets changed their routing
and 154 nets are new (493 in all) in both runs. The same count on run 20's
revision B gives 493 as well, but other nets.

The routed databases repeat at a fixed thread count. Whether the router
gives the same wires with another ``NUM_CORES`` was not checked, and the
sign-off figures (the slack of the ``eco_reg_22`` path among them) were not
taken on run 22's database.
