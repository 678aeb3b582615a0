Dubhe-CPE integration notes
===========================

Dubhe-CPE is delivered as one flat hard macro, ``dubhe_cpe``, for the IHP SG13G2 process. It is placed once on
the chip, between the FFT engine and the channel estimator, and runs at 125.71 MHz for the 10 MHz DVB-T2
channel or at 100.57 MHz for the 8 MHz channel, with its register interface at half that rate. The block
uses Metal1 to TopMetal1. TopMetal2 is left to the chip everywhere, and the chip's supply straps on it feed
the block.

The delivered layout is release 4.2, the block's 125.71 MHz grade. Its register map, reset values
(``KERNEL_SIG`` resets to the recommended 198), ports, modes, latency of 45 cycles and numerics are release
3.1's. Its function at every port in every cycle is release 4.1's, which differs from release 3.1's only where
a ``CTRL.apply`` or ``FRAME_POS`` request meets a symbol start. Release 4.2 differs from release 4.1 only
where a symbol is broken off by a new start one to four ``clk`` edges after a start that took an apply or a
position load. The new start takes neither request again, whereas in release 4.1 a new start one or two edges
after a start that had taken a second such write took it again. The interface specification gives the edges in
its section Outcomes where requests meet. The block keeps release 1.1's outline, macro places and orientations
and every pin at its release 1.1 place. Every SRAM input but those of the position table (CPT) comes from a
register beside its macro, the 1024x64 macros' capture registers stand at their pins, and the chip balances
its clock tree to the registers inside the block, whose ``axi_aclk`` tree is built to the ``clk`` registers'
insertion delay (section Clocks). The delivered views come from run 63,
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``1963284`` with an empty ``HOME``.
Release 4.1 (commit ``b207055``) is superseded and can still be built from its commit, as can releases 1.1
(commit ``75da0d2``), 1.2 (commit ``c243f86``), 2.0 (commit ``0e56de4``), 2.1 (commit ``f716990``), 3.0
(commit ``106d524``), 3.1 (commit ``59acfe9``) and 4.0 (commit ``87ebcaf``). Figures marked as release 1.1's
are read from its run 15 (commit ``c6a7823``), those marked as release 3.1's from its run 45, those marked as
release 4.0's from its run 54, and those marked as release 4.1's from its run 58.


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
     - Period, 10 MHz channel
     - Period, 8 MHz channel
     - Source
   * - ``core_clk``
     - ``clk``
     - 7.954 ns (125.71 MHz)
     - 9.943 ns (100.57 MHz)
     - chip clock
   * - ``axi_clk``
     - ``axi_aclk``
     - 15.908 ns (62.86 MHz)
     - 19.886 ns (50.29 MHz)
     - ``clk`` divided by two on the chip

The block is closed at 125.71 MHz, eleven times the 11.428571 MHz sample rate of the 10 MHz DVB-T2 channel,
and the same macro serves the 8 MHz channel at 100.57 MHz. The core period of the constraints is the exact
7.95454 ns rounded down, and the AXI period is exactly twice it, so that the two clocks keep their 2:1
relation in the timer. At 100.57 MHz every setup, recovery and clock gating check gains 1.989 ns, while hold,
removal, the SRAM clock lead and the hold arcs of the ports do not change with the period.

The two clocks are synchronous. ``axi_aclk`` must rise together with every other rising edge of ``clk``,
and the chip must deliver the two to the block's pins within 150 ps of each other, either way. The block's
constraints add that skew to the uncertainty of every path between the clocks, in both modes and at every
corner, so the crossings inside the block are timed with it. There is no other clock and no asynchronous
crossing.

The chip must balance its clock tree to the registers inside the block, not to the block's clock pins. Each
clock pin is a sink of the chip's tree with an insertion delay of its own, the block's register insertion
delay, which is the mean arrival of the rising clock at the block's registers from the pin. The chip's tree
must therefore reach ``clk`` and ``axi_aclk`` earlier than the chip's own registers by that balance offset,
which section Timing views gives at each corner and ``dubhe_cpe_clock_offsets.csv`` holds. The port budgets
of section Port budgets count from the same mean arrival, so they hold at the chip only with the offset. A
tree balanced to the pins would add the whole register insertion delay to every output path. Release 3.1's
slow clock-to-output of ``ce_q`` (3.297 ns from the pin), the 4.6 ns budget and 0.27 ns of uncertainty would
already come to 8.17 ns, past the 7.954 ns period.

The two instructions hold together because the block builds its ``axi_aclk`` tree to the insertion delay of
the ``clk`` registers: a chain of buffers at the ``axi_aclk`` pin, set on the routed layout against the
hand-off's own measurement, brings the AXI registers to the core registers' mean arrival. The two balance
offsets differ by at most 0.05 ns at every corner, so a chip tree that reaches each pin at its own offset
reaches the two pins at most 0.05 ns apart, and 0.10 ns of the 150 ps window is left to the chip's own skew
between the two clocks. This is the one relation that sign-off used. The offsets file gives it in its
columns ``after_clk_ns`` (when the pin is reached after ``clk``) and ``pin_window_ns``, each functional view
states it with the corner's offsets in a comment after its library line, and the table of section Timing
views shows it. ``make handoff`` fails where the two offsets differ by more than 0.05 ns at any corner, and
``make handoff-relation-fails`` shows that check failing on a copy of the offsets with ``axi_aclk`` moved
0.2 ns later.

