===========================
Roslyn-EQ Integration Notes
===========================

``roslyn_eq`` is a hard block with nine SRAM macros, one of four equalizer
engines on the baseband chip. These notes list what the chip must provide
at the block's boundary and how to bring the block up. Port timing, word
formats and registers are defined in the Roslyn-EQ Interface.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - frequency
     - requirement
   * - ``core_clk``
     - 80 MHz
     - 50% duty cycle. The chip-buffer read data has half a cycle from the
       falling edge, so any duty-cycle distortion comes out of that path's
       margin. The chip's AXI master and the tap, soft-symbol and
       pass-through neighbours run on this clock.
   * - ``ant_clk``
     - 61.44 MHz
     - from the antenna interface, with no phase relation to ``core_clk``
   * - both, shift mode
     - 20 MHz
     - every clock port at 50 ns during scan shift

Both clocks must run during a reset and its release, because each release
passes through two-flop synchronisers, and each half of the antenna FIFO
sees the other domain's reset only at edges of its own clock.

The block makes its register clock, ``axi_clk`` at 40 MHz, from ``core_clk``
with a clock gate, and does not export it. It exports its phase instead.
``axi_phase`` is high in the ``core_clk`` cycle that ends with a rising edge of
``axi_clk``. The chip's AXI4-Lite master should run on ``core_clk`` and
update its registers only at edges that end an ``axi_phase`` cycle, so that
its outputs change at ``axi_clk`` rising edges and hold for two core cycles.
Its paths to and from the block are then two-cycle paths in the chip's own
constraints, with 10 ns outside the block in each direction. ``axi_phase``
itself leaves the block with 10 ns for the chip on ``core_clk``.

The generated clock is declared on the GCLK pin of the ``axi_clk`` gate
cell, ``u_axi_clock/u_axi_gate/u_gate_cell`` (a
``sky130_fd_sc_hd__sdlclkp_4``), with ``core_clk`` as its source and edges 1,
2 and 5. A chip-level timing run that reads the block's netlist must declare
it the same way.

Resets
======

``rst_core_n`` resets the ``core_clk`` and ``axi_clk`` domains and
``rst_ant_n`` the ``ant_clk`` domain. Both are active low, asserted
asynchronously and released inside the block through its own synchronisers.
Either may be asserted alone, at any time, and they may be released in any
order. What each does alone is defined in the Roslyn-EQ Specification,
section Resets.

The AXI master must be reset together with ``rst_core_n``, at the same time
or over a longer interval. A transfer in flight when the core is reset gets
no response, so a master that is not reset waits for it forever.

The channel estimator need not be reset with the core. After a core reset
the block discards tap words until a header marked by ``tap_first``, and no
user has taps in use, so each user takes part again only after a complete
message and a solve that takes it into use. Soft symbols in the block's
output queue are lost at a core reset.

After a core reset, software writes the user registers, CG_ITER, DIAG_LOAD and
SLOT_NUM, and then CTRL = 0x3. CTRL resets to 0x2, and writing 0x1 to start
the engine would stop the pass-through bus. After an antenna reset alone the
configuration is kept, but the slot in progress is dropped and SLOT_NUM must
be written again if the frame position of the next slot matters.

The antenna source must present the sos of the first slot no earlier than the
first accepting ``ant_clk`` edge after a reset, which the Roslyn-EQ
Specification gives in section Resets. An sos before it is lost, and the block
waits one slot for the next.

Pass-through bus
================

The decoder's 136-bit soft-bit bus enters on the west edge (``pt_in``) and
leaves on the east edge (``pt_out``) at the same height, in the block's upper
pockets between the corner banks and the west and east banks. Inside, it passes through two register stages on
``core_clk`` and nothing else. With the chip's own registers before and after
the block the latency is three cycles from launch to capture, the same for
every bit. The chip's paths to ``pt_in`` and from ``pt_out`` have 6.5 ns each.

The stage registers have no reset, so ``pt_out`` is unknown until two
``core_clk`` edges after the first valid ``pt_in``. The bus keeps running
through a core reset. CTRL.pt_enable gates the stages' clock and must stay 1
for the bus to pass.

The pins are on met3, two tracks (1.36 um) apart in bit order, centred in the
upper pockets. With the flow of commit a42006e (runs r53 and r55, the same
pin stage as run r46) bit i of ``pt_in`` and of ``pt_out`` is at
y = 1,256.98 + 1.36 i um from the lower die edge, so bit 0 is at 1,256.98 um
and bit 135 at 1,440.58 um. The heights follow the outline, which is not
final until the block signs off.

Scan
====

The block has full scan with 16 chains, chain i from ``scan_in[i]`` to
``scan_out[i]``, all on the south edge. Fifteen chains hold the ``core_clk``
and ``axi_clk`` flip-flops (chains 0 to 14, 1,121 or 1,122 flip-flops each)
and chain 15 the 350 ``ant_clk`` flip-flops, as given in the Roslyn-EQ
Specification, section Test.

In functional use ``test_mode`` and ``scan_en`` must be tied to 0. For
test, ``test_mode`` is held at 1 throughout. It bypasses the reset
synchronisers, so ``rst_core_n`` and ``rst_ant_n`` act directly and must be
held inactive during shift, and it makes the ``axi_clk`` gate pass every
``core_clk`` pulse. ``scan_en`` = 1 shifts and enables every other clock gate.
Shift runs at 20 MHz with 20 ns outside the block for ``scan_*``. The SRAM
macros are not covered by scan, and their chip selects are inactive while
``scan_en`` is 1.

