Dubhe-CPE design review
=======================

The plan was reviewed before design work against the requirements, in one round, for ordinary operation,
for limits, errors and mode changes, and against the budgets. A second set of cases was raised later from a
reading of the plan. Each row gives the failing case, its severity, the change made or the reason for none,
and the test or run that covers it. Test names are the testbench runs (``+test=NAME``) and the project's own
scripts.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No frame marker at the ports, and a symbol counter started at reset. After a reset in mid-frame, P2 and
       data symbols are confused, and in PP2 an offset of one puts data carriers into the channel store.
     - serious
     - ``FRAME_POS`` sets the position that the next symbol start takes. The lattice power check runs on every
       data symbol, and a mismatch sets ``LATTICE_MISMATCH`` and holds the estimates.
     - ``frame``: a wrong position then a corrected one in every pilot pattern, and a core reset in a P2 and
       in a data symbol
   * - R2
     - After a reset or mode change the stores hold old or power-up contents, the first CPE correlates with
       garbage, J(0) can be zero, and an all-zero symbol gives a CORDIC angle outside the fold.
     - serious
     - Estimates held at c = (1, 0, 0) with the phase unchanged until CPS and the CS lattice phase are valid.
       Floor on the CPE magnitude and no step for a zero sum, pivot floor, clipping of c(m). Input ignored
       until the first symbol start after reset.
     - ``startup``: first symbols after each reset, mode change and enable, an all-zero symbol; gate-level
       runs of every test from random starts
   * - R3
     - Core copies that follow the AXI registers let a core reset alone change the mode mid-frame, or an AXI
       reset alone change the mode mid-symbol.
     - serious
     - Full copy at the first symbol start after the core's own reset, later copies only after the apply
       bit. An AXI reset leaves the copies and the tracking as they were. ``IN_FORCE`` shows the copies.
     - ``resets``: each reset alone in mid-symbol and mid-transfer, both together, an access in the first
       cycle after each ends; the register interface unit bench at every phase of an 8-cycle reset
   * - R4
     - A shorter symbol after a longer one at the minimum gap collides with the previous output or breaks
       the latency bound.
     - serious
     - A symbol is output only if E - E_a >= N_a against the last admitted symbol. Otherwise it is written,
       not output, and sets ``ERR_SHORT``.
     - ``shorten``: every shortening change at the minimum gap and at the gap that just suffices
   * - R5
     - A position table reload overlaps a streaming symbol and shares CPT's port with the prefetch.
     - serious
     - CPT is accessible only while tracking is disabled, in the register and in force. Otherwise SLVERR and
       no change.
     - ``table``: a write while enabled, and a full reload while disabled with symbols streaming
   * - R6
     - Dividing by J(0) normalizes the taps twice, so the taps are far too large at speed, and J(0) can pass
       through zero.
     - serious
     - c(0) = 1 and c(m) = -J(m), rotated by the negative running phase. J(0) is a quality figure with a
       threshold below which the previous kernel is kept.
     - ``quality``: a threshold hold; the model's Doppler check in every FFT size
   * - R7
     - The last carrier can be a scattered pilot whose products share multipliers, so the least-squares sums
       close later than planned.
     - minor
     - Ledger corrected: sums closed at edge 15. The final ledger puts the output at edge 44.
     - ``latency``: every FFT size and pilot pattern with a scattered pilot, a continual pilot and data as
       the last carrier; ``bench_latency_cycles`` goal
   * - R8
     - Estimators clocked only around a symbol's end would stop the accumulators.
     - minor
     - Accumulators are clocked on their product cycles; only the phase tracker, solver, rotator and
       coefficient registers are gated to the symbol's end.
     - ``workload`` against the model in every pilot pattern
   * - R9
     - P2 and frame-closing symbols leave CPS 3.2 symbol periods old, so a fast ramp folds to the wrong sign.
     - minor
     - The CPE compares consecutive data symbols only. The first data symbol after P2 and frame-closing
       symbols refreshes CPS and leaves the phase as it was.
     - ``ramp``: a phase ramp across frame boundaries with P2 symbols
   * - R10
     - The first floorplan did not fit: macros overlapped the arm, crossed the core edge, or faced pin edges
       across narrow channels.
     - serious
     - Floorplan with exact macro sizes, banks in two columns with pins facing the filter and buffer areas.
     - the floorplan check, which fails on a moved macro (``make check-floorplan-moved``)
   * - R11
     - On macros turned by 90 degrees the Metal4 supply stripes run parallel to the Metal5 straps, so no via
       lands.
     - serious
     - TopMetal1 straps join the Metal4 stripes of CS1 and CPS by via stacks.
     - the flow through placement in CI, which stops on an unconnected supply; sign-off grid and ir
   * - R12
     - FFT pins spread along the whole notch edge land behind CPS and CS0.
     - minor
     - FFT pins confined between CPS and CS0, the inside corner free.
     - the floorplan check of pin sides and ranges
   * - R13
     - SRAM inputs need up to 1.4 ns of hold at the slow corner, so about 1,000 pins would need delay cells.
     - minor
     - SRAM clock pins take the clock ahead of the registers, and the remaining delay cells are counted. The
       tree does not build that lead on purpose. In release 1.1 seven of the eight SRAM clock pins get the
       clock before any register, SB1's does not, and the hold repair's delay cells cover its inputs.
     - placed and routed timing at the fast and slow corners, hold into every macro pin
   * - R14
     - The block takes the whole 3% IR drop budget, leaving none to the chip.
     - minor
     - None. The block is flat and the requirement gives the block 3% per rail. The integration notes state
       the feed points.
     - sign-off ir with sources where the chip's straps cross the block's pins

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The phase tracker never measures its own error. With a gain of 1/2 and a ramp of 10 degrees a symbol,
       the running phase falls behind by 5 degrees more every symbol.
     - serious
     - The CPE correlates raw pilots, so it measures the true step. A residual register keeps what the gain
       has not yet applied, so the running phase follows the sum of the steps. A ramp leaves a constant lag of
       delta (128 - g) / g and a step settles to zero.
     - ``ramp``: a constant ramp at g = 64, whose phase readback settles within 20 symbols
   * - S2
     - Skew between the ``clk`` and ``axi_aclk`` pins is not budgeted, so crossings can fail hold in silicon.
     - serious
     - The integration notes limit the pin skew to 150 ps either way, and the constraints add it to the
       uncertainty between the two clocks in both directions.
     - sign-off timing in both modes at every corner
   * - S3
     - An asynchronous reset assertion clears one domain's registers while the other domain samples them, or
       changes an SRAM address inside its window.
     - serious
     - Reset assertion is synchronized too. ``active`` falls first and blocks every crossing, handshake and
       memory enable, and the registers are cleared two cycles later. The minimum length covers the sequence.
     - ``resets``; the register interface unit bench at ten phases of each reset
   * - S4
     - The second short symbol after an 8K symbol is admitted because it is measured against the dropped first
       one, and its output lands on top of the 8K output.
     - serious
     - Admission is measured against the last admitted symbol, and dropped symbols never update it.
     - ``shorten``: two and more 1K symbols after an 8K extended symbol at the minimum gap
   * - S5
     - An apply of a gain alone, or a core reset, reloads an old frame position.
     - serious
     - The position is loaded only when ``FRAME_POS`` has been written since the last load. After a core
       reset the position is unknown and the estimates are held until it is loaded.
     - ``review``: an apply of a gain alone in mid-frame; ``frame``: a core reset in mid-frame
   * - S6
     - Dy data symbols that span a frame boundary can miss a lattice phase, and the kernel then reads stale
       channel values.
     - serious
     - One valid bit per lattice phase. The kernel is updated only when the valid bit of the symbol's own
       phase was set.
     - ``review``: a mode change whose first data symbol is late in the frame

