Runs 36 to 42: release 3.0
==========================

Release 3.0 is release 2.1's function laid out again from synthesis for power. Release 2.1's patch was rolled
into the sources first (commit ``93fe9f6``), with ``KERNEL_SIG`` resetting to 198 as an ordinary reset, and
the RTL has not changed since. Every change below is in synthesis or the layout flow. The power figures are
sign-off's power check (func mode, typical corner, the testbench's ``workload`` run), and the lines are those
of ``make power-breakdown`` (specification, section Power).

Run 36: clock gates from register enables
-----------------------------------------

Release 2.1's breakdown put 5.67 mW in the clock pins of the 1,595 registers on the free-running ``clk``
tree, and 4.19 mW in that tree. Of those registers, 737 have an enable in the RTL and were built with a
multiplexer that loads their own output. Synthesis now turns register enables into clock gates of the kit's
scan clock gate (``sg13g2_slgcp_1``). It gave 147 gates for 680 register bits, with 44,601 cells (45,757
before), and left 201 bits whose enable is late or untimed and 119 in small sets. The proof against the RTL
passed with ``scan_en`` and ``scan_mode`` held at 0.

Synthesis ties the inferred gates' test enable low, so the scan step of the layout moves it to ``scan_mode``
(R72). Each cluster's spare flop got a spare gate of its own with its enable tied low (R67). The first
layout drew 25.36 mW, but sign-off's constrained check failed:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 264 s
           fail endpoints/func: 38 endpoints are unconstrained: scan_out[6], u_axi_reset.active_q$_DFF_P_/SCD,
           u_coef_rotator.cr_im[2]$_DFF_PP0_/SCD, ...
           fail endpoints/shift: 38 endpoints are unconstrained: ...

Each endpoint is the scan input after a spare flop. OpenSTA, which sign-off runs, reads a gate whose enable
is tied low as stopped in shift mode too (``GCLK`` constant 0 with ``SCE`` at 1), where the router's timer
passes the clock. The gate's enable is now the spare flop's own output (R71): the flop loads its tied-low
input at the first clock after power-up or a scan test and the gate stays shut. Sign-off's constrained check
then passed.

Run 37: trials
--------------

Each trial is a full layout from the netlist (about three minutes) and sign-off's power check alone on it
(about four minutes). The first placement of each synthesis was checked for utilization (R64): 54.81% with
147 inferred gates and 54.79% with 96, against 54.95% for release 2.0, since the gates replace the enable
multiplexers. Power was not judged at placement, where the tree does not exist yet.