Power
=====

The supply pins ``VPWR`` and ``VGND`` are the block's horizontal met5 straps.
The chip's grid connects to them on met5. Inside the block met4 vertical
straps and met1 rails carry the supply down, and the macros connect through
their met4 rings. The block uses met1 to met4 for its own signals, so the
chip routes nothing on those layers over the block's outline. Over the block,
met5 holds nothing but the supply straps. Strap widths and pitches are given
in the Roslyn-EQ Specification, section Floorplan.

The block is analysed for a static IR drop of at most 3% of each rail from its
met5 pins, 48 mV at the 1.60 V slow corner, with 5 mW counted for each SRAM
macro. The chip grid's drop up to those pins adds to it, so the chip's share
of the chip-level limit must be planned with the block's figure, which the
Roslyn-EQ Specification gives in section Power. On the routed database of
run r55 the block's own static drop, with ideal supplies at its 70 met5 pin
shapes on each net, is 0.050% on VPWR (0.79 mV) and 0.057% on VGND
(0.91 mV), at 172 mW on the bench's workload, 66 mW of it in the macros as
their views state it; these rest on the SRAMs' typical-only views and are
estimates.

Boundary
========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - north, met2
     - antenna port (``ant_clk``, ``ant_valid``, ``ant_sos``, ``ant_data``)
       from x = 719.67 to 750.95 um, over the gap between banks 0 and 1, and
       tap link (``tap_data``, ``tap_first``, ``tap_ready``, ``tap_valid``)
       from x = 2,006.29 to 2,037.57 um, over the gap between the user-state
       memory and bank 2, each 0.92 um apart
   * - south, met2
     - soft symbols, ``core_clk``, both resets, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out`` from x = 1,568.37 to 1,632.77 um, and
       AXI4-Lite and ``axi_phase`` from x = 1,854.95 to 1,952.47 um, both in
       the opening of the south row, 0.92 um apart
   * - west, met3
     - ``pt_in``
   * - east, met3
     - ``pt_out``

The ports are specified for a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF
load. The outside delays of the Roslyn-EQ Interface are the
chip's budget for each path, and they count from the mean clock arrival at the
block's port registers. On the routed database of run r55 that mean arrival
is, at the slow, typical and fast corners, 6.19, 3.34 and 2.13 ns for
``core_clk``, 2.06, 1.16 and 0.78 ns for ``ant_clk``, and 6.00, 3.23 and
2.06 ns for ``axi_clk``; ``core_clk``'s port registers spread 0.507 ns
around their mean at the slow corner, over the 0.5 ns allowed, a listed
miss. The block's outline is 2,760.00 um by 1,952.96 um (aspect 1.413) from
run r39 on, derived from 42% of the placeable core, a listed
miss against the specification's 45%. Pin positions and the outline are
those of the flow's pin stage (commit a42006e) and hold until the block
signs off.

Timing views
============

Each corner's Liberty model holds the block's port timing against its clock
pins, with the clock tree inside the arcs. Time it with propagated clocks. With
an ideal clock OpenSTA takes the model's clock tree path out of the
clock-to-output arcs, which then read 5.9 ns early at the slow corner on run
r44a's routed database.

The register interface has its arcs against ``core_clk``. They run through the
``axi_clk`` gate and the register clock's tree, so they carry the same clock
latency as the block's own timing on ``axi_clk``. They cannot tell that the
interface registers take only every other ``core_clk`` edge. The chip's
constraints therefore give the paths between its AXI master and the ``axi_``
ports two core cycles for setup and keep their hold check at the launch edge
(``set_multicycle_path -setup 2`` and ``-hold 1``), as the Clocks section
above asks. ``axi_phase`` is an ordinary one-cycle output on ``core_clk``.

An output arc's table is indexed by the total capacitance on the block's
driver. The model pin's capacitance is the block's own net from that driver to
the pin, which a timer adds to the chip's load. The models carry no derates
and no clock uncertainty.

``make views`` writes the hand-off views under ``build/views``, each corner's
in an OpenROAD session of its own. ``make signoff`` calls it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``roslyn_eq.gds``
     - the routed and filled block with the cells' and SRAMs' layouts
   * - ``roslyn_eq.lef``
     - abstract: pins on their edges, ``VPWR`` and ``VGND`` on met5,
       obstructions on met1 to met4
   * - ``roslyn_eq.v``
     - gate-level netlist
   * - ``roslyn_eq_func.sdc``, ``roslyn_eq_shift.sdc``
     - the block's constraints for each mode
   * - ``roslyn_eq_ss_100C_1v60.lib``, ``roslyn_eq_tt_025C_1v80.lib``,
       ``roslyn_eq_ff_n40C_1v95.lib``
     - timing models
   * - ``roslyn_eq_ss_100C_1v60.spef``, ``roslyn_eq_tt_025C_1v80.spef``,
       ``roslyn_eq_ff_n40C_1v95.spef``
     - parasitics at each corner's extraction rules

On the views of run r55 every arc of the three models lies within 30 ps of
flat timing of the routed block (worst -0.027 ns at the slow corner). The
block is not signed off: its routed database still has the misses that the
README lists.
