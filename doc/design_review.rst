Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. A second
round read the plan against the requirements again and added cases R1 to R5. Each
row gives the failing case, its severity, the fix now in the specification, and the
test or run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every set is a grid hit. The last write lands at edge 12, the first SRAM read is registered at edge 14, and the stream register loads at 15 or 16, later than the packetizer's start 14 cycles after the last set.
     - high
     - Grid points 0 and 1 are copied into the prefetch buffer as they are written, and SRAM reads start at grid point 2.
     - ``workload`` (P equal to every width, tready from cycle 14, latency figure and no bubble); ``cases``
   * - 2
     - Stop cell 1000 with ``w[999] = 12000`` and ``P = 16000``: set 0 closes an interval that does not exist and every grid point is early. With ``r = 12000`` and widths 10,000 then 15,000, using the next cell's width puts the hit at 80% of the wrong interval.
     - high
     - Set 0 only loads ``r`` and the previous sample. Set ``k`` closes interval ``(k-1, k)`` with the width of cell ``c(k-1)``.
     - ``cases`` (stop near 1023, non-uniform widths, the 10,000 and 15,000 case); model self-test
   * - 3
     - ``y0 = -20000``, ``y1 = 20000``, ``frac = 1000`` gives 12,767 when the step is rounded and saturated alone; ``y0 = 1``, ``y1 = 2``, ``frac = 512`` gives 1.
     - medium
     - ``1024*y0 + (y1 - y0)*frac`` is formed as one sum, rounded half to even once, then saturated.
     - ``cases``; model self-test; lane unit test
   * - 4
     - A table write crossing to the core is registered at the macro when ``evt_start`` arrives, and both want the single port on one edge.
     - medium
     - ``evt_start`` takes the table port in its own cycle. The response is decided in the launch cycle, and a displaced access ends with SLVERR and no effect.
     - ``axi`` (table read and write launched in each cycle from three before to three after ``evt_start``)
   * - 5
     - ``rst_n`` alone clears the core while the front end accepts a table read that never returns. ``aresetn`` alone clears request registers between edges.
     - high
     - Both resets pass synchronizers. Each side sees the other's reset on a timed path, the front end ends an outstanding transfer with SLVERR, and the core ignores requests while the AXI side is in reset.
     - ``resets`` (each reset alone in every cycle of a table read and write, then an access in the first cycle after release)
   * - 6
     - ``rst_n`` at beat 1,000 clears ``tvalid`` without ``tlast``, and a packetizer that is not reset joins the next event's beats to the packet.
     - medium
     - ``rst_n`` is also the packetizer's reset (interface note), and the stream registers clear on a clock edge.
     - ``resets`` (reset mid-drain and mid hit transfer; the next packet has 2,048 beats and one ``tlast``)
   * - 7
     - An event ends inside a pulse with ``D = 4``. The next event's first grid points read the old delay line and give a false hit. After reset the delay line is unknown.
     - medium
     - Each lane counts grid samples from the event start and tests only from ``m >= D + 1``; arming clears at ``evt_start``.
     - ``cases`` (pulse at the end, then a baseline event); four-state simulation
   * - 8
     - ``P`` below one cell's width makes ``r - w + P`` negative; in 20 bits it wraps and some 80 grid points are lost.
     - medium
     - ``r`` clamps at 0 and the sticky interval error is set. At most one point is lost while the cell is at most ``2P`` wide.
     - ``errors`` (one cell wider than ``P``: at most one point lost, error set and cleared)
   * - 9
     - With one gate level at the leaves and 10% of flops ungated, the clock that never stops costs about 42 pJ a cycle, about 31% of full load.
     - high
     - Level-1 gates at each unit's and lane's subtree, level-2 gates only for rarely written banks, at most two gates above a flop.
     - Idle, full-load and two-lane power runs on the routed database; gating count by unit
   * - 10
     - Access energies alone put the two-lane run at 41 to 42% of full load.
     - high
     - Subtree gating, and a macro with one enabled lane pair packs two grid points per word, halving its writes and drain reads.
     - Two-lane power run against full load; ``cases`` (packing with each single pair)
   * - 11
     - The multipliers alone need about 2,700 cells a lane and the registers about 8,200 flops, so the size is near 38,700 cells, not 32,000.
     - medium
     - Estimate and outline revised; ``CFD_MAX_DELAY`` set after the first synthesis.
     - First synthesis cell count by unit, in the runs record
   * - R1
     - A table write is in flight when ``rst_n`` falls. If the reset tree reaches the reset pins late in the cycle, SRAM control registers change inside the next edge's setup window, which recovery and removal checks do not time, and the SRAM can corrupt an unaddressed word.
     - high
     - The synchronized reset first clears the SRAM control, stream and handshake registers synchronously with the clock running; the reset pins of the other registers follow two cycles later.
     - Setup and hold of the clear paths at sign-off; ``resets`` (a core reset at every ``clk`` offset of a table write and read, then the word read back in the first cycle after release). A zero-delay simulation cannot show a late clear, so the timing check is the cover for that part.
   * - R2
     - Hits wait in the FIFO with ``tready`` low past the end of the drain. Busy falls, the level-1 gates close and the same record is sent every cycle; a lane disabled for the next event cannot clear its pending register.
     - high
     - The pending registers sit in the hit path, outside the lane gates, and the hit path's clocks stay on while any of it holds a valid hit.
     - ``errors`` (hit ``tready`` low past the drain, lane mask changed, each hit leaves once)
   * - R3
     - ``s(m-1) = 100``, ``s(m) = 0``: with "greater than zero, then at most zero" the fine time is 4,096, which does not fit in 12 bits.
     - medium
     - A crossing is ``s(m-1) >= 0`` and ``s(m) < 0``, recorded at index ``m-1``; the fine time lies in 0 to 4,095.
     - ``cases`` (exact-zero crossing); model self-test
   * - R4
     - ``aclk`` reaches the block 0.3 ns after ``clk``; a clk-to-aclk path signed off at zero hold slack then fails by 0.25 ns.
     - medium
     - The integration notes allow 0.3 ns of skew between the clock ports, and the constraints add it to the setup and hold uncertainty of every path between the two clocks.
     - Sign-off timing in ``func`` mode
   * - R5
     - ``evt_start`` comes with ``adc_valid`` low and set 0 one cycle later; the address rule advances the cell and every set uses the next cell's calibration.
     - high
     - Set 0 is the first set with ``adc_valid`` high in or after the ``evt_start`` cycle. The address holds the stop cell until that set is taken and advances only on taken sets.
     - ``cases`` (``evt_start`` with ``adc_valid`` low, and gaps)