Release 1.1: area recovery
--------------------------

The plan for the area recovery was read against the budgets (latency, restart and buffer read-ahead, the
16-load rule, the clock period, bit-exact function, area and outline, IR drop) before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The cases were to stay fixed while the first output could move from edge 44 to 50. Every output line
       of every case carries the output edge 44, so at edge 50 each run fails on carrier 0. The core-reset
       sweep of ``resets`` stops the core at edges 14 to 34 only and misses the new solve, rotation,
       distribution and switch-over edges. The interface gives the channel estimator 44 cycles.
     - serious
     - Only the testbench code is fixed. The model's output edge follows the RTL (45 in release 1.1) and the
       cases were regenerated. They differ from release 1.0's in output offsets, the trailing idle count and
       the watchdog line only, and ``resets`` gains a segment that stops the core at every other edge from 3
       to 50. The ledger, the interface and the integration notes give the new edge.
     - every testbench run on the regenerated cases; ``model/compare_cases.py`` against release 1.0's cases
       (recorded in ``runs/``); ``resets``
   * - R16
     - The plan said the eight macros fit an L of side 2,000 um. There CS0 overlaps CS1 and CPT. The
       arrangement needs a side of 2,322 um (CS0 against CS1, 20 um apart).
     - minor
     - A side of 2,322 um at least. Utilization sets the side above about 25,000 cells.
     - ``make check-floorplan`` at the new side
   * - R17
     - The plan offered the Hermitian symmetry of the cofactors as a saving, but release 1.0 already forms
       only the nine real values of the six cofactors.
     - minor
     - Candidate removed.
     - none needed

Release 1.1: new ledger and structures
--------------------------------------

The new ledger and the drafts of the solver, rotator, filter and estimator structures were reviewed before
their RTL against the requirements and the specification. Edges, loads, operand widths and the period were
worked through the drafts, and the arithmetic was checked against the model on random and extreme cases.
Each fix is given as the frozen RTL of release 1.1 has it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Solver: the draft did not say what the scaled numerators are when the solve is not regular. With
       det = 403 (e = 9) the 4-bit shift e - 10 wraps to 15, the first numerator (-6699, -4151) scales to
       (-1, -1), and the quality figure reads 32 where the model gives 0.
     - serious
     - The one-hot shift select is empty unless the solve is regular, so every Ns is 0 and J and j0q are 0,
       as in the model. The reciprocal register is loaded at any index and then multiplies only zeros.
     - ``quality``, ``review`` (``KERNEL`` read back after each solve)
   * - R19
     - Solver: shift and index registered at edge 26 drive 21 to 53 loads inside the 16-load cone.
     - serious
     - The regular flag and a 16-bit one-hot shift select, whose bits steer 12 multiplexer inputs each, are
       decoded from lane 3's determinant and registered at edge 26. The reciprocal is read from the table
       straight into its register, and no register holds the index.
     - ``make check-fanout`` on the synthesized, placed and routed netlists
   * - R20
     - Solver: a registered normalization shift would drive three 36-bit shifters, and without the
       diagonal sign copies one sign bit drives 37 loads. The draft named the pivot tests two ways, and some
       of its counts and bounds were misstated.
     - minor
     - The shift is formed from the sums without a register, the five sign copies of each diagonal sum
       stay, and the text was corrected.
     - ``make check-fanout``
   * - R21
     - Rotator: the registers of C, C - S and C + S fed the shared multiplier directly, 17 to 19 loads each.
     - serious
     - The three-product form was dropped. Two real multipliers form one component of one side tap per
       edge, at edges 38 to 41, from AND-OR multiplexers whose one-hot selects have one copy per byte.
       C, S and -S reach the multipliers only through these multiplexers.
     - ``make check-fanout``
   * - R22
     - Sine and cosine from one shared table: when tracking is disabled in mid-stream the sequence is not
       started by the symbol end, both edges read TAB(0), and C = S = 0 where the output must equal the
       input. The reset values were not stated.
     - serious
     - The near step runs at edge 26 or at the clear that follows a disable, and the far step at edge 27 or
       one edge after the clear. TAB(256) = 16,384 is a constant for n = 0, and the outputs reset to
       C = 16,384 and S = 0.
     - ``startup`` (enable changes with symbols streaming), ``four-state``
   * - R23
     - Filter: at position 16 the draft shared c[15] for 4c, which takes c[14]. With C = 16,384 and
       X = 4 the product reads 131,072 and the output 8 instead of 4.
     - minor
     - The final filter recodes the carrier in radix-4 digits, so a row selects c or 2c only and the top bit
       of both is the sign of c. No row takes 4c.
     - ``rounding``, ``workload``
   * - R24
     - Filter: zero digits set once on entry to the window are wrong for back-to-back symbols, where the
       first carrier of the next symbol is zero for the last carrier of the previous one and not zero one edge
       later as the centre.
     - minor
     - The digit magnitudes of each tap are cleared in each cycle from the symbol-start flags between that
       entry and the window's centre.
     - ``latency``, ``shorten`` (symbols at the gap that just suffices)
   * - R25
     - Estimator: the kernel-sums schedule was numbered one edge late (sums at 16, read by the solver at 16).
       One stated bound (C^2 + S^2) is false at n = 114, and two ranges were misstated.
     - minor
     - The last regressors are captured at edge 5 and the sums close at edge 15. The bound is
       abs(C) + abs(S) <= 23,170, and the CPE products are 25 bits wide. The widths of the derotator were
       unaffected.
     - every testbench run

Release 1.2: kernel significance
--------------------------------

