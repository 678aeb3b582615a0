Runs 43 to 47: release 3.1
==========================

Release 3.1 cuts release 3.0's workload power in the RTL, where the activity starts. Each change was chosen
from release 3.0's register activity list and breakdown, its net saving was worked out from the
per-register and per-gate figures before it was made, and it was then measured on a routed layout with the
workload's activity. The power figures are sign-off's power check (func mode, typical corner, the
testbench's ``workload`` run) and the lines are those of ``make power-breakdown`` (specification, section
Power). The function is release 3.0's at every port in every cycle (``make compare-release``).

Run 43: the register activity list of release 3.0
-------------------------------------------------

``make power-breakdown`` now lists every register in the clock network and every clock gate with its unit,
its clock-pin power from the timer's trace, and, from sign-off's own activity of the same run, the share of
workload cycles in which its Q changes (for a gate, the share of cycles in which it passes a pulse). Run on
run 41's sign-off folder (release 3.0's layout of run 40), it gave:

.. code-block:: text

   power breakdown: Release 3.0, 894 registers on the free-running clk with 3.173 mW of clock pins, 221 of
   them changing in under 0.1 % of the cycles; 246 clock gates

Of the 894 free-running ``clk`` registers, 254 changed in under 1% of the cycles (1.01 mW of clock pins):
the derotator's 48 sine and cosine copies, 53 registers of core control, 65 of the pilot classifier and the
control flags of the estimators. 526 changed in 10% or more, nearly all of them the carrier path's. The
register interface held 135 of its registers on the free-running ``axi_aclk``, 120 of them changing in under
0.1% of the cycles (0.29 mW). With one register's Q line taken out of a copy of the activity file, the script
stopped with ``sign-off's activity has no line for u_derotator.cl_yi[0]$_DFF_P_.Q, so the changes of this
register cannot be counted``, and it also stopped on a share of 1.19 and on an unknown root clock.

Run 44: changes and trials
--------------------------

Five groups of RTL changes were made, each in its own units. Every change was written up with its expected
net saving before it was made: the registers' clock-pin power times the share of cycles that the new gate
shuts, less about 1.5 uW for a gate at low duty and 3.3 uW at 0.88, with the tree ahead of the new gates
counted as saving nothing. For operand isolation the expected saving is the power of the cells downstream of
the isolated operands in release 3.0's layout, scaled by the fall of their toggle rate in a simulation.

.. list-table:: RTL changes and their expected savings
   :header-rows: 1
   :widths: 18 34 10 38

   * - Group
     - Change (registers or lines acted on)
     - Expected (mW)
     - Proof or assertion
   * - Register interface
     - table port request (24 registers), read response (34) and write response with its flags (12) behind
       three gates opened on their load conditions, duties 0.4%, 0.007% and 0.25% of ``axi_aclk`` cycles;
       the AXI capture registers stay free-running (R77)
     - 0.148
     - next state kept; ``make equivalence-release-unheld``
   * - Rarely changing registers
     - the derotator's 48 copies behind a gate opened when a copy differs from its source (R75); core
       control's 37 symbol-event registers, 12 status bits and ``eos_timer`` on three gates; the
       classifier's 40 table, access and lattice-check registers and its rank copy; the coefficient
       rotator's status pulses; the classifier's 13 top power bits; the derotator's result held while
       stage 1 has no carrier
     - 0.663
     - next state kept (``make equivalence-release-unheld``), except the derotator's result, which is held
       (``make sim-assert``)
   * - Carrier path
     - stage 1 and the classified carrier (74 registers), the symbol buffer's output (24, loading its zero
       once after a symbol's last carrier, R74) and the filter's data path (319) on four gates of their
       stage valids, duty 0.88
     - 0.16 to 0.18 (idle 1.40)
     - held registers (``make sim-assert``, nine checks)
   * - Operands, first set
     - ``cl_xi`` and ``cl_xq`` ANDed with the registered pilot qualifier into the CPE estimator's products;
       the kernel estimator's products (50) loaded only after a job's operands; the estimators' control
       flags (15 and 28 registers) on one gate each
     - 0.88
     - next state kept for the isolation and the flags; products and port address held
       (``make sim-assert``)
   * - Operands, second set
     - the kernel estimator's store value zeroed between scattered pilots, its window taps passed to the
       regressors only while a pilot is pending, its lattice quotient on a gate of its own
     - 0.26
     - next state kept (``make equivalence-release-unheld``)

