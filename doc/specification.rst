Dubhe-CPE specification
=======================

Dubhe-CPE removes the common phase error (CPE) and the inter-carrier interference (ICI) that local-oscillator
phase noise leaves on DVB-T2 carriers. It sits between the FFT engine and the channel estimator of a mobile
demodulator that stops at the 8K FFT. It takes one OFDM symbol of carriers, estimates that symbol's phase
step and a short ICI kernel from the symbol's own pilots, and streams the same symbol out corrected, in the
input format, one carrier per cycle. The block is hardened as one flat IHP SG13G2 macro, ``dubhe_cpe``,
clocked at 100.57 MHz. Ports and registers are specified in the Dubhe-CPE interface specification.

The pilot structure follows ETSI EN 302 755 (Frame structure channel coding and modulation for a second
generation digital terrestrial television broadcasting system, DVB-T2), clause 9.2 (Pilot insertion).

Data flow
---------

A symbol is written into the symbol buffer as it arrives, while the estimators accumulate over its pilots.
When the symbol's last carrier has been captured, a chain of fixed depth turns the sums into filter
coefficients, and the deconvolution filter reads the buffered symbol back and applies them. The next symbol
is written behind those reads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Input stage
     - ``dubhe_input_stage``
     - port registers, index checks, end of symbol, gap rule, admission
     -
   * - Core control
     - ``dubhe_core_ctrl``
     - register copies, frame position, symbol type, store validity, update decisions, status
     -
   * - Pilot classifier
     - ``dubhe_pilot_classifier``
     - continual pilots from the position table, scattered pilot lattice, reference sign, lattice power check
     - CPT
   * - Derotator
     - ``dubhe_derotator``
     - rotates every carrier by the negative running phase in force for the symbol
     -
   * - CPE estimator
     - ``dubhe_cpe_estimator``
     - correlates each continual pilot with its value in the previous data symbol
     - CPS
   * - Phase tracker
     - ``dubhe_phase_tracker``
     - fold, normalize, vectoring CORDIC, loop with residual, running phase, sine and cosine
     -
   * - Kernel estimator
     - ``dubhe_kernel_estimator``
     - least-squares normal equations over the scattered pilots, channel store update
     - CS0, CS1
   * - Kernel solver
     - ``dubhe_kernel_solver``
     - solves the Hermitian system, quality check, coefficient clipping
     -
   * - Coefficient rotator
     - ``dubhe_coef_rotator``
     - kernel in force, rotation by the negative running phase
     -
   * - Symbol buffer
     - ``dubhe_symbol_buffer``
     - two carriers a word with their class, write and read schedule, read pipeline
     - SB0 to SB3
   * - Deconvolution filter
     - ``dubhe_deconv_filter``
     - distribution copies, switch-over register, tap products, sum, rounding, saturation, output register
     -
   * - Register interface
     - ``dubhe_regif``
     - AXI4-Lite slave, configuration, position table access, status
     -

The kernel length is the parameter ``KERNEL_TAPS`` (T), legal from 3 to 5, with 3 as the default. The tap
set M is {-1, 0, 1} for T = 3, {-1, 0, 1, 2} for T = 4 and {-2, ..., 2} for T = 5. hl is the number of
negative taps.

Carrier modes and pilots
------------------------

.. list-table:: Carrier modes
   :header-rows: 1

   * - ``carrier_mode``
     - FFT
     - Active carriers N
     - Last index K
     - K_ext
   * - 0
     - 1K
     - 853
     - 852
     - 0
   * - 1
     - 2K
     - 1,705
     - 1,704
     - 0
   * - 2
     - 4K
     - 3,409
     - 3,408
     - 0
   * - 3
     - 8K normal
     - 6,817
     - 6,816
     - 0
   * - 4
     - 8K extended
     - 6,913
     - 6,912
     - 48

.. list-table:: Pilot patterns
   :header-rows: 1

   * - ``pilot_pattern``
     - Name
     - Dx
     - Dy
   * - 0
     - PP1
     - 3
     - 4
   * - 1
     - PP2
     - 6
     - 2
   * - 2
     - PP3
     - 6
     - 4
   * - 3
     - PP4
     - 12
     - 2
   * - 4
     - PP5
     - 12
     - 4
   * - 5
     - PP6
     - 24
     - 2
   * - 6
     - PP7
     - 24
     - 4
   * - 7
     - PP8
     - 6
     - 16

