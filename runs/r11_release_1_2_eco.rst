Run 19: the release 1.2 ECO
===========================

Run 19 laid the patched netlist into release 1.1's routed database with the ECO stage in ``flow/eco``, in
four candidates, and signed off each with ``signoff run signoff/dubhe_cpe_eco.toml --only timing,layout,logic``.
Every candidate started from the netlist that ``make eco-synth`` writes from the patched copy: 50,001
standard cells and 8 SRAMs, 5,337 registers of which 554 are new, and 17 new clock gates. That netlist is
equivalent to the patched RTL (``Verdict: EQUIVALENT (exit 0)``).

Selection
---------

A first version of the stage replaced an endpoint's cone only where random simulation of the old and new
cones differed. On a smaller trial change the checker then found three real differences, each mended in
turn (a rare condition of ``kern_held``, a reused base net on ``s_axi_rdata``, and the write decode of the
new address on ``s_axi_bresp``), and the last proof stayed undecided on the rotator's multipliers after the
repair had rebuilt them. The stage therefore copies every cone of the five changed units (register
interface, core control, kernel estimator, kernel solver and coefficient rotator) from the new netlist under
its synthesized names, and the repair only sizes cells and inserts buffers. Outside those units the base
logic is kept.

Clock gates and leaves
----------------------

The new gates are placed beside their registers and take the root clock from a leaf with room. Their
registers hang on new leaf buffers in groups of eight at most, as the kit's fanout limit on clock nets
requires. A gate joined to the nearest leaf made its registers' clock arrive 1.3 ns late, and setup failed
by 0.344 ns, so each gate is joined where the root clock's arrival matches that of the registers around it.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Base
     - Setup (ns)
     - Hold (ns)
     - Failed checks
   * - 1
     - run 14's database, in error
     - -0.033 at ``u_kernel_solver.u_test.scaled_energy[42]``
     - +0.10
     - antenna (one net into an SRAM address pin, ratio 243 against 200), clock slew (363 ps at the
       typical corner on 36 flops under new leaves)
   * - 3
     - release 1.1 (run 17)
     - +0.206
     - +0.054
     - clock slew (181 ps on 8 flops behind one new leaf of the smallest buffer)
   * - 4
     - release 1.1 (run 17)
     - +0.207
     - +0.056
     - none

Candidate 1 was laid on a stale build whose base database was that of run 14, not release 1.1's. The base
was replaced by run 17's database before candidate 2. Candidate 2 added an antenna diode at each rewired
SRAM pin and larger leaves for the gates' groups, and candidate 3 put one diode on a net so that no net
exceeds eight loads. Candidate 4 makes every new leaf a ``sg13g2_buf_8``, and every check of the groups
that ran passed (timing, layout and logic, with ``frozen`` and ``equiv``). Its report gave cells_added
31,310, cells_removed 17,427, cells_moved 75, cells_resized 122, nets_rerouted 54,164, setup slack
+0.207 ns, hold slack +0.056 ns, cell area 895,432 um2 and 28.1 mW.

The settings of candidate 4 are those committed in ``flow/eco/eco.mk``. Its cell counts set the ECO's own
targets in ``signoff/dubhe_cpe_eco.toml``. Candidates 1 to 4 were not run through the testbench, DRC or LVS,
which the recorded run covers.

Equivalence of the final netlist
--------------------------------

Sign-off's ``equiv`` check proves candidate 4's final netlist against the resynthesized netlist, and passed.
The project's own equivalence checker was also run on that final netlist against the patched RTL, with the
recipe of ``make equivalence`` and a budget of up to an hour, and it did not decide:

.. list-table::
   :header-rows: 1

   * - Hints
     - Result
   * - the patched synthesis's stages
     - undecided (exit 2), 6,582 points open in the kept units, whose base logic matches none of those
       stages
   * - the base synthesis's stages added as a second folder
     - undecided (exit 2), 32 points open on the rotator's multiplier (``u_coef_rotator.cr_im``)
   * - the base stages renamed, as a separate chain
     - undecided (exit 2), 6,582 points open again

A proof by parts, or a reference netlist that joins the base synthesis of the kept units to the new
synthesis of the changed ones, was not tried.

Mutants
-------

The ECO's CI check of lock, design, testbench, coverage and mutants passed on the patched RTL, with one new
survivor in the test's arithmetic:

.. code-block:: text

   note: survivor 9 (all): rtl/dubhe_kernel_test.sv:208: u_kernel_solver.u_test.energy_high[29] stuck at 1
         in 'digit_code[digit][index][1] & twice[index]', in the logic of u_kernel_solver.u_test.row

It changes a00 e_t by 2^36 only where a00's third radix-4 digit is 2 or -2 and bit 29 of e_t is 0, and the
only segment with such an e_t failed the test by far. Four threshold brackets were added to the ``quality``
run: the same sums sent at the largest passing ``KERNEL_SIG`` and one step above it, two of them at s = 0
with E_t between 2^30 and 2^30 + 2^29. Each bracket alone kills survivor 9 in the mutated netlist. The
check then left only survivors 12, 30 and 107, which release 1.1's record of run 13 shows unobservable.
