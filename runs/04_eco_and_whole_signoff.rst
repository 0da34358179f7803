ECO on sign-off parasitics and the whole sign-off (R6, R6b)
============================================================

R5's sign-off misses (setup -0.391 ns, 16 slews, 25 capacitances, hold -0.011 ns,
output hold -0.059 ns, two antenna nets) were read path by path. Every setup miss
ran through small drivers on long nets: a ``sg13g2_buf_2`` with 448 fF and 1.16 ns
after ``evt_start``, four ``sg13g2_buf_1`` in series with 230 fF each on the
core's clear into the AXI read data. Those drivers were sized at placement on
estimated wires. The flow's own OpenRCX reading of R5's routed wires gave setup
+0.901 ns and hold -0.251 ns; the sign-off command's SPEF of the same wires, read
in the same session and SDC, gave -0.584 ns and -0.063 ns. The flow therefore had
no true picture of the routed design.

No RTL changed. The flow gained an ECO stage between detailed routing and finish
(``flow/eco.mk``, ``flow/eco.tcl``):

* the sign-off command extracts the routed database as if it were final
  (``signoff run --only parasitics -D final=5_route``); only its SPEF files are
  used;
* each connected SRAM output gets a ``sg13g2_buf_4`` at its pin (416 here), since
  ``repair_design`` leaves macro drivers alone;
* ``repair_design`` with 10% slew and capacitance margins, ``repair_timing
  -setup`` with 0.05 ns, and ``repair_timing -hold`` with 0.05 ns and ``scan_en``
  free, so that shift-mode hops are repaired too;
* unchanged cells are locked while the new ones are legalized, every signal wire
  is dropped and the router runs again on the kept guides, with up to three
  antenna rounds.

A trial of the stage on R5's routed database, judged by ``signoff run --only
timing,antenna``, passed setup, hold and antenna, and left the SRAM output loads
(82.2 fF against 64), two slews and the ``scan_out[0]`` output hold, which R5 had
no port buffer for. The SRAM output buffers were added after that trial.

Runs
----

R6 is ``make signoff`` from a clean checkout of the commit that added the ECO
stage, before the SRAM output buffers. R6b is ``make signoff`` on the next commit
(SRAM output buffers), with R6's build folder copied in through detailed routing;
every stage up to there has the same inputs in both commits, so its content-hash
stamps matched and it started at the ECO stage. Both ran side by side on 8 threads
each; R6 took 178 minutes to GDS (94 to detailed routing, 80 for the ECO stage).
The figures below are R6b's unless R6 is named.

.. code-block:: text

   placement:        setup -0.139 ns, tns -1.142 ns (ideal clocks)
   after the tree:   setup -2.168 ns, hold -0.892 ns
   after repair:     setup -0.022 ns, hold +0.016 ns
   global route:     setup -0.833 ns, hold -0.162 ns, overflow 0 (Metal2 41.9%, Metal3 42.8%)
   after hold repair: setup -0.853 ns, hold -0.014 ns
   detailed route:   0 violations; antenna rounds 53, 4, 2 nets
   ECO, sign-off SPEF of the routed database:
     routed:         setup -0.628 ns, tns -9.742 ns, hold -0.086 ns, 44 slew, cap or fanout misses
     repaired:       setup -0.465 ns (one endpoint), hold +0.051 ns (changed nets estimated)
     cells:          416 SRAM output buffers, 33 repair buffers, 140 hold buffers, 24 resized
     rerouted:       0 violations; antenna rounds 16, 1, 0 nets
   final:            71,881 cells without fill (1.264 mm2), 60.71% of the core (R6: 71,465, 60.58%)

The ECO stage's own figures after repair are estimates for the nets it changed
(OpenROAD falls back to wire-load estimates there, EST-0027), and its SDC budgets
the ports more strictly than the sign-off command; it read -0.465 ns where sign-off
read -0.240 ns on the rerouted layout. The sign-off figures below are the measure.

Sign-off
--------

