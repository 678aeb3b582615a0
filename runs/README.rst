Runs
====

Every run starts from the synthesized netlist of its commit and goes through the flow in ``flow/`` at the
slow corner in func mode. Slack before the tree is the flow's own, with ideal clocks, after placement repair.
Slack and hold after routing are the sign-off command's, with extracted parasitics, 5% derates and every
mode and corner (hold at the fast corner). Area is the standard-cell area. ``signoff.csv`` holds the figures
of the recorded run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1, first synthesis
     - synthesis
     - +0.41 estimate
     -
     -
     -
     -
     - 949,273
   * - 2, die 2,666 um
     - global placement
     - not read
     -
     -
     -
     -
     - 1,093,299
   * - 2, die 2,686 um
     - detailed route
     - -0.352 placed, +0.585 after the tree
     - -5.97 placed
     - +0.10 after the tree
     - 45 tracks on 34 edges
     - 39 router
     - 1,109,384 placed
   * - 2, notch pin clearance
     - detailed route
     - as above
     - as above
     - as above
     - 40 tracks on 32 edges
     - 0 router
     - 1,134,240 routed
   * - 3, scan_mode free (rejected)
     - detailed route
     - -5.32 at global route
     - -15.93
     - +0.10
     - 58 tracks on 57 edges
     - 0 router
     - 1,109,573 placed
   * - 4, first whole sign-off
     - sign-off
     - +0.696
     - 0
     - +0.050
     - within free tracks
     - 0 router, 0 kit DRC with extra rules
     - 1,131,700
   * - 5, fanout fix, recorded sign-off
     - sign-off
     - +0.421
     - 0
     - +0.038
     - within free tracks
     - 0 router, 0 kit DRC (main rules)
     - 1,139,990

   * - 6, clean rebuild of run 5
     - sign-off
     - +0.421
     - 0
     - +0.038
     - within free tracks
     - 0 router, 0 kit DRC (main rules)
     - 1,139,990
   * - 7, mutants with more proof time
     - mutant check only
     -
     -
     -
     -
     -
     -
   * - 8, directed cases at the solver's extremes
     - mutant check only
     -
     -
     -
     -
     -
     -
   * - 9, kit's extra DRC rules on the final GDS
     - DRC only
     -
     -
     -
     -
     - 0 kit DRC, main and extra rules
     -
   * - 10, recorded sign-off from a clean checkout
     - sign-off
     - +0.421
     - 0
     - +0.038
     - within free tracks
     - 0 router, 0 kit DRC (main rules)
     - 1,139,990

   * - 11, release 1.0 rebuilt from a clean checkout
     - sign-off
     - +0.421
     - 0
     - +0.038
     - within free tracks
     - 0 router, 0 kit DRC (main rules)
     - 1,139,990
   * - 12, release bars on run 11
     - sign-off
     - +0.421
     - 0
     - +0.038
     - within free tracks
     - 0 router, 0 kit DRC (main rules)
     - 1,139,990
   * - 13, size baseline and area recovery
     - synthesis
     - -1.80 ideal clocks, +0.08 layout estimate
     -
     -
     -
     -
     - 587,421 synthesized
   * - 14, release 1.1 at 2,488 um
     - sign-off
     - +0.615
     - 0
     - +0.006
     - 63 tracks on 57 edges, none short
     - 0 router, 0 kit DRC (main rules)
     - 731,630
   * - 15, capacitance margin
     - sign-off
     - +0.416
     - 0
     - +0.004
     - 89 tracks on 83 edges, none short
     - 0 router, 0 kit DRC (main rules)
     - 733,284
   * - 16, kit's extra DRC rules on the GDS of run 15
     - DRC only
     -
     -
     -
     -
     - 0 kit DRC, main and extra rules
     -
   * - 17, release 1.1 recorded from a clean checkout
     - sign-off
     - +0.416
     - 0
     - +0.004
     - 89 tracks on 83 edges, none short
     - 0 router, 0 kit DRC (main rules)
     - 733,284
   * - 18, release bars on run 17
     - sign-off
     - +0.416
     - 0
     - +0.004
     - 89 tracks on 83 edges, none short
     - 0 router, 0 kit DRC (main rules)
     - 733,284
   * - 19, release 1.2 ECO, candidate 4
     - ECO, sign-off of timing, layout and logic
     - +0.207
     - 0
     - +0.056
     - not read
     - 0 router
     - 895,432
   * - 20, release 1.1 and the ECO recorded from a clean checkout
     - sign-off of both
     - +0.416 and +0.207
     - 0
     - +0.004 and +0.056
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 733,284 and 895,432
   * - 21, the ECO's own checks again on run 20's layout
     - own checks
     -
     -
     -
     -
     -
     -
   * - 22 and 23, release bars on run 20
     - sign-off of both
     - +0.416 and +0.207
     - 0
     - +0.004 and +0.056
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 733,284 and 895,432
   * - 24, release 1.2's patch rolled into the sources
     - testbench
     -
     -
     -
     -
     -
     -
   * - 25, release 1.2's RTL laid out again with fixed pins and spares
     - sign-off
     - +0.173
     - 0
     - +0.049
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 861,340
   * - 26, shared test, rebuilt tree, repair on each corner's extraction
     - sign-off, nine checks failed
     - +0.863
     - 0
     - +0.106
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 825,870
   * - 27, release candidate
     - sign-off, parasitics failed
     - +1.052
     - 0
     - +0.105
     - 485 tracks on 368 edges at global route
     - 0 router, 0 kit DRC (main rules)
     - 814,898
   * - 28, release 2.0 recorded from a clean checkout
     - sign-off
     - +1.052
     - 0
     - +0.105
     - 485 tracks on 368 edges at global route
     - 0 router, 0 kit DRC (main rules)
     - 814,898
   * - 29, release bars on run 28
     - sign-off
     - +1.052
     - 0
     - +0.105
     - as run 28
     - 0 router, 0 kit DRC (main and extra rules)
     - 814,898
   * - 30, release 2.1's metal-only edit, six route trials and four partial sign-off runs
     - sign-off, every check in parts
     - +1.052
     - 0
     - +0.105
     - not read
     - 0 router on the changed nets, 0 kit DRC (main rules)
     - 814,898
   * - 31, release 2.1 from a clean checkout, first attempt
     - sign-off, both configurations; release 2.1's hand-off failed
     - +1.052
     - 0
     - +0.105
     - as run 28
     - 0 router, 0 kit DRC (main rules)
     - 814,898
   * - 32, release 2.1 recorded from a clean checkout
     - sign-off, both configurations
     - +1.052
     - 0
     - +0.105
     - as run 28
     - 0 router, 0 kit DRC (main rules)
     - 814,898
   * - 33 and 34, release bars on run 32, each configuration
     - sign-off
     - +1.052
     - 0
     - +0.105
     - as run 28
     - 0 router, 0 kit DRC (main rules)
     - 814,898
   * - 35, the kit's extra DRC rules on release 2.1's GDS
     - DRC
     -
     -
     -
     -
     - 0 kit DRC (main and extra rules)
     -
   * - 36, release 3.0's first layout, clock gates from register enables
     - sign-off of timing and power
     - +1.059
     - 0
     - +0.103
     - not read
     - 0 router
     - not read
   * - 37, release 3.0's trials A to J, each to GDS with sign-off's power
     - layout and power
     -
     -
     -
     - not read
     -
     -
   * - 38, release 3.0, make signoff on main
     - sign-off
     - +0.803
     - 0
     - +0.099
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 803,512
   * - 39, the 64-register sets recorded from a clean checkout, withdrawn
     - sign-off
     - +0.803
     - 0
     - +0.099
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 803,425
   * - 40, release 3.0 recorded from a clean checkout
     - sign-off
     - +0.379
     - 0
     - +0.108
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 807,178
   * - 41, release bars on run 40
     - sign-off
     - +0.379
     - 0
     - +0.108
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 807,178
   * - 42, the kit's extra DRC rules on release 3.0's GDS
     - DRC
     -
     -
     -
     -
     - 0 kit DRC (main and extra rules)
     -
   * - 43, release 3.0's register activity list
     - power analysis
     -
     -
     -
     -
     -
     -
   * - 44, release 3.1's trials m01 to m07, each to GDS with sign-off's power
     - layout and power
     -
     -
     -
     - not read
     -
     -
   * - 45, release 3.1 recorded from a clean checkout
     - sign-off
     - +0.387
     - 0
     - +0.105
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 814,299
   * - 46, release bars on run 45
     - sign-off
     - +0.387
     - 0
     - +0.105
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 814,299
   * - 47, the kit's extra DRC rules on release 3.1's GDS
     - DRC
     -
     -
     -
     -
     - 0 kit DRC (main and extra rules)
     -
   * - 48, release 3.1's RTL at 7.954 ns
     - sign-off slack
     - -0.193
     - -3.663
     - +0.103
     - not read
     -
     -
   * - 49, release 4.0's trials A to G, each to GDS with sign-off's slack and power
     - layout, slack and power
     -
     -
     -
     - not read
     -
     -
   * - 50, release 4.0 from a clean checkout, first attempt
     - sign-off, stopped in DRC
     - +0.344
     - 0
     - +0.087
     - not read
     - 0 router
     -
   * - 51, trial G recorded from a clean checkout
     - sign-off
     - +0.335
     - 0
     - +0.100
     - 1,074 tracks over the adjusted capacity, none short of tracks
     - 0 router, 0 kit DRC (main rules)
     - 884,769
   * - 52, release bars on run 51
     - sign-off
     - +0.335
     - 0
     - +0.100
     - as run 51
     - 0 router, 0 kit DRC (main rules)
     - 884,769
   * - 53, the kit's extra DRC rules on run 51's GDS
     - DRC
     -
     -
     -
     -
     - 0 kit DRC (main and extra rules)
     -
   * - 54, release 4.0 recorded from a clean checkout
     - sign-off
     - +0.508
     - 0
     - +0.099
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 882,860
   * - 55, release bars on run 54
     - sign-off
     - +0.508
     - 0
     - +0.099
     - as run 54
     - 0 router, 0 kit DRC (main rules)
     - 882,860
   * - 56, the kit's extra DRC rules on release 4.0's GDS
     - DRC
     -
     -
     -
     -
     - 0 kit DRC (main and extra rules)
     -
   * - 57, release 4.1's trials A to H, each to GDS with sign-off's slack, and release 4.0 rebuilt
     - layout, slack and power
     -
     -
     -
     - not read
     -
     -
   * - 58, release 4.1 recorded from a clean checkout
     - sign-off
     - +0.450
     - 0
     - +0.105
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 873,566
   * - 59, release bars on run 58
     - sign-off
     - +0.450
     - 0
     - +0.105
     - as run 58
     - 0 router, 0 kit DRC (main rules)
     - 873,566
   * - 60, the kit's extra DRC rules on release 4.1's GDS
     - DRC
     -
     -
     -
     -
     - 0 kit DRC (main and extra rules)
     -
   * - 61, sign-off's power on run 58's layout at 100.57 MHz, at ``KERNEL_SIG`` 198 and idle
     - power
     -
     -
     -
     -
     -
     -
   * - 62, release 4.2's trials base, A and B, each to GDS, base and A with sign-off's slack and power
     - layout, slack and power
     - +0.342 (base, A)
     - 0
     - +0.096 (base), +0.098 (A)
     - not read
     - 0 router
     -
   * - 63, release 4.2 recorded from a clean checkout
     - sign-off
     - +0.342
     - 0
     - +0.098
     - not read
     - 0 router, 0 kit DRC (main rules)
     - 878,821
   * - 64, release bars on run 63
     - sign-off
     - +0.342
     - 0
     - +0.098
     - as run 63
     - 0 router, 0 kit DRC (main rules)
     - 878,821
   * - 65, sign-off's power of run 63 broken down beside run 58's
     - power
     -
     -
     -
     -
     -
     -
   * - 66, sign-off's power on run 63's layout at 100.57 MHz, at ``KERNEL_SIG`` 198 and idle
     - power
     -
     -
     -
     -
     -
     -
   * - 67, the kit's extra DRC rules on release 4.2's GDS
     - DRC
     -
     -
     -
     -
     - 0 kit DRC (main and extra rules)
     -

