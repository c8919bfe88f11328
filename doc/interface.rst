===================
Roslyn-EQ Interface
===================

This is what the rest of the chip sees of ``roslyn_eq``: its ports, the
words on its links, its registers, and the outcome wherever two requests meet
on one address or resource. The behaviour behind them is defined in the
Roslyn-EQ Specification.

Ports
=====

Ports are listed in the order of the module header. The budget is the delay
outside the block, counted from the mean clock arrival at the block's port
registers, for an input before the capturing edge and for an output after the
launching edge. Every port is specified for a ``sky130_fd_sc_hd__buf_4``
driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 15 6 6 11 11 51

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 80 MHz (12.5 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - reset of the ``core_clk`` and ``axi_clk`` domains, active low
   * - ``ant_clk``
     - in
     - 1
     -
     -
     - antenna clock, 61.44 MHz (16.276 ns), asynchronous to ``core_clk``
   * - ``rst_ant_n``
     - in
     - 1
     - async
     -
     - reset of the ``ant_clk`` domain, active low
   * - ``ant_valid``
     - in
     - 1
     - ``ant_clk``
     - in 7.3 ns
     - a chip is present on ``ant_data``
   * - ``ant_sos``
     - in
     - 1
     - ``ant_clk``
     - in 7.3 ns
     - the chip is the first chip of a slot (read only with ``ant_valid``)
   * - ``ant_data``
     - in
     - 32
     - ``ant_clk``
     - in 7.3 ns
     - one chip of both antennas (see Antenna samples)
   * - ``tap_valid``
     - in
     - 1
     - ``core_clk``
     - in 5.0 ns
     - a tap-link word is present
   * - ``tap_first``
     - in
     - 1
     - ``core_clk``
     - in 5.0 ns
     - the word is a message header
   * - ``tap_data``
     - in
     - 32
     - ``core_clk``
     - in 5.0 ns
     - header or tap word (see Tap messages)
   * - ``tap_ready``
     - out
     - 1
     - ``core_clk``
     - out 5.0 ns
     - the block accepts a tap-link word
   * - ``sym_valid``
     - out
     - 1
     - ``core_clk``
     - out 6.25 ns
     - a soft-symbol word is present
   * - ``sym_ready``
     - in
     - 1
     - ``core_clk``
     - in 6.25 ns
     - the receiver accepts a soft-symbol word
   * - ``sym_data``
     - out
     - 32
     - ``core_clk``
     - out 6.25 ns
     - soft-symbol word (see Soft symbols)
   * - ``axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - in 10 ns
     - AXI4-Lite write address valid
   * - ``axi_awready``
     - out
     - 1
     - ``axi_clk``
     - out 10 ns
     - write address ready
   * - ``axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - in 10 ns
     - write byte address
   * - ``axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - in 10 ns
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - ``axi_clk``
     - out 10 ns
     - write data ready
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - in 10 ns
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - in 10 ns
     - write strobes. All zero means no write, any other value writes the
       whole word.
   * - ``axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - out 10 ns
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - ``axi_clk``
     - in 10 ns
     - write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - out 10 ns
     - always 0 (OKAY)
   * - ``axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - in 10 ns
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - ``axi_clk``
     - out 10 ns
     - read address ready
   * - ``axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - in 10 ns
     - read byte address
   * - ``axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - out 10 ns
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - ``axi_clk``
     - in 10 ns
     - read data ready
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - out 10 ns
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - out 10 ns
     - always 0 (OKAY)
   * - ``axi_phase``
     - out
     - 1
     - ``core_clk``
     - out 10 ns
     - registered, high in the ``core_clk`` cycle that ends with a rising
       edge of ``axi_clk``
   * - ``pt_in``
     - in
     - 136
     - ``core_clk``
     - in 6.5 ns
     - pass-through bus in, west edge
   * - ``pt_out``
     - out
     - 136
     - ``core_clk``
     - out 6.5 ns
     - pass-through bus out, east edge
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test mode. Bypasses the reset synchronisers and lets the ``axi_clk``
       gate pass every ``core_clk`` pulse. 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - shift
     - in 20 ns
     - scan enable and test enable of every clock gate but the ``axi_clk``
       gate. Holds the SRAM chip selects inactive. 0 in functional use.
   * - ``scan_in``
     - in
     - 16
     - shift
     - in 20 ns
     - scan chain inputs, chain i from ``scan_in[i]``
   * - ``scan_out``
     - out
     - 16
     - shift
     - out 20 ns
     - scan chain outputs, chain i to ``scan_out[i]``

``axi_clk`` is made inside the block from ``core_clk`` and is not a port. Its
rising edges are the ``core_clk`` rising edges that end a cycle in which
``axi_phase`` is high. The AXI ports are timed against those edges, and
``axi_phase`` itself is timed on ``core_clk``. In the shift mode every clock
port runs at 50 ns.

Antenna samples
===============

A chip is taken at a rising edge of ``ant_clk`` at which ``ant_valid`` is
high. The port accepts a chip in every ``ant_clk`` cycle. At the normal chip
rate of 3.84 Mchip/s ``ant_valid`` is high in one cycle of 16. The port has no
handshake, and a chip that cannot be taken is dropped and counted in
FIFO_DROPS.

.. list-table:: ``ant_data``
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - antenna 0 I, signed
   * - 15:8
     - antenna 0 Q, signed
   * - 23:16
     - antenna 1 I, signed
   * - 31:24
     - antenna 1 Q, signed

``ant_sos`` marks the first chip of each slot, normally every 2,560 chips.
The first sos honoured after a reset is defined in the Roslyn-EQ
Specification, section Resets.

Tap messages
============

A tap-link word moves at a rising edge of ``core_clk`` at which ``tap_valid``
and ``tap_ready`` are both high. A message is one header word with
``tap_first`` = 1, followed by 16 tap words with ``tap_first`` = 0 for
elements 0 to 15 in order. Element i is tap i mod 8 of antenna floor(i / 8)
(taps 0 to 7 of antenna 0, then taps 0 to 7 of antenna 1). The source may pause
between words.

.. list-table:: Header word (``tap_first`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - user number, 0 to 3
   * - 15:2
     - ignored
   * - 25:16
     - tap exponent eh, signed 10-bit
   * - 31:26
     - ignored

.. list-table:: Tap word (``tap_first`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - I mantissa, signed 12-bit
   * - 15:12
     - sign extension of the I mantissa, not used
   * - 27:16
     - Q mantissa, signed 12-bit
   * - 31:28
     - sign extension of the Q mantissa, not used

The value of a tap is its mantissa times 2^eh. ``tap_ready`` is low while the
core domain is in reset, and while the block holds the link for a solve. The
hold begins when no message is in progress and a solve is due, and ends with
the solve. The new taps are used from the next solve on.

Soft symbols
============

A soft-symbol word moves at a rising edge of ``core_clk`` at which
``sym_valid`` and ``sym_ready`` are both high. While ``sym_valid`` is high and
``sym_ready`` is low, ``sym_data`` holds. One word is sent for every symbol of
every enabled E-DPDCH code of every participating user. No word is sent for
the DPCCH.

.. list-table:: ``sym_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - soft value, signed
   * - 17:16
     - user
   * - 19:18
     - code k, 0 to 3
   * - 22:20
     - segment s, 0 to 4
   * - 30:23
     - symbol index within the segment, 0 to 255
   * - 31
     - 0

The words of one user arrive in order of slot, segment, symbol end and code
number. A symbol of code k ends at segment chip i when (512s + i + 1) is a
multiple of its spreading factor, and words whose symbols end at the same chip
arrive in ascending k. The interleaving of different users follows the job
order and is free. The symbol index counts the symbols of code k within its
segment from 0, up to 512 / SF - 1.

Pass-through bus
================

The 136-bit bus passes through two register stages on ``core_clk`` and has no
other logic. ``pt_out`` after rising edge k + 2 equals ``pt_in`` as sampled at
rising edge k + 1, the same for every bit. Counted from the register that
launches the bus before the block (edge k) to the one that captures it after
the block (edge k + 3), the latency is three cycles. The stage registers have
no reset. Their clock is gated by CTRL.pt_enable, which resets to 1, and
clearing it freezes ``pt_out``. The bus keeps running while the core domain is
in reset.

Registers
=========

The registers sit behind the AXI4-Lite slave on ``axi_clk``, at 12-bit byte
addresses of 32-bit words. The slave has no PROT inputs, and the master must
use word-aligned addresses. Every response is OKAY. A read of an unmapped
address returns 0 and a write to one is ignored. Bits not listed in a register
read 0, and writes to them are ignored. A write with every strobe bit 0 writes
nothing, and any other strobe writes the whole word.

The slave takes the write address and the write data in either order. It
performs the write in the ``axi_clk`` cycle after it holds both, and raises
``axi_bvalid`` at the edge that ends that cycle, the edge at which the
register takes its new value. The slave may take the address and data of a
further write while ``axi_bvalid`` is high, and performs that write in the
``axi_clk`` cycle after the response is taken. ``axi_rdata`` and
``axi_rvalid`` are registered at the edge of the read-address handshake, so
the master samples both at the next edge. One read is outstanding at a time,
and ``axi_arready`` is low while ``axi_rvalid`` is high. A read whose address
is taken at or before the edge that raises ``axi_bvalid`` of a write to the
same register therefore returns the value before the write.

.. list-table:: Access types
   :header-rows: 1
   :widths: 15 85

   * - access
     - meaning
   * - RW
     - read and write
   * - RO
     - read only, writes ignored
   * - W1C
     - read, and a written 1 clears the bit
   * - WC
     - read, and any write clears the counter whatever its data

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x524F5345
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000002
     - see CTRL
   * - 0x008
     - STATUS
     - W1C, RO
     - 0x00000000
     - see STATUS
   * - 0x00C
     - CONFIG
     - RO
     - 0x00000036
     - see CONFIG (value for N_LANES = 6)
   * - 0x010
     - CG_ITER
     - RW
     - 0x00000005
     - [3:0] CG iterations per solve, 0 to 15
   * - 0x014
     - DIAG_LOAD
     - RW
     - 0x00000000
     - [23:0] diagonal loading, unsigned
   * - 0x018
     - SLOT_NUM
     - RW
     - 0x00000000
     - [3:0] number in the frame (0 to 14) of the next slot. Advances
       modulo 15 at each slot start.
   * - 0x01C
     - SKIPPED
     - WC
     - 0x00000000
     - [15:0] enabled users not processed in a slot, one per user and slot
   * - 0x020
     - FIFO_DROPS
     - RO
     - 0x00000000
     - [15:0] antenna samples dropped. Reset by ``rst_ant_n`` only.
   * - 0x024
     - OVERRUNS
     - WC
     - 0x00000000
     - [15:0] slots dropped by overrun
   * - 0x028
     - ABANDONS
     - WC
     - 0x00000000
     - [15:0] tap messages abandoned at a solve
   * - 0x02C
     - SLOTS
     - WC
     - 0x00000000
     - [15:0] slots completed
   * - 0x030
     - SLOT_CYCLES
     - RO
     - 0x00000000
     - [16:0] core cycles of the last completed slot, from the start of its
       correlation job to its last write-back. The count wraps modulo
       2^17 (a slot of 135,035 cycles reads 3,963).
   * - 0x034
     - TAP_STATE
     - RO
     - 0x00000000
     - see TAP_STATE
   * - 0x038
     - RESTARTS
     - WC
     - 0x00000000
     - [15:0] slots dropped by an antenna-domain reset

The 16-bit counters wrap, except FIFO_DROPS, which stops at 65,535. FIFO_DROPS
keeps its count through a core reset, but reads 0 during the reset and for a
few cycles after it.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 18 10 62

   * - bit
     - field
     - reset
     - meaning
   * - 0
     - run
     - 0
     - slots begin at sos chips while 1. A slot in progress completes when it
       is cleared.
   * - 1
     - pt_enable
     - 1
     - clock enable of the pass-through stages. Write CTRL = 0x3 to start the
       engine with the bus running.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 10 62

   * - bit
     - field
     - access
     - meaning
   * - 0
     - overrun
     - W1C
     - a slot was dropped by overrun
   * - 1
     - tap_abandoned
     - W1C
     - a tap message was abandoned at a solve
   * - 2
     - fifo_drop
     - W1C
     - FIFO_DROPS has changed to a value other than 0
   * - 3
     - restart
     - W1C
     - a slot was dropped by an antenna-domain reset
   * - 8
     - slot_busy
     - RO
     - a slot is in progress
   * - 9
     - solve_active
     - RO
     - a solve is running
   * - 10
     - tap_hold
     - RO
     - the tap link is held for a solve

.. list-table:: CONFIG
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - value
   * - 2:0
     - lanes
     - N_LANES (4 to 7)
   * - 6:4
     - capacity
     - users per slot: 2 for 4 or 5 lanes, 3 for 6, 4 for 7

.. list-table:: TAP_STATE
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning, bit u for user u
   * - 3:0
     - tap_valid
     - taps in use: a solve has taken a complete tap message of the user
       since the core reset
   * - 7:4
     - new_taps
     - a complete tap message waits in the next-taps region for the next
       solve
   * - 11:8
     - ptr
     - pointer bit of the user-state regions
   * - 15:12
     - x_valid
     - the user has a solution from an earlier solve

User registers
--------------

Each user u (0 to 3) has a block of registers at base 0x100 + 0x40 * u, that
is 0x100, 0x140, 0x180 and 0x1C0. Offsets 0x20 to 0x3C of each block are
unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 50

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - USER_CTRL
     - RW
     - 0
     - [0] enable
   * - 0x04
     - USER_OFFSET
     - RW
     - 0
     - [9:0] chip offset of the user against the slot, 0 to 1,023
   * - 0x08
     - USER_SCRAMBLING
     - RW
     - 0
     - [23:0] long scrambling code number
   * - 0x0C
     - USER_DPCCH
     - RW
     - 0
     - [7:0] DPCCH gain, unsigned
   * - 0x10 + 4 * k
     - USER_CODE_k (k = 0 to 3)
     - RW
     - 0
     - E-DPDCH code k, see USER_CODE_k

.. list-table:: USER_CODE_k
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 0
     - enable
     - the code is despread and rebuilt
   * - 3:1
     - sf
     - log2 of the spreading factor for SF 2 to 128 (1 to 7). 0 selects
       SF 256. Codes 2 and 3 need SF 4 or more, so 1 is not allowed for
       them.
   * - 11:4
     - code
     - OVSF code number, below the spreading factor
   * - 12
     - branch
     - 0 for I, 1 for Q
   * - 23:16
     - gain
     - gain in the rebuilt chip, unsigned

The engine samples the user registers, CG_ITER and DIAG_LOAD at each slot
start, so a write takes effect at the next slot.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - AXI read and AXI write of one register in the same ``axi_clk`` cycle
     - The read returns the value before the write (see Registers).
   * - AXI clear of a counter or W1C status bit in the cycle in which the
       event counts or sets it
     - A counter is cleared and reads 0, and the event is not counted. A
       status bit stays set and reads 1.
   * - write of a configuration register (USER_*, CG_ITER, DIAG_LOAD) during
       a slot
     - The slot in progress keeps the values sampled at its start. The new
       value is used from the next slot start. A write in the cycle of a slot
       start may be taken by that slot or by the next, and the order is free.
   * - write of SLOT_NUM in the cycle of a slot start
     - The order is free. Either the slot takes the written number and
       SLOT_NUM then holds it plus 1 modulo 15, or the slot takes the old
       number and SLOT_NUM holds the written one.
   * - CTRL.run cleared during a slot
     - The slot completes, and a remembered sos begins the next slot only if
       CTRL.run is 1 when the slot ends.
   * - ``ant_sos`` while a slot is in progress
     - The latest such sos is remembered and begins the next slot when the
       current one ends, if CTRL.run is 1 then.
   * - antenna writer and a lane access on one chip-buffer bank in one cycle
     - The writer wins. The lane access is granted in a later cycle in which
       the bank is free. Results do not depend on the wait. The full order is
       given in the Roslyn-EQ Specification, section Chip buffer map.
   * - cancellation write-back and a later pass's read of the same chip
     - A pass that reads chips of a reconvolution starts reading only after
       every write-back of that reconvolution is in the bank, so it reads the
       cancelled chip.
   * - tap message in progress when a solve is due
     - The solve waits until the message ends. A message that stalls while
       the solve waits is abandoned after the time-out given in the
       Roslyn-EQ Specification, section Tap messages (STATUS.tap_abandoned,
       ABANDONS). The solve then runs, the user keeps its previous taps,
       and the remaining words up to the next header are accepted after the
       solve and discarded.
   * - tap header while a message is in progress
     - The new header starts a new message. The unfinished one is discarded
       without being counted, and its user keeps any taps in use. A complete
       message that waited for that user was already discarded by the
       unfinished message's header.
   * - second complete message for a user before a solve
     - The later message replaces the earlier one.
   * - tap word without ``tap_first`` while no message is open
     - The word is accepted and discarded. This includes the rest of a
       message cut by a core reset or abandoned at a solve.
   * - tap-link word presented during a core reset or in the first cycles
       after it
     - ``tap_ready`` is low, and the word is taken only once ``tap_ready``
       is high. After the reset the receiver discards words until a header.
   * - AXI request presented during a core reset or in the first cycles after
       it
     - The ready outputs are low and the request is taken only once they are
       high. A transfer in flight at the reset gets no response.
   * - antenna sample during a reset of either domain
     - The sample is dropped. It is counted in FIFO_DROPS unless the antenna
       domain itself is in reset. A core reset reaches the antenna domain
       two or three ``ant_clk`` edges after ``rst_core_n`` falls. The samples
       taken at the last edge before the fall and at the edges before the
       reset arrives are accepted and then emptied out with the FIFO,
       without being counted. After a core reset, samples are dropped and
       counted until the first accepting edge.
   * - ``ant_sos`` in the first ``ant_clk`` cycles after either reset is
       released
     - It is honoured only at or after the first accepting edge, as defined
       in the Roslyn-EQ Specification, section Resets. An earlier sos is lost
       and the block waits for the next one.