Note that the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs span every sink of the block's
tree, the SRAM clock pins included, which sit well ahead of the registers. A tree builder that takes its
sink delay from those arcs balances to the wrong point, so the balance offset must be given to it directly.

Each clock has its own tree inside the block. Clock gates stop the clock of every register group whose
enable is timed, both those that the RTL instantiates and those that synthesis infers from register enables,
and every spare flop has a gate of its own. The register tree of ``clk`` reaches every register and gate of
the core domain. The eight SRAM clock pins hang on a branch of their own: one ``sg13g2_buf_16`` beside the
``clk`` pin drives a chain of buffers to each SRAM. Each chain's length and cell size are tried on the timer
for a lead over the registers' mean arrival at the slow corner of 1.1 ns at the 1024x64 macros and 0.6 ns at
the 256x32 and 256x16, and of the chains within 0.1 ns of that lead the one with the least drive is taken.
The SRAMs take the clock early so that their read data reach the capture registers in time, and their clock
pins are never gated. After routing, the register trees are balanced on their extremes by changing a few
cells. The register insertion delay is kept as short as the SRAM lead allows, since the chip pays for it.

``make check-clocks`` measures the skew over each clock's register clock pins and the lead of each SRAM
clock pin over the ``clk`` registers on the final layout, at every corner, and fails over the
specification's bounds (section Memories, subsection SRAM clock lead). ``make signoff`` runs it. The skew
bound is 0.20 ns at every corner, and the lead must lie in the following windows.

.. list-table:: SRAM clock lead over every ``clk`` register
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

A negative bound means that the macro may take the clock after the registers. In run 63 the check reads:

.. list-table:: Register clock arrival and skew, and SRAM clock lead (``make check-clocks``, run 63)
   :header-rows: 1

   * - Corner
     - ``clk`` registers, first to last (ns)
     - ``clk`` skew (ns)
     - ``axi_aclk`` skew (ns)
     - Lead of the 1024x64 macros (ns)
     - Lead of CPS and CPT (ns)
   * - slow
     - 1.725 to 1.910
     - 0.185
     - 0.040
     - 0.822 to 1.272
     - 0.541 to 0.892
   * - typical
     - 1.106 to 1.233
     - 0.128
     - 0.040
     - 0.497 to 0.822
     - 0.366 to 0.548
   * - fast
     - 0.747 to 0.845
     - 0.098
     - 0.035
     - 0.312 to 0.566
     - 0.262 to 0.361

The check reads late arrivals from the clock pins with the driving cell and the on-chip variation of the
block's constraints, so its figures lie above the register insertion delay of section Timing views, which
is read at a slew of 0 on the clock pin and without the variation.

Hold is repaired in the layout flow after routing, on parasitics extracted for each corner, with the output
ports left to sign-off's timer (the router reads them tighter). The earlier repairs at the tree and global
routing steps do time the output ports, and in run 63 they left 23 hold buffers that drive ``ce_*`` outputs
directly (none in release 4.1). ``make layout-hold-report`` holds the flow's 20 worst hold paths at the fast
corner to sign-off's slack at the same endpoints, within 20 ps.

Port budgets
------------

The channel estimator sees the first corrected carrier of a symbol on the ``ce_*`` ports a fixed number of
``clk`` cycles after the edge that captured the symbol's last carrier from the ``fft_*`` ports, at most 52
and the same in every case. The other carriers follow one every cycle. The interface specification gives
the number in its section Carrier streams.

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

The budgets are the same in nanoseconds at both channel clocks, because they stand for the FFT engine's
flops and wires across the notch and the channel estimator's input, which do not shrink with the clock. The
delays count from the mean clock arrival at the block's own registers, as sign-off measures them, and not
from the clock pin. After 0.27 ns of setup uncertainty the block keeps the rest of each period.

.. list-table:: The block's share of each period, from its registers' mean clock arrival
   :header-rows: 1

   * - Ports
     - External delay (ns)
     - At 125.71 MHz (ns)
     - At 100.57 MHz (ns)
   * - ``fft_*``, from the pin to the capture register
     - 3.6
     - 4.084
     - 6.073
   * - ``ce_*``, from the output register to the pin
     - 4.6
     - 3.084
     - 5.073
   * - ``s_axi_*``, each way
     - 9.1
     - 6.538
     - 10.516

The chip's paths to and from the block should be timed with the Liberty views, which refer every arc to the
clock pin with the tree included, and with the chip's tree balanced to the block's registers as section
Clocks requires. Every input is captured in a register and every output comes straight from one, so the
arcs are short. Section Timing views gives them by port group, from the pin and from the registers' mean
arrival, with the time that each group leaves to the chip at both channel clocks. A port load of 15 fF is
assumed.

Timing views
------------

The tables below are generated by ``flow/handoff_tables.py`` from the functional-mode Liberty views
(``dubhe_cpe_func_slow.lib``, ``_func_typ.lib`` and ``_func_fast.lib``) and the register insertion delays
(``dubhe_cpe_clock_offsets.csv``) that ``make handoff`` writes. ``make handoff`` fails where the tables here
differ from the views, or where either is missing, and ``make handoff-tables`` writes them again. The tables
are those of the views written from the layout of run 63, with the port arcs set from its sign-off
parasitics as section Delivered views describes.

