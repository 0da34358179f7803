Release 1.1: the release runs (R12, R13)
========================================

R11 (``07_release_1_1.rst``) missed the setup margin that a release keeps, and
``main`` then ordered each scan chain by clock gate and let the ECO repair setup
to 0.35 ns. This record gives R12, the release run of that flow, which the
sign-off's electrical check failed; the two ECO changes that it led to; and R13,
the release run of 1.1. The RTL, outline, pins, constraints, port budgets and
scan ports are those of 1.0, and the testbench and its case data are locked
(``signoff run signoff/wfc.toml --only lock`` passed before this work began,
and the ``lock`` check passed in each run's sign-off, 3 of 3).

R12: ``make signoff`` of ``1cd295a``
------------------------------------

R12 is ``make signoff`` of commit ``1cd295a`` from a clean checkout laid beside
the working checkout, with ``build/`` an empty folder, on 8 threads. It reached
the GDS in 116 minutes. Chain order by clock gate cut the hold buffers: 552 at
the tree stage and 586 at global route (R11: 582 and 1,195), and global route
ended at -0.055 ns setup after repair (R11 -0.110 ns). The tree stage kept the
same candidate as R11's (three gates on the mouth, latest register 2.3495 ns
before balancing, ``reports/5_0_clock_pick.txt``).

ECO figures, from ``reports/5_eco_1_timing.txt`` and ``5_eco_timing.txt``::

    stage                                        setup       hold
    detailed route, first ECO's SPEF            +0.343 ns   +0.018 ns
    first round, repaired, estimated            +0.399 ns   +0.053 ns
    first round rerouted, second SPEF           +0.059 ns   +0.036 ns   cfd_fraction[4] to lane 1's s10_scaled[15]
    second round, repaired, estimated           +0.406 ns   +0.053 ns

The sign-off command then read setup +0.415 ns (func, slow) and hold +0.049 ns
(fast, both modes), and failed the electrical check (9 of 19 items)::

    slew/func/slow_1p08V_125C: 7 pins over; worst u_core/u_table_port/u_t0.u_macro/A_DIN[35] 2.988 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout24501/X 359.9 fF (at most 300),
        u_core/g_lane[1].u_lane/s3_valid$_DFF_PN0_/Q 303.3 fF (at most 300)

The run was stopped there; its DRC, LVS and the project's own checks were not
run on it. Two causes, each read from the final database and the ECO logs:

* ``fanout24501`` is an ``sg13g2_buf_1`` that the second ECO round's
  ``repair_design`` put on the net of table data bit 35, which it counted at 13
  loads against the Liberty's fanout limit of 8. Eight of the loads are antenna
  diodes. The cell Liberty gives every input a ``default_fanout_load`` of 1,
  diodes included, while the sign-off counts diodes as capacitance only. Here
  ``repair_design`` times the nets that it creates on wire-load models
  (EST-0027), so it saw no wire behind the new buffer, which then drove 1.4 mm
  from the west SRAM ``u_t0`` to the diodes at x = 1,391 um. The same mechanism
  put two ``buf_1`` on the ``cfd_fraction[4]`` broadcast in the first round of
  R11 and R12, which cost that path 0.3 to 0.5 ns once rerouted.
* ``s3_valid`` of lane 1 drives five loads, one of them the next flop of its
  scan chain, on 303 fF of routed wire. Both rounds' timers listed it over its
  limit, and ``repair_design``, blind to the routed parasitics for the same
  reason, left it.

The fixes (commit ``4411513``):

* ``flow/platform.tcl`` gives the antenna diode's input a ``fanout_load`` of 0
  in the run-time copy of the cell Liberty, which is otherwise the sign-off's
  (revision 0.1.3). On R12's first ECO database the flow's timer then reads no
  fanout violation, against 4 (``place18190`` at 20, ``place18204`` at 10, two
  at 9).
* ``flow/eco.tcl`` buffers each standard-cell output that the sign-off
  parasitics put over its capacitance limit (clock nets aside), with an
  ``sg13g2_buf_4`` at the pin that drives the whole net.

