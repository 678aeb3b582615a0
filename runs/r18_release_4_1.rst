Runs 57 to 61: release 4.1
==========================

Release 4.1 mends two faults of release 4.0 in one new layout of the same outline, pins and macros: a second
``CTRL.apply`` or ``FRAME_POS`` write two or three ``clk`` edges before a symbol start hid the request that was
already pending, so the start took no copy or advanced the old position (R98), and the integration notes asked
the chip for two clock-pin relations that could not both hold, while the crossings were signed off with one of
them (R100). The timing figures below are sign-off's slack at the slow corner in func mode, the power figures
sign-off's power check on the testbench's ``workload`` run at 125.71 MHz, and the balance offsets the
hand-off's (``flow/register_insertion.tcl`` on sign-off's parasitics, at a slew of 0 on the clock pins), given
as the time at which ``axi_aclk`` is reached after ``clk`` when the chip leads each pin by its own offset.

Run 57: trials
--------------

Every trial lays out release 4.1's RTL (commit ``e5e0b6f``, 47,565 synthesized cells with 5,520 registers,
against release 4.0's 47,766 and 5,516) to GDS from the same synthesis and placement; each later trial starts
from the stage that its change acts on. Release 4.0 was also rebuilt from its commit ``87ebcaf`` on the same
machine: its power (29.573 mW) and skew (0.209 ns) came out as run 54's.