Run 6 was ``make signoff`` from a clean checkout of commit ``0346671``, on the same RTL and flow as run 5. It
rebuilt the layout from synthesis and gave the same figures, so the record check passed against
``signoff.csv``, and ended with ``SIGNOFF OPEN dubhe_cpe (not signed off): 29 passed; open: mutants``.

Runs 7 and 8 ran the mutant check alone and are recorded with the five surviving mutants. Runs 9 to 12 are
recorded with the final layout. Run 10 wrote ``signoff.csv``, run 11 matched it, and run 12 applied the release
bars, where the open mutant item fails.

Run 13 measured each unit alone and the block before and after the area recovery of release 1.1
(record "Run 13: area baseline and recovery"). Runs 14 and 15 laid out the frozen RTL at the new side of
2,488 um (record "Runs 14 and 15: the release 1.1 layout"). Run 14 failed the electrical check on one SRAM output, which the flow's
capacitance margin mended in run 15. Both failed the record check only because it compares with release 1.0.

Runs 16 to 18 are recorded in "Runs 16 to 18: release 1.1". Run 17 wrote ``signoff.csv`` and ended with
SIGNOFF PASS, and run 18 applied the release bars to the same checkout.

Runs 19 to 23 are release 1.2, a functional ECO on the routed database of release 1.1. Run 19 (record
"Run 19: the release 1.2 ECO") laid the patched netlist into that database in four candidates. Run 20 was
``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout, which rebuilt release 1.1's layout byte for
byte and the ECO's, and signed off both. Run 21 repeated the ECO's own checks after the floorplan check
stopped holding a finished layout to the first-placement utilization, and runs 22 and 23 applied the release
bars to each configuration (record "Runs 20 to 23: release 1.2"). The ECO's overflow at global route was not
read, since its router ran incrementally on the changed nets.

