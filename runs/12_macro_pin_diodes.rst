Release 2.0.1: diodes at the SRAM pins (R22a, R22, R23)
=======================================================

Release 2.0's GDS breaks the kit's antenna ratio on two SRAM address nets once
the metal and gates inside the SRAMs are counted. The sign-off command's antenna
check runs ``check_antennas``, which sees an SRAM only through its LEF, and the
kit's ``antenna.drc`` counts a diode or driver that only a higher metal joins as
protecting the lower metals too, so both pass. Release 2.0.1 keeps 2.0's RTL,
constraints, outline, pins, SRAM places and LEF, and lays the block out anew
with a diode of its own for every functional SRAM pin. R22 built it, and R23
ran a third ECO round on it.

The check
---------

``flow/check_antenna_gds.py`` (``make check_antenna_gds``) makes a stricter copy
of the kit's deck at run time and runs it on the final GDS. In the copy no net
has a diode, and a layer's ratio counts as 0 once a diffusion over 0.16 um2 joins
the gate through that layer or the ones below. The copy equals the one that
``sed`` makes with the edits given for this check, byte for byte (``cmp``). Every
item fails, except a cumulative metal ratio (Ant.b) over the limit of 200 and at
most 220, which may stand and is listed. A missing rule in the report, an
unread item or a failed run fails the check.

