Run 1: first synthesis at full size
===================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) against the 9.943 ns clock with
KERNEL_TAPS = 3, the default. Registers keep their names and polarity, and the clock gates are kept.

.. code-block:: text

   [FLOW-040] 72299 cells, 6841 of them registers, area 2610566.0; the clock of 9.94 ns is met with
   0.41 ns to spare, by an estimate of the layout
   [FLOW-046] the latest path runs from u_kernel_solver.ks_ok to u_coef_rotator.im_low[1][24]

The count is 2.3 times the plan's 31,300. The units were synthesized alone with the same script to find where.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at T = 3
     - Plan
   * - Kernel solver
     - 18,523
     - 4,500
   * - Deconvolution filter
     - 16,558
     - 6,500
   * - Coefficient rotator
     - 10,161
     - 3,500
   * - Kernel estimator
     - 7,021
     - 6,000

The filter grows with the 16-load rule. A plain multiplier recodes the coefficient and put 27 loads on one
coefficient bit, so every real multiplier has its own coefficient copy and builds its byte products from
rows of AND gates. The solver needs nine parallel lanes to fit Cramer's rule into its 18 edges, and the
rotator forms four 16 x 16 products per side tap in two edges.

KERNEL_TAPS = 3 is the value nearest 31,000 cells. The solver elaborates only for three taps, so the whole
block was not synthesized at four or five. The filter alone, synthesized by itself, has 21,767 cells at four
taps and 27,215 at five, and the rotator about 20,000 at five, so either would move the count further from
31,000. The size bar of the sign-off command (1.5 times 62,000 logic cells) is met.

Not done: an area reduction of the filter (a three-multiplier complex product would save about a quarter of
its multipliers) or of the rotator (sharing one complex multiplier over the side taps would cost one edge of
the reserve).