Runs 24 to 29 are release 2.0, recorded in "Runs 24 to 29: release 2.0". Run 24 passed every release 1.2
case on the rolled-in sources. Runs 25 to 27 laid the block out again from synthesis and found what the
flow had to mend (the SRAM clock chains, the tree's balance after routing, one net that sign-off's
extraction read in pieces). Run 28 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout and
signed off release 2.0, and run 29 applied the release bars to it.

Runs 30 to 35 are release 2.1, recorded in "Runs 30 to 35: release 2.1". Run 30 wrote the patch and the
metal-only stage, and found how the router treats held wiring in six trials. Run 31 was ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on a clean checkout and signed off both configurations, but release 2.1's hand-off
failed its antenna check on the order of the DEF and the database. Run 32 repeated it after the fix and
passed every check, runs 33 and 34 applied the release bars, and run 35 ran the kit's extra DRC rules on
release 2.1's GDS.

Runs 36 to 42 are release 3.0, recorded in "Runs 36 to 42: release 3.0". Run 36 laid out the block with
clock gates inferred from register enables and failed sign-off's constrained check on the spare flops'
gates. Run 37 is the trials of the power changes, each laid out to GDS and measured by sign-off's power
check. Run 38 was ``make signoff`` on main, which failed only the power goal and the record of release 2.1's
figures, and led to the change in the post-route hold repair. Run 39 recorded the 64-register clock gate sets
from a clean checkout, which CI's equivalence proof could not decide, so they were withdrawn. Run 40 was
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of the release, run 41 applied the release bars,
and run 42 ran the kit's extra DRC rules on release 3.0's GDS. Global-route overflow was not read in release
3.0's runs.

