Floorplan check at 53% again, and a rebuild of release 2.0 (R21)
================================================================

Commit ``adee35a`` makes ``flow/check_floorplan.py`` hold the starting
utilization to the specification's 53% within 0.5% on the fixed core, in place
of a bound of at most 56%. R21 then rebuilt release 2.0 from that commit and
signed it off.

The bound
---------

``CORE_UTILIZATION`` (0.53) and ``CORE_UTILIZATION_TOLERANCE`` (0.005) stand
under a floorplan-check heading of ``flow/settings.mk``, outside
``FLOORPLAN_SETTINGS``; only the check reads them. The core-size comparison
stays. On the placement of ``adee35a``::

    PASS utilization: core 2806.56 x 1753.92 um, starting 0.5287 (target 0.53 +- 0.005), now 0.5696 with 58182 cells

The bad floorplan copy (``tests/cases/floorplan_bad/make_bad.py``) now claims
the synthesized area that puts the starting utilization at 54.5%. The check of
``3c668ff`` passes that item, and the check of ``adee35a`` fails it::

    3c668ff:  PASS utilization: core 2806.56 x 1753.92 um, starting 0.5450 (at most 0.56), now 0.5696 with 58183 cells
    adee35a:  FAIL utilization: core 2806.56 x 1753.92 um, starting 0.5450 (target 0.53 +- 0.005), now 0.5696 with 58183 cells
                   starting utilization 0.5450 is outside 0.53 +- 0.005

``make check_floorplan_fails`` fails on exactly its six listed items.

Stage inputs
------------

The old bound was in the floorplan stage's stamp list, though no stage read it,
so the stamp's hash changes and an existing build folder reruns from the
floorplan. ``make place`` ran on a clean checkout of ``3c668ff`` and on
``adee35a``, side by side on 8 threads each. ``1_synth.v`` (``0ce73461...``),
``2_floorplan.odb`` (``d924b958...``) and ``3_pdn.odb`` (``087668f8...``) are
byte-equal between the two, and equal again in R21's and CI's builds of
``adee35a``. The placement stage then ran once more in both folders, side by
side, on the same inputs. SHA-256 of ``4_place.odb``:

.. list-table::
   :header-rows: 1

   * - Build
     - ``4_place.odb``
   * - ``3c668ff``, first run
     - ``256af47d...``
   * - ``3c668ff``, second run
     - ``cc004662...``
   * - ``adee35a``, first and second run
     - ``cc004662...``
   * - R21 and CI (``adee35a``)
     - ``cc004662...``

The first run of ``3c668ff`` differs from the other five placements in one
cell only: ``optimize_mirroring`` mirrored 17,632 cells there and 17,633 in the
others (``u_core/g_lane[7].u_lane/_8059_`` stays ``N`` instead of ``FN``, HPWL
0.9 um apart). Its inputs were the same, so the placement stage's mirroring
does not always give the same output for the same inputs. OpenROAD's pull
request 10573 ("dpl: make optimize_mirroring deterministic") addresses
non-determinism in this command; whether the installed OpenROAD 26Q2 holds it
was not checked. Which of the two placements R20 had is not known, since R20's
build folder was not kept.
The figures of R21 below equal R20's wherever R20 recorded one.

R21: ``make signoff`` of ``adee35a``
------------------------------------

R21 is ``make signoff`` of commit ``adee35a`` from a clean checkout beside the
working one (``/work/r21``) and an empty build folder, on 8 threads, in 93
minutes. The steps (``build/signoff_all``)::

    PASS  gds                      3023 s
    PASS  view_files                428 s
    PASS  clock_tree                104 s
    PASS  top_metal                   8 s
    PASS  scan_shift                 48 s
    PASS  clock_gating                2 s
    PASS  ties_final                  2 s
    PASS  spares_final                5 s
    PASS  power_runs                269 s
    PASS  clock_segments             91 s
    PASS  check_fails                97 s
    PASS  clock_tree_fails           22 s
    PASS  top_metal_fails             7 s
    PASS  lef_equal                   0 s
    PASS  area_report                 9 s
    PASS  metal_density             123 s
    PASS  signoff                  2505 s
    PASS  check_views                43 s
    signoff_all: 18 passed, 0 failed