R22a is ``make gds`` of commit ``61b62c3`` (release 2.0's flow), from a build
folder that ``make cts`` of the same stage inputs had filled, and the check on
its GDS. Its clock tree database is byte-equal to R22's. The check took 26
minutes on 4 threads::

    FAIL wfc gate at (384.470, 1474.230): Ant.b ratio 253.0 from Metal3
    FAIL wfc gate at (384.470, 1472.418): Ant.b ratio 253.0 from Metal3
    FAIL wfc gate at (407.420, 1469.783): Ant.b ratio 234.6 from Metal3
    FAIL wfc gate at (407.420, 1467.970): Ant.b ratio 234.6 from Metal3
    STANDS wfc gate at (2361.930, 1059.620): Ant.b ratio 201.8 from Metal4
    ...
    check_antenna_gds: FAIL 10 gates reported, 4 failing, 6 above 200 and at most 220 standing

The four failing gates lie inside SRAM T0, two behind each of its ``A_ADDR[7]``
and ``A_ADDR[4]`` pins, on the nets ``u_core/net18582`` and
``u_core/u_table_port/net18585``. ``tests/cases/antenna_bad`` is the check's
bad input (``make check_antenna_gds_fails``): four gates on Metal2 plates. The
check fails on the gate with 300 um2 and no diode and on the one whose diode
joins only on Metal3 (which the kit's deck passes), passes the one whose diode
joins on Metal1, and lists the one at 210.6 as standing.

The diodes
----------

``flow/macro_diodes.tcl`` gives every functional SRAM input, and every gate
that an SRAM output drives, an ``sg13g2_antennanp`` of its own. Each diode is
placed at its pin and legalized, so that it lies on the nearest free row outside
the 40 um halo. A diode on the pin's net within 60 um of it counts for that pin.
The global-route stage adds them after its last repair, and each ECO round after
its own repairs adds them for the inputs whose nets the round changed and for
the gates on the SRAM outputs, which in the first round are the output buffers.
Tied inputs (``A_DLY`` and the BIST pins) are left to their tie cells, which
stand on the row nearest their pins, and the strict check covers them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pins
     - Diodes added
     - Without a diode within 60 um
   * - Global route, after repair
     - 930 inputs
     - 930
     - 5
   * - ECO, first round
     - 930 inputs, 416 gates
     - 860
     - 24
   * - ECO, second round
     - 930 inputs, 416 gates
     - 29
     - 24
   * - ECO, third round (R23)
     - 930 inputs, 416 gates
     - 24
     - 24

In the first round the ECO buffered 442 SRAM inputs whose slew came over
0.45 ns (117 in R22a), since each input net now also runs to its
diode, so most of those pins took a second diode behind their new buffer. The 24
pins left over 60 um have their diode 60 to 80 um away, where the rows in front
of the pin were full (at T0's ``A_DIN[58:61]`` and ``A_BM[58:62]``, T1's bits 0
to 2, T3's bits 6 to 8 and the weight SRAM's ``A_ADDR``). On R22's final database,
distance from each pin to its diode:

.. list-table::
   :header-rows: 1

   * - Distance (um)
     - SRAM inputs
     - Gates on SRAM outputs
   * - 0 to 10
     - 0
     - 303
   * - 10 to 40
     - 0
     - 113
   * - 40 to 60
     - 906
     - 0
   * - 60 to 80
     - 24
     - 0

In R22 the block holds 1,819 of these diodes (1,843 in R23), 1,346 of them beside their pins, and the
flow's antenna repair added 109 more (152 in R22a).

R22: ``make signoff`` of ``0f0b880``
------------------------------------

R22 is ``make signoff`` of commit ``0f0b880`` from a clean checkout beside the
working one (``/work/r22``) and an empty build folder, on 8 threads.

R22 ran in 2 hours 2 minutes, 63 minutes of them to GDS beside R22a's build. The steps
(``build/signoff_all``)::

    PASS  gds                      3783 s
    PASS  view_files                493 s
    PASS  clock_tree                142 s
    PASS  top_metal                  13 s
    PASS  scan_shift                 94 s
    PASS  clock_gating                3 s
    PASS  ties_final                  4 s
    PASS  spares_final                8 s
    PASS  power_runs                558 s
    PASS  clock_segments            149 s
    PASS  check_fails               143 s
    PASS  clock_tree_fails           29 s
    PASS  top_metal_fails            10 s
    PASS  antenna_gds_fails           3 s
    PASS  lef_equal                   0 s
    PASS  area_report                12 s
    PASS  metal_density             160 s
    PASS  signoff                  3125 s
    PASS  check_views                51 s
    PASS  antenna_gds              3176 s
    signoff_all: 20 passed, 0 failed

The sign-off command's verdict::

    SIGNOFF PASS wfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``lvs`` 11 of 11, ``drc`` 3 of 3, ``slack`` 36 of 36, ``electrical`` 19 of
19 and ``antenna`` 1 of 1. Setup at the slow corner is +0.249 ns, short of the
release's bar of +0.3 ns, so R22 is not a release. Its worst path runs from
``u_axil/cfg_grid_period[11]`` to the enable of the clock gate
``u_core/u_hit_path/u_hit_gate``::

    u_axil/_0632_/Y (sg13g2_a22oi_1)       ECO estimate  4.608 ns   sign-off  4.639 ns
    u_axil/_1004_/X (sg13g2_or3_2)                       5.935 ns             6.077 ns
    u_core/u_hit_path/_4871_/Y (sg13g2_nand2_2)          8.639 ns             8.781 ns
    slack                                                +0.391 ns            +0.249 ns

The second ECO round resized the AXI4-Lite decode on this path, between
``_0631_`` and ``_1024_``, and timed those nets on the flow's estimate; routed,
they lost 0.14 ns. The tail of the path, a ``sg13g2_nand2_2`` that drives
1,680 um of wire to the clock gate (307 fF, 1.53 ns slew), is the same in R22a. Commit ``53ffd1a`` gives the ECO stage a third round,
which repairs on the sign-off extraction of those wires (R23).

Stage by stage against R22a, release 2.0's flow from the same clock tree
database (``*_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - R22 (2.0.1)
     - R22a (2.0)
   * - Global route after repair, setup / hold
     - -0.187 / +0.066 ns
     - -0.185 / +0.067 ns
   * - Routed, before the ECO stage, setup / hold
     - -0.132 / +0.008 ns, 102 slew or capacitance misses
     - -0.106 / +0.013 ns, 4 misses
   * - ECO first round, estimate on the changed nets
     - +0.272 / +0.100 ns
     - +0.256 / +0.100 ns
   * - ECO second round, routed
     - +0.139 / +0.093 ns
     - +0.334 / +0.097 ns
   * - ECO second round, estimate on the changed nets
     - +0.391 / +0.100 ns
     - +0.375 / +0.100 ns
   * - Sign-off
     - +0.249 / +0.062 ns
     - +0.353 / +0.059 ns (R20, R21)

The strict antenna check on R22's GDS, in 22 minutes on 4 threads::

    STANDS wfc gate at (118.410, 1170.580): Ant.b ratio 201.3 from Metal3
    STANDS wfc gate at (117.525, 1168.980): Ant.b ratio 201.3 from Metal3
    STANDS wfc gate at (822.190, 1206.830): Ant.b ratio 200.5 from Metal4
    STANDS wfc gate at (822.190, 1208.455): Ant.b ratio 200.5 from Metal4
    check_antenna_gds: PASS 4 gates reported, 0 failing, 4 above 200 and at most 220 standing

The first two gates belong to the scan flop ``u_core/g_lane[1].s0_code[13]``,
which stands at the same 201.3 in R22a; the other two to the
clock pad buffer ``clock_pad_149``. No gate inside an SRAM is reported.

R23: a third ECO round
----------------------

Commit ``53ffd1a`` set ``ECO_ROUNDS`` to 3, and R23 is ``make signoff`` in a
clean checkout (``/work/r23``) whose build folder was a copy of R22's, with
R22's final ECO database as the second round's output. The first attempt, on
``53ffd1a``, stopped in the third round's ``repair_timing``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_axil/_0529_/Y' and net 'u_axil/_0146_' at grid (831600, 1155600): found route to 1 pins, expected 6

Rebuffering had already failed softly on the same decode in both earlier
rounds (``RSZ-0075 makeBufferedNet failed for driver u_axil/_1004_/X``).
Commit ``7ee16c9`` gives rounds after the second ``-skip_buffering``, so they
resize and swap only. That changed ``flow/eco.tcl``, so R23 reran all three
rounds from R22's routed database. Its first and second rounds read the same
figures as R22's (``5_eco_1_timing.txt``, ``5_eco_2_timing.txt``), and the
third::

    routed: setup 0.249 ns, tns 0.000 ns
    routed: hold 0.100 ns, tns 0.000 ns
    repaired, changed nets estimated: setup 0.392 ns, tns 0.000 ns
    repaired, changed nets estimated: hold 0.100 ns, tns 0.000 ns
    eco: 24 cells added, 3 resized

The routed figure equals R22's sign-off (+0.249 ns). The 24 cells are one more
diode each for the 24 pins whose diodes lie beyond 60 um, and legalization put
them out of reach again. The steps of R23 (``build/signoff_all``; the
``antenna_gds`` time runs to the end of ``check_views``, the check itself took
20 minutes)::

    PASS  gds                      2291 s
    PASS  view_files                550 s
    PASS  clock_tree                159 s
    PASS  top_metal                  13 s
    PASS  scan_shift                 91 s
    PASS  clock_gating                4 s
    PASS  ties_final                  3 s
    PASS  spares_final                8 s
    PASS  power_runs                526 s
    PASS  clock_segments            135 s
    PASS  check_fails               179 s
    PASS  clock_tree_fails           48 s
    PASS  top_metal_fails            13 s
    PASS  antenna_gds_fails           5 s
    PASS  lef_equal                   0 s
    PASS  area_report                20 s
    PASS  metal_density             227 s
    PASS  signoff                  3571 s
    PASS  check_views                77 s
    PASS  antenna_gds              3648 s
    signoff_all: 20 passed, 0 failed

The sign-off command's verdict::

    SIGNOFF PASS wfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner is +0.289 ns on the same path, still 0.011 ns short of
the release's bar. The three resized cells of the third round sit on the
AXI4-Lite decode again, and routed they lost 0.10 ns against the estimate
(``u_core/u_hit_path/_4871_/Y`` at 8.637 ns estimated and 8.740 ns at
sign-off). The miss stands in ``signoff/pending``. The strict antenna check on
R23's GDS reads as on R22's: ``PASS 4 gates reported, 0 failing, 4 above 200
and at most 220 standing``, the same four gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (2.0.1)
     - R22
     - R20 (2.0)
   * - Setup, slow corner (sign-off)
     - +0.289 ns
     - +0.249 ns
     - +0.353 ns
   * - Hold, fast corner (sign-off, shift / func)
     - +0.062 / +0.063 ns
     - +0.062 / +0.063 ns
     - +0.059 / +0.060 ns
   * - Latest clock sink, slow / fast
     - 2.598 / 1.222 ns
     - 2.598 / 1.222 ns
     - 2.579 / 1.209 ns
   * - Skew, slow / fast
     - 0.500 / 0.281 ns
     - 0.500 / 0.281 ns
     - 0.506 / 0.283 ns
   * - Placed cells (no fill)
     - 65,342
     - 65,318
     - 63,229
   * - SRAM pin diodes
     - 1,843
     - 1,819
     - 0
   * - Cell area (sign-off)
     - 1,204,459 um2
     - 1,204,321 um2
     - 1,190,072 um2
   * - Wire length (sign-off)
     - 3,809,145 um
     - 3,809,006 um
     - 3,780,607 um
   * - Idle standard-cell power / two lanes
     - 6.17% / 36.65%
     - 6.17% / 36.65%
     - 6.13% / 36.64%
   * - Sign-off power
     - 48.26 mW
     - 48.26 mW
     - 48.22 mW

``runs/signoff.csv`` holds R23's ``--record`` rows. ``doc/layout.png`` is
``flow/picture.py``'s view of R23's GDS.

CI
--

CI (``.ci/run`` with an empty HOME on a clone under ``/var/cache``) passed 18
of 18 steps on ``3e878f7``, which adds the strict check's bad input to it, in
about 19 minutes beside R23.

What was not run
----------------

``signoff run --release`` was not run on R22 or R23, and no ``make signoff`` of
the three-round flow has run from an empty build folder. The strict check
judges antenna ratios only. The hold optimism of the timing
models' clock-to-output at the fast corner was not measured on these views. The
unit benches, the four-state simulation and the isolation mutants ran in CI, not
in R22 or R23.
