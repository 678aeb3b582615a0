Run 13: area baseline and recovery
==================================

Baseline
--------

Release 1.0 synthesizes to 71,948 standard cells against the plan's 31,300, and its die grew to 2,686 um to
keep 53% utilization. Before any change, each unit was synthesized alone and the block as a whole, with the
block's synthesis script at the slow corner, by ``make unit-size`` on the RTL of release 1.0 (commit
``5d8e9c3``, whose RTL is that of ``ba2b6af``). A unit alone has its clock on its own clock port and no port
budgets. Cells and area are standard cells only, without the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells alone
     - Area alone (um2)
   * - register interface
     - 1,500
     - 1,230
     - 21,066
   * - core control and input stage
     - 700
     - 687 and 383
     - 16,018 and 10,086
   * - pilot classifier
     - 1,500
     - 2,211
     - 33,516
   * - derotator
     -
     - 3,335
     - 40,771
   * - CPE estimator
     - 3,000
     - 3,704
     - 50,436
   * - phase tracker
     - 2,500
     - 4,178
     - 53,858
   * - kernel estimator
     - 6,000
     - 7,826
     - 117,142
   * - kernel solver
     - 4,500
     - 18,604
     - 226,441
   * - coefficient rotator
     - 3,500
     - 10,355
     - 117,349
   * - symbol buffer
     - 1,500
     - 1,896
     - 44,948
   * - deconvolution filter
     - 6,500
     - 16,271
     - 209,448
   * - sum of the units
     - 31,300
     - 70,680
     - 941,079
   * - whole block
     -
     - 71,948
     - 951,533

The solver, the filter and the rotator hold 45,230 cells, 64% of the block. Power at the sustained
workload was 34.7 mW in run 10 (sign-off power, routed layout of release 1.0).

Recovery
--------

The solve and the rotation were given more edges, so that fewer arithmetic units can be shared over them.
The first timing frame moved the first output to edge 50 and left the arithmetic as it was. Each unit was
then rewritten to fit its edges and measured alone and in the block, and every step kept all twelve
testbench runs passing against the model.

.. list-table:: Cells alone, standard cells only
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
     - What changed
   * - kernel solver
     - 18,604
     - 7,762
     - four multiply-accumulate lanes over edges 17 to 36 instead of eight over 11 steps, three shared
       normalizers, one scaler and one clipper, selects from a one-hot cycle register
   * - deconvolution filter
     - 16,271
     - 8,924
     - three real products a tap, radix-4 digits of the carrier, one exact sum, no distribution copies
   * - coefficient rotator
     - 10,355
     - 2,754
     - one pair of real multipliers forms one part of one side tap per edge over edges 38 to 41
   * - kernel estimator
     - 7,826
     - 5,743
     - three real products a job, shared through one-hot selects, clock gates on every register group
   * - phase tracker
     - 4,178
     - 3,483
     - one sine table read twice, 18-bit CORDIC, fold registers removed
   * - CPE estimator
     - 3,704
     - 2,752
     - three real products on two multipliers shared over edges 3 and 4
   * - derotator
     - 3,335
     - 2,599
     - three real products, products kept modulo 2^27
   * - other units
     - 6,407
     - 6,405
     - unchanged
   * - whole block
     - 71,948
     - 41,514
     -

Rejected attempts, measured alone: a three-product complex multiplier in the rotator (4,258 cells) put 27
to 31 loads on the registers of C, C - S and C + S. A radix-8 recoding in the filter (9,684 cells, four
products) gave way to three products on radix-4 digits (9,048). A two-edge gain multiply in the phase
tracker (3,328 cells) pushed filter registers to 17 and 18 loads in the block. Two normalizers in the solver
cannot serve the first cofactors, which need six of the nine normalized values by edge 18.

Power at the sustained workload fell from 34.7 mW (run 10) to 27.5 mW on the routed layout of release 1.1
(run 15, sign-off power), of which the eight macros take 3.9 mW and the clock network 5.9 mW.

Once every unit was in, the filter needed one edge for its exact sum and one for the rounding after the
switch-over, so its three-stage delay line was removed and the switch-over moved to edge 42. The first
corrected carrier is at edge 45 (44 in release 1.0), with 7 of the 52 edges in reserve.

Cases
-----

The model's output edge is 45 and ``model/gen_cases.py`` regenerated every case. The ``resets`` case keeps
its sweep of core resets at edges 14 to 34 and adds a segment that stops the core in each cycle of edges 3
to 13 and 35 to 50. ``model/compare_cases.py`` compared the new cases with release 1.0's:

.. code-block:: text

   case        outputs     idle  watchdog new lines  verdict
   errors           14        1         1         0  same apart from the allowed fields
   frame            70        1         1         0  same apart from the allowed fields
   latency          80        1         1         0  same apart from the allowed fields
   quality          52        1         1         0  same apart from the allowed fields
   ramp            314        1         1         0  same apart from the allowed fields
   resets           91        0         1    138517  same apart from the allowed fields
   review           25        1         1         0  same apart from the allowed fields
   rounding          7        1         1         0  same apart from the allowed fields
   shorten          34        1         1         0  same apart from the allowed fields
   startup          51        1         1         0  same apart from the allowed fields
   table            26        1         1         0  same apart from the allowed fields
   workload         57        1         1         0  same apart from the allowed fields

Every input carrier, register access and expected output carrier is unchanged. Only the output offsets
(44 to 45), the trailing idle count, the watchdog line and the new segment differ. The script fails on any
other difference; it was seen to fail on a copy with one output carrier changed.

Mutants
-------

The mutant draw follows the RTL's text, so release 1.1 has a new draw. ``signoff run --only mutants`` on the
frozen RTL caught 28 of 30 and 19 of 20 in control logic, against bars of 26 and 14. Survivor 11 holds the
SRAM wrapper's write enable at 0 in its read-capture logic, and the capture after a write reloads the word
the register already holds. Survivor 29 holds the solver's mask of negative diagonal sums at 1, and a
diagonal sum adds squared magnitudes only, so it is never negative. Neither changes an output in a reachable
state, so no case segment can catch them, and the design was not changed to remove them. Control survivor 105
loads the symbol buffer's last read word of a job in every cycle instead of at the job request. That word
follows the symbol length, which changes only at a symbol's end. A job starts once the previous symbol's
reads are done, about 30 cycles after its own end, and the next symbol ends at least 56 cycles plus its
length later, so the job takes the same value. The pending row of release 1.0 for the mutants was removed.
