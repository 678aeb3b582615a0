Run 3: a buffer tree for scan_mode
==================================

The flow leaves the nets of ports under case analysis unbuffered, so scan_mode drove its 29 loads (clock-gate
test enables and reset bypass selects) straight from the port, against the kit's fanout limit of 8.

A first attempt left scan_mode free in the layout constraints so that repair would buffer it. That made the
reset bypass and the clock gates' test paths live. The tree builder balanced against them and an output path
through the register domain's reset bypass failed:

.. code-block:: text

   [INFO CTS-0901]  Latency 890.2 - 2424.0 ps, skew 1533.7 ps
   final | ... |   -5.536 |      -16.6 |      3 | s_axi_arready

That change was taken back. The layout now splits the loads of scan_mode by place into groups of eight after
global placement, each behind its own buffer, so the port drives four buffers. The constraints still hold
scan_mode at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - scan_mode free
     - Buffer tree after placement
   * - Core clock skew after the tree
     - 1,534 ps
     - 803 ps
   * - Worst setup slack, flow's own figure
     - -5.32 ns at global route
     - +0.77 ns after routing
   * - Loads on the scan_mode port
     - buffered by repair
     - 4

The skew of the final tree comes from the SRAM clock pins, which are clocked ahead of the registers.
