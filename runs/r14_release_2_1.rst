Runs 30 to 35: release 2.1
===========================

Release 2.1 makes 198 the reset value of ``KERNEL_SIG`` as a metal-only change of release 2.0's layout. Main
keeps release 2.0's sources, and the change is ``eco/release_2_1.patch``, which ``make eco-source`` applies to
a copy. The metal-only stage (``flow/eco/metal.mk``) checks the rebuilt base against release 2.0's digest,
writes the edit list, edits the base, routes the changed nets and splices them into release 2.0's DEF.

Run 30: the edit
----------------

The patch changes the register's reset value in the RTL and the model, the register unit test's expected
reset value, the case generator and the testbench. The testbench's change lets one run play a second case
file after the first, so that the new segments stand in a file of their own, ``threshold``, without a
thirteenth run:

.. code-block:: text

   +  string       then_name = "";
   +    void'($value$plusargs("then=%s", then_name));
            "T": begin
              void'($sscanf(line, "T %d", watchdog_limit));
   +          watchdog_limit += cycle;
            "E": begin
   -          break;
   +          if (then_name == "") begin
   +            break;
   +          end
   +          while (axi_queue.size() > 0 || axi_busy || expected.size() > 0) idle_cycle();
   +          $fclose(fd);
   +          test_name = then_name;
   +          then_name = "";
   +          current_line = 0;
   +          path = {case_dir, "/", test_name, ".case"};
   +          fd = $fopen(path, "r");
   +          if (fd == 0) begin
   +            fail($sformatf("cannot open %s", path));
   +            break;
   +          end
            end

``cycle`` is 0 when a run's first ``T`` line is read, so the watchdog of a single-file run is unchanged. The
register unit test changes two lines, the shadow register's reset value and the expected reset value
(``12'd0`` to ``12'd198``), and nothing else that it checks. On the RTL with a reset value of 0 it fails with
12 errors.

``make eco-model`` compares release 2.0's cases with the patched ones and allows only reads and writes at
0x03C. Every difference is one of the two reset-value reads (``R 03c 00000000`` to ``R 03c 000000c6``) or an
inserted ``W 03c 00000000``:

.. list-table::
   :header-rows: 1

   * - Case
     - Differences
     - Where
   * - ``errors``
     - 2
     - the reset-value read, one write
   * - ``quality``
     - 4
     - the reset-value read, three writes
   * - ``resets``
     - 36
     - four writes, then 32 in the table-access reset sweep
   * - ``frame``, ``startup``
     - 2 each
     - writes
   * - the other seven
     - 1 each
     - the write after the first reset

A changed ``R 028`` value in the copy's ``resets`` case made it fail (``resets FAIL 1 differences beyond the
allowed addresses``). The new ``threshold`` case reads ``KERNEL_SIG`` after power-up, after a register
reset alone, after one cut into a write in mid-symbol and after a core reset alone, and starts tracking with
the register at reset on a 1K PP2 channel with weak ICI, where symbols 3 to 6 drop their side taps at 198
and commit them at 0 (``KERNEL`` reads ``0x00023f88``, bit 17 set). Two solves at N = 9 with K* of 198.26
and 197.47 pass and drop, so the threshold in force is exactly 198. Every release 2.0 case with the two
edits and the new segments passed on the patched RTL (``bench 16 of 16``, 22 s), and the patched register
unit test gave ``BENCH PASS``. Mutants on the patched RTL: 28 of 30 and 19 of 20, the same draw and the same
survivors as release 2.0's. Coverage 99.8% of lines and 99.4% of branches.

The hand-made clamp mutant of the test that shows only where D M exceeds 2^56 was found equivalent: the
specification's numerics bound D M below 7.1744 x 10^16, 0.44% under 2^56 (specification, section Known
weaknesses), and the mutant passes all 12 patched runs.

The edit script finds the four flops as the drivers of ``u_regif.reg_kernel_sig[1]``, ``[2]``, ``[6]`` and
``[7]``, the bits that 198 sets, and the free inverting spares as the spare gates whose inputs hang on tie
cells and whose output is open. The first candidates showed how the router treats the held wiring:

.. list-table::
   :header-rows: 1

   * - Trial
     - Route
     - Outcome
   * - 1
     - every other net as special wiring, top routing layer Metal3
     - the four register nets, which keep Metal4 trunks (Metal5 on bit 7), were routed anew on Metal2 and
       Metal3, so their Via3 and Metal4 shapes would be removed
   * - 2
     - top layer Metal5
     - the new wire used Metal4 and Metal5 (56 Via3 cuts against 19)
   * - 3
     - register nets held as special wiring, with a net from the spare to one of their loads
     - the loads' pins were shut in by the held wire, and the route stopped
   * - 4
     - top layer Metal5, Metal4 and Metal5 blocked around the edit but for the kept wire with 0.5 um
     - the trunks kept, but one Via3 moved 1.7 um along bit 1's trunk
   * - 5
     - Via3 and Via4 blocked too, holes of 0 or 0.25 um
     - the register nets were routed anew, since their kept wire touched the blockages
   * - 6
     - holes of 0.35 um, and wire on the held layers never cut from a changed net
     - every shape from Via3 up equal to release 2.0's