Every carrier gets a two-bit class: bit 0 marks a continual pilot and bit 1 a scattered pilot. Carrier k is
a continual pilot when it equals the next entry of the continual pilot table (CPT), which software loads with
the first ``cp_count`` positions of the current mode in ascending order, at least two carriers apart. It is a
scattered pilot in a data symbol at frame position l when (k - K_ext) mod (Dx Dy) = Dx (l mod Dy), with the
mathematical modulo. P2 and frame-closing symbols have no scattered class. Because K_ext is a multiple of
Dx, every scattered pilot index k is a multiple of Dx.

The reference sign of carrier k is w(k) = 1 - 2 r(k), where r(k) is the output of an 11-bit linear feedback
shift register with the polynomial x^11 + x^2 + 1, loaded with all ones at index 0 and advanced once per
carrier index. The frame-level sign of the reference sequence is not visible at the ports. It flips every
pilot of a symbol together, so the CPE sum and J(0) are folded into the right half-plane, and a phase step
of under 90 degrees per symbol is assumed.

Lattice check
~~~~~~~~~~~~~

Scattered pilots carry at least 1.78 times the data power. In every data symbol the classifier sums
P_sp = sum of I^2 + Q^2 over the expected scattered pilots and P_all = the same over all carriers, on the raw
12-bit input. The lattice is declared wrong when 4 Dx Dy P_sp < 5 P_all, which compares the mean scattered
pilot power with 1.25 times the mean carrier power, using Dx Dy as the ratio of carriers to scattered pilots.
A mismatch sets the status bit ``LATTICE_MISMATCH``, holds the estimates of that symbol and clears the store
validity.

Estimator model
---------------

Let X(k) be the received carrier and Y'(k) the carrier derotated by the running phase in force at the
symbol's start. The CPE estimator compares raw continual pilots with their values in the previous data
symbol, so it measures the true phase step delta between the two symbols, independent of the running phase.
The phase tracker closes a first-order loop on that measurement. A residual register r holds the part of
the measured phase that has not yet been applied:

| e = r + delta
| step = round(g e / 128)
| phi <- phi + step
| r <- e - step

The sum phi + r always equals the sum of the measured steps, so nothing that has been measured is lost.
After a phase step the residual decays by a factor of (1 - g / 128) per symbol and the error settles to zero
for any gain g from 1 to 128. A constant ramp of delta per symbol is followed at its own rate with a constant
lag of r = delta (128 - g) / g, which is 10 degrees for a ramp of 10 degrees a symbol at g = 64. The lag is a
constant common phase, which the channel estimator absorbs.

The kernel is fitted by least squares over the scattered pilots p of the symbol to

| Y'(p) = sum over m in M of J(m) Z(p - m),

where Z(p) = w(p) S(p) is the stored channel at p times the pilot's reference sign, and Z(p - m) = Y'(p - m)
for m other than 0. Each scattered pilot then writes w(p) Y'(p) as the new stored channel S(p). The
regressors Y'(p - m) already carry the current symbol's common term, so J(m) for m other than 0 is the
relative ICI tap. The coefficients applied are c(0) = 1 and c(m) = -J(m), all rotated by the negative running
phase. J(0) is the correlation of the stored channel with the current one, and is used only as a quality
figure: where the magnitude of J(0) is below ``J0_THRESH`` the previous kernel is kept. The filter output is

| out(k) = e^(-j phi) (X(k) - sum over m != 0 of J(m) X(k - m)).

Fixed-point arithmetic
----------------------

All values are two's complement. "round(v, s)" is (v + 2^(s-1)) >> s with an arithmetic shift, so halves
round up. Only the output uses round half to even.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Definition
   * - X(k)
     - 12-bit I and Q
     - input carrier
   * - phi
     - 16-bit binary angle, wraps
     - 65,536 is one turn
   * - C, S
     - 16-bit, 16,384 = 1.0
     - cosine and sine of phi from the quarter-wave table below
   * - Y'(k)
     - 16-bit I and Q, 1/8 input LSB
     - yi = round(I C + Q S, 11), yq = round(Q C - I S, 11), so Y' = 8 X at phi = 0
   * - CPS entry
     - {Q[31:16], I[15:0]}
     - raw X of the continual pilot, sign-extended
   * - CPE products
     - 24-bit
     - Pr = I Ip + Q Qp, Pq = Q Ip - I Qp
   * - CI, CQ
     - 33-bit
     - sums over the symbol's continual pilots
   * - CORDIC x, y
     - 20-bit
     - start from the normalized sum
   * - CORDIC z
     - 18-bit, 2^18 is one turn
     - delta = (z + 2) >> 2, 16-bit binary angle
   * - r, e
     - 24-bit
     - loop residual and error
   * - g
     - 8-bit, 1 to 128
     - loop gain g / 128
   * - q(v)
     - 12-bit
     - (v + 8) >> 4, regressor quantization
   * - A, b
     - 36-bit I and Q
     - normal equations
   * - c(m)
     - 16-bit I and Q, 16,384 = 1.0
     - solver result, clipped to [-CLIP, CLIP]
   * - cr(m)
     - 16-bit I and Q
     - rotated coefficients
   * - out(k)
     - 12-bit I and Q
     - round half to even of the sum / 2^14, saturated to [-2048, 2047]