.. list-table:: Trials on routed layouts (sign-off's workload power)
   :header-rows: 1

   * - Trial
     - RTL
     - Power (mW)
     - Step (mW), expected
     - Lines that moved (mW)
     - Outcome
   * - base
     - release 3.0
     - 24.975
     -
     -
     - the same layout as run 40
   * - m01
     - release 3.0, power recovery down to 0.1 ns of slack (0.2 before)
     - 25.024
     - +0.049
     -
     - rejected
   * - m02
     - register interface
     - 24.758
     - -0.217, 0.148
     - ``axi_aclk`` clock pins ahead of gates -0.152, its tree -0.105
     - kept
   * - m03
     - m02 and the rarely changing registers (first attempt)
     - 24.405
     - -0.353, 0.663
     - ``clk`` clock pins ahead of gates -0.774, behind gates +0.096, tree behind gates +0.167,
       combinational +0.147
     - kept
   * - m05
     - m03 and the carrier path
     - 24.328
     - -0.077, 0.17
     - clock pins ahead of gates -1.406 and behind +1.235, tree ahead -0.946 and behind +1.063
     - kept for the idle power
   * - m04
     - m05 and the first set of operand changes (second attempt)
     - 22.970
     - -1.358, 0.88
     - combinational -0.587, sequential -0.608, clock -0.160
     - kept; the target met
   * - m06
     - m04 and the second set of operand changes
     - 22.703
     - -0.267, 0.26
     - tree ahead of gates -0.263, behind -0.138
     - kept
   * - m07
     - m06 with the derotator copies' gate opened by a compare in place of a flag set in reset (third
       attempt)
     - 22.504
     - -0.199, 0
     - tree ahead of gates -0.179
     - the release; run 45 gave the same layout

The groups save 2.47 mW against the 2.12 mW expected. The rarely changing registers saved about half of what
was expected: their clock pins fell by 0.77 mW as worked, but each new gate brought a subtree of its own
behind it (+0.17 mW) and the enables added logic. The carrier path's gates save only the 12% of the
workload's cycles without a carrier, on both the registers and the buffers below the gates, and they are
kept for the idle power, which they cut by about 1.4 mW. The operand isolation saved more than expected,
since the products' register data pins stop toggling too. m06 and m07 differ by the derotator copies' enable
alone, which was expected to change nothing, and read 0.2 mW apart in the tree ahead of the gates: that is
the trees' run-to-run spread, and no single step below it was judged.

The unit lines of the breakdown are not judged here. The unit walk gives cells between units to one of them
by the order of its walk, which moves with every synthesis: with only the register interface changed (m02),
the derotator read +0.152 mW and core control -0.129 mW.

Checks of the changes
---------------------

``make compare-release`` builds the locked testbench with a port trace on the RTL and on release 3.0's RTL
taken from git (commit ``106d524``), runs every run of the bench and every case alone (16 runs), and compares
every output port in every ``clk`` cycle and every register read line for line. It passed on the final RTL
(16 of 16), and it failed as it should on a one-cycle change of the carrier output's zeros and on read data
cleared between reads, which the testbench itself passes (``make compare-release-fails``).

``make sim-assert`` builds the bench with the checks of ``tests/assert`` bound into their units, in a build
of its own that sign-off never reads (R79): each held register is read only while its valid or qualifier
is set, and the symbol buffer's output and the filter's window hold the zero that the side tap reads (R74).
It passed on every run. ``make sim-assert-fails`` applies each fault of ``tests/assert/faults`` to a copy of
the RTL and passes only where the check that the fault names fires: all 17 did.

Every change that keeps each register's next state was proved against release 3.0's RTL by the equivalence
tool at the top, register by register and from any state. The proof of the RTL as it stands cannot pass,
since the held registers differ where nothing reads them, so ``make equivalence-release-unheld`` first
returns those registers to release 3.0's loading (``tests/equivalence/unhold.patch``: the input stage's stage 1
and classified carrier, the symbol buffer's output, the filter's data path and its window reset, the
derotator's result, the kernel estimator's products and the CPE estimator's port address) and proves what is
left. Against release 3.0's word-level reference the proof left 34 points of the CPE estimator's
``partial_re`` undecided after 10 minutes (R81), so both sides are written as generic gates:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by
   register, assuming inputs held at constants: scan_en=0, scan_mode=0; control_rule: off (glitches on clocks
   and resets are not looked for); clock_gates: as_enables (a library clock gate may stand for the enable of
   its flip-flops); boxes, compared at their pins alone: 8

