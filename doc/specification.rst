Dubhe-CPE specification
=======================

Dubhe-CPE removes the common phase error (CPE) and the inter-carrier interference (ICI) that local-oscillator
phase noise leaves on DVB-T2 carriers. It sits between the FFT engine and the channel estimator of a mobile
demodulator that stops at the 8K FFT. It takes one OFDM symbol of carriers, estimates that symbol's phase
step and a short ICI kernel from the symbol's own pilots, and streams the same symbol out corrected, in the
input format, one carrier per cycle. The block is hardened as one flat IHP SG13G2 macro, ``dubhe_cpe``,
closed at 125.71 MHz for the 10 MHz channel, and it serves the 8 MHz channel at 100.57 MHz. Ports and
registers are specified in the Dubhe-CPE interface specification.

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
     - rotates every carrier by the negative running phase in force for the symbol, from three real products
     -
   * - CPE estimator
     - ``dubhe_cpe_estimator``
     - correlates each continual pilot with its value in the previous data symbol, three real products on
       two multipliers
     - CPS
   * - Phase tracker
     - ``dubhe_phase_tracker``
     - fold, normalize, vectoring CORDIC, loop with residual, running phase, sine and cosine from one table
       read twice
     -
   * - Kernel estimator
     - ``dubhe_kernel_estimator``
     - least-squares normal equations over the scattered pilots, three real products a job, channel store
       update
     - CS0, CS1
   * - Kernel solver
     - ``dubhe_kernel_solver``
     - solves the Hermitian system on four multiply-accumulate lanes, quality check, coefficient clipping
     -
   * - Coefficient rotator
     - ``dubhe_coef_rotator``
     - kernel in force, rotation by the negative running phase on one shared pair of real multipliers
     -
   * - Symbol buffer
     - ``dubhe_symbol_buffer``
     - two carriers a word with their class, write and read schedule, read pipeline
     - SB0 to SB3
   * - Deconvolution filter
     - ``dubhe_deconv_filter``
     - switch-over register, three real products a tap on the recoded carrier, exact sum, rounding,
       saturation, output register
     -
   * - Register interface
     - ``dubhe_regif``
     - AXI4-Lite slave, configuration, position table access, status
     -

The kernel length is the parameter ``KERNEL_TAPS`` (T), with 3 as the default. The tap set M is {-1, 0, 1}
for T = 3, {-1, 0, 1, 2} for T = 4 and {-2, ..., 2} for T = 5. hl is the number of negative taps. The model
and the filter take T from 3 to 5, but the kernel solver and the coefficient rotator support T = 3 only and
stop elaboration for other values.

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

Scattered pilots carry at least 1.78 times the data power. In every complete data symbol of known position,
admitted or dropped, the classifier sums P_sp = sum of I^2 + Q^2 over the expected scattered pilots and
P_all = the same over all carriers, on the raw 12-bit input. The lattice is declared wrong when
4 Dx Dy P_sp < 5 P_all, which compares the mean scattered pilot power with 1.25 times the mean carrier power,
using Dx Dy as the ratio of carriers to scattered pilots. A mismatch sets the status bit ``LATTICE_MISMATCH``,
holds the estimates of that symbol and clears the store validity.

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
figure: where the magnitude of J(0) is below ``J0_THRESH`` the previous kernel is kept. The side taps are
applied only where they are significant against their own estimation noise, and a valid solve whose side
taps fail that test commits phase correction alone. The filter output is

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
     - 25-bit
     - Pr = I Ip + Q Qp, Pq = Q Ip - I Qp, abs at most 2^23
   * - CI, CQ
     - 33-bit
     - sums over the symbol's continual pilots
   * - CORDIC x, y
     - 18-bit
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

One table of TAB(0) to TAB(255) serves both outputs in two steps, and TAB(256) = 16,384 is a constant. The
near step registers TAB(n), n and the quadrant flags from the running phase as it is written. The far step
reads TAB(256 - n) at the registered n, folds both values into their quadrant and registers C and S.

.. list-table::
   :header-rows: 1

   * - Started by
     - Near step
     - Far step
   * - every complete symbol
     - edge 26, with the running phase written at that edge
     - edge 27
   * - the clear that follows a disable of tracking
     - the clear's edge, with phi = 0
     - one edge later

After a core reset C = 16,384 and S = 0. Where a clear meets a symbol's steps, the last near step is still
followed by a far step at its own n, so C and S end as the cosine and sine of the final phi.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - TAB(n), TAB(256 - n)
     - 15-bit unsigned
     - 0 to 16,384
   * - C, S
     - 16-bit signed
     - -16,384 to 16,384
   * - abs(C) + abs(S)
     -
     - at most 23,170 (n = 127 to 129)

The bound on abs(C) + abs(S) sets the widths of the derotator and the rotator. C^2 + S^2 is no such bound,
because the rounding of the table lets it exceed 16,384.5^2 (at n = 114, 10,549^2 + 12,537^2 =
268,457,770).

Derotation
~~~~~~~~~~

The derotator forms Y' from three real products, yi = round(C (I + Q) - Q (C - S), 11) and
yq = round(C (I + Q) - I (C + S), 11), which equal I C + Q S and Q C - I S exactly. C, C - S and C + S are
registered every cycle. C and S change only at edge 27 of a symbol, when no carrier is being derotated, or
after the clear that follows a disable, when the derotator passes the input. The carrier captured at edge 0
is read from the input stage's copy of edge 1, and the products, their difference and the rounding constant
form one sum, registered in Y' at edge 2. While tracking is disabled, Y' = 8 X is registered without the
products.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - C - S, C + S
     - 16-bit
     - -23,170 to 23,170
   * - I + Q
     - 13-bit
     - -4,096 to 4,094
   * - products and their sum
     - 27-bit, modulo 2^27
     - the exact sum is at most 2,048 x 23,170 + 1,024 in magnitude, below 2^26, and bits 26 to 11 are read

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

Each pilot product takes three real products, Pr = Ip (I + Q) - Q (Ip - Qp) and
Pq = Ip (I + Q) - I (Ip + Qp), where (Ip, Qp) is the stored value. One multiplier forms Ip (I + Q) in the
pilot's cycle. A second multiplier forms Q (Ip - Qp) in the same cycle and I (Ip + Qp) in the next, from
operands registered with the pilot. Continual pilots are at least two carriers apart, so the second
multiplier is free again for the next pilot. The CPS write data is registered only on a write.

The fold and the normalization have no registers. The sums do not change from edge 5 until the next
symbol's first continual pilot, after edge 56, so the CORDIC loads x0 and y0 at edge 7 and the floor test is
read at edge 24 from the same logic. Likewise r and delta do not change from edge 23 until the update at edge
26, so e = r + delta is formed where it is read. The step is registered at edges 24 to 26 from unchanged
inputs, and phi, r and ``ph_delta`` are written at edge 26 when the phase is applied, or on a clear.

.. list-table:: Edges for a continual pilot as the last carrier
   :header-rows: 1

   * - Edge
     - Registers written
   * - 3
     - Pr, Ip (I + Q), I and Ip + Qp
   * - 4
     - Pr copied, Pq
   * - 5
     - CI and CQ, with copies of their signs for the fold
   * - 7
     - CORDIC x0, y0 and z = 2
   * - 8 to 23
     - CORDIC iterations 0 to 15
   * - 24 to 26
     - step, and the apply flag
   * - 26
     - phi, r, ``ph_delta``

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - I + Q, Ip + Qp
     - 13-bit
     - -4,096 to 4,094
   * - Ip - Qp
     - 13-bit
     - -4,095 to 4,095
   * - each real product, Pr, Pq
     - 25-bit
     - abs at most 2^23
   * - CI, CQ
     - 33-bit
     - abs at most 256 x 2^23, since CPT holds at most 256 positions
   * - x0
     - 16-bit
     - 0 to 32,767
   * - y0
     - 16-bit
     - -32,768 to 32,767
   * - CORDIC x, y
     - 18-bit
     - abs below 76,400
   * - CORDIC z
     - 18-bit
     - 2 plus or minus 72,730, the sum of ATAN(0) to ATAN(15)
   * - g e + 64
     - 32-bit
     - abs at most 128 x 2^23 + 64
   * - step
     - 24-bit
     - bits 30 to 7 of g e + 64, abs at most 2^23

The starting magnitude of the CORDIC is at most 46,341. No iterate exceeds the CORDIC gain (below 1.6468)
times that magnitude plus the truncation of the shifts, which stays below 76,400.

Kernel sums
~~~~~~~~~~~

