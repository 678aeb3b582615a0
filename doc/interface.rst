Dubhe-CPE interface specification
=================================

Dubhe-CPE has two carrier streams, an AXI4-Lite register port, two clocks with their resets, and scan
ports. Both carrier streams are valid-only: the block never stalls the FFT engine and the channel estimator
never stalls the block. Every output comes straight from a register, and every input is captured in a
register before any logic that is not part of the AXI4-Lite handshake.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125.71 MHz for the 10 MHz channel or 100.57 MHz for the 8 MHz channel
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``axi_aclk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, rising edges aligned with alternate ``clk`` edges
   * - ``axi_aresetn``
     - in
     - 1
     - asynchronous
     - register domain reset, active low
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - a carrier is present
   * - ``fft_sym_start``
     - in
     - 1
     - ``clk``
     - the carrier is the first of a symbol (index 0)
   * - ``fft_index``
     - in
     - 13
     - ``clk``
     - carrier index k, 0 to K
   * - ``fft_i``, ``fft_q``
     - in
     - 12 each
     - ``clk``
     - carrier, two's complement
   * - ``ce_valid``
     - out
     - 1
     - ``clk``
     - a corrected carrier is present
   * - ``ce_sym_start``
     - out
     - 1
     - ``clk``
     - the carrier is the first of a symbol
   * - ``ce_index``
     - out
     - 13
     - ``clk``
     - carrier index k
   * - ``ce_i``, ``ce_q``
     - out
     - 12 each
     - ``clk``
     - corrected carrier, rounded half to even and saturated
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - address 12, data 32, strobe 4, response 2
     - ``axi_aclk``
     - AXI4-Lite slave without PROT
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: opens every clock gate and bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - chains 0 to 6 on ``clk``, chain 7 on ``axi_aclk``
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs

While ``ce_valid`` is low, ``ce_sym_start``, ``ce_index``, ``ce_i`` and ``ce_q`` are 0.

Carrier streams
---------------

A symbol is the carriers 0 to K of the mode in force, in index order, with any number of idle cycles between
them. The first carrier has ``fft_sym_start`` set. The next symbol may start no earlier than 56 cycles after
the edge that captured the current symbol's last carrier. The corrected symbol leaves the block 45 cycles
after its last carrier was captured, one carrier every cycle from index 0 to K with ``ce_sym_start`` on
index 0. Symbols that break these rules are handled as the specification's section on symbol control
states: they raise a status bit and are not output.

The block runs at either core clock, and every count of cycles in this specification holds at both. Release
4.0, the first closed at 125.71 MHz, keeps release 3.1's latency of 45 cycles, and every status bit, counter
and other event that follows a symbol's end comes at the same edge as in release 3.1. Release 4.1 keeps them
too, and differs from release 4.0 only where an apply or a position write meets a symbol start (section
Outcomes where requests meet).

Registers
---------

Addresses are byte addresses within the 4 KB window. Every access is a full 32-bit word, and a write with
``s_axi_wstrb`` other than 4'hF ends with SLVERR and changes nothing. An address with bits 1:0 other than 0
ends with SLVERR, changes nothing and reads 0. Bits outside the listed fields are ignored on a write and read
as 0. A write of an illegal value ends with SLVERR and changes nothing. Unmapped addresses and writes to
read-only registers end with SLVERR, and every read that ends with SLVERR returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4450_4345
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``, [1] ``apply``: writing 1 sets the apply request, which reads as 1 until the core takes
       the copy
   * - 0x008
     - ``MODE``
     - RW
     - 0x0000_0003
     - [2:0] ``carrier_mode`` (0 to 4), [6:4] ``pilot_pattern``, [16:8] ``cp_count`` (0 to 256)
   * - 0x00C
     - ``GAIN``
     - RW
     - 64
     - [7:0] loop gain g, 1 to 128, in units of 1/128
   * - 0x010
     - ``CPE_FLOOR``
     - RW
     - 1024
     - [31:0] floor on max(CI, abs(CQ)) below which no phase step is measured
   * - 0x014
     - ``J0_THRESH``
     - RW
     - 2048
     - [15:0] quality threshold on max(abs(Re J(0)), abs(Im J(0))), 16,384 = 1.0
   * - 0x018
     - ``CLIP``
     - RW
     - 4096
     - [15:0] clip level of each component of c(m), 16,384 = 1.0
   * - 0x01C
     - ``PIVOT_FLOOR``
     - RW
     - 16
     - [15:0] floor on the solver's pivots
   * - 0x020
     - ``FRAME``
     - RW
     - 0x0000_0140
     - [7:0] ``frame_len`` (1 to 255), [11:8] ``p2_count``, [12] ``closing``
   * - 0x024
     - ``FRAME_POS``
     - RW
     - 0
     - [7:0] position that the next symbol start takes (below ``FRAME.frame_len`` as it stands at the write,
       else SLVERR), [31] load pending (read only)
   * - 0x028
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky: [0] ``ERR_INPUT``, [1] ``ERR_GAP``, [2] ``ERR_SHORT``, [3] ``LATTICE_MISMATCH``,
       [4] ``KERNEL_HELD``, [5] ``KERNEL_DROPPED``; live: [8] CPS valid, [9] a CS phase valid,
       [10] ``POS_UNKNOWN``, [11] apply pending, [12] position load pending, [13] core active
   * - 0x02C
     - ``PHASE``
     - RO
     - 0
     - [15:0] running phase, [31:16] last measured step delta
   * - 0x030
     - ``KERNEL``
     - RO
     - 0
     - [15:0] quality figure j0q of the last complete symbol's solve, admitted or dropped, [16] kernel in use
       (not identity), [17] side taps dropped: the kernel in force was committed by a valid solve whose side
       taps failed the significance test
   * - 0x034
     - ``IN_FORCE``
     - RO
     - 0x0000_0003
     - core copies: [2:0] ``carrier_mode``, [6:4] ``pilot_pattern``, [7] ``enable``, [15:8] frame position
       (a count of symbol starts while [16] is 0), [16] position known
   * - 0x038
     - ``SYMBOLS``
     - RO
     - 0
     - admitted symbols, wraps
   * - 0x03C
     - ``KERNEL_SIG``
     - RW
     - 0x0C6
     - [11:0] significance threshold T of the kernel's side taps, in units of 1/16; 0 applies every valid
       kernel, as release 1.1 does. The reset value is the recommended 198 from release 2.1 on, and 0 in
       releases 1.2 and 2.0
   * - 0x400 to 0x7FC
     - ``CPT``
     - RW
     - undefined at power-up, kept by either reset alone
     - entry (address - 0x400) / 4, [12:0] continual pilot position

