Runs 62 to 67: release 4.2
==========================

Release 4.2 mends one fault of release 4.1 in one new layout of the same outline, pins and macros: a new
symbol start one or two ``clk`` edges after a start that had taken a second ``FRAME_POS`` or ``CTRL.apply``
took it again, since the core answers such a request two cycles late and its guards looked at the taken pulse
alone (R103). The RTL change adds the two late stages to both guards of the core controller (commit
``a0c6861``). The timing figures below are sign-off's slack at the slow corner in func mode, the power figures
sign-off's power check on the testbench's ``workload`` run at 125.71 MHz, and the balance offsets the
hand-off's, given as the time at which ``axi_aclk`` is reached after ``clk`` when the chip leads each pin by
its own offset.

Run 62: trials
--------------

Every trial lays out release 4.2's RTL to GDS from the same synthesis; the flow is release 4.1's unless the
row says otherwise.

.. list-table:: Trials of release 4.2
   :header-rows: 1
   :widths: 8 36 14 14 28

   * - Trial
     - Change
     - ``axi_aclk`` after ``clk``, slow, typical, fast (ns)
     - Setup, hold (ns); power (mW); skew, slow (ns)
     - Outcome
   * - base
     - release 4.1's flow on the new RTL. The tree step chose a chain of 7 ``sg13g2_buf_8``; the trim took
       3 off and made the last one a ``sg13g2_buf_2``, foreseeing a largest gap of 0.047 ns
     - -0.114, -0.027, +0.017 by the hand-off
     - +0.342, +0.096; 29.44; 0.185
     - the relation missed by 0.064 ns at the slow corner (R104). Timed stage by stage in OpenSTA on the
       hand-off's parasitics (a script outside the tree), the ``buf_2`` took
       0.241 ns at the slow corner and 0.084 ns at the fast one, and the tree's root behind its slow edge
       0.365 and 0.138 ns, where the inner ``buf_8`` took 0.088 and 0.040 ns each
   * - A
     - the trim in rounds, each on the last round's extraction, until the measured gap is within 0.03 ns or
       the trim changes nothing. Round 2 added one buffer back and made the last one a ``buf_8``; round 3
       foresaw no change
     - -0.027, +0.016, +0.032 by the hand-off
     - +0.342, +0.098; 29.44; 0.185
     - taken; the committed flow
   * - B
     - A with ``sg13g2_buf_8`` as the only size of the trim: 2 taken off in round 1, no change in round 2
     - +0.006, +0.041, +0.051 by the flow's own measurement
     - not run; 0.193 in the flow
     - over the 0.05 ns limit at the fast corner, and the chain's whole-buffer step of 0.097 ns at the slow
       corner leaves no finer setting; rejected

The core-clock skew of 0.185 ns at the slow corner is the tree builder's on this netlist: the balance rounds
after routing found three changes in the first round, which left the spread as it was, and none in the second.
It stays inside the 0.20 ns bound.

Run 63: the recorded run of release 4.2
---------------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``1963284`` with an empty ``HOME``
took 27 minutes, with CI running beside it, and rebuilt trial A's final DEF byte for byte.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 77 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 491 s
   PASS  power        4 of 4 items passed, 492 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   class            worst  failing  worst path
   sram_read        0.342        0  u_kernel_estimator.u_cs0.u_macro/A_DOUT[49] -> u_kernel_estimator.u_cs0.rdata[49]$_DFFE_PP_/D
   sram_input       1.421        0  u_classifier.fetch_addr[0]$_DFFE_PP0P_/Q -> u_classifier.u_cpt.u_macro/A_REN
   solver           0.692        0  u_kernel_solver.step_now[14]$_DFF_PP0_/Q -> u_kernel_solver.g_lane[3].accumulator[26]$_DFF_P_/D
   taps             0.435        0  u_deconv_filter.window_first[0]$_DFF_PP0_/Q -> u_deconv_filter.pair_re[18]$_DFF_P_/D

The flow's trim of the ``axi_aclk`` chain, in two rounds, and the hand-off's offsets check:

.. code-block:: text

   clock match: axi_aclk chain of 7, 3 buffers taken off, the last one sg13g2_buf_2, largest gap 0.047 ns expected
   clock match: 5_3_match_1, axi_clk registers +0.103 ns after core_clk at the slow corner
   clock match: 5_3_match_1, axi_clk registers -0.025 ns after core_clk at the fast corner
   clock match: axi_aclk chain of 4, -1 buffers taken off, the last one sg13g2_buf_8, largest gap 0.041 ns expected
   clock match: 5_3_match_2, axi_clk registers +0.021 ns after core_clk at the slow corner
   clock match: 5_3_match_2, axi_clk registers -0.039 ns after core_clk at the fast corner
   clock match: axi_aclk chain of 5, 0 buffers taken off, the last one sg13g2_buf_8, largest gap 0.039 ns expected
     slow   axi_aclk  reached -0.027 ns after clk, limit 0.050, window 0.150  within
     typ    axi_aclk  reached +0.016 ns after clk, limit 0.050, window 0.150  within
     fast   axi_aclk  reached +0.032 ns after clk, limit 0.050, window 0.150  within
   clock offsets: PASS

