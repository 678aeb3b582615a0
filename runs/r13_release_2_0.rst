Runs 24 to 29: release 2.0
==========================

Run 24: the roll-in
-------------------

Release 1.2's patch was applied to ``rtl/``, ``model/`` and ``tests/`` at commit ``ff74241``, and before any
other change ``signoff run signoff/dubhe_cpe.toml --only lock,design,bench`` passed every case of release
1.2 on the sources:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 20 s
   figures: bench_carriers_per_cycle=1 bench_latency_cycles=45

The register unit test of release 1.2 passed too (``BENCH PASS``). The same sources synthesize to 50,001
standard cells, as release 1.2's copy did.

Run 25: release 1.2's RTL laid out again
----------------------------------------

Run 25 laid release 1.2's rolled-in RTL out from synthesis at commit ``e8213c9``, with the pins fixed from
release 1.1's pin order file and the spare cells, but the tree of release 1.1's flow, and ran the whole
sign-off. Every check passed but the record, whose figures are release 1.1's (setup +0.173 ns, hold
+0.049 ns, 27.7 mW). The project's own checks showed what release 2.0 had to mend:

.. code-block:: text

   utilization 0.5610 on the L core of 4445168 um2 (cells 832592, macros 1661292), target 0.53 +- 0.02
   MISS port scan_mode drives or is driven by 9 cells
   over the limit: scan_mode 308.6 um
   MISS slow: core_clk register skew 0.212 ns over 0.20 ns
   MISS slow: u_symbol_buffer.u_sb0.u_macro/A_CLK leads the core_clk registers by -0.082 to 0.130 ns, outside 0.40 to 1.20 ns

Release 1.2's clock gates gave ``scan_mode`` more than 64 loads, nine groups of eight, which the port then drove over
300 um. Commit ``34a05ef`` buffers it in as many levels as its loads need. The skew and the SRAM lead led to
the rebuilt tree below, and the utilization to the shared test.

Run 26: the shared test and the rebuilt tree
--------------------------------------------

