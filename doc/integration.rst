Dubhe-CPE integration notes
===========================

Dubhe-CPE is delivered as one flat hard macro, ``dubhe_cpe``, for the IHP SG13G2 process. It is placed once on
the chip, between the FFT engine and the channel estimator, and runs at 100.57 MHz with its register
interface at half that rate. The block uses Metal1 to TopMetal1. TopMetal2 is left to the chip everywhere,
and the chip's supply straps on it feed the block.

The delivered layout is release 2.1. It is release 2.0's layout with one metal-only change: ``KERNEL_SIG``
resets to the recommended 198 where release 2.0 reset it to 0. Every cell of release 2.0, with its place,
orientation and fill, its pins, clock tree and power grid, and every wire and via from Via3 up are release
2.0's, and the change is laid in Metal2, Via1, Via2 and Metal3 on eight spare cells (section Release 2.1's
change). Its function, register map, ports, clocks, modes and numerics equal release 2.0's but for that reset
value. Release 2.0 holds the kernel significance test of release 1.2 in its RTL (frozen at commit
``9490ea9``) and was implemented again from synthesis in release 1.1's outline, with release 1.1's macro
places and orientations and every pin at its release 1.1 place. The delivered views come from run 32,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout, which rebuilt release 2.0's layout and laid
release 2.1's change on it. Release 2.0's own figures are from its run 28. Release 1.2 was a functional ECO
on release 1.1's routed layout and is superseded. Releases 1.1 (commit ``75da0d2``), 1.2 (commit
``c243f86``) and 2.0 (commit ``0e56de4``) can still be built from their commits. Figures marked as release
1.1's are read from its run 15 (commit ``c6a7823``).

Outline
-------

The block is an L inside a square of 2,488 by 2,488 um whose upper-right quarter is cut away. The FFT engine
sits in that notch.

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - y (um)
   * - Lower arm
     - 0 to 2,488
     - 0 to 1,244
   * - Upper arm
     - 0 to 1,244
     - 1,244 to 2,488
   * - Notch, free for the chip
     - 1,244 to 2,488
     - 1,244 to 2,488

The origin is the lower-left corner of the block in orientation R0. The standard-cell core lies 20 um inside
every edge of the L, so no cell of the block comes closer than 20 um to the notch. The block contains no row,
cell, wire, pin or strap in the notch, and its abstract carries no obstruction there on any layer. The FFT
engine and the chip's wiring may use the notch freely, but must stay out of Metal1 to TopMetal1 over the L.
TopMetal2 may be used over the whole block.

Pins
----

Every signal pin touches the outer edge of the L. The FFT inputs sit on the notch's inner vertical edge, so
the FFT engine reaches them from inside the notch, and the inside corner carries no pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pin centres (um)
     - Pitch (um)
     - Pins
   * - FFT input
     - notch's vertical edge, x = 1,244
     - Metal3
     - x 1,243.6, y 1,699.32 to 2,082.36
     - 10.08
     - 39
   * - Carrier output
     - left edge, x = 0
     - Metal3
     - x 0.4, y 406.56 to 837.48
     - 11.34
     - 39
   * - AXI4-Lite, clocks, resets, scan
     - bottom edge, y = 0
     - Metal2
     - x 894.24 to 1,496.16, y 0.36
     - 0.96 at least
     - 128

The FFT and carrier pins run from the lowest y upward in the order valid, symbol start, index[0] to [12],
I[0] to [11] and Q[0] to [11]. The pins on the bottom edge were placed by the pin placer in release 1.1 and
are interleaved. Every pin keeps its release 1.1 place: the floorplan places each pin from
``flow/pins_release_1_1.csv``, which ``flow/pin_order.py`` wrote from release 1.1's final DEF, and
``make check-pins`` fails a DEF whose pins differ from that file in edge, centre or layer. The
delivered pin order file therefore equals release 1.1's, row for row.
Among them are ``axi_aresetn`` at x = 968.16, ``rst_n`` at 970.08, ``scan_mode`` at 974.88, ``axi_aclk`` at
976.80, ``scan_en`` at 977.76 and ``clk`` at 1,067.04. Metal3 pins are 0.8 um deep and 0.2 um wide, and
Metal2 pins are 0.2 um wide and 0.72 um deep.

The pin order file ``dubhe_cpe_pins.csv`` lists every signal pin, generated from the final DEF by
``flow/pin_order.py``. It has one row a pin, grouped by edge (bottom, then notch, then left) and sorted by
the coordinate along the edge, x on horizontal edges and y on vertical ones.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``port``
     - port name, with the bit in brackets
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``bottom``, ``notch`` or ``left``
   * - ``x_um``, ``y_um``
     - centre of the pin shape in block coordinates, in um
   * - ``layer``
     - metal layer of the pin

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source
   * - ``core_clk``
     - ``clk``
     - 9.943 ns (100.57 MHz)
     - chip clock
   * - ``axi_clk``
     - ``axi_aclk``
     - 19.886 ns (50.29 MHz)
     - ``clk`` divided by two on the chip

The two clocks are synchronous. ``axi_aclk`` must rise together with every other rising edge of ``clk``,
and the chip must deliver the two to the block's pins within 150 ps of each other, either way. The block's
constraints add that skew to the uncertainty of every path between the clocks, so the crossings inside the
block are timed with it. There is no other clock and no asynchronous crossing.

