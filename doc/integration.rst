Integration notes
=================

``wfc`` is a hard block of 2,826.72 x 1,776.60 um with seven SRAMs inside. It routes
on Metal1 to TopMetal1, takes its supply from the chip's TopMetal2 grid through its
own TopMetal1 straps, and draws nothing on TopMetal2 or TopVia2. The ADC
deserializer sits to the west, the packetizer to the east and the AXI4-Lite fabric to
the north. The ports and registers are specified in the interface note, and the
floorplan and clocking in the plan. These notes give what the chip needs to place,
connect, time and fill the block.

Measured figures are those of release 2.0.1, and each names its run. R23, the run
that built release 2.0.1, is ``make signoff`` of commit 7ee16c9 in a clean checkout,
on a build folder that R22 (``make signoff`` of 0f0b880 from a clean checkout and
an empty build folder) had filled through routing. From there R23 reran the ECO
stage and everything after it (``runs/12_macro_pin_diodes.rst``). In R23 the final
layout is ``build/wfc/6_final.odb`` and ``6_final.gds``, the views are in
``build/wfc/views/``, and the sign-off report is ``build/signoff/wfc/report.json``.
Every measured figure stands once, in one of the tables below, so that a later run
replaces it there. Limits that come from the specification carry no run.

The block's LEF equals that of the earlier releases byte for byte (R23's own
check ``lef_equal``). Release 2.0.1 keeps release 2.0's RTL, constraints, outline
and pins, and the same flow, with a third ECO round, laid it out anew with antenna
diodes at the SRAM pins (see Views). The layout inside, the clock tree and every
measured figure are therefore release 2.0.1's.

Views
-----

``make views`` writes the hand-off views into ``build/wfc/views/`` from the final
database:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``wfc.gds``
   * - Abstract
     - ``wfc.lef`` (supply pins on TopMetal1, signal pins on Metal2 and Metal3, obstructions on Metal1 to TopMetal1, nothing on TopMetal2)
   * - Netlist
     - ``wfc.v``
   * - Timing models
     - ``wfc_slow.lib``, ``wfc_typ.lib``, ``wfc_fast.lib``
   * - Parasitics
     - ``wfc_slow.spef``, ``wfc_typ.spef``, ``wfc_fast.spef``
   * - Constraints
     - ``wfc_func.sdc``, ``wfc_shift.sdc``

Each functional SRAM input and each gate on an SRAM output has an antenna diode
(``sg13g2_antennanp``) of its own. For 1,322 of these 1,346 pins the diode sits
beside the pin, within 60 um. For 24 inputs of T0, T1, T3 and W it lies further
away (R23, ``build/wfc/reports/5_eco_macro_diodes.txt`` and ``6_final.def``). A
stricter copy of the kit's antenna deck (``make check_antenna_gds``) found no
ratio over 220 on R23's GDS. Four gates between 200 and 201.3 stand: two gates of
the scan flop ``u_core/g_lane[1].s0_code[13]`` at 201.3 from Metal3, and two of
the clock pad buffer ``clock_pad_149`` (net ``clock_tree_2496_net``) at 200.5 from
Metal4 (``build/wfc/reports/6_antenna_gds.txt``).