Both runs judged the same groups; R6b's results are listed, with R6's where they
differ. Both verdicts were taken with the pending list of R5, whose rows for hold,
output hold and antenna no longer matched anything; the sign-off command counts such
a row as a failure ("remove the row"). The list now holds R6b's misses, and
``signoff run --only lock,slack,electrical,antenna -D build=...`` on R6b's build
with it reads OPEN for slack and electrical and passes lock and antenna.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - design, size, structure, bench, coverage, mutants
     - pass
     - 12 of 12 bench runs, 3 of 3 coverage items, 2 of 2 mutant items
   * - placement, crossings, equiv, rtl, gatesim
     - pass
     - gate-level bench 16 of 16 on the final netlist
   * - grid, macros, routing, power, ir
     - pass
     - 0 router markers; worst static drop 0.76 mV on VSS and 0.51 mV on VDD (0.06% and 0.04%), fed at the chip's 894 TopMetal2 crossings
   * - lvs
     - pass
     - 11 of 11 items (R6: 11 of 11)
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - open
     - setup -0.240 ns at one endpoint (R6: -0.216 ns, the same endpoint); hold +0.051 ns at the fast corner in both modes (R6: +0.074 ns); output hold met (the port buffers added at placement)
   * - electrical
     - open
     - 11 slews over the limit at the slow corner (R6: 4); capacitance passes (R6: 17 SRAM outputs over 64 fF, up to 79.3 fF); fanout and port buffers pass
   * - antenna
     - pass
     - no violation (the verdict counted the stale R5 row)
   * - drc
     - pass
     - KLayout, the kit's deck in eight parts on the streamed GDS: no marker in any part (R6 the same); the SRAMs are black boxes, and the sign-off notes that metal density was not checked. The largest part ran 100 minutes on one thread
   * - record
     - written
     - 18 figures to ``runs/signoff.csv`` (R6b's), not compared on this first write
   * - lock
     - N/A
     - these checkouts lay outside the project's tree; the working tree and CI compare it and pass

Verdicts: ``SIGNOFF FAIL`` in both runs, "failed: antenna, drc, slack, record;
open: electrical". Antenna, drc and record failed only on the stale rows (nothing
failed under them), slack on the stale rows and on the setup miss above. With the
list as committed now, the failures that remain are the pending slack and
electrical rows, which reads OPEN. ``make signoff`` took 285 minutes for R6 (GDS at
178) and 190 minutes for R6b from the ECO stage, side by side.

Own checks on R6b's final layout
--------------------------------

``make signoff`` runs these beside the sign-off command, on ``build/wfc/6_final.odb``
and its GDS; the power runs read the typical-corner SPEF that ``make views``
extracts from the final layout.

.. code-block:: text

   clock      mode   corner  sinks   min_ns   max_ns  skew_ns
   core_clk   func   slow     8866    1.749    2.215    0.465
   axil_clk   func   slow      173    2.147    2.290    0.144
   all        func   slow     9039                      0.541
   all        func   fast     9039                      0.228
   scan_clk   shift  slow     9039    1.749    2.290    0.541
   scan_clk   shift  fast     9039    0.765    0.993    0.228
   clock tree check passed in func and shift, slow and fast

   clock_gating: PASS 99.40% of 9025 flops behind clock gates, 54 ungated, 0 behind more than 2 gates
   scan_shift: PASS 8 chains shift, lengths 173 1264 1265 1264 1265 1264 1265 1265, all 9025 scan flops
   no shape on TopMetal2 or TopVia2 in build/wfc/6_final.odb and build/wfc/6_final.gds
   check_views: every view agrees with the netlist (LEF, netlist, SDC, Liberty and SPEF at three corners)

   power in mW, typical corner, extracted parasitics
   run            total     macros  std cells      clock  total counted
   workload      58.624     12.693     45.932     15.856         73.655
   idle           4.330      0.005      4.324      4.091          4.330
   twolane       22.673      2.738     19.935      8.956         28.109
   power_runs: PASS idle 9.41% (at most 15%), two lanes 38.68% (at most 40%)

With extracted parasitics the clock network draws more than R5's placement
estimate showed (15.9 mW against 9.4 at full load), so idle power rose from 7.08% to
9.41% and two-lane power from 36.35% to 38.68%: 1.3 points of margin remain there.
R6's figures differ from these by under 0.05 points.

Causes of what is left
----------------------

* Setup: one endpoint, lane 1's ``s10_scaled[15]``, sits 272 um east of its last
  gate, a ``sg13g2_nand4_1`` that then drives 74 fF with a 1.35 ns slew. The
  ECO's ``repair_timing`` reported it and left it (RSZ-0062). A buffer beside the
  driver, inserted by name in the ECO stage, is the next edit; the placement's
  reason for pulling the register east was not traced.
* Slews: two ``sg13g2_a221oi_1`` in the table port's read-data mux drive long
  single-fanout wires (3.165 and 2.610 ns against 2.507). Six ``A_BM`` pins of the
  W SRAM reach 0.615 ns against their 0.595 ns limit; R6, without the SRAM output
  buffers, did not have these six.
* Metal density: the sign-off DRC notes that it was not checked, and the flow
  inserts no metal fill; the block's density is unjudged.
* ``doc/layout.png`` is ``make picture`` on R6b's GDS; ``runs/signoff.csv`` was
  written by R6b's ``signoff run --record``.
* ``lock`` reads N/A in both runs: their checkouts lay outside the project's tree,
  with nothing to compare against. CI and the working tree compare it and pass.