The register insertion delay is measured by ``flow/register_insertion.tcl`` in OpenSTA, one corner a
session, on the routed netlist with sign-off's parasitics of the corner. It counts the registers as sign-off
does: every flop clocked on the rising edge, without the SRAMs and the clock gates. Each register's arrival is
the middle of its early and late arrival, and the balance offset is their mean. The arrivals are read at the
same point as the views, at a slew of 0 on the clock pin and without the on-chip variation, and ``make
handoff`` holds the registers' range inside the views' insertion delay over every sink, within 20 ps.

Every other figure is read from the views' tables at a slew of 0 on the clock and data pins, and every
output's at a load of 15 fF, to which the output pin's own capacitance in the view is added as a timer adds
it. Clock to output spans the early and late arcs of every bit of a group, rising and falling. Setup and
hold give the largest requirement over a group's bits, and only they include the 5% on-chip variation of the
block's constraints. The figures from the registers are those from the pin with the clock's balance offset
at the same corner taken off the clock to output and the hold, and added to the setup. A negative setup
time at the pin means that the data may arrive after the clock edge at the pin, because the capturing
register's clock comes later through the tree. ``scan_en`` and ``scan_mode`` are held at 0 in functional
mode, so their views carry no arcs.

The time left to the chip is the period, less the 0.27 ns of setup uncertainty and less the late clock to
output or the setup from the registers' mean arrival, at the slow corner. ``clk`` is at 7.954 and 9.943 ns
and ``axi_aclk`` at 15.908 and 19.886 ns. Each figure must be at least the group's external delay in
section Port budgets for the budgets to hold at the chip.

The FFT inputs' hold at the pin grows one for one with the register insertion delay. The chip's balance
offset applies to it too. With the tree balanced to the block's registers, the chip's clock reaches the
block's pin early by the offset, so the chip's paths into the block must meet the hold from the registers.

.. generated by flow/handoff_tables.py from the hand-off views; do not edit

.. list-table:: Register insertion delay, the balance offset by which the chip's tree must reach each clock pin ahead of its own registers, and when the pin is then reached against ``clk``
   :header-rows: 1

   * - Clock pin
     - Corner
     - Registers
     - Register arrival (ns)
     - Balance offset (ns)
     - Reached after ``clk`` (ns)
     - Every sink in the view (ns)
   * - ``clk``
     - Slow
     - 5,284
     - 1.500 to 1.679
     - 1.601
     - +0.000
     - 0.472 to 1.679
   * - ``clk``
     - Typical
     - 5,284
     - 0.965 to 1.089
     - 1.038
     - +0.000
     - 0.313 to 1.091
   * - ``clk``
     - Fast
     - 5,284
     - 0.660 to 0.756
     - 0.716
     - +0.000
     - 0.221 to 0.756
   * - ``axi_aclk``
     - Slow
     - 282
     - 1.606 to 1.644
     - 1.628
     - -0.027
     - 1.606 to 1.644
   * - ``axi_aclk``
     - Typical
     - 282
     - 0.996 to 1.034
     - 1.022
     - +0.016
     - 0.996 to 1.034
   * - ``axi_aclk``
     - Fast
     - 282
     - 0.660 to 0.693
     - 0.684
     - +0.032
     - 0.660 to 0.693

.. list-table:: Clock to output at 15 fF, over each group's bits
   :header-rows: 1

   * - Ports
     - Clock pin
     - Slow, from the pin (ns)
     - Slow, from the registers (ns)
     - Typical, from the pin (ns)
     - Typical, from the registers (ns)
     - Fast, from the pin (ns)
     - Fast, from the registers (ns)
   * - ``ce_valid``
     - ``clk``
     - 2.558 to 2.628
     - 0.957 to 1.027
     - 1.582 to 1.632
     - 0.544 to 0.594
     - 1.044 to 1.067
     - 0.328 to 0.351
   * - ``ce_sym_start``
     - ``clk``
     - 2.321 to 2.351
     - 0.720 to 0.750
     - 1.464 to 1.483
     - 0.426 to 0.445
     - 0.980 to 0.990
     - 0.264 to 0.274
   * - ``ce_index``
     - ``clk``
     - 2.227 to 2.386
     - 0.626 to 0.785
     - 1.431 to 1.516
     - 0.393 to 0.478
     - 0.975 to 1.026
     - 0.259 to 0.310
   * - ``ce_i``
     - ``clk``
     - 2.220 to 2.468
     - 0.619 to 0.867
     - 1.422 to 1.557
     - 0.384 to 0.519
     - 0.967 to 1.038
     - 0.251 to 0.322
   * - ``ce_q``
     - ``clk``
     - 2.209 to 2.344
     - 0.608 to 0.743
     - 1.412 to 1.495
     - 0.374 to 0.457
     - 0.955 to 1.009
     - 0.239 to 0.293
   * - ``s_axi_awready``
     - ``axi_aclk``
     - 2.408 to 2.726
     - 0.780 to 1.098
     - 1.492 to 1.689
     - 0.470 to 0.667
     - 0.981 to 1.104
     - 0.297 to 0.420
   * - ``s_axi_wready``
     - ``axi_aclk``
     - 2.412 to 2.767
     - 0.784 to 1.139
     - 1.491 to 1.703
     - 0.469 to 0.681
     - 0.984 to 1.114
     - 0.300 to 0.430
   * - ``s_axi_bvalid``
     - ``axi_aclk``
     - 2.234 to 2.245
     - 0.606 to 0.617
     - 1.383 to 1.388
     - 0.361 to 0.366
     - 0.909 to 0.913
     - 0.225 to 0.229
   * - ``s_axi_bresp``
     - ``axi_aclk``
     - 2.258 to 2.516
     - 0.630 to 0.888
     - 1.401 to 1.548
     - 0.379 to 0.526
     - 0.923 to 1.014
     - 0.239 to 0.330
   * - ``s_axi_arready``
     - ``axi_aclk``
     - 2.370 to 2.728
     - 0.742 to 1.100
     - 1.462 to 1.689
     - 0.440 to 0.667
     - 0.962 to 1.103
     - 0.278 to 0.419
   * - ``s_axi_rvalid``
     - ``axi_aclk``
     - 2.290 to 2.316
     - 0.662 to 0.688
     - 1.412 to 1.429
     - 0.390 to 0.407
     - 0.927 to 0.937
     - 0.243 to 0.253
   * - ``s_axi_rdata``
     - ``axi_aclk``
     - 2.174 to 2.268
     - 0.546 to 0.640
     - 1.362 to 1.414
     - 0.340 to 0.392
     - 0.910 to 0.940
     - 0.226 to 0.256
   * - ``s_axi_rresp``
     - ``axi_aclk``
     - 2.203 to 2.228
     - 0.575 to 0.600
     - 1.379 to 1.391
     - 0.357 to 0.369
     - 0.920 to 0.928
     - 0.236 to 0.244
   * - ``scan_out[0]`` to ``[6]``
     - ``clk``
     - 2.721 to 3.879
     - 1.120 to 2.278
     - 1.712 to 2.388
     - 0.674 to 1.350
     - 1.139 to 1.563
     - 0.423 to 0.847
   * - ``scan_out[7]``
     - ``axi_aclk``
     - 2.759 to 2.861
     - 1.131 to 1.233
     - 1.670 to 1.744
     - 0.648 to 0.722
     - 1.083 to 1.120
     - 0.399 to 0.436