The plan for the significance test as a functional ECO was reviewed against the requirements and the
specification of release 1.1 (R26 to R30). The specification's new parts (the test's arithmetic with its
roundings and widths, its schedule by edge, the commit of the kernel in force, and the register and status
bits) were then reviewed before their RTL by reviewers who had no part in them. They worked random,
adversarial and extreme integers through the arithmetic with the solver's model, and stepped the schedule,
the commit rule and the register outcomes edge by edge against the release 1.1 RTL (R31 to R40). Each fix
is given as release 1.2 has it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The first form compared E_full - E_0 with E_0 formed from b(0) and a00. In 1K PP1 (N = 72) with
       J(0) = 1, no ICI and pilot noise at -20 dB, the solver's J(0) is 16,552 + 72j against an exact
       16,561.7 + 92j, and a00 E_full - abs(b0)^2 2^14 is -478,417, so the test fails even without a
       threshold. The difference was negative in 119 of 200 such solves, because the reciprocal's error (up
       to 0.4%) exceeds the energy that the side taps explain.
     - serious
     - D = a00 (E_full - E_0) 2^14 is formed from the side taps only, with J(0) eliminated through row 0 of
       the normalized system, and a00 R 2^14 as W 2^14 - D, clamped at 0. ``KERNEL_SIG`` = 0 bypasses the
       test.
     - the model's significance check (the sign of D and R' over random solves, and the two forms of the
       test against each other); every release 1.1 case at ``KERNEL_SIG`` = 0
   * - R27
     - The rotator writes the kernel in force at edge 38 and the test's result comes later. A symbol that
       fails the test would be output with phase correction alone while ``KERNEL`` reads "in use", and a
       following P2 symbol, or one that fails ``J0_THRESH``, would keep "the previous kernel" from the
       solver's register, which applies the rejected side taps.
     - serious
     - The kernel in force changes only at the commit: a passing solve commits its kernel, a failing one
       commits phase correction alone, and an invalid one commits nothing. Edge 41 clears the kernel in
       force and the side taps of the output coefficients of a dropping symbol.
     - ``frame``: a P2 symbol and a frame-closing symbol after a symbol whose side taps failed, with
       ``KERNEL`` read after each
   * - R28
     - E_full needs six products of b (13 bits) and J (17 bits), which reach 31 bits against the lanes'
       27-bit accumulators, and the test would land after the switch-over at edge 42. E_t is not bounded by
       s: pilots at full scale with neighbours at 1 give a valid solve with s = 0 and E_t above 2^30.
     - serious
     - The test has arithmetic of its own, laid out by edge with its widths before the RTL. It ends at edge
       39, so the rotator's write at edge 41 and the first output at edge 45 stay. E_t has its own range and
       width (32 bits).
     - the specification's test tables; ``latency`` and ``bench_latency_cycles``
   * - R29
     - E_t as a tenth job in the real ring of the kernel estimator makes that ring ten places long, so at
       edge 15 the ring has made nine of its ten shifts and the normalizers read a02r, a02i, a12r and s from
       the wrong places.
     - serious
     - E_t has an accumulator of its own outside the rings, so A and b close at edge 15 as before.
     - every release 1.1 case at ``KERNEL_SIG`` = 0, which ends symbols on a scattered pilot in every pattern
   * - R30
     - The plan asked for segments at N = 3 and 4 and a rule for N at most 3. The lattice gives at least 8
       scattered pilots in a data symbol (1K PP8 at l mod 16 = 15) and at most 577 (8K extended PP1), so
       neither can be driven at the ports.
     - minor
     - Segments at N = 8 and N = 577. The rule for N at most 3 is dropped, since N - 3 is at least 5.
     - ``quality``: the sparsest and the densest lattice
   * - R31
     - Three figures of the width table were miscalculated (the bounds of D, of D M and of K W). Widths were
       unaffected.
     - minor
     - Figures corrected.
     - the specification's width table
   * - R32
     - The stated ranges of the targets' energy could not be reached: abs(C) + abs(S) <= 23,170 bounds each
       target component by 1,448, and the largest square sum found over all phases at full-scale inputs is
       2,099,089 a pilot. Segments at the extremes of each sum could not drive the stated figures.
     - minor
     - The ranges follow from the bound of 1,448 (E_t at most 2,419,596,416, 32 bits), and the figure
       reached by search is given for the segments.
     - ``quality``: full-scale pilots at 45 degrees
   * - R33
     - The signedness of the test's second multiplier was not stated. M reaches 13,279, so a signed 14-bit
       operand reads 9,184 + K as negative and turns the test over.
     - minor
     - A 44-bit signed by 14-bit unsigned multiplier.
     - ``quality`` at N = 577
   * - R34
     - The draft said that D / 2^14 is a00 (E_full - E_0) with E_full = Re(b^H J). With the solver's rounded
       J, J(0) included, a reference built from that sentence gives -65,907,730 where D is 45,263,604 in a
       1K PP1 solve at -20 dB.
     - minor
     - D is defined by its formula, equal to a00 (E_full - E_0) 2^14 only for the exact solution.
     - the model's significance check
   * - R35
     - At a high pilot signal-to-noise ratio the normalization floors decide W and R'. With no ICI, R' was
       clamped to 0 in about half of 200 quantization-only solves, so the side taps pass at any T.
     - minor
     - No change to the design, since the side taps are then small. The specification states the limit of
       the test's resolution, about 30 dB of pilot signal-to-noise ratio.
     - the model's significance check; the Doppler regression
   * - R36
     - ``KERNEL`` bit 16 was written at edge 41 from the kernel in force before its clear, so after a drop
       ``KERNEL`` read "in use" with "dropped" until the next symbol's edge 41.
     - serious
     - Bit 16 is written from the kernel in force with the drop applied.
     - ``frame``: ``KERNEL`` read after a dropping symbol
   * - R37
     - The draft did not say when the drop selects clear. If they hold, the next passing symbol's kernel is
       written as zero, its edges 39 to 41 rotate a zero kernel, and later symbols keep zero. A level for the
       sticky event would also defeat a W1C write for a whole symbol.
     - serious
     - The drop selects clear at edge 41 with the step selects and on a core reset, and the clear of the
       kernel is steered by a timing select. ``KERNEL_DROPPED`` is set by a one-cycle strobe at edge 41.
     - ``frame``: a passing symbol after a dropping one; ``quality``: a W1C clear at the strobe
   * - R38
     - The live bit was written at every edge 41, so a P2 symbol after a drop cleared it while the kernel in
       force was still the dropped commit.
     - minor
     - Set by a drop, cleared by a passing commit, a clear of the kernel and a core reset, kept otherwise.
     - ``frame``
   * - R39
     - The drop was defined for any valid solve that fails, but a data symbol with a lattice mismatch or a
       short length accumulates and can give a valid solve that is never committed.
     - minor
     - The event and the drop require eligibility for a kernel update.
     - ``quality``: a mismatched symbol whose solve fails the test
   * - R40
     - The draft did not state ``KERNEL_SIG``'s domain, reset and unused bits, nor the outcome of a write
       while an apply is pending: the core copies the registers as they stand at the symbol start, so a
       write after ``CTRL.apply`` but before the start is taken. The release 1.1 read decode also gates every
       index from ``STATUS`` on by the core's activity, which would have covered 0x03C.
     - minor
     - ``KERNEL_SIG`` is a register of the register domain, reset by ``axi_aresetn``, answering during a
       core reset, with bits 31 to 12 ignored. The interface states the outcome of a write while an apply is
       pending.
     - ``quality``: ``KERNEL_SIG`` written between and during symbols and with an apply pending;
       the register unit test

Release 2.0: the test rolled in, and the block re-implemented
-------------------------------------------------------------