.. list-table:: Trials of release 4.1
   :header-rows: 1
   :widths: 8 36 14 14 28

   * - Trial
     - Change
     - ``axi_aclk`` after ``clk``, slow, typical, fast (ns)
     - Setup, hold (ns); power (mW); skew, slow (ns)
     - Outcome
   * - base
     - release 4.0's flow on the new RTL
     - not measured (no chain; release 4.0's layout: +0.871, +0.582, +0.410)
     - +0.289, +0.101; 29.97; 0.157 in the flow
     - the power target of 29.82 mW missed before any change: the tree builder made 82 ``sg13g2_buf_16``
       where release 4.0's netlist had 52 (clock buffers +0.24 mW), and the register outputs' wires drew
       +0.12 mW (R95)
   * - A
     - a chain at the ``axi_aclk`` port, each length and size tried on the tree step's placement estimate:
       9 of ``sg13g2_buf_2``
     - -0.303, -0.166, -0.106
     - +0.273, +0.093
     - the estimate reads the ``clk`` tree about 0.3 ns later than the routed layout (R101)
   * - B
     - A, and after routing the chain shortened by whole buffers against the hand-off's own measurement on
       the flow's extraction, with the step read as the chain's mean delay: 3 taken off
     - -0.005, +0.021, +0.023
     - +0.273, +0.105; 29.91; 0.151
     - the relation met; power over the target; 195 hold cells after routing against 65 in base, on the
       paths from the core to the AXI registers
   * - C
     - B, and power recovery on the routed wires at a margin of 0.2 ns ahead of the last repair
     - as B
     - as B
     - no cell was made smaller; dropped
   * - D
     - B's route step on a tree whose leaves aim at 150 ps (``-max_slew 0.15``) in place of the libraries'
       84 ps
     - -0.008, +0.038, +0.049 in the flow
     - +0.312, +0.102; 28.91; 0.311
     - skew over the 0.20 ns bound; rejected
   * - E
     - the same at 120 ps
     - not measured
     - 29.23; 0.191 (typical 0.131, fast 0.096)
     - kept as the bracket
   * - F
     - the same at 100 ps
     - -0.042, +0.003, +0.019 in the flow
     - +0.450, +0.105; 29.07; 0.134 (typical 0.105, fast 0.093); largest clock-pin slew at the typical
       corner 94 ps against sign-off's 150 ps
     - taken; the trim missed its expectation by 0.055 ns at the slow corner, since the mean step counts the
       last buffer's heavier load
   * - G
     - F's tree, the trim's step read from the inner buffers and the last buffer's size chosen by its own
       delay: 1 taken off, the last ``sg13g2_buf_8``
     - +0.052, +0.053, +0.039 in the flow
     - not run
     - the last buffer's size also moves the stage before it and the root's slew; rejected
   * - H
     - G with each size of the last buffer read at the AXI registers' mean arrival: 2 taken off, the last
       ``sg13g2_buf_2``
     - -0.040, +0.005, +0.021 by the hand-off
     - as F (the same DEF, byte for byte)
     - taken; the committed flow

Trial F's tree settles the power target: the tree builder's leaves aim at 100 ps in place of the libraries'
84 ps, and the tree draws 0.65 mW less on this netlist at a smaller skew. Trial D shows the other side of
that setting, where the skew breaks its bound. The trim of trials F to H is the committed one.

Run 58: the recorded run of release 4.1
---------------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``ad0ab78`` with an empty ``HOME``
took about 25 minutes and rebuilt trial H's final DEF byte for byte.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 107 s
   PASS  slack        42 of 42 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 443 s
   PASS  power        4 of 4 items passed, 458 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   class            worst  failing  worst path
   sram_read        0.450        0  u_kernel_estimator.u_cs0.u_macro/A_DOUT[63] -> u_kernel_estimator.u_cs0.rdata[63]$_DFFE_PP_/D
   sram_input       1.086        0  u_classifier.fetch_addr[0]$_DFFE_PP0P_/Q -> u_classifier.u_cpt.u_macro/A_WEN
   solver           0.603        0  u_kernel_solver.step_now[17]$_DFF_PP0_/Q -> u_kernel_solver.u_test.acc[55]$_DFF_P_/D
   taps             0.529        0  u_deconv_filter.window_first[0]$_DFF_PP0_/Q -> u_deconv_filter.common[26]$_DFF_P_/D

The flow's trim of the ``axi_aclk`` chain and the hand-off's offsets check:

.. code-block:: text

   clock match: routed, axi_clk registers +0.232 ns after core_clk at the slow corner, 0.101 ns an inner chain buffer
   clock match: routed, axi_clk registers +0.059 ns after core_clk at the fast corner, 0.042 ns an inner chain buffer
   clock match: axi_aclk chain of 8, 2 buffers taken off, the last one sg13g2_buf_2, largest gap 0.031 ns expected
     slow   axi_aclk  reached -0.040 ns after clk, limit 0.050, window 0.150  within
     typ    axi_aclk  reached +0.005 ns after clk, limit 0.050, window 0.150  within
     fast   axi_aclk  reached +0.021 ns after clk, limit 0.050, window 0.150  within
   clock offsets: PASS

Four-state, fanout (15 loads at most), scan shift through all eight chains, floorplan (55.93% of the L core
at first placement), port distances, clocks (no miss; skew 0.134, 0.105 and 0.093 ns), pins, the flow's hold
against sign-off's (4.2 ps at most) and the hand-off (Liberty arcs within 0.05 ps, clock offsets with the
relation, the notes' tables) passed. ``make check-macro-inputs`` failed on CPT's 11 bits, which stand in
``tb/pending``; ``make signoff`` therefore exits 1, as release 4.0's did.

.. list-table:: Release 4.1 against release 4.0
   :header-rows: 1

   * - Figure
     - Run 58
     - Run 54 (release 4.0)
   * - Setup, slow, typical, fast (ns)
     - +0.450, +2.400, +2.675
     - +0.508, +2.555, +2.758
   * - Hold, fast (ns)
     - +0.105
     - +0.099
   * - Power at the workload at 125.71 MHz (mW)
     - 29.07
     - 29.57
   * - Synthesized cells, placed cells
     - 47,557, 58,409
     - 47,766, 59,010
   * - Balance offsets of ``clk`` and ``axi_aclk``, slow (ns)
     - 1.684 and 1.724
     - 1.820 and 0.949
   * - Skew, slow (ns)
     - 0.134
     - 0.209
   * - Largest clock-pin slew, typical (ps)
     - 94
     - not read
   * - Wire length (mm)
     - 3,163
     - 3,150
   * - IR drop
     - 0.034% (0.413 mV)
     - 0.028%

Run 59: the release bars
------------------------

``signoff run signoff/dubhe_cpe.toml --release`` at commit ``05e8c00``, which holds run 58's figures, on a
clone with run 58's netlist and layout and an empty ``HOME``, took 21 minutes:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 60: the kit's extra DRC rules
---------------------------------

``make drc-extra`` ran the kit's main and extra rules on run 58's GDS in its own checkout, in 1,850 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1850 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Run 61: power at the other operating points
-------------------------------------------

``make -j2 power-figures`` on run 58's checkout and layout ran sign-off's power analysis on each case:

.. code-block:: text

   power-workload: 29.07 mW on the run +test=workload, mode func, corner typ_1p20V_25C
   power-workload_198: 29.06 mW on the run +test=workload_198, mode func, corner typ_1p20V_25C
   power-idle: 5.277 mW on the run +test=idle, mode func, corner typ_1p20V_25C
   power-workload_100: 23.26 mW on the run +test=workload, mode func, corner typ_1p20V_25C

``make power-breakdown`` set run 58's sign-off folder beside that of release 4.0 rebuilt in run 57 (both at
125.71 MHz): 29.573 against 29.070 mW, the clock network -0.358 mW (the ``clk`` tree ahead of the gates
-0.276 mW with 181 buffers against 215, behind them -0.142 mW, the ``axi_aclk`` tree +0.048 mW with 50
buffers against 25), combinational -0.224 mW, sequential +0.079 mW, the macros unchanged, and 930 hold cells
against 1,171.
