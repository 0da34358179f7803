Release 1.2: ECO 1 on release 1.1's database (R14, R15, R16)
============================================================

Release 1.2 is ECO 1 (``doc/eco_counter_clear.rst``) on the final database of
release 1.1. ``signoff run signoff/wfc.toml --only lock`` passed (3 of 3) before
the work began, and ``tb/wfc_tb.sv`` and the eight case folders were not edited.

R14: the ECO on R13's database
------------------------------

R14 ran the ECO of commit ``44df55f`` on R13's ``6_final.odb`` in the working
build folder (``make build/wfc_eco1/6_final.gds`` with ``ECO1_START`` and
``ECO1_SPEF_DIR`` pointed at R13's build), then ``signoff run
signoff/wfc_eco1.toml -D start=<R13's 6_final.odb>`` and the project's own checks
on its layout. The sign-off run ended after 619 s, stopped together with the first start of
R15, and its remaining checks ran again as
``--only equiv,rtl,routing,drc,lvs,goals``. The testbench, coverage and mutants
ran on the same patched copy as ``--only lock,design,bench,coverage,mutants``.

The edit's own lines (``build/wfc_eco1/logs/5_eco.log``)::

    eco1: 52 cells added, 609 fill cells removed around them
    eco1: 61636 nets of release 1.1 held
    eco1: worst setup slack through the new logic 0.822 ns
    eco1: 7 cells from repair, 55 more fill cells removed
    eco1: 59 cells added in all, 0 start cells moved
    eco1: 121 nets touched, wires dropped on 62
    eco1: 63 cells added after antenna repair, 0 start cells moved

Repair put 5 buffers on the two 17-load clears (fanout) and 2 hold buffers; the
antenna repair put 4 diodes on the new long nets. The ECO took 23 minutes, two
detailed routes included.

What the sign-off command read:

.. list-table::
   :header-rows: 1

   * - Check
     - R14
   * - lock, design, size, structure, crossings, placement, macros, grid, routing, antenna, parasitics, corners, sdc, constrained, exceptions, clocks
     - pass
   * - bench, coverage, mutants
     - pass: 13 of 13, line and branch coverage 100%, 29 of 30 and 17 of 20 mutants
   * - gatesim
     - pass, 18 of 18
   * - slack
     - pass, 36 of 36
   * - frozen
     - pass, 7 of 7: cells added 59, removed 0, resized 0, moved 0, nets rerouted 176 (fill is not counted)
   * - LVS
     - pass, 11 of 11
   * - electrical
     - FAIL, 13 of 19: ``request_word[12]`` drives 9 loads against the limit of 8 in every mode and corner
   * - power, ir
     - ERROR: the configuration named the workload run ``test=workload``, and the patched copy's runs carry their case folder (``test=workload,cases=cases``)
   * - equiv
     - FAIL, 5 of 6: ``s_axil_bresp[1]``'s next state differs from the resynthesized netlist
   * - rtl
     - FAIL, 5 of 6: ``s_axil_bresp`` differs, and 1,163 hit-path registers are unmatched once the recoded ``last_lane`` is not matched
   * - DRC
     - pass, 3 of 3, no marker (5,016 s)

Causes and fixes:

* The decode of ``request_word[13:4]`` added a ninth load to ``request_word[12]``,
  which already drove eight. Repair holds every net of 1.1, so it could not buffer
  it. The edit now checks each net it loads: a net at the limit gets a buffer
  that takes its scan-data load and the new one (``eco1_tap_0``, commit ``aa65113``).
* ``power.workload`` names the patched run (``aa65113``).
* The new OKAY term was ``execute & request_write & core_clear_n`` and the word,
  ahead of the old response D. The RTL takes the response from the table while
  ``tbl_req`` is high, which never meets ``execute`` in operation but does in the
  equivalence check's states. The term now includes ``~tbl_req`` (a ``nand3b``,
  commit ``181a1df``).

