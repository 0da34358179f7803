Quartzsite-WFC plan
===================

Quartzsite-WFC calibrates and resamples the waveforms of one 1,024-cell
switched-capacitor sampler with eight channels. It is one flat hard block on IHP
SG13G2, top module ``wfc``, closed at 103 MHz (9.708 ns) at the slow corner
(1.08 V, 125 C, 5% OCV) and held for hold at the fast corner. The ADC deserializer
sits to the west, the packetizer to the east, and the chip's AXI4-Lite fabric to the
north. What is seen at the ports and registers is in the interface note; this plan
gives the arithmetic, the pipeline, the clocking, the power plan and the floorplan.

Data flow
---------

One sample set (8 x 14-bit offset-binary codes) enters per cycle. For set ``k`` of an
event we:

#. read the table entries of cell ``c(k) = (stop + k) mod 1024`` from the four offset
   and gain SRAMs and the width SRAM,
#. calibrate every lane,
#. for ``k >= 1``, close the interval from sample ``k-1`` to sample ``k``, whose width is
   that of cell ``c(k-1)``, and decide whether a grid point falls in it (set 0 only
   loads the time base and the lanes' previous sample),
#. on a grid hit, interpolate every lane between the two calibrated samples,
#. write the eight results into the event buffer at the grid index, and pass them to
   the lane's discriminator.

After the last of the 1,024 sets the event buffer is drained on the waveform stream.
Hits leave on the hit stream as they are found.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``rhe(x / 2^n)`` rounds to
the nearest integer with ties to even. ``sat16`` clamps to -32,768 .. 32,767.
``>>`` is an arithmetic shift (floor).

Calibration
~~~~~~~~~~~

With ``code`` the 14-bit ADC code, ``offset`` the cell's signed 16-bit offset and
``gain`` its unsigned 16-bit gain:

.. code-block:: text

   d = 4*(code - 8192) - offset              17 bits
   p = d * gain                              33 bits
   y = sat16(rhe(p / 2^15))

``y`` has 2 fraction bits, like ``offset``. A gain of ``0x8000`` is unity.

Time base
~~~~~~~~~

Widths ``w`` are unsigned 16-bit counts of 1/64 ps, at least 1,025. ``P`` is the
20-bit grid period and ``O`` the 20-bit grid offset. We keep ``r``, the distance from
the current sample's timestamp to the next grid point (20 bits, unsigned).

* Set 0: ``r = O``, grid index ``g = 0``, no grid point.
* Set ``k >= 1``, with ``w = width(c(k-1))``:

  * if ``r < w``: a grid point falls in the interval. Its fraction is
    ``frac = min(1023, (r * recip(c(k-1))) >> 16)``, its index is ``g``, then
    ``g = g + 1`` and ``r = r - w + P``. If ``r - w + P`` is negative (``w > P + r``),
    ``r`` becomes 0 and the sticky interval error is set.
  * otherwise ``r = r - w``.
  * if ``w > P`` the interval error is set in either case.

``recip`` is the table's ``floor(2^26 / w)``. Since ``P`` is at least the widest cell,
each interval holds at most one grid point. An interval wider than ``P`` keeps one
point and loses ``ceil((w - r) / P) - 1``, which is at most one while ``w`` is at most
``2P``; the later points of the event are then early by less than ``P``, and only
the sticky error shows it. An event has at most 1,023 grid points, indices 0 to 1,022. ``P`` and ``O``
come from the registers sampled at ``evt_start``. A wide ``O`` can leave an event
with no grid point.

Interpolation
~~~~~~~~~~~~~

With ``y0 = y(k-1)`` and ``y1 = y(k)`` of the lane:

.. code-block:: text

   q = 1024*y0 + (y1 - y0)*frac              28 bits
   v = sat16(rhe(q / 2^10))

The sum is rounded and saturated once. ``v`` is the lane's value at grid point
``g``. A disabled lane's value is 0 in the event buffer and in the discriminator,
which then finds no crossing.

Discriminator
~~~~~~~~~~~~~

Each lane runs on its grid samples ``v(m)``, ``m = 0, 1, ...`` of the event, with the
fraction ``F`` (8 bits, unsigned), the delay ``D`` (1 to ``CFD_MAX_DELAY``) and the
signed threshold ``T`` sampled at ``evt_start``:

.. code-block:: text

   s(m) = ((F * v(m)) >> 8) - v(m - D)       for m >= D, 18 bits

The polarity is fixed: pulses are positive. The lane has three states, cleared to
``IDLE`` at the start of every event. For each grid sample ``m`` in turn:

* a crossing is found when the state is ``ARMED``, ``m >= D + 1``, ``s(m-1) >= 0`` and
  ``s(m) < 0``,
* then the state moves: to ``FIRED`` on a crossing, from ``IDLE`` to ``ARMED`` when
  ``v(m) > T``, and from ``FIRED`` to ``IDLE`` when ``v(m) <= T``; otherwise it stays.

A crossing has ``a = s(m-1)`` (at least 0) and ``b = -s(m)`` (at least 1), so
``a + b >= 1`` and the fine time ``floor(4096*a/(a+b))`` lies in 0 .. 4,095. The record
takes grid index ``m-1`` and amplitude ``v(m-1)``. A crossing that lands exactly on a
grid sample (``s(m-1) = 0``) therefore reports index ``m-1`` with fine time 0.

The delay line holds ``CFD_MAX_DELAY`` values, is written only on grid samples and is
never cleared, so the tests ``m >= D`` and ``m >= D + 1`` keep the previous event's
samples out. A lane fires at most once every three grid samples.

Hits
~~~~

A crossing goes into its lane's pending register, with the event number, index,
amplitude, ``a`` and ``b``. A crossing that finds the register full is dropped and
counted. A round-robin arbiter issues one pending crossing per cycle to the shared
divider, only while the hit FIFO has a free entry for every crossing in flight. The
divider is a 12-stage restoring divider, one quotient bit per stage and one issue
per cycle, and writes the record into the 16-entry hit FIFO.

Counter clears (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 a write clears ``IGNORED_STARTS`` and ``HIT_DROPS`` (see the
interface specification for the register rules). The front end decodes each clear
from ``execute`` and the request registers, so it is high for exactly one ``aclk``
period and the core sees it on two ``clk`` edges, e1 (mid-period) and e2 (the ``aclk``
edge that ends it). No register holds the clear, because a register on
``transfer_clk`` would stay high until the next transfer.

* The clear wins on e1 and on e2 and loads 0, whatever the counter held. There is no
  saturation guard in the clear branch.
* ``u_gate_event`` is enabled by ``evt_start | (busy | ignored_starts_clear)``, so the
  clear opens it on exactly e1 and e2 and joins behind ``evt_start``. ``u_hit_gate``
  is enabled by its activity term or ``hit_drops_clear``. With the unit idle the
  other registers behind these gates keep their values on those edges.
* A drop is registered in ``drop_flags`` on one edge and added to ``HIT_DROPS`` on
  the next. A drop added on e1 or e2 is lost, one added on the edge after e2 or
  later is kept, and one added at or before the edge before e1 is cleared. The hit
  path's unit testbench places a drop on each of these edges.
* The interval error's clear comes from ``interval_error_clear``, a ``transfer_clk``
  register that is high for the ``aclk`` period after the response. A new ``clk``
  register, ``interval_clear_seen``, holds the clear from the previous edge, and the
  sticky bit clears only when the clear is high and ``interval_clear_seen`` is low.
  So it clears on the first edge of the two, and a set on either edge stays. Two
  clears are at least three ``aclk`` periods apart, so the register is always low
  again before the next.

Event buffer and drain
~~~~~~~~~~~~~~~~~~~~~~

E0 holds lanes 0 to 3 and E1 lanes 4 to 7, one 64-bit word per grid index, lane
``4h+j`` in bits ``16*j+15 : 16*j``. When only one lane pair of a macro is enabled
(lanes 0 and 1, 2 and 3, 4 and 5, or 6 and 7, one or both of the pair), that macro
is packed: word ``m >> 1`` holds the pair's two values of grid point ``m`` in bits
``32*(m & 1) + 31 : 32*(m & 1)``, lower lane first. An even point waits in a register
for the next point when that point reaches the write stage within two cycles, and the
two are written as one word; otherwise each half is written alone under the bit
mask. A packed macro takes half the writes and half the drain reads. A macro whose
four lanes are disabled is neither written nor read.

The words of grid points 0 and 1 are copied from the write path into the drain's
prefetch buffer as they are written, so beats 0 to 3 need no SRAM read. The SRAM
reads start at grid point 2 once the last set has passed the write stage, and a
prefetch FIFO keeps the stream at one beat per cycle while ``tready`` is high.
Points at or past the event's grid point count are sent as zeros without a read.

Pipeline and latency
--------------------

The set is at the ports in cycle 0. Each row is the register stage that captures at
the end of that cycle. Every stage carries the set's valid bit, and every register
that holds a previous value (previous width, previous calibrated sample, time base
state) loads only on a valid set.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Table path
     - Time base
     - Lane
   * - 0
     - address copy at each macro (stop cell at ``evt_start``, else next cell)
     -
     - input register at the west edge
   * - 1
     - SRAM captures address
     -
     - code moves east
   * - 2
     - SRAM access (7.4 ns), data registered at the macro's pins
     - width and reciprocal registered at W
     - code moves east
   * - 3
     - table data at the lane
     - ``r`` update, hit, index
     - code aligned
   * - 4
     -
     - fraction multiply 1
     - subtract offset
   * - 5
     -
     - fraction multiply 2
     - gain multiply 1
   * - 6
     -
     - broadcast to the four lane pairs
     - gain multiply 2
   * - 7
     -
     -
     - round and saturate
   * - 8
     -
     -
     - interpolation multiply
   * - 9
     -
     -
     - add, round, saturate
   * - 10
     -
     -
     - write data and address at E0 and E1
   * - 11
     -
     -
     - SRAM write edge

A write lands 12 edges after its set, or 14 when a packed even point waits for its
neighbour, against the specification's 14. The waveform stream's ``tvalid`` rises
with beat 0 once the last set has passed the write stage, at most 14 cycles after the
last set, when the packetizer starts the drain.

Unit partition
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``wfc``
     - Top: reset synchronizers, AXI4-Lite front end, register file, core
   * - ``wfc_axil``
     - AXI4-Lite front end and register file on ``aclk``, table requests to the core
   * - ``wfc_reset_sync``
     - Two-stage reset synchronizer with the staged clear
   * - ``wfc_core``
     - Everything on ``clk``: sequencer, table path, time base, lanes, hit path, event buffer
   * - ``wfc_sequencer``
     - Event control, busy, set counter, shadow configuration, address copies
   * - ``wfc_table_port``
     - T0 to T3 and W, table access from the front end and from the event
   * - ``wfc_timebase``
     - ``r`` loop, fraction multiplier, broadcast registers
   * - ``wfc_lane``
     - Calibration, interpolation and discriminator of one lane, with its pending register
   * - ``wfc_hit_path``
     - Arbiter, divider and hit FIFO
   * - ``wfc_event_buffer``
     - E0 and E1, packing, prefetch and the waveform stream
   * - ``wfc_clock_gate``, ``wfc_sram_1024x64``, ``wfc_sram_1024x32``
     - Wrappers of the kit's clock gate and SRAMs

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
   * - ``core_clk``
     - ``clk``
     - ``func``
     - 9.708 ns
   * - ``axil_clk``
     - ``aclk``
     - ``func``
     - 19.416 ns, edge-aligned with every other ``clk`` edge
   * - ``scan_clk``
     - ``clk`` and ``aclk``
     - ``shift``
     - 40 ns

Uncertainty is 0.29 ns for setup and 0.05 ns for hold in every mode, with 5% derates
early and late. ``core_clk`` and ``axil_clk`` come from one source and are timed
together. Table requests and responses pass between them as level signals that are
held for a whole ``aclk`` period, on paths timed with one core period. The 0.3 ns of
port skew allowed between the two clocks is added to the uncertainty of those paths.

Each reset passes a two-stage synchronizer on its own clock. Its output clears, on
the clock, the registers that drive the SRAM controls, the stream valids and the
handshake between the clocks; the reset pins of every other register follow two
cycles later, so no register that launches a path clears between edges. Both are
released on one edge, and recovery and removal are timed. The core sees the AXI
side's internal reset, and the front end the core's, on timed paths. ``scan_mode``
bypasses the synchronizers and ``scan_en`` opens every clock gate's test enable.
Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location
after placement, each on one clock tree and none ending on a synchronizer's first
stage.

Resets and their minimum length
-------------------------------

The synchronizer takes two edges to pass an assertion, the staged clear needs two
more before the reset pins act, and the other clock must see the reset on at least
one of its edges. ``rst_n`` must therefore stay low for at least 4 ``clk`` cycles,
which spans two ``aclk`` edges, and ``aresetn`` for at least 4 ``aclk`` cycles. The
same lengths hold when both resets are asserted together. Every pipeline, the drain
and the hit path are cleared by their valid bits, so no longer reset is needed to
flush them.

Power and clock gating
----------------------

The idle target is on standard-cell power and the two-lane target on total power
with the macros. Both come from the full-load, idle and two-lane testbench runs on
the final netlist with extracted parasitics at the typical corner.

* Level-1 gates sit at the top of each unit's subtree: one per lane, the time base,
  the sequencer's event registers, the table port, the hit path, the event buffer
  and the AXI4-Lite side. Each is enabled by busy, lane enable or pipeline valid, so
  in idle these few gates stop almost the whole tree.
* Level-2 gates sit only at banks written rarely within an active unit: the
  discriminator delay entries, the hit FIFO entries and the register file's write
  groups.
* No flop sits behind more than two gates. The registers that compute the gate
  enables stay on the free clock, a few hundred at most, so over 90% of flops are
  gated.
* The hit path's clocks stay on while any pending register, divider stage or FIFO
  entry holds a valid hit, whatever busy and the lane enables say.

A macro is enabled only in a cycle in which it is accessed. A table macro whose two
lanes are disabled is never read, and an event buffer macro whose four lanes are
disabled is neither written nor read. Multiplier and divider input registers load
only with valid data, so their operands hold still between uses, and a disabled
lane's level-1 gate stays closed for the whole event.

With typical-corner access energies (1024x64 read 91.8 pJ, write 110.9 pJ; 1024x32
read 48.3 pJ), an event at full load costs about 840 nJ in the macros: 4,096 table
reads, 1,024 width reads, 2,046 writes and 2,048 drain reads. With lanes 0 and 1
alone, T0 and W are read for every set, and E0, being packed, takes about 512 writes
and 512 reads, about 247 nJ or 29% of the full-load macro energy. The lanes work in
about a third of the full-load run, because acquisition and drain never overlap.
These figures are estimates from the kit's typical Liberty; the power runs replace
them.

Size
----

The kit has no full-adder cell, so each adder bit maps to about four cells, and
every flop is a reset flop that becomes a 49 um2 scan flop. The first synthesis with
``CFD_MAX_DELAY`` at 16 gave 54,389 cells with the default adder mapping.
``CFD_MAX_DELAY`` is set to 8, the nearest to the 32,000-cell estimate that the
range allows, and the planned size is corrected to the measured one below. No
function is cut and no logic is added to reach a size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - lane: calibrate, interpolate, discriminator (x8)
     - 4,935 each, 39,477 in all
     - 622 each
   * - time base
     - 2,348
     - 298
   * - hit path: pending registers, arbiter, divider, hit FIFO
     - 4,431
     - 1,920
   * - event buffer: packing, prefetch, drain
     - 2,407
     - 740
   * - sequencer, table port, core registers
     - 1,898
     - 913
   * - AXI4-Lite, register file, reset synchronizers, top level
     - 695
     - 178
   * - total, synthesized
     - 51,256
     - 9,025

The figures are from ``make synth`` on the frozen RTL
(``build/wfc/reports/synth_cells_by_unit.txt``). Placement with scan flops, tie
cells and timing repair brings the count to about 65,100 cells and 1.13 mm2 of cell
area. The flops alone rule out 32,000 cells.

Floorplan
---------

The outline is derived from the synthesized netlist in ``flow/floorplan.py``:

.. code-block:: text

   synthesized standard-cell area      0.877 mm2
   macro area (6 x 1024x64, 1 x 1024x32) 1.724 mm2
   core area at 53% utilization        4.908 mm2
   core height sqrt(area / 1.6)        1,753.92 um (464 rows)
   core width 1.6 x height             2,806.56 um
   starting utilization                52.85%
   die                                 2,826.72 x 1,776.60 um

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - north row
     - T0, T1, E0 from west to east, orientation R0, flush with the core's top edge, pins facing south; a 120 um channel between T0 and T1 carries the AXI4-Lite, clock and reset pins
   * - south row
     - T2, T3, E1, orientation MX, flush with the bottom edge, pins facing north
   * - middle band
     - 1,081 um tall; lanes 0 to 3 under T0 and T1, lanes 4 to 7 over T2 and T3, W with the time base at the centre of the lane field, the event buffer's drain, divider and hit FIFO between E0 and E1 at the east edge
   * - halos
     - 40 um of keep-out around every macro
   * - power
     - Metal1 rails, TopMetal1 straps 5 um wide at a 75.6 um pitch as the block's supply pins, Metal5 straps over the SRAMs reaching their Metal4 supply pins; nothing on TopMetal2
   * - signal layers
     - Metal1 to TopMetal1

ADC data travels east through its stage 0 to 2 registers, placed along the way. The
time base's fraction and hit decision reach the eight lanes through a broadcast
register stage with one copy for each lane pair, and each macro has its own
address register. Synthesis keeps these copies apart.

Every SRAM output is registered at the macro's pins with no logic in front. Clock to
``A_DOUT`` is 7.27 to 7.58 ns at the slow corner, 7.96 ns with the 5% derate, so of
the 9.708 ns period 0.29 ns goes to uncertainty, about 0.1 ns to the register's setup
and about 1.3 ns remains for the wire and the skew between the SRAM clock and its
capture register.

The core clock's insertion delay is capped at 2.7 ns. The trunk from the north pin
to the far corners spans about 1.4 mm across and 1.75 mm down, a level-1 clock gate
costs about 0.4 ns and a level-2 gate as much again, and the leaf distribution under
the fanout limit of 8 takes three or four buffer levels, so the trunk must reach the
level-1 gates in about 1.4 ns.