.. list-table:: Trials on routed layouts (sign-off's workload power)
   :header-rows: 1

   * - Trial
     - Change
     - Breakdown line it acts on
     - Power (mW)
     - Outcome
   * - 36
     - clock gates from register enables, spare gates tied low
     - register clock pins ahead of gates, tree ahead of gates
     - 25.361
     - failed sign-off's constrained check (R71)
   * - A
     - spare gates held shut by their flops
     - spares
     - 25.457
     - kept; register clock pins ahead of gates 5.671 to 3.173 mW
   * - B
     - A, sink clusters of up to 100 um
     - tree ahead of gates
     - 25.375
     - rejected: core skew 0.229 ns at the flow's reading after routing
   * - C
     - B, power recovery at 0.4 ns of slack
     - combinational
     - 25.215
     - rejected: the two-corner session resized no cell at that margin
   * - D
     - C, no ``sg13g2_buf_16`` in the tree
     - tree ahead of gates
     - 25.512
     - rejected
   * - E
     - B, power recovery at 0.2 ns (1,479 cells resized), SRAM clock chains of least drive
     - combinational, SRAM branches
     - 24.944
     - core skew 0.236 ns
   * - F
     - E, non-default rules on every tree level
     - tree ahead of gates
     - 24.946
     - rejected: no gain, and the CPT clock pin led by 0.148 ns at the fast corner (window 0.15 to 0.50)
   * - G
     - A, power recovery at 0.2 ns, SRAM clock chains of least drive, non-default rules on every level
     - combinational, SRAM branches 0.511 to 0.274 mW
     - 24.978
     - power recovery and chains kept; the clock check passed
   * - H
     - G with sink clusters of up to 75 um
     - tree ahead of gates
     - 25.245
     - rejected
   * - I
     - up to 64 registers a gate (96 inferred gates), clusters of 75 um, rules on every level
     - clock gates, tree ahead of gates
     - 24.785
     -
   * - J
     - up to 64 registers a gate, the flow's tree settings
     - clock gates, tree ahead of gates
     - 24.685
     - withdrawn after run 39: the equivalence proof of the netlist did not end
   * - K
     - sets of up to eight registers a gate, power recovery and chains, the flow's tree settings
     - as trials A and G
     - 24.975
     - the release; run 40 gave the same layout

Two synthesis options left the netlist as it was and were not laid out: gates that the asynchronous reset
shuts (no bit gained) and sets of two bits and more (two bits gained). The sink cluster size and a skew
bound of 0.18 ns in place of 0.15 gave the same tree as trial J. Trial C differs from trial B only by a
power recovery that resized no cell, and reads 0.16 mW less, so a single trial decides nothing below about
0.2 mW.

Run 38: the full run
--------------------

``make -j2 signoff`` on main at commit ``ebeb249`` rebuilt trial J byte for byte and ended with
``SIGNOFF FAIL dubhe_cpe (not signed off): 28 passed; failed: goals, record``. The goal is the power target
(``fail power_mw: 24.685 (at most 23.86)``), and the record check still held release 2.1's figures. Every
project check passed.

The post-route repair had put 12 hold buffers at output ports (``ce_index`` bits 2 to 11, ``ce_i[5]`` and
``ce_i[7]``), where OpenSTA on sign-off's fast extraction then read 0.18 to 0.20 ns of hold slack, and 0.17 ns
at the worst port without one (``ce_i[8]``). The router reads the same port at 0.12 ns: it times an output
against a reference register of its own choice and credits less of the clock path that it shares with the
launch. The post-route hold repair now leaves output ports out, and their hold is judged by sign-off's timer.

Run 39: the 64-register sets recorded, and withdrawn
----------------------------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``80a94a1`` (trial J with the
post-route change) ended with ``SIGNOFF OPEN dubhe_cpe (not signed off): 28 passed; open: goals``, at
24.684 mW. CI on the same commit failed in the equivalence proof of the placed netlist against the RTL:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 530 compare points are not decided:
   u_symbol_buffer.u_sb0.u_macro.A_REN, u_symbol_buffer.u_sb1.u_macro.A_REN, ...
   diagnosis: registers without partner (clock gates): candidate clockgate$_1, ... and 129 more

The synthesis hints ask the job to let a clock gate stand for an enable (``clock_gates: as_enables``). With
that key the synthesized netlist of the 64-register sets still left 335 points open after 10 minutes, and a
run of 25 minutes had not ended when it was stopped, while the synthesized netlist of the default sets
(eight registers at most) was proved in under a minute with the same job. Sign-off's own equiv and rtl
checks had passed on the 64-register sets, but CI proves the flow's netlist with the project's equivalence
tool, so synthesis returned to the default sets (trial K, 0.29 mW more). Its placed netlist was proved in
under a minute.

Run 40: release 3.0 recorded
----------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``106d524``, with an empty
``HOME``, took 39 minutes, rebuilt trial K's final DEF byte for byte and wrote ``runs/signoff.csv``:

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 24.975 (at most 23.86) [open: release 3.0's power target: ...]
   figures: bench_carriers_per_cycle=1 bench_latency_cycles=45 synth_cells=44593 die_area_um2=6.1901e+06
   core_area_um2=5.9766e+06 cell_area_um2=8.0718e+05 wire_length_um=2.8692e+06 power_mw=24.975 period_ns=9.943
   setup_slack_ns=0.37916 hold_slack_ns=0.10786 timed_endpoints=25312 exceptions=4 excepted_endpoints=0
   SIGNOFF OPEN dubhe_cpe (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels,
   faults, record

Every project check passed: four-state, fanout (15 loads at most), scan shift through all eight
chains (5,201 registers), the floorplan (54.82% of the L core at first placement), port distances, the clock
check, the pins, the flow's 20 worst hold paths against sign-off's (1.7 ps at most), and the hand-off
views with their Liberty port arcs and the integration notes' timing tables. No hold cell leads to an output
port.

.. list-table:: Release 2.1 against release 3.0
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 32)
     - Release 3.0 (run 40)
   * - Workload power (mW)
     - 28.07
     - 24.98
   * - Clock, sequential, combinational, macro (mW)
     - 5.68, 10.82, 7.65, 3.92
     - 5.23, 8.53, 7.29, 3.93
   * - Registers on the free-running ``clk``, their clock pins (mW)
     - 1,595, 5.67
     - 894, 3.17
   * - Clock gates
     - 58
     - 246 (58 of the RTL, 147 inferred, 41 spare)
   * - Setup slack, slow corner (ns)
     - +1.052
     - +0.379
   * - Hold slack, fast corner (ns)
     - +0.105
     - +0.108
   * - Core clock skew, slow, typical, fast (ns)
     - 0.135, 0.097, 0.084
     - 0.146, 0.090, 0.064
   * - Synthesized cells, cell area (um2)
     - 45,749, 814,898
     - 44,601, 807,178
   * - Hold cells
     - 506
     - 844

The power at ``KERNEL_SIG`` = 198 and the idle power come from ``make -j2 power-figures`` on the same layout
(24.97 and 8.67 mW). Release 2.1's were measured the same way on its run 32 layout (28.07 and 12.23
mW). ``make doppler`` on the checkout gives release 2.1's figures line for line, with the 8K extended size
0.002 dB over its limit. The three attempts at the power target and the lines that limit it are in the
specification, section Power.

Run 41: release bars
--------------------

``signoff run signoff/dubhe_cpe.toml --release`` in the same checkout at commit ``35d21df``, which holds
the recorded figures, took 28 minutes and ended with:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 24.975 (at most 23.86) [open: release 3.0's power target: ...]
   SIGNOFF FAIL dubhe_cpe (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the power goal that stands open in ``tb/pending`` fails there.

Run 42: the kit's extra rules
-----------------------------

``make drc-extra`` ran the kit's main and extra DRC rules on the GDS of trial K, whose DEF equals run 40's
byte for byte: ``PASS  drc  3 of 3 items passed, 3214 s``, with density not checked and the SRAM macros
read as black boxes. The two GDS files differ in bytes, and a layer-by-layer XOR of the two
(``flow/eco/changed_masks.py``) found no difference on any of its 33 layers.

Not done: the power at placement was not judged (the tree does not exist there), and the trees' run-to-run
spread of about 0.2 mW was not reduced.