The project's own checks on R14's layout (``build/eco_dev/checks.sh``, the steps
of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - R14
     - R13
   * - Clock tree, slow (func and shift)
     - FAIL: latest sink 2.506 ns, skew 0.605 ns
     - 2.482 ns, 0.581 ns
   * - Clock tree, fast
     - pass: 1.177 ns, skew 0.337 ns (all 0.356 ns)
     - 1.161 ns, 0.340 ns
   * - Scan shift
     - pass: 8 chains, 173, 1,264, 1,266, 1,264, 1,265, 1,264, 1,265, 1,265 flops, 9,026 in all
     - 9,025
   * - Clock gating, ties, TopMetal2
     - pass
     - pass
   * - Power
     - pass: idle 6.20% (2.132 of 34.385 mW), two lanes 36.26%
     - 6.18%, 36.25%

The skew miss comes from the router. The latest sink is the same flop as in R13
(``u_table_port/g_t_pins[1].pins[63]``), and the only stage of its clock path
that changed is the wire of ``clk_trunk_1_net`` to ``clock_tree_2161`` (0.448 to
0.479 ns). Seven clock nets differ from R13's: the new register's leaf and six
that the detailed router moved while it cleared violations around the new
wires, among them the trunk (18 of its wire points moved, at x = 742 to
1,783 um). Two attempts to hold the clock nets during the route were made on the same edit
(the database before detailed routing, in a session of its own), and neither is
in the flow:

* Every clock net still routed was copied into special wiring, which the router
  keeps fixed, its own wire detached and put back after the route. The router
  first stopped on the held nets' guides (DRT-0218, then a crash in global
  routing) until they were dropped, and then left six shorts that it did not
  clear in 64 iterations, all on Metal2 between a rerouted signal net and a held
  leaf clock net at the pins of a touched cell (``tbl_wstrb[0]`` and
  ``tbl_wstrb[1]`` against ``clock_tree_682_net``, and ``hit_drops[0]``'s old D
  net against ``clock_tree_1962_net``).
* With the 163 clock nets that come within 2 um of a touched net's cells left
  free, the router reported no violation. The sign-off extraction then found 123
  nets with no parasitics: the touched nets had not been routed at all, because
  the incremental global route's guides were not in the database that the new
  session read. Holding the clocks must run in the session of the global route.

R15: ``make signoff`` of release 1.2
------------------------------------

R15 is ``make signoff`` from a clean checkout laid beside the working checkout,
with ``build/`` an empty folder, on 8 threads. It began from commit ``aa65113``
and its checkout was fast-forwarded to ``181a1df`` while release 1.1 was still
building, before the run reached its ECO stage. The two commits differ in
``eco/counter_clear/eco.tcl`` (the response term above), ``signoff/wfc_eco1.toml``
and ``doc/``, none of them an input of release 1.1's build, and
``signoff/run_all.sh``, which bash was reading, is the same in both. Two
sign-off runs, the ECO and the own checks shared the machine's 15 cores, so its
times are longer than R13's.

Release 1.1 rebuilt
~~~~~~~~~~~~~~~~~~~

``make gds`` took 7,054 s. The rebuilt ``build/wfc/6_final.odb`` equals R13's byte
for byte::

    aa745a389ffa1ba5614984fe3d22bebc3780f57ac4b5862a374bce7448325450  R15 build/wfc/6_final.odb
    aa745a389ffa1ba5614984fe3d22bebc3780f57ac4b5862a374bce7448325450  R13 build/wfc/6_final.odb

``signoff run signoff/wfc.toml --record`` on it: SIGNOFF PASS for ``wfc``, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable), with setup +0.415 ns and hold +0.054 / +0.059 ns as in R13. Its rows of ``runs/signoff.csv`` are unchanged.

The ECO
~~~~~~~

``make eco1_synth eco1_gds`` took 801 s. Its lines::

    eco1: 53 cells added, 601 fill cells removed around them
    eco1: 61636 nets of release 1.1 held
    eco1: worst setup slack through the new logic 0.821 ns
    eco1: 7 cells from repair, 41 more fill cells removed
    eco1: 60 cells added in all, 0 start cells moved
    eco1: 123 nets touched, wires dropped on 63
    eco1: 60 cells added after antenna repair, 0 start cells moved

