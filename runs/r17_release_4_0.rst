Runs 48 to 56: release 4.0
==========================

Release 4.0 is the block's 125.71 MHz grade for the 10 MHz channel: release 3.1's function, ports, pins,
outline and macro places, closed with the core clock at 7.954 ns and the AXI clock at 15.908 ns. The timing
figures below are sign-off's slack at the slow corner in func mode unless a stage is named, and the power
figures sign-off's power check on the testbench's ``workload`` run.

Run 48: release 3.1's RTL at 7.954 ns
-------------------------------------

Release 3.1's RTL was synthesized with the new constraints and laid out to GDS with release 3.1's flow
before anything was changed. Synthesis gave 46,178 cells (45,025 at 9.943 ns) and reported:

.. code-block:: text

   [FLOW-040] 46178 cells, 5160 of them registers, area 2315189.0; the clock of 7.95 ns is missed by
   0.02 ns, by an estimate of the layout (wires, clock tree, buffers at the ports)
   [FLOW-046] the latest path runs from u_kernel_estimator.u_cs0.u_macro/A_DOUT[0] to
   u_kernel_estimator.u_cs0.rdata[0]$_DFFE_PP_/D

The setup endpoints were counted by path class at first placement, after the tree and the flow's repair,
and on the routed layout by sign-off (specification, section Timing at 125.71 MHz). At first placement the
solver's lanes read -2.39 ns, the taps -1.73 ns and the reads -1.31 ns, with unbuffered select nets and no
sizing. After the tree every logic class met, and sign-off on the routed layout failed the reads alone:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19341 ns (at least 0),
   u_symbol_buffer.u_sb2.u_macro/A_DOUT[10] to u_symbol_buffer.u_sb2.rdata[10]$_DFFE_PP_/D;
   85 of 11360 endpoints miss, by 3.663 ns in all

Every one of the 85 endpoints was a capture register of a 1024x64 macro. After the tree the reads spent
0.14 to 0.51 ns after ``A_DOUT``, through a buffer that the output's capacitance limit had put in and a net
across the filter or estimator area, and that net's load took the clock to ``A_DOUT`` to 7.73 to 7.98 ns. The
solver's lanes kept +0.121 ns and every other logic class at least +0.5 ns. First placement used 55.22% of
the L core, over the floorplan check's bound of 55% at the time (R89).

So no edge was added to the ledger, and the changes of run 49 act on the reads.

Run 49: trials
--------------

Each trial is a layout to GDS from its own synthesis, with sign-off's slack and, where it was a candidate,
sign-off's power. Every change names the class it acts on.

.. list-table:: Trials of release 4.0
   :header-rows: 1
   :widths: 8 36 14 14 28

   * - Trial
     - Change
     - Reads (ns)
     - Skew, power
     - Outcome
   * - A
     - capture registers at the pins of all eight macros (357), SRAM chains aimed at 1.1 ns for the
       1024x64 and 0.6 ns for the small macros; expected to gain 0.5 to 0.7 ns on SB0 and SB2 and about
       0.4 ns on CS0 and CS1
     - +0.434
     - 0.257 ns, 30.42 mW
     - reads met, every class met; tree 0.35 ns deeper (2.04 to 2.16 ns at the tree), skew and power over
       (R92)
   * - B
     - capture registers at the 1024x64 pins only (320)
     - +0.048
     - 0.225 ns, 29.12 mW
     - tree 1.45 to 1.56 ns, built of inverters; CS0's lead 0.53 ns; skew over
   * - C
     - as A, with the tree's skew bound at 0.10 ns
     - not read
     - 0.241 ns
     - the tree's own skew unchanged (121 ps); rejected
   * - D
     - B with every input of SB0 to SB3, CS0, CS1 and CPS from a register (RTL, 46,945 cells)
     - +0.344
     - 0.178 ns, 29.74 mW
     - tree 1.84 to 1.96 ns; the macros' own power fell by 0.57 mW at 100.57 MHz
   * - E
     - B's routed layout with the post-route clock balance resizing inverters too
     - not read
     - 0.190 ns
     - the balance stalled at 0.225 ns in B because it resized buffers only (R93); kept
   * - F
     - D with E's balance
     - +0.344
     - 0.179 ns, 29.74 mW
     - the same tree as D, which the balance left as it was; recorded in run 50, whose crossing check
       failed
   * - G
     - F with the scan bypass of the reset synchronizers' ``active`` a multiplexer cell (RTL, 47,460 cells)
     - +0.335
     - 0.191 ns, 29.34 mW
     - run 51 rebuilt it; its netlist could not be proved equal to the RTL (run 51)
   * - H
     - G synthesized without the rewrites that the equivalence tool finds hardest (47,774 cells)
     - +0.508
     - 0.209 ns, 29.57 mW
     - the release; proved in about two minutes; the tree of 2.00 to 2.13 ns misses the skew bound by
       0.009 ns, and the post-route balance found no further change; run 54 rebuilt it