It took 42 s. ``make equivalence-release`` on the RTL as it stands ends ``INCONCLUSIVE (exit 2):
unmatched-registers``, where the held registers have no partner. ``make equivalence-release-unheld-fails`` runs
the proof on two broken copies (the lattice quotient's gate missing the first carrier, and the shared
multiplier's operand open only on the pilot): both end without a proof and name the differing registers
(``u_kernel_estimator.next_quotient[0]`` and ``u_cpe_estimator.product_im[0]``), as the target asks. With a
copy that changes only a comment in their place, the target failed (exit 0, no difference named). Neither broken copy reaches ``NOT-EQUIVALENT`` at the top, because the
classifier's power check registers were split in two and pair by behaviour only.

The derotator's copies now load whenever a copy differs from its source, so their next state is release
3.0's in every state and the paired proof covers R75 from power-up. The reset-mode proof of the derotator
and the phase tracker (``make equivalence-release-reset``) cuts the other units out at release 3.0's ports
and refuses the input stage, which gained a test enable (R80). ``make equivalence-release-unheld-reset``
runs it on the unheld copy with the input stage kept as well: ``EQUIVALENT (exit 0)`` in mode reset, in
13 s. With the copies' gate opened by the cosine alone, so that a copy whose cosine matches its source at
power-up keeps its sine terms, the same proof ended ``NOT-EQUIVALENT (exit 1)`` with a difference at
``u_kernel_estimator.cl_yi[15]`` in 39 s. ``make -j4 gate-random-start`` ran the ``startup`` and ``resets`` cases
on the synthesized netlist of the final RTL from random starts of every register, seeds 1 and 2, in 20
minutes: all four passed (88,337 and 168,651 cycles, no error).

The RTL was frozen at commit ``98ecc4b``. Sign-off's mutant check on it catches 29 of 30, and 19 of 20 in
control logic (bars 26 and 14), with the survivors of release 3.0. Coverage is 99.8% of lines and 99.2% of
branches (release 3.0: 99.4%). The two branches that release 3.0 covered and release 3.1 does not are the
fall-through ends of two if-chains that now sit behind a gate opened by the chain's own conditions (core
control's ``eos_timer`` and the register interface's table request), so no cycle reaches them.

Run 45: release 3.1 recorded
----------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``319322b``, with an empty
``HOME`` and the locked files beside it, took 48 minutes, rebuilt trial m07's final DEF byte for byte and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_carriers_per_cycle=1 bench_latency_cycles=45 synth_cells=45025 die_area_um2=6.1901e+06
   core_area_um2=5.9766e+06 cell_area_um2=8.143e+05 wire_length_um=2.9723e+06 power_mw=22.504 period_ns=9.943
   setup_slack_ns=0.38749 hold_slack_ns=0.10501 timed_endpoints=25692 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed: four-state, fanout (15 loads at most), scan shift through all eight chains,
the floorplan (54.95% of the L core at first placement), port distances, the clock check (core skew 0.182,
0.116 and 0.086 ns, every SRAM lead inside its window), the pins, the flow's 20 worst hold paths against
sign-off's (2.7 ps at most), and the hand-off views with their Liberty port arcs (0.3 ps at most) and the
integration notes' timing tables. No hold cell leads to an output port. Two earlier starts were stopped: the
first because no locked files stood beside the checkout, so the lock check had nothing to compare, and the
second because the first one's sign-off step, still running, wrote into the new checkout's output folder.

.. list-table:: Release 3.0 against release 3.1
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 40)
     - Release 3.1 (run 45)
   * - Workload power (mW)
     - 24.98
     - 22.50
   * - Clock, sequential, combinational, macro (mW)
     - 5.23, 8.53, 7.29, 3.93
     - 4.86, 6.91, 6.81, 3.93
   * - Registers on the free-running ``clk``, their clock pins (mW)
     - 894, 3.17
     - 182, 0.66
   * - Tree ahead of the gates, behind them (mW)
     - 3.45, 0.74
     - 2.14, 1.73
   * - Clock gates
     - 246 (58 of the RTL, 147 inferred, 41 spare)
     - 268 (79 of the RTL, 147 inferred, 42 spare)
   * - Setup slack, slow, typical, fast (ns)
     - +0.379, +4.220, +4.558
     - +0.387, +4.056, +4.470
   * - Hold slack, fast corner (ns)
     - +0.108
     - +0.105
   * - Core clock skew, slow, typical, fast (ns)
     - 0.146, 0.090, 0.064
     - 0.182, 0.116, 0.086
   * - Synthesized cells, cell area (um2)
     - 44,593, 807,178
     - 45,025, 814,299
   * - Utilization at first placement
     - 54.82%
     - 54.95%
   * - Hold cells
     - 844
     - 738

``make -j2 power-figures`` on the same layout gives 22.50 mW with ``KERNEL_SIG`` left at 198 and 4.06 mW
idle (release 3.0: 24.97 and 8.67 mW). ``make doppler`` on the checkout prints release 3.0's figures line
for line, with the 8K extended size 0.002 dB over its limit, as the model is unchanged.

Run 46: release bars
--------------------

``signoff run signoff/dubhe_cpe.toml --release`` in the same checkout at commit ``69630e8``, which holds
the recorded figures, took 34 minutes and ended with:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending list is empty: release 3.0's power row was taken off it once trial m07, the same layout, had
measured 22.504 mW.

Run 47: the kit's extra rules
-----------------------------

``make drc-extra`` ran the kit's main and extra DRC rules on run 45's GDS in the same checkout, beside run 46:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3623 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist,
           RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Not done: power was not judged at placement (the tree does not exist there), the trees' run-to-run spread of
about 0.2 mW was not reduced, and metal density was not checked.
