Runs
====

One row for each run that decided something. Figures are at the slow corner with 5%
OCV and 0.29 ns of setup uncertainty; hold at the fast corner. Clocks are ideal
before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - R1: first synthesis, ``CFD_MAX_DELAY`` 16, Booth and Kogge-Stone mapping
     - placement
     - -0.082
     - -0.22
     - -0.54 (ideal clocks)
     - not run
     - not run
     - 1.356 (92,589 cells)
     - ``01_first_synthesis.rst``
   * - R2: default adder mapping and ABC script, ``CFD_MAX_DELAY`` 16
     - placement
     - -0.117
     - -3.41
     - -0.52 (ideal clocks)
     - not run
     - not run
     - 1.216 (69,484 cells)
     - ``01_first_synthesis.rst``
   * - R3: as R2 with ``CFD_MAX_DELAY`` 8
     - placement
     - -0.134
     - -3.74
     - -0.56 (ideal clocks)
     - not run
     - not run
     - 1.120 (65,748 cells)
     - ``01_first_synthesis.rst``
   * - R4: RTL fixes for the worst placed paths
     - global route
     - -0.833 (global route)
     - -24.6
     - -0.179 (global route)
     - 0
     - not run
     - 1.13 (65,113 cells at placement)
     - ``02_rtl_fixes_and_first_route.rst``
   * - R5: frozen RTL, clean build to GDS
     - GDS, sign-off by groups
     - -0.391 (sign-off)
     - -4.21 (sign-off)
     - -0.011 (sign-off)
     - 0
     - 0 (router); 2 antenna nets
     - 1.254 (70,997 cells)
     - ``03_first_full_pass.rst``
   * - R6: ECO stage on sign-off parasitics; ``make signoff`` from a clean checkout
     - ``make signoff``, SIGNOFF FAIL
     - -0.216 (sign-off)
     - -0.216 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0 (KLayout DRC); antenna clean
     - 1.258 (71,465 cells)
     - ``04_eco_and_whole_signoff.rst``
   * - R6b: as R6 with a buffer at each SRAM output; ``make signoff`` from the ECO stage
     - ``make signoff``, SIGNOFF FAIL
     - -0.240 (sign-off)
     - -0.240 (sign-off)
     - +0.051 (sign-off)
     - 0
     - 0 (KLayout DRC); antenna clean
     - 1.264 (71,881 cells)
     - ``04_eco_and_whole_signoff.rst``
   * - R7: wire model fitted to sign-off extraction, repair on global routes, ECO rounds on touched nets; ``make signoff`` from a clean checkout of ``309aaef``
     - ``make signoff``, SIGNOFF FAIL
     - +0.478 (sign-off)
     - 0 (sign-off)
     - +0.078 (sign-off)
     - 0
     - 0 (KLayout DRC); antenna clean
     - 1.238 (70,287 cells)
     - ``05_wire_model_and_incremental_eco.rst``
   * - R7b: as R7 with a buffer at each SRAM input over 0.45 ns; ``make signoff`` of ``67f9aa9`` from the ECO stage
     - ``make signoff``, SIGNOFF PASS
     - +0.480 (sign-off)
     - 0 (sign-off)
     - +0.079 (sign-off)
     - 0
     - 0 (KLayout DRC); antenna clean
     - 1.240 (70,407 cells)
     - ``05_wire_model_and_incremental_eco.rst``
   * - R9: release 1.0; ``make signoff`` of ``c49732c`` from a clean checkout and an empty build folder (views timed with the sign-off's Liberty, port tables); databases equal R7's through routing and R7b's after the ECO
     - ``make signoff``, SIGNOFF PASS; ``--release`` PASS
     - +0.480 (sign-off)
     - 0 (sign-off)
     - +0.079 (sign-off)
     - 0
     - 0 (KLayout DRC); antenna clean
     - 1.240 (70,407 cells)
     - ``06_release_run.rst``
   * - R10a to R10d: release 1.1 candidates from placement to global route (sign-off's Liberty; R10d: shared tie cells, deepest level-1 gates on the mouth, pads below the level-1 gates)
     - global route
     - R10d: -0.110 (global-route estimate)
     - R10d: -0.151
     - R10d: +0.045
     - 0
     - not run
     - R10d: 1.161 (61,106 cells)
     - ``07_release_1_1.rst``
   * - R11: release 1.1 candidate; ``make signoff`` of ``d1889c1`` from a clean checkout and an empty build folder (R10d's flow); not released, setup under the +0.3 ns a release keeps
     - ``make signoff``, SIGNOFF PASS
     - +0.198 (sign-off)
     - 0 (sign-off)
     - +0.052 (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 1.171 (61,834 cells)
     - ``07_release_1_1.rst``
   * - R12: release 1.1 candidate; ``make signoff`` of ``1cd295a`` (R11's flow with scan chains ordered by clock gate and an ECO setup margin of 0.35 ns); stopped after the sign-off's electrical check failed on two ECO buffers
     - ``make signoff``, sign-off electrical FAIL (9 of 19)
     - +0.415 (sign-off)
     - 0 (sign-off)
     - +0.049 (sign-off)
     - 0
     - not run
     - not measured
     - ``08_release_1_1_run.rst``
   * - R13: release 1.1; ``make signoff`` of ``4411513`` from a clean checkout and an empty build folder (R12's flow with no fanout load on antenna diodes and the ECO's capacitance buffers)
     - ``make signoff``, SIGNOFF PASS; ```--release``` PASS
     - +0.415 (sign-off)
     - 0 (sign-off)
     - +0.054 (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 1.160 (61,192 cells)
     - ``08_release_1_1_run.rst``
   * - R14: ECO 1 of ``44df55f`` on R13's final database, in the working build folder; sign-off as ``wfc_eco1`` and the own checks on its layout
     - ECO to GDS; sign-off FAIL (electrical: one net at fanout 9; equiv and rtl: ``s_axil_bresp[1]``; power and IR could not find the workload run); own clock tree check FAIL (skew 0.605 ns)
     - slack check pass (sign-off, 36 of 36)
     - 0 (sign-off)
     - pass (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 59 cells added to R13's 61,192
     - ``09_release_1_2.rst``
   * - R15: ``make signoff`` of ``aa65113`` from a clean checkout and an empty build folder, fast-forwarded to ``181a1df`` before its ECO stage: release 1.1 rebuilt and signed off, ECO 1 applied and signed off as ``wfc_eco1``
     - ``make signoff``: ``wfc`` SIGNOFF PASS, ``wfc_eco1`` SIGNOFF PASS; own checks pass on the ECO's layout, ``check_views`` after a fix to the check (``--release`` not run)
     - +0.406 (sign-off, ECO)
     - 0 (sign-off)
     - +0.054 (sign-off, ECO)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 1.161 (61,252 cells)
     - ``09_release_1_2.rst``
   * - R16: release 1.2; ``make signoff`` of ``c9635d4`` from a clean checkout and an empty build folder: release 1.1 rebuilt (byte for byte) and signed off, ECO 1 applied (its database equal to R15's) and signed off as ``wfc_eco1``
     - ``make signoff``: ``wfc`` SIGNOFF PASS, ``wfc_eco1`` SIGNOFF PASS, all own checks pass on the ECO's layout; ``--release`` of ``wfc_eco1`` SIGNOFF PASS (31 checks, record included)
     - +0.406 (sign-off, ECO)
     - 0 (sign-off)
     - +0.054 (sign-off, ECO)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 1.161 (61,252 cells)
     - ``09_release_1_2.rst``
   * - R17: release 2.0's first build (fold, revision field, 81 spare clusters, leaves of at most 7 sinks), ``make gds`` of the working checkout committed as ``275a890``; sign-off without bench, coverage, mutants, DRC, LVS and record
     - GDS; 23 sign-off checks pass; the ECO stage's extraction read 243 spare tie nets named like their cells as unextracted; CI failed ``check_floorplan`` on the spare flops
     - +0.439 (sign-off)
     - 0 (sign-off)
     - +0.0007 (sign-off)
     - 0
     - not run
     - 1.19
     - ``10_release_2_0.rst``
   * - R18: ``make signoff`` of ``ac59d70`` from a clean checkout and an empty build folder
     - ``make signoff``: SIGNOFF PASS (29 checks); own check ``ties_final`` FAIL (revision pair 0 parted by 15.2 um); hold +0.0007 ns on a port path that the flow read at +0.064 ns
     - +0.439 (sign-off)
     - 0 (sign-off)
     - +0.0007 (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 1.188
     - ``10_release_2_0.rst``
   * - R19: ``make signoff`` of ``aa2bea2``, stopped in its placement stage for the hold margin of R18
     - placement (stopped)
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``10_release_2_0.rst``
   * - R20: release 2.0; ``make signoff`` of ``90498b7`` from a clean checkout and an empty build folder, two own checks rerun on its build after fixes to their scripts (``cda0eaa``)
     - ``make signoff``: SIGNOFF PASS (29 checks, record written); own checks pass after the reruns; ``--release`` SIGNOFF PASS (30 checks, record 20 of 20)
     - +0.353 (sign-off)
     - 0 (sign-off)
     - +0.059 (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 1.190 (63,229 cells)
     - ``10_release_2_0.rst``
   * - R21: rebuild of release 2.0; ``make signoff`` of ``adee35a`` (floorplan check held to 53% +- 0.5%) from a clean checkout and an empty build folder
     - ``make signoff``: 18 of 18 steps, SIGNOFF PASS (29 checks, record written, equal to R20's 18 figures); ``--release`` against R20's record SIGNOFF PASS (30 checks, record 20 of 20); placement equal to 4 of 5 other placements of the same inputs
     - +0.353 (sign-off)
     - 0 (sign-off)
     - +0.059 (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean
     - 1.190 (63,229 cells)
     - ``11_rebuild_2_0.rst``
   * - R22a: ``make gds`` of ``61b62c3`` (release 2.0's flow) from the same clock tree database as R22, and the strict antenna check of its GDS
     - GDS; strict antenna check FAIL (4 gates inside SRAM T0, ratios 253.0 and 234.6 on Metal3)
     - +0.375 (ECO estimate)
     - 
     - +0.100 (ECO estimate)
     - 0
     - strict antenna check: 4 gates over 220
     - (63,229 cells)
     - ``12_macro_pin_diodes.rst``
   * - R22: ``make signoff`` of ``0f0b880`` (SRAM pin diodes, strict antenna check) from a clean checkout and an empty build folder
     - ``make signoff``: 20 of 20 steps, SIGNOFF PASS (29 checks, record written); setup short of the release's +0.3 ns bar
     - +0.249 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean; strict antenna check: 0 over 220, 4 standing
     - 1.204 (65,318 cells)
     - ``12_macro_pin_diodes.rst``
   * - R23: release 2.0.1; ``make signoff`` of ``7ee16c9`` (third ECO round) on R22's build through routing
     - ``make signoff``: 20 of 20 steps, SIGNOFF PASS (29 checks, record written); setup 0.011 ns short of the release's +0.3 ns bar (pending)
     - +0.289 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off)
     - 0
     - no marker (KLayout DRC); antenna clean; strict antenna check: 0 over 220, 4 standing
     - 1.204 (65,342 cells)
     - ``12_macro_pin_diodes.rst``
