Wire model from sign-off extraction, repair on global routes and an incremental ECO (R7, R7b)
=============================================================================================

R6b missed sign-off by one setup endpoint and eleven slews, and the flow did not
see the design that sign-off judged. Three causes were traced, each to a stage
before the ECO.

Wire model
----------

The flow's ``set_layer_rc`` and ``set_wire_rc`` values were the platform's, and the
clock model was a quarter of them, fitted to one routed run. We fitted per-layer
values to the sign-off command's extraction of R6b's routed database instead
(``flow/fit_wire_rc.py``, ``make wire_rc``, output ``flow/wire_rc.tcl``). For each
of 58,717 signal nets of 5 um or more, the routed length on each layer and the cuts
on each via layer come from the database, and the net's total capacitance and the
sum of its resistors from the typical SPEF. A least-squares fit over all nets gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of signal wire
     - R (ohm/um), fitted
     - R (ohm/um), platform
     - C (fF/um, typical), fitted
     - C (fF/um), platform
   * - Metal2
     - 21.5%
     - 0.438
     - 2.535
     - 0.137
     - 0.169
   * - Metal3
     - 40.3%
     - 0.441
     - 1.543
     - 0.155
     - 0.183
   * - Metal4
     - 17.5%
     - 0.434
     - 0.631
     - 0.152
     - 0.166
   * - Metal5
     - 20.3%
     - 0.440
     - 0.684
     - 0.153
     - 0.086
   * - TopMetal1
     - 0.4%
     - 0.011
     - (not set)
     - 0.130
     - (not set)

The fitted cut resistance is 20.1 ohm on Via1 to Via4 and 4.5 ohm on TopVia1,
against 2 ohm in the platform's values. The median error of a net's fitted
capacitance is 15% (coupling depends on the neighbours); the resistance fit is exact
to 0.1 ohm, since the extraction uses one sheet resistance per layer. The slow and
fast sets scale the capacitance by the SPEF headers' units (1.12 and 0.88 of the
typical). The average signal and clock values used at placement leave the cuts
out: they follow the pins, not the length, and a pin's stack of about 60 ohm is
small against a driver. The clock model is now the same as the signal model
(0.438 ohm/um, 0.153 fF/um typical); the old quarter-scaled clock model read the
clock wires at a quarter of their capacitance.

With the platform's values the flow saw Metal2 and Metal3 wires at 3.5 to 6 times
their resistance and the cuts at a tenth of theirs.

Clock insertion
---------------

