Port figures of the timing views, and the release run from an empty build (R9)
=============================================================================

R7 and R7b left one miss of the project's own checks: ``check_views`` failed at
the fast corner on the hold time at ``evt_start``, the model giving 0.627 ns and
the sign-off report 0.484 ns (R7) and 0.488 ns (R7b). This record traces it, and
then gives R9, a ``make signoff`` of the release commit from an empty build folder.

The evt_start hold figure
-------------------------

The check took each port's figure from the sign-off report's slack rows, which
hold the worst path into each endpoint and its startpoint. A scratch OpenSTA
session on R7b's ``6_final.odb`` with the views' fast SPEF (the sign-off command's
extraction), the sign-off command's Liberty and ``constraints/wfc_func.sdc`` gave
(scripts not kept)::

    report_checks -from evt_start -path_delay min
      endpoint u_core/u_sequencer/status_ignored_starts[15]$_DFFE_PN0P_/D   slack 0.280 (MET)
    report_checks -from evt_start -to u_core/u_sequencer/u_gate_event.u_cell/GATE -path_delay min
      slack 0.531 (MET)

The sign-off report lists ``status_ignored_starts[15]/D`` with its own ``Q`` as
startpoint (hold slack 0.254 ns), so the port's worst path is not in it; the
check took the next one it found from the port, 0.531 ns at the clock gate
``u_gate_event``. With the worst path the figure is 1.019 - 0.280 = 0.739 ns
from the clock source (0.717 ns at the clock port, after the SDC driver's
0.022 ns) against the model's 0.627 ns: sign-off is the more pessimistic by
0.09 ns, inside the 5% derate of that path plus 0.05 ns. The model was right and
the check was wrong: it compared the model with a lesser path. The
clock gate enable, named as the likely cause in R7's record, was not it.

Fix
---

* ``flow/views_corner.tcl`` writes ``wfc_CORNER_ports.tsv`` beside each model:
  each port's worst setup and hold slack with the SDC's port drivers restored
  after the model is written (the model itself still has none), the ends of that
  path, and the driver delay at each clock port.
* ``flow/check_view_timing.py`` takes each port's figure from that table,
  referred to the clock port (less the driver delay), and holds the table to the
  sign-off report: no port path listed there may be worse than the table's worst
  by more than 0.05 ns, the table's own worst path must read the same where
  listed, and where another path is worse at the table's endpoint the report may
  not read better than the table there.