Runs 43 to 47 are release 3.1, recorded in "Runs 43 to 47: release 3.1". Run 43 listed release 3.0's
registers and clock gates with their activity from sign-off's own run. Run 44 is the trials of the RTL
changes, each laid out to GDS and measured by sign-off's power check. Run 45 was ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of the release, which signed it off, run 46 applied the release
bars, and run 47 ran the kit's extra DRC rules on release 3.1's GDS. Global-route overflow was not read in
release 3.1's runs.

Runs 48 to 56 are release 4.0, recorded in "Runs 48 to 56: release 4.0". Run 48 laid out release 3.1's RTL
with the constraints at 7.954 ns and counted its paths by class: only the 1024x64 reads failed. Run 49 is the
trials of the capture registers, the SRAM chains, the registers in front of the macros, the tree's balance and
the synthesis, each laid out to GDS with sign-off's slack and power. Run 50 was ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout and failed sign-off's crossing check on the scan bypass that
synthesis had built of gates. Run 51 repeated it after the fix and passed sign-off, and runs 52 and 53 applied
the release bars and the kit's extra DRC rules to it, but CI could not prove its netlist equal to the RTL.
Run 54 recorded release 4.0, synthesized without the rewrites that the equivalence tool cannot decide, run 55
applied the release bars and run 56 ran the kit's extra DRC rules on its GDS. The overflow of run 51 is the
global router's count against the capacity that the layer adjustments leave, and no gcell edge was short of
its real tracks.

Runs 57 to 61 are release 4.1, recorded in "Runs 57 to 61: release 4.1". Run 57 is the trials of the
``axi_aclk`` chain, its trim after routing and the tree's slew aim, each laid out to GDS from release 4.1's
synthesis with sign-off's slack and, where it was a candidate, its power, and a rebuild of release 4.0 from
its commit, which gave run 54's power and skew. Run 58 recorded release 4.1, run 59 applied the release bars,
run 60 ran the kit's extra DRC rules on its GDS and run 61 measured its power at the other operating points.

Runs 62 to 67 are release 4.2, recorded in "Runs 62 to 67: release 4.2". Run 62 is the trials of the
``axi_aclk`` chain's trim after routing on release 4.2's synthesis. Run 63 recorded release 4.2, run 64
applied the release bars, run 65 broke its power down beside release 4.1's, run 66 measured its power at the
other operating points and run 67 ran the kit's extra DRC rules on its GDS.