.. list-table:: Input setup, the largest over each group's bits
   :header-rows: 1

   * - Ports
     - Clock pin
     - Slow, from the pin (ns)
     - Slow, from the registers (ns)
     - Typical, from the pin (ns)
     - Typical, from the registers (ns)
     - Fast, from the pin (ns)
     - Fast, from the registers (ns)
   * - ``rst_n``
     - ``clk``
     - -0.535
     - 1.066
     - -0.371
     - 0.667
     - -0.259
     - 0.457
   * - ``axi_aresetn``
     - ``axi_aclk``
     - -0.846
     - 0.782
     - -0.518
     - 0.504
     - -0.348
     - 0.336
   * - ``fft_valid``
     - ``clk``
     - -0.515
     - 1.086
     - -0.408
     - 0.630
     - -0.330
     - 0.386
   * - ``fft_sym_start``
     - ``clk``
     - -0.393
     - 1.208
     - -0.322
     - 0.716
     - -0.272
     - 0.444
   * - ``fft_index``
     - ``clk``
     - -0.192
     - 1.409
     - -0.206
     - 0.832
     - -0.219
     - 0.497
   * - ``fft_i``
     - ``clk``
     - -0.172
     - 1.429
     - -0.185
     - 0.853
     - -0.202
     - 0.514
   * - ``fft_q``
     - ``clk``
     - -0.459
     - 1.142
     - -0.333
     - 0.705
     - -0.260
     - 0.456
   * - ``s_axi_awvalid``
     - ``axi_aclk``
     - -0.378
     - 1.250
     - -0.245
     - 0.777
     - -0.162
     - 0.522
   * - ``s_axi_awaddr``
     - ``axi_aclk``
     - -0.699
     - 0.929
     - -0.439
     - 0.583
     - -0.307
     - 0.377
   * - ``s_axi_wvalid``
     - ``axi_aclk``
     - -0.683
     - 0.945
     - -0.441
     - 0.581
     - -0.313
     - 0.371
   * - ``s_axi_wdata``
     - ``axi_aclk``
     - -0.573
     - 1.055
     - -0.370
     - 0.652
     - -0.272
     - 0.412
   * - ``s_axi_wstrb``
     - ``axi_aclk``
     - -0.621
     - 1.007
     - -0.396
     - 0.626
     - -0.286
     - 0.398
   * - ``s_axi_bready``
     - ``axi_aclk``
     - -0.690
     - 0.938
     - -0.433
     - 0.589
     - -0.300
     - 0.384
   * - ``s_axi_arvalid``
     - ``axi_aclk``
     - -0.594
     - 1.034
     - -0.392
     - 0.630
     - -0.284
     - 0.400
   * - ``s_axi_araddr``
     - ``axi_aclk``
     - -0.617
     - 1.011
     - -0.391
     - 0.631
     - -0.282
     - 0.402
   * - ``s_axi_rready``
     - ``axi_aclk``
     - -0.614
     - 1.014
     - -0.396
     - 0.626
     - -0.284
     - 0.400
   * - ``scan_in[0]`` to ``[6]``
     - ``clk``
     - 0.454
     - 2.055
     - 0.168
     - 1.206
     - 0.008
     - 0.724
   * - ``scan_in[7]``
     - ``axi_aclk``
     - -0.806
     - 0.822
     - -0.504
     - 0.518
     - -0.349
     - 0.335