A hole of 0.35 um is above the layers' spacing (0.21 um on Metal4, 0.22 um between Via3 cuts) and below a
wire's or cut's width plus spacing, so only the kept wire fits in it. The router reports a short wherever a
blockage overlaps another net's held wire (18,952 in the scratch session). None names a changed net, and the
script fails on any that does.

The reading of the edit list against the resynthesized netlist (design review, R60 to R62) found the output
gates taken by distance alone, so that NOR2 gates with joined inputs drove two register nets of 340 um. The
output gates are now taken first, the strongest kind free within 100 um. A first version with inverters
only, within 250 um, took them from clusters 226 to 244 um away and made the register nets up to 470 um long,
and it cut a tie net's Metal4 piece loose, which the router then dropped. The splice's check of the held
layers stopped that candidate, and the pruning now keeps wire on the held layers joined to the kept pins.

Partial sign-off runs on the candidates before the release run passed every check. On the final candidate:
frozen 14 of 14, equiv, slack, clocks, electrical, routing, antenna and parasitics; on the previous one
lock, design, size, placement, grid, crossings, corners, macros, exceptions, constrained, sdc, rtl, drc and
lvs, and with the patched cases bench, coverage, power, gatesim, mutants and ir. Power and ir had failed once
on that candidate while the copy still held release 2.0's cases, since the gate-level workload then read 198
where the case expected 0.

Run 31: a first release run
---------------------------

Run 31 was ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``8f508ff`` with an empty
``HOME``. It rebuilt release 2.0's layout (final DEF SHA-256 ``4ab89a2d…30ca4``, as run 28's), passed the
base check against the committed digest, and laid the edit on it. Both sign-off runs passed:

.. code-block:: text

   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dubhe_cpe-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed on both layouts but one. Release 2.1's hand-off stopped at its antenna check:

.. code-block:: text

   FAIL build/eco/pnr/results/ihp-sg13g2/dubhe_cpe/eco/6_final.def is older than build/eco/pnr/results/ihp-sg13g2/dubhe_cpe/eco/6_final.odb
   antenna figures: 206 signal pins (118 inputs, 88 outputs), 1 failures, 0 unparsed: FAIL

The check reads the abstract's antenna figures against the DEF and refuses a DEF older than the database,
as the base flow writes the DEF last. The metal-only stage wrote the spliced DEF first and the database from
it. It now writes the spliced DEF into its work folder, the database from that, and copies the DEF into the
results last (commit ``8714c59``). The same fix showed that the integration notes' timing tables can match
only one release's views: release 2.1's differ from release 2.0's by at most 5 ps (``scan_out[7]``, 4 ps;
``axi_aclk``'s insertion delay, 2 ps). The notes describe the delivered release, so their tables are now
written from release 2.1's views and held to them by ``make eco-handoff``. ``make handoff`` builds release
2.0's views and reads them back without holding them to the notes.

A repeat of run 31 after the fix stopped when the machine's disk filled during the two hand-offs, with both
sign-off runs passed. Scratch folders of earlier runs were removed and the repeat was started again as run 32.

Run 32: release 2.1 recorded
----------------------------

Run 32 was ``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``309308c`` with an empty
``HOME`` (52 minutes). It rebuilt release 2.0's layout byte for byte, passed the base check, laid the edit
and signed off both configurations:

.. code-block:: text

   base digest: DEF sha256 4ab89a2d5fd56e30091e291c78d82f6abf6616d09589e29c78f0ef6948f30ca4 matches
   base digest: PASS, 33 layers and 212167 cells match flow/eco/release_2_0_base.txt
   eco: 20 changed nets, 55406 held
   eco: 0 violations of changed nets, 18952 between held wiring and the edit's blockages
   changed masks: Metal2 Via1 Via2 Metal3
   SIGNOFF PASS dubhe_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dubhe_cpe-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed on both layouts: four-state, fanout, scan shift through every chain, the