The SPEF files are the sign-off command's own extraction of the final layout, so
the models carry the wires that sign-off times. The slow and fast files scale the
capacitance unit (``*C_UNIT 1.12 PF`` and ``0.88 PF``) and use ``|`` as the
hierarchy divider. Each Liberty model is written in a session with its corner
alone loaded, so the fast model carries fast clock-to-output delays, and its
``comment`` holds the database's SHA-256. The models are timed with the
standard-cell Liberty that the sign-off command reads (revision 0.1.3, the flow
platform's copy of the kit's views), which the flow's own steps read too. The
models carry no clock uncertainty, derate or port driver: their clock edge is at the
block's clock port, and the chip adds its own drivers, derate and uncertainty.
Their clock-to-output delay is the late arrival only, so a chip hold check at the
outputs reads optimistic at the fast corner (by how much was not measured on
release 2.0.1's views). The SDC files source nothing and name no build path.

Beside each model, ``wfc_CORNER_ports.tsv`` lists every port's worst setup and
hold slack with the SDC's drivers, as the sign-off command times them, with the
ends of that path, and the driver delay at each clock port. ``check_views``
holds each model's port figures (input setup and hold, clock-to-output against
the output budgets) to that table, referred to the clock port, and accepts
0.05 ns plus the 5% derate of the path on the side where the table is more
pessimistic. It holds the table in turn to every port path in the sign-off
report of the same database: none may be worse than the table's worst by more
than 0.05 ns, and the table's own worst path, where the report lists it, must
read the same within 0.05 ns. The report keeps only the worst path into each
endpoint, so it alone cannot give a port's worst figure: ``evt_start``'s worst
hold path at the fast corner ends at a register whose worst path starts at
another register. It also checks the LEF's layers and the SDC files, and fails on
models and tables of another database (``tests/cases/views_other_db`` and
``views_other_db_table``).
On R23's views it passes at every corner: 730 port figures each, held against
857 (slow), 850 (typical) and 846 (fast) port paths of R23's sign-off
report, the closest 0.030 ns inside its limit (``m_axis_wave_tdata[35]`` output
setup, slow).

Pins
----

Signal pins are 0.2 x 0.8 um and end on the die edge. The west and east pins lie in
the middle band between the macro rows, the north pins in the channel between T0
and T1, and the south pins in the channel between T2 and T3. Positions are the pin
centres along the edge, measured from the die's south-west corner, in R23's LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position (um)
   * - west
     - Metal3
     - ``adc_data[55:0]``, lanes 0 to 3, bit 0 northmost
     - 56
     - y 940.38 to 1,379.28
   * - west
     - Metal3
     - ``adc_valid``, ``evt_start``, ``evt_stop_cell[9:0]``
     - 12
     - y 844.62 to 932.40
   * - west
     - Metal3
     - ``adc_data[111:56]``, lanes 4 to 7
     - 56
     - y 397.74 to 836.64
   * - east
     - Metal3
     - ``m_axis_wave_*``
     - 67
     - y 821.10 to 1,375.50
   * - east
     - Metal3
     - ``m_axis_hit_*``
     - 50
     - y 401.10 to 812.70
   * - north
     - Metal2
     - ``s_axil_aw*``, ``s_axil_b*``, ``s_axil_w*``
     - 60
     - x 798.72 to 855.36
   * - north
     - Metal2
     - ``aresetn``, ``aclk``, ``clk``, ``rst_n``, in that order from west to east
     - 4
     - x 856.32 to 859.20
   * - north
     - Metal2
     - ``s_axil_ar*``, ``s_axil_r*``
     - 54
     - x 860.16 to 911.04
   * - south
     - Metal2
     - ``scan_en``, ``scan_in[7:0]``
     - 9
     - x 805.44 to 851.52
   * - south
     - Metal2
     - ``scan_mode``
     - 1
     - x 857.28
   * - south
     - Metal2
     - ``scan_out[7:0]``
     - 8
     - x 863.04 to 903.36
   * - all
     - TopMetal1
     - ``VDD``, ``VSS``
     - 76 straps
     - see Power

The block's 379 ports are these 377 signal pins and the two supplies (R23's LVS
compared 379 ports). The AXI4-Lite port has no ``awprot`` or ``arprot``.

Port budgets
------------

A budget is the time that the chip and the neighbour may use outside the block, as
input or output delay against the clock named. The sign-off takes it from the mean
clock arrival at the block's port registers, so the neighbours' registers must be
clocked at that same time (see Clocks). Minimum delays are 0 ns on every port. Every
input is driven by ``sg13g2_buf_2`` and every output sees 20 fF. The budgets stand in
``constraints/wfc_ports.sdc`` for both modes and in ``[[timing.port]]`` of
``signoff/wfc.toml`` and its limits.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``adc_data``, ``adc_valid``
     - input 3.9 ns on ``core_clk``
     - input 3.9 ns on ``scan_clk``
   * - ``evt_start``, ``evt_stop_cell``
     - input 4.4 ns on ``core_clk``
     - input 4.4 ns on ``scan_clk``
   * - ``m_axis_*`` (``tready`` in, the rest out)
     - input and output 4.9 ns on ``core_clk``
     - input and output 4.9 ns on ``scan_clk``
   * - ``s_axil_*``
     - input and output 9.7 ns on ``axil_clk``
     - input and output 9.7 ns on ``scan_clk``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - input and output 4.9 ns on ``core_clk``
     - input and output 20 ns on ``scan_clk``
   * - ``scan_mode``
     - held low
     - held high
   * - ``rst_n``, ``aresetn``
     - asynchronous, see Resets
     - held high
   * - ``clk``, ``aclk``
     - driver only
     - driver only