For a scattered pilot p, the regressor vector a has T entries: a(0) = q(w(p) S(p)), then q(Y'(p - m)) for
the non-zero taps m in ascending order (zero where p - m lies outside 0 to K). The target is t = q(Y'(p)).
The sums A(i, j) = sum of conj(a(i)) a(j) for i <= j (real on the diagonal) and b(i) = sum of conj(a(i)) t
are kept in 36-bit accumulators, cleared at the symbol's start.

Each job forms conj(x_i) x_j, with x_i = a + jb and x_j = c + jd, from three real products,
re = c (a - b) + b (c + d) and im = c (a - b) + a (d - c). A scattered pilot's nine jobs run one a cycle in
the order (0, 0), (0, 1), (0, 2), (0, t), (1, 1), (1, 2), (1, t), (2, 2), (2, t). Job 0 takes its operands
from the regressors as they are captured, and later jobs read the captured copy through AND-OR multiplexers
whose one-hot selects are registered one job ahead. The operands a, b and c and the three pre-sums are
registered together. The sums sit in two rings of accumulators, one for real and one for imaginary parts,
which shift by one place on each product. A diagonal job updates only the real ring. Each diagonal sum has
five registered copies of its sign, each of which masks seven of the solver's 35 diagonal bits.

The last scattered pilot of a symbol captures its regressors at edge 5 at the latest (a pilot on the last
carrier whose stored value was not read ahead).

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers written
   * - 5
     - regressors captured, operands and pre-sums of job 0, selects of job 1
   * - 5 + s
     - operands and pre-sums of job s (s = 1 to 8), selects of job s + 1
   * - 6 + s
     - re and im of job s
   * - 7 + s
     - accumulator rings, so the sums close at edge 15

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - a(i), t components
     - 12-bit
     - -2,048 to 2,047
   * - a - b, d - c
     - 13-bit
     - -4,095 to 4,095
   * - c + d
     - 13-bit
     - -4,096 to 4,094
   * - re, im of one job
     - 25-bit
     - abs at most 2^23
   * - A(i, j), b(i)
     - 36-bit
     - abs at most 577 x 2^23, below 2^33
   * - A(i, i)
     - 36-bit
     - 0 to 577 x 2^23

A symbol holds at most 577 scattered pilots (8K extended with Dx Dy = 12). A diagonal sum adds squared
magnitudes only, so it is never negative.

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
   Ns = clamp(N >> sh, -2047, 2047). Otherwise every Ns is 0 and the index is 0, so J and j0q are 0.
   The table is RECIP(j) = (2^21 + 257 + 2 j) div (2 (257 + 2 j)), which is 2^19 / (128.5 + j) rounded,
   for j = 0 to 127 (4,080 down to 2,052).
#. J = (Ns RECIP(index) + 64) >> 7 in units of 2^-14, and the quality figure is
   j0q = (max(abs(Re Ns0), abs(Im Ns0)) RECIP(index) + 64) >> 7.
#. c(m) = clamp(-J(m), -L, L) with L = min(``CLIP``, 32767).
#. The result is valid when the three pivots pass, the solve is regular and j0q >= ``J0_THRESH``.

After normalization the largest diagonal element lies between 1,024 and 2,047, which sets the scale of
``PIVOT_FLOOR``. The clamp of Ns holds abs(Re J) and abs(Im J) below 4, so j0q never exceeds 65,248. A symbol
that is not eligible for a kernel update accumulates nothing, so its sums are zero and the solve is not valid.

The solve takes 69 real products, which four multiply-accumulate lanes form at edges 17 to 36. In each cycle
a lane multiplies a 12-bit x operand by a 13-bit y operand and adds the product to its 27-bit accumulator,
or subtracts it. A subtraction inverts the accumulator before the sum and the sum after it, since
a - p = ~(~a + p), so the product is never negated. A job loads the accumulator with its start value in place
of the old one: 1,024 for a cofactor, so that its rounding is a bit selection, 0 for the determinant and the
numerators, c22 2^11 for the test of d1, 64 for the quality figure and 63 for a tap. A tap job subtracts
Ns RECIP from 63, which gives -J = (63 - Ns RECIP) >> 7 without a negation.

The operands come from the solver's registers through one-hot AND-OR multiplexers. A 21-bit one-hot cycle
register, decoded from ``eos_timer`` one cycle ahead, drives every select and every clock gate enable from
edge 17 on. The core reset clears it, so that a solve stopped by a core reset cannot open a gate at the next
symbol's edge 16. A lane's accumulator is clocked only in the cycles in which the lane has a product, so it
holds a result until it is read.

The kernel estimator's sums do not change between edge 15 and the next symbol's start. Three normalizers
therefore serve the fifteen values over five cycles, each selecting one sum, shifting it right by s and
saturating it to 13 bits. s is formed from the sums without a register. The values leave the normalizers
in the order in which the first cofactor products need them, and b comes last.

The determinant is complete in lane 3 at edge 25. At edge 26 the regular flag and a 16-bit one-hot shift
select are registered from it, and the reciprocal register is loaded straight from the table at the index
the determinant gives. No register holds the index. The shift select is empty unless the solve is regular,
so every Ns is then 0 and the reciprocal register, whatever entry it holds, multiplies only zeros. One
scaler shifts and clamps each numerator in the cycle after its lane completes it, and the lane uses the
result for its tap product. The sign of Ns is held in a second register. One clipper takes the taps in the
cycles after the lanes finish them, and three registers hold the first three until the output register takes
all four at edge 37. Lane 0 forms the quality figure last and holds it in its accumulator.

A register that is written once a symbol sits behind a clock gate that opens only in the cycle that writes
it (edges 16 to 20, 23, 26, 30 and 34 to 37). The output register keeps its reset value until the first
edge 37 after a core reset.

.. list-table:: Normalizers
   :header-rows: 1

   * - Edge
     - Normalizer 0
     - Normalizer 1
     - Normalizer 2
   * - 16
     - a02r
     - a02i
     - a12r
   * - 17
     - a12i
     - a22
     - a01r
   * - 18
     - a01i
     - a11
     - a00
   * - 19
     - b0r
     - b0i
     - b1r
   * - 20
     - b1i
     - b2r
     - b2i

In the lane table an entry at edge n is a product that the accumulator takes at edge n, so its operands are
registers written at edge n - 1 or earlier. A name marks the first product of a job, a minus sign a
subtracted product, and the first operand is the x operand. A start value other than 0 or 1,024 is given
ahead of the product.

.. list-table:: Lanes
   :header-rows: 1

   * - Edge
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 17
     - c01r: a12r a02r
     - c01i: a12r a02i
     - c00: -a12r a12r
     - c11: -a02r a02r
   * - 18
     - a02i a12i
     - -a02r a12i
     - -a12i a12i
     - -a02i a02i
   * - 19
     - -a22 a01r
     - -a22 a01i
     - a22 a11
     - a22 a00
   * - 20
     - c02r: a12r a01r
     - c02i: a01r a12i
     - c22: -a01r a01r
     -
   * - 21
     - -a01i a12i
     - a12r a01i
     - -a01i a01i
     - det: c00 a00
   * - 22
     - -a11 a02r
     - -a11 a02i
     - a00 a11
     - c01r a01r
   * - 23
     - c12i: a02i a01r
     - N0r: c00 b0r
     - N0i: c00 b0i
     - c01i a01i
   * - 24
     - -a01i a02r
     - c01r b1r
     - c01r b1i
     - c02r a02r
   * - 25
     - -a00 a12i
     - -c01i b1i
     - c01i b1r
     - c02i a02i
   * - 26
     - d1 test: c22 2^11, -a00 F
     - c02r b2r
     - c02r b2i
     - d2 test: -c22 F
   * - 27
     - N1r: c01r b0r
     - -c02i b2i
     - c02i b2r
     - c12r: a02r a01r
   * - 28
     - c01i b0i
     - N1i: c01r b0i
     -
     - a02i a01i
   * - 29
     - c11 b1r
     - -c01i b0r
     - N2r: c02r b0r
     - -a12r a00
   * - 30
     - -c12i b2i
     - c11 b1i
     - c02i b0i
     - N2i: c02r b0i
   * - 31
     - c12r b2r
     - c12r b2i
     - c12r b1r
     - -c02i b0r
   * - 32
     -
     - c12i b2r
     - c12i b1i
     - c12r b1i
   * - 33
     - tap N1r: 63, -Ns R
     -
     - c22 b2r
     - -c12i b1r
   * - 34
     - j0q: 64, j0max R
     - tap N1i: 63, -Ns R
     -
     - c22 b2i
   * - 35
     -
     -
     - tap N2r: 63, -Ns R
     -
   * - 36
     -
     -
     -
     - tap N2i: 63, -Ns R

.. list-table:: Other registers
   :header-rows: 1

   * - Edge
     - Written
   * - 20
     - c01r, c01i, c00, c11 from lanes 0 to 3
   * - 23
     - c02r, c02i, c22 from lanes 0 to 2
   * - 26
     - c12i from lane 0, and from lane 3 (det) the regular flag, the shift select and the reciprocal
   * - 27
     - d1 test from lane 0, d2 test from lane 3
   * - 28, 29
     - Ns of N0r from lane 1, Ns of N0i from lane 2
   * - 29, 30
     - j0max = abs(Ns of N0r), then max(j0max, abs(Ns of N0i))
   * - 30
     - c12r from lane 3
   * - 32 to 35
     - Ns of N1r, N1i, N2r, N2i from lanes 0, 1, 2, 3
   * - 34 to 36
     - clipped taps Re c(-1), Im c(-1), Re c(+1) from lanes 0, 1, 2
   * - 37
     - ``ks_ok``, ``ks_c_re``, ``ks_c_im``, ``ks_j0q``, with Im c(+1) clipped from lane 3 and j0q from
       lane 0

Every value is read at least one edge after it is written. A cofactor whose last product is taken at edge n
is registered at n + 1 and read from n + 2, so the determinant and N0 take their C02 terms at edge 24 or
later, and N1 and N2 take their c12r terms at edge 31 or later. Of the 80 lane cycles 69 carry a product.
The d2 test has no start value of its own and subtracts F c22 from the determinant that lane 3 holds.

The lane table is not the output of a generator. Its start edges and the normalizer order were set
directly, on an assignment of jobs to lanes that a search chose for the narrowest operand multiplexers, and
that search is not kept. Besides the read rule above, a lane takes the first product
of its next job no earlier than the edge at which its last result is registered, so lane 0 forms the quality
figure after its tap and holds it until edge 37. Neither the RTL nor the testbench checks these rules
directly, so a breach shows only as a difference from the model in the testbench's bit-exact comparison of
every solve.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - s
     - 5-bit unsigned
     - 0 to 24, since D has at most 35 bits
   * - a00, a11, a22
     - 11-bit unsigned
     - 0 to 2,047, since each is at most D >> s
   * - a01, a02, a12 components
     - 12-bit signed
     - -2,048 to 2,047 (sat12)
   * - b0, b1, b2 components
     - 13-bit signed
     - -4,096 to 4,095 (sat13)
   * - lane product
     - 25-bit signed
     - abs at most 2,048 x 4,096 = 8,388,608
   * - accumulator
     - 27-bit signed
     - every job below stays within it
   * - cofactor sum C + 1,024
     - 25 bits of the accumulator
     - abs(C) at most 2 x 2,048^2 + 2,048 x 2,047 = 12,580,864
   * - cofactors
     - 12-bit signed
     - -2,048 to 2,047
   * - c22 2^11 - F a00 (d1 test)
     - 25 bits of the accumulator
     - -12,576,769 to 4,192,256
   * - det
     - 26 bits of the accumulator
     - abs at most 2,047 x 2,048 + 4 x 2,048^2 = 20,969,472
   * - det - F c22 (d2 test)
     - 26 bits of the accumulator
     - abs at most 20,969,472 + 4,095 x 2,048 = 29,356,032
   * - numerators
     - 27 bits of the accumulator
     - abs at most 5 x 2,048 x 4,096 = 41,943,040
   * - shift select
     - 16-bit one-hot
     - bit sh set, sh = 0 to 15, since e lies between 10 and 25 when the solve is regular
   * - RECIP
     - 12-bit unsigned
     - 2,052 to 4,080
   * - Ns
     - 12-bit signed
     - -2,047 to 2,047
   * - j0max
     - 11-bit unsigned
     - 0 to 2,047
   * - 64 + j0max RECIP
     - 23 bits of the accumulator
     - 64 to 8,351,824, so j0q is accumulator bits 22 to 7
   * - 63 - Ns RECIP
     - 25 bits of the accumulator
     - -8,351,697 to 8,351,823, so -J is accumulator bits 23 to 7
   * - J
     - 17-bit signed
     - -65,248 to 65,248
   * - F
     - 12-bit unsigned
     - 0 to 4,095
   * - L
     - 17-bit signed
     - 0 to 32,767

Every lane forms numerators, so every accumulator keeps 27 bits. A partial sum holds at most five products,
so it never leaves that range. Each bit of the shift select steers 12 multiplexer inputs.

Kernel significance test
~~~~~~~~~~~~~~~~~~~~~~~~

The side taps J(-1) and J(+1) are applied only where they explain more of the pilots than their own
estimation noise would. The test is a nested least-squares comparison of the three-tap fit with the fit of
J(0) alone. With N the number of scattered pilots that entered the symbol's sums, E_t the energy of the
targets, E_full = Re(b^H J) the energy that the three-tap fit explains and E_0 = abs(b(0))^2 / A(0, 0) the
energy that J(0) alone explains, the side taps pass when

| (E_full - E_0) (N - 3) >= T R,  R = E_t - E_full,

where T = ``KERNEL_SIG`` / 16. ``KERNEL_SIG`` = 0 bypasses the test, so that every valid solve passes and the
block behaves as release 1.1.

A data symbol holds at least 8 scattered pilots (1K, PP8, l mod 16 = 15) and at most 577 (8K extended, PP1
and PP2). A symbol whose stored channel is not valid accumulates nothing. A data symbol with a valid stored
channel accumulates its full lattice even when it later turns out to be short or mismatched, but its result
is then never committed. In every symbol whose result is used, N - 3 therefore lies between 5 and 574.

Arithmetic
^^^^^^^^^^

The test runs on the solver's normalized values (a00, a01, a02, b0, b1, b2, with the shift s of the
normalization) and on the unclipped side taps J(m) in units of 2^-14, as the tap jobs leave them in the
lanes before the clipper. E_t = sum of tr^2 + ti^2 over the targets t = q(Y'(p)) of the pilots that entered
the sums, and e_t = E_t >> s. s comes from A's diagonal only, so e_t gets its own width below.

Multiplying both sides by a00 and 2^14 removes every division. E_0 and J(0) are never formed, so that
neither the rounding of J(0) nor the reciprocal's error can decide the sign of E_full - E_0:

#. u(m) = a00 b(m) - conj(a(0, m)) b(0) for m = -1 (index 1) and m = +1 (index 2), exact:
   u(m)r = a00 bmr - a0mr b0r - a0mi b0i, u(m)i = a00 bmi - a0mr b0i + a0mi b0r.
#. D = Re of the sum over m of conj(u(m)) J(m) = sum over m of u(m)r Jr(m) + u(m)i Ji(m), exact. This is
   J(0) eliminated through row 0 of the normalized system, so for the exact least-squares solution D / 2^14
   equals a00 (E_full - E_0). With the solver's rounded J the identity is approximate, and D is defined by
   its formula, never through E_full.
#. W = a00 e_t - abs(b0)^2, exact, so that a00 R 2^14 = W 2^14 - D.
#. The test, with K = ``KERNEL_SIG`` and R' = max(0, W 2^14 - D):

   | pass = (K = 0) or (16 (N - 3) D >= K R').

   The block evaluates the equivalent form

   | pass = (K = 0) or (D >= 0 and D M >= K W 2^14),  M = 16 (N - 3) + K,

   which needs one product after D is known. The two forms agree for every N above 3: for D < 0 both fail,
   since the left side of the first is negative and R' is not; for D >= 0 and W 2^14 >= D they are the same
   inequality; for D >= 0 and W 2^14 < D both pass.
#. With W+ = max(W, 0) and T = K W+, the block evaluates

   | pass = (K = 0) or (D >= 0 and D M >= T 2^14).

   Where W >= 0 this is the form above, and where W < 0 both forms pass for D >= 0, since K W 2^14 is then
   not positive. T is replaced by T' = min(T, 2^43) without changing the result, because abs(D M) is below
   2^57 for every 14-bit M, so both fail whenever T >= 2^43. For M > 0 the inequality already implies
   D >= 0. The test of D is kept because M is held in 14 bits as in release 1.2, so it wraps to 0 for N = 0
   with K = 48, N = 1 with K = 32 and N = 2 with K = 16. There the inequality holds for every D, and release
   1.2 fails the symbols with D < 0.
#. D is split as D = Dh 2^22 + Dl, with Dl = D mod 2^22 and Dh = D >> 22, so that D >= 0 exactly when
   Dh >= 0. With B = Dl M - T' 2^14, D M - T' 2^14 = Dh M 2^22 + B. Dh M is an integer, so that difference
   is not negative exactly when Dh M + (B >> 22) is not negative:

   | pass = (K = 0) or (Dh >= 0 and Dh M + (B >> 22) >= 0).

   The shift is a floor, and it loses nothing that can change the sign. Dh M + (B >> 22) fits 37 bits, so
   its sign is its bit 36.

The only roundings are those that the solver already makes (the normalization of A and b, the cofactors,
the reciprocal and J = (Ns RECIP + 64) >> 7) and the floor of e_t = E_t >> s. Everything after them is
exact.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - tr, ti
     - 12-bit signed
     - -1,448 to 1,448, since abs(Y') components are at most 23,170 (abs(C) + abs(S) <= 23,170)
   * - tr^2, ti^2
     - 21-bit unsigned each
     - 0 to 1,448^2 = 2,096,704
   * - tr^2 + ti^2 of one pilot
     - not registered
     - 0 to 4,193,408
   * - E_t
     - 32-bit unsigned
     - 0 to 577 x 4,193,408 = 2,419,596,416, below 2^32
   * - N
     - 10-bit unsigned
     - 0 to 577
   * - e_t = E_t >> s
     - 32-bit unsigned
     - as E_t, since s can be 0 while E_t is at its maximum
   * - a00 e_t
     - 43-bit unsigned
     - 0 to 2,047 x 2,419,596,416 = 4,952,913,863,552, below 2^43
   * - abs(b0)^2
     - 26-bit unsigned
     - 0 to 2 x 4,096^2 = 33,554,432
   * - W
     - 44-bit signed
     - -33,554,432 to 4,952,913,863,552
   * - one product of u(m)
     - 25-bit signed
     - abs at most 2,048 x 4,096 = 8,388,608
   * - u(m) components
     - 26-bit signed
     - abs at most 2,047 x 4,096 + 2 x 2,048 x 4,096 = 25,161,728
   * - J(m) components
     - 17-bit signed
     - -65,248 to 65,248
   * - D
     - 44-bit signed
     - abs at most 4 x 25,161,728 x 65,248 = 6,567,009,714,176, below 2^43
   * - K
     - 12-bit unsigned
     - 0 to 4,095
   * - M = 16 (N - 3) + K
     - 14-bit unsigned
     - 80 to 16 x 574 + 4,095 = 13,279 where the result is used, and any 14-bit value where N is at most 3
   * - T = K W+
     - not registered whole
     - 0 to 4,095 x 4,952,913,863,552 = 20,282,182,271,245,440, below 2^55
   * - -T'
     - 44-bit signed
     - -2^43 to 0
   * - D M
     - not formed
     - abs at most 6,567,009,714,176 x 16,383 = 107,587,320,147,345,408, below 2^57
   * - Dl
     - 22-bit unsigned
     - 0 to 4,194,303
   * - Dh
     - 22-bit signed
     - -1,565,698 to 1,565,697
   * - Dl M
     - 36-bit unsigned
     - 0 to 4,194,303 x 16,383 = 68,715,266,049
   * - B = Dl M - T' 2^14
     - 58-bit signed
     - -2^57 to 68,715,266,049
   * - B >> 22
     - 36-bit signed
     - -2^35 to 16,383
   * - Dh M
     - 36-bit signed
     - abs at most 1,565,698 x 16,383 = 25,650,830,334
   * - Dh M + (B >> 22)
     - 37-bit signed
     - -2^35 - 25,650,830,334 to 25,650,830,334 + 16,383

Schedule
^^^^^^^^

The kernel estimator squares each target as its regressors are captured and keeps E_t and N in
accumulators of their own, outside its two rings, so that A and b close at edge 15 and the normalizers read
them at edge 16 exactly as in release 1.1. One 12-bit squarer forms tr^2 in the cycle after the capture and
ti^2 in the next, and the E_t accumulator adds each square at the edge that ends its cycle. N counts a pilot at its
capture. For the last pilot, captured at edge 5 at the latest, E_t closes at edge 7. Consecutive captures
are at least 11 cycles apart, so the squares of two pilots never overlap. E_t and N are cleared at the
symbol's start together with the rings.

The test's own arithmetic in the solver is one multiply-accumulate unit and one serial multiplier. The
multiply-accumulate unit multiplies a 26-bit signed x operand by a 17-bit signed y operand as nine radix-4
rows of x, one for each digit of y, and adds the rows and a start value in one sum into its 58-bit
accumulator. It subtracts a product by negating every digit of y. It takes a product at every edge from 20
to 38, and at edge 39 its sum is formed only for ``ks_pass``. The serial multiplier forms W and -T one
radix-4 digit an edge with one 46-bit adder. The test uses no lane of the solver. It reads each side tap at
the input of the solver's clipper, which carries lane 0, 1, 2 and 3 in the cycles before edges 34, 35, 36
and 37, the cycles in which the test takes them. The lanes, the normalizers, the scaler and the clipper keep
the schedule of the kernel solve, and the test writes no register of the solver, so Ns, j0max, j0q,
``ks_ok`` and ``ks_c`` do not change.

The serial multiplier holds a 44-bit multiplicand X, a 46-bit signed partial sum S and a 14-bit register L.
A step with digit d writes S = (S + d X) >> 2 and shifts L right by two places, with bits 1 and 0 of
S + d X entering at its top. After n steps from a start value S0, S0 + X (d0 + 4 d1 + ... + 4^(n-1) d(n-1))
equals S 4^n plus the top 2n bits of L read as an unsigned number, with nothing lost. For an unsigned
value v with bits v(k), digit i is v(2i - 1) + v(2i) - 2 v(2i + 1) with v(-1) = 0, between -2 and 2. a00
takes six digits (bits 0 to 11, with bit 11 zero) and K seven (bits 0 to 13, with bits 12 and 13 zero).

A digit is held as three codes: one (magnitude 1), two (magnitude 2) and negative. One and two are never
set together, and negative is set only with one of them, so a zero digit has every code clear and adds
nothing. For a digit of a00 negative is v(2i + 1), cleared where the three bits are all 1. K's digits are
negated, so that S and L end at -T: negative is set where the digit of K is positive, that is where
v(2i + 1) is 0 and v(2i) or v(2i - 1) is 1. Every code of a K digit is cleared where X bit 43 (the sign of
W) is 1, so that -T is then 0, as T = K W+ requires. The code of the next step is formed once, by the digit
selection from a00 or K with the cycle register, the recoding and the clearing by X bit 43, and written at
the edge before its step into four copies. Copies 0, 1 and 2 steer bits 0 to 11, 12 to 23 and 24 to 35 of
d X, and copy 3 steers bits 36 to 45 and gives the carry into bit 0, which is its negative code. The rows
of the multiply-accumulate unit are recoded from y in the same way, but not registered. A row whose digit
is zero and negated is all ones with a carry of 1, which adds 0.

In the step table an entry at edge n is a product that the accumulator takes at edge n, so its operands are
registers written at edge n - 1 or earlier. A minus sign marks a subtracted product, and the first operand
is the x operand. Tap is the clipper's input, bits 23 to 7 of lane accumulator 0, 1, 2 or 3 after its tap
job. The lanes hold -J, so a subtracted product adds u J. The chain is three 26-bit registers that shift
together: each write moves chain 0 into chain 1 and chain 1 into chain 2, and chain 0 takes accumulator
bits 25 to 0.

.. list-table:: Test steps
   :header-rows: 1

   * - Edge
     - Product
     - Start value
     - Serial step
     - Written
   * - 16
     -
     -
     -
     - X = e_t = E_t >> s, with the shift s that the normalizers use
   * - 20
     - -b0r b0r
     - 0
     -
     - accumulator
   * - 21
     - -b0i b0i
     - accumulator
     -
     - accumulator = -abs(b0)^2, digit 0 of a00
   * - 22
     - a00 b1i
     - 0
     - S0 = -abs(b0)^2 from accumulator bits 45 to 0, digit 0 of a00
     - digit 1 of a00
   * - 23, 24
     - -a01r b0i, a01i b0r
     - accumulator
     - digits 1 and 2 of a00
     - digits 2 and 3 of a00
   * - 25
     - a00 b2r
     - 0
     - digit 3 of a00
     - chain 0 = u(-1)i, digit 4 of a00
   * - 26, 27
     - -a02r b0r, -a02i b0i
     - accumulator
     - digits 4 and 5 of a00, so W = S 2^12 + L[13:2]
     - digit 5 of a00 at 26
   * - 28
     - a00 b2i
     - 0
     -
     - chain 0 = u(+1)r, X = W
   * - 29
     - -a02r b0i
     - accumulator
     -
     - digit 0 of K
   * - 30
     - a02i b0r
     - accumulator
     - S0 = 0, digit 0 of K
     - digit 1 of K
   * - 31
     - a00 b1r
     - 0
     - digit 1 of K
     - chain 0 = u(+1)i, so chain 2 = u(-1)i, digit 2 of K
   * - 32, 33
     - -a01r b0r, -a01i b0i
     - accumulator
     - digits 2 and 3 of K
     - digits 3 and 4 of K, accumulator = u(-1)r at 33
   * - 34
     - -u(-1)r tap, with u(-1)r from accumulator bits 25 to 0
     - 0
     - digit 4 of K
     - digit 5 of K
   * - 35
     - -u(-1)i tap
     - accumulator
     - digit 5 of K
     - digit 6 of K, chain shifts (chain 2 = u(+1)r)
   * - 36
     - -u(+1)r tap
     - accumulator
     - digit 6 of K, so -T = S 2^14 + L
     - chain shifts (chain 2 = u(+1)i)
   * - 37
     - -u(+1)i tap
     - accumulator
     -
     - accumulator = D
   * - 38
     - Dl M
     - -T' 2^14
     -
     - X bits 21 to 0 = Dh from accumulator bits 43 to 22, accumulator = B
   * - 39
     - Dh M, with Dh zero-extended from X bits 21 to 0
     - accumulator bits 57 to 22 in bits 35 to 0, bit 57 also in bit 36, bits 57 to 37 zero
     -
     - ``ks_pass`` = (K = 0) or (Dh >= 0 and bit 36 of the sum is 0); the accumulator is not written
   * - 40
     -
     -
     -
     - rotator: drop selects registered, set when the symbol is eligible for a kernel update, ``ks_ok`` is 1
       and ``ks_pass`` is 0
   * - 41
     -
     -
     -
     - rotator: side taps of ``cr_re`` and ``cr_im`` written as 0 where the drop selects are set, the kernel
       in force cleared, ``kernel_in_use`` written as the kernel after the clear, the live drop bit updated,
       ``kern_dropped`` strobe, drop selects cleared with the step selects

-T' is -T where S is at least -2^29, and -2^43 otherwise, placed in bits 57 to 14 of the start value. S and
L hold -T from edge 36, so the clamp has settled before its product. The start values 0, accumulator,
-T' 2^14 and the shifted accumulator are one AND-OR selection in front of the sum, as the lanes' start
values are. At edge 39 bits 57 to 37 of the sum are not used, so the start value's bits 57 to 37 are left
zero rather than copies of the sign, and the 37-bit result is read from bit 36.

.. list-table:: Test operands
   :header-rows: 1

   * - Operand
     - Width and sign
     - Held in
     - Ready from edge
     - Read at edges
   * - b0r, b0i
     - 13-bit signed, x and y
     - solver registers
     - 19
     - 20 and 21 (x and y), 23, 24, 26, 27, 29, 30, 32, 33 (y)
   * - a00
     - 11-bit unsigned, zero-extended, x
     - solver register
     - 18
     - 22, 25, 28, 31, and its digits at 21 to 26
   * - a01r, a01i
     - 12-bit signed, x
     - solver registers
     - 17 and 18
     - 23 and 32, 24 and 33
   * - a02r, a02i
     - 12-bit signed, x
     - solver registers
     - 16
     - 26 and 29, 27 and 30
   * - b1r
     - 13-bit signed, y
     - solver register
     - 19
     - 31
   * - b1i, b2r, b2i
     - 13-bit signed, y
     - solver registers
     - 20
     - 22, 25, 28
   * - u(-1)r
     - 26-bit signed, x
     - accumulator bits 25 to 0
     - 33
     - 34
   * - u(-1)i, u(+1)r, u(+1)i
     - 26-bit signed, x
     - chain 2
     - 31, 35, 36
     - 35, 36, 37
   * - -Jr(-1)
     - 17-bit signed, y
     - the clipper's input, from lane 0
     - 33, until lane 0 loads the quality figure at 34
     - 34
   * - -Ji(-1), -Jr(+1), -Ji(+1)
     - 17-bit signed, y
     - the clipper's input, from lanes 1, 2 and 3
     - 34, 35, 36
     - 35, 36, 37
   * - Dl
     - 22-bit unsigned, zero-extended, x
     - accumulator bits 21 to 0
     - 37
     - 38
   * - Dh
     - 22-bit signed, taken into x zero-extended, so that x is Dh only where Dh >= 0
     - X bits 21 to 0
     - 38
     - 39
   * - M
     - 14-bit unsigned, zero-extended to 17 bits, y
     - not registered, formed from N and K
     - 5 (N's last count; K holds from the symbol's start)
     - 38, 39
   * - -abs(b0)^2
     - 46-bit signed, serial start value
     - accumulator bits 45 to 0
     - 21
     - 22
   * - X
     - 44 bits: e_t unsigned, then W signed, then Dh in bits 21 to 0 with e_t's bits 43 to 22 above
     - test register
     - 16, then 28, then 38
     - 22 to 27, then 29 (bit 43, which clears K's first digit), 30 to 36, then 39
   * - -T' 2^14
     - 58-bit signed, start value
     - S and L, clamped
     - 36
     - 38
   * - B >> 22
     - 36-bit signed, start value
     - accumulator bits 57 to 22
     - 38
     - 39
   * - K
     - 12-bit unsigned
     - core copy of ``KERNEL_SIG``, constant through the symbol
     - the symbol's start
     - 38 and 39 (M), 29 to 35 (digits), 39 (``ks_pass``)

M reaches 13,279, above 2^13, so it is never read as signed. a00, K, e_t and M are unsigned, and each is
zero-extended into its operand. Where N is at most 3, M wraps to 14 bits as in release 1.2 and is 0 for
N = 0 with K = 48, N = 1 with K = 32 and N = 2 with K = 16. The result of such a symbol is never committed,
and ``ks_pass`` still equals release 1.2's, because the decision tests Dh >= 0 itself.

One one-hot cycle register, decoded from ``eos_timer`` one cycle ahead and cleared by the core reset, holds
a bit for each edge from 17 to 39. The bit for edge n is written at edge n - 1 and cleared at edge n. Since
M is formed without a register, the bits for edges 17 to 19 have no reader, and synthesis removes them. The
select of each x and y operand, the select of the accumulator as start value and the subtract select are
registers of their own, decoded at the same edges in the same way, so that no OR of cycle bits lies in
front of the multiplier. The other start-value selects, the bits 25 to 22 of u(-1)r at edge 34, the digit
selection and the clock-gate enable of every register written at edge n are the cycle register's bit for
edge n or OR terms of such bits. X is written at edge 16 from ``eos_timer`` = 15 directly. These registers
are decoded from ``eos_timer``, so they lie outside the cone that the 16-load rule counts, as the lanes'
cycle register does. Every register of the test has a clock gate that opens only at the edges that write
it: the accumulator at 20 to 38, the chain at 25, 28, 31, 35 and 36, S and L at 22 to 27 and 30 to 36, and
the digit codes at 21 to 26 and 29 to 35.

The loads in the table count every gate input that a register bit drives, and the scan input of the next
flop in its chain, which stitching adds.

.. list-table:: Test registers
   :header-rows: 1

   * - Register
     - Width
     - Range
     - Written at edges
     - Loads a bit, with the scan input
   * - X
     - 44-bit
     - e_t 0 to 2,419,596,416, then W, then Dh in bits 21 to 0
     - 16, 28, 38 (bits 21 to 0 take Dh and bits 43 to 22 take e_t's bits again, which nothing reads)
     - 3; bit 43 (the sign of W) 7: d X bits 43 to 45 for one, 44 and 45 for two, and the clearing of the
       K codes; bits 0 to 21 one more for the x operand, and bit 21 (the sign of Dh) 5: x bit 21 and
       ``ks_pass``
   * - digit codes (one, two, negative)
     - 3 bits, four copies of each
     - one and two one-hot or zero, negative only with one of them
     - 21 to 26, 29 to 35
     - 13: copies 0 to 2 steer 12 bits each, copy 3 steers 10 bits and the carry into bit 0
   * - S
     - 46-bit signed
     - abs below 2^43, since abs(S) stays below 2 X / 3 plus the start value
     - 22 to 27, 30 to 36
     - 4; bit 29 5: the serial sum, X at 28, the -T' field and the clamp detect
   * - L
     - 14-bit unsigned
     - 0 to 16,383
     - 22 to 27, 30 to 36
     - 4: the next bit of L, X at 28 and the -T' field
   * - chain 0 to 2
     - 26-bit signed each
     - u(m) components, abs at most 25,161,728
     - 25, 28, 31, 35, 36
     - 2
   * - accumulator
     - 58-bit signed
     - -abs(b0)^2, u(m), partial sums of D, and B, all within -2^57 to 2^57 - 1
     - 20 to 38
     - 7: the start value, chain 0, Dh, S0, the x operand and the start value at 39; bit 57 4
   * - ``ks_pass``
     - 1 bit, cleared by the core reset
     - 0 or 1
     - 39
     - 2

No sum of one serial step leaves 46 bits, since abs(S) is below 2^43 and abs(d X) at most 2^44. Each edge
keeps the depth of release 1.2's multiply-accumulate step: edges 20 to 38 take the operand selection, the
recoding of y and one 58-bit sum of nine rows and the start value, edge 39 adds one gate after bit 36 of
that sum, and a serial step is one 46-bit sum after the digit codes.

The decision is the one of release 1.2 in every symbol, including those whose result is never committed.
Every product and sum above is exact in its width, and the serial multiplier's identity holds with nothing
shifted away. Items 5 and 6 of the arithmetic turn release 1.2's comparison of D M with K W 2^14, together
with its test of the sign of D, into the sign of Dh and of Dh M + (B >> 22) by integer identities that hold
for every 14-bit M. No new rounding enters. ``ks_pass`` is written at edge 39 as in release 1.2, so the drop
and the commit at edges 40 and 41, the status and ``KERNEL`` edges and the first corrected carrier at edge
45 do not move. ``make model-steps`` runs these steps bit by bit, with every width of the tables above
checked, against the solver model over random, extreme and threshold cases and every N from 0 to 3.

Commit of the kernel in force
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kernel in force changes only at the commit of a symbol's result:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Kernel in force after the symbol
     - Side taps of the symbol's output
   * - kernel cleared (store validity cleared)
     - zero
     - zero
   * - eligible, valid solve, side taps pass
     - the solver's c(-1), c(+1)
     - the solver's, rotated
   * - eligible, valid solve, side taps fail
     - zero (phase correction alone)
     - zero
   * - eligible, solve not valid
     - unchanged, the kernel last committed
     - the kernel last committed, rotated
   * - not eligible (P2, frame closing, no valid store)
     - unchanged
     - the kernel last committed, rotated

A stale kernel from an earlier symbol is no better under phase noise that is independent from symbol to
symbol, so a failed test never falls back to it. The rotator writes the solver's c(m) into the kernel in
force at edge 38 as in release 1.1 and rotates it at edges 38 to 41. When the drop selects are set, edge 41
clears the kernel in force and writes the side taps of ``cr_re`` and ``cr_im`` as zero, so that neither the
filter nor a later symbol ever sees a kernel whose side taps failed. ``kernel_in_use`` at edge 41 is taken
from the kernel in force with the drop applied, so it never reads the rejected taps. The drop select reaches
64 coefficient bits, so it has one registered copy for each byte that it steers, and the clear of the
kernel in force is steered by a timing select at edge 41, with a drop copy only in the clock gate's enable.
The drop selects, ``ks_pass`` and the live drop bit are cleared by the core reset, and the drop selects are
cleared again at edge 41, so a drop never reaches the next symbol.

Register fields
^^^^^^^^^^^^^^^

T is the field ``KERNEL_SIG`` at 0x03C, [11:0] in units of 1/16, and the Dubhe-CPE interface specification
gives it with the status bits. ``KERNEL_SIG`` is a configuration register of the register domain, like
``J0_THRESH``. It is set to its reset value by ``axi_aresetn`` only and answers during a core reset. The
reset value is 198 (0x0C6), the recommended threshold, from
release 2.1 on, and 0 in releases 1.2 and 2.0, so that a driver that never writes the register gets the
test at 198. The core's copy is cleared by a core reset and takes the register's value at the first symbol
start after it, with or without an apply. The core copies it with the other thresholds at the symbol start that takes an
apply, as the value stands at that start: a write that completes before that start is taken even if it came
after ``CTRL.apply``, and a write that completes in the cycle of the copy is not. A write during a symbol
therefore never changes the test of a symbol already started.

``STATUS`` bit 5, ``KERNEL_DROPPED``, is sticky. It is set at edge 42 from the rotator's ``kern_dropped``
strobe, registered at edge 41 of a symbol whose drop selects are set (eligible, valid solve, side taps
failed), as bit 4 is set at edge 41 from ``kern_held``. It is cleared by writing 1, as bits 0 to 4; an event
in the cycle of the clear wins. ``KERNEL`` bit 17 is live: it is set at edge 41 of a drop, cleared at edge 41
of a symbol that commits a passing solve or clears the kernel, and by a core reset, and kept otherwise, so
that it describes the kernel in force. ``KERNEL`` bit 16 reads the kernel in force as committed.

Resolution of the test
^^^^^^^^^^^^^^^^^^^^^^

The statistic 16 (N - 3) D / R' follows 32 times an F distribution with 4 and 2 (N - 3) degrees of freedom
when the side taps are absent and the pilot noise is white, so T sets the rate of false passes. The
normalization floors a00, b and e_t, and the solver rounds J, so W and R' carry an error of a few units of
a00 + e_t + 2 abs(b0) in normalized units. Where the residual a00 R is not well above that, which is roughly
at a pilot signal-to-noise ratio above 30 dB, R' can be clamped to 0 and the side taps pass at any T. The
side taps are then small, so little is lost, but in such symbols the outcome and ``KERNEL_DROPPED`` are
decided by rounding and not by the statistic.

Coefficient rotation and filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel in force kc(m), for m other than 0, is replaced by the solver's c(m) when the symbol updates the
kernel and its side taps pass the significance test, set to zero when they fail it or when the store
validity is cleared, and otherwise kept. With C and S of the running phase
after the symbol's update, cr(0) = (C, -S), and for m other than 0,
cr(m) = (round(kr C + ki S, 14), round(ki C - kr S, 14)) saturated to 16 bits. The filter forms
out(k) = sum over m of cr(m) X(k - m) from the raw buffered carriers of the same symbol, with X = 0 outside 0
to K. The sum is exact, then rounded half to even after division by 2^14 and saturated to 12 bits. While
tracking is disabled, phi = 0, so C = 16,384, S = 0 and the output equals the input exactly. A clear of the
kernel takes precedence over an update.

Rotator
^^^^^^^

The rotator holds the kernel in force and one pair of real multipliers, which forms one component of one
rotated side tap on each of edges 38 to 41. The two products and the rounding constant 2^13 form one exact
sum, so each result is rounded once, and bits 30 to 14 of the sum are the rounded value before saturation.
The results of edges 38 to 40 are held in a three-stage shift register, and every coefficient is written at
edge 41.

.. list-table::
   :header-rows: 1

   * - Edge
     - Result
     - First product
     - Second product
   * - 38
     - Re cr(-1)
     - kr(-1) C
     - ki(-1) S
   * - 39
     - Im cr(-1)
     - kr(-1) (-S)
     - ki(-1) C
   * - 40
     - Re cr(+1)
     - kr(+1) C
     - ki(+1) S
   * - 41
     - Im cr(+1)
     - kr(+1) (-S)
     - ki(+1) C

Every multiplier operand is an AND-OR multiplexer output. The kernel side selects kc(-1), kc(+1) or, at edge
38, the solver's c(-1). The phase side selects C or -S for the first product and S or C for the second. The
selects are one-hot registers decoded from ``eos_timer`` one cycle ahead, and the kernel and phase selects
have one copy for each byte they steer. The result of edge 38 is formed while the kernel in force is written
from the same inputs, so its kernel operand is the solver's result when the symbol updates the kernel, the
kept kernel when it does not, and zero when the kernel is cleared. ``ks_ok`` is the only term outside the
registered selects, because it is registered at edge 37 itself.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers written
   * - 29
     - C, S and -S from the phase tracker
   * - 37
     - step selects of edge 38
   * - 38
     - kernel in force kc(-1) and kc(+1), only when it is updated or cleared, and Re cr(-1) held
   * - 39
     - Im cr(-1) held
   * - 40
     - Re cr(+1) held, ``kern_held``
   * - 41
     - ``cr_re``, ``cr_im`` (tap 0 is (C, -S)), ``kernel_in_use``, step selects cleared

``kern_held`` is a strobe of one cycle at edge 40 when the symbol is eligible for a kernel update and the
solver's result is not valid. ``kernel_in_use`` is set when any component of the kernel in force is not zero.
After a core reset the kernel in force is zero, cr = (1, 0, 0) (``cr_re`` of tap 0 is 16,384), and
``kernel_in_use``, ``kern_held`` and every step select are 0. ``kern_reset`` and ``upd_kernel_elig`` are
written at edge 5 and do not change before edge 5 of the next symbol, at least 56 cycles later.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - kr, ki
     - 16-bit
     - -32,767 to 32,767, bounded by L
   * - C, S, -S
     - 16-bit
     - -16,384 to 16,384
   * - each product
     - 30-bit
     - abs at most 32,767 x 16,384 = 536,854,528
   * - sum of both products and 2^13
     - 31-bit
     - abs at most 32,767 x 23,170 + 8,192 = 759,219,582
   * - rounded value, bits 30 to 14 of the sum
     - 17-bit
     - -46,339 to 46,339
   * - held results, cr(m) saturated
     - 16-bit
     - -32,768 to 32,767
   * - step selects
     - one-hot
     - 15 bits in all

Saturation is reached, since kr = ki = 32,767 at phi = 45 degrees gives a rounded real part of 46,339.

Filter
^^^^^^

With (a, b) = cr(m) and (x, y) = X(k - m), each tap takes three real products instead of four:

| t1 = a (x + y), t2 = (a + b) y, t3 = (b - a) x,
| re = t1 - t2, im = t1 + t3.

These equal a x - b y and a y + b x, and only the full sum over the taps is rounded, so the output equals
the four-product form bit for bit. a + b and b - a are formed at the switch-over, and x + y once per carrier
as it enters the window.

Every product recodes the carrier, never the coefficient. The carrier value is split into radix-4 digits
d(i) in {-2, ..., 2}, so a product is the sum of rows d(i) c 4^i, where each row selects c or 2c, inverts it
for a negative digit and adds a carry-in of 1 at the row's lowest position. X has six digits and x + y has
seven, the top one of which is -1, 0 or 1. The top bit of both multiples is the sign of c, so each
coefficient bit meets two selectors a row. Bit 0 of each coefficient has a second register for the upper
rows, because synthesis merges the lowest bit of a row with the row's carry-in.

Every row is added as an unsigned word with its top bit inverted, which is its value plus 2^(w - 1) for a
row of w bits. One constant in the common sum takes these offsets back, so no row is sign-extended. The
digits are formed as the carrier enters the window and travel with it. In each cycle and for each tap, an
entry separated from the centre by a symbol start belongs to the neighbouring symbol and has its digit
magnitudes cleared, which is the same as X = 0 outside the symbol. Its sign bit may stay set, because a row
of zero magnitude with the sign set adds up to zero with its carry-in.

.. list-table:: Edges for carrier 0, carrier k follows k edges later
   :header-rows: 1

   * - Edge
     - Step
   * - 41
     - ``cr_re`` and ``cr_im`` registered in the rotator, switch-over enable set
   * - 42 - hl
     - digits of carrier 0 enter the window
   * - 42
     - switch-over, where a, a + b and b - a of every tap load from ``cr_re`` and ``cr_im`` at once, and
       carrier 0 at the window's centre
   * - 43
     - three partial sums over the rows of all taps, the common sum of t1 with the offset constant, the sum of
       -t2 and the sum of t3
   * - 44
     - re and im, each the common sum plus its own partial sum, rounded half to even on 2^14 and saturated
       to 12 bits
   * - 45
     - output register

The switch-over loads directly from the rotator's outputs, which hold from edge 41 to the next symbol's edge
41, at least 56 cycles later. A symbol is output only after the previous output has ended, so the partial
sums of the previous symbol's last carrier are registered at edge 42 at the latest and read the old
coefficients at that edge. Only the partial-sum stage reads the coefficients.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - x, y
     - 12-bit
     - -2,048 to 2,047
   * - x + y
     - 13-bit
     - -4,096 to 4,094
   * - a, b of a side tap
     - 16-bit
     - -32,768 to 32,767
   * - a, b of the centre tap, (C, -S)
     - 16-bit
     - -16,384 to 16,384
   * - a + b
     - 17-bit
     - -65,536 to 65,534
   * - b - a
     - 17-bit
     - -65,535 to 65,535
   * - digit, stored as negative, 2 and 1 flags
     - 3 bits
     - -2 to 2
   * - row of t1
     - 17 bits and a carry-in
     - a or 2a, inverted for a negative digit
   * - row of t2 or t3
     - 18 bits and a carry-in
     - a multiple of a + b or b - a, inverted for a negative digit
   * - t1, t2, t3 of one tap
     - within the sums
     - abs at most 2^27
   * - partial sums
     - 30-bit
     - held modulo 2^30, offsets included
   * - exact sum of one component
     - 30-bit
     - abs at most 2 x 2^27 + 2^26 = 335,544,320, below 2^29
   * - sum / 2^14, rounded
     - 16-bit
     - -20,480 to 20,480
   * - output
     - 12-bit
     - -2,048 to 2,047

A side tap contributes at most 2^27 to one component and the centre tap less than 2^26. The partial sums
need only be exact modulo 2^30, because the final sum lies within 2^29 in magnitude.

.. list-table:: Filter registers
   :header-rows: 1

   * - Register
     - Bits
     - Written
   * - switch-over enable
     - 1
     - edge 41 of a complete, admitted symbol
   * - a, a + b, b - a of every tap
     - 3 x 16 + 2 x 3 x 17
     - edge 42, behind the switch-over clock gate
   * - second copies of bit 0
     - 9
     - edge 42
   * - window valid and start flags
     - 6
     - every cycle
   * - digits of x and y
     - 2 x 3 x 18
     - every cycle
   * - digits of x + y
     - 3 x 20
     - every cycle
   * - partial sums
     - 3 x 30
     - every cycle
   * - rounded results
     - 2 x 12
     - every cycle
   * - stage valid and start flags
     - 4
     - every cycle
   * - output register (``ce_valid``, ``ce_sym_start``, ``ce_index``, ``ce_i``, ``ce_q``)
     - 39
     - every cycle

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
     - ``ERR_INPUT``, the broken symbol is dropped with its carriers up to the next start, which raise nothing
       more, and a new start begins a new symbol
   * - a start captured less than 56 cycles after the previous symbol's edge 0
     - ``ERR_GAP``, the whole symbol is ignored: nothing is written, estimated or counted
   * - complete, and E - E_a >= N_a, where E_a and N_a are edge 0 and length of the last admitted symbol
     - admitted: output from edge E + 45
   * - complete, but E - E_a < N_a
     - dropped: written but not output, ``ERR_SHORT``, no estimate update, store validity cleared

Dropped symbols never change E_a and N_a, so two short symbols after a long one are both measured against the
long one's output. A dropped symbol has already written its pilots into the stores, so it clears their
validity.

A carrier with ``fft_sym_start`` set that the gap rule does not refuse always begins a new symbol, which takes
the register copies and moves the frame position, even when its index is not 0. Such a symbol is then dropped
at once. A valid carrier after a complete symbol's last carrier and before the next start sets ``ERR_INPUT``
and is discarded, but the completed symbol is still output, since its output is already scheduled. After a
core reset the input is also ignored for the 4 cycles after ``active`` rises, while the classifier fetches the
first two table entries, so the first symbol start that can be taken is captured 4 cycles after the core
becomes active. The gap rule measures from the last complete symbol, and a refused start is ignored with
everything up to the next start.

Frame position and symbol type
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports carry no frame marker. The frame position l is loaded from ``FRAME_POS`` at a symbol start only
when software has written ``FRAME_POS`` since the last load, and otherwise advances by one per symbol,
wrapping at ``frame_len`` of the copy in force, including a copy taken at that start (a loaded position at or
above it wraps to 0 at the next symbol). After a core reset the position is unknown until it is loaded, the
status shows ``POS_UNKNOWN``, and no store is written and no estimate is updated. In that state ``IN_FORCE``
bit 16 reads 0 and bits [15:8] hold no frame position. They count the symbol starts taken since the core reset
from 0, wrapping at ``frame_len``, and the testbench does not check them. A symbol is a P2 symbol when
l < ``p2_count``, a frame-closing symbol when ``closing`` is set and l = ``frame_len`` - 1, and a data symbol
otherwise.

Register copies
~~~~~~~~~~~~~~~

The core works from its own copies of the mode, gain, threshold and frame registers. It takes a full copy at
the first symbol start after its own reset, and later ones only at a symbol start after software has set the
apply bit. The interface specification, section Outcomes where requests meet, gives the edge at which a
start takes an apply or a position written near it. A reset of the register interface alone leaves the
copies, the frame position and the tracking as they were, and the status registers show the copies in force.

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
     - cleared at its start
     - kept
   * - admitted data symbol stored without mismatch
     - set
     - bit of its phase set

A data symbol updates the running phase when it is admitted, tracking is enabled, the position is known, the
lattice matches and CPS was valid at its start. The first data symbol after P2 and frame-closing symbols
therefore refreshes CPS and leaves the running phase as it was. It updates the kernel, whether or not CPS was
valid, when it meets the other conditions above, the valid bit of its own lattice phase was set at its start
and the solver's result is valid. Such an update commits the solver's kernel when its side taps pass the
significance test, and phase correction alone when they fail it. When all CS valid
bits are cleared, the kernel in force returns to identity, c = (1, 0, 0). The running phase is not changed by
a mode change. While tracking is disabled, the running phase and residual are 0, nothing is written to CPS
or CS, and the output equals the input.

Latency ledger
--------------

Cycle 0 is the edge at which the input register captures the symbol's last carrier, and a register written
at edge N is written in the cycle in which ``eos_timer`` is N - 1. The first corrected carrier is in the
output register at edge 45 in every mode, pilot pattern and class of the last carrier, and carrier k at edge
45 + k. The depth never depends on the data. Release 1.0 put the first carrier at edge 44.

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
   * - Loop gain
     - 24
   * - Running phase, sine and cosine
     - 25 to 27
   * - Least-squares sums closed
     - 15
   * - Kernel solve, beside the CORDIC
     - 16 to 37
   * - Coefficient rotation
     - 38 to 41
   * - Switch-over register, every tap at once
     - 42
   * - Tap products and partial sums
     - 43
   * - Exact sum, round half to even and saturate
     - 44
   * - Output register
     - 45

The requirement allows 52 edges, so 7 remain in reserve. Release 1.1 gives the solve four more edges and
the rotation two more than release 1.0. With them, four multiply-accumulate lanes replace the solver's
eight, and one pair of real multipliers replaces the rotator's four products a side tap. The filter no
longer has distribution copies, because it recodes the carrier and needs one copy of each coefficient only.
It forms its partial sums in one edge and the exact sum with its rounding in the next, so its part of the
chain takes four edges where release 1.0 took nine. No register between the pilot accumulators and the tap
multipliers drives more than 16 loads, counted through buffers and inverters.

The symbol buffer streams the symbol so that carrier 0 reaches the centre of the filter's window at edge 42.

The ledger is the same at both core clocks. Release 4.0 closes the chain at 7.954 ns without an added edge,
because release 3.1's RTL met that period in every logic class after the flow's repair. The first corrected
carrier therefore stays at edge 45, 7 of the 52 edges remain in reserve, and no event that follows a
symbol's end moves.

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
no earlier than edge 57 + 2w, well after the current symbol's word w has been read.

Macro pins and capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each wrapper takes a memory enable, a write enable and a read enable and passes them unchanged to
``A_MEN``, ``A_WEN`` and ``A_REN``, beside the address, data and mask. Its capture register loads ``A_DOUT``
at the edge after one at which the read enable was set.

From release 4.0 every input pin of SB0 to SB3, CS0, CS1 and CPS (``A_MEN``, ``A_WEN``, ``A_REN``,
``A_ADDR``, ``A_DIN`` and ``A_BM``) is driven straight from a register. Each of these registers loads one
edge early from the next state of the signals that formed its pin in release 3.1, so the pin carries release
3.1's value in every cycle. The address registers load only for an access and the data and mask registers
only for a write, each macro's behind its own clock gate. The address is compared with release 3.1's only
while ``A_MEN`` is high, and the data and mask only while the macro writes, because the macro ignores them at
other times.

CPT's inputs are still formed by logic, as in release 3.1. Its enables and address depend on the register
interface's table access, whose registers are clocked by ``axi_clk``. Loading them one ``core_clk`` edge early
would need the phase of ``axi_clk`` in the core domain, which is a new crossing between the domains. CPT's
inputs keep 0.94 ns of setup at the slow corner, and they set the upper bound of the 256x16 lead window
there. This stands open (design review, R94).

.. list-table:: Checks of the macro pins
   :header-rows: 1

   * - Check
     - Holds
     - Seen to fail on
   * - ``make compare-macro-pins``
     - every macro pin in every cycle of every case against release 3.1's RTL, the address only while
       ``A_MEN`` is high, the data and mask only while the macro writes
     - a copy whose bank address comes one cycle late (``make compare-macro-pins-fails``)
   * - ``make check-macro-inputs``
     - every macro input bit of the synthesized netlist driven by a flop output or a constant
     - 156 bits of release 3.1's netlist, and CPT's 11 bits in release 4.0

``make check-macro-inputs`` therefore fails on release 4.0 until CPT's inputs are registered.

The capture register of each used ``A_DOUT`` bit of the six 1024x64 macros is placed by the flow on the free
site nearest its pin, outside the halo, before global placement (``flow/capture_registers.tcl``, with
``CAPTURE_REGISTER_MACROS`` set to 1024x64). The read net is then a stub without a buffer. The 256x32 and
256x16 reads keep 1.3 and 1.8 ns of setup, and placing their capture registers at their pins deepened the
register tree by 0.35 ns in a trial layout, because CPT sits in the top-left corner. Those registers are
left to the placer. Every capture register stays behind the clock gate of its read enable and never loads in
every cycle (design review, R88).

SRAM clock lead
~~~~~~~~~~~~~~~

Every SRAM clock pin takes ``core_clk`` ahead of the registers. The register tree is built without the SRAM
clock pins, and they are then clocked from a branch of their own: one buffer beside the ``clk`` pin drives
eight chains of buffers, one to each macro. The flow chooses each chain's length and buffer size on the timer
for a lead over the registers' mean arrival at the slow corner of 1.1 ns at the 1024x64 macros and 0.6 ns at
the 256x32 and 256x16 (``SRAM_CLOCK_LEAD``), and each chain lands where its buffers allow. The lead adds to
the margin of the read paths and covers most of the hold time of the macro inputs. The lead of a macro over a
register is the arrival of the clock's rising edge at the register's clock pin minus its arrival at the
macro's ``A_CLK``, both late arrivals from the clock port in func mode, with propagated clocks and the
constraints' derates. At every corner the lead of each macro over every ``core_clk`` register must lie in the
window of the macro's size below. A negative bound means that the macro may take the clock after the
registers. The skew of each clock, the spread of the same arrivals over its register clock pins alone, must
not exceed 0.20 ns at any corner.

.. list-table:: SRAM clock lead over every core register, by macro size
   :header-rows: 1

   * - Corner
     - 1024x64 (ns)
     - 256x32 (ns)
     - 256x16 (ns)
   * - slow
     - 0.80 to 5.30
     - -0.65 to 5.00
     - -0.85 to 2.10
   * - typical
     - -2.60 to 3.95
     - -3.50 to 2.90
     - -3.60 to 3.00
   * - fast
     - -4.50 to 2.40
     - -5.10 to 1.70
     - -5.15 to 1.75

The windows are derived by ``make lead-window`` (``flow/lead_window.py``) from a layout and sign-off's timing
of it. At each corner the lower bound of a size is the largest, over its macros, of the lead to the latest
register minus the worst setup slack of the macro's reads. That is the lead that the reads need, with the
early derate on the capture clock included, since sign-off's slack includes it. The upper bound is the
smallest, over the same macros, of the lead to the earliest register plus the smaller of two slacks: the
worst hold slack of the reads and the worst setup slack into the macro's inputs. Both bounds are rounded
inward to 0.05 ns. The windows above come from release 4.0's layout (run 54).

Three bounds bind. At the slow corner the 1024x64 reads need 0.76 ns. At the fast corner the hold of the
1024x64 reads allows up to 2.40 ns and the hold of CPS's reads up to 1.75 ns. At the slow corner CPT's inputs,
which are formed by logic from the AXI domain, allow up to 2.13 ns. The 1024x64 clock to ``A_DOUT`` is 7.27 to 7.58 ns at the slow corner over
the Liberty's load range, and with about 0.55 ns of setup at the capture register (a scan flop) and 0.27 ns of
uncertainty a read needs 8.09 to 8.40 ns before its net, more than the 7.954 ns period. At the fast corner the
same arc is 2.67 to 2.80 ns, and the lead is taken one for one from the hold of the read data at the
capture registers. The 256x32 and 256x16 macros take 5.13 and 4.99 ns at the slow corner and 1.88 and
1.83 ns at the fast corner, so their reads need no lead and their windows reach below zero.

``make check-clocks`` measures both on the final layout, on parasitics extracted and scaled for each corner
as for the hand-off views, and fails over either bound. It reads the bounds from ``CLOCK_SKEW_LIMIT`` and
``SRAM_CLOCK_LEAD_SLOW``, ``_TYP`` and ``_FAST`` in ``flow/config.mk``, which give each size with its lower
and upper bound. Release 4.0's skews and leads on its final layout are given in the README and in the
record of that layout's run.

Window of releases 1.1 to 3.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Up to release 3.1, at 9.943 ns, one window held every macro.

.. list-table:: SRAM clock lead over every core register, releases 1.1 to 3.1
   :header-rows: 1

   * - Corner
     - Lead (ns)
   * - slow
     - 0.40 to 1.20
   * - typical
     - 0.25 to 0.75
   * - fast
     - 0.15 to 0.50

The window was centred on a lead of 0.8 ns at the slow corner. There the 1024x64 macro's clock to ``A_DOUT``
takes 7.76 ns with the late derate, and the capture register needs 0.33 ns of setup and 0.27 ns of
uncertainty, so without a lead 1.58 ns of the period remain for the output net, the capture register's
enable multiplexer and the spread of the clock arrivals. Release 1.1's worst read path, from SB2 into
``u_symbol_buffer.u_sb2.rdata[44]``, spends 1.53 ns there and has 0.40 ns of slack at a lead of 0.45 ns, so
it fails without the lead. At the lower bound of 0.40 ns such a path keeps about 0.35 ns. The macro inputs
need 0.5 to 1.4 ns of hold at the slow corner against about 0.3 ns of clock to output, and each input whose
hold the lead does not cover needs delay cells. A lead is taken one for one from the setup of the macro
inputs and from the hold of the read data at the capture registers. In release 1.1 these keep at least
2.81 ns at the slow corner (``A_WEN`` of CPT, at a lead of 0.50 to 0.69 ns) and 1.57 ns at the fast corner
(CPS, at 0.29 to 0.35 ns), so the upper bound of 1.20 ns, as far above 0.8 ns as the lower bound is below
it, leaves more than 2 ns and 1.3 ns on them. The lead is made of stages of the tree, whose delay follows
the corner as the insertion delay does. In release 1.1 the register insertion delay at the typical and fast
corners is 0.62 and 0.41 times that at the slow corner, and the other two windows are the slow corner's
scaled by these ratios and rounded.

Neither earlier release was built for the window. Releases 1.1 and 1.2 were measured on the layouts of
their recorded runs 17 and 20, release 2.0 in run 28, release 3.0 in run 40 and release 3.1 in run 45:

.. list-table:: Register clock skew and macros outside the window, by ``make check-clocks``
   :header-rows: 1

   * - Release
     - ``core_clk`` skew, slow, typical, fast (ns)
     - ``axi_clk`` skew (ns)
     - Macros outside the window
   * - 1.1
     - 0.191, 0.122, 0.072
     - 0.025, 0.021, 0.016
     - CS1, SB0, SB1 and SB2 at every corner
   * - 1.2
     - 0.846, 0.536, 0.360
     - 0.152, 0.101, 0.065
     - all eight at every corner
   * - 2.0
     - 0.135, 0.097, 0.084
     - 0.068, 0.048, 0.030
     - none
   * - 3.0
     - 0.146, 0.090, 0.064
     - 0.032, 0.034, 0.030
     - none
   * - 3.1
     - 0.182, 0.116, 0.086
     - 0.114, 0.067, 0.034
     - none

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, 10 MHz channel
     - Period, 8 MHz channel
     - Domain
   * - ``core_clk``
     - ``clk``
     - 7.954 ns (125.71 MHz)
     - 9.943 ns (100.57 MHz)
     - everything but the register interface
   * - ``axi_clk``
     - ``axi_aclk``
     - 15.908 ns
     - 19.886 ns
     - AXI4-Lite slave and its registers

The block is closed at 125.71 MHz for the 10 MHz DVB-T2 channel, and the same macro serves the 8 MHz channel
at 100.57 MHz. The constraints give the core period as the exact 7.95454 ns rounded down and the AXI period
as exactly twice it, so that the timer keeps the rising edges of the two clocks aligned. The setup
uncertainty is 0.27 ns and the hold uncertainty 0.05 ns. At 100.57 MHz every setup, recovery and clock
gating check has 1.99 ns more slack. Hold, removal, the SRAM clock lead window and the hold arcs of the
ports do not depend on the period, so the timing at 7.954 ns covers both clocks. The port budgets are the
same in nanoseconds at both clocks (integration notes, section Port budgets). Releases 1.0 to 3.1 were closed
at 100.57 MHz alone.

``axi_aclk`` is ``clk`` divided by two outside the block, with rising edges on alternate ``clk`` edges. The two
clocks are related, and every path between them begins or ends on a register beside the register interface.
Skew between the two clock pins must stay within 150 ps either way, and that skew is added to the uncertainty
between the clocks in both directions, in both modes and at every corner. The chip balances each clock pin to
the registers behind it (integration notes, section Clocks), so the ``axi_aclk`` tree is built to the insertion
delay of the ``clk`` registers: a chain of buffers at the ``axi_aclk`` pin, set after routing, brings the AXI
registers to the core registers' mean arrival, and the two pins' balance offsets differ by at most 0.05 ns at
every corner. A chip tree that reaches each pin at its own offset then keeps the pins within the 150 ps that
the crossings are timed with.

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
     - 7.954 ns and 15.908 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - shift
     - ``constraints/shift.sdc``
     - both 40 ns (25 MHz), in phase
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
       filter in cycle 41 - hl + j.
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
while the current symbol's word w is read no later than cycle 37 - hl + 2w. The read is therefore ahead of
the overwrite by at least 23 + hl cycles. Release 4.0 adds no edge to the ledger, so this margin is release
3.1's, in cycles of either core clock.

Timing at 125.71 MHz
--------------------

Release 3.1's RTL was first synthesized and laid out unchanged with the constraints at 7.954 ns (run 48).
Synthesis gave 46,178 cells and estimated the clock missed by 0.02 ns, at CS0's read. The setup endpoints
of the slow corner are counted below by path class, at first placement (placement parasitics, ideal clocks,
before timing repair, ``make -f flow/flow.mk layout-path-classes``), after the tree and the flow's repair
(the same script at stage ``4_cts``) and on the routed layout by sign-off (``flow/slack_classes.py`` on its
timing table). A class takes a path by its endpoint, or by its startpoint for reads and ports. The reads
start at ``A_DOUT``, and the solver, derotator, sine and cosine and tap classes end in the kernel solver,
derotator, phase tracker and deconvolution filter.

.. list-table:: Release 3.1's RTL at 7.954 ns, worst setup slack (ns) and failing endpoints, slow corner
   :header-rows: 1

   * - Class
     - First placement
     - After the tree
     - Routed, sign-off
   * - SRAM reads into the capture registers
     - -1.307, 320
     - -0.399, 227
     - -0.193, 85
   * - SRAM inputs
     - +2.130
     - +0.411
     - +1.397
   * - Solver lanes
     - -2.387, 278
     - +0.179
     - +0.121
   * - Derotator multiplier
     - -1.155, 24
     - +0.165
     - +0.615
   * - Sine and cosine, phase tracker
     - -0.540, 21
     - +0.282
     - +0.545
   * - Tap products and sum
     - -1.728, 57
     - +0.159
     - +0.546
   * - Ports
     - +1.385
     - +1.407
     - +2.402
   * - Others
     - -0.966, 71
     - +0.185
     - +0.670

At first placement the logic classes miss by up to 2.4 ns, because their select and operand nets are not
yet buffered and no cell is sized for speed. The flow's repair after the tree meets every logic class, and
sign-off passes all of them on the routed layout, the solver's lanes with the least margin (+0.121 ns from
``step_now`` into the significance test's accumulator). The reads alone fail. After the tree they spent
0.14 to 0.51 ns after ``A_DOUT``, through a buffer that the output's capacitance limit called for and a net
across the filter or estimator area (SB0 and SB2 0.51 ns, SB1 0.31, SB3 0.27, CS0 0.21, CS1 0.14), and the
load of that net lengthened the clock to ``A_DOUT`` to 7.73 to 7.98 ns with the late derate. The leads were
0.52 to 0.85 ns. CPS and CPT kept 2.5 and 0.8 ns.

No edge was therefore added. The changes act on the read class alone. The capture registers of the 1024x64
macros stand at their pins (section Macro pins and capture registers), which takes the time after
``A_DOUT`` to under 0.01 ns and brings the clock to ``A_DOUT`` back towards its light-load value, expected to
gain 0.5 to 0.7 ns on SB0 and SB2 and about 0.4 ns on CS0 and CS1. The SRAM clock chains are aimed by macro
size. Every other macro input comes from a register, which the input class did not need (+1.4 ns) but which
sets the lead window's upper bound at the inputs' setup. Release 4.0's layout (run 54) reads as follows.

.. list-table:: Release 4.0 at 7.954 ns, worst setup slack (ns) and failing endpoints, slow corner
   :header-rows: 1

   * - Class
     - First placement
     - After the tree
     - Routed, sign-off
   * - SRAM reads into the capture registers
     - -0.315, 320
     - +0.057
     - +0.508
   * - SRAM inputs
     - +2.658
     - +1.126
     - +1.450
   * - Solver lanes
     - -1.254, 274
     - +0.526
     - +0.690
   * - Derotator multiplier
     - -1.550, 16
     - +0.494
     - +0.833
   * - Sine and cosine, phase tracker
     - -0.452, 22
     - +0.639
     - +0.744
   * - Tap products and sum
     - -2.314, 59
     - +0.193
     - +0.600
   * - Ports
     - +1.550
     - +1.588
     - +2.433
   * - Others
     - -1.342, 116
     - +0.313
     - +0.828

At first placement, with ideal clocks and the registers at the pins, every 1024x64 read misses by 0.32 ns
with no time after ``A_DOUT``, which the lead then covers. After the tree every class of both layouts is
within 0.4 ns (5% of the period) of meeting it, and the routed layout meets every class with at least
0.50 ns. The worst input is CPT's write enable from the classifier's fetch register.

Release 4.0 is synthesized without the rewrites that the equivalence tool finds hardest (R97). The netlist
of the default build, laid out as the same RTL (run 51), met every class with +0.335 ns and a skew of
0.191 ns, but the tool left 174 of its compare points undecided after an hour.

Release 4.2's layout (run 63) meets every class at sign-off, counted the same way: the reads +0.342 ns (CS0),
the SRAM inputs +1.421 ns (CPT's read enable), the solver lanes +0.692 ns, the derotator +0.745 ns, sine and
cosine +0.799 ns, the taps +0.435 ns, the ports +2.504 ns and the others +0.766 ns. Its tree's leaves aim at a
clock slew of 100 ps, and its ``axi_aclk`` tree reaches the AXI registers within 0.05 ns of the core
registers' mean arrival at every corner (section Clocks, resets and modes), so the paths between the two
clocks see nearly the same tree delay at both ends. Hold is +0.098 ns at the fast corner, with 177 hold
cells added after routing.

Floorplan
---------

The die is an L, drawn as a square of side 2,488 um with its upper-right quarter, above and to the right of
the corner at (1,244, 1,244), cut away for the FFT engine. The notch has no rows, cells, wires or supply
straps. The core lies 20 um inside every edge of the L. Utilization is the standard-cell area plus the macro
area over the L core's own area, and it is 53% at the first placement, with scan flops and port buffers in,
before the clock tree and repair.

The outline follows from the area measured at the first global placement of the frozen RTL. With half-side h
and core margin m = 20 um, the L core is (h - 2m)(3h - 2m). ``make -f flow/flow.mk layout-side`` reads the
standard-cell and macro areas from the metrics of that placement, solves for the smallest whole h that
gives 53%, and compares the result with the smallest side at which the macro arrangement below still fits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at the first global placement, scan flops, tie cells and port buffers in
     - 692,820 um2
   * - Six 1024x64 macros, one 256x32, one 256x16
     - 1,661,293 um2
   * - L core for 53%
     - 4,441,717 um2
   * - Half-side h from (h - 40)(3h - 40), rounded up
     - 1,244 um
   * - Smallest side for the macro arrangement
     - 2,322 um
   * - Die side (``DIE_SIDE`` in ``flow/config.mk``)
     - 2,488 um
   * - L core at that side, and utilization
     - 4,445,168 um2, 52.96%

The outline was fixed after the RTL of release 1.1 was frozen at commit ``e00e5c7``. The side for the macros
is smaller than the side for the area, so utilization sets the outline. Release 1.0 had a side of 2,686 um,
because its 71,948 synthesized cells placed in 1,093,299 um2. Release 1.1 has 41,514 cells, and its die is
14% smaller in area with the same macro arrangement and pin edges. Release 1.2, an ECO on release 1.1's
layout, filled 57.5% of the L core with 50,001 synthesized cells. Release 2.0, whose RTL was frozen at commit ``9490ea9``, is laid out again from
synthesis in the same outline, with every pin where release 1.1 has it, and its 45,745 cells with the spare
cells fill 54.95% of the L core at first placement. Release 3.0, laid out again from synthesis of release 2.1's
RTL with clock gates in place of enable multiplexers, fills 54.82% with 44,593 cells. Release 3.1, with the
RTL clock gates and enables of its power changes, fills 54.95% with 45,025 cells.

``flow/floorplan.py`` writes the macro places from the side and the pins from the pin order file, and
``flow/floorplan.tcl`` applies them after the die is made. Each macro is found by its master and instance
name and fixed in place, every macro gets a keep-out, the rows are cut back at the inner corner, and a
placement blockage and a routing obstruction on every layer cover the notch. On Metal3, the layer of the
notch pins, the obstruction starts one spacing inside the notch, because the router reads a pin that abuts
an obstruction as a short.

.. list-table:: Macro places at a side of 2,488 um (die coordinates)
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
     - 887.54 to 1,224
     - R0
     - down, into the filter area
   * - SB1
     - ``u_symbol_buffer.u_sb1``
     - 1,683.52 to 2,468
     - 20 to 356.46
     - MX
     - up, into the buffer area
   * - SB3
     - ``u_symbol_buffer.u_sb3``
     - 1,683.52 to 2,468
     - 887.54 to 1,224
     - R0
     - down, into the buffer area
   * - CS0
     - ``u_kernel_estimator.u_cs0``
     - 439.52 to 1,224
     - 2,131.54 to 2,468
     - R0
     - down, into the estimator area
   * - CS1
     - ``u_kernel_estimator.u_cs1``
     - 20 to 356.46
     - 1,244 to 2,028.48
     - R90
     - right, into the estimator area
   * - CPS
     - ``u_cpe_estimator.u_cps``
     - 1,105.22 to 1,224
     - 1,244 to 1,660.64
     - R270
     - left, into the estimator area
   * - CPT
     - ``u_classifier.u_cpt``
     - 40 to 276.80
     - 2,349.22 to 2,468
     - R0
     - down

Each macro keeps its distance to the edges of the L that it stands against, so the arrangement scales with
h. The filter area between SB0 and SB2 is 531 um high and holds the capture registers of SB0 and SB2, the
filter and the output registers. The middle of the lower arm, from x 804 to 1,684, holds the register
interface and the read pipeline from SB1 and SB3. The upper arm's interior holds the estimators and reaches
the lower arm through the opening between SB2 and CPS, which is h - 943.26 um wide (300.74 um at 2,488 um,
against 399.74 um in release 1.0). CS1's top and CS0's bottom are h - 1,140.94 um apart (103.06 um). Every
macro keeps a 10 um placement keep-out, no two macros are closer than 20 um, and no pin edge faces another
macro.

The narrower opening was judged at global route before the side was fixed. In the layout of run 15 the
global route exceeded the router's derated capacity by 89 tracks on 83 gcell edges, and by 76 tracks on 71
edges after the timing repair. No edge was short of tracks.

.. list-table:: Pin fields
   :header-rows: 1

   * - Interface
     - Edge
     - Field (um)
     - At 2,488 um
   * - FFT input
     - the notch's inner vertical edge, x = h
     - y from h + 450 to 2h - 400, between CPS and CS0
     - y 1,694 to 2,088
   * - Carrier output
     - left edge
     - y from 400 to h - 400, beside the filter area
     - y 400 to 844
   * - AXI4-Lite, clocks, resets, scan
     - bottom edge
     - x from h - 350 to h + 350
     - x 894 to 1,594

Every pin stays where release 1.1's final layout has it, because the chip routes to those pins. In release
1.1 the FFT and carrier pins were placed in bit order from the lowest y, at the widest pitch on a 0.42 um
grid that fits the field (10.08 um and 11.34 um at 2,488 um), centred in it, and the pin placer placed the
bottom pins within their field. ``flow/pin_order.py`` wrote ``flow/pins_release_1_1.csv`` from that
release's final DEF, and ``flow/floorplan.py`` places every pin at its centre in that file, on its layer,
with release 1.1's shapes (Metal3 pins 0.8 um deep and 0.2 um wide, Metal2 pins 0.2 um wide and 0.72 um
deep). ``make check-pins`` compares the pins of a DEF with the file (edge, centre and layer) and fails on
any difference. Since every pin is fixed, the flow skips its placement without pins, so
``flow/first_placement.tcl`` runs a first global placement, from which the spare cells and the scan chains
take their places.

Each input and output port has one buffer between its pin and the logic, except the two clock ports, which
feed their trees. ``flow/port_buffers.tcl`` inserts these buffers before global placement and puts each on
the free row site nearest its pin, within 100 um of it, fixed for global placement only so that repair and
legalization can still size and move it. ``scan_mode`` is held by case analysis, so the repair leaves all of
its loads on the port net. ``flow/buffer_scan_mode.tcl`` therefore splits them by place into groups of eight
behind their own buffers, with one root buffer beside the pin. ``make check-floorplan`` fails a port cell
more than 60 um from its pin (``PORT_BUFFER_DISTANCE``). ``make -f flow/flow.mk layout-ports`` on the final
DEF of run 15 measured the distance from each pin to its port cell along x plus y:

.. list-table:: Port buffers in run 15
   :header-rows: 1

   * - Pin group
     - Ports
     - Median (um)
     - Largest (um)
   * - FFT input, notch
     - 39 inputs
     - 31.9
     - 42.1
   * - Carrier output, left edge
     - 39 outputs
     - 27.5
     - 42.8
   * - Bottom edge, inputs without the two clocks
     - 77 inputs
     - 28.3
     - 45.1
   * - Bottom edge, outputs
     - 49 outputs
     - 28.4
     - 45.6
   * - All inputs
     - 116
     - 28.7
     - 45.1
   * - All outputs
     - 88
     - 28.3
     - 45.6

No port net carries an antenna diode, and the router's antenna repair placed two diodes in the whole
layout, both on internal nets. Release 1.0 left the port buffers to global placement, which put the
input buffers 381 um from their pins at the median and up to 1,400 um, and 16 port nets needed a diode.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5 straps over the rows and
across the macros' Metal4 supply stripes, and vertical TopMetal1 straps, which are the block's supply pins.
``flow/pdn.tcl`` draws every layer of the grid at a fixed pitch from the core's edge, so the pitch does not
change with the side and only the number of straps does. The TopMetal1 straps are 4 um wide at a 37.8 um
pitch for each net, with ``VDD`` and ``VSS`` 18.9 um apart, and the Metal5 straps are 2 um wide at the same
pitch. Over the upright macros Metal5 runs at a 15 um pitch across their Metal4 stripes. On CS1 and CPS,
whose Metal4 stripes run horizontally, the TopMetal1 straps join the stripes by via stacks. Nothing is drawn
on TopMetal2. At 2,488 um the block has 64 ``VDD`` straps and a short one beside CPT, and 65 ``VSS`` straps.
Of these, 32 of each net and the short one run up the upper arm. The chip feeds the straps where its
TopMetal2 straps cross them, at 576 ``VDD`` and 582 ``VSS`` points with the chip grid that the Dubhe-CPE
integration notes assume in their section Power.

Size
----

Each unit was synthesized alone by ``make unit-size`` with the block's synthesis script at the slow corner,
with ``KERNEL_TAPS`` = 3. The counts are standard cells only, without the SRAM macros. Release 1.0 was
measured at commit ``5d8e9c3``, whose RTL is that of release 1.0, and release 1.1 at commit ``e00e5c7``.
Release 1.2 was measured on its patched copy of release 1.1's sources, and release 2.0 by ``make unit-size``
at commit ``9490ea9``, whose RTL is that of release 2.0. The test is measured alone too (``dubhe_kernel_test``,
3,575 cells in release 2.0 and 7,636 in release 1.2) and is counted inside the kernel solver.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Unit
     - Plan's estimate
     - Release 1.0 alone
     - Release 1.1 alone
     - Release 1.2 alone
     - Release 2.0 alone
   * - Register interface
     - 1,500
     - 1,230
     - 1,230
     - 1,287
     - 1,287
   * - Core control
     - 700, with the input stage
     - 687
     - 687
     - 699
     - 699
   * - Input stage
     -
     - 383
     - 383
     - 383
     - 383
   * - Pilot classifier
     - 1,500, with the derotator
     - 2,211
     - 2,211
     - 2,211
     - 2,211
   * - Derotator
     -
     - 3,335
     - 2,599
     - 2,599
     - 2,599
   * - CPE estimator
     - 3,000
     - 3,704
     - 2,752
     - 2,752
     - 2,752
   * - Phase tracker
     - 2,500
     - 4,178
     - 3,483
     - 3,483
     - 3,483
   * - Kernel estimator
     - 6,000
     - 7,826
     - 5,743
     - 6,192
     - 6,173
   * - Kernel solver
     - 4,500
     - 18,604
     - 7,762
     - 15,365
     - 11,414
   * - Coefficient rotator
     - 3,500
     - 10,355
     - 2,754
     - 2,834
     - 2,834
   * - Symbol buffer
     - 1,500
     - 1,896
     - 1,894
     - 1,894
     - 1,894
   * - Deconvolution filter
     - 6,500
     - 16,271
     - 8,924
     - 8,924
     - 8,924
   * - Sum of the units
     - 31,300
     - 70,680
     - 40,422
     - 48,623
     - 44,653
   * - Whole block
     -
     - 71,948
     - 41,514
     - 50,001
     - 45,745

In release 1.2 the kernel solver holds the significance test with its three multipliers, which doubles
it, and the kernel estimator holds the target-energy squarer and accumulators. Release 2.0 shares the test's
arithmetic as the step table gives it, and the block falls to 45,745 cells, 745 over the target of 45,000
for the block (the test at most 3,486 cells above release 1.1). Four measured attempts were made, each
bit-exact with release 1.2 in every case: the reviewed table, 46,309 cells; a radix-4 multiply-accumulate
unit with the u registers as a chain, 45,842; the side taps read at the clipper's input and selects
registered a cycle ahead, 45,718; and the Dh, M and square registers removed, 45,745 cells but 2,576 um2
less area, since flops are the largest cells after the scan swap. With the test replaced by a stub that
keeps its inputs, the rest of the block is about 42,120 cells, which leaves about 2,880 for the test. The
test's floor is its 26 x 17 product at every edge from 34 to 37, where the side taps arrive (about 1,300 to
1,600 cells), the serial multiplier (about 500), the shift of E_t (about 220) and its 293 registers.
Small edits move the block's synthesis by about 100 cells and 2,500 um2 outside the test. The first
placement of release 2.0 reads 54.95% of the L core, inside the floorplan check's 53 +- 2%.

The kernel solver stays above its share because four lanes are the fewest that form its 69 products in 20
cycles. Its four 12 x 13 multipliers take about 2,550 cells, the operand multiplexers about 1,000 and the
normalization about 1,000, and it holds 604 registers. Eight lanes in the new timing gave 18,577 cells, four
lanes 9,301, clock gates with a shared scaler and clipper 8,109, and the one-hot cycle register 7,762.

The filter forms nine real products a carrier, about 1,000 partial-product bits, and the library has no
full-adder cell. Four products a tap on radix-4 digits gave 10,484 cells, on radix-8 digits 9,684, three
products a tap 9,048, and 8,924 once the delay line was removed. The filter meets the 16-load rule with one
register of each coefficient, because it recodes the carrier and a coefficient bit drives at most 13
selectors, plus the scan input of the next flop.

The phase tracker holds the 24 x 8 gain product, two 33-bit normalization shifters, the CORDIC's shifters
and adders, the table of 257 values and the register copies that the 16-load rule needs. One table read
twice gave 4,017 cells, the 18-bit CORDIC 3,924, the error formed where it is read 3,700, and the removal of
the fold registers 3,483. A gain multiply over two edges gave 3,328 cells but broke the 16-load rule in the
block. The classifier, the input stage and the symbol buffer were not reworked, apart from the buffer's
streaming cycle.

``KERNEL_TAPS`` = 3 is the value nearest 31,000 cells. The solver and the rotator do not support four or
five taps.

Release 4.0 synthesizes at 7.954 ns. Release 3.1's RTL gives 46,178 cells there against 45,025 at 9.943 ns,
since synthesis sizes and restructures for the shorter period, and release 4.0's RTL 47,766 by sign-off's
count with 5,516 registers, of which 350 drive the macro inputs. Synthesis leaves out the rewrites that the
equivalence tool cannot decide (R97). Release 4.2's RTL gives 47,763 cells with 5,522 registers (run 63). The
locked ceiling is 62,000 cells.

Power
-----

The block's power is sign-off's analysis of the final layout at the workload: func mode, the typical corner
(1.20 V, 25 C), the typical extraction of the routed layout, and the activity of every pin from sign-off's
simulation of the testbench's ``workload`` run. That run streams 26 1K, 12 2K, 11 4K and 8 8K symbols in
about 151,600 cycles, with ``KERNEL_SIG`` written to 0 before the first apply, so every valid kernel is
applied. The activity window, which is the time base of every figure below, is the whole run: 153,687 cycles
of ``clk``, 1,222,427 ns at 7.954 ns and 1,528,265 ns at 9.943 ns. Release 2.1 draws 28.07 mW (run 32),
release 3.0 24.98 mW (run 40) and release 3.1 22.50 mW (run 45), all at 100.57 MHz. Release 4.0 draws
29.57 mW at 125.71 MHz (run 54) and 23.66 mW at 100.57 MHz on the same layout (``make power-figures``),
release 4.1 29.07 mW at 125.71 MHz (run 58) and 23.26 mW at 100.57 MHz (run 61), and release 4.2 29.44 mW at
125.71 MHz (run 63) and 23.55 mW at 100.57 MHz (run 66).

Release 3.0 kept release 2.1's RTL and recovered power in synthesis and layout. Synthesis turns every timed
register enable into a clock gate of the kit's scan clock gate, in sets of up to eight registers, and the
layout flow makes cells with more than 0.2 ns of setup slack smaller after the tree is built and takes for
each SRAM clock chain the one of least drive within 0.1 ns of its aimed lead. That left 894 registers on the
free-running ``clk`` and missed the target of 23.86 mW (85% of release 2.1).

Release 3.1 cuts the activity in the RTL, from the causes that release 3.0's register activity list names
(below), and keeps release 3.0's function at every port in every cycle:

- Rarely changing registers sit behind RTL clock gates opened by the causes of their change: the derotator's
  48 sine and cosine copies (opened when a copy differs from its source), core control's symbol-event,
  status and timer registers, the pilot classifier's table, access and lattice-check registers, its rank
  copy and the top bits of its power check, the coefficient rotator's status pulses, and the register
  interface's table request, read response and write response.
- The carrier path's data registers hold while their stage has no carrier: stage 1 and the classified
  carrier in the input stage, the derotator's result, the symbol buffer's output and the filter's data
  path, each behind one gate of its stage's valid. The symbol buffer's output loads its zero once after a
  symbol's last carrier and then holds, since the filter's window reads that zero for the side tap.
- The CPE estimator's products take ``cl_xi`` and ``cl_xq`` ANDed with the registered pilot qualifier, and
  the kernel estimator's store value and window taps reach its regressors only for a scattered pilot, so
  those multipliers and their registers' inputs stand still between pilots. The kernel estimator's products
  load only after a job's operands, and the control flags of both estimators sit behind one gate each.

The SRAM clock pins stay ungated and no SRAM access changes, so both macro figures are release 3.0's. The
run record "Runs 43 to 47: release 3.1" gives each change's expected and measured saving.

Release 3.1 draws 22.50 mW at the workload, 2.47 mW below release 3.0 and inside the target of 23.86 mW. The
registers on the free-running ``clk`` fell from 894 to 182 and their clock pins from 3.17 to 0.66 mW, and the
tree ahead of the gates from 3.45 to 2.14 mW, while the registers and buffers behind the gates rose by 2.3 mW,
since the carrier path's gates are open in 88% of the cycles. The CPE estimator fell from 1.21 to 0.28 mW,
most of it in the multipliers that the isolated carrier no longer drives. The symbol buffer (6.04 mW, with
the four symbol banks' clock pins) and the deconvolution filter (5.48 mW), which handle every carrier, are
now the largest lines.

Release 4.0's target is release 3.0's 23.86 mW at the same energy per cycle, 29.82 mW at 125.71 MHz.
Release 3.1 at the same energy per cycle would draw 28.13 mW there, so the new registers in front of the
macros, the sizing for the shorter period, the tree and the hold cells had 1.69 mW between them. Release 4.0
draws 29.57 mW at 125.71 MHz, 1.44 mW above release 3.1's energy per cycle and 0.25 mW inside the target.
Compared at the same clock of 100.57 MHz (the tables below), release 4.0 draws 1.15 mW more than release 3.1:

- Combinational +0.70 mW. Synthesis at 7.954 ns gives 47,766 cells against 45,025, and the flow's power
  sizing after the tree finds less slack to give back. The deconvolution filter (+0.50 mW), the derotator
  (+0.34 mW) and the input stage (+0.13 mW) carry most of it.
- Sequential +0.54 mW. The 350 registers in front of the macros and their 14 gates load only for an access,
  and the rest is the register clock pins behind the gates (+0.14 mW) and the registers' data pins.
- Clock +0.49 mW. The tree ahead of the gates has 215 buffers against 177 (+0.41 mW), and its insertion delay
  is 1.82 ns at the slow corner. It now also reaches the gates of the capture registers in their strips along
  the 1024x64 macros' pin edges.
- Hold cells +0.02 mW (1,171 against 738), of which 8 lead to a macro input. Their count was not broken
  down further.
- Macro -0.57 mW. The macros' address, data and mask pins no longer move between accesses, and sign-off
  charges each pin's transitions to the macro. The access energy counted from the SRAM accesses is unchanged
  (9.64 mW), since every access is release 3.1's.

Release 4.1 draws 0.50 mW less than release 4.0 at 125.71 MHz (``make power-breakdown`` on run 58's layout
against release 4.0 rebuilt from its commit in run 57, which gave run 54's 29.57 mW). The clock network gives
0.36 mW: the ``clk`` tree's leaves aim at a clock slew of 100 ps, and its tree has 181 buffers ahead of the
gates against 215 (-0.28 mW) and 1,863 behind them against 1,882 (-0.14 mW), while the ``axi_aclk`` tree with
its chain has 50 buffers ahead of its gates against 25 (+0.05 mW). Combinational logic draws 0.22 mW less and
the registers 0.08 mW more, from a synthesis and placement of a netlist that differs in two units. The hold
cells are 930 against 1,171, and the macros and the SRAM accesses are release 4.0's. With release 4.0's flow
the same netlist drew 29.97 mW (run 57), since its tree came out larger (R95).

Release 4.2 draws 0.37 mW more than release 4.1 at 125.71 MHz (``make power-breakdown`` on run 63's layout
against run 58's, run 65), with the same SRAM accesses and a netlist that differs in two gates of the core
controller. The clock network gives 0.34 mW of it: the ``clk`` tree has 207 buffers ahead of the gates against
181 (+0.17 mW) and 1,862 behind them against 1,863 (+0.23 mW), while the ``axi_aclk`` tree with its chain has
27 buffers ahead of its gates against 50 (-0.07 mW). Combinational logic draws 0.06 mW more and the registers
0.03 mW less. The hold cells are 1,150 against 930 (+0.04 mW), and 23 of them, added by the repairs at the
tree and global routing steps, drive ``ce_*`` outputs directly. The tree builder's result moves this much
between near-identical netlists (R95); release 4.2 stays 0.38 mW inside the target of 29.82 mW.

At 125.71 MHz every line but leakage is 1.25 times its figure at 100.57 MHz. Release 4.0's idle power is
5.51 mW at 125.71 MHz (release 3.1: 4.06 mW at 100.57 MHz), and its workload with ``KERNEL_SIG`` at 198 draws
29.57 mW; release 4.2's are 5.39 and 29.44 mW (run 66).

``make power-breakdown SIGNOFF_OUT=<folder>`` breaks the figure down from a release's sign-off output folder
and writes the tables of this section to ``build/power/breakdown.rst``, with the same lines in
``build/power/breakdown.csv``. The tables are generated by that target from run 45's folder for release 3.1
and, for release 4.0, from the folder of ``make power-figures``' run at 100.57 MHz on run 54's layout
(``POWER_NEW_OUT``, which gives every table both releases and their difference), and are not edited. The
tables of release 3.0 against release 3.1 are those of this section at commit ``59acfe9``, and those of
release 2.1 against release 3.0 at commit ``d3f50e7``. The target runs the analysis again in OpenROAD on the same layout, parasitics and
activity, and fails unless that run gives sign-off's power for every instance. It also fails on a missing file
or figure and on a line that it cannot read.

.. list-table:: Power by sign-off's groups
   :header-rows: 1

   * - Group
     - Power (mW), Release 3.1
     - Power (mW), Release 4.0
     - Difference, power (mW)
   * - Internal
     - 15.126
     - 15.411
     - +0.285
   * - Switching
     - 7.362
     - 8.231
     - +0.868
   * - Leakage
     - 0.015
     - 0.017
     - +0.001
   * - Total
     - 22.504
     - 23.658
     - +1.154
   * - Clock
     - 4.856
     - 5.345
     - +0.489
   * - Sequential
     - 6.911
     - 7.448
     - +0.537
   * - Combinational
     - 6.811
     - 7.507
     - +0.696
   * - Macro
     - 3.926
     - 3.359
     - -0.567

Sign-off lists the power of every instance. The netlist is flat, and only registers, clock gates, macros and
the tie cells beside them carry their unit in their names. Every other cell takes the unit of the nearest named
cell by the net walk that places the spare cells (``flow/unit_walk.tcl``), breadth first from the named cells
over nets of at most 16 pins, never through a supply or clock net. The tree buffers sit on clock nets alone,
so the walk reaches none of them, and they make up the unattributed line. The spares line holds the spare
cells and their tie cells by name, and neither release uses any. The walk's choice between units moves with
each synthesis, so a unit line that no change touched can move by up to about 0.15 mW between releases
(design review, R83).

.. list-table:: Power by unit
   :header-rows: 1

   * - Unit
     - Cells, Release 3.1
     - Cells, Release 4.0
     - Power (mW), Release 3.1
     - Power (mW), Release 4.0
     - Difference, power (mW)
   * - Register interface
     - 1,625
     - 1,661
     - 0.144
     - 0.042
     - -0.102
   * - Input stage
     - 861
     - 1,199
     - 1.219
     - 1.346
     - +0.127
   * - Core control
     - 2,354
     - 2,503
     - 0.063
     - 0.032
     - -0.031
   * - Pilot classifier
     - 2,726
     - 3,136
     - 1.423
     - 1.466
     - +0.043
   * - Derotator
     - 2,636
     - 2,868
     - 1.054
     - 1.399
     - +0.345
   * - CPE estimator
     - 3,830
     - 3,691
     - 0.279
     - 0.310
     - +0.031
   * - Phase tracker
     - 2,839
     - 2,985
     - 0.214
     - 0.099
     - -0.115
   * - Kernel estimator
     - 8,891
     - 9,275
     - 1.761
     - 1.723
     - -0.038
   * - Kernel solver
     - 10,286
     - 10,251
     - 0.098
     - 0.093
     - -0.005
   * - Coefficient rotator
     - 4,101
     - 4,887
     - 0.280
     - 0.163
     - -0.117
   * - Symbol buffer
     - 2,835
     - 3,366
     - 6.036
     - 6.082
     - +0.046
   * - Deconvolution filter
     - 8,812
     - 10,041
     - 5.478
     - 5.979
     - +0.501
   * - Core reset synchronizer
     - 21
     - 71
     - 0.031
     - 0.039
     - +0.009
   * - AXI reset synchronizer
     - 38
     - 52
     - 0.015
     - 0.018
     - +0.003
   * - Spares
     - 630
     - 660
     - 0.073
     - 0.075
     - +0.001
   * - Physical cells
     -
     - 6
     -
     - 0.000
     -
   * - Unattributed
     - 2,114
     - 2,366
     - 4.337
     - 4.792
     - +0.455
   * - of which clock tree buffers
     - 1,967
     - 2,211
     - 4.337
     - 4.792
     - +0.455
   * - Total
     - 54,599
     - 59,018
     - 22.504
     - 23.658
     - +1.154

A tree buffer's switching power holds its output wire and the pins that it drives, and a clock gate's holds
its gated net. A buffer is ahead of the gates when no clock gate lies between it and its clock port. The SRAM
branches are the buffer chains that clock the macros (SRAM clock lead). The buffers and gates make up
sign-off's clock group exactly. A register's clock-pin power is part of its own internal power, in sign-off's
sequential group. The timer weights each conditional table of a clock pin by the probability of its condition
and adds the unconditional table at full weight.

.. list-table:: Clock network
   :header-rows: 1

   * - Part
     - Cells, Release 3.1
     - Cells, Release 4.0
     - Power (mW), Release 3.1
     - Power (mW), Release 4.0
     - Difference, power (mW)
   * - Tree buffers with their wire, clk, ahead of gates
     - 177
     - 215
     - 2.141
     - 2.551
     - +0.411
   * - Tree buffers with their wire, clk, SRAM branches
     - 17
     - 17
     - 0.279
     - 0.280
     - +0.000
   * - Tree buffers with their wire, clk, behind gates
     - 1,673
     - 1,882
     - 1.732
     - 1.819
     - +0.087
   * - Clock gates, clk
     - 256
     - 269
     - 0.514
     - 0.539
     - +0.025
   * - Clock gates, clk, behind other gates
     - 7
     - 7
     - 0.001
     - 0.001
     - +0.000
   * - Tree buffers with their wire, axi_aclk, ahead of gates
     - 29
     - 25
     - 0.184
     - 0.141
     - -0.043
   * - Tree buffers with their wire, axi_aclk, behind gates
     - 71
     - 72
     - 0.000
     - 0.000
     - +0.000
   * - Clock gates, axi_aclk
     - 5
     - 16
     - 0.004
     - 0.012
     - +0.008
   * - Clock network
     - 2,235
     - 2,503
     - 4.856
     - 5.345
     - +0.489
   * - Sign-off's clock group
     -
     -
     - 4.856
     - 5.345
     - +0.489
   * - Register clock pins, clk, ahead of gates
     - 182
     - 194
     - 0.658
     - 0.698
     - +0.040
   * - Register clock pins, clk, behind gates
     - 4,740
     - 5,086
     - 2.682
     - 2.824
     - +0.142
   * - Register clock pins, axi_aclk, ahead of gates
     - 72
     - 24
     - 0.155
     - 0.052
     - -0.103
   * - Register clock pins, axi_aclk, behind gates
     - 208
     - 256
     - 0.000
     - 0.001
     - +0.000
   * - Register clock pins
     - 5,202
     - 5,560
     - 3.495
     - 3.573
     - +0.079

OpenSTA has no per-pin power report: ``report_power`` gives the design and its instances. The register and
macro clock pins are summed from the timer's power trace (``sta::set_debug power 2``) of sign-off's analysis
run again on the same layout, parasitics and activity, which prints each pin's internal power to three
significant digits.

A macro draws its access energy on its clock pin, from the table whose condition matches its enables: 110.92
pJ a write and 91.83 pJ a read in a 1024x64 macro at the typical corner, and none while ``A_MEN`` is low. The
counted figure takes each macro's cycles in each state of ``A_MEN``, ``A_WEN`` and ``A_REN`` from a
simulation of the same run, times that state's energy from the macro's typical Liberty, over the workload
time. The counting module ``tests/power/sram_accesses.sv`` is bound into the macro models and compiled with
the RTL and the testbench as ``make sim`` builds them. The RTL serves because the netlist is cycle-exact with
it.

Sign-off takes the probability of each condition as the product of the three pins' duties, as if they were
independent, while the wrapper drives ``A_WEN`` and ``A_REN`` only with ``A_MEN``. In release 3.1's ``u_symbol_buffer.u_sb0``
a write and a read each take 26.5% of the cycles, and the timer weights the write condition at 0.10, the read
condition at 0.10 and a read with a write, which the wrapper never issues, at 0.04. Sign-off's figure is the
one that the power target is measured on, and the counted figure is the macros' access power, so both are
given. A change to the SRAM accesses is credited on the counted figure, because gating a macro's clock lowers
sign-off's figure without removing an access.

.. list-table:: SRAM macros
   :header-rows: 1

   * - Macro
     - Writes, Release 3.1
     - Writes, Release 4.0
     - Reads, Release 3.1
     - Reads, Release 4.0
     - Counted (mW), Release 3.1
     - Counted (mW), Release 4.0
     - Sign-off's clock pin (mW), Release 3.1
     - Sign-off's clock pin (mW), Release 4.0
     - Sign-off's macro (mW), Release 3.1
     - Sign-off's macro (mW), Release 4.0
     - Difference, counted (mW)
     - Difference, sign-off's macro (mW)
   * - u_classifier.u_cpt
     - 152
     - 152
     - 2,924
     - 2,924
     - 0.029
     - 0.029
     - 0.001
     - 0.001
     - 0.002
     - 0.002
     - +0.000
     - +0.000
   * - u_cpe_estimator.u_cps
     - 3,016
     - 3,016
     - 3,154
     - 3,154
     - 0.120
     - 0.120
     - 0.006
     - 0.006
     - 0.010
     - 0.010
     - +0.000
     - -0.000
   * - u_kernel_estimator.u_cs0
     - 2,586
     - 2,586
     - 1,179
     - 1,179
     - 0.259
     - 0.259
     - 0.007
     - 0.007
     - 0.026
     - 0.018
     - +0.000
     - -0.008
   * - u_kernel_estimator.u_cs1
     - 2,654
     - 2,654
     - 1,256
     - 1,256
     - 0.268
     - 0.268
     - 0.008
     - 0.008
     - 0.026
     - 0.018
     - +0.000
     - -0.008
   * - u_symbol_buffer.u_sb0
     - 40,794
     - 40,794
     - 40,794
     - 40,794
     - 5.412
     - 5.412
     - 2.566
     - 2.566
     - 2.762
     - 2.685
     - +0.000
     - -0.077
   * - u_symbol_buffer.u_sb1
     - 15,683
     - 15,683
     - 15,683
     - 15,683
     - 2.081
     - 2.081
     - 0.416
     - 0.416
     - 0.600
     - 0.460
     - +0.000
     - -0.140
   * - u_symbol_buffer.u_sb2
     - 8,192
     - 8,192
     - 8,192
     - 8,192
     - 1.087
     - 1.087
     - 0.118
     - 0.118
     - 0.302
     - 0.142
     - +0.000
     - -0.161
   * - u_symbol_buffer.u_sb3
     - 2,888
     - 2,888
     - 2,888
     - 2,888
     - 0.383
     - 0.383
     - 0.016
     - 0.016
     - 0.199
     - 0.025
     - +0.000
     - -0.174
   * - Total
     - 75,965
     - 75,965
     - 76,070
     - 76,070
     - 9.638
     - 9.638
     - 3.138
     - 3.138
     - 3.926
     - 3.359
     - +0.000
     - -0.567

The hold repair names its cells ``hold`` with a number. A cell leads to an output port when its output, alone
or through other hold cells, reaches one.

.. list-table:: Hold cells
   :header-rows: 1

   * - Cell
     - Cells, Release 3.1
     - Cells, Release 4.0
     - Power (mW), Release 3.1
     - Power (mW), Release 4.0
     - Difference, power (mW)
   * - sg13g2_buf_1
     - 222
     - 480
     - 0.006
     - 0.026
     - +0.020
   * - sg13g2_buf_2
     - 3
     -
     - 0.000
     -
     -
   * - sg13g2_buf_4
     -
     - 4
     -
     - 0.000
     -
   * - sg13g2_dlygate4sd1_1
     - 12
     - 40
     - 0.000
     - 0.001
     - +0.001
   * - sg13g2_dlygate4sd2_1
     - 54
     - 73
     - 0.019
     - 0.011
     - -0.008
   * - sg13g2_dlygate4sd3_1
     - 447
     - 574
     - 0.004
     - 0.007
     - +0.002
   * - Total
     - 738
     - 1,171
     - 0.030
     - 0.045
     - +0.015
   * - of which leading to an output port
     - 0
     - 0
     - 0.000
     - 0.000
     - +0.000

The same target lists every register in the clock network and every clock gate, with its unit, its root
clock, its clock-pin power from the timer's trace, the share of the workload's cycles in which its Q changes
and, for a gate, its enable duty, all from the activity of sign-off's own run, in
``build/power/registers.csv`` (11,322 rows for the two releases). Release 3.0's list, at commit
``59acfe9``, is the one that release 3.1's changes were chosen from. The tables below sum it up by unit and by change rate, and the list of the
registers behind gates by unit stands in ``build/power/breakdown.rst``.

.. list-table:: Registers on the free-running clocks by unit
   :header-rows: 1

   * - Unit
     - Registers, Release 3.1
     - Registers, Release 4.0
     - Clock pins (mW), Release 3.1
     - Clock pins (mW), Release 4.0
     - Under 0.1 %, Release 3.1
     - Under 0.1 %, Release 4.0
     - 0.1 to 1 %, Release 3.1
     - 0.1 to 1 %, Release 4.0
     - 1 to 10 %, Release 3.1
     - 1 to 10 %, Release 4.0
     - 10 % or more, Release 3.1
     - 10 % or more, Release 4.0
     - Difference, clock pins (mW)
   * - Register interface
     - 65
     - 17
     - 0.140
     - 0.036
     - 54
     - 12
     - 11
     - 5
     - 0
     - 0
     - 0
     - 0
     - -0.103
   * - Input stage
     - 49
     - 49
     - 0.172
     - 0.172
     - 9
     - 9
     - 3
     - 3
     - 9
     - 9
     - 28
     - 28
     - -0.000
   * - Pilot classifier
     - 91
     - 91
     - 0.317
     - 0.317
     - 2
     - 2
     - 3
     - 3
     - 7
     - 7
     - 79
     - 79
     - -0.000
   * - CPE estimator
     - 1
     - 1
     - 0.004
     - 0.004
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - +0.000
   * - Kernel estimator
     - 2
     - 2
     - 0.009
     - 0.009
     - 0
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0
     - 0
     - +0.000
   * - Symbol buffer
     - 21
     - 33
     - 0.080
     - 0.120
     - 11
     - 14
     - 0
     - 3
     - 1
     - 4
     - 9
     - 12
     - +0.040
   * - Deconvolution filter
     - 11
     - 11
     - 0.046
     - 0.046
     - 11
     - 11
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - -0.000
   * - Core reset synchronizer
     - 7
     - 7
     - 0.031
     - 0.030
     - 7
     - 7
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - -0.000
   * - AXI reset synchronizer
     - 7
     - 7
     - 0.015
     - 0.015
     - 7
     - 7
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - +0.000
   * - Total, clk
     - 182
     - 194
     - 0.658
     - 0.698
     - 40
     - 43
     - 6
     - 9
     - 20
     - 23
     - 116
     - 119
     - +0.040
   * - Total, axi_aclk
     - 72
     - 24
     - 0.155
     - 0.052
     - 61
     - 19
     - 11
     - 5
     - 0
     - 0
     - 0
     - 0
     - -0.103

A register's Q changes only at an active edge of its clock, so the transition density of Q in sign-off's
activity over the frequency of the register's root clock (half the density of the port) is the share of that
clock's cycles in which D differed from Q at the edge. The shares of registers behind clock gates are taken
over every cycle of the free-running root as well. Each register is counted in one bin of its share, and a
change made by an asynchronous reset counts too.

.. list-table:: Registers by change rate
   :header-rows: 1

   * - Clock and change rate
     - Registers, Release 3.1
     - Registers, Release 4.0
     - Clock pins (mW), Release 3.1
     - Clock pins (mW), Release 4.0
     - Register power (mW), Release 3.1
     - Register power (mW), Release 4.0
     - Difference, clock pins (mW)
     - Difference, register power (mW)
   * - clk, free-running, under 0.1 %
     - 40
     - 43
     - 0.166
     - 0.177
     - 0.175
     - 0.183
     - +0.010
     - +0.008
   * - clk, free-running, 0.1 to 1 %
     - 6
     - 9
     - 0.024
     - 0.033
     - 0.028
     - 0.037
     - +0.010
     - +0.010
   * - clk, free-running, 1 to 10 %
     - 20
     - 23
     - 0.078
     - 0.088
     - 0.085
     - 0.096
     - +0.010
     - +0.011
   * - clk, free-running, 10 % or more
     - 116
     - 119
     - 0.390
     - 0.400
     - 0.761
     - 0.783
     - +0.010
     - +0.023
   * - clk, free-running, total
     - 182
     - 194
     - 0.658
     - 0.698
     - 1.049
     - 1.101
     - +0.040
     - +0.052
   * - axi_aclk, free-running, under 0.1 %
     - 61
     - 19
     - 0.132
     - 0.041
     - 0.132
     - 0.041
     - -0.091
     - -0.091
   * - axi_aclk, free-running, 0.1 to 1 %
     - 11
     - 5
     - 0.023
     - 0.011
     - 0.023
     - 0.011
     - -0.012
     - -0.012
   * - axi_aclk, free-running, total
     - 72
     - 24
     - 0.155
     - 0.052
     - 0.155
     - 0.052
     - -0.103
     - -0.103
   * - clk, behind gates, under 0.1 %
     - 2,008
     - 2,030
     - 0.218
     - 0.217
     - 0.320
     - 0.297
     - -0.001
     - -0.023
   * - clk, behind gates, 0.1 to 1 %
     - 817
     - 945
     - 0.136
     - 0.143
     - 0.218
     - 0.304
     - +0.007
     - +0.086
   * - clk, behind gates, 1 to 10 %
     - 1,242
     - 1,376
     - 0.594
     - 0.653
     - 1.356
     - 1.594
     - +0.059
     - +0.239
   * - clk, behind gates, 10 % or more
     - 673
     - 735
     - 1.734
     - 1.811
     - 3.813
     - 4.100
     - +0.077
     - +0.287
   * - clk, behind gates, total
     - 4,740
     - 5,086
     - 2.682
     - 2.824
     - 5.707
     - 6.295
     - +0.142
     - +0.588
   * - clk, behind gates, of which spares
     - 41
     - 43
     - 0.000
     - 0.000
     - 0.011
     - 0.010
     - +0.000
     - -0.002
   * - axi_aclk, behind gates, under 0.1 %
     - 204
     - 246
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - +0.000
     - +0.000
   * - axi_aclk, behind gates, 0.1 to 1 %
     - 4
     - 10
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - +0.000
     - +0.000
   * - axi_aclk, behind gates, total
     - 208
     - 256
     - 0.000
     - 0.001
     - 0.001
     - 0.001
     - +0.000
     - +0.000
   * - axi_aclk, behind gates, of which spares
     - 1
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - +0.000
     - +0.000

.. list-table:: Clock gates by enable duty
   :header-rows: 1

   * - Clock and enable duty
     - Gates, Release 3.1
     - Gates, Release 4.0
     - Clock pins (mW), Release 3.1
     - Clock pins (mW), Release 4.0
     - Gate power (mW), Release 3.1
     - Gate power (mW), Release 4.0
     - Difference, gate power (mW)
   * - clk, under 0.1 %
     - 89
     - 91
     - 0.134
     - 0.137
     - 0.134
     - 0.137
     - +0.003
   * - clk, 0.1 to 1 %
     - 43
     - 43
     - 0.065
     - 0.065
     - 0.067
     - 0.067
     - +0.000
   * - clk, 1 to 10 %
     - 68
     - 76
     - 0.102
     - 0.114
     - 0.121
     - 0.136
     - +0.015
   * - clk, 10 % or more
     - 56
     - 59
     - 0.084
     - 0.089
     - 0.193
     - 0.200
     - +0.007
   * - clk, total
     - 256
     - 269
     - 0.384
     - 0.404
     - 0.514
     - 0.539
     - +0.025
   * - clk, of which spares
     - 41
     - 43
     - 0.061
     - 0.064
     - 0.061
     - 0.064
     - +0.003
   * - axi_aclk, under 0.1 %
     - 3
     - 6
     - 0.002
     - 0.005
     - 0.002
     - 0.005
     - +0.002
   * - axi_aclk, 0.1 to 1 %
     - 2
     - 10
     - 0.002
     - 0.008
     - 0.002
     - 0.008
     - +0.006
   * - axi_aclk, total
     - 5
     - 16
     - 0.004
     - 0.012
     - 0.004
     - 0.012
     - +0.008
   * - axi_aclk, of which spares
     - 1
     - 1
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - -0.000
   * - clk, behind other gates, under 0.1 %
     - 3
     - 3
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - +0.000
   * - clk, behind other gates, 0.1 to 1 %
     - 3
     - 3
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - +0.000
   * - clk, behind other gates, 10 % or more
     - 1
     - 1
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - +0.000
   * - clk, behind other gates, total
     - 7
     - 7
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - +0.000

A clock gate's enable duty is the transition density of its GCLK over that of its root port, the share of the
root clock's cycles in which it passes a pulse, and includes the gates ahead of it. The CSV list of registers
and gates gives each gate's GATE pin duty (the static probability of its enable) beside it.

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
       symbols; in release 1.2 also the commit of the kernel in force: P2 and frame-closing symbols, a
       symbol under ``J0_THRESH``, a passing symbol, a drop and a kernel clear after a drop, with ``KERNEL``
       and ``STATUS`` read after each
   * - ``startup``
     - the first symbols after each reset, mode change and enable, and an all-zero symbol
   * - ``resets``
     - each reset alone and both together in mid-symbol and mid-transfer at the minimum length, accesses
       during and right after each reset, and a core reset in each cycle from edge 3 to edge 50 of the
       chain
   * - ``shorten``
     - every shortening change at the minimum gap and at the gap that just suffices, several short symbols
       after an 8K extended one
   * - ``table``
     - position table writes while enabled, and a full reload while disabled with symbols streaming
   * - ``quality``
     - the quality threshold, each pivot floor, a kernel beyond the clip level, a nearly singular Gram
       matrix at the top of the normalized range, and full-scale pilots and neighbours in 8K extended;
       in release 1.2 also the significance test: exactly at its threshold and one step of ``KERNEL_SIG``
       beyond it at N = 8 and N = 577, threshold brackets at s = 0 with E_t above 2^30 and at larger s, the
       extremes of E_t, D < 0, a clamped residual, a mismatched symbol whose solve fails the test,
       ``KERNEL_SIG`` written between and during symbols and with an apply pending, a W1C clear at the drop,
       and a core reset at each edge from 16 to 41; in release 2.0 also W < 0 with D >= 0 at
       ``KERNEL_SIG`` = 4095, drawn so that digits of K left uncleared would turn the outcome
   * - ``latency``
     - every FFT size and pilot pattern with a scattered pilot, a continual pilot and data last
   * - ``ramp``
     - a phase ramp across frame boundaries with P2 symbols, the settling of the loop, and every entry of
       the sine table
   * - ``review``
     - an apply of a gain alone in mid-frame, and a mode change whose first data symbol is late in the frame
   * - ``rounding``
     - rounding ties and saturation at the output; in release 2.1 followed in the same run by ``threshold``:
       ``KERNEL_SIG`` read after power-up, after a register reset alone, after one cut into a write in
       mid-symbol and after a core reset alone, tracking started with the register at its reset value where
       0 and 198 decide differently, and two solves at N = 9 on either side of K* = 198 that pass and drop
   * - ``errors``
     - index, start and gap errors, and the register map with every SLVERR case; in release 1.2 also a
       symbol broken off on a continual pilot and a start with a continual pilot at index 0, so that the CPE
       estimator sees two continual pilots on consecutive cycles

The continual pilot positions in the cases are synthetic ascending positions that meet the spacing rule,
not the standard's tables.

Release 2.1's cases are release 2.0's with two edits by the generator: ``KERNEL_SIG`` is written to 0 after
every register-domain reset and before the core's next copy, whether an apply or the first symbol start after
a core reset takes it, and the reads of its reset value expect 0x0C6. Every release 2.0 case then gives the
same outputs and responses, and ``make eco-model`` holds the difference to accesses at 0x03C. Its new
segments stand in a case file of their own, ``threshold``, which the testbench of release 2.1 plays after
``rounding`` (``+then=threshold``), since the sign-off command takes at most twelve runs.

Two more cases are written for power figures only and are not testbench runs. ``workload_198`` is the
workload with the same carriers and gaps but without the write of 0 to ``KERNEL_SIG``, so that the reset
value of 198 is in force (one of its 22 valid solves drops its side taps). ``idle`` powers up, loads the
position table and programs the registers as the workload does, then runs 100,000 cycles with no carriers.
``make power-figures`` measures both beside the workload with the sign-off power analysis.

Release 1.2's segments are appended to three of the twelve runs, because the sign-off command takes at most
twelve. Release 2.0 holds release 1.2's design as its sources, and its cases equal release 1.2's apart from
one segment appended to ``quality``, a symbol whose W is negative while D is positive, and that run's
timeout line. ``make model-check`` runs ``model/significance_check.py``, which checks the two forms of the
test against each other over random and extreme operands and measures the pass rates over random solves with
and without side taps, and ``model/significance_steps.py``, which forms the test bit by bit as the step table
gives it, at the widths of its registers, and compares the decision with the solver model's over random,
extreme and threshold cases and every N from 0 to 3.

``model/doppler_check.py`` of release 1.2 runs a floating-point OFDM signal with 16-QAM data, boosted pilots,
a time-varying multipath channel and Wiener phase noise through the model, in two scenarios: mobile Doppler
(90 km/h at 800 MHz, 5 Hz oscillator linewidth, 12 symbols a run) and phase noise on a slowly varying
channel (1 km/h, 40 Hz linewidth, 24 symbols a run, where release 1.1's kernel gains at least 1 dB over
phase correction alone on every seed and size). ``--choose`` sweeps ``KERNEL_SIG`` on seeds 1000 to 1007,
and the default run reports on seeds 2000 to 2007 at the chosen value. It fails unless, in every FFT size,
the mean corrected error vector is at most 0.1 dB above phase correction alone in the Doppler case and
within 0.2 dB of release 1.1's in the phase-noise case. The integration notes give its figures. It misses
in one size, as the known weaknesses say.

The project's own checks cover what the sign-off command does not measure: ``make four-state`` (no control
output unknown after both resets, in a four-state simulation from an unknown start), ``make check-fanout``
(the 16-load rule on the synthesized, placed and routed netlists), ``make scan-shift`` (a pattern through
each of the eight chains of the routed netlist) and ``make check-floorplan`` (utilization on the L,
keep-outs, pin sides and ranges, macro places and orientations, the empty notch, chains, routing layers and
no TopMetal2). ``make check-ports`` holds every port's cell within ``PORT_BUFFER_DISTANCE`` of its pin on the
final layout. Each was seen to fail on a deliberately broken input. ``make signoff`` runs them on the final
layout of release 1.1 and again on that of the ECO, where the fanout rule also starts at the kernel
estimator's target energy and pilot count, which are pilot accumulators too.

Release 3.1 changes the RTL for power and keeps release 3.0's function at every port in every cycle. Four
targets check that. ``make compare-release`` builds the testbench with a port trace on the RTL and on release
3.0's RTL taken from git (``RELEASE_BASE``, commit ``106d524``), runs every testbench run and every case alone,
and compares every output port in every ``clk`` cycle, the carrier output's zeros while ``ce_valid`` is low
included, and every register read, line for line. A register that release 3.1 holds where release 3.0 loaded
a value that nothing reads has a check in ``tests/assert``, bound into its unit by ``make sim-assert`` in a
build of its own that the testbench and sign-off never read. Each check states that the register is read
only while its valid or qualifier is set, and ``make sim-assert-fails`` applies each fault of
``tests/assert/faults`` to a copy of the RTL and passes only where the check that the fault names fires.
``make equivalence-release-unheld`` proves the RTL against release 3.0's at the top, register by register,
after ``tests/equivalence/unhold.patch`` has returned the held registers to release 3.0's loading, which
leaves every change that keeps each register's next state to the proof, and
``make equivalence-release-unheld-reset`` proves the derotator and the phase tracker, with the input stage,
after the resets on the same copy. ``make gate-random-start`` runs the
``startup`` and ``resets`` cases on the synthesized netlist from random two-state starts of every register.

Release 4.0 keeps release 3.1's function at every port in every cycle, at either clock, and adds no edge, so
the stated shift of the carrier output and of every event after a symbol's end is zero. ``make
compare-release`` now compares against release 3.1's RTL (``RELEASE_BASE``, commit ``98ecc4b``), and its fault
``output_later_in_1k`` (the carrier output one edge later in 1K alone) fails it in 14 of the 16 runs. ``make
compare-macro-pins`` traces every pin of every macro on the RTL and on release 3.1's in every run and case:
the three enables in every cycle, the address while ``A_MEN`` is high and the data and mask while the macro
writes. It fails on the fault ``bank_address_late`` (a symbol buffer bank's address one cycle late) in 9 of
16 runs. ``make check-macro-inputs`` reads the synthesized netlist and fails unless every macro input bit
comes from a flop's output or a constant. It fails on release 3.1's netlist (156 bits) and on CPT's 11 bits
of release 4.0, which stand open. No change of release 4.0 keeps every register's next state, since the
registers in front of the macros load one edge early, so the equivalence tool's release proofs do not apply,
and the units that the release does not change are release 3.1's text. The testbench passes every run at
7.954 ns (as sign-off runs it) and at 9.943 ns (``make sim PERIOD_NS=9.943``), and the assertions of ``make
sim-assert`` and the gate-level runs from random starts pass on the new RTL and netlist.

Releases 4.1 and 4.2 change the register interface and the core controller where a symbol start meets an
apply or a position write (interface specification, section Outcomes where requests meet). The directed
testbench ``tests/requests/dubhe_requests_tb.sv`` (``make sim-requests``, in CI, and an extra bench of
sign-off's coverage and mutants) drives the block cycle by cycle. It places the handshake of a write at every
``clk`` edge from eight before to three after the edge S that samples a symbol start, in both phases of S
against ``axi_aclk``, for a second apply with a mode change pending, a gain written with it, a second position
with a load pending, a position load kept over a core reset, and a lone apply or position. After S and after
the next start it checks the mode and position in force and the pending bits, and it compares every output
carrier of both symbols with one of two reference runs of the same stimulus, the one that the rule picks; the
references are held to the rule too. For a second position and a second apply answered from S-3 to S, in both
phases, it also breaks the symbol at S after 1 to 4 carriers by a new start, checks the position and the copy
in force after the new start and after the next one, the pending bits and a ``MODE`` written after S that no
start may take, counts the copies and loads that the core makes from S to the new start (a second copy of
unchanged values shows at no port), and compares the outputs with a reference whose second request comes well
before S. That makes 140 runs. ``make sim-requests-fails`` runs the bench on release 4.1's RTL (commit
``b207055``) and passes only if the runs that fail there are exactly those listed in
``tests/requests/release_4_1_fails.txt``: the eight with the new start at S+1 or S+2 and the second response
at S-1 or S. The locked register unit bench (``make unit-regif``) models the core's handshake and passes.
``make compare-release`` and ``make compare-macro-pins`` compare against release 4.1's RTL (commit
``b207055``): no case breaks a symbol just after a start that took a request, and every output port, register
read and SRAM pin is release 4.1's in every cycle of all 16 runs and cases. The equivalence tool's release
proofs are not run, since the two releases differ in that window by design. On release 4.2's RTL ``make
sim-assert`` passes all 16 runs, and on its synthesized netlist ``make -j4 gate-random-start`` passes the
``startup`` and ``resets`` runs from random starts at seeds 1 and 2 (run 63's checkout).

Known weaknesses
~~~~~~~~~~~~~~~~

- With few scattered pilots (9 a symbol in 1K PP7) on a frequency-selective channel, a symbol at the right
  frame position can fail the lattice check when its pilots sit in fades. The estimates are then held for
  that symbol and the stores refill. The ``frame`` run uses a flatter channel so that its outcome depends on
  the position alone.
- The four-state check does not catch a missing reset on an output register that is also gated by
  ``active``, because the simulator takes the gated value while the clear is still unknown. Such an output is
  0 either way.
- Under mobile Doppler the stored channel is Dy symbols old, so the side taps are fitted to the channel's
  change. Release 1.1's quality threshold on J(0) does not hold such a kernel, because J(0) stays near 1.
  The significance test of release 1.2 drops most of these kernels at the recommended ``KERNEL_SIG`` of 198,
  but in 8K extended the mean corrected error vector over the reporting seeds stays 0.102 dB above phase
  correction alone, against a limit of 0.1 dB. Three attempts were measured: a 30 Hz phase-noise case with
  the same rule for T (0.104 dB, and the phase-noise case 0.01 dB over its limit in 1K), the 40 Hz case
  (0.102 dB), and T chosen to maximize the count of seed and size pairs within their limits (0.145 dB). The
  limits are about as large as the spread of an eight-seed mean, and the few 8K extended kernels that pass
  fit Doppler ICI that is real in the pilots but does not help the data carriers.
- At a pilot signal-to-noise ratio above about 30 dB the significance test is decided by the rounding of
  W and R', and side taps pass at any T (the section Resolution of the test). The side taps are then small.
- The flow's repair after routing runs in the router, whose timer credits an output port's checks
  differently from sign-off's. It reads the output ports tighter than sign-off (up to 70 ps in fast-corner
  hold and 150 ps in slow-corner setup in release 2.0), and never more than 3 ps looser. Its hold repair
  therefore leaves the output ports to sign-off, and the flow's report of its worst paths times in OpenSTA.
- Release 2.0 missed its target of 45,000 synthesized cells with 45,745 after four measured attempts (the
  section Size). Release 3.0's clock gates replace the enable multiplexers, and it synthesizes to 44,593
  cells at 54.82% of the L core at first placement. Release 3.1's gates and enables bring it to 45,025 cells,
  25 over that target, at 54.95%. Release 4.0 synthesizes to 47,766 cells at 7.954 ns, 55.92% at first
  placement against its bound of 57% and 57.23% routed, release 4.1 to 47,557 cells, 55.93% at first
  placement and 57.03% routed, and release 4.2 to 47,763 cells, 55.92% at first placement and 57.14% routed
  (run 63).
- CPT's inputs are still formed by logic from the register interface's table access (R94). They keep 1.42 ns
  of setup at the slow corner in release 4.2 (run 63), and they set the 256x16 lead window's upper bound of
  2.10 ns.
- The register tree's insertion delay moved by up to 0.6 ns between trial layouts of nearly the same netlist
  (R95), and the clock power and skew with it: release 4.1's RTL differs from release 4.0's in two units, and
  with release 4.0's flow its tree drew 0.24 mW more; release 4.2's differs from release 4.1's in two gates,
  and its tree came out with a skew of 0.185 ns at the slow corner against 0.134 ns, which the balance after
  routing did not narrow. Each release's figures hold for its own layout only.
- The ``axi_aclk`` chain is set after routing by whole buffers and the last buffer's size, in rounds on the
  measured offsets, and its delay changes with the corner more than the ``clk`` tree's does, so the offsets
  cannot be equal at every corner: release 4.2's differ by at most 0.032 ns (fast corner) against a limit of
  0.05 ns. A weak last buffer widens the spread between the corners (R104).
- A core reset within five ``clk`` edges after a start that loaded ``FRAME_POS`` leaves the load pending, and
  the first start after the reset loads that position again (R102). No test covers the case.
- The release proofs of release 3.1 against release 3.0 compare the classifier's split power registers by
  behaviour, so a broken copy ends without a proof (exit 2, with the differing registers named) rather than
  with ``NOT-EQUIVALENT``. The reset-mode proof runs on the copy with the held registers returned, with
  the input stage kept, since a unit cut out takes release 3.0's ports (design review, R80).
- Two mutants of the test, made by hand outside the sign-off command's draw, survive the cases. Dropping
  the test of Dh >= 0 changes the decision only where N is at most 3, whose result is never committed. A
  clamp of -T' at S < -2^28 in place of -2^29 is equivalent. It differs from the design only where S lies
  in [-2^29, -2^28 - 1], that is T' above 2^42, and the outcomes can differ there only if the design passes,
  which needs D M at least T' 2^14, above 2^56. The numerics bound D M below that: a00 is at most 2047, each
  a0m at most 2049.42 in size (the Gram sum is exact, so A0m is at most the root of A00 Amm), b at most
  5,792.62, so u(m) is below 23,728,966; J is at most 92,274.6 (each component at most 2047 x 4080 / 128), so
  D is below 4.379 x 10^12, and with M at most 16,383, D M is below 7.1744 x 10^16, 0.44% under 2^56. The
  largest D in any case is 2.86 x 10^12.
- The CPE estimator's shared multiplier gives a wrong real part for the second of two continual pilots on
  consecutive cycles, because it is still forming the first pilot's third product. That happens only where
  a symbol breaks off on a continual pilot and the next start carries one at index 0, and it is harmless,
  because the broken symbol clears the CPS validity and the new symbol makes no phase update. The
  ``errors`` run of release 1.2 drives it twice and checks that the outputs, ``STATUS`` and ``PHASE`` are
  as stated.
- The mutant check on the release 1.1 RTL catches 28 of 30, and 19 of 20 in control logic, against bars of 26
  and 14. The survivors change nothing that an input reaches. The SRAM wrapper's capture after a write reloads
  the word that the register already holds. The solver's masking of negative diagonal sums can never act,
  because a diagonal sum adds squared magnitudes only and is never negative. The symbol buffer's last read
  word of a job follows the symbol length, which does not change between the job request and the job's
  start. These survivors stand by argument, and the arguments are in the record of run 13 (area baseline
  and recovery), section Mutants.
