Release 2.0: ECO 1 in the RTL, spare cells and the revision field (R17, R18)
============================================================================

Release 2.0 is a new base layout of ``wfc``. ECO 1 is folded into the RTL, a
revision field takes ``ID`` bits 7:0 (``doc/interface.rst``), 81 clusters of 14
spare cells are spread over the standard-cell area (``doc/spares.rst``), the
clock tree builds leaves of at most seven sinks, and the outline, pins and SRAM
places are release 1.1's, fixed by number in the floorplan.

The fold
--------

Commit ``5a0dfcf`` makes ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` the
patched copy of release 1.2. ``eco/counter_clear/apply.sh`` of ``c9635d4``, run
on a checkout of that commit, made the copy that ``rtl/`` was compared with::

    $ diff -r rtl /tmp/eco1_copy/rtl && echo RTL-EQUAL
    RTL-EQUAL

``tb/wfc_tb.sv`` and ``tests/cases/counters`` equal the locked copies, and
``signoff lock`` reads ``LOCK PASS`` (0 of 74 locked files missing or changed).
The revision field followed in commit ``275a890``. The testbench was not edited.

R17: the first build of 2.0
---------------------------

R17 is ``make gds`` of the working checkout, whose stage inputs were then
committed as ``275a890``, followed by ``signoff run signoff/wfc.toml`` without
``bench``, ``coverage``, ``mutants``, ``drc``, ``lvs`` and ``record`` (CI and
R18 run those), and the clock tree check on the views' SPEF.

The floorplan now takes 1.1's core (2,806.56 x 1,753.92 um) from the settings::

    synthesized standard-cell area      878744.8 um2
    macro area (7 SRAMs)             1723859.5 um2
    core (fixed)                    2806.56 x 1753.92 um (464 rows)
    starting utilization                  0.5287

The spare grid and the placement stage's own lines::

    spare_grid: 81 clusters (band 66, moved 5, north 5, south 5), farthest row point 195.0 um (reach 195.0 um)
    spares: 81 clusters, 1134 cells
    sg13g2_tielo: 1020 tie cells before, 444 after (2 on ports), largest fanout 8
    sg13g2_tiehi: 8619 tie cells before, 1415 after (0 on ports), largest fanout 8
    spares: 1134 cells fixed and dont_touch

and the constraint check's report (``4_check_setup.txt``)::

    scan pins set aside before stitching: 0
    spare flop clock pins set aside: 81
    outputs tied to a constant: 2

Stage by stage, against release 1.1's rebuild in R16 (``*_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - R17 (2.0)
     - R16 (1.1)
   * - Placement, setup / hold (estimate)
     - +0.069 / -0.578 ns
     - +0.273 / -0.574 ns
   * - Clock tree, latest register before balancing (tree kept)
     - 2.470 ns (``direct_0``)
     - 2.350 ns (``direct_3``)
   * - After the tree and its repair, setup / hold
     - +0.004 / +0.022 ns
     - +0.046 / +0.025 ns
   * - Global route after repair, setup / hold
     - -0.169 / +0.066 ns
     - -0.055 / +0.074 ns
   * - Routed, before the ECO stage, setup / hold
     - -0.077 / +0.001 ns
     - +0.343 / +0.018 ns
   * - ECO stage, first round, estimate on the changed nets
     - +0.403 / +0.051 ns
     - +0.399 / +0.052 ns

The worst path from global route on is the same in every stage: from
``u_axil/cfg_grid_period[11]`` (``axil_clk``) through the front end's decode to
the enable of the hit path's clock gate ``u_hit_gate`` (``core_clk``), whose
check is taken at the gate's own clock pin, ahead of the leaves. Its last gate
drives 0.29 pF of wire at 1.4 ns of slew at global route; the ECO stage's repair
on the sign-off SPEF mends it.

The sign-off command on R17's final layout: 23 checks passed (lock, design,
size, placement, structure, crossings, antenna, grid, equiv, parasitics,
electrical, corners, slack, exceptions, clocks, constrained, sdc, macros, power,
routing, gatesim, rtl, ir); ``goals`` could not be judged without the bench's
figures, as expected in that subset. Setup +0.439 ns (the path above), hold
+0.000666 ns in ``func`` at the fast corner (``scan_in[0]`` to the first flop of
chain 0, ``u_axil/request_word[2]``'s ``SCD``) and +0.049 ns in ``shift``.

The clock tree check on the views' SPEF::

    core_clk   func   slow     8867    2.077    2.588    0.511     7  u_core/u_hit_path/lane[0].record[42]$_DFF_P_/CLK
    axil_clk   func   slow      173    2.304    2.547    0.243     7  u_axil/cfg_grid_period[0]$_DFF_PN0_/CLK
    all        func   slow     9040                      0.511
    largest leaf fanout: 7 sinks on clock_tree_812_net, at most 7
    core_clk   func   fast     8867    0.931    1.229    0.298     7  u_core/u_hit_path/lane[0].record[42]$_DFF_P_/CLK
    axil_clk   func   fast      173    0.945    1.052    0.106     7  u_axil/cfg_grid_period[0]$_DFF_PN0_/CLK
    all        func   fast     9040                      0.298

Two faults came to light in R17 and were fixed before R18:

* The ECO stage's extraction of the routed database (``signoff run --only
  parasitics``) read 243 nets as unextracted::

      fail slow_1p08V_125C: 243 of 61826 loaded nets have no or partial parasitics (unrouted or open?): tie_shared_242, tie_shared_243, tie_shared_241, tie_shared_240, tie_shared_239 and 238 more

  They are the tie nets that the tie sharing created for the spares, each named
  like its tie cell (``tie_shared_242`` for both), and the SPEF's name map holds
  both. The same database with those nets renamed passed 3 of 3. The tie
  sharing now names a new net ``<cell>_net`` (commit ``ac59d70``). The final
  extraction of R17 itself passed, and the nets carry only constants.
* CI on ``275a890`` failed ``check_floorplan``: its scan chain count took the
  81 spare flops for chain flops (``9026 flops on chains, 9107 scan flops``). The
  check now counts spare flops apart and fails a chain that holds one (commit
  ``1dacd8c``).

In the working build folder the changed tie sharing later rebuilt the placement
and the tree under R17's final database, so R17's views and clock tree check
were made with ``make -o build/wfc/6_final.odb -o build/wfc/6_final.gds``.

R18: ``make signoff`` of ``ac59d70``
------------------------------------

R18 is ``make signoff`` of commit ``ac59d70`` from a clean checkout beside the
working one and an empty build folder. Its build gave the same figures as R17
at every stage (the tie nets' names aside). ``make gds`` took 64 minutes. The
own checks then read:

* clock tree, both modes: latest sink 2.588 / 1.229 ns, skew 0.511 / 0.298 ns,
  largest leaf fanout 7 (``clock_tree_812_net``), pass;
* scan shift: 8 chains (173, 1,264 and 1,265 flops), all 9,026 scan flops; the
  81 spare flops counted apart;
* clock gating: 99.39% of 9,026 flops, 81 spare flops counted apart;
* spares on the final layout: 81 clusters, largest distance 195.4 um
  (``u_core/u_hit_path/place18497`` to cluster 8_11), pass;
* power: idle 6.14%, two lanes 36.64%, pass;
* ties on the final layout, FAIL::

      FAIL revision: 7 of 8 revision pairs with one loaded tie and its twin unloaded within 10 um
           u_axil/g_revision\[0\].rev_tie_hi and u_axil/g_revision\[0\].rev_tie_lo: 15.2 um apart

The pairs lay side by side on the placement; a later stage's legalizer moved
pair 0's unloaded twin away. The placement stage now fixes the revision ties
(FIRM) once they are legal (commit ``aa2bea2``).

The sign-off run of R18 then passed every check it ran except ``drc``, which
was still running (lock, design, size, structure, bench 13 of 13, placement,
crossings, antenna, equiv, parasitics, coverage, electrical, slack 36 of 36,
corners, grid, exceptions, constrained, clocks, sdc, macros, gatesim, routing,
power, rtl, ir, mutants, lvs 11 of 11). Its hold at the fast corner in ``func``
was again +0.0007 ns, on the same port path as R17. The flow's ECO stage read
that path at +0.0644 ns on the same database and SPEF::

    flow (two corners loaded)   1.0408 v input external delay   0.0644 slack (MET)
    sign-off (fast alone)       0.9770 v input external delay   0.0007 slack (MET)

The input delay counts from the register that ``at_mean_arrival`` picks, and
in the flow's session, with both corners loaded, that register's fast-corner
latency reads 0.064 ns later than the one that sign-off picks at the fast corner
alone. On R18's final layout 202 endpoints lay below 0.1 ns of hold in the
flow's view, one of them from a port. The ECO stage now repairs hold to 0.1 ns
instead of 0.05 ns (commit ``90498b7``).

R19, ``make signoff`` of ``aa2bea2``, was stopped in its placement stage when
the hold margin above was found, and R20 began from ``90498b7``.

R20: release 2.0, ``make signoff`` of ``90498b7``
-------------------------------------------------

R20 is ``make signoff`` of commit ``90498b7`` from a clean checkout beside the
working one (``/work/r20``) and an empty build folder, on 8 threads. Its stages
against R17's, which differ in the fixed revision pairs and the ECO stage's hold
margin:

.. list-table::
   :header-rows: 1

   * - Stage
     - R20
     - R17
   * - Placement, setup / hold (estimate)
     - +0.069 / -0.578 ns
     - +0.069 / -0.578 ns
   * - After the tree and its repair, setup / hold
     - +0.001 / +0.022 ns
     - +0.004 / +0.022 ns
   * - Global route after repair, setup / hold
     - -0.185 / +0.067 ns
     - -0.169 / +0.066 ns
   * - ECO round 1: routed, then repaired (estimate)
     - -0.106 / +0.013, then +0.256 / +0.100 ns
     - -0.077 / +0.001, then +0.403 / +0.051 ns
   * - ECO round 2: routed, then repaired (estimate)
     - +0.334 / +0.097, then +0.375 / +0.100 ns
     - not run (one round was enough for R17's figures)

The hold repair to 0.1 ns added 196 hold buffers in the ECO stage (1,084 in
all, against 1,154 in 1.1) and took setup down in the first round's estimate;
the second round repaired it to +0.375 ns. ``make gds`` took 69 minutes.

The steps of ``make signoff`` (``build/signoff_all``)::


    PASS  gds                      4141 s
    PASS  view_files                542 s
    PASS  clock_tree                142 s
    PASS  top_metal                  14 s
    PASS  scan_shift                 78 s
    PASS  clock_gating                4 s
    PASS  ties_final                  3 s
    PASS  spares_final                8 s
    PASS  power_runs                416 s
    FAIL  clock_segments             93 s   (build/signoff_all/clock_segments.log)
    PASS  check_fails               114 s
    PASS  clock_tree_fails           28 s
    PASS  top_metal_fails             8 s
    PASS  lef_equal                   0 s
    PASS  area_report                11 s
    PASS  metal_density             157 s
    PASS  signoff                  3088 s
    FAIL  check_views                49 s   (build/signoff_all/check_views.log)
    signoff_all: 16 passed, 2 failed

The sign-off command's own lines::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  bench        13 of 13 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  crossings    3 of 3 items passed, 135 s
    PASS  placement    3 of 3 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  antenna      1 of 1 items passed, 199 s
    PASS  electrical   19 of 19 items passed, 199 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  corners      12 of 12 items passed, 204 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  exceptions   3 of 3 items passed, 510 s
    PASS  clocks       13 of 13 items passed, 510 s
    PASS  constrained  19 of 19 items passed, 510 s
    PASS  sdc          23 of 23 items passed, 515 s
    PASS  macros       11 of 11 items passed, 585 s
    PASS  gatesim      18 of 18 items passed, 643 s
    PASS  routing      6 of 6 items passed, 738 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  rtl          7 of 7 items passed, 957 s
    PASS  ir           2 of 2 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1005 s
    PASS  lvs          11 of 11 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 3081 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS wfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two failed steps:

* ``clock_segments``: ``ANTENNA_16/A on the clk tree is neither a tree cell nor
  a clock pin``. The ECO stage's antenna repair put three diodes on clock tree
  nets. The report now counts a diode on a tree net as a wire load (commit
  ``b9351f2``); rerun on R20's build with the checkout fast-forwarded to it, all
  five sessions pass and each reads ``Antenna diodes on the tree's nets,
  counted as wire loads: 3``.
* ``check_views``: its SDC item listed the 81 spare flops' tied clock pins as
  problems, and its SPEF item stopped on a driver with no net (``get_property
  NULL is not an object``), a spare output. The check now sets the spare clock
  pins apart and skips drivers with no net (commit ``cda0eaa``); rerun on the
  same build::

      PASS sdc func: 2 clocks, 0 problems, 81 spare flop clock pins set aside
      PASS sdc shift: 1 clocks, 0 problems, 81 spare flop clock pins set aside
      PASS spef slow: 62574 nets, 0 loaded drivers unannotated, 1065 drivers without loads
      PASS timing slow: 730 port figures from build/wfc/views/wfc_slow_ports.tsv, 855 port paths ...
      check_view_timing: every timing model agrees with the sign-off at its ports

  ``make check_views_fails`` still fails on exactly its listed items.

Neither script is an input of a build stage, so ``cda0eaa`` builds the same
layout as ``90498b7``.

``signoff run signoff/wfc.toml --release`` on the same build, after the
``--record`` run, on 14 threads (DRC 1,101 s)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wfc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree check on the views' SPEF::

    core_clk   func   slow     8867    2.073    2.569    0.496     7  u_core/u_hit_path/lane[7].record[63]$_DFF_P_/CLK
    axil_clk   func   slow      173    2.336    2.579    0.243     7  u_axil/cfg_grid_offset[0]$_DFF_PN0_/CLK
    all        func   slow     9040                      0.506
    largest leaf fanout: 7 sinks on clock_tree_812_net, at most 7
    core_clk   func   fast     8867    0.925    1.209    0.283     7  u_core/u_hit_path/lane[7].record[35]$_DFF_P_/CLK
    axil_clk   func   fast      173    0.957    1.062    0.105     7  u_axil/cfg_grid_period[0]$_DFF_PN0_/CLK
    all        func   fast     9040                      0.283
    scan_clk   shift  slow     9040    2.073    2.579    0.506     7  u_axil/cfg_grid_offset[0]$_DFF_PN0_/CLK
    scan_clk   shift  fast     9040    0.925    1.209    0.283     7  u_core/u_hit_path/lane[7].record[35]$_DFF_P_/CLK

Skew is 0.506 ns at the slow corner, inside the 0.55 ns aim that leaves a
later spare flop room, and every leaf has at most seven sinks.

Ties, spares, scan and gating::

    PASS spares: 405 spare ties drive 2349 spare inputs (243 on inverters and buffers), 0 spare ties unloaded, 0 ties mix spare and other loads
    PASS revision: 8 of 8 revision pairs with one loaded tie and its twin unloaded within 10 um
    PASS count: 81 clusters with 1134 cells, 81 points on the grid
    PASS placement: 1134 spares fixed and dont_touch
    PASS inputs: 2349 of 2349 spare inputs on a tie of their polarity
    PASS coverage: 61943 placed logic cells, largest distance 195.4 um (u_core/u_hit_path/place18497 to cluster 8_11), bound 200 um
    scan_shift: PASS 8 chains shift, lengths 173 1264 1265 1265 1264 1265 1265 1265, all 9026 scan flops; spare flops: 81, not in chains
    clock_gating: PASS 99.39% of 9026 flops behind clock gates, 55 ungated, 0 behind more than 2 gates; spare flops: 81, counted apart
    power_runs: PASS idle 6.13% (at most 15%), two lanes 36.64% (at most 40%), typical corner, extracted parasitics

The LEF::

    c0a09e6d945f97d6de1661545ec7e68182f08d89dc81f01d61ad90a3c6f7b3c2  build/wfc/views/wfc.lef (R20)
    c0a09e6d945f97d6de1661545ec7e68182f08d89dc81f01d61ad90a3c6f7b3c2  build/wfc_eco1/views/wfc.lef (R16, release 1.2)

and ``cmp`` of the two files reports no difference.

Worst paths
~~~~~~~~~~~

Setup, ``func``, slow corner (+0.353 ns): ``u_axil/request_word[2]`` (``axil_clk``)
through the front end's decode to the hit path's clock gate enable, as in R17
from another start register. The capture edge is the gate's own clock pin at
0.62 ns, ahead of the leaves, and the ``axil_clk`` launch comes 2.34 ns late
through ten balancing pads behind the front end's transfer gate::

    2.3361 ^ u_axil/request_word[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    2.8974 v u_axil/request_word[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    6.1498 ^ u_axil/_1004_/X (sg13g2_or3_2)
    7.6812 ^ u_core/u_hit_path/place17346/X (sg13g2_buf_8)
    slack (MET) 0.3532

Hold, fast corner: +0.060 ns in ``func`` and +0.059 ns in ``shift``, both from
``adc_data[19]`` to ``u_core/g_lane[1].s0_code[5]``; the ``scan_in[0]`` path of
R17 and R18 is no longer among the worst.

The layout
~~~~~~~~~~

.. image:: ../doc/layout.png

``make picture`` draws the final GDS and frames each spare cluster (cyan, 60 um
squares about the clusters' centres): the 15 x 5 grid of the band, the five
moved round the width table W, and the columns in the pin channels and in the
gaps between T1 and E0 and between T3 and E1.

Release 1.2 against 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's table, R16 (release 1.2, its ECO layout) against
R20 (release 2.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (R16)
     - 2.0 (R20)
   * - Setup, ``func``, slow (sign-off)
     - +0.406 ns
     - +0.353 ns
   * - Output setup, slow
     - +2.029 ns
     - +1.914 ns
   * - Hold, fast, ``func`` / ``shift``
     - +0.054 / +0.059 ns
     - +0.060 / +0.059 ns
   * - Output hold, fast
     - +0.114 ns
     - +0.167 ns
   * - Slew, capacitance and fanout
     - 19 of 19
     - 19 of 19
   * - Latest clock sink, slow / fast
     - 2.483 / 1.161 ns
     - 2.579 / 1.209 ns
   * - Skew, slow / fast
     - 0.581 / 0.341 ns
     - 0.506 / 0.283 ns
   * - Largest leaf fanout
     - 8
     - 7
   * - Write latency, throughput (bench)
     - 12 cycles, 1,000 of 1,000
     - 12 cycles, 1,000 of 1,000
   * - Core, die
     - 2,806.56 x 1,753.92 um, 2,826.72 x 1,776.60 um
     - the same
   * - Starting utilization
     - 52.85%
     - 52.87%
   * - Synthesized cells, placed cells (no fill)
     - 51,430 (the patched RTL), 61,252
     - 51,410, 63,229 (1,134 spares)
   * - Placed standard-cell area
     - 1.161 mm2
     - 1.190 mm2
   * - Clock gating
     - 99.39% of 9,026 flops
     - 99.39% of 9,026 functional flops
   * - Idle standard-cell power
     - 6.20% (2.132 of 34.385 mW)
     - 6.13% (2.193 of 35.754 mW)
   * - Two-lane total power
     - 36.26%
     - 36.64%
   * - Static IR drop, VDD / VSS
     - 0.063% / 0.099%
     - 0.076% / 0.105%
   * - TopMetal2
     - nothing
     - nothing
   * - Scan chains
     - 8 (173, 1,264 to 1,266)
     - 8 (173, 1,264 and 1,265), 81 spare flops apart
   * - DRC, LVS
     - no marker, 11 of 11
     - no marker, 11 of 11
   * - LEF
     - equal to 1.1's
     - equal to 1.2's
   * - Sign-off
     - ``wfc_eco1`` SIGNOFF PASS (30), ``--release`` PASS (31)
     - ``wfc`` SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30)

Setup lost 0.053 ns against 1.2 and keeps 0.053 ns above the release's 0.3 ns
bar; the worst path is the same clock gate enable. Two-lane power rose by 0.38
points: leaves of at most seven sinks take 2,666 tree buffers and a full-load
clock network of 11.843 mW (1.2: 10.454 mW).

CI
~~

CI (``.ci/run`` with an empty HOME on a clone under ``/var/cache``) passed 17 of
17 steps on ``1dacd8c`` in 14 minutes. On ``cda0eaa`` it failed
``check_ties_fails``: the bad copy's script moved a revision tie, which the
placement now fixes, and OpenDB refused the move (``ODB-0359 Attempt to change
the origin of FIRM instance``). The script now sets the tie PLACED before it
moves it, and on R20's placement the check fails on exactly its seven listed
items again. CI then passed 17 of 17 steps on ``4e40095`` in 15 minutes.

What was not run
~~~~~~~~~~~~~~~~

Release 2.1, the first metal-only ECO on this database, has not been made, so
no run shows a spare flop on a clock leaf, a jumper-only antenna repair or a
spare diode moved onto a net. The unit benches, the four-state simulation and
the isolation mutants ran in CI, not in R20. Metal density was measured, not
judged.