Both ECO rounds of the new flow ran on R12's routed database in a scratch build
(R12's ``5_route.odb`` and first SPEF, 6 threads, the second SPEF from the
sign-off command's parasitics step). The first round buffered ``s3_valid``, and
its ``repair_design`` inserted 1 buffer in 12 nets, against 15 in 22 in R12's
own first round, none of them for fanout. Once rerouted, the second SPEF read
setup +0.408 ns and hold +0.036 ns with no slew, capacitance or fanout
violation (R12: +0.059 ns and 9 violations). After the second round,
``signoff run --only electrical,slack`` on that database (before fill and GDS)
passed both: 19 of 19 electrical items, setup +0.415 ns, hold +0.054 ns.

R13: ``make signoff`` of ``4411513``
------------------------------------

R13 is ``make signoff`` of commit ``4411513`` from a clean checkout laid beside
the working checkout, with ``build/`` an empty folder, on 8 threads. It reached
the GDS in 88 minutes (placement done at 6 minutes, global route at 16,
detailed route at 49, the two ECO rounds at 86; R12: 7, 23, 66 and 115, on the
same thread count). Its ``5_route.odb`` equals R12's byte for byte: the
diode's fanout load first matters in the ECO. The
sign-off command with ``--record`` took 78 minutes more beside the views and the
project's own checks (its DRC 4,666 s).

ECO figures (``reports/5_eco_1_timing.txt``, ``5_eco_timing.txt``)::

    stage                                        setup       hold       slew, cap, fanout violations
    detailed route, first ECO's SPEF            +0.343 ns   +0.018 ns   19
    first round, repaired, estimated            +0.399 ns   +0.052 ns    4
    first round rerouted, second SPEF           +0.408 ns   +0.036 ns    0
    second round, repaired, estimated           +0.408 ns   +0.053 ns    0
    sign-off, 6_final.odb                       +0.415 ns   +0.054 ns (func), +0.059 ns (shift)

The worst setup paths at sign-off are the gating checks of the sequencer's and
table port's clock gates from ``evt_start`` (+0.415 ns at the table port's write
gate), the same kind of path that R11's detailed route ended on.

Verdict of ``make signoff``'s sign-off command (``--record``): SIGNOFF PASS for
``wfc``, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable (the record was written: 18 figures in ``runs/signoff.csv``).
Electrical 19 of 19, slack 36 of 36, DRC 3 of 3 (862 KLayout rules, no marker),
LVS 11 of 11, IR drop 0.063% (0.76 mV) on VDD and 0.099% (1.19 mV) on VSS,
mutants 29 of 30 and 17 of 20 (one set aside in each draw, the same draw and
survivors as R9 and R11), gate-level simulation 16 of 16.

Release bars (``signoff run signoff/wfc.toml --release``, ``build/signoff_release``):
a first run beside the sign-off, started 20 minutes
after it on 6 cores, ended before the ``--record`` run had written
``runs/signoff.csv`` and failed only its ``record`` check on the file of release
1.0 (``cell_area_um2`` 1.1601e+06 against 1.2398e+06; 29 checks passed). Run
again on the same build once the record was written (12 cores, 27 minutes, its
DRC 1,570 s): SIGNOFF PASS, 30 checks passed (record 20 of 20 items); frozen,
rebuilt, levels and faults not applicable.

The project's own checks on the same ``6_final.odb`` (``make signoff``'s
steps): all 16 steps passed (``signoff_all: 16 passed, 0 failed``): the GDS,
the views, insertion and skew in both modes at both corners, TopMetal2 in the
database and the GDS, scan shift through all eight chains (173, 1,264 and 1,265
flops, all 9,025 scan flops), clock gating (99.40% of 9,025 flops, none behind
more than two gates), shared ties on the placed database (fanout at most 8,
farthest load 40.8 um on a cell) and on the final one (units and buffers), the
three power runs, the clock segments, the area and hold-buffer reports, the
correlation, metal density, the sign-off command and ``check_views`` (730 port
figures a corner against 878, 865 and 839 port paths of the sign-off report,
the closest 0.025 ns inside its limit, ``m_axis_wave_tdata[52]`` output setup at
slow). ``doc/layout.png`` is R13's GDS (``make picture``).

Clock tree by segment
~~~~~~~~~~~~~~~~~~~~~

``make clock_segments`` on R13's ``6_final.odb`` with the views' SPEF (func
mode, slow corner; shift gives the same arrivals)::

    sink                                   port   trunk  mouth  level-1  level-2  leaf   pads   total
    core_clk latest (one gate)             0.048  0.299  0.786  0.392    -        0.187  0.770  2.482
    core_clk median                        0.048  0.299  0.665  0.959    -        0.123  0.208  2.302
    core_clk latest behind two gates       0.048  0.299  0.156  0.860    0.705    0.161  0.225  2.454
    core_clk latest free-running (SRAM)    0.048  0.147  1.056  -        -        0.104  0.900  2.255
    axil_clk latest (free-running)         0.052  0.158  0.156  -        -        0.135  1.779  2.280

The latest sink is a table-port pin register behind one gate and six pads
(0.770 ns) below it. R9's latest sink on the sign-off's Liberty was 2.633 ns
(port 0.048, trunk 0.353, mouth 0.315, level-1 1.165, level-2 0.604, leaf
0.149).