The trees of A, B and D differ by 0.6 ns in insertion delay for nearly the same netlist (R95), and the SRAM
chains, the leads and about 0.6 mW of clock power follow them. The lead windows were derived again from H's
reads and inputs (``make lead-window``, specification, section SRAM clock lead).

Checks of the RTL changes
-------------------------

The registers in front of the macros load one edge early from the next state of the signals that formed the
pins, so no register keeps its next state and the equivalence tool's release proofs do not apply. The RTL
was checked against release 3.1's (commit ``98ecc4b``) instead:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final RTL
     - Seen to fail on
   * - ``make sim`` at 7.954 ns and at 9.943 ns
     - every run passes
     -
   * - ``make compare-release``
     - 16 of 16 runs and cases equal at every port in every cycle and at every register read
     - ``output_later_in_1k`` (14 of 16 differ), and the two faults of release 3.1
   * - ``make compare-macro-pins``
     - 16 of 16 equal at every pin of every macro
     - ``bank_address_late`` (9 of 16 differ)
   * - ``make check-macro-inputs``
     - every input bit of seven macros from a flop or a constant; CPT's 11 bits from logic (pending)
     - release 3.1's netlist (156 bits)
   * - ``make sim-assert``, ``make sim-assert-fails``
     - every run passes; each of the 17 faults fires its assertion
     -
   * - ``make -j4 gate-random-start``
     - startup and resets from random starts, seeds 1 and 2, pass on the synthesized netlist
     -
   * - sign-off's mutants and coverage
     - 28 of 30 and 19 of 20; 99.8% of lines and 99.3% of branches
     -

The surviving mutants are the scan bypass's ``test_value`` held at 0, which only scan mode reaches,
``kern_held`` without its reset, a one-cycle pulse that the core reset masks, and ``job_request`` held at 1
in the condition of ``job_last``, which survived in releases 3.0 and 3.1 too. The draw follows the text of
the expressions, and the new module changed it. The testbench is locked, and none of the three changes an
output of a run that it plays.

The power figures of the trials are sign-off's at 125.71 MHz. Release 4.0's layout draws 29.34 mW there
against the target of 29.82 mW and release 3.1's 28.13 mW at the same energy per cycle. At 100.57 MHz, on the
same layout, it draws 23.47 mW, 0.97 mW above release 3.1, line by line in the specification's section Power.

Run 50: the first recorded run
------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of trial F's commit failed sign-off's
crossing check:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 203 s
     fail reset/axi_aresetn: axi_aresetn reaches u_classifier.u_cpt.u_macro.A_MEN, which is no flip-flop,
     axi_aresetn reaches u_classifier.u_cpt.u_macro.A_REN, which is no flip-flop, ... and 318 more

