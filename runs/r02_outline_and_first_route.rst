Run 2: outline from the measured area, first route
==================================================

The first placement sized the die from the synthesized area with the scan flops added by hand
(2,710,024 um2 with the macros), which gave a side of 2,666 um. Global placement measured more cell area,
because the floorplan stage adds 6,950 tie cells (most on the reset pins of flops without a reset) and resizes
cells in its first repair:

.. code-block:: text

   [INFO GPL-0018] Movable instances area:    1093299.427 um^2

The side was derived again from that figure: 2,754,592 um2 / 0.53 = 5,197,343 um2 of L core, a half-side of
1,343 um and a die of 2,686 um. The run at that size placed at 53.00%, and 53.31% after placement repair.

The design then routed with 39 violations, one at every FFT input pin:

.. code-block:: text

   violation type: Short
       srcs: net:fft_valid obstruction:
       bbox = (1342.9990, 1800.0200) - (1343.0010, 1800.2200) on Layer Metal3

The FFT pins sit on the notch edge at x = 1,343 um, exactly where the notch's routing obstruction begins, and
the router reads a pin that abuts an obstruction as a short. The obstruction on the pin layer now starts one
Metal3 spacing inside the notch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations
     - 39
     - 0
   * - Global-route overflow
     - 45 tracks on 34 edges
     - 40 tracks on 32 edges, all within free tracks
   * - Setup slack after placement repair, slow corner
     - -0.352 ns
     - -0.352 ns
   * - Setup slack after the clock tree
     - +0.585 ns
     - +0.585 ns

The remaining overflow lies at the mouth of the opening between the arms, at SB2's upper right corner, and
above SB0 and SB1. The detailed router closed it without a violation, so halos and density were left as they
were.

The worst paths at placement run from the solver's ok flag through the rotator's kernel select into its
first multiply stage, 40 to 41 cells deep (-0.35 ns), and from the kernel estimator's lattice phase into its
operand select (-0.28 ns). Both close once the clock tree is built, and both remain candidates for a register
if later runs need the margin.
