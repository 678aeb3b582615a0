Runs 9 to 12: the final layout and release 1.0
===============================================

The layout did not change after run 5. The RTL is that of commit ``ba2b6af`` and the flow's layout steps are
unchanged, so every rebuild gives the same database. Run 10's final DEF is byte for byte that of run 5, and its
GDS differs only in the library and structure dates, compared record by record.

Run 9: the kit's extra DRC rules
--------------------------------

The configured sign-off run leaves the kit's extra DRC rules out. ``make drc-extra`` runs the sign-off DRC alone
with them included, from a copy of the configuration with ``extra_rules = true``, on the GDS of run 5, which is
the final layout as above. It took 102 minutes beside other runs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6149 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules, main and extra, and placed no marker. Density was not checked, as in every sign-off
run, and the SRAM macros were not checked inside.

Run 10: recorded sign-off from a clean checkout
-----------------------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran on a clean checkout of commit ``718d0c8``, with the
outline goal in the limits, the directed cases of run 8 in the bench and ``patience`` taken out again. It rebuilt
synthesis and layout, ran the whole sign-off, the project's own checks and the hand-off views with their checks,
and exited 0.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dubhe_cpe (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   xcheck: 191 cycles, 0 errors
   fanout: 3040 registers from 621 accumulator and to 192 coefficient registers, worst 16 loads at u_deconv_filter.coef_im_xi[2][7]$_DFF_P_, 0 over the limit of 16
   scan: 6937 of 6937 registers on 8 chains, lengths 266 to 953
   floorplan check: PASS (0 misses)
   func_slow.sdc: 412 port slacks compared, 0 differ      (and func_typ, func_fast, shift_slow, shift_fast)
   handoff views: PASS                                     (func and shift)
   antenna figures: 206 signal pins (118 inputs, 88 outputs), 0 failures, 0 unparsed: PASS

The figures written to ``signoff.csv`` equal those of run 5. The outline goal passed at 7,214,596 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 10
   * - Setup slack, slow corner, func
     - +0.421 ns
     - +0.421 ns
   * - Hold slack, fast corner
     - +0.038 ns
     - +0.038 ns
   * - Shift setup, slow corner
     - +13.58 ns
     - +13.58 ns
   * - IR drop, worst rail
     - 0.224 mV (0.019%)
     - 0.224 mV (0.019%)
   * - Power at the workload
     - 34.69 mW
     - 34.69 mW
   * - Coverage, lines and branches
     - 100% and 99.29%
     - 100% and 99.29%
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - RTL simulation of the bench
     - 13.0 s
     - 15.9 s

The bench grew by the directed cases, which moved no coverage figure. A clean-checkout trial of commit
``713879b``, before those cases, was stopped during its DRC to free memory for run 10, and is not counted.

Runs 11 and 12: release 1.0
---------------------------

Release 1.0 is commit ``e01e114``, made from the layout above with the block not
signed off. On a clean checkout of that commit, run 11 was ``make signoff`` (synthesis to GDS, the whole
sign-off run, the own checks and the hand-off views). It left the checkout unchanged, its record check
compared 16 figures with ``signoff.csv`` of run 10 and found them equal, and it exited 0:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN dubhe_cpe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   floorplan check: PASS (0 misses)
   handoff views: PASS                                     (func and shift)
   antenna figures: 206 signal pins (118 inputs, 88 outputs), 0 failures, 0 unparsed: PASS

The own checks and the SDC read-back gave the same lines as in run 10. Run 12 was then
``signoff run signoff/dubhe_cpe.toml --release`` in the same checkout. At a release a pending item fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1322 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2204 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL dubhe_cpe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed at the release bars. Release 1.0 therefore stands as the best routed layout, not
signed off, with the mutant check as its only miss.