.. list-table:: Input hold, the largest over each group's bits
   :header-rows: 1

   * - Ports
     - Clock pin
     - Slow, from the pin (ns)
     - Slow, from the registers (ns)
     - Typical, from the pin (ns)
     - Typical, from the registers (ns)
     - Fast, from the pin (ns)
     - Fast, from the registers (ns)
   * - ``rst_n``
     - ``clk``
     - 0.888
     - -0.713
     - 0.576
     - -0.462
     - 0.402
     - -0.314
   * - ``axi_aresetn``
     - ``axi_aclk``
     - 1.148
     - -0.480
     - 0.701
     - -0.321
     - 0.465
     - -0.219
   * - ``fft_valid``
     - ``clk``
     - 0.885
     - -0.716
     - 0.635
     - -0.403
     - 0.475
     - -0.241
   * - ``fft_sym_start``
     - ``clk``
     - 0.779
     - -0.822
     - 0.562
     - -0.476
     - 0.424
     - -0.292
   * - ``fft_index``
     - ``clk``
     - 1.105
     - -0.496
     - 0.734
     - -0.304
     - 0.512
     - -0.204
   * - ``fft_i``
     - ``clk``
     - 1.071
     - -0.530
     - 0.720
     - -0.318
     - 0.510
     - -0.206
   * - ``fft_q``
     - ``clk``
     - 1.046
     - -0.555
     - 0.706
     - -0.332
     - 0.503
     - -0.213
   * - ``s_axi_awvalid``
     - ``axi_aclk``
     - 1.058
     - -0.570
     - 0.651
     - -0.371
     - 0.437
     - -0.247
   * - ``s_axi_awaddr``
     - ``axi_aclk``
     - 1.161
     - -0.467
     - 0.729
     - -0.293
     - 0.484
     - -0.200
   * - ``s_axi_wvalid``
     - ``axi_aclk``
     - 1.154
     - -0.474
     - 0.731
     - -0.291
     - 0.497
     - -0.187
   * - ``s_axi_wdata``
     - ``axi_aclk``
     - 1.195
     - -0.433
     - 0.760
     - -0.262
     - 0.510
     - -0.174
   * - ``s_axi_wstrb``
     - ``axi_aclk``
     - 1.138
     - -0.490
     - 0.719
     - -0.303
     - 0.485
     - -0.199
   * - ``s_axi_bready``
     - ``axi_aclk``
     - 1.105
     - -0.523
     - 0.682
     - -0.340
     - 0.459
     - -0.225
   * - ``s_axi_arvalid``
     - ``axi_aclk``
     - 1.178
     - -0.450
     - 0.744
     - -0.278
     - 0.504
     - -0.180
   * - ``s_axi_araddr``
     - ``axi_aclk``
     - 1.165
     - -0.463
     - 0.738
     - -0.284
     - 0.496
     - -0.188
   * - ``s_axi_rready``
     - ``axi_aclk``
     - 1.131
     - -0.497
     - 0.704
     - -0.318
     - 0.478
     - -0.206
   * - ``scan_in[0]`` to ``[6]``
     - ``clk``
     - 1.069
     - -0.532
     - 0.713
     - -0.325
     - 0.512
     - -0.204
   * - ``scan_in[7]``
     - ``axi_aclk``
     - 1.138
     - -0.490
     - 0.716
     - -0.306
     - 0.478
     - -0.206

.. list-table:: Time left to the chip at the slow corner, with the block's share counted from its registers' mean clock arrival
   :header-rows: 1

   * - Ports
     - Clock pin
     - Direction
     - At 125.71 MHz (ns)
     - At 100.57 MHz (ns)
   * - ``fft_valid``
     - ``clk``
     - in
     - 6.598
     - 8.587
   * - ``fft_sym_start``
     - ``clk``
     - in
     - 6.476
     - 8.465
   * - ``fft_index``
     - ``clk``
     - in
     - 6.275
     - 8.264
   * - ``fft_i``
     - ``clk``
     - in
     - 6.255
     - 8.244
   * - ``fft_q``
     - ``clk``
     - in
     - 6.542
     - 8.531
   * - ``s_axi_awvalid``
     - ``axi_aclk``
     - in
     - 14.388
     - 18.366
   * - ``s_axi_awaddr``
     - ``axi_aclk``
     - in
     - 14.709
     - 18.687
   * - ``s_axi_wvalid``
     - ``axi_aclk``
     - in
     - 14.693
     - 18.671
   * - ``s_axi_wdata``
     - ``axi_aclk``
     - in
     - 14.583
     - 18.561
   * - ``s_axi_wstrb``
     - ``axi_aclk``
     - in
     - 14.631
     - 18.609
   * - ``s_axi_bready``
     - ``axi_aclk``
     - in
     - 14.700
     - 18.678
   * - ``s_axi_arvalid``
     - ``axi_aclk``
     - in
     - 14.604
     - 18.582
   * - ``s_axi_araddr``
     - ``axi_aclk``
     - in
     - 14.627
     - 18.605
   * - ``s_axi_rready``
     - ``axi_aclk``
     - in
     - 14.624
     - 18.602
   * - ``ce_valid``
     - ``clk``
     - out
     - 6.657
     - 8.646
   * - ``ce_sym_start``
     - ``clk``
     - out
     - 6.934
     - 8.923
   * - ``ce_index``
     - ``clk``
     - out
     - 6.899
     - 8.888
   * - ``ce_i``
     - ``clk``
     - out
     - 6.817
     - 8.806
   * - ``ce_q``
     - ``clk``
     - out
     - 6.941
     - 8.930
   * - ``s_axi_awready``
     - ``axi_aclk``
     - out
     - 14.540
     - 18.518
   * - ``s_axi_wready``
     - ``axi_aclk``
     - out
     - 14.499
     - 18.477
   * - ``s_axi_bvalid``
     - ``axi_aclk``
     - out
     - 15.021
     - 18.999
   * - ``s_axi_bresp``
     - ``axi_aclk``
     - out
     - 14.750
     - 18.728
   * - ``s_axi_arready``
     - ``axi_aclk``
     - out
     - 14.538
     - 18.516
   * - ``s_axi_rvalid``
     - ``axi_aclk``
     - out
     - 14.950
     - 18.928
   * - ``s_axi_rdata``
     - ``axi_aclk``
     - out
     - 14.998
     - 18.976
   * - ``s_axi_rresp``
     - ``axi_aclk``
     - out
     - 15.038
     - 19.016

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

