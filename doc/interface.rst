Quartzsite-WFC interface
========================

The block ``wfc`` takes eight 14-bit sample streams from the ADC deserializer on its
west edge, calibrates and resamples them onto a uniform time grid, stores one event
of 1,024 sample sets, and sends the resampled waveforms and the discriminator hits
to the packetizer on its east edge. Software reaches the tables and registers over
AXI4-Lite on the north edge. This note gives what is seen at the ports and
registers, cycle by cycle where it matters, fully enough to verify from. The
arithmetic of each unit is in the plan.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. Every input is
driven by ``sg13g2_buf_2`` and every output sees 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - north
     - Core clock, 103 MHz (9.708 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``aclk``
     - in
     - 1
     - 
     - north
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with every other ``clk`` rising edge
   * - ``aresetn``
     - in
     - 1
     - async
     - north
     - AXI4-Lite reset, active low
   * - ``adc_data``
     - in
     - 112
     - clk
     - west
     - Lane ``i`` code in bits ``14*i+13 : 14*i``, offset binary
   * - ``adc_valid``
     - in
     - 1
     - clk
     - west
     - The sample set on ``adc_data`` is valid; no back-pressure
   * - ``evt_start``
     - in
     - 1
     - clk
     - west
     - One-cycle pulse that starts an event
   * - ``evt_stop_cell``
     - in
     - 10
     - clk
     - west
     - Stop cell of the event, valid with ``evt_start``
   * - ``s_axil_awaddr``
     - in
     - 16
     - aclk
     - north
     - Write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid`` / ``s_axil_awready``
     - in / out
     - 1
     - aclk
     - north
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - aclk
     - north
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - aclk
     - north
     - Byte strobes
   * - ``s_axil_wvalid`` / ``s_axil_wready``
     - in / out
     - 1
     - aclk
     - north
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - aclk
     - north
     - ``00`` OKAY, ``10`` SLVERR
   * - ``s_axil_bvalid`` / ``s_axil_bready``
     - out / in
     - 1
     - aclk
     - north
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - aclk
     - north
     - Read address (byte address, bits 1:0 ignored)
   * - ``s_axil_arvalid`` / ``s_axil_arready``
     - in / out
     - 1
     - aclk
     - north
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - aclk
     - north
     - Read data, zero with SLVERR
   * - ``s_axil_rresp``
     - out
     - 2
     - aclk
     - north
     - ``00`` OKAY, ``10`` SLVERR
   * - ``s_axil_rvalid`` / ``s_axil_rready``
     - out / in
     - 1
     - aclk
     - north
     - Read data handshake
   * - ``m_axis_wave_tdata``
     - out
     - 64
     - clk
     - east
     - Four resampled lanes, lane ``4h+j`` in bits ``16*j+15 : 16*j`` of a beat of half ``h``
   * - ``m_axis_wave_tvalid`` / ``m_axis_wave_tready``
     - out / in
     - 1
     - clk
     - east
     - Waveform stream handshake
   * - ``m_axis_wave_tlast``
     - out
     - 1
     - clk
     - east
     - High on beat 2,047 of an event
   * - ``m_axis_hit_tdata``
     - out
     - 48
     - clk
     - east
     - Hit record
   * - ``m_axis_hit_tvalid`` / ``m_axis_hit_tready``
     - out / in
     - 1
     - clk
     - east
     - Hit stream handshake
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - Test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - Scan chain outputs, tied low in the RTL and driven by the chains after scan insertion

The AXI4-Lite port has no ``awprot`` or ``arprot``, which an interconnect can leave
unconnected. In functional mode ``scan_mode`` and ``scan_en`` are held low.

Events
------

An event is started by ``evt_start`` while the block is not busy. The event's
``evt_stop_cell`` is taken in the same cycle. Set 0 of the event is the first set with
``adc_valid`` high in or after the ``evt_start`` cycle, and sets 1 to 1,023 are the next
1,023 valid sets. Set ``k`` is calibrated with the table entries of cell
``(stop + k) mod 1024``. Gaps in ``adc_valid`` are allowed anywhere and only delay the
event. Valid sets outside an event are ignored.

The block is busy from the cycle after an accepted ``evt_start`` through the cycle
after the handshake of waveform beat 2,047, and takes ``evt_start`` again from the
second cycle after that handshake. An ``evt_start`` while busy is ignored and counts
in ``IGNORED_STARTS``. Acquiring (``STATUS`` bit 1) rises at the ``clk`` edge that
accepts ``evt_start`` and falls at the edge that takes set 1,023.

The configuration registers ``LANE_ENABLE``, ``GRID_PERIOD``, ``GRID_OFFSET``, ``CFD``
and ``CFD_THRESHOLD`` are sampled in the cycle of the accepted ``evt_start``. A
register write takes effect at A1. An ``evt_start`` accepted at A1 or earlier uses
the old value, and one accepted later uses the new value.

Waveform stream
---------------

After the last set of an event has passed the write stage, the event buffer is
drained in 2,048 beats. Beat ``2m`` carries lanes 0 to 3 of grid point ``m`` and beat
``2m+1`` lanes 4 to 7, with lane ``4h+j`` in bits ``16*j+15 : 16*j``. A grid point past
the event's last one, and a disabled lane, read as zero. ``m_axis_wave_tlast`` is high
on beat 2,047 only.

Beat 0 is valid no later than 14 cycles after the cycle in which the last set of the
event is at the ports. The drain starts only once the last set has been written, so
this delay bounds the write latency of every set, and the testbench reports it as the
latency figure. While ``m_axis_wave_tready`` is high the stream sends one beat per
cycle with no gap. ``tdata`` and ``tlast`` hold while ``tvalid`` is high and
``tready`` is low, and ``tvalid`` never falls before its handshake.

Hit stream
----------

Each crossing of the discriminator gives one 48-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:41
     - event
     - Event number, counting accepted events from 0 after ``rst_n``, modulo 128
   * - 40:38
     - lane
     - Lane number
   * - 37:28
     - index
     - Grid index ``m-1`` of the last grid point before the crossing
   * - 27:16
     - fine
     - ``floor(4096*a/(a+b))``, the crossing's position after grid point ``m-1`` in units of 1/4096 of the grid period
   * - 15:0
     - amplitude
     - Resampled value of the lane at grid point ``m-1``

Records of one lane leave in grid order. The order between lanes is free. A
crossing that finds its lane's pending register full is dropped and counts in
``HIT_DROPS``. With no drop, every crossing of the event leaves exactly once. Hits
leave as they are found, during acquisition and after it, independently of the
waveform drain. The hit stream follows the same handshake rules as the waveform
stream. The hit FIFO holds 16 records, and the stream's output register one more.

AXI4-Lite
---------

The front end serves one transfer at a time. It raises ``awready`` and ``wready``
together for one cycle once both ``awvalid`` and ``wvalid`` are high, and
``arready`` for one cycle when ``arvalid`` is high. When a write and a read are both
waiting in the same cycle the write is taken first, so a read of the same address
returns the written data. The two counter registers are the exception: a read of
``EVENT_INFO`` or ``HIT_DROPS`` taken after a write to it returns the counter, not the
written data. No new transfer is taken while a response waits for its handshake.
Responses hold while ``bvalid`` or ``rvalid`` is high.

A0 is the ``aclk`` edge at which a transfer's address, and for a write its data, is
taken. A1 is the next ``aclk`` edge. The response of a register access rises at A1, and
that of a table access at A1 or later. e1 is the ``clk`` edge one ``clk`` period after A0.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Region
     - Word layout
   * - ``0x0000`` to ``0x0023``
     - registers
     - see below
   * - ``0x4000 + 4*cell``
     - width table W
     - bits 15:0 width (unsigned, 1/64 ps), bits 31:16 reciprocal ``floor(2^26 / width)``
   * - ``0x8000 + 0x2000*i + 8*cell + 4*h``
     - offset and gain table Ti, ``i`` 0 to 3
     - lane ``2i+h``: bits 15:0 offset (signed, 2 fraction bits), bits 31:16 gain (unsigned Q1.15)

Every other address answers SLVERR, with zero read data and no effect. The
reciprocal is written by software; the block does not compute it. Widths below 1,025
are not supported.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x57464301``
     - bits 31:8 block identifier ``0x574643``, bits 7:0 revision
   * - ``0x04``
     - ``LANE_ENABLE``
     - RW
     - ``0x000000FF``
     - bits 7:0, lane ``i`` enabled when bit ``i`` is set
   * - ``0x08``
     - ``GRID_PERIOD``
     - RW
     - ``0x0000FA00``
     - bits 19:0, grid period ``P`` in 1/64 ps
   * - ``0x0C``
     - ``GRID_OFFSET``
     - RW
     - ``0x00000000``
     - bits 19:0, distance from sample 0 to grid point 0 in 1/64 ps
   * - ``0x10``
     - ``CFD``
     - RW
     - ``0x00000480``
     - bits 7:0 fraction ``F`` (``F/256``), bits 12:8 delay ``D`` in grid samples
   * - ``0x14``
     - ``CFD_THRESHOLD``
     - RW
     - ``0x00000200``
     - bits 15:0, signed arming threshold ``T``
   * - ``0x18``
     - ``STATUS``
     - RO, W1C
     - ``0x00000000``
     - bit 0 busy, bit 1 acquiring (both read-only), bit 8 interval error (sticky, write 1 to clear)
   * - ``0x1C``
     - ``EVENT_INFO``
     - RO, W clears
     - ``0x00000000``
     - bits 6:0 number of the last accepted event, bits 31:16 ``IGNORED_STARTS``
   * - ``0x20``
     - ``HIT_DROPS``
     - RO, W clears
     - ``0x00000000``
     - bits 15:0 dropped crossings

Unused register bits read as zero and ignore writes. Register writes apply the byte
lanes that ``wstrb`` selects. A write to ``ID`` answers SLVERR and changes nothing.
A write to ``CFD`` whose resulting delay lies outside 1 to ``CFD_MAX_DELAY`` answers
SLVERR and changes nothing. While the core is in reset every register write answers
SLVERR and changes nothing. The counters ``IGNORED_STARTS`` and ``HIT_DROPS``
saturate at ``0xFFFF``. When the core sets the interval error in the same cycle in
which a write clears it, the bit stays set. ``EVENT_INFO`` reads zero until the
first event. A read returns ``STATUS``, ``EVENT_INFO`` and ``HIT_DROPS`` as they stand
after e1.

The revision in ``ID`` bits 7:0 reads ``0x01`` on every layout built from the RTL.
Each bit is driven by its own pair of tie cells (``rev_tie_hi`` and ``rev_tie_lo``
side by side, beside the register read multiplexer), with the bit's net on the tie
that gives its value. Only a metal-only change of the layout sets the revision, by
moving each changed bit's Metal1 or Metal2 connection to the other tie of its pair,
so a board can tell a metal revision of the block from its base layers. Software
compares bits 31:8 to identify the block and reads bits 7:0 as the revision.

Counter clears
~~~~~~~~~~~~~~

A write to ``EVENT_INFO`` whose ``wstrb`` selects byte 2 or 3 clears
``IGNORED_STARTS`` and answers OKAY. The event number in bits 6:0 is not changed. A
write to ``HIT_DROPS`` whose ``wstrb`` selects byte 0 or 1 clears the drop count and
answers OKAY. The written data is ignored. A write to either register that selects
no byte of its counter answers OKAY and changes nothing.

The clear is taken in the core on two ``clk`` edges of the clearing write: e1, and
e2, the next ``clk`` edge, which is A1. The clear wins on both edges whatever the
counter's value, so the counter holds 0 after e2, also from ``0xFFFF``.

An ignored start is an ``evt_start`` that is high at a ``clk`` edge while the block
is busy. Its outcome depends only on the edge at which it is sampled:

.. list-table::
   :header-rows: 1

   * - ``evt_start`` sampled at
     - ``IGNORED_STARTS`` after the clear
   * - A0 or earlier
     - cleared
   * - e1
     - not counted
   * - e2
     - not counted
   * - one ``clk`` period after e2, or later
     - counted

A drop has no edge that the ports show. At the ports, a ``HIT_DROPS`` clear with no
hit activity reads 0 afterwards, and a clear during drops reads at most the number
of crossings dropped after the write was taken. The drop count keeps saturating at
``0xFFFF``.

The interval error's clear (``STATUS`` bit 8) is held in the front end for the
``aclk`` period after the write's response is presented, and acts on the first
``clk`` edge of that period only. With B1 the ``aclk`` edge at which ``bvalid`` of
the clearing write rises, an interval error set at B1 or earlier is cleared, and one
set one ``clk`` period after B1 or later stays set. An interval error is set on the
fourth ``clk`` edge after the edge that takes the set closing the interval.

Table access
~~~~~~~~~~~~

A table word is read and written in 32-bit halves. The write applies the byte lanes
that ``wstrb`` selects and leaves the rest of the 64-bit word unchanged. A table
access passes to the core on a timed path and is decided in the ``clk`` cycle that
begins at A1. If the event owns the table port in that cycle, the access answers
SLVERR and has no effect. The event owns the table port from the cycle in
which ``evt_start`` is accepted through the cycle in which set 1,023 is at the ports,
so an access that meets the event's first read also ends with SLVERR.
Table access while the buffer drains, or between events, is allowed.

Resets
------

Each reset is asserted and released through a two-stage synchronizer on its own
clock. The synchronized reset first clears, on its clock's edges, the registers that
control the SRAMs, the streams and the handshake between the two clocks. The reset
pins of all other registers follow two cycles later. Both are released on the third
rising edge of the port's clock that samples the reset port high, and a transfer
presented in the cycle after that edge is taken. On assertion, the outputs of the
domain (``tvalid`` of both streams for ``rst_n``; ``awready``, ``wready``, ``arready``,
``bvalid`` and ``rvalid`` for ``aresetn``) are low from the fifth rising edge of its
clock that samples the reset port low at the latest. ``rst_n`` must stay low for at least
4 ``clk`` cycles, and ``aresetn`` for at least 4 ``aclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side (``clk``)
     - AXI side (``aclk``)
   * - ``rst_n`` alone
     - Event, drain and hit path cleared. Both streams hold ``tvalid`` low from the edge that asserts the reset until it is released. A drain cut by the reset ends without ``tlast``. Counters, event number, interval error and shadow configuration cleared. Tables and event buffer keep their contents. A table write in flight is either written and answered OKAY, or answered SLVERR with no effect.
     - Registers keep their values. No new transfer is taken. A transfer whose response is not yet presented ends with SLVERR and no effect, except a table access that the core has already carried out, which answers OKAY. A response already presented holds.
   * - ``aresetn`` alone
     - A table request is ignored while the AXI side is in reset. An access already launched completes in the SRAM and its response is dropped. The event goes on.
     - The configuration registers return to their reset values. ``STATUS``, ``EVENT_INFO`` and ``HIT_DROPS``, which the core holds, keep their values. ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low.
   * - both
     - As for ``rst_n``
     - As for ``aresetn``

The packetizer shares ``rst_n``, so a packet cut by a core reset is discarded there.

Integration
-----------

``clk`` and ``aclk`` come from one source. The block is timed with up to 0.3 ns of
skew between the two clock ports in either direction, which is added to the
uncertainty of every path between the two clocks; the chip must keep the skew at the
block's ports within that. The ``m_axis`` ports have 4.9 ns outside the block on each
side, the ADC ports 3.9 ns, ``evt_start`` and ``evt_stop_cell`` 4.4 ns, and the
AXI4-Lite ports 9.7 ns of the ``aclk`` period.

Scan shift runs at 25 MHz (40 ns) on both clock ports, with ``scan_mode`` and
``scan_en`` high and both resets held high. ``scan_in``, ``scan_en`` and ``scan_out``
have 20 ns outside the block in shift mode and 4.9 ns in functional mode. The reset
ports are asynchronous; the wire from each to its synchronizer is bounded to one core
period.
