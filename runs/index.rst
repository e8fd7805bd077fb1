Runs
====

One row per run that decided something. Setup slack is at SS with 5% OCV and
30 ps of uncertainty, in functional mode. Hold is the worse of SS and FF. Every
figure rests on the typical-only macro models derated by 10%, so every figure
is an estimate. Area is cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - synthesis at 1, 2, 3 classes
     - voq_port
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 3,896 / 4,162 / 4,411
     - ``synth_classes.rst``
   * - first synthesis of the top
     - solstice_voq
     - synthesis
     - met by estimate
     -
     -
     -
     -
     -
     - ``synth_top.rst``
   * - trial placement
     - voq_port
     - detailed placement
     - +48.2
     - 0
     - not repaired
     -
     -
     - 2,177
     - ``voq_port_first_pass.rst``
   * - first pass, sign-off run 1
     - voq_port
     - GDS, whole sign-off
     - +50.3
     - 0
     - +6.1
     - 0
     - 0
     - 2,390
     - ``voq_port_first_pass.rst``
   * - first pass, sign-off run 2 (hold margin 15 ps)
     - voq_port
     - GDS, whole sign-off
     - +52.5
     - 0
     - +8.4
     - 0
     - 0
     - 2,390
     - ``voq_port_first_pass.rst``
   * - top placement, as first written
     - solstice_voq
     - placement repair
     - -593
     - -43,900
     -
     -
     -
     -
     - ``solstice_voq_placement.rst``
   * - top placement, module names, glue by driver, 90 um repeaters
     - solstice_voq
     - placement repair
     - +33.7
     - 0
     - +1.7
     -
     -
     -
     - ``solstice_voq_placement.rst``
   * - first pass, sign-off run 3 (bench with every mutant caught)
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS
     - +52.5
     - 0
     - +8.4
     - 0
     - 0
     - 2,390
     - ``voq_port_first_pass.rst``
   * - first pass, hold margin 10 ps
     - solstice_voq
     - GDS, whole sign-off
     - +16.3 (flow)
     - 0
     - -8.2 (sign-off, FF)
     - 8 edges at global route
     - 0
     - 5,770
     - ``solstice_voq_first_pass.rst``
   * - second pass, reset and sweep fixes
     - solstice_voq
     - GDS, whole sign-off
     - +15.1
     - 0
     - +0.1
     -
     - 0
     -
     - ``solstice_voq_second_pass.rst``
   * - third pass, rebuilt as committed
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS
     - +52.5
     - 0
     - +8.4
     - 0
     - 0
     - 2,390
     - ``solstice_voq_third_pass.rst``
   * - third pass, build 3 (south band, port buffers)
     - solstice_voq
     - GDS, whole sign-off (stopped before drc)
     - -0.3 (flow)
     - -0.0003 (flow)
     - +10.0 (flow)
     -
     - 0
     -
     - ``solstice_voq_third_pass.rst``
   * - third pass, build 4 (grid of the band, port buffers held)
     - solstice_voq
     - GDS, whole sign-off, all but record passed
     - +2.0
     - 0
     - +9.8 (FF)
     -
     - 0
     - 6,003
     - ``solstice_voq_third_pass.rst``
   * - third pass, port_* inputs at 530 ps
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS
     - +45.6
     - 0
     - +13.1
     - 0
     - 0
     - 2,401
     - ``solstice_voq_third_pass.rst``
   * - third pass, build 7 (repairs may spend area)
     - solstice_voq
     - GDS, whole sign-off, all but one port skew passed
     - +17.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,050
     - ``solstice_voq_third_pass.rst``
   * - closure, build 8 (one ``BUFx12f`` a clock gate)
     - solstice_voq
     - GDS, sign-off slack and clocks
     - +13.4
     - 0
     - +7.4 (FF)
     - 0
     -
     -
     - ``closure.rst``
   * - closure, build 11 (one ``BUFx16f`` a gate, ``ICGx2``)
     - solstice_voq
     - global route, overflow (stopped)
     -
     -
     -
     - 1,163 (GRT-0116)
     -
     -
     - ``closure.rst``
   * - closure, build 12 (one ``BUFx16f`` a gate)
     - solstice_voq
     - GDS, own clock report (slew 66.5 ps at TT)
     -
     -
     -
     - 0
     -
     -
     - ``closure.rst``
   * - closure, build 10 (two ``BUFx12f`` a gate, ``ICGx3``)
     - solstice_voq
     - GDS, sign-off clocks
     -
     -
     -
     - 0
     -
     -
     - ``closure.rst``
   * - release run, ``make signoff`` on an empty build folder
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS
     - +45.6
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 2,401
     - ``closure.rst``
   * - release run, ``make signoff`` on an empty build folder
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS
     - +15.2
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 5,848
     - ``closure.rst``
   * - top clock, builds 1 to 27 (tree to the gates by script, sizing,
       count at global route, hold recovery); failed builds 3 to 10 at global
       route
     - solstice_voq
     - GDS from the tree step on (builds 3 to 10: global route, overflow)
     - +46.6 (flow, build 27)
     -
     - +9.5 (flow, FF, build 27)
     - 0 (build 27)
     -
     -
     - ``top_clock.rst``
   * - first release 1.1 run, ``make signoff`` on an empty build folder (``2c68391``, two sign-off cores)
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS
     - +45.6
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 2,401
     - ``top_clock.rst``
   * - first release 1.1 run, ``make signoff`` on an empty build folder (``2c68391``, two sign-off cores)
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS
     - +46.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 5,584
     - ``top_clock.rst``
   * - release 1.1 run, ``make signoff SIGNOFF_JOBS=12`` on an empty build
       folder (``119acd0``); the release bars on its build
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS; release bars SIGNOFF PASS (29 passed)
     - +45.6
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 2,401
     - ``top_clock.rst``
   * - release 1.1 run, ``make signoff SIGNOFF_JOBS=12`` on an empty build
       folder (``119acd0``); the release bars on its build
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS; release bars SIGNOFF PASS (30 passed)
     - +46.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 5,584
     - ``top_clock.rst``
   * - after release 1.1: each trunk half's count over both corners
       (development build from global route)
     - solstice_voq
     - global route
     - +36.6 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     -
     - ``top_clock.rst``
   * - rebuild of release 1.1's sources (``c8ca544``), ``make signoff
       SIGNOFF_JOBS=12`` on an empty build folder; repeats release 1.1
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS
     - +46.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 5,584
     - ``top_clock_spine.rst``
   * - spine rule, builds 1 to 4 (spacing on M6, on M4 to M7, layers held,
       rule in the regions too); development builds from the tree step
     - solstice_voq
     - final report; sign-off slack of builds 3 and 4
     - +27.2, +12.1 (builds 3, 4)
     - 0
     - +7.7, +6.4 (FF)
     -
     - 0
     -
     - ``top_clock_spine.rst``
   * - spine rule, builds 5 to 7 (hold margin 13 ps, trim on the worst
       branch, root midway); development builds from the tree step
     - solstice_voq
     - final report; sign-off slack
     - +34.3, +25.8, +35.9
     - 0
     - +8.8, +9.6, +10.3 (FF)
     -
     - 0
     -
     - ``top_clock_spine.rst``
   * - release 1.2 candidate, ``make signoff SIGNOFF_JOBS=12`` on an empty
       build folder (``f37be3f``); not released (crosstalk bound open)
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS; 23 own checks passed, the
       crosstalk bound open
     - +35.9
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 5,492
     - ``top_clock_spine.rst``
   * - crosstalk allowance, builds 8 and 9 (top inputs 30/60 ps; then the
       partition's near paths and the hold buffers freed); development
       builds from synthesis
     - solstice_voq
     - sign-off slack; crosstalk bound
     - +49.7, +24.2
     - 0
     - -5.9, +11.7 (FF)
     -
     -
     -
     - ``top_crosstalk_allowance.rst``
   * - crosstalk allowance, build 10 (test pins left out)
     - solstice_voq
     - global route, stopped
     -
     -
     -
     - 1,095 tracks
     -
     -
     - ``top_crosstalk_allowance.rst``
   * - first form of the allowance, ``make signoff SIGNOFF_JOBS=12`` on an
       empty build folder (``24a2419``); stopped after ``electrical`` failed
       on two port buffers
     - solstice_voq
     - GDS, sign-off to ``ir``; ``electrical`` failed
     - +24.2
     - 0
     - +11.7 (FF)
     -
     -
     -
     - ``top_crosstalk_allowance.rst``
   * - second release 1.2 candidate, ``make signoff SIGNOFF_JOBS=12`` on an
       empty build folder (``47017f4``, build 11); not released (crosstalk
       bound open)
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS; 23 own checks passed, the
       crosstalk bound open
     - +51.5
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 5,628
     - ``top_crosstalk_allowance.rst``
   * - second release 1.2 candidate (``47017f4``)
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS
     - +59.0
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 2,385
     - ``top_crosstalk_allowance.rst``
   * - hold ECO, build 12 (first form; the bound then left out the gated
       clock nets)
     - solstice_voq
     - GDS, sign-off slack and electrical; bound passed as it then stood
     - +51.5
     - 0
     - +10.9 (FF)
     -
     -
     -
     - ``top_crosstalk_allowance.rst``
   * - hold ECO, build 13 (bound traces the clock network, 231 delay cells)
     - solstice_voq
     - GDS, sign-off slack and electrical; crosstalk bound passes
     - +51.5
     - 0
     - +10.9 (FF)
     -
     - 0 (router)
     -
     - ``top_crosstalk_allowance.rst``
   * - release 1.2 run, ``make signoff SIGNOFF_JOBS=12`` on an empty build
       folder (``be9fe94``, build 13), then the release bars
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS; 24 own checks passed, the
       crosstalk bound included; release bars SIGNOFF PASS (30 passed)
     - +51.5
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 5,645
     - ``top_crosstalk_allowance.rst``
   * - release 1.2 run (``be9fe94``)
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS; release bars SIGNOFF PASS (29
       passed)
     - +59.0
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 2,385
     - ``top_crosstalk_allowance.rst``
   * - AHB-Lite repair, build 1: the released flow on the new netlist
       (``54492c5``)
     - solstice_voq
     - GDS; sign-off slack and electrical only (``port_buffers`` failed);
       bound missed by the ECO's own timing (setup -19.8 ps at SS)
     - +13.2
     - 0
     - +11.9 (FF)
     - 0
     - 0 (router)
     -
     - ``top_ahb_repair.rst``
   * - AHB-Lite repair, build 3: setup given back in the ECO (``b456261``)
     - solstice_voq
     - GDS; sign-off slack and electrical passed; flat bound failed (setup
       -3.7 ps at SS, between the levels)
     - +38.6
     - 0
     - +11.9 (FF)
     - 0
     - 0 (router)
     -
     - ``top_ahb_repair.rst``
   * - release 1.3 run, ``make signoff SIGNOFF_JOBS=12`` on an empty build
       folder (``9b38d31``), then the release bars
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS; 24 own checks passed, the
       crosstalk bound included; release bars SIGNOFF PASS (30 passed)
     - +54.2
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 5,726
     - ``top_ahb_repair.rst``
   * - release 1.3 run (``9b38d31``)
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS; release bars SIGNOFF PASS (29
       passed)
     - +59.0
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 2,385
     - ``top_ahb_repair.rst``
   * - release 1.4 run, ``make signoff SIGNOFF_JOBS=12`` on an empty build
       folder (``e4c8848``), then the release bars
     - solstice_voq
     - GDS, whole sign-off, SIGNOFF PASS; 24 own checks passed, the
       crosstalk bound included; release bars SIGNOFF PASS (30 passed)
     - +53.5
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 5,726
     - ``top_ahb_repair.rst``
   * - release 1.4 run (``e4c8848``)
     - voq_port
     - GDS, whole sign-off, SIGNOFF PASS; release bars SIGNOFF PASS (29
       passed)
     - +59.0
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 2,385
     - ``top_ahb_repair.rst``