ECO 1 (release 1.2)
-------------------

The change that lets software clear ``IGNORED_STARTS`` and ``HIT_DROPS`` by a write
was reviewed in the same way before its RTL patch was written, from the
requirements, the plan's ECO section, the interface specification and the RTL of
the units it touches. Rows E1 to E5 are its findings. The benches named were
first those of release 1.2's patched copy and are the project's own since release
2.0 folded the change into the RTL. ``counters`` is the bench run that the change
added.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clear register on ``transfer_clk``, set like ``interval_error_clear``, rises with ``bvalid``. The next ``aclk`` cycle has no transfer, ``transfer_clk`` stops and the clear stays high until the next access, so three ignored starts after a clear read 0.
     - medium
     - Each clear is decoded from ``execute`` and the request registers, which hold for exactly one ``aclk`` period. No register holds it.
     - ``counters`` (a clear, then 100 and 102 ignored starts and a full event of drops with no AXI access, then both read); the front end's unit testbench (clear high for exactly one ``aclk`` period, and a registered clear fails it)
   * - E2
     - The core sees a clear on two ``clk`` edges. A set at e1 wins, and the held clear erases it at e2, while the interface says the interval error stays set; release 1.1 already loses that set. A counter that keeps its saturation guard in the clear branch reads 1 after a start at e2 from any value but 0 from ``0xFFFF``.
     - medium
     - The counters clear on e1 and e2 with no guard in the clear branch, and the interface states the outcome for a start on each edge. A new ``clk`` register, ``interval_clear_seen``, lets the interval error clear on the first edge only, so a set on either edge stays.
     - ``counters`` (an ignored start on the edge before A0, on A0, e1, e2 and the edge after, from 0, ``0x1234`` and ``0xFFFF``); the sequencer's unit testbench (a start and an interval error on each edge around both clears, from 0, ``0x8421`` and ``0xFFFF``)
   * - E3
     - A drop is decided inside the hit path and counted one edge after it is registered. The interface gives no cycle for a crossing, so a testbench written from it can't place a drop on e1 or e2.
     - medium
     - The plan fixes the outcome for a drop counted on each edge. The interface states only what the ports show: a clear with no hit activity reads 0, and a clear during drops reads at most the drops after the write.
     - The hit path's unit testbench (drops counted on the edge before e1, on e1, e2 and the edge after, in all combinations, from 0, ``0x8421`` and ``0xFFFF``); ``counters`` (a clear with hit ``tready`` low and eight lanes crossing, and a clear with no hit activity)
   * - E4
     - A ``HIT_DROPS`` clear register placed by the hit path at the east edge joins an ``aclk`` leaf under the north pins through about 2 mm of wire. Its sink lands 0.2 to 0.3 ns late and skew reaches 0.60 to 0.69 ns against the 0.6 ns cap.
     - medium
     - No clear register. The one new register (``interval_clear_seen``, on ``clk``) is placed beside the interval error's own sink on that sink's clock leaf, and only its output travels.
     - ``make check_clock_tree`` on the ECO's final layout (each tree and both together, both modes, slow and fast); the ``frozen`` check's ``clock_tree`` item, with the new register as its one exception
   * - E5
     - Synthesis remaps each changed unit whole (the hit path alone is 4,431 cells), so a diff against 1.1's netlist lists thousands of cells that the ``placement`` keep can't pass, and a bound from the change in synthesized cell count measures the remap more than the patch.
     - low
     - The edit is listed by hand in the ECO note, and the bounds on added, removed and moved cells and on rerouted nets come from that list with a stated allowance for buffers. The resynthesized netlist is only the equivalence reference.
     - ``signoff run signoff/wfc_eco1.toml`` of release 1.2 (commit c9635d4): ``frozen`` and ``equiv``, with the figures checked against the list in the ECO note