Repair put 5 buffers on the two clears (``RSZ-0038 Inserted 5 buffers in 2
nets``) and 2 hold buffers (``RSZ-0032``; 23 endpoints were under the 0.05 ns
margin, none below 0). The detailed router went from 296 violations to 0, and
the antenna check found none, so no diode was added. The router moved three
clock leaves besides the new register's (``clock_pad_17_net``,
``clock_tree_682_net``, ``clock_tree_1962_net``); the trunk kept its wire this
time.

ECO figures from the ``frozen`` check (fill is not counted), against the bounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - Bound
   * - cells added
     - 60
     - 85
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 162
     - 222

Paths on the sign-off extraction, from ``eco/counter_clear/paths.tcl`` (the
commands of ``make eco1_paths``, run on R15's two build folders; the flow's
Liberty with the views' SPEF of each layout). The worst paths from ``evt_start``
at the slow corner end at the same clock-gate enables and lost 7 to 9 ps. No
cell of 1.1 was resized or moved, so the loss lies in wires that the router moved
or ran new wires beside::

    endpoint                                            R13      R15
    u_table_port/u_gate_write GATE                      0.415    0.406
    u_sequencer/g_address[1].u_gate_address GATE        0.417    0.410
    u_sequencer/g_address[2].u_gate_address GATE        0.461    0.453
    g_lane[6].u_gate_s0 GATE                            0.507    0.500
    u_sequencer/g_address[0].u_gate_address GATE        0.512    0.504

Through the new cells, the worst setup paths end at ``hit_drops[2]`` (+0.918 ns)
and ``status_ignored_starts[13]`` (+0.938 ns) on ``core_clk``, and at
``s_axil_bresp[1]`` (+4.582 ns) on ``axil_clk``; the worst hold paths at the fast
corner end at ``status_ignored_starts[13]`` (+0.085 ns) and ``s_axil_bresp[1]``
(+0.170 ns).

``signoff run signoff/wfc_eco1.toml --record`` on the ECO's layout: SIGNOFF PASS
for ``wfc_eco1``, 30 checks passed (rebuilt, levels, faults and record not
applicable): setup +0.406 ns at the slow corner, hold +0.054 ns (func) and
+0.059 ns (shift) at the fast corner, electrical 19 of 19, equivalence with the
resynthesized netlist and with the patched RTL, ``frozen`` 7 of 7, the ECO goals,
DRC with no marker (4,593 s) and LVS 11 of 11. ``--record`` added ``wfc_eco1``'s
rows to ``runs/signoff.csv``.

Own checks on the ECO's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All passed (``signoff/run_all.sh``)::

    clock_tree   func/shift slow: latest 2.483 ns, skew 0.581 ns; fast: 1.161 ns, skew 0.341 ns
    scan_shift   8 chains shift, lengths 173 1264 1266 1264 1265 1264 1265 1265, all 9026 scan flops
    clock_gating 99.39% of 9026 flops behind clock gates, 55 ungated, 0 behind more than 2 gates
    power_runs   idle 6.20% (at most 15%), two lanes 36.26% (at most 40%)
    top_metal    no shape on TopMetal2 or TopVia2 in the database and GDS
    ties_final, clock_segments, area_report, metal_density: pass
    check_views  FAIL in make signoff, then pass (below)

``check_views`` failed on one item in R15's ``make signoff``::

    FAIL signoff report: 6_final.odb sha256 unknown
         report.json names 2 inputs called 6_final.odb

The ECO's sign-off report names two databases of that file name, the judged one
and the ``frozen`` start, and ``flow/check_view_timing.py`` matched by file name.
It now matches the judged database by its path (``flow/views.mk`` passes
``VIEW_ODB``) and falls back to the file name, which its negative cases use
(``make check_views_fails`` passes). This is a change to a check only; no stage
of 1.1's build reads either file. Run again on R15's build with the corrected
script, ``check_views`` passes::

    PASS signoff report: build/wfc_eco1/6_final.odb sha256 758b00ae0ef2aeb4
    PASS timing slow: 730 port figures ..., worst m_axis_wave_tdata[52] output setup at -0.025 ns against its limit
    check_view_timing: every timing model agrees with the sign-off at its ports

The new register went into the chain that held the sticky bit (1,265 to 1,266
flops). The LEF of the ECO's views equals release 1.1's byte for byte (``cmp`` of
R15's ``build/wfc_eco1/views/wfc.lef`` with R13's and with R15's own
``build/wfc/views/wfc.lef``).

Every figure of the README, 1.1 against the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R13)
     - ECO layout (R15; R16 the same)
   * - Setup, slow corner, func (sign-off)
     - +0.415 ns
     - +0.406 ns
   * - Hold, fast corner, func / shift (sign-off)
     - +0.054 / +0.059 ns
     - +0.054 / +0.059 ns
   * - Slew, capacitance and fanout (sign-off)
     - pass (19 of 19)
     - pass (19 of 19)
   * - Latest clock sink, slow / fast (own check)
     - 2.482 / 1.161 ns
     - 2.483 / 1.161 ns
   * - Clock skew, slow / fast (own check)
     - 0.581 / 0.340 ns
     - 0.581 / 0.341 ns
   * - Write latency and throughput (bench)
     - 12 cycles, 1,000 per 1,000
     - 12 cycles, 1,000 per 1,000
   * - Synthesized cells
     - 51,256
     - 51,430 (the patched RTL, equivalence reference only)
   * - Placed and routed cells (no fill)
     - 61,192
     - 61,252
   * - Standard-cell area
     - 1,160,116 um2
     - 1,160,748 um2
   * - Clock gating (own check)
     - 99.40% of 9,025 flops
     - 99.39% of 9,026 flops
   * - Idle standard-cell power (own check)
     - 6.18%
     - 6.20% (2.132 of 34.385 mW)
   * - Two-lane total power (own check, estimate)
     - 36.25%
     - 36.26% (17.071 of 47.078 mW)
   * - Static IR drop (sign-off)
     - 0.063% VDD, 0.099% VSS
     - 0.063% VDD, 0.099% VSS
   * - TopMetal2 (own check)
     - no shape
     - no shape
   * - Scan (own check)
     - 8 chains, 9,025 flops, shift passes
     - 8 chains, 9,026 flops, shift passes
   * - DRC (sign-off)
     - no marker
     - no marker
   * - LVS (sign-off)
     - pass (11 of 11)
     - pass (11 of 11)
   * - Sign-off
     - SIGNOFF PASS (29 checks passed)
     - SIGNOFF PASS (30 checks passed)