* The first table, timed with the kit's standard-cell Liberty (revision 0.1.4,
  which the flow reads), read port paths up to 0.1 ns off the sign-off report at
  the slow corner (``s_axil_awaddr[13]`` setup 7.146 against 7.203 ns, for one).
  With the Liberty that the sign-off command reads (revision 0.1.3, the flow
  platform's copy) the same session read ``adc_data[0]`` hold 0.465022 against
  the report's 0.465012 ns at the typical corner. ``flow/views.mk`` now writes the
  models and tables with that Liberty; the SRAM views are the kit's in both.
* Two cases hold an earlier database's slow model (R7's) against a later sign-off
  report (R7b's): ``tests/cases/views_other_db`` with the later table, failing on
  the model figures of four ports, and ``views_other_db_table`` with the earlier
  table, failing on the table against the report's paths for seven ports. Both
  are in ``make check_views_fails`` and CI.

On R7b's layout, run by hand with the new scripts, every corner passed: 730 port
figures each, against 880 (slow), 879 (typical) and 861 (fast) port paths of the
report, the closest figure 0.026 ns inside its limit. CI passed on ``c49732c``
(12 of 12, with an empty HOME).

R9: the release from an empty build folder
------------------------------------------

R9 is ``make signoff`` from a clean checkout of ``c49732c`` laid beside the working
checkout (so that ``lock`` compares the locked limits), with ``build/`` a link to an
empty folder. It reached the GDS in 122 minutes on 8 threads (CI ran beside it for
the first 16); the sign-off command then took 91 minutes beside the views and the
own checks, and ``check_views`` 69 seconds after it. Every stage's database was
compared with the earlier runs' by SHA-256:

.. list-table::
   :header-rows: 1

   * - Database
     - R9 against
     - Result
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``5_cts.odb``, ``5_grt.odb``, ``5_route.odb``
     - R7 (``309aaef``)
     - equal
   * - ``5_eco_1.odb``, ``6_final.odb``
     - R7b (``67f9aa9``, seeded from R7)
     - equal (``6_final.odb`` b10c13e9196b1876...)
   * - ``6_final.gds``
     - R7b
     - equal in every record but the BGNLIB and BGNSTR time stamps

``signoff/run_all.sh`` printed::

    PASS  gds                      7314 s
    PASS  view_files                737 s
    PASS  clock_tree                202 s
    PASS  top_metal                  23 s
    PASS  scan_shift                105 s
    PASS  clock_gating                5 s
    PASS  power_runs                581 s
    PASS  area_report                20 s
    PASS  correlation               190 s
    PASS  metal_density             216 s
    PASS  signoff                  5454 s
          PASS  electrical   19 of 19 items passed, 302 s
          PASS  slack        36 of 36 items passed, 310 s
          PASS  lvs          11 of 11 items passed, 1736 s
          PASS  drc          3 of 3 items passed, 5445 s
          N/A   record       18 figures were written to runs/signoff.csv, not compared
          SIGNOFF PASS wfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  check_views                69 s
    signoff_all: 12 passed, 0 failed

(sign-off lines shortened to the decisive ones). ``runs/signoff.csv`` as R9's
``--record`` wrote it equals the committed file of R7b.

``signoff run signoff/wfc.toml --release -j 6 --out build/signoff_release`` on
R9's build, started once the GDS was written and run beside the ``--record`` run,
compared its figures with that committed ``runs/signoff.csv`` and read::

    PASS  drc          3 of 3 items passed, 1815 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wfc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (R9)
     - Value
     - Source
   * - setup WNS, slow, func
     - +0.480 ns; output setup +2.306 ns
     - sign-off ``slack``
   * - hold WNS, fast
     - +0.079 ns (func), +0.079 ns (shift); output hold +0.144 ns
     - sign-off ``slack``
   * - IR drop
     - 0.060% VDD (0.717 mV), 0.087% VSS (1.04 mV)
     - sign-off ``ir``
   * - latest clock sink and skew
     - 2.670 ns and 0.516 ns slow, 1.237 ns and 0.300 ns fast, both modes
     - ``make check_clock_tree`` on the sign-off SPEF
   * - clock gating
     - 99.40% of 9,025 flops, none behind more than two gates
     - ``make clock_gating``
   * - scan
     - 8 chains of 173, 1,264 and 1,265 flops shift on the final netlist
     - ``make scan_shift``
   * - power, typical corner
     - idle 7.59% (2.629 of 34.652 mW), two lanes 36.82% (17.434 of 47.344 mW, estimate)
     - ``make power_runs``
   * - standard-cell area and cells
     - 1.2398 mm2, 70,407 placed cells (9,477 of them tie cells, 0.0688 mm2)
     - ``make area_report``, sign-off figures
   * - views
     - every corner passes, closest figure 0.026 ns inside its limit
     - ``make check_views``

Power (excerpt of ``build/wfc/reports/power.rst``; figures with an asterisk rest
on the SRAMs' typical-only abstract views and are estimates)::

    run (mW)   SRAMs*  clock network  other cells  standard cells  total*  SRAMs by access*  total by access*
    full load  12.693         10.407       24.245          34.652  47.344            27.723            62.375
    idle        0.005          2.397        0.233           2.629   2.634             0.005             2.634
    two lanes   2.738          5.762        8.934          14.697  17.434             8.174            22.871

The layout picture ``doc/layout.png`` drawn from R9's GDS by ``make picture``
equals the committed one (from R7b's).

Not run or not judged
---------------------

* The release run's DRC took 1,815 s against 5,445 s in the ``--record`` run on
  the same GDS, at fewer cores; why was not looked into. Both report no marker.
* The ``--release`` run compared its figures with the ``runs/signoff.csv`` of R7b,
  which R9's ``--record`` then wrote again unchanged; it did not wait for R9's own
  record.
* Metal density is not judged by the sign-off DRC and the block carries no fill
  (``make metal_density`` gives the figures for the chip's fill).
* The flow's own steps still read the kit's standard-cell Liberty (0.1.4) while
  the sign-off command and now the views read 0.1.3. The correlation table of
  ``runs/05_wire_model_and_incremental_eco.rst`` includes that difference.
* Left as in R7b: balancing delay above the level-1 clock gates, the unshared tie
  cells, 0.03 ns of insertion margin at the slow corner, and the cells limit of
  64,000 against the specification's estimate of about 32,000.