Release 2.0
-----------

Release 2.0 folds ECO 1 into the RTL and lays the block out anew with spare
cells and a revision field that a metal-only change can set. The plan's section
on release 2.0 (the fold, the spare cells, the revision field and the clock tree
headroom) was reviewed in the same way, from the requirements, the plan and the
project's flow and check scripts. Rows S1 to S4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each spare flop's clock pin sits on a tie-low net, so OpenSTA lists it as a register with no clock, and the flow's constraint check stops the placement stage. Spares inserted before the scan chains are stitched send the stitching's clock tracing to a tie cell. Spares marked ``dont_touch`` at insertion can't be tied, because tie sharing reconnects them, and get no supply connection, because ``global_connect`` skips them.
     - high
     - The spares are inserted after the chains are stitched and before the ties are shared, and their supplies are connected there. They become ``dont_touch`` once the ties are shared. The constraint check sets the spare flops' clock pins apart, counts them and still fails on any other unclocked register.
     - CI's placement stage (``make place``, step ``flow_place``) passes with the spares in. ``make check_constraints_fail`` fails on ``tests/cases/unclocked_bad``, in which one functional register's clock is tied low. Both passed in CI on commit 1dacd8c, and the placement stage of R20 set aside the 81 spare flops' clock pins.
   * - S2
     - The tie check fails a tie that drives a one-input, one-output cell, which every cluster's inverters and buffer do (243 spare inputs on 2.0's placement), and a tie with no load, which is one of each revision pair (8 ties). A metal-only ECO that moves spare inputs off a shared tie leaves more unloaded ties, and ``base_layers`` does not allow them to be deleted.
     - high
     - The tie check counts spare inputs and revision pairs apart. A tie whose loads are all spare inputs may drive inverters and buffers and may be left with no load. Each revision pair must have exactly one loaded tie beside the other.
     - ``make check_ties`` on the placement and the same check on the final layout (``make signoff``, step ``ties_final``) pass. ``make check_ties_fails`` fails on exactly the items listed for ``tests/cases/ties_bad``, among them a functional buffer on a tie and a functional tie with no load. In R20 the check passed on the final layout (405 spare ties, 8 of 8 revision pairs), after R18 had failed it on a revision pair that a later legalizer parted.
   * - S3
     - A later ECO that needs one more register in a write group hangs a spare flop on that group's clock leaf. With leaves of exactly eight sinks (the kit's fanout limit, which the electrical check holds) a ninth sink fails. A sink added behind another buffer moves by about one pad buffer's delay (0.14 ns), while 1.1's skew of 0.581 ns leaves 19 ps to the 0.6 ns limit.
     - medium
     - The tree builds leaves of at most seven sinks, so any leaf can take one more. The base layout aims at skew of at most 0.55 ns, and the ECO picks a leaf whose delay change keeps skew within 0.6 ns.
     - ``make check_clock_tree`` on 2.0's final layout reports the largest leaf fanout (at most 7) and the skew. The same check fails on ``tests/cases/clock_fanout_bad``, a leaf given one sink more than the bound (``make check_clock_tree_fails``). A spare flop in use is signed off only by release 2.1. R20: largest leaf fanout 7, skew 0.506 ns slow and 0.283 ns fast.
   * - S4
     - The flow's antenna repair inserts diodes, and ECO 1's first route needed four on its new long nets. ``base_layers`` allows no new cell, so a metal-only ECO with nets running up to 200 um to a spare fails either ``frozen`` or the antenna check.
     - medium
     - The metal-only ECO repairs antennas with jumpers only. Each cluster holds one antenna diode, tied low, which the ECO can move onto a net that a jumper can't mend.
     - ``make check_spares`` counts each cluster's antenna diode and fails unless its pin is tied low. The jumper-only repair and the ``frozen`` check are covered only by release 2.1, which has not run.