``clk`` and ``aclk`` come from one source, and the chip must keep the skew between
the two clock ports within 0.3 ns in either direction. The functional SDC adds that
0.3 ns to the uncertainty of every path between ``core_clk`` and ``axil_clk`` (0.59 ns
setup, 0.35 ns hold). In shift mode no path crosses between the two trees, so the
skew between the ports needs no margin there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC)
     - Port
     - Mode
     - Period
   * - ``core_clk``
     - ``clk``
     - ``func``
     - 9.708 ns (103 MHz)
   * - ``axil_clk``
     - ``aclk``
     - ``func``
     - 19.416 ns, ``clk`` divided by two, rising edges aligned with every other ``clk`` rising edge
   * - ``scan_clk``
     - ``clk`` and ``aclk``
     - ``shift``
     - 40 ns (25 MHz) on both ports

``aclk`` must reach the port as ``clk`` divided by two, or its phase, because the
AXI4-Lite front end passes requests to the core on paths timed with one core period.
The specification's limits inside the block are an insertion delay of at most 2.7 ns
at every flop and SRAM clock pin and a skew of at most 0.6 ns across both trees, so
that the chip can balance the block against the neighbours' trees.

The chip's tree should deliver the neighbours' clock at the mean arrival at the
block's port registers, from the table below, for the corner it balances at. The
clock tree check times the tree on the sign-off command's SPEF of the same corner,
so the check and the sign-off read the same wires. The check is held to the
insertion limit and gives each sink's late arrival, with the SDC's 5% late derate.
The sign-off gives the mean arrival at the port registers, and that mean is the
figure to balance against. The two are not the same measure.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Mean at port registers (ns)
     - Port-register spread (ns)
   * - ``core_clk``
     - slow
     - 8,867
     - 2.099
     - 2.598
     - 0.500
     - 2.305 (372 registers)
     - 0.221
   * - ``axil_clk``
     - slow
     - 173
     - 2.331
     - 2.566
     - 0.235
     - 2.374 (89 registers)
     - 0.153
   * - both
     - slow
     - 9,040
     - 2.099
     - 2.598
     - 0.500
     -
     -
   * - ``core_clk``
     - typical
     - not measured
     -
     -
     -
     - 1.498
     - 0.164
   * - ``axil_clk``
     - typical
     - not measured
     -
     -
     -
     - 1.475
     - 0.097
   * - ``core_clk``
     - fast
     - 8,867
     - 0.941
     - 1.222
     - 0.281
     - 1.039
     - 0.133
   * - ``axil_clk``
     - fast
     - 173
     - 0.962
     - 1.062
     - 0.100
     - 0.980
     - 0.063
   * - both
     - fast
     - 9,040
     - 0.941
     - 1.222
     - 0.281
     -
     -

Sources: sinks, earliest, latest and skew are R23's clock tree check
(``flow/check_clock_tree.tcl`` on ``6_final.odb``, functional mode), which reads the
views' ``wfc_slow.spef`` and ``wfc_fast.spef``, the sign-off command's extraction of
the final layout at each corner. The shift mode reads the same figures on
``scan_clk``. The 81 spare flops have their clock pins tied low and are no sinks. The means at the port
registers are R23's sign-off (``clocks`` check, ``clock_arrival_*`` figures), and the
spreads are from the same check (``port_skew`` items).

Resets
------

``rst_n`` resets the core side and ``aresetn`` the AXI4-Lite side. Both are
active low and may be asserted and released asynchronously. Each passes a two-stage
synchronizer on its own clock, whose first stage samples the port as data, so a
reset acts only while its clock runs.

* ``rst_n`` must stay low for at least 4 ``clk`` cycles, and ``aresetn`` for at least
  4 ``aclk`` cycles, with the clock running. The same lengths hold when both are
  asserted together.