``KERNEL_SIG`` (0x03C) sets the threshold T of the kernel's significance test in units of 1/16. From release
2.1 on it resets to the recommended setting, 198 (T = 12.375), so a driver that never writes it gets the test
at that threshold. Releases 1.2 and 2.0 reset it to 0, which applies every valid kernel as release 1.1 did. It
was chosen by ``model/doppler_check.py --choose`` of release 1.2's model on seeds 1000 to 1007, as the
geometric middle of the run of values (143 to 275) that met both criteria of the regression on those seeds,
and it was then measured on seeds 2000 to 2007, which were not used to choose it. Like the other thresholds it
takes effect at the next symbol start that takes an apply. Releases 2.0, 2.1 and 3.0 are bit-exact with
release 1.2 at every ``KERNEL_SIG``, releases 3.1 and 4.0 keep release 3.0's function at every port in every
cycle, and releases 4.1 and 4.2 differ from them only where a ``CTRL.apply`` or ``FRAME_POS`` request meets a
symbol start, so the recommendation and the figures below hold for them unchanged. The regression leaves
``KERNEL_SIG`` at its reset value. ``make doppler`` runs the model, not the RTL, and releases 4.1 and 4.2 keep
release 4.0's model. On release 4.0's checkout it prints release 3.1's figures line for line.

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
chains hold the 5,522 synthesized registers and the 44 spare flops. The lengths below were traced on the
final netlist of run 63 by ``signoff/scan_chains.py`` (``make scan-shift``, which ``make signoff`` runs), and
no chain inverts. Every register holds its own value, ``KERNEL_SIG``'s included.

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
     - 755, and 754 in chain 3
     - 43 in all
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``axi_aclk``
     - 282
     - 1

The chains hold 5,566 flops in all. In shift mode ``scan_en`` and ``scan_mode`` are 1, and both clocks run
at 40 ns (25 MHz) in phase, driven by the tester. ``scan_mode`` opens every clock gate, those that synthesis
infers and the spare flops' gates included, and bypasses the reset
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
   * - ``sg13g2_slgcp_1``
     - 1
     - none: ``GATE`` on the flop's ``Q``, ``SCE`` on ``scan_mode``

Each cluster has one ``sg13g2_tiehi`` and two ``sg13g2_tielo`` cells of its own beside it, with at most eight
inputs on a tie cell. A unit (an instance ``u_*`` of the top) gets clusters in proportion to its cells, spread
on a square grid over its region. The region is the set of 100 um bins of the first global placement in which
the unit has more cell area than any other unit. After flat synthesis only registers and macros carry their
unit in their names, so every other cell is counted in the unit of the nearest such cell over nets of at most
16 pins. Release 4.2 holds 44 clusters, with 528 spare cells and 132 tie cells. The kernel solver has nine of
them, the filter eight, the kernel estimator seven, and the input stage and the register interface one each.
None of them is wired into the function.

The spare flop is clocked by its unit's clock, ``axi_aclk`` in the register interface (one flop) and ``clk``
elsewhere (43 flops), through a spare clock gate of its own. The gate's clock pin was joined to the ungated
root net before the tree was built, so it is a sink of the tree behind buffers only, and its test enable is on
``scan_mode`` like every clock gate of the block. Its enable is the flop's own output: the flop loads its
tied-low ``D`` at the first clock after power-up or after a scan test, and the gate stays shut from then on,
so the flop draws no clock in function and stays in its chain in scan. An enable tied low would read as a
clock stopped in scan too to the timer that sign-off uses. An ECO that uses the flop as a register rewires
``D`` and the gate's ``GATE`` (to 1, or to an enable), and adds loads to ``Q``, which stays on the chain;
``RESET_B`` must be taken off its tie if the register needs a reset. The flow keeps the spare logic gates and
ties as they are (dont_touch), and leaves the flops and their clock gates free, because the tree builder stops
on a dont_touch sink. The flops and gates are therefore open to the flow's repair and to the balancing of the
tree after routing, which can put an ``sg13g2_buf_1`` (``clkdelay_*``) between a spare gate and its flop, as
it did at cluster 0 of the phase tracker and of the symbol buffer in release 4.1's run 58. In run 63 it put
none there, and every spare flop stays an ``sg13g2_sdfrbpq_1``. The repair put an ``sg13g2_buf_2`` after the
``Q`` of ``spare_classifier_1_sdfrbpq_a``, the last flop of chain 6, towards ``scan_out[6]``, and the flop's
gate takes its enable from ``Q`` ahead of that buffer, so every gate's enable is its own flop's output.

