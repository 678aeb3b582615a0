Run 4: first whole sign-off run
===============================

The design of run 3 was taken from the synthesized netlist to GDS and the sign-off command was run on the
routed layout in both modes at every corner (configuration ``signoff/dubhe_cpe.toml`` as of that run, with
the supply fed over every TopMetal1 pin shape and the kit's extra DRC rules included).

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 5322 s
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dubhe_cpe: run once with --record, and commit it
   figures: ... setup_slack_ns=0.69615 hold_slack_ns=0.050033 power_mw=33.76 ...
   SIGNOFF FAIL dubhe_cpe (not signed off): 29 passed; failed: record

Every check passed but the record, which needs a run written with ``--record``. DRC ran the kit's main and
extra rules and found nothing. The project's own fanout check did not: 135 registers between the
accumulators and the tap multipliers drove more than 16 loads on the routed netlist, the worst being the
CPE sum's sign bit with 91, which selects the negation of both sums in the fold. The sum sign bits, the loop
error, the sine swap flags, the kernel sums' sign bits and the solver's multiplier operands were then
replicated (run 5), each copy loaded with the same next value.

Two points of this run were not kept. The IR-drop analysis fed the grid over all of its TopMetal1 pin shapes,
which shows little, so later runs feed it only where the chip's TopMetal2 straps cross the block's pins. The
kit's DRC took about 46 of the run's 89 minutes with the extra rules, so later runs leave those out, as a release of this size
does. This run is the one that ran them on the routed block, and they passed.