floorplan (54.95% at release 2.0's first placement), port distances (0 of 204 over 60 um), clocks (core
skew 0.135, 0.097 and 0.084 ns, every SRAM lead inside its window), pins, the flow's hold against sign-off's
(2.2 ps at most), the hand-off views with every Liberty port arc within 20 ps of OpenSTA on sign-off's
parasitics, and on release 2.1 the integration notes' timing tables. The changed masks against release 2.0:

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes added
     - Shapes removed
   * - Metal2
     - 105
     - 50
   * - Via1
     - 24
     - 16
   * - Via2
     - 111
     - 22
   * - Metal3
     - 53
     - 7

Every other layer, Metal1 and the front-end layers included, is unchanged, and [frozen] gives 0 cells added,
removed, resized and moved, 20 nets rerouted. The sign-off figures of release 2.1 equal release 2.0's but
for the wire length, 2,921.0 mm against 2,919.8 mm, and the resynthesized reference's 45,749 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, slow corner
     - +1.0516 ns
     - +1.0516 ns
   * - Hold, fast corner, func and shift
     - +0.1048 ns
     - +0.1048 ns
   * - Sign-off clock skew, port skew
     - 0.130 ns, 70 ps
     - 0.130 ns, 69 ps
   * - Power at the workload
     - 28.07 mW
     - 28.07 mW

The changed nets after the route (the register nets keep their Metal4 and Metal5 wire):

.. list-table::
   :header-rows: 1

   * - Bit
     - Register net
     - Stored bit (``Q``, next ``SCD``, output gate)
     - ``D`` net, old and new
   * - 1
     - 291.1 um
     - 50.2 um
     - 57.3 and 52.1 um
   * - 2
     - 317.1 um
     - 59.5 um
     - 40.6 and 33.5 um
   * - 6
     - 322.4 um
     - 75.5 um
     - 188.7 and 190.6 um
   * - 7
     - 310.8 um
     - 56.9 um
     - 164.7 and 174.9 um

The four tie nets are 9.0 to 26.2 um. The worst paths through each flop's gates on sign-off's parasitics
(``make eco-report``):

.. list-table::
   :header-rows: 1

   * - Bit
     - Setup into ``D``, slow
     - Setup from the output gate, slow
     - Hold into ``D``, fast
   * - 1
     - +3.989 ns
     - +16.797 ns
     - +0.409 ns
   * - 2
     - +4.417 ns
     - +16.691 ns
     - +0.459 ns
   * - 6
     - +3.107 ns
     - +16.564 ns
     - +0.656 ns
   * - 7
     - +3.957 ns
     - +16.704 ns
     - +0.565 ns

The setup paths into ``D`` start at the core reset synchronizer's output, and those from the output gates
end at the read data registers of the register interface (``axi_aclk``). The hold paths run from each flop
through its output gate, the write multiplexer and its ``D`` gate back to itself.

New checks seen to fail
-----------------------

Each check that release 2.1 added was run once on a bad input outside the repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - base digest, in the metal-only stage
     - release 2.0's GDS with one Activ polygon of an ``sg13g2_or3_2`` moved 10 nm
     - ``base digest: FAIL, 1 difference``; the stage stopped before the edit list
   * - base digest
     - release 2.0's DEF with one cell moved 480 dbu
     - ``differs: DEF sha256``, exit 1
   * - changed-mask list
     - a GDS copy with a Metal4 box added, with the allowed masks given
     - ``Metal4.drawing 50/0 changed and is not among Metal1 Via1 Metal2 Via2 Metal3``, exit 1
   * - Liberty port arcs
     - release 2.0's views as the router wrote them
     - 75 of 816 arcs over 20 ps in the slow functional view (46.4 ps at most), 81 of 836 in the slow shift
       view (106.4 ps, recovery of ``rst_n``), exit 1
   * - case comparison
     - one ``R 028`` value changed in the patched ``resets``
     - ``resets FAIL 1 differences beyond the allowed addresses``
   * - register unit test
     - the RTL with a reset value of 0
     - ``BENCH FAIL`` with 12 errors

Runs 33 to 35: release bars and the extra DRC rules
---------------------------------------------------

Runs 33 and 34 were ``signoff run signoff/dubhe_cpe.toml --release`` and ``signoff run
signoff/dubhe_cpe_eco.toml --release`` in run 32's checkout at commit ``41cd38b``, which holds the recorded
figures. Both passed, with the record check matching all 16 recorded figures of each configuration:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dubhe_cpe-eco: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` passed on a clean checkout of commit ``86a5691`` in 11 minutes while runs 33 and 34 shared the
machine. Run 35 was ``make eco-drc-extra`` on release 2.1's GDS of run 32, the kit's main and extra rules
together, started while run 32's sign-off was still running: ``PASS drc 3 of 3 items passed, 3246 s``. The
SRAM macros are black boxes there, as in every DRC run of the block, and density was not checked.