Idle clock-network power by segment (typical corner, idle run's activity), mW::

    segment                                  cells   R13     R9
    trunk                                        4   0.135   0.122
    mouth                                       46   1.058   1.190
    level-1 gate cells                          72   0.112   0.112 (all gate cells)
    leaf, free-running                          28   0.503   0.460
    balancing pads (34 above free sinks)       512   0.082   0.437 (above the level-1 gates)
    clock group                               2904   1.893   2.397

No pad sits above a gate: 478 are below the level-1 gates and the other 34 feed
only free-running registers. The walk equals the power report's clock group to
0.0000 mW.

Area and cells by class
~~~~~~~~~~~~~~~~~~~~~~~

``make area_report`` (``reports/area_by_stage.txt``), the final database,
standard cells without fill::

    class                                 cells    area (mm2)
    synthesized logic                     49,217   1.0026
    tie cells                              1,473   0.0107
    port buffers                             368   0.0027
    clock tree buffers                     2,209   0.0646
    clock balance pads                       512   0.0046
    clock gates                              183   0.0056
    slew, cap and fanout repair            1,867   0.0141
    timing-driven placement buffers        3,466   0.0270
    SRAM pin buffers                         555   0.0081
    hold buffers                           1,154   0.0189
    antenna diodes                           187   0.0010
    other                                      1   0.0000
    total                                 61,192   1.1601

(40 cells changed master after they were first placed; the change adds
0.0001 mm2 to the total.)

Hold buffers by stage and mode (``make hold_buffers``): 552 at the tree stage
(551 functional, 1 shift), 586 at global route (556 and 30), 14 and 2 in the two
ECO rounds; 1,154 in all, 33 of them for the shift mode (R11: 1,802 with 666
for the shift mode; R9: 2,797 with 1,307). Of the 31 buffered shift hops, 25 join
flops under different clock gates more than 20 um apart.

Power
~~~~~

``make power_runs`` on R13's final netlist at the typical corner with the
sign-off command's typical SPEF (``reports/power.rst``): full load 47.068 mW
(standard cells 34.375 mW, of it clock network 10.450 mW), idle 2.130 mW
(standard cells 2.124 mW, clock network 1.893 mW), two lanes 17.063 mW; with the
SRAM accesses counted 62.098, 2.130 and 22.499 mW. Idle standard-cell power is
6.18% of full load (specification: at most 15%), two-lane total power 36.25%
(specification: at most 40%; the SRAM figures rest on the kit's typical-only
abstract views and are estimates).

Correlation
~~~~~~~~~~~

``make correlation`` on R13's build, setup at the slow corner on the worst 100
sign-off endpoints (functional mode), flow less sign-off in ns::

    stage            WNS     mean slack   mean difference   largest difference
    place           +0.273   1.311        +0.293            +1.647
    global route    -0.040   0.756        -0.262            -0.727
    route           +0.572   1.193        +0.176            +0.472
    sign-off SPEF   +0.343   1.018        -                 -

(The sign-off column is the first ECO round's SPEF of ``5_route.odb``.) The
wire delay on these paths reads on average 0.002 ns over sign-off at global
route and 0.003 ns under it after routing (0.018 ns under at placement, where
the nets are Steiner estimates), so the wire model fitted on R6b and checked on
R11 (``07_release_1_1.rst``) was not refitted.

Hold at the fast corner on the worst 100 sign-off hold endpoints of each mode
(``reports/hold_correlation.txt``), global route after its repair less
sign-off, in ns; the sign-off session agreed with the sign-off command's report
on all 100 endpoints of each mode to 0.0000 ns::

    mode    mean     95th pct   largest
    func    +0.033   +0.079     +0.103
    shift   +0.026   +0.076     +0.092

Global route read hold at most 0.103 ns better than sign-off, inside R11's
0.114 ns and near the 0.1 ns margin (``GRT_HOLD_MARGIN``), which stays. The
ECO's hold repair took the rest: 16 buffers in two rounds, sign-off +0.054 ns.

What R13 measured
~~~~~~~~~~~~~~~~~

Every figure of the README's targets table, for R9 (release 1.0), R11 and R13,
each from the run's own reports. Insertion and skew are the project's clock tree
check on the sign-off command's SPEF; R9's check read the flow's Liberty of the
time (0.1.4), and on the sign-off's Liberty its latest sink reads 2.633 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (1.0)
     - R11
     - R13 (1.1)
   * - Setup, slow corner, func (sign-off)
     - +0.480 ns
     - +0.198 ns
     - +0.415 ns
   * - Output setup, slow corner (sign-off)
     - +2.306 ns
     - +2.086 ns
     - +2.031 ns
   * - Hold, fast corner, func and shift (sign-off)
     - +0.079 ns, +0.079 ns
     - +0.052 ns, +0.052 ns
     - +0.054 ns, +0.059 ns
   * - Output hold, fast corner (sign-off)
     - +0.144 ns
     - +0.119 ns
     - +0.114 ns
   * - Slew, capacitance and fanout (sign-off)
     - 19 of 19
     - 19 of 19
     - 19 of 19
   * - Latest clock sink, slow / fast
     - 2.670 / 1.237 ns (2.633 ns on the sign-off's Liberty)
     - 2.507 / 1.143 ns
     - 2.482 / 1.161 ns
   * - Clock skew, slow / fast
     - 0.516 / 0.300 ns
     - 0.568 / 0.318 ns
     - 0.581 / 0.340 ns
   * - Write latency, throughput (bench)
     - 12 cycles, 1,000 per 1,000
     - 12 cycles, 1,000 per 1,000
     - 12 cycles, 1,000 per 1,000
   * - Outline
     - 2,826.72 x 1,776.60 um
     - the same; LEF equal byte for byte
     - the same; LEF equal byte for byte
   * - Placed cells, standard-cell area (no fill)
     - 70,407, 1.2398 mm2
     - 61,834, 1.1707 mm2
     - 61,192, 1.1601 mm2
   * - Tie cells, hold buffers
     - 9,477, 2,797
     - 1,473, 1,802
     - 1,473, 1,154
   * - Clock gating
     - 99.40% of 9,025 flops
     - 99.40% of 9,025 flops
     - 99.40% of 9,025 flops
   * - Idle standard-cell power, of full load
     - 7.59% (2.629 of 34.652 mW)
     - 6.20% (2.145 of 34.626 mW)
     - 6.18% (2.124 of 34.375 mW)
   * - Idle clock-network power
     - 2.397 mW
     - 1.914 mW
     - 1.893 mW
   * - Two-lane total power, of full load (estimate)
     - 36.82%
     - 36.35%
     - 36.25%
   * - Static IR drop, VDD / VSS (sign-off)
     - 0.060% / 0.087%
     - 0.062% / 0.102% (0.75 / 1.22 mV)
     - 0.063% (0.76 mV) on VDD, 0.099% (1.19 mV) on VSS
   * - Nothing on TopMetal2
     - yes
     - yes
     - yes (database and GDS)
   * - Scan
     - 8 chains shift on the final netlist
     - 8 chains shift on the final netlist
     - 8 chains shift on the final netlist
   * - DRC, LVS (sign-off)
     - no marker; 11 of 11
     - no marker; 11 of 11
     - KLayout DRC with the kit's decks (862 rules): no marker (metal density not judged, no fill in the block); LVS passes (11 of 11)
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS for wfc (29 checks passed; frozen, rebuilt, levels, faults and record not applicable)
     - SIGNOFF PASS for ``wfc`` (29 checks passed; frozen, rebuilt, levels, faults and record not applicable); ``--release`` on the same build: 30 passed, the record included

Aims of the release against R13:

.. list-table::
   :header-rows: 1

   * - Aim
     - R13
     - Result
   * - Setup at least +0.3 ns at slow, sign-off
     - +0.415 ns
     - met
   * - Hold met in both modes at fast
     - +0.054 ns (func), +0.059 ns (shift)
     - met
   * - Latest sink at most 2.50 ns at slow
     - 2.482 ns
     - met
   * - Skew at most 0.6 ns, aim 0.5 ns
     - 0.581 ns slow, 0.340 ns fast
     - within 0.6 ns, over the 0.5 ns aim: the latest sink sits behind six pads (0.770 ns) that the tree stage sized on the placement estimate, and the earliest gated sinks come 1.900 ns after the port
   * - Clock slews within the Liberty limits
     - 19 of 19 electrical items
     - met
   * - Idle clock power well below 2.40 mW
     - 1.893 mW
     - a fifth lower (0.504 mW); the mouth (1.058 mW) and the free-running leaves (0.503 mW) remain
   * - Two-lane total power at most 35% (estimate)
     - 36.25%
     - missed; the shared units take 18% of the full-load total (``07_release_1_1.rst``)
   * - Idle within 15%
     - 6.18%
     - met
   * - Under 1,500 tie cells
     - 1,473
     - met
   * - Standard-cell area at most 1.18 mm2
     - 1.1601 mm2
     - met
   * - At most 62,000 placed cells
     - 61,192
     - met
   * - LEF equal to 1.0's at the die size and every PIN
     - the whole LEF is equal (``diff`` of R9's and R13's ``wfc.lef``: no line; SIZE 2826.72 BY 1776.6, 379 PIN sections)
     - met