* The domain's outputs are low from the fifth rising edge of its clock that samples
  the reset low, at the latest.
* A transfer presented in the cycle after the third rising edge that samples the
  reset high is taken.
* The wire from each reset port to its synchronizer is bounded to one core period
  inside the block. The chip needs no timing on the reset ports beyond the lengths
  above.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect seen by the chip
   * - ``rst_n``
     - Both streams hold ``tvalid`` low, and a waveform drain cut by the reset ends without ``tlast``. The event, counters, event number and interval error are cleared, the tables and event buffer keep their contents. The AXI4-Lite side keeps its registers and answers a transfer in flight with SLVERR, except a table access that the core has already carried out, which answers OKAY.
   * - ``aresetn``
     - The AXI4-Lite handshake outputs are low. The configuration registers return to their reset values. ``STATUS``, ``EVENT_INFO`` and ``HIT_DROPS``, which the core holds, keep their values. An event in progress goes on.

``rst_n`` is also the packetizer's reset, so a packet cut by a core reset is discarded
there. The chip must therefore bring the same ``rst_n`` to both blocks. The full
behaviour, cycle by cycle, is in the interface note's Resets section.

Test
----

The block is full scan with eight chains, stitched by location after placement. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` without inversion, and no chain
leaves its clock tree. The tester shifts at 25 MHz with the same scan clock on
``clk`` and ``aclk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock port
     - Flops
   * - 0
     - ``aclk``
     - 173
   * - 1, 4
     - ``clk``
     - 1,264 each
   * - 2, 3, 5, 6, 7
     - ``clk``
     - 1,265 each

Source: R23's shift simulation through every chain on the final netlist
(``make signoff``, ``scan_shift``), which traced these lengths and all 9,026 scan
flops. The 81 spare flops are on no chain. A full load takes 1,265 shift cycles.

.. list-table::
   :header-rows: 1

   * - Input
     - ``func``
     - ``shift``
   * - ``scan_mode``
     - held low; high would bypass the reset synchronizers
     - high: the reset ports drive the flops' reset pins directly
   * - ``scan_en``
     - held low; high would open every clock gate and select the scan inputs
     - high: every clock gate is open and every flop takes its scan input
   * - ``rst_n``, ``aresetn``
     - functional resets
     - held high, since a reset would clear the chains

Only the functional and shift modes are timed. Capture, with ``scan_en`` low and
``scan_mode`` high, has no constraints of its own, and the equivalence checks
compared the netlists with both test inputs low.

Power
-----

The block's supply pins are its TopMetal1 straps, each 5 um wide and running the full
die height from south to north. VDD and VSS alternate every 37.8 um, each net at a
75.6 um pitch: VSS straps are centred at x = 28.98 + 75.6 k um (37 straps) and VDD
straps at x = 66.78 + 75.6 k um (37 straps), with two short VDD straps at x = 845.06 um
over the macro rows (y 11.12 to 393.75 and 1,382.85 to 1,765.48 um). The grid is
``flow/pdn.tcl`` with the settings in ``flow/settings.mk``.

The chip's TopMetal2 grid must cross the straps east to west and land on them with
TopVia2 at every crossing. The block's IR analysis assumes this grid:

* straps 10 um wide, VDD and VSS alternating every 75 um, each net at a 150 um pitch,
* the first VDD strap centred 37.5 um and the first VSS strap 112.5 um above the
  block's south edge,
* 450 VDD and 444 VSS crossings, which are the analysis's feed points
  (``signoff/wfc.sources.toml``, generated by ``flow/power_sources.py``).

If the chip's grid differs, the feed points are regenerated with
``make power_sources`` after the pitch and offsets in ``flow/power_sources.py`` are
changed, and the IR analysis is run again.

Every TopMetal2 line over the block belongs to the chip: straps, rings and any wire.
Where one of two lines is wider than 5 um and they run side by side for over 50 um,
they must be at least 5 um apart (the kit's TM2.bR). The grid above leaves 65 um
between its straps. The block draws nothing on TopMetal2 or TopVia2 (R23,
``flow/check_top_metal.py`` on the database and the GDS).

The specification allows a static drop of 3% per rail, and the drops of the block and
of the chip's grid add. The block's drop, measured with ideal supplies at the
crossings, is a small share of that budget, so nearly all of it is left to the chip's
grid, TopVia2 and the package, as the table shows.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop
     - Share of 3%
     - Left to the chip
   * - VDD
     - 0.94 mV (0.078%)
     - 2.6%
     - 2.922% (35.1 mV at 1.2 V)
   * - VSS
     - 1.28 mV (0.107%)
     - 3.6%
     - 2.893% (34.7 mV at 1.2 V)

Source: R23's sign-off (``ir`` check), static, with ideal supplies at the 894
crossings.

The three power figures are for the chip's supply planning. The macros column is the
SRAMs' power as OpenSTA reports it. OpenSTA undercounts the SRAM access energy, so
the last column counts each read and write in the simulation at the Liberty's access
energy instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Total (mW)
     - Standard cells (mW)
     - Clock (mW)
     - Macros (mW)
     - Total, SRAM accesses counted (mW)
   * - full load (``workload``)
     - 48.473
     - 35.781
     - 11.856
     - 12.693
     - 63.504
   * - idle
     - 2.213
     - 2.208
     - 1.972
     - 0.005
     - 2.213
   * - two lanes (``twolane``)
     - 17.765
     - 15.027
     - 6.183
     - 2.738
     - 23.201

Source: R23's ``make power_runs`` on the final netlist at the typical corner (1.2 V,
25 C), with the views' typical SPEF and each run's gate-level activity. That SPEF is
the sign-off command's own extraction of the final layout. Every figure that
includes the SRAMs rests on their typical-only abstract Liberty views and is an
estimate. The spare cells add their leakage only. On the same workload
window R23's sign-off reads 48.3 mW (``power`` check).

Fill and density
----------------

The block carries no metal fill on any layer, and its sign-off DRC did not judge
density. The chip's fill must therefore cover the block's area as it covers the rest
of the die, so that the chip meets the kit's density rules (M1.j, M1.k, Mn.j, Mn.k,
MnFil.h, MnFil.k, TM1.c and TM1.d):

* Metal1 to Metal5 between 35% and 60% over the chip, and between 25% and 75% in every
  800 x 800 um window,
* TopMetal1 between 25% and 70% over the chip,
* TopMetal2, which the block leaves empty, to the chip's own rules.

On its own the block is below the global minimum on every layer and below the window
minimum on Metal1 to Metal5, so fill over it is required, not optional. The western
middle band, where the lanes sit between the macro rows, is the sparsest window on
most layers. Fill adds coupling capacitance that the views' SPEF and Liberty do not
contain, and the block's slow-corner setup slack is +0.289 ns (R23's sign-off), so the
chip must time the block with its fill extracted.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn area (mm2)
     - Share of the die
     - Sparsest 800 um window
     - Densest 800 um window
     - Sparsest window at (um)
   * - Metal1
     - 1.3417
     - 26.7%
     - 20.3%
     - 30.0%
     - x 0 to 800, y 400 to 1,200
   * - Metal2
     - 0.8769
     - 17.5%
     - 5.8%
     - 20.4%
     - x 0 to 800, y 400 to 1,200
   * - Metal3
     - 1.0516
     - 20.9%
     - 8.8%
     - 24.9%
     - x 0 to 800, y 400 to 1,200
   * - Metal4
     - 0.9702
     - 19.3%
     - 4.7%
     - 24.1%
     - x 1,200 to 2,000, y 400 to 1,200
   * - Metal5
     - 0.4725
     - 9.4%
     - 3.9%
     - 12.6%
     - x 0 to 800, y 400 to 1,200
   * - TopMetal1
     - 0.6713
     - 13.4%
     - 13.1%
     - 14.4%
     - x 1,600 to 2,400, y 977 to 1,777

Source: ``make metal_density`` on R23's ``6_final.gds``, which holds the standard
cells' and the SRAMs' own layouts. Each layer is its drawing, filler and slit
datatypes combined as in the kit's density deck, over the die of 5.022 mm2. The 28
windows step by 400 um from the south-west corner, with a last row and column on the
north and east edges, as in the kit's deck.