What did not run in R15
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/wfc_eco1.toml --release`` was not run on R15's build: it
needs the rows that R15's ``--record`` writes, and a whole run takes about as long
as the sign-off itself, which did not fit before R15's record was written. R16
below is the run of one commit from start to end, with ``--release``.

R16: ``make signoff`` of one commit, and the release bars
---------------------------------------------------------

R16 is ``make signoff`` of commit ``c9635d4`` from a clean clone of ``main`` laid
beside the working checkout, with ``build/`` a link to an empty
folder, on 8 threads, on a newly set-up machine of the same kind (15 cores,
47 GiB). Nothing was changed in the checkout during the run; ``git status`` was
clean after it. ``signoff/run_all.sh`` printed::

    PASS  gds                      3326 s
    PASS  view_files                357 s
    PASS  eco1                      459 s
    PASS  eco1_view_files           414 s
    PASS  clock_tree                103 s
    PASS  top_metal                   8 s
    PASS  scan_shift                 56 s
    PASS  clock_gating                2 s
    PASS  ties_final                  3 s
    PASS  power_runs                326 s
    PASS  clock_segments            101 s
    PASS  area_report                 5 s
    PASS  metal_density             125 s
    PASS  signoff                  2497 s
          SIGNOFF PASS wfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  signoff_eco1             2588 s
          SIGNOFF PASS wfc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  check_views                47 s
    signoff_all: 16 passed, 0 failed