The own clock tree check extracted a routed database with OpenRCX but never
loaded the result into the timer, so it timed the clock wires as if they had no
parasitics. Its R6b figures (latest sink 2.29 ns at the slow corner, skew 0.541 ns)
were too low. It now reads the sign-off command's SPEF of the same corner, which
the views carry. On the fitted wire model the tree as built read 2.99 ns after the
tree stage (dev run on R7's placement), over the 2.7 ns limit: the tree's
repeaters, one every 400 um, had been sized against a resistance 3.5 to 6 times
too high. Repeaters every 1,000 um gave 2.57 ns and a skew of 0.485 ns, and
1,600 um gave 2.62 ns, so ``CLOCK_TRUNK_STEP`` is 1,000.

Global route
------------

Setup had gone from -0.022 ns after the tree to -0.833 ns at global route in an
earlier run, and detailed routing started there. Placement is now timing-driven, and the global
route stage repairs slew and capacitance (10% margins), setup (0.1 ns margin) and
hold (0.1 ns, ``scan_en`` free) on its own routes before the router starts.

ECO rounds
----------

The ECO stage dropped every signal wire and rerouted the block (80 minutes in R6b).
It now runs in rounds (``ECO_ROUNDS`` = 2): each extracts its input with the
sign-off command, repairs, and drops only the wires of nets on new and resized
cells. Should the router stop on a pin without access point (DRT-1231), that
instance's nets are dropped too, and after three stops every net. A trial of the
first round on R6b's routed database buffered 416 SRAM outputs and repaired 589
cells, dropped 640 nets and routed them in 7 minutes with no violation. The trial
stopped before writing its database, because its script was edited while it ran,
so its result was not extracted. Antenna
rounds now stop when ``repair_antennas`` inserts no diode: it reported success
with none, and each round cost another detailed route.

R7: a clean ``make signoff``
----------------------------

R7 is ``make signoff`` from a clean checkout of ``309aaef`` laid beside the
working checkout, so that ``lock`` compares the locked limits. It reached the GDS
in 107 minutes on 8 threads (route 49 minutes with two antenna rounds, the two
ECO rounds 34 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after the tree, repaired
     - placement estimate
     - +0.204
     - +0.024
   * - global route
     - global-route estimate
     - -0.120
     - -0.025
   * - global route, repaired
     - global-route estimate
     - -0.002
     - +0.072
   * - detailed route (ECO round 1 input)
     - sign-off SPEF
     - +0.415 (R6b: -0.628)
     - -0.050
   * - ECO round 1 output (round 2 input)
     - sign-off SPEF
     - +0.401
     - +0.051
   * - final
     - sign-off
     - met
     - met

Global routing had no overflow, and detailed routing ended with no violation. The
first ECO round buffered 416 SRAM outputs and five hold endpoints and rerouted 427
nets. The sign-off command then read::

    FAIL  slack        36 of 37 items passed, 283 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row wfc:slack:setup/func/slow_1p08V_125C: remove the row
    OPEN  electrical   17 of 19 items passed, 263 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/u_table_port/u_t1.u_macro/A_DIN[40] 0.7091 ns (at most 0.5952), u_core/u_table_port/u_t1.u_macro/A_DIN[39] 0.6448 ns (at most 0.5952)

Its verdict was ``SIGNOFF FAIL wfc (not signed off): 27 passed; failed: slack;
open: electrical``, after 202 minutes in all (DRC 94 minutes, no marker; LVS 11 of
11). Setup (+0.478 ns) and hold (+0.078 ns) were met in both modes at every
corner; the slack check failed only on a pending row that no longer had a miss. The three slews sit on SRAM data
inputs: one bit reaches both halves of a macro word through pins up to 700 um
apart along the macro's edge, from a ``sg13g2_buf_2`` that placement added. The
second ECO round found nine such pins between 0.61 and 0.92 ns: the first round's
``repair_design`` had placed its buffers on the estimate of nets that still
carried the sign-off parasitics, and on T1 made them worse. ``repair_design`` does
not see a stale annotation, so the ECO now gives every SRAM input whose slew passes
0.45 ns a ``sg13g2_buf_4`` at its pin before ``repair_design`` runs
(``ECO_MACRO_IN_SLEW``; at ``A_DIN[39]`` of T1 0.676 ns became 0.078 ns).

Own checks on R7's final layout: insertion 2.670 ns slow and 1.237 ns fast, skew
0.514 and 0.299 ns, in both modes (sign-off SPEF); 8 scan chains shift; nothing on
TopMetal2; 99.40% of flops gated; idle standard-cell power 7.59% of full load
(2.63 of 34.65 mW, 2.40 mW of it in the clock network) and two lanes 36.83%
(17.4 of 47.3 mW; 36.67% with SRAM power from the simulated accesses). R6b's 9.41% and 38.68% rest on the
views' earlier OpenRCX extraction with the kit's magic rules, which read 2.5 times
the sign-off capacitance on the clock trunk, so the two runs are not comparable
figure for figure.

``check_views`` failed at the fast corner on one port figure::

    FAIL timing fast: 677 port figures against build/signoff/wfc/timing/func/fast_1p32V_m40C/sta.tsv, worst evt_start hold at +0.093 ns against its limit, 2 ports without a budget against the mean arrival
         evt_start hold: model 0.627 ns, sign-off 0.484 ns (allowed -0.050 to 0.171)

The model asks 0.143 ns more hold of the chip than sign-off does, the safe side,
but beyond the check's tolerance of 0.05 ns. The port's worst hold path ends at a
clock gate's enable (``u_sequencer/u_gate_event``), not at a register, and the
check takes clock latencies from registers only; that is the likely cause, not
confirmed. The miss stays in ``signoff/pending`` under ``check_views``.

Correlation
-----------

``make correlation`` on R7 (``flow/correlation.tcl``): the flow's own parasitics
at each stage against the sign-off SPEF of the routed database, at the slow corner
in the functional mode, on the worst setup path to each of the 100 endpoints with
the least sign-off slack. Placement times ideal clocks, and the route column is
OpenRCX with the flow's rules file and the technology's cut resistances.

.. list-table::
   :header-rows: 1

   * - Figure (flow less sign-off)
     - Placement
     - Global route
     - Detailed route
   * - WNS (sign-off +0.415 ns)
     - +0.276
     - -0.002
     - +0.673
   * - slack, mean difference
     - +0.283
     - -0.227
     - +0.130
   * - slack, largest difference
     - +1.437
     - -0.852
     - +0.285
   * - wire delay, mean difference
     - -0.018
     - -0.001
     - -0.003
   * - max slew, mean difference
     - +0.020
     - +0.004
     - -0.034

Wire delay and slew along the paths now agree within a few ps on average at every
stage. The global-route estimate is 0.23 ns pessimistic on the mean, so its worst
slack of -0.002 ns stood for +0.415 ns at sign-off; the placement gap is the ideal
clock. The same table on R6b's databases, timed with the fitted model, gave a
global-route WNS of -0.789 ns against -0.628 ns at sign-off.

Area
----

``make area_report`` on R7. A cell counts in the class it had when it first
appeared.

.. list-table::
   :header-rows: 1

   * - Class
     - Area (mm2)
     - Cells
     - Stage
   * - synthesized logic, with scan flops
     - 1.0026
     - 49,217
     - floorplan
   * - tie cells
     - 0.0688
     - 9,477
     - placement
   * - timing-driven placement buffers
     - 0.0268
     - 3,449
     - placement
   * - slew, capacitance and fanout repair
     - 0.0141
     -
     - placement to ECO
   * - port buffers
     - 0.0027
     - 368
     - placement
   * - clock tree buffers and balance pads
     - 0.0649
     - 2,139 and pads
     - tree
   * - clock gates
     - 0.0056
     -
     - synthesis
   * - hold buffers
     - 0.0457
     - 2,795
     - tree, global route, ECO
   * - SRAM pin buffers
     - 0.0060
     - 416
     - ECO
   * - antenna diodes
     - 0.0006
     -
     - global and detailed route
   * - total
     - 1.2379
     - 70,287
     -

Synthesis gave 0.877 mm2 before scan; scan replacement brought it to 1.003 mm2
(+14%), so the flow added 0.235 mm2 (+23%). The largest single item is one tie cell
for every flop without a reset (9,477 cells, 5.6%): every scan flop of the kit has
a reset pin, and ``repair_tie_fanout`` gives each tied pin its own cell. Sharing
ties would save most of that, but a constant net across a lane then needs a buffer
tree of its own, and it was not tried. Hold buffers (3.7%) come mostly from the
global-route margin of 0.1 ns. The clock tree is 0.010 mm2 smaller than R6b's with the
longer trunk step.

R7b: SRAM input buffers
-----------------------

R7b is ``make signoff`` at ``67f9aa9`` (the ECO's SRAM input buffers, the pending
list emptied), with its build folder copied from R7 through detailed routing. The
stages before the ECO have the same inputs there, so their content stamps matched
and the run began at the first ECO round. The first round buffered 111 SRAM inputs
over 0.45 ns besides the 416 outputs and rerouted 475 nets; the second round's
extraction read setup +0.402 ns, hold +0.051 ns and no slew, capacitance or
fanout violation, and it buffered 17 more inputs between 0.45 and 0.595 ns.

The sign-off command read, after 94 minutes, nearly all of them in the DRC deck::

    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        36 of 36 items passed, 214 s
    PASS  lvs          11 of 11 items passed, 1471 s
    PASS  drc          3 of 3 items passed, 5613 s
    SIGNOFF PASS wfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R6b
     - R7
     - R7b
   * - setup WNS, slow (ns)
     - -0.240
     - +0.478
     - +0.480
   * - hold WNS, fast (ns)
     - +0.051
     - +0.078
     - +0.079
   * - slew, capacitance and fanout misses
     - 11
     - 3
     - 0
   * - latest clock sink, slow, sign-off SPEF (ns)
     - 3.10 (read later)
     - 2.670
     - 2.670
   * - skew, slow (ns)
     - 0.66 (read later)
     - 0.514
     - 0.516
   * - standard-cell area (mm2)
     - 1.264
     - 1.238
     - 1.240
   * - cells
     - 71,881
     - 70,287
     - 70,407
   * - idle, share of full load
     - 9.41% (other SPEF)
     - 7.59%
     - 7.59%
   * - two lanes, share of full load
     - 38.68% (other SPEF)
     - 36.83%
     - 36.82%
   * - sign-off verdict
     - FAIL
     - FAIL (stale pending row), electrical open
     - PASS

R6b's clock figures were read afterwards on its sign-off SPEF with a scratch
OpenSTA script that is not kept; its own check had read 2.29 ns and 0.541 ns
without wire parasitics. The own checks on
R7b's layout passed (insertion, skew, clock gating, scan shift, TopMetal2, power
runs). ``check_views`` failed on the same port figure as in R7 (``evt_start`` hold
at fast, model 0.627 ns, sign-off 0.488 ns).

Power
-----

``make power_runs`` on R7b's final netlist with the sign-off command's typical
SPEF (``build/wfc/reports/power.rst``, excerpt). Figures marked with an asterisk
rest on the SRAMs' typical-only abstract views and are estimates.

::

    target                    specification             figure                                                               result
    idle standard-cell power  at most 15% of full load  7.59% (2.629 of 34.652 mW)                                           met
    two-lane total power      at most 40% of full load  36.82% (17.434 of 47.344 mW), 36.67% with SRAMs by access, estimate  met

    run (mW)   SRAMs*  clock network  other cells  standard cells  total*  SRAMs by access*  total by access*
    full load  12.693         10.407       24.245          34.652  47.344            27.723            62.375
    idle        0.005          2.397        0.233           2.629   2.634             0.005             2.634
    two lanes   2.738          5.762        8.934          14.697  17.434             8.174            22.871

Not run or not judged
---------------------

* R7b is not a build from an empty folder: its stages before the ECO are R7's,
  made from a clean checkout of ``309aaef``, whose inputs to those stages equal
  ``67f9aa9``'s.
* ``signoff run --release`` on R7b's build, started while the ``--record`` run was
  still going, passed every check but ``record``, which compared with the
  ``runs/signoff.csv`` of R6b (``fail setup_slack_ns: 0.47975, recorded as
  -0.24032``, and the power and wire length). R7b's ``--record`` then renewed the
  file, and a second ``--release`` run on the same build then read ``SIGNOFF PASS
  wfc: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (``record`` 20
  of 20).
* Metal density is not judged by the sign-off DRC and the block carries no fill
  (``make metal_density`` gives the figures for the chip's fill).
* Balancing delay still sits above the level-1 gates: the clock balance pads were
  not moved below them. With the longer trunk step the idle clock power is
  2.40 mW and the two-lane margin 3.2 points.
* The tie cells were not shared.
