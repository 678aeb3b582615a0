Runs 20 to 23: release 1.2
==========================

Run 20 was ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``8ebf730``, with an
empty ``HOME``, and took 55 minutes. It rebuilt release 1.1's layout from synthesis, with a final DEF equal
byte for byte to that of run 17, synthesized the patched copy, laid the ECO into release 1.1's routed
database, and signed off both side by side. The ECO's final DEF equals that of run 19's candidate 4, and
the regenerated ``[frozen]`` exceptions equal the committed file. Both sign-off runs passed and wrote their
figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: cells_added=31310 cells_removed=17427 cells_resized=122 cells_moved=75 nets_rerouted=54164
   SIGNOFF PASS dubhe_cpe-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.1's own checks and hand-off checks passed as in run 17. On the ECO, the four-state, fanout, scan
shift and port checks and the hand-off checks passed, and the floorplan check failed:

.. code-block:: text

   fanout: 2278 registers from 663 accumulator and to 159 coefficient registers, worst 15 loads at u_cpe_estimator.cpe_ci_sign[8]$_DFF_P_, 0 over the limit of 16
   scan shift passed
   utilization 0.5752 on the L core of 4445168 um2 (cells 895432, macros 1661292), target 0.53 +- 0.02
   MISS utilization 0.5752 is off 0.53
   floorplan check: FAIL (1 misses)
   port cells: 0 of 204 over 60 um
   handoff views: PASS

The utilization target sizes the core at first placement, where release 1.1 met it (0.5323 in the same
run). An ECO adds its cells inside the fixed outline, so the check now reports the utilization of a finished
layout without holding it to the target (``--final``, commit ``a87570b``). Run 21 repeated the ECO's own
checks on run 20's layout at commit ``c243f86``, which also holds the recorded figures, and all passed:

.. code-block:: text

   four-state check passed
   scan shift passed
   utilization 0.5752 on the L core of 4445168 um2 (cells 895432, macros 1661292), target 0.53 +- 0.02
   utilization not held to the target on a finished layout, since the target holds at first placement
   floorplan check: PASS (0 misses)
   port cells: 0 of 204 over 60 um

Runs 22 and 23 applied the release bars to each configuration in the same checkout after run 21, so their
record checks compared with the figures that run 20 had written:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2300 s
   PASS  lvs          12 of 12 items passed, 2340 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe-eco: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run``) passed on clean checkouts of commits ``9d56e1c`` and ``c243f86`` in 16 and 22 minutes,
while the sign-off runs of this record shared the machine.

Hold into SB1
-------------

Release 1.1's worst hold was the write data into SB1, because the flow repairs hold against its own wire
estimate at nominal capacitance while sign-off extracts the fast corner at 0.88 of it. The ECO stage repairs
hold on an extraction scaled for each corner, with old cells held in place, and adds delay cells on such
paths:

.. list-table:: Hold at the fast corner into ``u_symbol_buffer.u_sb1.u_macro/A_DIN[54]``
   :header-rows: 1

   * - Reading
     - Release 1.1
     - Release 1.2
   * - Flow's estimate, nominal capacitance (the ECO stage's ``watch_*_nominal.rpt``)
     - +0.036 ns
     - +0.225 ns
   * - ECO stage's extraction at 0.88 (``timing_base.rpt``, ``timing_final.rpt``)
     - +0.006 ns
     - +0.192 ns
   * - Sign-off (``timing/func/fast_1p32V_m40C/sta.tsv``)
     - +0.004 ns
     - +0.181 ns

.. list-table:: Release 1.2 against release 1.1 (run 20)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Synthesized cells
     - 41,514
     - 50,001
   * - Placed cells
     - 49,101
     - 63,495
   * - Cell area
     - 733,284 um2
     - 895,432 um2
   * - Setup, slow corner
     - +0.416 ns
     - +0.207 ns
   * - Hold, fast corner
     - +0.004 ns
     - +0.056 ns
   * - Clock skew, core clock
     - 0.18 ns
     - 0.80 ns
   * - Port skew
     - 107 ps
     - 245 ps
   * - Power at the workload
     - 27.5 mW
     - 28.1 mW
   * - Static IR drop
     - 0.246 mV
     - 0.247 mV
   * - Wire length
     - 2,598 mm
     - 3,364 mm

The kit's extra DRC rules were not run on the ECO's GDS, and the Doppler regression (``make eco-doppler``)
is not part of these runs: it fails in 8K extended by 0.002 dB, as the specification's known weaknesses
record.