The two sign-off runs ran side by side on 8 cores each, beside the ECO and the
own checks; their DRC took 2,492 s and 2,581 s.

Databases and views, by SHA-256 and ``cmp``::

    aa745a389ffa1ba5614984fe3d22bebc3780f57ac4b5862a374bce7448325450  R16 build/wfc/6_final.odb (equals R13's and R15's)
    758b00ae0ef2aeb41e6c33678cd13ed159f6196ce621c31bcad130e87b990fe7  R16 build/wfc_eco1/6_final.odb (equals R15's)
    c0a09e6d945f97d6de1661545ec7e68182f08d89dc81f01d61ad90a3c6f7b3c2  R16 build/wfc/views/wfc.lef
    cmp build/wfc_eco1/views/wfc.lef build/wfc/views/wfc.lef: no difference

So release 1.1 was rebuilt byte for byte once more, and the ECO's script, run on
it, made the same database as in R15. The ECO's lines are R15's, line for line
(53 cells added, 601 fill cells removed, 7 cells from repair, 60 cells added in
all, 0 start cells moved, 123 nets touched, wires dropped on 63, worst setup
slack through the new logic 0.821 ns), and so are the ``frozen`` figures (60
cells added, 0 removed, 0 resized, 0 moved, 162 nets rerouted; bounds 85, 0, 0,
0 and 222). Both ``--record`` runs wrote the rows that ``runs/signoff.csv``
already held, unchanged.

Sign-off of the ECO's layout, ``wfc_eco1`` (from its ``report.json``): setup
+0.406 ns at the slow corner (``evt_start`` to the table port's write gate),
output setup +2.029 ns; hold +0.054 ns (func) and +0.059 ns (shift) at the fast
corner, output hold +0.114 ns; electrical 19 of 19, the worst slew an SRAM data
input at 0.488 ns against 0.595 ns; IR drop 0.063% (0.755 mV) on VDD and 0.099%
(1.19 mV) on VSS; DRC with 862 KLayout rules and no marker (metal density not
judged, the block has no metal fill); LVS 11 of 11 (211,539 instances, 61,696
nets, 379 ports); equivalence of the final netlist with the resynthesized one
(9,026 of 9,026 registers, 156 outputs, 1,874 macro inputs) and with the patched
RTL (8,988 of 8,994 registers' next states proved, 6 compare points on 20,000
random cycles in 64 runs, as for release 1.1); bench 13 of 13 with the
``counters`` run, gate-level simulation 18 of 18, lines and branches 100%,
mutants 29 of 30 and 17 of 20.

The own checks' figures equal R15's: latest sink 2.483 ns at the slow corner and
1.161 ns at the fast, skew 0.581 ns and 0.341 ns across both trees in both modes;
8 chains of 173, 1,264, 1,266, 1,264, 1,265, 1,264, 1,265 and 1,265 flops, all
9,026 scan flops; 99.39% of 9,026 flops behind clock gates, none behind more
than two; idle 6.20% and two lanes 36.26% of full load; nothing on TopMetal2;
``check_views`` passes (the LEF's 377 signal pins on Metal2 and Metal3, Liberty
at slow, typ and fast against the sign-off's port figures).

Release bars
~~~~~~~~~~~~

``signoff run signoff/wfc_eco1.toml --release -j 14 --out
build/signoff/wfc_eco1_release`` on R16's build, started once both ``--record``
runs had ended (1,005 s, its DRC 995 s)::

    PASS  slack        36 of 36 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 268 s
    PASS  lvs          11 of 11 items passed, 977 s
    PASS  drc          3 of 3 items passed, 995 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wfc_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the ``--record`` run's (setup +0.40646 ns, hold +0.05352 ns,
51,430 synthesized cells, 46.864 mW). With SIGNOFF PASS for both sign-offs, the
release bars passed and every own check passed on the same build, release 1.2 is
the flow of ``c9635d4``, and the README names it.

``doc/layout.png`` is R16's ECO GDS (``flow/picture.py``).