``STATUS`` bits 0 to 5 are cleared by writing 1. ``PHASE``, ``KERNEL``, ``IN_FORCE``, ``SYMBOLS``,
``STATUS`` and ``CPT`` live in the core domain.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write address and write data arrive in either order, or together
     - the write is taken once both are held, one write at a time
   * - read and write of the same register in one cycle
     - the read returns the old value
   * - ``CTRL.apply`` or ``FRAME_POS`` written while no apply or no position load is pending
     - taken at the first symbol start whose first carrier is sampled two or more ``clk`` edges after the edge
       at which the write's response rises; a start sampled at that edge or the next leaves it to the
       following start
   * - ``CTRL.apply`` written while an apply is pending
     - stays pending, and the core takes one copy, at the next symbol start. The copy holds the registers as
       they stand after the ``clk`` edge that samples that start's first carrier, so a second apply whose
       response rises at or before that edge is taken in it, and a later one stays pending and is taken once,
       at the following start
   * - a gain, threshold or ``KERNEL_SIG`` written while an apply is pending
     - the core copies the register as it stands at the symbol start that takes the apply: a write whose
       response rises at or before the ``clk`` edge that samples that start's first carrier is taken, and a
       later one is not
   * - ``FRAME_POS`` written twice before the core loads it
     - the later value is loaded, once: at the next symbol start if the later write's response rises at or
       before the ``clk`` edge that samples that start's first carrier, else that start loads the earlier
       value and the following start the later one
   * - a symbol start one to four ``clk`` edges after a start that took an apply or a position load, with the
       symbol broken off by the new start
     - the new start takes neither request again: the position moves on by one from the loaded value,
       ``FRAME_POS[31]`` and ``CTRL.apply`` read 0, and the copy taken at the earlier start stays in force, also
       when that copy or load held a second write whose response rose at or just before the earlier start
   * - a W1C clear of a status bit in the same core cycle as a new event of that bit
     - the event wins and the bit stays set
   * - a ``CPT`` read or write while ``CTRL.enable`` or the enable in force is 1
     - SLVERR, the table is unchanged; the classifier owns the table while tracking is enabled
   * - any access to a core-domain register or ``CPT`` while the core is in reset or not yet active
     - SLVERR, nothing changes. An access meets the core one ``clk`` edge after the ``axi_aclk`` edge that
       completes its handshake (for a write, the edge that holds both address and data).
   * - a ``CPT`` access waiting for the core when the core reset is asserted
     - SLVERR, and a write leaves the entry with its old or its new value
   * - any access while the register domain is in reset
     - not accepted: no ready is asserted until the domain is active again
   * - an access in the first cycle after ``axi_aresetn`` ends
     - completes normally
   * - an access to a core-domain register in the first cycle after ``rst_n`` ends
     - SLVERR: the core becomes active four ``clk`` edges after the first edge that samples ``rst_n`` high
   * - a symbol that ends too soon after a longer one
     - written but not output, ``ERR_SHORT``

Software sequence
-----------------

To start tracking, software loads the position table while ``enable`` is 0, writes ``MODE``, ``FRAME``, the
gains and thresholds, sets ``CTRL`` to enable with apply, and writes ``FRAME_POS`` with the position of the
next symbol. The core takes the copy and the position at the next symbol start, as section Outcomes where
requests meet gives it to the edge. To change mode, software
clears ``enable`` with apply, waits until ``STATUS`` shows no apply pending, reloads the table, and enables
again with apply.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 cycles of ``clk``
     - clears the core: the symbol in flight and any output in progress end at once, the stores become
       invalid, the running phase and kernel return to 0 and identity, the frame position becomes unknown.
       Core-domain registers and ``CPT`` answer SLVERR until the core is active. The configuration registers
       keep their values. The first symbol start after the reset takes a full copy. A pending apply is taken
       by the full copy, and a pending position load at the same start.
   * - ``axi_aresetn`` alone
     - 8 cycles of ``axi_aclk``
     - clears the register interface and the configuration registers. No AXI transfer is accepted during the
       reset. The core's copies, the frame position and the tracking stay as they were.
   * - both
     - both of the above
     - the block starts as from power-up