``dubhe_cpe_spares.csv`` lists every spare and tie cell (660 in release 4.2), one row a cell, written from the
final DEF by ``flow/spare_list.py``. Instance names are ``spare_UNIT_CLUSTER_KIND_LETTER``, for example
``spare_kernel_solver_3_nand2_b``. The list follows a flop's clock back through such buffers to its own gate,
so all 44 flops stand behind their own gates. It does not follow a gate's enable through a buffer and would
mark such a gate as in use. In run 63 it marks no spare as in use.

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
     - ``core_clk`` or ``axi_clk`` for a flop or a clock gate, ``-`` for other cells
   * - ``gate``
     - the flop's own clock gate, ``-`` for other cells
   * - ``used``
     - ``yes`` once a functional input of the cell has left its tie (for a gate, once its enable has left its
       flop), ``no`` otherwise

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

Release 4.2 keeps release 1.1's grid, straps and feed points. With that feed, sign-off's static analysis in
run 63 gives the block's own drop, from the TopMetal2 crossings to the cells, at the workload's average power
of 29.44 mW at 125.71 MHz: a worst drop of 0.467 mV (0.039%) on ``VSS`` at an ``sg13g2_buf_16`` of the
``clk`` tree near x = 1,335, y = 990 um, and 0.347 mV (0.029%) on ``VDD`` at the ``sg13g2_buf_16`` that
drives the SRAM clock branch beside the ``clk`` pin, near x = 1,073, y = 26 um. Release 1.1's run 15, at
27.5 mW, gave:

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

The block's power is sign-off's analysis of the final layout: func mode, the typical corner (1.20 V, 25 C)
and the activity of every pin from a simulation of the final netlist. The specification's section Power breaks
it down by group, unit, clock network, SRAM macro and hold cell for releases 3.1 and 4.0.