Sine and cosine
~~~~~~~~~~~~~~~

The angle is reduced to ten bits, a = ((phi + 32) >> 6) mod 1024, with the quadrant q = a[9:8] and the
index n = a[7:0]. The table TAB(j) = round(16384 sin(2 pi j / 1024)) for j = 0 to 256 gives

.. list-table::
   :header-rows: 1

   * - q
     - S
     - C
   * - 0
     - TAB(n)
     - TAB(256 - n)
   * - 1
     - TAB(256 - n)
     - -TAB(n)
   * - 2
     - -TAB(n)
     - -TAB(256 - n)
   * - 3
     - -TAB(256 - n)
     - TAB(n)

The table in ``rtl/dubhe_sincos_table.sv`` is generated by ``model/gen_tables.py``. The angle step of 0.35
degrees leaves an error vector of about -50 dB, well below the noise of the 12-bit input.

CPE and CORDIC
~~~~~~~~~~~~~~

For each continual pilot of rank r, the product X(k) conj(CPS[r]) is added to (CI, CQ), and X(k) is written
back into CPS[r]. At the symbol's end the sum is folded: if CI < 0, both components are negated. With
m = max(CI, abs(CQ)), no measurement is made when m = 0 or m < ``CPE_FLOOR``, and the running phase and the
residual stay as they were. Otherwise s = max(0, bitlen(m) - 15), x0 = CI >> s and y0 = CQ >> s.

The vectoring CORDIC runs 16 iterations, i = 0 to 15, with z = 0 at the start and
ATAN(i) = round(2^18 atan(2^-i) / (2 pi)). If y >= 0, x <- x + (y >> i), y <- y - (x >> i) and
z <- z + ATAN(i); otherwise the signs are reversed. The folded sum lies in the right half-plane, so
delta = (z + 2) >> 2 lies within a quarter turn.

Kernel sums
~~~~~~~~~~~

