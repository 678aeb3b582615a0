Runs 7 and 8: the five surviving mutants
========================================

The recorded run 5 left the mutant check at 25 of 30 against a bar of 26, with the 20 control mutants at 19.
The survivors are the same in every run since, because the draw follows the expressions' text and the RTL has
not changed since commit ``ba2b6af``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 13
     - ``we`` stuck at 0 in ``~we`` of ``u_symbol_buffer.u_sb0.read_issued``, so the SRAM wrapper's capture
       register also loads after a write
   * - 22
     - the low saturation ``value < -2048`` of ``sat12`` stuck at 0 in ``u_kernel_solver.cofactor_now``
   * - 27
     - the sign mask of ``u_kernel_solver.diag_masked`` stuck at 1, so a negative diagonal sum is no longer
       cleared
   * - 28
     - bit 6 of the x operand of multiplier 2 inverted in lane 0 of ``u_kernel_estimator``
   * - 30
     - the load condition ``eos_timer == 28`` of ``u_kernel_solver.scaled`` stuck at 1

What happened to each
---------------------

For every one of the five, the sign-off command's combinational check found that the mutant changes logic,
and the sequential proof that would replace it was then run under a CPU limit of 20 s
(``prlimit --cpu=20`` in ``mutants/proofs/proofN.log.cmd``). Each proof log is empty, so each proof ran out
of time with no verdict. None found an output difference. The proof cuts the SRAM macros out, so their read
data are free inputs there.

Attempt 1, run 7: more time
---------------------------

``patience = 10`` was added to the configuration and the check was run alone
(``signoff run signoff/dubhe_cpe.toml --only mutants --out build/signoff/mutants-p10``, 346 s).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 346 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The five proofs ran under the same ``prlimit --cpu=20`` and their logs were empty again, so the setting did not
reach them. It was taken out of the configuration, since it only lengthened the other time-outs.

Attempt 2, run 8: directed cases
--------------------------------

Segments were added to two runs of the testbench, each aimed at one of the extremes where a survivor could
show (``model/gen_cases.py``, cases regenerated).

.. list-table::
   :header-rows: 1

   * - Run
     - Segment
     - Aimed at
   * - ``quality``
     - three 1K PP2 symbols with pilots at +-1944 and the phase held at 0, the last with Y(p+1) equal to the
       stored channel and Y(p-1) alternating in sign: a00 = a11 = a22 = Re a01 = 2047 after normalization and
       a cofactor of -2046
     - 22
   * - ``quality``
     - three 8K extended PP2 symbols with every scattered pilot and both its neighbours at (-2048, -2048): the
       largest diagonal sum rose from 44,650,644 to 1,210,056,704 (577 x 2^21)
     - 27, 28
   * - ``resets``
     - a core reset 11 to 31 cycles after a kernel-eligible symbol, which stops the core at each
       ``eos_timer`` from 14 to 34, across the whole solve
     - 30

Writes of the symbol buffer followed by a read of the same macro in the next cycle were already frequent
(36,763 in ``workload``, 9,772 in ``review``). Every run passes on the RTL, and the bench takes 18.1 s of
simulation in all, against 16.8 s before. Each of the five mutated benches passed ``quality`` and ``resets``
when run by hand, and a mutant that is caught (number 0) failed both. The check on its own output folder
(``build/signoff/mutants-cases``, 448 s) drew the same 30 and gave the same result:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Attempt 3: the values the logic can take
----------------------------------------

Mutant 13
    The wrapper drives ``A_REN`` low during a write, and the kit's SRAM model changes its output register only
    on a read, so ``A_DOUT`` holds the last word read through every write. ``rdata`` loads ``A_DOUT`` one edge
    after each read, so the extra load after a write stores the word that ``rdata`` already holds. The read
    FIFO takes ``rdata`` two edges after its read, which is the value loaded one edge after it. The proof,
    with ``A_DOUT`` free, cannot see this.

Mutant 22
    The Gram sums are exact (no wrap of the 36-bit sums). After normalization every diagonal entry is at most
    2047 and every off-diagonal magnitude is at most 2047, because the matrix is a sum of outer products. An
    off-diagonal cofactor is then bounded by a22 x sqrt(a00 x a11) < 2048 x 2048, and the floors of
    normalization add at most 3, so it is above -4,194,307 and its rounded value (+1024, shifted right by 11)
    is at least -2048. Only a sum below -4,195,328 would round to -2049 and reach the saturation. A diagonal cofactor is a 2 x 2 principal minor and stays above -9,900.
    The 28-bit accumulator reaches about 1.26e7 at most and does not wrap. The lowest cofactor seen was
    -4,190,209 (rounded -2046), in the new singular segment, and a search of 40,000 random matrices
    through the model found none lower than -2044 after rounding.

Mutant 27
    Each regressor component is at most 2048 in magnitude, so each term of a diagonal sum is at most 2^23. A
    symbol carries at most 577 scattered pilots (6,913 carriers of 8K extended with Dx x Dy = 12), and the sums
    are cleared at every symbol start, so a diagonal sum is at most 577 x 2^23 = 4.84e9, below 2^33. The sign
    bit is bit 35, so every sign copy is 0 and the mask is always 1.

Mutant 28
    The mutated write is slot 7, job 7, the diagonal entry A(2,2). Multiplier 2's product feeds only the
    imaginary accumulator, which is clocked only for non-diagonal jobs, and each of those jobs rewrites
    ``mult_x[2]`` at its own edge. The flipped bit therefore reaches only a product that is discarded.

Mutant 30
    ``scaled`` is read only in the cycle with ``eos_timer`` = 29. Both versions load the same value at the end
    of the cycle with ``eos_timer`` = 28, and the mutant's further loads in cycles 29 to 32 are overwritten
    at the next solve's cycle 28 before the next read. A solve cannot be running at 29 without having run
    at 28, because ``eos_timer`` only counts up, ``sym_complete`` rises only at a symbol's end, and
    ``active`` returns only after the clear that sets ``eos_timer`` to 63.

The three attempts end the work on this item. It stands in ``signoff/pending`` with 25 of 30 and this cause.
The control survivor (106, ``job_request`` held at 1 in the condition of ``job_last``) was not examined,
since the control bar is met. The design was not changed to remove a mutant.

Not run here: the gate-level runs of the longer cases (they run in the whole sign-off), and the four-state
simulation on the new cases.