Each clock has its own tree inside the block, rebuilt whole in release 2.0. The register tree of ``clk``
reaches every register of the core domain. The eight SRAM clock pins hang on a branch of their own: one
``sg13g2_buf_16`` beside the ``clk`` pin drives a chain of buffers to each SRAM, and the length and cell
size of every chain were chosen on the timer for a lead of 0.8 ns over the registers' mean arrival at the
slow corner. The SRAMs take the clock early so that their read data reach the capture registers in time.
After routing, the register trees were balanced on their extremes by changing a few cells.

``make check-clocks`` measures the skew over each clock's register clock pins and the lead of each SRAM
clock pin over the ``clk`` registers on the final layout, at every corner, and fails over the
specification's bounds (section Memories, subsection SRAM clock lead). ``make signoff`` runs it. The
figures below are from the final layout of run 28. They count the spare flops among the registers (4,926
clock pins on ``clk`` and 280 on ``axi_aclk``).

.. list-table:: Register clock arrival and skew, and SRAM clock lead (``make check-clocks``, run 28)
   :header-rows: 1

   * - Corner
     - ``clk`` registers (ns)
     - ``clk`` skew (ns)
     - ``axi_aclk`` registers (ns)
     - ``axi_aclk`` skew (ns)
     - SRAM clock pins (ns)
     - SRAM lead (ns)
     - Lead window (ns)
   * - slow
     - 1.635 to 1.770
     - 0.135
     - 1.084 to 1.152
     - 0.068
     - 0.791 to 0.952
     - 0.683 to 0.979
     - 0.40 to 1.20
   * - typical
     - 1.032 to 1.129
     - 0.097
     - 0.674 to 0.722
     - 0.048
     - 0.547 to 0.603
     - 0.429 to 0.582
     - 0.25 to 0.75
   * - fast
     - 0.692 to 0.775
     - 0.084
     - 0.447 to 0.477
     - 0.030
     - 0.381 to 0.417
     - 0.275 to 0.395
     - 0.15 to 0.50

The skew bound is 0.20 ns at every corner. The check reads late arrivals from the clock pins with the
driving cell and the on-chip variation of the block's constraints, so its figures lie above the insertion
delays of section Timing views, which are read at a slew of 0 on the clock pin. The chip balances its tree
to the block's clock pins, not to the registers inside.

Hold is repaired in the layout flow after routing, on parasitics extracted for each corner. Sign-off reads
+0.105 ns as the block's worst hold slack, at the fast corner, into the scan data input of
``u_coef_rotator.cr_im[1]`` from a spare flop. The flow's 20 worst hold paths at the fast corner agree with
sign-off's slack at the same endpoints within 2.2 ps.

Port budgets
------------

The channel estimator sees the first corrected carrier of a symbol on the ``ce_*`` ports 45 cycles of ``clk``
after the edge that captured the symbol's last carrier from the ``fft_*`` ports (44 in release 1.0). The
other carriers follow one every cycle, as the interface specification states in its section Carrier streams.

The block's constraints reserve the following external delay at each port in functional mode. Each input
may change from 0 ns after the clock edge, and the minimum output delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - External delay (ns)
   * - ``fft_valid``, ``fft_sym_start``, ``fft_index``, ``fft_i``, ``fft_q``
     - ``core_clk``
     - in
     - 3.6
   * - ``ce_valid``, ``ce_sym_start``, ``ce_index``, ``ce_i``, ``ce_q``
     - ``core_clk``
     - out
     - 4.6
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - in
     - 9.1
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - out
     - 9.1
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``core_clk``
     - in or out
     - 3.0
   * - ``axi_aresetn``, ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - in or out
     - 3.0

The delays count from the mean clock arrival at the block's own port registers, as sign-off measures them,
and not from the clock pin. The chip's paths to and from the block should therefore be timed with the
Liberty views, which refer every arc to the clock pin with the tree included. Every input is captured in a
register and every output comes straight from one, so the arcs are short. Section Timing views gives them by
port group. A port load of 15 fF is assumed.

Timing views
------------