For a scattered pilot p, the regressor vector a has T entries: a(0) = q(w(p) S(p)), then q(Y'(p - m)) for
the non-zero taps m in ascending order (zero where p - m lies outside 0 to K). The target is t = q(Y'(p)).
The sums A(i, j) = sum of conj(a(i)) a(j) for i <= j (real on the diagonal) and b(i) = sum of conj(a(i)) t
are kept in 36-bit accumulators, cleared at the symbol's start.

Kernel solve
~~~~~~~~~~~~

The solver uses Cramer's rule on the 3 x 3 system, with one reciprocal, in exact integer arithmetic between
the roundings listed here. ``model/kernel_solver.py`` is its bit-exact reference.

#. Normalization. D is the OR of the diagonal sums that are not negative, and s = max(0, bitlen(D) - 11).
   Then a(i, i) = A(i, i) >> s (0 if negative), each component of a(i, j) = sat12(A(i, j) >> s) and of
   b(i) = sat13(b(i) >> s), where sat12 and sat13 clamp to 12 and 13 bits.
#. Cofactors, each component rounded as sat12((C + 1024) >> 11):
   c00 = a11 a22 - abs(a12)^2, c11 = a00 a22 - abs(a02)^2, c22 = a00 a11 - abs(a01)^2,
   C01 = a02 conj(a12) - a01 a22, C02 = a01 a12 - a02 a11, C12 = a02 conj(a01) - a00 a12.
#. det = a00 c00 + Re(conj(a01) C01) + Re(conj(a02) C02), and the numerators
   N0 = c00 b0 + C01 b1 + C02 b2, N1 = conj(C01) b0 + c11 b1 + C12 b2,
   N2 = conj(C02) b0 + conj(C12) b1 + c22 b2, all exact.
#. Pivots. With F = min(``PIVOT_FLOOR``, 4095), the pivots d0 = a00, d1 = c22 / a00 and d2 = det / c22 pass
   when a00 >= ``PIVOT_FLOOR``, c22 2^11 >= F a00 and det >= F c22. No division is needed.
#. Reciprocal. With e = bitlen(det), the solve is regular when det > 0 and e >= 10. Then
   sh = e - 10, the index is (det >> (e - 8)) mod 128, and each numerator component is clamped to
   Ns = clamp(N >> sh, -2047, 2047). The table is RECIP(j) = (2^21 + 257 + 2 j) div (2 (257 + 2 j)), which is
   2^19 / (128.5 + j) rounded, for j = 0 to 127 (4,080 down to 2,052).
#. J = (Ns RECIP(index) + 64) >> 7 in units of 2^-14, and the quality figure is
   j0q = (max(abs(Re Ns0), abs(Im Ns0)) RECIP(index) + 64) >> 7.
#. c(m) = clamp(-J(m), -L, L) with L = min(``CLIP``, 32767).
#. The result is valid when the three pivots pass, the solve is regular and j0q >= ``J0_THRESH``.

After normalization the largest diagonal element lies between 1,024 and 2,047, which sets the scale of
``PIVOT_FLOOR``. The clamp of Ns holds abs(J) below about 2, so j0q never exceeds 65,248. A symbol that is
not eligible for a kernel update accumulates nothing, so its sums are zero and the solve is not valid. The
solver supports three taps only. Four and five taps would need about 22 edges of solve with this method, and
the unit stops elaboration for them.

Coefficient rotation and filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel in force kc(m), for m other than 0, is replaced by the solver's c(m) when the symbol updates the
kernel, set to zero when the store validity is cleared, and otherwise kept. With C and S of the running phase
after the symbol's update, cr(0) = (C, -S), and for m other than 0,
cr(m) = (round(kr C + ki S, 14), round(ki C - kr S, 14)) saturated to 16 bits. The filter forms
out(k) = sum over m of cr(m) X(k - m) from the raw buffered carriers of the same symbol, with X = 0 outside 0
to K. The sum is exact, then rounded half to even after division by 2^14 and saturated to 12 bits. While
tracking is disabled, phi = 0, so C = 16,384, S = 0 and the output equals the input exactly.

Symbol control
--------------

Acceptance and admission
~~~~~~~~~~~~~~~~~~~~~~~~

Input is ignored until the first ``fft_sym_start`` after a core reset. A symbol starts with a carrier that has
``fft_sym_start`` set and index 0, and is complete when the carrier with index K of the mode in force has been
captured, with every index from 0 to K seen in order. Gaps in ``fft_valid`` are allowed anywhere. Edge 0 of a
symbol is the clock edge at which its last carrier is captured.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - index other than the previous one plus 1, start with an index other than 0, a carrier after K, or a new
       start before K
     - ``ERR_INPUT``, the broken symbol is dropped, and a new start begins a new symbol
   * - a start captured less than 56 cycles after the previous symbol's edge 0
     - ``ERR_GAP``, the whole symbol is ignored: nothing is written, estimated or counted
   * - complete, and E - E_a >= N_a, where E_a and N_a are edge 0 and length of the last admitted symbol
     - admitted: output from edge E + 50
   * - complete, but E - E_a < N_a
     - dropped: written but not output, ``ERR_SHORT``, no estimate update, store validity cleared

Dropped symbols never change E_a and N_a, so two short symbols after a long one are both measured against the
long one's output. A dropped symbol has already written its pilots into the stores, so it clears their
validity.

A carrier with ``fft_sym_start`` set always begins a new symbol, which takes the register copies and moves
the frame position, even when its index is not 0. Such a symbol is then dropped at once. A valid carrier
after a complete symbol's last carrier and before the next start sets ``ERR_INPUT`` and is discarded, but the
completed symbol is still output, since its output is already scheduled. After a core reset the input is
also ignored for the 4 cycles after ``active`` rises, while the classifier fetches the first two table
entries, so the first symbol start that can be taken is captured 4 cycles after the core becomes active.
The gap rule measures from the last complete symbol, and a refused start is ignored with everything up to
the next start.

Frame position and symbol type
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports carry no frame marker. The frame position l is loaded from ``FRAME_POS`` at a symbol start only
when software has written ``FRAME_POS`` since the last load, and otherwise advances by one per symbol,
wrapping at ``frame_len`` of the copy in force (a loaded position at or above it wraps to 0 at the next
symbol). After a core reset the position is unknown until it is loaded, the status shows
``POS_UNKNOWN``, and no store is written and no estimate is updated. In that state ``IN_FORCE`` bit 16
reads 0 and bits [15:8] hold no frame position. They count the symbol starts taken since the core reset from
0, wrapping at ``frame_len``, and the testbench does not check them. A symbol is a P2 symbol when
l < ``p2_count``, a frame-closing symbol when ``closing`` is set and l = ``frame_len`` - 1, and a data symbol
otherwise.

Register copies
~~~~~~~~~~~~~~~

The core works from its own copies of the mode, gain, threshold and frame registers. It takes a full copy at
the first symbol start after its own reset, and later ones only at a symbol start after software has set the
apply bit. A reset of the register interface alone leaves the copies, the frame position and the tracking as
they were, and the status registers show the copies in force.

Store validity and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~

CPS is valid once it holds the previous symbol's pilots and that symbol was a data symbol. CS has one valid
bit for each lattice phase l mod Dy (up to 16), set when a data symbol of that phase has been stored, so a
run of Dy data symbols that spans a frame boundary and misses a phase leaves that phase invalid.

.. list-table::
   :header-rows: 1

   * - Event
     - CPS valid
     - CS valid bits
   * - core reset, mode change (carrier mode, pilot pattern or ``cp_count``), enable change, position load,
       lattice mismatch, dropped symbol, tracking disabled
     - cleared
     - all cleared
   * - P2 or frame-closing symbol
     - cleared
     - kept
   * - admitted data symbol stored without mismatch
     - set
     - bit of its phase set

A data symbol updates the running phase when it is admitted, tracking is enabled, the position is known, the
lattice matches and CPS was valid at its start. The first data symbol after P2 and frame-closing symbols
therefore refreshes CPS and leaves the running phase as it was. It updates the kernel when in addition the
valid bit of its own lattice phase was set at its start and the solver's result is valid. When all CS valid
bits are cleared, the kernel in force returns to identity, c = (1, 0, 0). The running phase is not changed by
a mode change. While tracking is disabled, the running phase and residual are 0, nothing is written to CPS
or CS, and the output equals the input.

Latency ledger
--------------

Cycle 0 is the edge at which the input register captures the symbol's last carrier. The first corrected
carrier is in the output register at edge 50 in every mode, pilot pattern and class of the last carrier, and
carrier k at edge 50 + k. The depth never depends on the data. Release 1.0 put the first carrier at edge 44.
Release 1.1 spends six of its reserve edges on a longer solve and rotation, which share fewer arithmetic
units, and keeps two edges of the 52 for a later change.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - Input register
     - 0
   * - Classification and derotation
     - 1 to 2
   * - Pilot products
     - 3 to 4, and 3 to 14 where one scattered pilot's products share multipliers
   * - CPE sum closed, lattice check
     - 5
   * - CPE fold and normalize
     - 6 to 7
   * - CORDIC, 16 iterations
     - 8 to 23
   * - Loop gain and running phase
     - 24
   * - Sine and cosine of the running phase
     - 25 to 27
   * - Least-squares sums closed
     - 15
   * - Kernel solve, beside the CORDIC
     - 16 to 37
   * - Coefficient rotation
     - 38 to 41
   * - Distribution copies beside the filter
     - 42 to 43
   * - Switch-over register, every tap at once
     - 44
   * - Tap products
     - 45 to 46
   * - Tap sum
     - 47 to 48
   * - Round half to even and saturate
     - 49
   * - Output register
     - 50

The requirement allows 52 edges, so 2 remain in reserve. No register between the pilot accumulators and the
tap multipliers drives more than 16 loads, counted through buffers and inverters.

The symbol buffer starts streaming the symbol to the filter so that carrier 0 reaches the tap products at
edge 45.

Memories
--------

All memories are single-port IHP macros behind the wrappers ``dubhe_sram_1024x64``, ``dubhe_sram_256x32``
and ``dubhe_sram_256x16``, with ``A_DLY`` tied high, the BIST inputs held inactive and the bit mask used for
half-word writes. A read issued in cycle c is in the wrapper's capture register in cycle c + 2.

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Content
     - Mapping
   * - SB0 to SB3
     - 1024x64
     - carriers 2w and 2w + 1 in word w, each with I [11:0], Q [23:12] and class [25:24] in its half
     - carrier k in bank k >> 11, word (k >> 1) mod 1024, half k mod 2 (half 0 is bits 31:0)
   * - CS0, CS1
     - 1024x64
     - the stored channel at every lattice carrier, {Q[31:16], I[15:0]} in each half
     - value i = k / Dx in word w = i >> 1, half i mod 2; even words in CS0, odd in CS1, at address w >> 1
   * - CPS
     - 256x32
     - previous data symbol's raw value of each continual pilot, by rank
     - address r
   * - CPT
     - 256x16
     - continual pilot positions of the current mode, ascending, bits 12:0
     - address r

Reads of the symbol buffer take even cycles and writes odd cycles of a free-running parity, so the single
port never sees both. The next symbol can start 56 cycles after the current one ends, so its word w is written
no earlier than edge 57 + 2w, while the current symbol's word w is read well before edge 44 + 2w.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 9.943 ns
     - everything but the register interface
   * - ``axi_clk``
     - ``axi_aclk``
     - 19.886 ns
     - AXI4-Lite slave and its registers

``axi_aclk`` is ``clk`` divided by two outside the block, with rising edges on alternate ``clk`` edges. The two
clocks are related, and every path between them begins or ends on a register beside the register interface.
Skew between the two clock pins must stay within 150 ps either way, and that skew is added to the uncertainty
between the clocks in both directions.

Each domain has its own reset. The raw reset is sampled by a two-flop synchronizer of its own clock, so
assertion is synchronous as well as release. The domain first drops its ``active`` signal, which blocks every
crossing output, memory enable and handshake, and clears its registers two cycles later. On release the clear
is removed first and ``active`` follows two cycles later. An asynchronous clear arriving just before the core
copies the registers, or a core reset in the middle of an SRAM access, therefore corrupts neither the other
domain nor a memory. The minimum reset length is 8 cycles of the domain's own clock, which covers the
synchronizer, the two cycles from ``active`` to the clear, and the longest handshake (the two-cycle pulse
between the domains).

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Held by case analysis
   * - func
     - ``constraints/func.sdc``
     - 9.943 ns and 19.886 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - shift
     - ``constraints/shift.sdc``
     - both 40 ns, in phase
     - ``scan_en`` = 1, ``scan_mode`` = 1

Every register is a scan flop. Chains never cross a clock domain: seven balanced core chains and one AXI
chain. ``scan_mode`` opens every clock gate and bypasses the reset synchronizers. Clock gates built on
``sg13g2_slgcp_1`` sit in front of every register group with an enable.

The reset bypass is a multiplexer built of logic gates in front of the clear pins, and a change of its select
can glitch the output low while both of its inputs are high. ``scan_mode`` must therefore change only while
both ``rst_n`` and ``axi_aresetn`` are asserted and have been for at least the minimum reset length, so that
the raw reset and the synchronized clear are both low on each side of the multiplexer. The chip enters and
leaves test mode under reset, and holds ``scan_mode`` static at 0 in functional operation.

Memory port schedules
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Schedule
   * - SB0 to SB3
     - An even carrier is held until its odd neighbour arrives, and the pair is written in the next odd cycle
       with the full mask. An even last carrier is written alone with the mask of half 0. Every write of a
       symbol is issued by cycle 5. Reads of an admitted symbol start in cycle 7 or later, one word in each
       even cycle while a read-ahead queue of six words has room, and the buffer streams carrier j to the
       filter in cycle 43 - hl + j.
   * - CS0, CS1
     - The stored value of the next scattered pilot, Dy lattice entries on, is read ahead one cycle after a
       pilot's products start. A pilot whose value was not read ahead (the first of a symbol) is read on
       arrival. The new value is written with the half mask one cycle after the pilot.
   * - CPS
     - A continual pilot on the carrier bus in cycle c writes its value in cycle c + 1. Every other cycle may
       read the next rank ahead into a queue of three entries.
   * - CPT
     - Entries 0 and 1 are held in registers, and the next positions are read ahead. Register interface
       accesses take cycles that the read-ahead leaves free, and only while tracking is disabled.

Continual pilot positions in the table must be strictly ascending and at least two carriers apart, so that
the CPS port, which carries one write and one read per continual pilot, keeps up at full input rate. The
read-ahead of a symbol restarts after its last carrier and needs 8 cycles, which the 56-cycle gap covers.

The next symbol's carrier 2w + 1 is written no earlier than cycle 60 + 2w after the current symbol's edge 0,
while the current symbol's word w is read no later than cycle 33 - hl + 2w. The read is therefore ahead of
the overwrite by at least 27 + hl cycles, and by 33 cycles as measured at the minimum gap.

Floorplan
---------

The die is an L, drawn as a square of side 2,686 um with its upper-right quarter, above and to the right of
the corner at (1,343, 1,343), cut away for the FFT engine. The notch has no rows, cells, wires or supply
straps. The core lies 20 um inside every edge of the L. Utilization is the standard-cell area plus the macro
area over the L core's own area, and it is 53% at the first placement, with scan flops in, before the clock
tree and repair.

The outline follows from the area measured at the first global placement of the whole design. With
half-side h and core margin m = 20 um, the L core is (h - 2m)(3h - 2m).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at the first global placement, scan flops and tie cells in
     - 1,093,299 um2
   * - Six 1024x64 macros, one 256x32, one 256x16
     - 1,661,293 um2
   * - L core area for 53%
     - 5,197,343 um2
   * - Half-side h from (h - 40)(3h - 40)
     - 1,343 um
   * - Die side
     - 2,686 um

The outline was fixed with the RTL, at commit ``ba2b6af``. The plan sized the die at 2,400 um from an
estimate of 31,000 cells. The synthesized design has 72,000
cells, because the filter, the coefficient rotator and the solver came out two to four times their estimates
(see the section on size), so the outline grew to keep the plan's utilization.

.. list-table:: Macro places (die coordinates)
   :header-rows: 1

   * - Macro
     - Instance
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - SB0
     - ``u_symbol_buffer.u_sb0``
     - 20 to 804.48
     - 20 to 356.46
     - MX
     - up, into the filter area
   * - SB2
     - ``u_symbol_buffer.u_sb2``
     - 20 to 804.48
     - 986.54 to 1,323
     - R0
     - down, into the filter area
   * - SB1
     - ``u_symbol_buffer.u_sb1``
     - 1,881.52 to 2,666
     - 20 to 356.46
     - MX
     - up, into the buffer area
   * - SB3
     - ``u_symbol_buffer.u_sb3``
     - 1,881.52 to 2,666
     - 986.54 to 1,323
     - R0
     - down, into the buffer area
   * - CS0
     - ``u_kernel_estimator.u_cs0``
     - 538.52 to 1,323
     - 2,329.54 to 2,666
     - R0
     - down, into the estimator area
   * - CS1
     - ``u_kernel_estimator.u_cs1``
     - 20 to 356.46
     - 1,343 to 2,127.48
     - R90
     - right, into the estimator area
   * - CPS
     - ``u_cpe_estimator.u_cps``
     - 1,204.22 to 1,323
     - 1,343 to 1,759.64
     - R270
     - left, into the estimator area
   * - CPT
     - ``u_classifier.u_cpt``
     - 40 to 276.80
     - 2,547.22 to 2,666
     - R0
     - down

The filter area between SB0 and SB2 is 630 um high and holds the capture registers of SB0 and SB2, the
filter and the output registers. The middle of the lower arm, from x 804 to 1,882, holds the register
interface and the read pipeline from SB1 and SB3. The upper arm's interior holds the estimators and reaches
the lower arm through the 400 um opening between SB2 and CPS. Every macro keeps a 10 um placement keep-out,
no two macros are closer than 20 um, and no pin edge faces another macro.

.. list-table:: Pin fields
   :header-rows: 1

   * - Interface
     - Edge
     - Range (um)
   * - FFT input
     - the notch's inner vertical edge, x = 1,343
     - y 1,793 to 2,286, between CPS and CS0
   * - Carrier output
     - left edge
     - y 400 to 943, beside the filter area
   * - AXI4-Lite, clocks, resets, scan
     - bottom edge
     - x 993 to 1,693

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5 straps over the rows and
across the macros' Metal4 supply stripes, and vertical TopMetal1 straps at a 37.8 um pitch, which are the
block's supply pins. On CS1 and CPS, whose Metal4 stripes run horizontally, the TopMetal1 straps join the
stripes by via stacks. Nothing is drawn on TopMetal2.

Size
----

.. list-table:: Synthesized cells at the slow corner, KERNEL_TAPS = 3
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - Kernel solver
     - 18,409
     - 4,500
   * - Deconvolution filter
     - 16,558
     - 6,500
   * - Coefficient rotator
     - 10,161
     - 3,500
   * - Kernel estimator
     - 7,795
     - 6,000
   * - Whole block
     - 71,948
     - 31,300

The 16-load rule on every register between the accumulators and the tap multipliers doubles the filter: each
real multiplier gets its own copy of its coefficient, and each byte product is built as rows of AND gates,
because a recoded multiplier puts up to 27 loads on a coefficient bit. The solver fits its 18 edges only
with eight parallel multiply-accumulate lanes. The rotator forms four 16 x 16 products for each side tap in
two edges. KERNEL_TAPS = 3, the smallest legal value, is the value nearest 31,000 cells. Four and five taps
were not synthesized whole, because the solver supports three taps only. The filter alone grows to 21,767
cells at four taps and 27,215 at five.

Verification
------------

``model/dubhe_cpe_model.py`` is the bit-exact reference model of this specification, with the solver in
``model/kernel_solver.py``. ``model/gen_cases.py`` writes one case file for each testbench run into
``tests/cases``. A case file holds the register accesses with their expected responses and data, the resets,
every input carrier with the idle cycles before it, and the expected corrected carriers of every admitted
symbol. The testbench ``tb/dubhe_cpe_tb.sv`` plays a case and checks every output carrier's value, index and
cycle, and every register response.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - every FFT size and pilot pattern at full rate, with the minimum gap and random gaps, phase noise and
       a small ICI kernel; prints ``FIGURE carriers_per_cycle`` and ``FIGURE latency_cycles``
   * - ``frame``
     - a wrong frame position, then the right one, in every pilot pattern; core resets in P2 and data
       symbols
   * - ``startup``
     - the first symbols after each reset, mode change and enable, and an all-zero symbol
   * - ``resets``
     - each reset alone and both together in mid-symbol and mid-transfer at the minimum length, accesses
       during and right after each reset, and a core reset in each cycle of a kernel solve
   * - ``shorten``
     - every shortening change at the minimum gap and at the gap that just suffices, several short symbols
       after an 8K extended one
   * - ``table``
     - position table writes while enabled, and a full reload while disabled with symbols streaming
   * - ``quality``
     - the quality threshold, each pivot floor, a kernel beyond the clip level, a nearly singular Gram
       matrix at the top of the normalized range, and full-scale pilots and neighbours in 8K extended
   * - ``latency``
     - every FFT size and pilot pattern with a scattered pilot, a continual pilot and data last
   * - ``ramp``
     - a phase ramp across frame boundaries with P2 symbols, the settling of the loop, and every entry of
       the sine table
   * - ``review``
     - an apply of a gain alone in mid-frame, and a mode change whose first data symbol is late in the frame
   * - ``rounding``
     - rounding ties and saturation at the output
   * - ``errors``
     - index, start and gap errors, and the register map with every SLVERR case

The continual pilot positions in the cases are synthetic ascending positions that meet the spacing rule,
not the standard's tables. ``model/doppler_check.py`` runs a floating-point OFDM signal with 16-QAM data,
boosted pilots, a time-varying multipath channel at 90 km/h and Wiener phase noise through the model, and
fails unless the corrected error vector is smaller than the uncorrected one in every FFT size. It passes in
every size, but in 1K, 4K and 8K extended the kernel makes the result 0.4 to 2.5 dB worse than the phase
correction alone, because the stored channel is Dy symbols old and the fit then follows the channel's
change, while J(0) stays near 1 and the quality threshold does not hold the kernel.

The project's own checks cover what the sign-off command does not measure: ``make four-state`` (no control
output unknown after both resets, in a four-state simulation from an unknown start), ``make check-fanout``
(the 16-load rule on the synthesized, placed and routed netlists), ``make scan-shift`` (a pattern through
each of the eight chains of the routed netlist) and ``make check-floorplan`` (utilization on the L,
keep-outs, pin sides and ranges, macro places and orientations, the empty notch, chains, routing layers and
no TopMetal2). Each was seen to fail on a deliberately broken input.

Known weaknesses
~~~~~~~~~~~~~~~~

- With few scattered pilots (9 a symbol in 1K PP7) on a frequency-selective channel, a symbol at the right
  frame position can fail the lattice check when its pilots sit in fades. The estimates are then held for
  that symbol and the stores refill. The ``frame`` run uses a flatter channel so that its outcome depends on
  the position alone.
- The four-state check does not catch a missing reset on an output register that is also gated by
  ``active``, because the simulator takes the gated value while the clear is still unknown. Such an output is
  0 either way.
- The quality threshold on J(0) does not hold the kernel in the Doppler cases where the kernel is worse than
  phase correction alone, because J(0) stays near 1 there.
- The input buffers behind the ports are placed far from their pins in the layout of run 10 (381 um at the
  median, up to 1,400 um for ``scan_in[5]`` and ``scan_mode``), so the port wires are long. The port budgets
  are met, but 16 inputs needed an antenna diode. Placing the buffers by each pin group could shorten the
  wires, which was not tried.
- The mutant check catches 25 of 30, one short of its bar. The five survivors change logic that no input
  reaches: the SRAM wrapper's capture after a write, a cofactor's low saturation, the clearing of a negative
  diagonal sum, the imaginary product of a diagonal job, and a solver register reloaded after its last read.
  The bounds behind each, and the directed cases that were run at those bounds, are in the run record of the
  mutant survivors.
