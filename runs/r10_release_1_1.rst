Runs 16 to 18: release 1.1
==========================

Run 16 ran the kit's main and extra DRC rules (``make drc-extra``) on the GDS of run 15. Run 17 rebuilt
that GDS, equal apart from the dates in its library and structure headers, so the result holds for the
final GDS of release 1.1.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3775 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules, drc_violations 0

Run 17 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``75da0d2``, with an empty
``HOME``. It rebuilt every level from synthesis to GDS, and its final DEF is byte for byte that of run 15.
The sign-off run passed every check and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks and the hand-off checks passed in the same run, and ``make`` ended with exit 0:

.. code-block:: text

   four-state check passed
   fanout: 1807 registers from 621 accumulator and to 159 coefficient registers, worst 15 loads at u_cpe_estimator.cpe_ci_sign[8]$_DFF_P_, 0 over the limit of 16
   scan shift passed
   utilization 0.5323 on the L core of 4445168 um2 (cells 704747, macros 1661292), target 0.53 +- 0.02
   floorplan check: PASS (0 misses)
   handoff views: PASS
   antenna figures: 206 signal pins (118 inputs, 88 outputs), 0 failures, 0 unparsed: PASS

Run 18 was ``signoff run signoff/dubhe_cpe.toml --release`` in the same checkout after run 17, so its record
check compared with the figures that run 17 had written:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (run 17)
   * - Synthesized cells
     - 71,948
     - 41,514
   * - Die
     - 2,686 um, 7,214,596 um2
     - 2,488 um, 6,190,144 um2
   * - Power at the workload
     - 34.7 mW
     - 27.5 mW
   * - Setup slack, slow corner
     - +0.421 ns
     - +0.416 ns
   * - Hold slack, fast corner
     - +0.038 ns
     - +0.004 ns
   * - Mutants caught
     - 25 of 30, 19 of 20 in control logic
     - 28 of 30, 19 of 20 in control logic
   * - Verdict of the recorded run
     - SIGNOFF OPEN (mutants pending)
     - SIGNOFF PASS

Release 1.1 is commit ``75da0d2``, the commit of runs 17 and 18. The commits after it add only the records of
these runs, ``runs/signoff.csv`` and the README's figures.
