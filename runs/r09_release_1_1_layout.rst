Runs 14 and 15: the release 1.1 layout
======================================

Outline
-------

The RTL was frozen at commit ``e00e5c7`` with 41,514 synthesized cells. Its first global placement holds
692,820 um2 of standard cells, scan flops and port buffers included, and 1,661,293 um2 of macros.
``make -f flow/flow.mk layout-side`` solves the L core's own area for 53% utilization:

.. code-block:: text

   L core for 53%        4441717 um2
   side by area              2488 um
   side for macros           2322 um
   L core at 2488        4445168 um2, utilization 0.5296
   DIE_SIDE = 2488

The die is 2,488 um square (2,686 um in release 1.0), 14% less area. The macro arrangement and the pin
edges are those of release 1.0. The macro places, pin ranges and grid follow the side in
``flow/floorplan.py`` and ``flow/pdn.tcl``. The opening between SB2 and CPS is 300.7 um wide (399.7 um in
release 1.0), and the gap between CS1 and CS0 is 103.1 um.

Port buffers
------------

Release 1.0 left the port buffers to global placement, which put input buffers a median of 381 um from
their pins (up to 1,400 um) and needed 16 antenna diodes on the port wires. ``flow/port_buffers.tcl`` now
inserts the port buffers before global placement and puts each on the free site nearest its pin, fixed for
global placement only, and ``scan_mode`` gets a root buffer beside its pin. ``make -f flow/flow.mk
layout-ports`` on the final DEF of run 14:

.. code-block:: text

   inputs: 116 ports, pin to cell median 29.2 um, max 47.0 um, mean 30.3 um
   outputs: 88 ports, pin to cell median 28.1 um, max 47.5 um, mean 28.8 um
   antenna diodes: 0 on port nets, 0 in all

The floorplan check now fails a port cell more than 60 um from its pin. It was seen to fail on a
placement of release 1.0 (107 ports over 60 um).

Global route
------------

The floorplan was judged at global route before detailed routing. At 2,488 um the router ended with 63
tracks of overflow on 57 gcell edges, all within the free tracks (none short), against 40 tracks on 32
edges at 2,686 um in release 1.0. A trial at 2,500 um with release 1.0's netlist (61.5% utilization) had
put most of its overflow in the corner between CS1 and CS0, not in the opening between SB2 and CPS. At 53%
neither corner is short of tracks. The flow's setup slack was +0.56 ns after placement repair and +0.65 ns
after global route.

Run 14
------

Run 14 was ``make signoff`` in the working tree on the first layout at 2,488 um. It routed with no router
violation and no antenna diode. Every check passed but two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_symbol_buffer.u_sb2.u_macro/A_DOUT[34] 66.47 fF (at most 64)
   FAIL  record       8 of 16 items passed

The record check compares with the figures of release 1.0 and fails until a release 1.1 run is recorded.
The flow repairs load against its own estimate, and sign-off's extraction read 4% more on that net. The
flow now repairs with a capacitance margin of 10% (``CAP_MARGIN``).

A trial with the flow's hold margin raised from 0.1 to 0.15 ns gave a fast-corner hold slack of -0.001 ns
from ``u_symbol_buffer.stage_high[22]`` to ``A_DIN[54]`` of SB1, worse than +0.004 ns with 0.1 ns, because
the path is timed with less wire capacitance at sign-off's fast corner than in the flow. The margin stays at
0.1 ns.

Run 15
------

Run 15 was ``make signoff`` on a separate checkout of commit ``c6a7823``, which adds the capacitance margin.
The layout was built from the floorplan on. It routed with no router violation, 89 tracks of global-route
overflow on 83 edges (none short), and 2 antenna diodes, none on a port net (inputs a median of 28.7 um
from their pins, at most 45.6 um). Every check of the sign-off command passed but the record check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       8 of 16 items passed
   SIGNOFF FAIL dubhe_cpe (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Run 15
   * - Setup slack, slow corner
     - +0.421 ns
     - +0.416 ns
   * - Hold slack, fast corner
     - +0.038 ns
     - +0.004 ns
   * - Synthesized and placed cells
     - 71,948 and 81,866
     - 41,514 and 49,101
   * - Standard-cell area
     - 1,139,990 um2
     - 733,284 um2
   * - Wire length
     - 3,962,320 um
     - 2,598,358 um
   * - Power at the workload
     - 34.7 mW
     - 27.5 mW
   * - IR drop
     - 0.22 mV
     - 0.25 mV

The project's own checks passed: four-state, fanout (15 loads at most with the scan pin), scan shift through
all eight chains (seven of 645 or 646 flops and the AXI chain of 266), and the floorplan check (utilization
53.2% on the L core at the first placement). The hand-off views were written and read back.

The worst hold path at the fast corner runs from ``u_symbol_buffer.stage_high[22]`` to ``A_DIN[54]`` of SB1.
SB1's clock pin takes the clock 0.805 ns after the clock edge there, later than the launching register at
0.721 ns, so the SRAM's hold time of 0.381 ns rests on the data path's buffers.
