Run 5: fanout fix and the recorded sign-off
===========================================

The project's fanout check found 135 registers between the pilot accumulators and the tap multipliers over
16 loads on the routed netlist of run 4:

.. code-block:: text

   u_cpe_estimator.cpe_ci[32]               91 loads
   u_cpe_estimator.cpe_cq[32]               64 loads
   u_kernel_estimator.g_lane[0].re_ring[4][35]  43 loads
   u_kernel_solver.op_x[*][11]              29 to 30 loads
   u_kernel_solver.op_y[*][*]               18 to 21 loads

The sign bits of the sums select the negation of whole words (the fold of the CPE sum, the clearing of a
negative diagonal), and the solver's operand registers feed 12 x 13 products directly. Buffers do not help,
because the rule counts through them. Each was replicated: ten and five copies of the CPE sum's sign, five
copies of each diagonal sign, two copies of every y operand with the product split in two, and copies of the
loop error and of the sine table's swap flags. Every copy is loaded with the same next value, so the
function is unchanged, which the testbench and the equivalence check confirm. One solver lane was folded
into another's idle steps, which paid for the copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Registers over 16 loads (routed netlist)
     - 135
     - 0
   * - Worst loads, scan pin included
     - 91
     - 16
   * - Synthesized cells
     - 72,030
     - 71,948
   * - Setup slack, slow corner, func mode
     - +0.696 ns
     - +0.421 ns
   * - Hold slack, fast corner
     - +0.050 ns
     - +0.038 ns
   * - Utilization on the L core
     - 53.31%
     - 53.43%

The sign-off run was recorded (``runs/signoff.csv``) with the supply fed at the 700 VDD and 665 VSS points
where the chip's TopMetal2 straps cross the block's TopMetal1 pins, and without the kit's extra DRC rules:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: setup_slack_ns=0.42097 hold_slack_ns=0.037553 power_mw=34.694 ...
   SIGNOFF FAIL dubhe_cpe (not signed off): 28 passed; failed: mutants

The RTL change redrew the mutants. Five of the thirty survive, and each changes logic that no input
reaches, so no test can catch it: the SRAM capture after a write, a cofactor's low saturation, the clearing
of a negative diagonal sum of squares, the imaginary product of a diagonal job, and a solver register
reloaded after its last read. The item stands in ``signoff/pending``. Every other check passed, and the
project's own checks (four-state, fanout, scan shift, floorplan) passed on this layout.

Not run on this layout: the kit's extra DRC rules (run 4 ran them on the layout before the fanout fix and
found nothing), a shift-mode timing view, and flat timing across a hierarchy, which a flat block does not
have.