The tables below are generated by ``flow/handoff_tables.py`` from the functional-mode Liberty views
(``dubhe_cpe_func_slow.lib``, ``_func_typ.lib`` and ``_func_fast.lib``) that ``make handoff`` writes.
``make handoff`` fails where the tables here differ from the views, and ``make handoff-tables`` writes them
again. The tables are those of the views written from release 2.1's layout, with the port arcs set from its
sign-off parasitics as section Delivered views describes. Release 2.0's views differ from them by at most
5 ps (``scan_out[7]``, 4 ps, and ``axi_aclk``'s insertion delay, 2 ps), and ``make handoff`` builds and reads
them back without holding them to these tables.

Every figure is read from the views' tables at a slew of 0 on the clock and data pins, and every output's at a
load of 15 fF, to which the output pin's own capacitance in the view is added as a timer adds it. The
insertion delay is the range of the rising clock's arrival over every sink of the tree, SRAM clock pins
included, so the SRAM branch sets the lower end of the range on ``clk``. Clock to output spans the early and
late arcs of every bit of a group, rising and falling. Setup and hold give the largest requirement over a
group's bits, and only they include the 5% on-chip variation of the block's constraints. A negative setup time
means that the data may arrive after the clock edge at the pin, because the capturing register's clock comes
later through the tree. ``scan_en`` and ``scan_mode`` are held at 0 in functional mode, so their views carry
no arcs.

.. generated by flow/handoff_tables.py from the hand-off views; do not edit

.. list-table:: Clock insertion delay from the clock pin to the clock tree's sinks
   :header-rows: 1

   * - Clock pin
     - Slow corner (ns)
     - Typical corner (ns)
     - Fast corner (ns)
   * - ``clk``
     - 0.650 to 1.581
     - 0.459 to 1.014
     - 0.325 to 0.702
   * - ``axi_aclk``
     - 0.960 to 1.024
     - 0.601 to 0.647
     - 0.403 to 0.430

.. list-table:: Clock to output at 15 fF, over each group's bits
   :header-rows: 1

   * - Ports
     - Clock pin
     - Slow corner (ns)
     - Typical corner (ns)
     - Fast corner (ns)
   * - ``ce_valid``
     - ``clk``
     - 2.216 to 2.242
     - 1.385 to 1.402
     - 0.923 to 0.933
   * - ``ce_sym_start``
     - ``clk``
     - 2.228 to 2.267
     - 1.388 to 1.413
     - 0.920 to 0.933
   * - ``ce_index``
     - ``clk``
     - 2.093 to 2.325
     - 1.321 to 1.454
     - 0.890 to 0.967
   * - ``ce_i``
     - ``clk``
     - 2.094 to 2.259
     - 1.316 to 1.413
     - 0.883 to 0.940
   * - ``ce_q``
     - ``clk``
     - 2.143 to 2.304
     - 1.341 to 1.433
     - 0.892 to 0.945
   * - ``s_axi_awready``
     - ``axi_aclk``
     - 1.697 to 1.974
     - 1.056 to 1.223
     - 0.697 to 0.805
   * - ``s_axi_wready``
     - ``axi_aclk``
     - 1.632 to 1.909
     - 1.020 to 1.181
     - 0.676 to 0.781
   * - ``s_axi_bvalid``
     - ``axi_aclk``
     - 1.611 to 1.632
     - 1.001 to 1.016
     - 0.661 to 0.669
   * - ``s_axi_bresp``
     - ``axi_aclk``
     - 1.631 to 1.762
     - 1.010 to 1.086
     - 0.664 to 0.712
   * - ``s_axi_arready``
     - ``axi_aclk``
     - 1.719 to 1.958
     - 1.067 to 1.214
     - 0.704 to 0.799
   * - ``s_axi_rvalid``
     - ``axi_aclk``
     - 1.638 to 1.665
     - 1.015 to 1.033
     - 0.669 to 0.680
   * - ``s_axi_rdata``
     - ``axi_aclk``
     - 1.690 to 1.907
     - 1.050 to 1.174
     - 0.690 to 0.773
   * - ``s_axi_rresp``
     - ``axi_aclk``
     - 1.592 to 1.644
     - 0.987 to 1.018
     - 0.652 to 0.671
   * - ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 2.303 to 3.545
     - 1.447 to 2.194
     - 0.968 to 1.436
   * - ``scan_out[7]``
     - ``axi_aclk``
     - 2.512 to 2.520
     - 1.562 to 1.565
     - 1.040 to 1.040

.. list-table:: Input setup, the largest over each group's bits
   :header-rows: 1

   * - Ports
     - Clock pin
     - Slow corner (ns)
     - Typical corner (ns)
     - Fast corner (ns)
   * - ``rst_n``
     - ``clk``
     - -0.583
     - -0.405
     - -0.287
   * - ``axi_aresetn``
     - ``axi_aclk``
     - -0.237
     - -0.157
     - -0.103
   * - ``fft_valid``
     - ``clk``
     - -0.369
     - -0.297
     - -0.248
   * - ``fft_sym_start``
     - ``clk``
     - -0.344
     - -0.281
     - -0.240
   * - ``fft_index``
     - ``clk``
     - -0.106
     - -0.130
     - -0.153
   * - ``fft_i``
     - ``clk``
     - -0.181
     - -0.175
     - -0.152
   * - ``fft_q``
     - ``clk``
     - -0.393
     - -0.287
     - -0.221
   * - ``s_axi_awvalid``
     - ``axi_aclk``
     - 0.164
     - 0.084
     - 0.048
   * - ``s_axi_awaddr``
     - ``axi_aclk``
     - -0.231
     - -0.152
     - -0.118
   * - ``s_axi_wvalid``
     - ``axi_aclk``
     - 0.631
     - 0.384
     - 0.230
   * - ``s_axi_wdata``
     - ``axi_aclk``
     - -0.206
     - -0.128
     - -0.098
   * - ``s_axi_wstrb``
     - ``axi_aclk``
     - -0.189
     - -0.120
     - -0.094
   * - ``s_axi_bready``
     - ``axi_aclk``
     - -0.074
     - -0.058
     - -0.058
   * - ``s_axi_arvalid``
     - ``axi_aclk``
     - 0.151
     - 0.079
     - 0.048
   * - ``s_axi_araddr``
     - ``axi_aclk``
     - -0.212
     - -0.141
     - -0.113
   * - ``s_axi_rready``
     - ``axi_aclk``
     - -0.055
     - -0.044
     - -0.052
   * - ``scan_in[0]`` to ``[6]``
     - ``clk``
     - 0.421
     - 0.155
     - -0.005
   * - ``scan_in[7]``
     - ``axi_aclk``
     - -0.275
     - -0.172
     - -0.125

.. list-table:: Input hold, the largest over each group's bits
   :header-rows: 1

   * - Ports
     - Clock pin
     - Slow corner (ns)
     - Typical corner (ns)
     - Fast corner (ns)
   * - ``rst_n``
     - ``clk``
     - 0.929
     - 0.604
     - 0.427
   * - ``axi_aresetn``
     - ``axi_aclk``
     - 0.489
     - 0.300
     - 0.204
   * - ``fft_valid``
     - ``clk``
     - 0.740
     - 0.531
     - 0.393
   * - ``fft_sym_start``
     - ``clk``
     - 0.720
     - 0.519
     - 0.387
   * - ``fft_index``
     - ``clk``
     - 0.958
     - 0.645
     - 0.459
   * - ``fft_i``
     - ``clk``
     - 0.882
     - 0.596
     - 0.435
   * - ``fft_q``
     - ``clk``
     - 0.975
     - 0.642
     - 0.448
   * - ``s_axi_awvalid``
     - ``axi_aclk``
     - 0.368
     - 0.229
     - 0.162
   * - ``s_axi_awaddr``
     - ``axi_aclk``
     - 0.568
     - 0.360
     - 0.240
   * - ``s_axi_wvalid``
     - ``axi_aclk``
     - 0.310
     - 0.190
     - 0.133
   * - ``s_axi_wdata``
     - ``axi_aclk``
     - 0.571
     - 0.363
     - 0.240
   * - ``s_axi_wstrb``
     - ``axi_aclk``
     - 0.570
     - 0.362
     - 0.238
   * - ``s_axi_bready``
     - ``axi_aclk``
     - 0.504
     - 0.319
     - 0.225
   * - ``s_axi_arvalid``
     - ``axi_aclk``
     - 0.322
     - 0.207
     - 0.138
   * - ``s_axi_araddr``
     - ``axi_aclk``
     - 0.556
     - 0.354
     - 0.234
   * - ``s_axi_rready``
     - ``axi_aclk``
     - 0.492
     - 0.311
     - 0.220
   * - ``scan_in[0]`` to ``[6]``
     - ``clk``
     - 0.993
     - 0.656
     - 0.469
   * - ``scan_in[7]``
     - ``axi_aclk``
     - 0.522
     - 0.331
     - 0.219

.. end of generated tables

Resets
------

Both resets are asynchronous and active low. Each is sampled by a two-flop synchronizer of its own clock,
so the chip may assert and release it at any time. The full behaviour of each reset is specified in the
interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 8 cycles of ``clk`` (79.5 ns)
     - Clears the core. The symbol in flight and any output end, the running phase and kernel return to 0
       and identity, and the frame position becomes unknown. The configuration registers keep their values,
       and core-domain registers answer SLVERR until the core is active again.
   * - ``axi_aresetn``
     - 8 cycles of ``axi_aclk`` (159.1 ns)
     - Clears the register interface and the configuration registers. No AXI4-Lite transfer is accepted
       during the reset. The core's copies of the configuration and its tracking are kept.

Both resets together start the block as from power-up. The FFT stream is ignored until the first
``fft_sym_start`` after a core reset, so the FFT engine need not be held in reset with the block.

Kernel significance threshold
-----------------------------

``KERNEL_SIG`` (0x03C) sets the threshold T of the kernel's significance test in units of 1/16. In release
2.1 it resets to the recommended setting, 198 (T = 12.375), so a driver that never writes it gets the test at
that threshold. Releases 1.2 and 2.0 reset it to 0, which applies every valid kernel as release 1.1 did. It was chosen by ``model/doppler_check.py --choose`` of release 1.2's model on seeds 1000 to
1007, as the geometric middle of the run of values (143 to 275) that met both criteria of the regression on
those seeds, and it was then measured on seeds 2000 to 2007, which were not used to choose it. Like the other
thresholds it takes effect at the next symbol start that takes an apply. Releases 2.0 and 2.1 are
bit-exact with release 1.2 at every ``KERNEL_SIG``, so the recommendation and the figures below hold for them
unchanged. In release 2.1 the regression leaves ``KERNEL_SIG`` at its reset value (``make eco-doppler``)
and gives the same figures.

.. list-table:: Mean corrected error vector on seeds 2000 to 2007 at ``KERNEL_SIG`` = 198 (``make doppler``)
   :header-rows: 1

   * - FFT size
     - Doppler: phase only
     - Doppler: with the test
     - Phase noise: release 1.1
     - Phase noise: with the test
   * - 1K (PP1)
     - -29.85 dB
     - -29.95 dB
     - -26.00 dB
     - -25.84 dB
   * - 2K (PP2)
     - -26.60 dB
     - -26.75 dB
     - -23.74 dB
     - -23.72 dB
   * - 4K (PP3)
     - -23.58 dB
     - -23.58 dB
     - -20.98 dB
     - -20.91 dB
   * - 8K (PP2)
     - -19.98 dB
     - -20.50 dB
     - -18.11 dB
     - -18.11 dB
   * - 8K extended (PP4)
     - -20.72 dB
     - -20.62 dB
     - -18.15 dB
     - -18.11 dB

The Doppler case is 90 km/h at 800 MHz with a 5 Hz oscillator linewidth on a five-path urban profile, 12
symbols a run. The phase-noise case is 1 km/h at 800 MHz with a 40 Hz linewidth, 24 symbols a run, where
release 1.1's kernel gains at least 2.25 dB over phase correction alone on every seed and size. The test
meets its criteria (at most 0.1 dB above phase correction alone in the Doppler case, within 0.2 dB of release
1.1 in the phase-noise case) in every size but Doppler 8K extended, which is 0.102 dB above phase correction
alone. A lower T keeps more kernels in the phase-noise case at some cost under Doppler, and a higher T the
reverse. A receiver that knows it is stationary can leave ``KERNEL_SIG`` at 0.

Scan
----

Every register of the block is a scan flop, on eight chains stitched by location. No chain crosses a clock
domain. Each spare flop is stitched into a chain of its own clock's domain beside its neighbours, so the
chains hold the 5,160 synthesized registers and the 46 spare flops. The lengths below were traced on the
final netlist of run 28 by ``signoff/scan_chains.py`` (``make scan-shift``, which ``make signoff`` runs), and
no chain inverts. Release 2.1 keeps every chain's order and length.

In release 2.1 the flops of ``KERNEL_SIG`` bits 1, 2, 6 and 7 hold the complement of their bits, because
the kit's scan flops reset to 0 only. They sit on chain 7 at positions 264, 258, 259 and 257 from
``scan_in[7]`` (counting from 0), for bits 1, 2, 6 and 7, and after a reset an unload reads 0 there while
the register reads 198. Test patterns for release 2.1 must be made from its own netlist, in which the
spares that invert those bits are ordinary gates.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - Spare flops
   * - 0 to 6
     - ``scan_in[0]`` to ``[6]``
     - ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 704, and 703 on chains 1 and 5
     - 45 in all
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``axi_aclk``
     - 280
     - 1

The chains hold 5,206 flops in all. In shift mode ``scan_en`` and ``scan_mode`` are 1, and both clocks run
at 40 ns (25 MHz) in phase, driven by the tester. ``scan_mode`` opens every clock gate and bypasses the reset
synchronizers, so ``rst_n`` and ``axi_aresetn`` drive the clear pins directly and must be held high while
shifting. The shift constraints give the tester 12 ns each way at every port. In functional mode the chip
must hold ``scan_en`` and ``scan_mode`` at 0.

The reset bypass is built of logic gates, so a change of ``scan_mode`` while a reset input is high can pulse
the clear pins. The chip must change ``scan_mode`` only while both ``rst_n`` and ``axi_aresetn`` are low,
and only after both have been low for their minimum length, so that entry to and exit from test mode happen
under reset.

Spare cells
-----------

The block holds spare cells for metal-only ECOs, about 1% of its cells, in clusters of a fixed mix. The
spares are counted apart from the synthesized cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Inputs tied
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 1 each
     - low
   * - ``sg13g2_nand2_1``
     - 2
     - high
   * - ``sg13g2_nor2_1``
     - 2
     - low
   * - ``sg13g2_a21oi_1``
     - 1
     - high
   * - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``sg13g2_xor2_1``
     - 1
     - low
   * - ``sg13g2_buf_2``
     - 1
     - low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D`` low, ``RESET_B`` high

Each cluster has one ``sg13g2_tiehi`` and two ``sg13g2_tielo`` cells of its own beside it, with at most eight
inputs on a tie cell. A unit (an instance ``u_*`` of the top) gets clusters in proportion to its cells, spread
on a square grid over its region. The region is the set of 100 um bins of the first global placement in which
the unit has more cell area than any other unit. After flat synthesis only registers and macros carry their
unit in their names, so every other cell is counted in the unit of the nearest such cell over nets of at most
16 pins. Release 2.0 holds 46 clusters, with 506 spare cells and 138 tie cells. The kernel solver has nine of
them, and the input stage and the register interface one each. Release 2.1 uses eight spare gates (section
Release 2.1's change), and 498 stay free.

The spare flop is clocked by its unit's clock, ``axi_aclk`` in the register interface (one flop) and ``clk``
elsewhere (45 flops). Its clock pin was joined to the ungated root net before the tree was built, so it is a
sink of the tree behind buffers only. It is stitched into a chain of its own clock's domain with ``scan_en``
on its ``SCE``. An ECO that uses it as a register rewires only ``D`` and adds loads to ``Q``, which stays on
the chain, and ``RESET_B`` must be taken off its tie if the register needs a reset. The flow keeps the spare
gates and ties as they are (dont_touch), and leaves the flops free, because the tree builder stops on a
dont_touch sink. The flops are therefore open to the flow's repair, which sized one of them,
``spare_kernel_estimator_5_sdfrbpq_a``, up to ``sg13g2_sdfrbpq_2``.

``dubhe_cpe_spares.csv`` lists every spare and tie cell (644 in release 2.0), one row a cell, written from the
final DEF by ``flow/spare_list.py``. Instance names are ``spare_UNIT_CLUSTER_KIND_LETTER``, for example
``spare_kernel_solver_3_nand2_b``.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - instance name
   * - ``cell``
     - cell type
   * - ``x_um``, ``y_um``
     - lower-left corner of the cell in block coordinates, in um
   * - ``clock``
     - ``core_clk`` or ``axi_clk`` for a flop, ``-`` for other cells
   * - ``used``
     - ``yes`` once a functional input of the cell has left its tie, ``no`` otherwise

Release 2.1's change
--------------------

Release 2.1 sets ``KERNEL_SIG``'s reset value to 198 with metal alone. The kit's scan flops reset to 0 only,
so each flop of a bit that 198 sets (bits 1, 2, 6 and 7, ``u_regif.reg_kernel_sig[N]$_DFFE_PP0P_``,
``sg13g2_sdfrbpq_1``) stores the bit inverted. A spare inverting gate sits on its ``D``, and another drives
the register's net, which keeps every functional load of the flop's old output. ``Q`` drives that gate and
the next flop's ``SCD``, so the chains are unchanged. The cells have no ``Q_N``. NAND2 and NOR2 gates invert
with their inputs joined, and their ties keep their other loads.

.. list-table:: Spares in use (run 32)
   :header-rows: 1

   * - Bit
     - Output gate
     - ``D`` gate
   * - 1
     - ``spare_coef_rotator_1_inv_b`` (``inv_2``), 40.9 um
     - ``spare_coef_rotator_1_nor2_b``, 52.8 um
   * - 2
     - ``spare_coef_rotator_1_inv_a`` (``inv_1``), 38.2 um
     - ``spare_coef_rotator_1_nor2_a``, 33.9 um
   * - 6
     - ``spare_coef_rotator_1_nand2_b``, 67.6 um
     - ``spare_regif_0_nand2_b``, 189.7 um
   * - 7
     - ``spare_coef_rotator_1_nand2_a``, 55.7 um
     - ``spare_regif_0_nor2_a``, 161.6 um

The distances run from the flop's pin to the gate's output. The 20 changed nets are the four ``D`` nets and
register nets, eight new nets and four tie nets. Only Metal2, Via1, Via2 and Metal3 changed against release
2.0, as ``dubhe_cpe_changed_masks.csv`` in the hand-off lists (written by ``flow/eco/changed_masks.py``, an
XOR of the two GDS files layer by layer):

.. list-table:: Changed masks (run 32)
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

Every other layer, Metal1 and the front-end layers included, and every cell, place and orientation are
release 2.0's. A chip built on release 2.0's base masks therefore takes release 2.1 with these four masks.
The register nets keep their Metal4 and Metal5 wire. The four inverted bits' effect on scan is given in
section Scan.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 4 um wide, at a 37.8 um pitch for each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (um)
     - Straps
   * - ``VDD``
     - x = 52.66 + 37.8 k, up to 2,434.06
     - 64, and a short one at x = 24.44 beside CPT
   * - ``VSS``
     - x = 33.76 + 37.8 k, up to 2,452.96
     - 65

The straps start at y = 22.05 to 22.46 um. In the upper arm they run to about 2,465 um, and the last ones
are at x = 1,224.46 (``VDD``) and 1,205.56 (``VSS``), so 32 straps of each net cross the upper arm besides
the short one. Under the notch they end at y = 1,242.36 (``VDD``) and 1,242.73 (``VSS``). The block draws
nothing on TopMetal2.

The chip feeds the block from horizontal TopMetal2 straps with a via at every crossing with a TopMetal1
strap of the same net. The block's static IR-drop analysis assumes that grid:

.. list-table::
   :header-rows: 1

   * - Net
     - Chip TopMetal2 straps
     - Over the lower arm
     - Over the upper arm
     - Feed points
   * - ``VDD``
     - y = 100 + 200 k um
     - 6, each crossing 64 straps
     - 6, each crossing 32 straps
     - 576
   * - ``VSS``
     - y = 200 + 200 k um
     - 6, each crossing 65 straps
     - 6, each crossing 32 straps
     - 582

Each chip strap below y = 1,244 um crosses every strap of its net, and each one above crosses only the
straps of the upper arm, so the count of feed points follows the side. The short ``VDD`` strap beside CPT
(y 2,339.19 to 2,461.41) meets no chip strap. ``signoff/power_sources.py`` writes the feed points at those
crossings from the final DEF. A chip grid with a wider pitch, or fewer vias, must be analysed again with its
own feed points. The chip's straps must keep
the kit's TM2.bR rule: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
for more than 50 um.

Release 2.0 keeps release 1.1's grid, straps and feed points. With that feed, the static analysis of release
1.1's run 15 gave the block's own drop, from the TopMetal2 crossings to the cells, at the workload's average
power of 27.5 mW. Release 2.0's run 28, at 28.1 mW, gives a worst drop of 0.213 mV (0.02%) on ``VDD`` and
0.247 mV on ``VSS``.

.. list-table:: Release 1.1, run 15
   :header-rows: 1

   * - Rail
     - Feed points
     - Worst drop
     - At
   * - ``VDD``
     - 576
     - 0.246 mV (0.0205%)
     - a clock buffer at (981.1, 1,764.8) um
   * - ``VSS``
     - 582
     - 0.215 mV (0.0179%)
     - a clock buffer at (1,085.2, 1,852.0) um

The requirements allow 3% of static drop per rail from the chip's supply to the block's cells. The chip's own
drop up to its TopMetal2 straps adds to the block's figure above, and the sum must stay within that 3%.

Delivered views
---------------

``make handoff`` writes the views from the final layout into ``build/handoff``, ``make eco-handoff`` writes
release 2.1's into ``build/eco/handoff``, and ``make signoff`` runs both. Each reads ``6_final.odb``,
``6_final.def``, ``6_final.gds`` and ``6_final.v`` of its layout, and the committed constraints. The
delivered views are release 2.1's of run 32.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``dubhe_cpe.gds``
     - layout with the cells and SRAMs merged in
     - copy of ``6_final.gds``
   * - ``dubhe_cpe.lef``
     - abstract of the L, with antenna data on every signal pin
     - ``flow/handoff_lef.tcl``, then ``flow/lef_notch.py``
   * - ``dubhe_cpe_func_slow.lib``, ``_func_typ.lib``, ``_func_fast.lib``
     - timing views, functional mode
     - ``flow/handoff_lib.tcl``, one session a corner, with the port arcs set by ``flow/liberty_arcs.tcl``
       and ``flow/set_liberty_arcs.py``
   * - ``dubhe_cpe_shift_slow.lib``, ``_shift_fast.lib``
     - timing views, scan shift mode
     - as the functional views
   * - ``dubhe_cpe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of every net
     - ``flow/extract.tcl``, then scaled by corner
   * - ``func_slow.sdc``, ``func_typ.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``, ``shift_fast.sdc``
     - block constraints by mode and corner, plain SDC
     - ``flow/handoff_sdc.tcl``, one session a corner
   * - ``dubhe_cpe.v``
     - routed netlist, with scan stitched
     - copy of ``6_final.v``
   * - ``dubhe_cpe_pins.csv``
     - pin order
     - ``flow/pin_order.py``
   * - ``dubhe_cpe_spares.csv``
     - spare cells with their cell as placed, place, clock and use
     - ``flow/spare_list.py``
   * - ``dubhe_cpe_changed_masks.csv``
     - release 2.1's changed masks against release 2.0, layer by layer
     - ``flow/eco/changed_masks.py``

Each view serves one mode at one corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Liberty
     - SDC
     - SPEF
   * - func
     - slow, 1.08 V, 125 C
     - ``dubhe_cpe_func_slow.lib``
     - ``func_slow.sdc``
     - ``dubhe_cpe_slow.spef``
   * - func
     - typ, 1.20 V, 25 C
     - ``dubhe_cpe_func_typ.lib``
     - ``func_typ.sdc``
     - ``dubhe_cpe_typ.spef``
   * - func
     - fast, 1.32 V, -40 C (SRAMs -55 C)
     - ``dubhe_cpe_func_fast.lib``
     - ``func_fast.sdc``
     - ``dubhe_cpe_fast.spef``
   * - shift
     - slow
     - ``dubhe_cpe_shift_slow.lib``
     - ``shift_slow.sdc``
     - ``dubhe_cpe_slow.spef``
   * - shift
     - fast
     - ``dubhe_cpe_shift_fast.lib``
     - ``shift_fast.sdc``
     - ``dubhe_cpe_fast.spef``

The parasitics are extracted once with the kit's extraction rules, which hold a single corner. The typical
file is that extraction. The slow and fast files scale every capacitance by 1.12 and 0.88, the spread that
sign-off applies to those rules, and keep the resistance. On run 28 sign-off's own extraction gives 461.4,
412.0 and 362.5 pF of wire capacitance at the slow, typical and fast corners, the same ratios.

Each Liberty view and each SDC is written in a session that has only its own corner loaded, because with
several corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the
chip level. The views are timed with the hand-off SDC of their mode and corner, without its
``set_driving_cell`` line, which would otherwise count the port driver into every arc. The functional views
hold ``scan_en`` and ``scan_mode`` at 0, and the shift views hold both at 1 with both clocks at 40 ns.

The router writes each view on its own extraction, and its port arcs then differ from sign-off's timing by
up to 46 ps in the slow functional view and 106 ps in the slow shift view. Two causes were measured on run 28.
The router's extraction and sign-off's differ on some nets, which moves setup and hold at ``fft_index[0]`` by
46 ps and the recovery of ``rst_n`` through the reset tree in shift mode by 106 ps. The router's model writer
also gives the AXI inputs up to 38 ps more hold than OpenSTA gives on the same parasitics, although the two
agree within 2.2 ps there on every other port arc. Every port arc of a view is therefore set
to OpenSTA's figure, timed as sign-off times it, on sign-off's parasitics of the view's corner.
``flow/liberty_arcs.tcl`` runs in OpenSTA, one session for each mode and corner, and reads the routed netlist,
the cell views of the corner, sign-off's SPEF of the corner from its output folder (``SIGNOFF_OUT``, by
default ``build/signoff/dubhe_cpe``) and the mode's constraints in ``constraints/``. Its figures are taken at
the following operating point and conventions.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Input slew
     - the slew that the constraints' driving cell (``sg13g2_buf_4``) gives at each input, without the cell's
       delay
   * - Output load
     - the constraints' 15 fF, plus the output pin's capacitance in the view
   * - Clock to output, input to output, insertion delay
     - without the 5% on-chip variation, which the chip's timer applies to the block's arcs as to any cell
   * - Setup and hold
     - with the 5% on-chip variation of the block's constraints, which no chip-level derate reaches
   * - Early and late
     - a view's earliest arc gives OpenSTA's earliest figure and its latest arc the latest

``flow/set_liberty_arcs.py`` shifts every table of a port arc by the difference between OpenSTA's figure and
the table's value at that point, so the view keeps the router's pins, pulse-width and period checks and the
slew and load dependence of its tables. On run 28 the shifts reach 46 ps in the slow functional view, 28 ps
in the typical, 17 ps in the fast, and 106 ps in the slow shift view (recovery of ``rst_n``).

The block's constraints in ``constraints/`` take their port budgets from a procedure of the sign-off
command, which places each budget at the clock's mean arrival at the block's registers. The hand-off SDC is
written from the routed database after that procedure has run, so every value in it is a number, with no
procedure, variable or sourced file. Each port delay keeps the ``-reference_pin`` option that names the
register clock pin whose arrival is the reference, because that arrival differs by corner and, through the
clock tree's common-path credit, by path. A trial on the layout of run 5 that folded the reference latency
into the numbers instead missed the port slack by up to 0.1 ns at the slow corner, so the reference pin is
kept and one SDC is written for each corner.

The abstract's antenna data are written from the routed design. Every input pin carries the gate area that it
drives (``ANTENNAGATEAREA``) and every output pin the diffusion area of its driver (``ANTENNADIFFAREA``), each
with the partial metal and cut areas and the antenna ratios of the block's own wiring on the pin's net. The
chip's router checks the antenna ratio of its own wires on a pin against these figures. In release 2.0's
abstract the 118 inputs drive 26.40 um2 of gate in all, 98 of them a single buffer input of 0.18 um2, and the
88 outputs have 62.34 um2 of diffusion, 0.71 um2 each. No port net carries an antenna diode, so no input pin
lists a diffusion area, and the chip's router checks its own wires to each input against the gate area alone.

The abstract writer can only block a whole rectangle on each layer it finds in use, so its output covers the
bounding square. ``flow/lef_notch.py`` cuts every obstruction back to the L and adds the L as two OVERLAP
rectangles, which give the block's true outline. The routing obstructions that keep the router out of the
notch are removed from the database before the abstract is written, because on TopMetal2 they would bar the
chip's straps. The abstract has obstructions on Metal1 to TopMetal1 over the L and none on TopMetal2.

Checks of the views
-------------------

``make handoff`` reads the views back and fails unless all of the following hold.

- The abstract reads with the kit's technology LEF, with no obstruction or pin shape in the notch and no
  obstruction on TopMetal2.
- Every signal pin of the abstract carries its antenna figures, and they equal the gate and diffusion areas
  of the pins on its net in the routed database (``flow/check_antenna_lef.py``).
- Each SDC loads in a fresh timing session of its own corner with no warning, and gives the same setup and
  hold slack at every port as the constraints in ``constraints/`` on the same database
  (``flow/check_sdc.tcl``).
- The Liberty files read, and in each mode every output's clock-to-output at the slow corner exceeds that
  at the fast corner.
- Every port arc of every Liberty view (clock to output, input to output, setup, hold and insertion delay,
  early and late, rising and falling) lies within 20 ps of OpenSTA's figure on sign-off's parasitics, at
  the operating point above (``flow/compare_liberty.py``). A missing view, SPEF, port or arc, an arc that
  OpenSTA does not find, or a line that the check cannot read fails it.
- The timing tables of section Timing views equal those that ``flow/handoff_tables.py`` generates from the
  functional views. On a difference the check prints it as a diff.

On release 2.0's views the abstract reads as 2,488 by 2,488 um with 208 pins, and the largest
clock-to-output over the 88 outputs in functional mode is 5.26 ns slow (``scan_out[5]``, at the largest slew
and load of its table) and 2.20 ns fast. Each SDC gives the same slack as the block's constraints at all 206
signal ports, setup and hold, and the antenna figures of all 206 signal pins equal the routed database's.
The 816 port arcs of each functional view and the 836 of each shift view lie within 0.01 ps of OpenSTA's
figures. The views that the router writes unchanged fail the same check, in four of the five views, with 75
arcs of the slow functional view beyond 20 ps.

The same OpenSTA session, with the port budgets' reference pins kept, gives sign-off's slack at all 88 output
ports within 1.3 ps, early and late, at the slow and fast corners. In a run outside ``make handoff``, OpenSTA
read each view as the only cell of a chip at the same operating point, and every clock-to-output,
input-to-output, setup and hold figure equalled the flat block's within 0.01 ps. No chip-level run has read
the views. The GDS is the one that sign-off checks for DRC and LVS, and it is delivered unchanged.