The plan for release 2.0 (the test rolled into the RTL with shared arithmetic, the block laid out again in
the same outline with a rebuilt tree and spare cells) was read in one round for ordinary operation, for
limits, errors and mode changes, and against the budgets, from the plan, the specification and release
1.2's records and patch (R41 to R48). The shared test's step table was then reviewed before its RTL, with
findings R49 to R53. The second and third measured attempts at the cell target changed the table after that
round (the multiply-accumulate unit's recoding and subtraction, the u registers as a chain, the side taps
read at the clipper's input, selects registered a cycle ahead). Those changes were reviewed in a further
round after their RTL had been measured, by reading the table and the RTL edge by edge and by simulating
the test and the solver against release 1.2's with mid-test core resets. That round found no fault. It
noted that X bit 43 is also read at edge 29, when K's first digit is cleared, which the operand table now
lists, and that the model of the steps checks the multiply-accumulate unit by value, so that its recoded
rows are covered by the testbench only. A fourth attempt then removed the Dh and M registers and the
square register of the target energy, and was reviewed after its RTL in the same way, with a comparison of
20,000 random symbols against the third attempt (R54).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41
     - A skew bound of 0.20 ns over every register and macro clock pin cannot hold, because the SRAM clock
       pins take the clock about 0.8 ns ahead of the registers. Release 1.1's core tree spans 0.80 to
       1.65 ns at the slow corner over all its sinks, so the bound would read about 0.85 ns there, and
       removing the lead would need hold delay on about 1,000 SRAM inputs.
     - serious
     - Skew is bounded per clock over register clock pins only (0.20 ns at every corner in func mode).
       Each SRAM clock pin's arrival must lie in a window that the specification states. Release 1.1 is
       quoted as measured by the same script.
     - ``make check-clocks`` on the final layout in ``make signoff``, seen to fail once
   * - R42
     - A spare flop hung on the nearest leaf can land behind one of the solver's gates (open at edges 16 to
       37 only), on a core clock leaf in the register interface's region where the spares belong to
       ``axi_clk``, or as a ninth load on a leaf built for eight. An ECO would then have to rewire the clock
       or open a new crossing.
     - serious
     - Each spare flop is joined, before the tree is built, to the ungated root net of the clock of the
       unit whose region holds it, so the tree builder counts it, and is stitched into a chain of that
       clock's domain.
     - the spare list of the hand-off (type, place, clock); ``make scan-shift``; ``make check-clocks``
   * - R43
     - The solver's lanes were offered as having 11 free slots at edges 16 to 37. Three of them hold results
       that later steps read (N0i until edge 29, j0q until edge 37), so using them changes Ns, j0max and
       j0q. The 8 usable slots lie mostly at edges 32 to 36, and the test's 26 x 17 unit takes a product at
       every edge from 20 to 37.
     - serious
     - The plan states the 8 usable slots and places the savings in the multipliers used once and twice a
       symbol, whose operands are known many edges ahead, and in forming D M as the sum of (M u(m)) J(m).
       A miss of the cell target after three measured attempts is listed.
     - the specification's step table, reviewed before the RTL; every release 1.2 case bit-exact;
       ``make unit-size``
   * - R44
     - If the output edge moves, release 1.2's case generator still aims the clears of ``KERNEL_DROPPED``
       at edges 41 to 43, so a clear comes before the drop and the RTL reads 1 where the case expects 0.
       The allowed differences (output offsets, idle counts, watchdog lines) also forbid the widened core
       reset sweep, which is the only run that resets the core during a drop.
     - serious
     - The generator takes every edge that a segment aims at from the latency ledger, and the sweep's
       widened lines join the allowed differences, listed in the run record.
     - the regenerated cases and their recorded difference, if the edge moves
   * - R45
     - The pin placer set the bottom field's pins, so a fresh run on a changed netlist can move them and
       break the chip's routing to the block.
     - minor
     - Every pin is placed from release 1.1's pin order file and held to it by the project's check.
     - ``make check-pins`` on the placed and final layouts, seen to fail once
   * - R46
     - The chains are stitched right after global placement, before the spares exist, so spare flops would
       stay out of the chains. Tie cells feeding spares could exceed the kit's fanout of 8.
     - minor
     - Spares are created after global placement and before the chains are stitched, and a tie cell serves
       at most 8 spare inputs.
     - ``make scan-shift``; sign-off's fanout limit
   * - R47
     - The floorplan check holds first-placement utilization to 53 +- 2%. In the fixed L it fails above
       about 46,000 to 47,000 synthesized cells, and 41,514 + 3,500 is 45,014, above the 45,000 target.
     - minor
     - The test's share is 3,486 cells, and a miss of the cell target is listed with the utilization that it
       gives.
     - ``make check-floorplan`` at first placement
   * - R48
     - In a shared multiplier the operands differ in sign. a00, K, M and e_t are unsigned, and e_t reaches
       2,419,596,416, above 2^31.
     - minor
     - Every shared operand carries its sign or is stated unsigned in the step table.
     - the specification's step table; segments at the extremes of each sum
   * - R49
     - The digit codes of the serial multiplier were held as three copies, each steering 16 bits. Once the
       chains are stitched the scan input of the next flop counts as a load (the project's fanout check
       counts it), so a copy reaches 17 loads.
     - serious
     - Each code is formed once (digit selection, recoding and the clearing by X bit 43) ahead of four
       copies that steer 12, 12, 12 and 10 bits, the last also the carry into bit 0, so that a copy has at
       most 13 loads with the scan input. The step table states every load count with the scan input.
     - the specification's test registers; ``make check-fanout`` on the synthesized, placed and final
       netlists
   * - R50
     - The start value "accumulator >> 22" at edge 39 copies accumulator bit 57 into 23 places, and the
       serial start value at edge 22 copies the sign of -abs(b0)^2 the same way, which adds loads to bits
       that the 16-load rule counts.
     - minor
     - Dh M + (B >> 22) fits 37 bits, so accumulator bits 57 to 22 enter start-value bits 35 to 0, bit 57
       also bit 36, bits 57 to 37 stay zero, and ``ks_pass`` reads bit 36 of the sum. S0 at edge 22 is
       accumulator bits 45 to 0.
     - the specification's test steps; ``make model-steps``; every release 1.2 case bit-exact
   * - R51
     - Other load counts of the table were too low: S bit 29 drives 4 loads (the serial sum, X at edge 28,
       the -T' field, the clamp detect), Dh bit 21 drives 5 (sign-extended into x bits 21 to 25), and X bit
       43 stays within 9 only if the K digits are cleared once for each code, ahead of the copies.
     - minor
     - The counts are restated with the scan input: S bit 29 5, Dh bit 21 7 (with the test of Dh >= 0 of
       R53), X bit 43 7, with the K digits cleared before the copies.
     - the specification's test registers; ``make check-fanout``
   * - R52
     - The table called the digit codes "one-hot or zero", but negative is set together with one or two,
       and where K's digits are negated it did not say how a zero digit and the carry into bit 0 are
       handled.
     - minor
     - One and two are one-hot or zero and negative is set only with one of them. A negated K digit sets
       negative where the digit is positive, so a zero digit leaves every code clear and its carry is 0.
     - the specification's serial multiplier; ``make model-steps``, which checks the codes of every step
   * - R53
     - M = 16 (N - 3) + K is held in 14 bits and wraps to 0 for (N, K) = (0, 48), (1, 32) and (2, 16).
       There the drafted test passes with D < 0, where release 1.2 fails.
     - minor
     - ``ks_pass`` = (K = 0) or (Dh >= 0 and the sum's sign bit is 0). D >= 0 exactly when Dh >= 0, so the
       decision equals release 1.2's for every N.
     - ``make model-steps``, with every N from 0 to 3 and these three pairs
   * - R54
     - After the fourth attempt Dh enters the x operand at edge 39 from X bits 21 to 0 without its sign, where
       the table and the model of the steps sign-extended it. With Dh = 0x3EAA52 the x operand is 0x03EAA52
       and the sum differs in 9,978 of 9,984 random symbols with Dh < 0. ``ks_pass`` never differs, since it
       reads the sum only where Dh >= 0. The table also had X bits 43 to 22 keep W at edge 38, where they take
       e_t's bits again, and M ready from edge 7, where N's last count is at edge 5.
     - minor
     - No change to the RTL. The step table and the model state the zero-extension and that the sum is read
       only where Dh >= 0, X's contents after edge 38, the loads of X bit 21 (5 with the scan input) and M
       from edge 5.
     - ``make model-steps``; every release 1.2 case bit-exact

Release 2.1: the recommended threshold at reset, as a metal-only ECO
--------------------------------------------------------------------

The plan for release 2.1 (``KERNEL_SIG`` resets to 198, laid as a metal-only change on release 2.0's spare
cells) was read for its cases, its base and its masks before the patch and the edit were written (R55 to
R59). The edit list that the edit script writes from the base was then read against the resynthesized
netlist of the patched RTL by a reviewer with no part in it, who walked the edited netlist pin by pin,
proved its four registers' cones equal to the resynthesized netlist's with scan held off, simulated the
reset and 200,000 cycles of the cones with the kit's cell models, and compared the two DEFs. That round
found no fault in the function (R60 to R62). It also noted that the four flops' hold at the next scan input
drops from about 0.26 ns to 0.20 ns at the fast corner, since Q now drives a short net, which shift-mode
sign-off covers, and that the flops keep release 2.0's names while synthesis names them for a reset of 1,
which sign-off's equiv pairs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R55
     - A single write of 0 to ``KERNEL_SIG`` before a case's first apply leaves the register at 198 after
       each later register-domain reset. ``resets`` holds 36 such resets, after which tracking starts again
       (a 1K PP2 run of four noisy symbols at T = 198 where release 2.0 ran T = 0), and the first symbol
       start after a core reset copies the registers without an apply. A write placed before the reads of
       the reset value in ``errors`` and ``quality`` would defeat them, and one inserted line shifts the
       positional match of appended segments in the case comparison.
     - serious
     - The generator writes 0 after every register-domain reset and before the core's next copy, by an apply
       or by the first start after a core reset, and after any read of the reset value. The reads of the
       reset value expect 0x0C6. The comparison allows reads and writes at 0x03C only. The new segments
       stand in a case file of their own, ``threshold``, played after ``rounding`` in the same run.
     - ``make eco-model``; every release 2.0 case with these edits bit-exact on the patched RTL
   * - R56
     - The ECO's [frozen] start and the mask comparison both take the base rebuilt in the same run. After a
       change of the router or of synthesis the rebuilt base differs from release 2.0's layout, both checks
       still pass against it, and the signed-off metal masks fit no base that was made.
     - serious
     - The SHA-256 of release 2.0's final DEF and a digest of each layer of its GDS are committed, and the
       metal-only stage compares the rebuilt base with them before it edits anything.
     - the metal-only stage's base check, seen to fail on a changed base
   * - R57
     - Cont was listed among the masks that could stay while Metal1 changes, but each new Metal1 connection
       to a pin needs Via1, each Metal3 segment needs Via2, and Cont is a base layer.
     - minor
     - The target is five masks, Metal1, Via1, Metal2, Via2 and Metal3. Cont and the layers below are held
       by base_layers.
     - [frozen] layers from Via3 up; the changed-mask list, which fails on any other layer
   * - R58
     - A flop with Q_N would keep loads on Q_N that then read the inverted value, and eight inverting gates
       were planned where the cluster nearest the register interface holds six.
     - minor
     - Where a flop has Q_N, its loads and Q's swap and no output gate is used. Gates come from the nearest
       clusters in order of distance, so two clusters serve the four flops.
     - sign-off's equiv against the resynthesized netlist; the spare list's spares in use
   * - R59
     - The functional ECO stage removes and places fill again, runs repair that adds and resizes cells, and
       routes up to Metal5, each of which breaks base_layers or the held layers.
     - minor
     - A metal-only target of its own does the edit, the route on held wiring, the netlist and the GDS, with
       no fill change and no repair that changes a cell.
     - sign-off's frozen check with base_layers and the held layers
   * - R60
     - The four flops hold the complement of their register bits, so four positions of chain 7 (257, 258,
       259 and 264 from ``scan_in[7]``, bits 7, 2, 6 and 1) unload 0 after reset where ``KERNEL_SIG`` reads
       198. Shift, order and length are unchanged, but patterns made for release 2.0 miss at capture on
       ``s_axi_rdata``, the core's copy and the four flops.
     - minor
     - The integration notes state the polarity of the four positions, and test patterns come from release
       2.1's netlist.
     - ``make scan-shift`` on the edited netlist; the integration notes' section Scan
   * - R61
     - Spares were taken by distance alone, so NOR2 gates with joined inputs drove two of the registers' long
       nets (340 um, 64 fF), with a rise slew of 0.83 ns at the slow corner against 0.30 ns from the flop in
       release 2.0.
     - minor
     - Each output gate is taken first, as the strongest kind free within 100 um (an inverter, then a NAND2
       with joined inputs), and the D gates take what is left, nearest first.
     - sign-off's slack and electrical checks; the worst paths through the spares in the run record
   * - R62
     - The edit list wrote the new nets' names without the DEF's escapes and the existing ones with them, so
       a script that matches names exactly misses the new nets.
     - minor
     - Every net name in the edit list is written as the DEF writes it.
     - the edit list against the net report of the same run

Release 3.0: power recovery
---------------------------

The plan for release 3.0 (the same function, clock, outline, pins and memories, with the workload power
brought to 85% of release 2.1's 28.07 mW from measured causes) was read for its power figures, its area
headroom and the rules that a power change can break before any change was made (R63 to R70). R71 to R73
were found as the work went.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R63
     - Each SRAM macro's access energy sits on its clock pin under enable conditions, which sign-off's
       timer weights by pin duties taken as independent, while the wrapper makes them correlated. For the
       four symbol banks that gives about 3.1 mW where the counted accesses give about 9.0 mW, and gating
       the SRAM clock branches would lower sign-off's figure with no access removed.
     - serious
     - Each SRAM clock pin stays ungated, its chain resized only within the lead window. Each macro's
       counted access power is reported beside sign-off's. No SRAM access falls in release 3.0, so no SRAM
       change is made.
     - the specification's power section, both macro figures for both releases; ``make check-clocks``
   * - R64
     - The floorplan check fails above 55% at first placement, and release 2.0 reads 54.95%, so a change
       can add about 2,270 um2 of synthesized area. Tree and repair buffers that a change removes come after
       first placement and offset nothing there.
     - serious
     - Each trial synthesis is placed and checked before it is judged. The clock gates replace the enable
       multiplexers of the registers that they gate, so the area falls.
     - ``make check-floorplan`` at each trial's first placement and in ``make signoff``
   * - R65
     - A register that holds the side-tap multipliers' operands from the kernel in force could drive a
       hundred gate inputs unseen, since the fanout check counted only the registers ahead of the
       coefficient registers.
     - serious
     - The check takes every register whose output reaches the tap products through gates alone as a sink,
       follows register loads through clock-gate enables, and holds the sinks reached from the
       accumulators to the rule. Release 3.0 adds no such control.
     - ``make check-fanout``; ``make check-fanout-fails`` (a coefficient register given 17 loads)
   * - R66
     - Only registers and macros carry their unit in their names, so about 40,000 cells would fall in no
       unit, and a register's clock-pin energy is no line of sign-off's per-instance report.
     - serious
     - Cells without a unit name take the unit that the spare placement's walk gives them, from one shared
       procedure, and what the walk does not reach stands on an unattributed line. The register clock pins
       are summed from the timer's trace of the same analysis, since OpenSTA has no per-pin report.
     - ``make power-breakdown`` in the specification's power section, before and after
   * - R67
     - Once a unit is gated at its root, its spare flops would be the only sinks of always-on buffers in
       that region, and moving them behind the unit's gate would bring back R42's fault.
     - serious
     - Each cluster's spare flop has a spare clock gate of its own on the ungated root, with its test enable
       on ``scan_mode``. Its enable is held shut as R71 gives.
     - the spare list (cell, place, clock, gate); ``make scan-shift``; ``make check-clocks``
   * - R68
     - The workload case writes ``KERNEL_SIG`` = 0 before its first apply, so the target is measured with
       every valid kernel applied, while the block resets to 198.
     - minor
     - The target stays on the workload as it is. The same analysis is run on the workload with
       ``KERNEL_SIG`` left at 198, and on an idle case (registers programmed, no carriers).
     - ``make power-figures``; the integration notes' section Power
   * - R69
     - The plan gave the workload as about 209,500 cycles, which is its watchdog line. The workload is
       about 151,600 cycles.
     - minor
     - Corrected in the plan.
     - none needed
   * - R70
     - The plan said that no release had broken the power down, but run 15 split release 1.1's 27.5 mW into
       3.9 mW for the macros and 5.9 mW for the clock network.
     - minor
     - Corrected in the plan.
     - none needed
   * - R71
     - A spare clock gate with its enable tied low is read by sign-off's timer as stopped in scan mode too,
       although its test enable is high there, so the spare flop launches nothing and the next scan input in
       its chain is untimed in every mode (38 endpoints on the first trial layout).
     - serious
     - The gate's enable is the spare flop's own output. The flop loads its tied-low input at the first
       clock after power-up or a scan test, and the gate stays shut from then on. An ECO that uses the flop
       rewires the enable.
     - sign-off's constrained check; ``make scan-shift``
   * - R72
     - Synthesis ties the test enable of the clock gates that it infers low, so the registers behind them
       would not shift in scan.
     - serious
     - The scan step of the layout moves every clock gate's test enable to ``scan_mode``. Sign-off compares
       the layout with the synthesized netlist with ``scan_mode`` held at 0, and the equivalence job holds
       it too.
     - ``make scan-shift`` through every chain; sign-off's equiv and rtl checks
   * - R73
     - The first widening of the fanout check held every operand register of the tap multipliers to the
       rule, the carrier's digit codes and window flags included (96 registers over 16 loads), which the
       plan leaves out, since they come from the symbol buffer and not from the accumulators.
     - minor
     - Only the operand registers that the accumulators reach are held to the rule, and the check prints
       how many those are.
     - ``make check-fanout``; ``make check-fanout-fails``

Release 3.1: activity recovery in the RTL
-----------------------------------------

The plan for release 3.1 (release 3.0's function at every port in every cycle, with the activity cut in the
RTL from the causes that release 3.0's power breakdown names) was read against the RTL, the workload case and
release 3.0's figures before any RTL change was made (R74 to R79). R80 to R85 were found as the work went.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R74
     - The symbol buffer loads ``sb_xi`` and ``sb_xq`` with 0 in the cycle after a symbol's last carrier,
       and the filter's window entry 0 reads that zero for the last carrier's later side tap (``keep[0]``
       clears it only when the next symbol follows at once). Holding these registers or window entry 0 by
       their valid would leave the last carrier there, and the last carrier of every symbol would gain the
       side tap times that carrier once a kernel is committed.
     - serious
     - Registers whose value is read while their valid is low are named. They load their zero once and
       then hold, or the window entry is masked by its valid bit.
     - ``make compare-release`` (every case, every port, every cycle); the held-register assertions of
       ``make sim-assert``
   * - R75
     - The derotator's 48 sine and cosine copies have no reset and load every cycle, while their source
       resets asynchronously and changes only on the far step. An enable of "the phase updates" alone would
       keep the copies' power-up value through the first tracked symbol, so wrong scattered pilots would
       reach the channel store and the first solve would differ. The same holds after a core reset at a
       non-zero phase.
     - serious
     - The copies' enable covers every edge at which their source changes, including the first edge after
       the core reset ends, or the copies take the source's reset.
     - ``make equivalence-release-unheld-reset`` (derotator and phase tracker against release 3.0 after
       reset, R80); ``make equivalence-release-unheld`` (from any state); ``make gate-random-start``; the
       workload and resets cases in ``make compare-release``
   * - R76
     - Counted the way sign-off counts it (about 3.55 uW for a free-running register clock pin, about 2 uW
       for a gate, with the tree ahead of a new gate still running), the plan's named lines add up to about
       1.0 to 1.3 mW against the 1.12 mW needed, which is inside the tree's run-to-run spread of 0.2 mW.
       The kernel estimator's operands are already on a gated clock, and the CPE estimator's multipliers
       take the input stage's carrier, which no existing register can hold.
     - serious
     - Each change's expected net saving is worked out before it is made. AND isolation of ``cl_xi`` and
       ``cl_xq`` into the CPE estimator's products by the registered pilot qualifier is the added-gate
       change. The run record gives the expected and measured savings, and the limiting line if the
       target is missed.
     - the run record's table of expected against measured savings
   * - R77
     - Gating the input ports' capture registers by ``fft_valid`` would put a raw input on a clock gate's
       enable, against the interface's rule that every input is captured in a register first, and the
       3.6 ns input budget would end at a gate with an early clock.
     - minor
     - The capture registers stay on the free-running clock, and gating starts at stage 1.
     - sign-off's port budgets; the interface notes
   * - R78
     - A proof of one unit alone fails where an enable computed a stage earlier comes from another unit
       (the symbol buffer's ``carrier_in`` from the input stage), because the unit gains an input with no
       stated relation to its other inputs.
     - minor
     - Such changes are proved at the top level, which takes about a minute.
     - ``make equivalence-release-unheld``
   * - R79
     - Assertions bound to the RTL in the design's bench would reach sign-off's runs of the same bench on
       the flat netlists, where the bound modules do not exist.
     - minor
     - Assertions live in a separate simulation target.
     - ``make sim-assert``; ``make sim``; sign-off's bench on the netlists
   * - R80
     - The reset-mode proof keeps the derotator and the phase tracker and cuts the other units out at
       release 3.0's ports, so it refuses release 3.1, whose input stage and derotator gained ports. An
       enable for the copies loaded in reset and one edge after each far step was also left undecided by the
       tool (no relation between the registers found in 2,400 s).
     - minor
     - The copies' gate opens whenever a copy differs from its source, so each copy's next state equals
       release 3.0's in every state, power-up included. The reset-mode proof runs on the copy whose held
       registers are returned to release 3.0's loading, with the input stage kept beside the derotator and
       the phase tracker, so that no unit with changed ports is cut out.
     - ``make equivalence-release-unheld-reset``; ``make equivalence-release-unheld``;
       ``make gate-random-start``
   * - R81
     - The paired proof against release 3.0's word-level reference left 34 points of the CPE estimator's
       ``partial_re`` undecided after 10 minutes, with the shared multiplier's operand isolated. Each side
       alone, and the two written as generic gates, were proved.
     - minor
     - The proof of the changes writes release 3.0's side as generic gates too (``RELEASE_GOLDEN=gates``),
       and still names the differing points of each fault.
     - ``make equivalence-release-unheld-fails``
   * - R82
     - With the filter's window on a gated clock, its entries that ``keep`` masks are never loaded before
       the first carrier, and the four-state run of ``startup`` read them as unknown.
     - minor
     - The window takes the core reset. Its flops are reset flops already.
     - ``make sim-four-state``
   * - R83
     - The breakdown gives each cell between units to one of them by the order of the unit walk, which moves
       with every synthesis. With only the register interface changed, the derotator read +0.152 mW and core
       control -0.129 mW.
     - minor
     - Changes are judged on sign-off's groups and the clock network's lines, whose cells are named, and
       on the total, not on the unit lines.
     - the run record's table of trials
   * - R84
     - A gate's enable counts as an input of every register behind it in the 16-load check. One gate for
       core control's symbol events and status bits brought the kernel path's status signals into the
       check's cone (64 registers over the limit, ``cl_first`` at 189 loads).
     - minor
     - The status bits have a gate of their own.
     - ``make check-fanout``
   * - R85
     - From a random start, before the register interface's reset synchronizer has cleared its domain,
       ``s_axi_rdata`` and ``s_axi_rresp`` held their power-up values for 10 cycles in a release 3.1 trace,
       where the release 3.0 trace of the same seed showed 0. No state is defined before the clear in either
       release, and every cycle after it matched.
     - minor
     - None needed. The testbench's runs from a zero start and the gate-level runs from random starts pass.
     - ``make compare-release``; ``make gate-random-start``

Release 4.0: the 10 MHz channel grade
-------------------------------------

The plan for release 4.0 (release 3.1's function, ports, pins, outline and macros, closed at 125.71 MHz so
that one macro serves the 10 MHz and the 8 MHz channels) was read before any design work for ordinary
operation at the new clock, for limits, errors and mode changes, and against the budgets (R86 to R91). R92 to
R97 were found as the work went.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R86
     - The plan's lead window of 1.0 to 1.6 ns at the slow corner is too low for the 1024x64 reads. Release
       2.0's reads kept 1.04 to 1.19 ns of slack at leads of 0.68 to 0.98 ns at 9.943 ns, so they spent 1.22
       to 1.52 ns after ``A_DOUT``, and at 7.954 ns they would need 1.6 to 1.9 ns of lead, plus about 5% of the
       register insertion delay for the early capture clock. The upper bound came from the setup of
       ``A_WEN`` and ``A_MEN`` (0.85 ns), while the Liberty gives up to 0.97 ns, and with the capture
       registers at the pins their hold at the fast corner binds first (the 256x16's ``A_DOUT`` comes after
       1.8 ns there).
     - serious
     - The windows are derived again for each macro size from a layout's reads and inputs. The capture
       registers of the 1024x64 macros are placed at their pins, and the SRAM clock chains are aimed by size.
     - ``make check-clocks`` with the new windows at every corner; ``make lead-window``; sign-off's setup on
       the reads and hold on the capture registers
   * - R87
     - The slow view of release 3.1 gives ``ce_q`` a clock to output of 3.297 ns from the ``clk`` pin. With
       the chip's tree balanced to that pin, as the integration notes said, 3.297 + 4.6 + 0.27 ns comes to
       8.17 ns, past 7.954 ns, so the channel estimator's path fails at the chip while sign-off, which counts
       the budget from the registers' mean clock arrival, passes. A lead built by delaying the register tree
       adds one for one to that path and to the FFT inputs' hold at the pin.
     - serious
     - The chip balances its tree to the registers inside the block. The views and the hand-off's clock
       offsets file carry the register insertion delay at each corner.
     - the integration notes' generated tables, held to the views by ``make handoff``
   * - R88
     - At release 3.1's energy per cycle the workload takes 28.13 mW at 125.71 MHz, which leaves 1.69 mW
       under the 29.82 mW target. Capture registers that load in every cycle would put 432 capture bits on
       the free-running clock, about 1.6 mW at 4.44 uW a clock pin.
     - serious
     - The capture registers stay behind the clock gates of their read enables. What the release adds is
       counted on the breakdown's lines against release 3.1.
     - sign-off's power at 125.71 MHz; ``make power-breakdown``
   * - R89
     - The plan allows 57% of the L core at first placement, but the floorplan check held 53 +- 2% and would
       fail between 55% and 57%. First placement also comes before repair and the tree, so it does not see
       the sizing that the room is meant to pay for.
     - minor
     - The check holds first placement between 51% and 57% of the L core (``UTILIZATION_LIMIT``), and the
       routed utilization is reported beside it.
     - ``make check-floorplan``; the README's table
   * - R90
     - The plan said that the block keeps 1.99 ns more slack everywhere at 100.57 MHz. That holds for setup,
       recovery and clock gating only. Hold, removal, the lead window and the hold arcs of the ports do not
       change with the period.
     - minor
     - Corrected in the plan.
     - none needed
   * - R91
     - Rounding each exact period down gives 15.909 ns for ``axi_clk``, which is not twice 7.954 ns. The
       edges of the two clocks would drift apart by 1 ps every AXI cycle, and the timer's relation between
       them would break.
     - minor
     - ``axi_clk`` is 15.908 ns, exactly twice the core period.
     - sign-off's sdc and timing checks, and its goal on the AXI period
   * - R92
     - In a trial layout with the capture registers of all eight macros at their pins (357 registers), the
       register tree's insertion delay (the tree builder's estimate) grew from between 1.69 and 1.81 ns to
       between 2.04 and 2.16 ns, the core-clock skew rose to 0.257 ns at the slow corner, and the workload
       power to 30.42 mW. The 256x32 and 256x16 reads keep 1.3 to 1.8 ns of setup without them.
     - serious
     - Only the capture registers of the 1024x64 macros are placed at the pins (``CAPTURE_REGISTER_MACROS``).
       The placer places the others.
     - ``make check-clocks``; sign-off's power
   * - R93
     - The clock balance after routing resized buffers only. In a tree that the builder had built of
       inverters, the gated branches of SB2's capture registers stayed 0.08 ns late, and the skew stayed at
       0.225 ns.
     - minor
     - The balance also resizes inverters among the inverter sizes, which gave 0.190 ns in the same layout.
     - ``make check-clocks``
   * - R94
     - CPT's enables and address depend on the register interface's table access, whose registers are
       clocked by ``axi_clk``, so they are still formed by logic at the macro's pins. Loading them one core
       edge early would need the phase of ``axi_clk`` in the core domain, a new crossing between the domains.
       The inputs keep 0.94 ns of setup at the slow corner.
     - minor
     - None in this release. The item stays open and is listed in the specification's section Memories,
       subsection Macro pins and capture registers.
     - ``make check-macro-inputs``, which fails on CPT's 11 input bits
   * - R95
     - In trial layouts of nearly the same netlist, the register tree's insertion delay (the tree builder's
       estimate) was 1.45 to 1.56 ns in one and 1.84 to 1.96 ns in another, and the chains' leads and the
       clock power followed it (29.12 against 29.74 mW).
     - minor
     - The chip pays the insertion delay, so the release states it from the final layout, and the views
       carry it.
     - the integration notes' generated table of clock offsets
   * - R96
     - Synthesis built the scan bypass of the AXI reset synchronizer's ``active`` of gates with a consensus
       term (``active_q`` and ``axi_aresetn``), which case analysis on ``scan_mode`` does not cut. In
       functional mode ``axi_aresetn`` then reached 321 core-domain pins (CPT's enables among them) through
       the register interface's table request, and sign-off's crossing check failed on it in run 50. Release
       3.1's netlist had a multiplexer cell there.
     - serious
     - The bypass of ``active`` is a multiplexer cell (``dubhe_scan_mux``), which synthesis keeps.
     - sign-off's crossings and slack
   * - R97
     - The netlist that synthesis builds for 7.954 ns could not be proved equal to the RTL by the equivalence
       tool: CI's run of 10 minutes left 540 compare points undecided, and a run of an hour on six threads
       174, in the pilot classifier's squares and the register interface's read data, where release 3.1's
       proof took under a minute. Sign-off's own rtl check passed it with 499 points on random cycles.
     - serious
     - Synthesis leaves out the rewrites that the tool finds hardest (``-provable`` in the synthesis
       script), and that netlist is proved in about two minutes. Its layout drew 29.57 mW and its tree
       missed the skew bound by 0.009 ns, which stands on the pending list.
     - ``make equivalence`` in CI; ``make check-clocks``

Release 4.1: requests near a symbol start, and the clock-pin relation
---------------------------------------------------------------------

Release 4.1 mends two faults of release 4.0 (R98 and R100) in one new layout of the same outline, pins and
macros. R99, R101 and R102 were found as the work went.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R98
     - 1K in force, ``MODE`` = 2K and ``CTRL.apply`` written about 80 cycles before a symbol start, then a
       second ``CTRL.apply`` whose address and data are taken three or two ``clk`` edges before the edge that
       samples the start's first carrier. The register interface hid the whole apply flag from the core for
       the AXI cycle after every apply write, so the start took no copy and the 2K symbol ran in 1K. The same
       with ``FRAME_POS``: the start advanced the old position instead of loading the pending one, and every
       later symbol was one position off.
     - serious
     - Only a request that the write itself raises is hidden for that cycle. A request pending before it
       stays visible, and when the values that the core copies hold a write of the last AXI cycle, the
       core's taken pulse comes two cycles later, so that the flag is cleared once. The interface
       specification's outcomes where requests meet give the edges.
     - ``make sim-requests`` (every edge from S-8 to S+3 in both phases, for a second apply, a gain written
       with it, a second position, a position load over a core reset, and a lone apply or position);
       ``make sim-requests-fails``, which fails release 4.0's RTL at S-3 and S-2
   * - R99
     - The locked unit bench of the register interface models the core with a taken pulse from the start's
       own edge. With the mend, a start that copies values holding a write of the last AXI cycle answers two
       cycles later; the bench's model answers at once, the flag stays, and its next start copies again:
       22 episodes end with "copied again" or "loaded again". On the AXI side a pulse after a start that
       took the old values and one after a start that took the new values look the same, so the register
       interface alone cannot serve both that model and the mend.
     - minor
     - The locked bench's core model now answers a copy or load made while the fresh output is high two
       cycles later, and takes no request again while its answer is on the way (R103). It passes on the
       register interface and runs in CI.
     - ``make unit-regif``; ``make sim-requests`` on the block
   * - R100
     - The integration notes asked for ``clk`` and ``axi_aclk`` within 150 ps of each other at the pins, and
       for each pin to be reached ahead of the chip's registers by its own balance offset, 1.820 and 0.949 ns
       at the slow corner. Both could not hold: with the offsets the pins were 0.87 ns apart, and the
       crossings would have had up to 0.72 ns less setup (AXI to core, slow) and 0.26 ns less hold (core to
       AXI, fast) than sign-off timed.
     - serious
     - The ``axi_aclk`` tree is built to the ``clk`` registers' insertion delay by a chain of buffers at its
       pin, so that the two offsets differ by at most 0.05 ns at every corner and one relation holds: the
       pins within 0.15 ns of each other, which sign-off times every crossing with. The offsets file, the
       functional views and the notes state it.
     - ``make handoff``, which fails over 0.05 ns at any corner; ``make handoff-relation-fails``; sign-off's
       slack on the crossings
   * - R101
     - The tree step's placement estimate read the ``clk`` registers about 0.3 ns later than the routed
       layout does, while the chain's short wires were read right, so a chain set on the estimate left the
       AXI registers 0.30, 0.17 and 0.11 ns after the core registers at the slow, typical and fast corners.
     - minor
     - After routing, the chain is shortened or lengthened by whole buffers against the hand-off's own
       measurement of the offsets on the flow's extraction; then the balance and repair run.
     - the flow's log (clock match); ``make handoff``
   * - R102
     - A core reset asserted within five ``clk`` edges after a start that loaded ``FRAME_POS`` cuts the
       taken pulse, so the load stays pending over the reset, and the first start after it loads the same
       position again although the frame has moved on. The window was three edges in release 4.0.
     - minor
     - None in this release. ``STATUS[12]`` shows the load still pending after the reset, and a
       ``FRAME_POS`` write before the first start replaces it. The case is not covered by a test.
     - not covered

Release 4.2: a start while the core's answer to a request is on the way
-----------------------------------------------------------------------

Release 4.2 mends one fault of release 4.1 (R103) in one new layout of the same outline, pins and macros.
R104 was found as the work went.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R103
     - ``FRAME_POS`` = p1 written about 80 cycles before a symbol start, then a second write p2 whose response
       rises one edge before or at the edge S that samples the start's first carrier, and the symbol broken
       off by a new start at S+1 or S+2. The start at S loads p2 and answers it two cycles late, since the
       load holds a write of the last AXI cycle; until that answer the register side still shows the load
       pending, and the start at S+1 or S+2 loaded p2 again. Every later symbol was then one position behind
       the frame, with ``LATTICE_MISMATCH`` and held estimates until software wrote ``FRAME_POS`` again. The
       apply took a second copy in the same window, which shows at no port because the registers cannot
       change between the two starts.
     - serious
     - No start takes an apply or a position load while the core's answer to it is on the way: both guards
       in the core controller look at the two late stages as well as the taken pulse.
     - ``make sim-requests`` (a start at S broken after 1 to 4 carriers, the second request answered from
       S-3 to S in both phases, with the position, the copy in force, the pending bits and the core's own
       count of copies and loads checked); ``make sim-requests-fails``, which fails release 4.1's RTL at
       exactly the eight runs with the new start at S+1 or S+2 and the response at S-1 or S
   * - R104
     - On release 4.2's netlist the trim of the ``axi_aclk`` chain after routing took three buffers off a chain
       of seven ``sg13g2_buf_8`` and made the last one a ``sg13g2_buf_2``, foreseeing a largest gap of
       0.047 ns; the hand-off then read ``axi_aclk`` reached 0.114 ns before ``clk`` at the slow corner,
       against the limit of 0.05 ns. The weak last buffer's slow edge slowed the tree's root more at the slow
       corner than the trim had foreseen from the chain as it stood.
     - minor
     - The trim runs in rounds, each on the last round's extraction, until the measured gap is within 0.03 ns
       or the trim changes nothing. The second round added a buffer back and made the last one a
       ``sg13g2_buf_8``.
     - ``make handoff``, which fails over 0.05 ns at any corner; the flow's log (clock match)