Release 3.1's crossing list held one endpoint of ``axi_aresetn``, its synchronizer's first stage, and run 50's
322. Synthesis had built the scan bypass of the AXI reset synchronizer's ``active``
(``test_mode ? rst_n_in : active_q``) of two ``a21oi`` cells with a consensus term, ``active_q`` and
``axi_aresetn``, which case analysis on ``scan_mode`` does not cut, and it warned of a choice built of gates
(MAP-008). ``axi_active`` reaches the core through the register interface's table request, the apply and
position flags and the status clear, so the reset port reached CPT's enables and 318 core-domain pins in
functional mode, and the timer timed those paths too (0.94 ns of setup into CPT's ``A_REN`` in trial D).
Release 3.1's netlist had a multiplexer cell there. The bypass is now ``dubhe_scan_mux``, a wrapper of the
kit's ``sg13g2_mux2_1`` that synthesis keeps (R96), and the run was stopped while its DRC ran. Every other
item that had finished passed. The new netlist laid out as trial G.

Run 51: the recorded run of trial G
-----------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``f0268a4`` with an empty ``HOME``
took 45 minutes and rebuilt trial G's netlist and final DEF byte for byte:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 265 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  power        4 of 4 items passed, 670 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup paths at the slow corner are the 1024x64 reads, led by CS0's:

.. code-block:: text

   class            worst  failing  worst path
   sram_read        0.335        0  u_kernel_estimator.u_cs0.u_macro/A_DOUT[8] -> u_kernel_estimator.u_cs0.rdata[8]$_DFFE_PP_/D
   sram_input       0.920        0  u_classifier.fetch_addr[0]$_DFFE_PP0P_/Q -> u_classifier.u_cpt.u_macro/A_ADDR[1]
   solver           0.643        0  u_kernel_solver.step_now[10]$_DFF_PP0_/Q -> u_kernel_solver.g_lane[3].accumulator[20]$_DFF_P_/D
   taps             0.571        0  u_deconv_filter.window_first[0]$_DFF_PP0_/Q -> u_deconv_filter.pair_im[18]$_DFF_P_/D

Of the project's checks, four-state, fanout (15 loads at most), scan shift through all eight chains (5,554
flops), floorplan, port distances, clocks (skew 0.191 ns at the slow corner, every lead inside its window),
pins, the flow's hold against sign-off's (4.0 ps at most) and the hand-off (Liberty arcs within 0.01 ps,
clock offsets, the notes' tables) passed. ``make check-macro-inputs`` failed on CPT's 11 bits, the item of
``tb/pending``, so ``make signoff`` ended with an error after the hand-off.

CI on the same commit could not prove the placed netlist equal to the RTL. Its run of the equivalence tool
ended after its 10 minutes with 540 compare points undecided, and a run of an hour on six threads with 174:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 174 compare points are not decided: _7488_[10]@1, ...
   diagnosis: not decided (budget-exhausted): _7488_[9]:data (1230 gates over 35 inputs and registers), ...

The open points lie in arithmetic cones, the pilot classifier's squares among them, that synthesis rewrites
for the shorter period, while release 3.1's netlist was proved in under a minute. With ``-provable`` the
same RTL synthesizes to 47,774 cells and its placed netlist is proved in about two minutes (trial H).
Release 4.0 is therefore trial H, and runs 51 to 53 stand for the layout of trial G. A first run of an hour
also stopped when the machine's disk filled with old trial folders.

.. list-table:: Release 4.0 against release 3.1
   :header-rows: 1

   * - Figure
     - Run 51
     - Run 45
   * - Period (ns)
     - 7.954
     - 9.943
   * - Setup, slow, typical, fast (ns)
     - +0.335, +2.522, +2.738
     - +0.387, +4.056, +4.470
   * - Hold, fast (ns)
     - +0.100
     - +0.105
   * - Power at the workload (mW)
     - 29.34 at 125.71 MHz, 23.47 at 100.57 MHz
     - 22.50 at 100.57 MHz
   * - Synthesized cells, placed cells
     - 47,452, 58,976
     - 45,025, 54,591
   * - Register insertion delay of ``clk``, slow (ns)
     - 1.585
     -
   * - Skew, slow (ns)
     - 0.191
     - 0.182
   * - Wire length (mm)
     - 3,191
     - 2,972
   * - IR drop
     - 0.040%
     - 0.025%

Run 52: the release bars on run 51
----------------------------------

``signoff run signoff/dubhe_cpe.toml --release`` on the same checkout at commit ``92e5760``, which holds run
51's figures, with an empty ``HOME``. Its first attempt stopped when the machine's disk filled during LVS,
while an equivalence run and old trial folders took the space. After the trial folders were removed, the
repeat took 31 minutes:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 53: the kit's extra DRC rules on run 51's GDS
-------------------------------------------------

``make drc-extra`` on run 51's GDS passed in 3,480 s, with the SRAMs as black boxes and density not
checked. A first attempt had stopped when the disk filled.

Run 54: the recorded run of release 4.0
---------------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``47caa87`` with an empty ``HOME``
took 45 minutes and rebuilt trial H's netlist and final DEF byte for byte. Its GDS differs from trial H's
only in the date records of the library and its cells.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 227 s
   PASS  slack        42 of 42 items passed, 232 s
   PASS  power        4 of 4 items passed, 632 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   class            worst  failing  worst path
   sram_read        0.508        0  u_symbol_buffer.u_sb0.u_macro/A_DOUT[15] -> u_symbol_buffer.u_sb0.rdata[15]$_DFFE_PP_/D
   sram_input       1.450        0  u_classifier.fetch_addr[0]$_DFFE_PP0P_/Q -> u_classifier.u_cpt.u_macro/A_WEN
   solver           0.690        0  u_kernel_solver.step_now[13]$_DFF_PP0_/Q -> u_kernel_solver.g_lane[1].accumulator[25]$_DFF_P_/D
   taps             0.600        0  u_deconv_filter.digits_sum[1][3]$_DFF_PP0_/Q -> u_deconv_filter.common[18]$_DFF_P_/D

Four-state, fanout (15 loads at most), scan shift through all eight chains (5,560 flops), floorplan, port
distances, pins, the flow's hold against sign-off's (2.4 ps at most) and the hand-off (Liberty arcs within
0.01 ps, clock offsets, the notes' tables) passed. ``make check-clocks`` failed on the slow corner's skew,
every SRAM lead inside its window:

.. code-block:: text

   core_clk        5280      1.973      2.183      0.209      0.189   0.20  MISS
   MISS slow: core_clk register skew 0.209 ns over 0.20 ns

and ``make check-macro-inputs`` on CPT's 11 bits. Both stand in ``tb/pending``. CI on commit ``0796c73``,
which adds only a fix of the register unit test's file list to run 54's sources, passed in 9 minutes, with
the equivalence tool's verdict on the placed netlist ``EQUIVALENT (exit 0)``.

.. list-table:: Release 4.0 against release 3.1
   :header-rows: 1

   * - Figure
     - Run 54
     - Run 51
     - Run 45 (release 3.1)
   * - Period (ns)
     - 7.954
     - 7.954
     - 9.943
   * - Setup, slow, typical, fast (ns)
     - +0.508, +2.555, +2.758
     - +0.335, +2.522, +2.738
     - +0.387, +4.056, +4.470
   * - Hold, fast (ns)
     - +0.099
     - +0.100
     - +0.105
   * - Power at the workload (mW)
     - 29.57 at 125.71 MHz, 23.66 at 100.57 MHz
     - 29.34, 23.47
     - 22.50 at 100.57 MHz
   * - Synthesized cells, placed cells
     - 47,766, 59,010
     - 47,452, 58,976
     - 45,025, 54,591
   * - Register insertion delay of ``clk``, slow (ns)
     - 1.820
     - 1.585
     -
   * - Skew, slow (ns)
     - 0.209
     - 0.191
     - 0.182
   * - Wire length (mm)
     - 3,150
     - 3,191
     - 2,972
   * - IR drop
     - 0.028%
     - 0.040%
     - 0.025%

Run 55: the release bars
------------------------

``signoff run signoff/dubhe_cpe.toml --release`` at commit ``ada8d8b``, which holds run 54's figures, on a
clone with run 54's netlist and layout and an empty ``HOME``, took 29 minutes:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 56: the kit's extra DRC rules
---------------------------------

``make drc-extra`` ran the kit's main and extra rules on trial H's GDS, which run 54 rebuilt with the same
records but for the date records of the library and its cells:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3206 s
     note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist,
     RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
     note: density was not checked