.. list-table:: Power at the typical corner (run 63's layout, ``make power-figures`` in run 66)
   :header-rows: 1

   * - Activity
     - Total (mW)
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Macro (mW)
     - Release 3.1 at 100.57 MHz (mW)
   * - Workload at 125.71 MHz, ``KERNEL_SIG`` written to 0 (the target's)
     - 29.44
     - 6.66
     - 9.36
     - 9.22
     - 4.20
     - 22.50
   * - Workload at 125.71 MHz, ``KERNEL_SIG`` left at 198
     - 29.44
     - 6.66
     - 9.36
     - 9.21
     - 4.20
     - 22.50
   * - Idle at 125.71 MHz: registers programmed, clocks running, no carrier
     - 5.39
     - 4.16
     - 1.20
     - 0.02
     - 0.00
     - 4.06
   * - Workload at 100.57 MHz, ``KERNEL_SIG`` written to 0
     - 23.55
     - 5.33
     - 7.49
     - 7.38
     - 3.36
     - 22.50

The workload streams 26 1K, 12 2K, 11 4K and 8 8K symbols in about 151,600 cycles, with ``KERNEL_SIG`` written
to 0 before its first apply, and the power target is measured on it. With ``KERNEL_SIG`` left at 198 the same
carriers give nearly the same figure, because the workload's channel makes the side taps significant in all but
one of its solves. The idle case programs the registers as the workload does and then runs the clocks for
100,000 cycles with no carrier, measured from 50 us on. In idle, the clock network and the registers that the
clock gates leave running draw nearly all of it.

The block's power follows its clock, so the 8 MHz channel's 100.57 MHz draws 0.8 times the 10 MHz
channel's figure but for leakage. At 125.71 MHz release 4.2 draws 0.37 mW more than release 4.1 with the same
SRAM accesses (run 65, ``make power-breakdown`` against release 4.1's sign-off output of run 58, which draws
29.070 mW). The clock network draws 0.34 mW more: the ``clk`` tree has 207 buffers ahead of its gates against
181 and draws 0.17 mW more there and 0.23 mW more behind the gates, while the ``axi_aclk`` tree, built to the
``clk`` registers' insertion delay, has 27 buffers ahead of its gates against 50 and draws 0.07 mW less.
Combinational power rises by 0.06 mW and sequential power falls by 0.03 mW. The layout holds 1,150 hold cells
against 930, which draw 0.089 mW against 0.046 mW, and 23 of them lead to an output port, against none. The
clock gates leave 194 registers on the free-running ``clk`` in both releases (182 in release 3.1), and the
SRAM clock pins stay ungated.

The SRAM macros draw their access energy on their clock pins. Sign-off weights each access condition by the
duties of the enable pins taken as independent, while the wrapper asserts the write and read enables only with
the memory enable, so sign-off's macro figure lies below the energy of the counted accesses:

.. list-table:: SRAM macro power at the workload at 125.71 MHz (run 65, ``make power-breakdown`` on run 63's layout)
   :header-rows: 1

   * - Macro
     - Writes
     - Reads
     - Counted accesses (mW)
     - Sign-off (mW)
   * - ``u_symbol_buffer.u_sb0``
     - 40,794
     - 40,794
     - 6.766
     - 3.356
   * - ``u_symbol_buffer.u_sb1``
     - 15,683
     - 15,683
     - 2.601
     - 0.575
   * - ``u_symbol_buffer.u_sb2``
     - 8,192
     - 8,192
     - 1.359
     - 0.177
   * - ``u_symbol_buffer.u_sb3``
     - 2,888
     - 2,888
     - 0.479
     - 0.031
   * - ``u_kernel_estimator.u_cs0``
     - 2,586
     - 1,179
     - 0.323
     - 0.022
   * - ``u_kernel_estimator.u_cs1``
     - 2,654
     - 1,256
     - 0.335
     - 0.023
   * - ``u_cpe_estimator.u_cps``
     - 3,016
     - 3,154
     - 0.150
     - 0.012
   * - ``u_classifier.u_cpt``
     - 152
     - 2,924
     - 0.036
     - 0.002
   * - Total
     - 75,965
     - 76,070
     - 12.049
     - 4.197

Sign-off's figure is the one in the block's total above. With the counted figure, 12.05 mW, in its place the
block draws about 37.3 mW at the workload at 125.71 MHz, which is the figure to budget the chip's supply
with.

Delivered views
---------------

``make handoff`` writes the views from the final layout into ``build/handoff``, and ``make signoff`` runs it.
It reads ``6_final.odb``, ``6_final.def``, ``6_final.gds`` and ``6_final.v`` of the layout, the committed
constraints and sign-off's parasitics of each corner. The delivered views are release 4.2's of run 63.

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
     - copies of sign-off's own extraction of each corner
   * - ``func_slow.sdc``, ``func_typ.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``, ``shift_fast.sdc``
     - block constraints by mode and corner, plain SDC
     - ``flow/handoff_sdc.tcl``, one session a corner
   * - ``dubhe_cpe.v``
     - routed netlist, with scan stitched
     - copy of ``6_final.v``
   * - ``dubhe_cpe_pins.csv``
     - pin order
     - ``flow/pin_order.py``
   * - ``dubhe_cpe_clock_offsets.csv``
     - register insertion delay of each clock at each corner, the clock pins' balance offset
     - ``flow/register_insertion.tcl``, one session a corner, then ``flow/clock_offsets.py``
   * - ``dubhe_cpe_spares.csv``
     - spare cells with their cell as placed, place, clock, gate and use
     - ``flow/spare_list.py``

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

The parasitics are sign-off's own extraction of the final layout at each corner, copied from its output
folder, so the views, the chip's timing and sign-off read the same wires. In run 63 they hold 509.2, 454.6
and 400.1 pF of wire capacitance at the slow, typical and fast corners.

Each Liberty view and each SDC is written in a session that has only its own corner loaded, because with
several corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the
chip level. The views are timed with the hand-off SDC of their mode and corner, without its
``set_driving_cell`` line, which would otherwise count the port driver into every arc. The functional views
hold ``scan_en`` and ``scan_mode`` at 0, and the shift views hold both at 1 with both clocks at 40 ns.

The router writes each view, and its model writer gives the AXI inputs more hold than OpenSTA gives on the
same parasitics (45.4 ps of hold at ``s_axi_wstrb[0]`` and 21.2 ps of setup at ``s_axi_wstrb[1]`` in the
slow views of run 63), while the other port arcs agree within 8.8 ps. Every port arc of a view is therefore
set to OpenSTA's figure, timed as sign-off times it, on sign-off's parasitics of the view's corner.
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
slew and load dependence of its tables. In run 63 the shifts reach 45.4 ps in the slow views, 26.7 ps in the
typical and 17.9 ps in the fast. In release 2.0, whose views were written on the flow's own extraction, they
reached 106 ps.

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
chip's router checks the antenna ratio of its own wires on a pin against these figures. In release 4.2's
abstract the 118 inputs drive 25.91 um2 of gate in all, and the 88 outputs have 62.28 um2 of diffusion. No
port net carries an antenna diode, so no input pin lists a diffusion area, and the chip's router checks its
own wires to each input against the gate area alone.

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
- At every corner, each clock's register arrivals in ``dubhe_cpe_clock_offsets.csv`` lie within the
  insertion delay of the functional view, within 20 ps (``flow/clock_offsets.py``).
- The timing tables of section Timing views equal those that ``flow/handoff_tables.py`` generates from the
  functional views. On a difference the check prints it as a diff.

On release 4.2's views of run 63 the abstract reads as 2,488 by 2,488 um with 208 pins, and the largest
clock-to-output over the 88 outputs in functional mode is 5.59 ns slow (``scan_out[6]``, at the largest slew
and load of its table) and 2.32 ns fast. Each SDC gives the same slack as the block's constraints at all 206
signal ports, setup and hold, and the antenna figures of all 206 signal pins equal the routed database's.
The 816 port arcs of each functional view and the 836 of each shift view lie within 0.01 ps of OpenSTA's
figures.

On release 2.0's views, the same OpenSTA session with the port budgets' reference pins kept gave sign-off's
slack at all 88 output ports within 1.3 ps, early and late, at the slow and fast corners. In a run outside
``make handoff`` on those views, OpenSTA read each view as the only cell of a chip at the same operating
point, and every clock-to-output, input-to-output, setup and hold figure equalled the flat block's within
0.01 ps. Neither has been repeated on later views, and no chip-level run has read them. The GDS is the one
that sign-off checks for DRC and LVS, and it is delivered unchanged.