Four-state, fanout (15 loads at most), scan shift through all eight chains (5,566 flops), floorplan (55.92% of
the L core at first placement), port distances, clocks (no miss; skew 0.185, 0.128 and 0.098 ns), pins, the
flow's hold against sign-off's (3.8 ps at most) and the hand-off's views, Liberty arcs and clock offsets
passed. ``make check-macro-inputs`` failed on CPT's 11 bits, which stand in ``tb/pending``. The hand-off's
comparison of the integration notes' timing tables failed, since commit ``1963284`` still held release 4.1's
tables:

.. code-block:: text

   doc/integration.rst: timing tables differ from the views, rewrite them with make handoff-tables: FAIL

The tables were written by ``make handoff-tables`` from trial A's views (commit ``838210c``), and ``make
handoff`` on run 63's checkout at commit ``b02d60f`` then passed in full, with ``make handoff-relation-fails``
failing the offsets check on its copy moved by 0.2 ns, as it must:

.. code-block:: text

   doc/integration.rst: timing tables equal the views: PASS
   FAIL slow axi_aclk: reached -0.227 ns after clk, beyond 0.050 ns

.. list-table:: Release 4.2 against release 4.1
   :header-rows: 1

   * - Figure
     - Run 63
     - Run 58 (release 4.1)
   * - Setup, slow, typical, fast (ns)
     - +0.342, +2.462, +2.716
     - +0.450, +2.400, +2.675
   * - Hold, fast (ns)
     - +0.098
     - +0.105
   * - Power at the workload at 125.71 MHz (mW)
     - 29.44
     - 29.07
   * - Synthesized cells, placed cells
     - 47,763, 58,825
     - 47,557, 58,409
   * - Balance offsets of ``clk`` and ``axi_aclk``, slow (ns)
     - 1.601 and 1.628
     - 1.684 and 1.724
   * - Skew, slow (ns)
     - 0.185
     - 0.134
   * - Largest clock-pin slew, typical (ps)
     - 66
     - 94
   * - Wire length (mm)
     - 3,148
     - 3,163
   * - IR drop
     - 0.039% (0.467 mV)
     - 0.034% (0.413 mV)

On run 63's checkout ``make -j4 gate-random-start`` ran the ``startup`` and ``resets`` runs on the synthesized
netlist from random two-state starts, in 8 minutes:

.. code-block:: text

   pass startup seed 1: test startup: 88337 cycles, 0 errors, 0 warnings
   pass startup seed 2: test startup: 88337 cycles, 0 errors, 0 warnings
   pass resets seed 1: test resets: 168651 cycles, 0 errors, 0 warnings
   pass resets seed 2: test resets: 168651 cycles, 0 errors, 0 warnings

Run 64: the release bars
------------------------

``signoff run signoff/dubhe_cpe.toml --release`` at commit ``b02d60f``, which holds run 63's figures, on a
clone with run 63's netlist and layout and an empty ``HOME``, took 16 minutes:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars the mutants count the design's own bench alone. Two control mutants of the late answer to
a position load survive it, and the request bench, an extra bench of the normal runs, kills both:

.. code-block:: text

   note: survivor 93 (control): rtl/dubhe_core_ctrl.sv:237: u_core_ctrl.pos_late stuck at 0
   note: survivor 98 (control): rtl/dubhe_core_ctrl.sv:252: u_core_ctrl.pos_load stuck at 0 in 'pos_load & pos_fresh', in the logic of u_core_ctrl.pos_late

Run 65: power against release 4.1
---------------------------------

``make power-breakdown`` set run 63's sign-off folder beside run 58's (both at 125.71 MHz): 29.070 against
29.442 mW, the clock network +0.341 mW (the ``clk`` tree ahead of the gates +0.169 mW with 207 buffers against
181, behind them +0.228 mW with 1,862 buffers against 1,863, the ``axi_aclk`` tree -0.073 mW with 27 buffers
against 50), combinational +0.062 mW, sequential -0.031 mW, the macros unchanged, and 1,150 hold cells against
930, 23 of which drive ``ce_*`` outputs. Those 23 were added before the repair after routing, which leaves the
output ports out: the netlist written at the start of that repair already holds them.

Run 66: power at the other operating points
-------------------------------------------

``make -j2 power-figures`` on run 63's checkout and layout ran sign-off's power analysis on each case:

.. code-block:: text

   power-workload: 29.44 mW on the run +test=workload, mode func, corner typ_1p20V_25C
   power-workload_198: 29.44 mW on the run +test=workload_198, mode func, corner typ_1p20V_25C
   power-idle: 5.393 mW on the run +test=idle, mode func, corner typ_1p20V_25C
   power-workload_100: 23.55 mW on the run +test=workload, mode func, corner typ_1p20V_25C

Run 67: the kit's extra DRC rules
---------------------------------

``make drc-extra`` ran the kit's main and extra rules on run 63's GDS in its own checkout (commit ``1963284``,
with run 63's layout copied in), in 1,799 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1799 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