Run 26 was ``make signoff`` at commit ``b9806df``, with the test's arithmetic shared (45,718 cells), the
register tree built with a skew bound and without the SRAM pins, the SRAM pins hung on chains from tree nets,
per-corner capacitance in the estimates and repair on each corner's extraction after routing. Setup was
+0.863 ns and hold +0.106 ns, but nine checks failed on two faults of the new clock scripts:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0_0_clk/X 9 (at most 8)
   error final/build: ... ERROR: Cannot add cell `\clkdelay_clkbuf_leaf_0__00469_' because a signal with the same name was already created
   fail slow_1p08V_125C: 71 of 54772 loaded nets have no or partial parasitics (unrouted or open?): clkdelay_clkbuf_leaf_0__00469_, ...

Two SRAM chains laid again from scratch had met on one tree net, and the balance's delay buffers had nets
named as the buffers, which the gate-level reader refused (commit ``fd9ace8``). The first placement read
55.04%, 0.04 points over the floorplan check's bound. A fourth attempt at the test's size removed 59
registers (commit ``9490ea9``, 54.95%). The SRAM pins then moved to a branch of their own at the clock port
(commit ``a358ff7``), since a far macro could not reach its lead from a tree net with room, and the routed
tree's balance was narrowed to its extremes (commit ``53a5e46``), since the first version changed 681 cells
and its rerouting moved whole branches: the skew by the clock check went from 0.184 to 0.232 ns on one
layout.

Run 27: the release candidate
-----------------------------

Run 27 was ``make signoff`` at commit ``53a5e46``. Every sign-off check passed but two:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 55343 loaded nets have no or partial parasitics (unrouted or open?): spare_cpe_estimator_0_tiehi_a_net
   SIGNOFF FAIL dubhe_cpe (not signed off): 28 passed; failed: parasitics, record; not applicable: frozen, rebuilt, levels, faults

The router's own extraction joins that net, and sign-off's, which reads the DEF through the open reader,
splits it in two at a via that meets the joint of two Metal3 segments in one straight run. Routing the net
again gave the same wire, and routing it around a small Metal3 obstruction at that joint gave one that both
read whole. The flow's post-route stage now extracts the routed DEF with the open tools, finds every net read
in pieces and routes it again that way (commit ``3e77a21``). The project's checks passed, apart from
the hand-off's timing tables, which still held release 1.1's views until they were written from this layout.
The clock check read a core skew of 0.135, 0.097 and 0.084 ns at the slow, typical and fast corners, and the
flow's 20 worst fast-corner hold paths agreed with sign-off's within 2.2 ps.

Run 28: release 2.0 recorded
----------------------------

Run 28 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``85a3382`` with an empty
``HOME``, and took 34 minutes. It rebuilt the layout from synthesis, with a final DEF equal byte for byte to
that of a trial run of the same flow, and wrote its figures to ``runs/signoff.csv`` (commit ``0e56de4``):

.. code-block:: text

   figures: bench_carriers_per_cycle=1 bench_latency_cycles=45 synth_cells=45745 die_area_um2=6.1901e+06 core_area_um2=5.9766e+06 cell_area_um2=8.149e+05 wire_length_um=2.9198e+06 power_mw=28.071 period_ns=9.943 setup_slack_ns=1.0516 hold_slack_ns=0.10481 timed_endpoints=24946 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The post-route stage found the same spare tie net read in pieces as run 27, and routed it again around a
Metal3 obstruction; the second round found none. Every project check passed:

.. code-block:: text

   four-state check passed
   fanout: 2111 registers from 663 accumulator and to 159 coefficient registers, worst 15 loads at u_cpe_estimator.cpe_ci_sign[8]$_DFF_P_, 0 over the limit of 16
   scan shift passed
   utilization 0.5495 on the L core of 4445168 um2 (cells 781279, macros 1661292), target 0.53 +- 0.02
   port cells: 0 of 204 over 60 um
   clocks: 0 misses
   pin check: PASS
   hold comparison PASS: 20 paths, largest difference 2.2 ps, tolerance 20 ps, 0 failing
   antenna figures: 206 signal pins (118 inputs, 88 outputs), 0 failures, 0 unparsed: PASS
   doc/integration.rst: timing tables equal the views: PASS

The clock check read, at the slow, typical and fast corners, a core skew of 0.135, 0.097 and 0.084 ns over
4,926 register clock pins (1.635 to 1.770 ns at the slow corner) and an AXI skew of 0.068, 0.048 and
0.030 ns, with every SRAM leading every core register by 0.683 to 0.979 ns at the slow corner. Sign-off's own
clock check read 0.130 ns of skew and 70 ps of port skew.

The flow's 20 worst fast-corner hold paths, timed in OpenSTA on the flow's own extraction, against
sign-off's slack at the same ends (ns):

.. code-block:: text

       flow sign-off    diff  endpoint (startpoint), limit
     0.1059   0.1048 +0.0011  u_coef_rotator.cr_im[1]$_DFF_PP0_/SCD (spare_coef_rotator_0_sdfrbpq_a/Q), scan data, depth 0
     0.1067   0.1066 +0.0001  u_cpe_estimator.product_re[2]$_DFF_P_/D (u_cpe_estimator.partial_re[2]$_DFF_P_/Q), register to register, depth 0
     0.1071   0.1071 +0.0000  u_cpe_estimator.cpe_cq[11]$_DFF_P_/SCD (spare_cpe_estimator_0_sdfrbpq_a/Q), scan data, depth 0
     0.1072   0.1060 +0.0012  u_coef_rotator.cr_im[11]$_DFF_PP0_/SCD (u_coef_rotator.held[0][12]$_DFF_P_/Q), scan data, depth 0
     0.1072   0.1092 -0.0020  u_classifier.second_position[6]$_DFFE_PP_/SCD (spare_kernel_solver_0_sdfrbpq_a/Q), scan data, depth 0
     0.1076   0.1079 -0.0003  u_cpe_estimator.product_re[4]$_DFF_P_/D (u_cpe_estimator.partial_re[4]$_DFF_P_/Q), register to register, depth 0
     0.1084   0.1082 +0.0002  u_kernel_solver.ks_c_re[4]$_DFF_PP0_/D (u_kernel_solver.tap_minus_re[4]$_DFF_P_/Q), register to register, depth 0
     0.1089   0.1090 -0.0001  u_cpe_estimator.product_re[13]$_DFF_P_/D (u_cpe_estimator.partial_re[13]$_DFF_P_/Q), register to register, depth 0
     0.1095   0.1079 +0.0016  u_coef_rotator.cr_im[13]$_DFF_PP0_/SCD (u_coef_rotator.held[0][13]$_DFF_P_/Q), scan data, depth 0
     0.1100   0.1104 -0.0004  u_cpe_estimator.product_re[5]$_DFF_P_/D (u_cpe_estimator.partial_re[5]$_DFF_P_/Q), register to register, depth 0
     0.1101   0.1108 -0.0007  u_cpe_estimator.product_re[12]$_DFF_P_/SCD (u_cpe_estimator.partial_re[24]$_DFF_P_/Q), scan data, depth 0
     0.1101   0.1093 +0.0008  u_cpe_estimator.product_re[22]$_DFF_P_/SCD (u_cpe_estimator.partial_re[21]$_DFF_P_/Q), scan data, depth 0
     0.1109   0.1112 -0.0003  u_symbol_buffer.stage_high[10]$_DFF_P_/SCD (spare_derotator_1_sdfrbpq_a/Q), scan data, depth 0
     0.1110   0.1098 +0.0012  u_coef_rotator.cr_re[3]$_DFF_PP0_/SCD (u_coef_rotator.held[0][4]$_DFF_P_/Q), scan data, depth 0
     0.1111   0.1089 +0.0022  u_symbol_buffer.g_fifo[4].entry_word[8]$_DFF_P_/SCD (scan_in[0]), port input
     0.1114   0.1113 +0.0001  u_cpe_estimator.product_re[18]$_DFF_P_/SCD (u_cpe_estimator.partial_re[22]$_DFF_P_/Q), scan data, depth 0
     0.1117   0.1117 +0.0000  u_cpe_estimator.cpe_ci[1]$_DFF_P_/SCD (spare_core_ctrl_1_sdfrbpq_a/Q), scan data, depth 0
     0.1118   0.1115 +0.0003  u_cpe_estimator.product_re[19]$_DFF_P_/D (u_cpe_estimator.partial_re[19]$_DFF_P_/Q), register to register, depth 0
     0.1118   0.1101 +0.0017  u_coef_rotator.cr_re[0]$_DFF_PP0_/SCD (u_coef_rotator.held[0][1]$_DFF_P_/Q), scan data, depth 0
     0.1119   0.1119 -0.0000  u_kernel_solver.ks_c_re[2]$_DFF_PP0_/D (u_kernel_solver.tap_minus_re[2]$_DFF_P_/Q), register to register, depth 0
   hold comparison PASS: 20 paths, largest difference 2.2 ps, tolerance 20 ps, 0 failing

The flow's 10 worst slow-corner setup paths (ns). Sign-off's worst setup is +1.052 ns, on the solver's lane
accumulator, where the flow reads +1.006 ns:

.. code-block:: text

   1.0061  u_kernel_solver.step_now[11]$_DFF_PP0_/Q -> u_kernel_solver.g_lane[0].accumulator[26]$_DFF_P_/D, logic, depth 37
   1.0418  u_symbol_buffer.u_sb0.u_macro/A_DOUT[35] -> u_symbol_buffer.u_sb0.rdata[35]$_DFFE_PP_/D, SRAM read, depth 2
   1.0462  u_symbol_buffer.u_sb2.u_macro/A_DOUT[46] -> u_symbol_buffer.u_sb2.rdata[46]$_DFFE_PP_/D, SRAM read, depth 2
   1.1168  u_input_stage.stage1_i[1]$_DFF_P_/Q -> u_derotator.cl_yq[15]$_DFF_P_/D, logic, depth 53
   1.1395  u_symbol_buffer.u_sb3.u_macro/A_DOUT[47] -> u_symbol_buffer.u_sb3.rdata[47]$_DFFE_PP_/D, SRAM read, depth 2
   1.1417  u_symbol_buffer.u_sb0.u_macro/A_DOUT[39] -> u_symbol_buffer.u_sb0.rdata[39]$_DFFE_PP_/D, SRAM read, depth 2
   1.1445  u_phase_tracker.ph_phase[0]$_DFF_PP0_/Q -> u_phase_tracker.u_sincos.cos_out[15]$_DFF_PP0_/D, logic, depth 34
   1.1455  u_symbol_buffer.u_sb0.u_macro/A_DOUT[41] -> u_symbol_buffer.u_sb0.rdata[41]$_DFFE_PP_/D, SRAM read, depth 2
   1.1742  u_kernel_solver.step_now[11]$_DFF_PP0_/Q -> u_kernel_solver.g_lane[0].accumulator[25]$_DFF_P_/D, logic, depth 36
   1.1875  u_symbol_buffer.u_sb1.u_macro/A_DOUT[35] -> u_symbol_buffer.u_sb1.rdata[35]$_DFFE_PP_/D, SRAM read, depth 2

The worst setup paths are the solver's lanes (a cycle select through 37 levels into a lane accumulator), the
SRAM reads into the symbol buffer's capture registers, where the lead gives the margin, and the derotator's
multiplier. The worst hold paths are scan shift paths and the CPE estimator's product registers, which the
repair holds near its 0.05 ns margin plus the corner's spread.

Run 29: the release bars
------------------------

Run 29 was ``signoff run signoff/dubhe_cpe.toml --release`` in the same checkout at commit ``0e56de4``,
which holds run 28's recorded figures:

.. code-block:: text

   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s

The kit's extra DRC rules ran once on the same GDS with ``make drc-extra`` in the same checkout, and took
49 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2933 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Cases
-----

The cases of release 2.0 differ from release 1.2's only in the appended ``quality`` segment and that run's
timeout line:

.. code-block:: text

   case        outputs     idle  watchdog new lines  verdict
   quality         246        0         1      8714  same apart from the allowed fields

and the other eleven cases are unchanged (``python3 model/compare_cases.py`` with release 1.2's cases from
commit ``ff74241``, output edge 45 in both). The Doppler regression on commit ``0e56de4`` gives
release 1.2's figures, with 8K extended at 0.102 dB against 0.1.

Checks seen to fail
-------------------

Each new check of the project was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``make check-clocks``
     - release 1.1's layout, and that layout with a 0.05 ns skew bound, and with one register's clock
       detoured through three delay cells
     - 12 misses on the SRAM window; core skew 0.191 ns over 0.05; core skew 1.906 ns
   * - ``make check-pins``
     - ``clk`` moved by 0.96 um, and the placement of the earlier flow
     - ``MISS clk is input bottom 1068.000 0.360 Metal2``; 126 of 206 pins moved
   * - ``make handoff`` (timing tables)
     - one hold figure of the notes changed from 0.928 to 0.892
     - the diff is printed and the target fails
   * - ``make layout-hold-report``
     - sign-off's slow-corner table given as its fast one
     - 20 of 20 paths over the tolerance
   * - ``make model-steps``
     - Dh narrowed to 21 bits
     - exit 1 with the failing case
   * - split nets in the post-route stage
     - run 27's routed layout
     - the spare tie net found in pieces, then routed whole
   * - spare list of the hand-off
     - release 1.1's layout, and one spare flop's clock pin cut
     - "no cell named spare_*"; "1 spare flops reach no clock port"

Not run or not checked: metal density; the ECO stage on release 2.0's database; flat timing across a
hierarchy, since the block is flat.