The sign-off command's verdict::

    SIGNOFF PASS wfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every group passing as in R20 (``lvs`` 11 of 11, ``drc`` 3 of 3, ``slack``
36 of 36, ``electrical`` 19 of 19). Its ``--record`` run wrote the 18 figures
of ``runs/signoff.csv`` again, and ``git diff`` of that file reports no
difference from R20's rows: setup +0.353221 ns, hold +0.05935 ns, 51,410
synthesized and 63,229 placed cells, 1,190,072 um2, wire length 3,780,607 um,
48.22 mW.

``signoff run signoff/wfc.toml --release -j 14 --out build/signoff_release`` on
the same build, with ``runs/signoff.csv`` as committed (R20's rows), so that its
``record`` item compares R21's figures with R20's::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wfc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against R20, R21's own checks read the same lines: the clock tree check in both
modes at both corners (latest sink 2.579 / 1.209 ns, skew 0.506 / 0.283 ns,
leaves of at most 7), the ECO stage's second round (+0.334 / +0.097 ns routed,
+0.375 / +0.100 ns repaired), scan shift (lengths 173 1264 1265 1265 1264 1265
1265 1265), clock gating (99.39% of 9,026), ties and spares, the power runs
(idle 6.13%, two lanes 36.64%), the views check's port path counts (855, 862,
848) and the LEF's SHA-256 (``c0a09e6d...``).

Figures that R20's record does not hold, taken from R21 into the integration
notes:

* port-register spread (sign-off ``clocks``, ``port_skew``): ``core_clk``
  0.204 / 0.155 / 0.129 ns (372 registers) and ``axil_clk`` 0.154 / 0.099 /
  0.065 ns (89 registers) at the slow, typical and fast corners;
* two-lane power split: standard cells 15.011 mW, of them clock network
  6.172 mW, SRAMs 2.738 mW (total 17.748 mW, by access 23.185 mW);
* metal density of ``6_final.gds`` (``make metal_density``)::

      layer           mm2  global       kit  min_win  max_win   kit_win  worst window (um)
      Metal1       1.3384   26.7% 35%-60%    20.2%    30.0%   25%-75%  (0, 400) to (800, 1200)
      Metal2       0.8717   17.4% 35%-60%     5.7%    20.2%   25%-75%  (0, 400) to (800, 1200)
      Metal3       1.0505   20.9% 35%-60%     8.7%    25.0%   25%-75%  (0, 400) to (800, 1200)
      Metal4       0.9700   19.3% 35%-60%     4.6%    24.1%   25%-75%  (1200, 400) to (2000, 1200)
      Metal5       0.4720    9.4% 35%-60%     3.8%    12.7%   25%-75%  (0, 400) to (800, 1200)
      TopMetal1    0.6800   13.5% 25%-70%    13.1%    15.3%      none  (1600, 977) to (2400, 1777)

* LVS: ``compared 211292 instances, 63627 nets and 379 ports``;
* views check, closest figure: ``s_axil_awaddr[9]`` setup at the slow corner,
  0.029 ns inside its limit.

CI
--

CI (``.ci/run`` with an empty HOME on a clone under ``/var/cache``) passed 17
of 17 steps on ``adee35a`` in 12 minutes; its placement is ``cc004662...`` too.

What was not run
----------------

The hold optimism of the timing models' clock-to-output at the fast corner was
not measured on release 2.0's views. The unit benches, the four-state
simulation and the isolation mutants ran in CI, not in R21. Metal density was
measured, not judged. Release 2.1 has not been made.
