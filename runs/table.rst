Layout runs
===========

Slacks are the worst at the slow corner, and hold also at the fast corner.
Cell area counts the standard cells besides the memories, without fill.
Placement figures have ideal clocks, and global route figures estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - DRC count
     - Cell area (mm2)
   * - Start
     - 1c5aed8
     - placement
     - -0.94
     - -612
     -
     - 260
     -
     - 2.04
   * - R02
     - 1c5aed8 with the test controls cut and the memory advance
     - placement
     - +0.41
     - 0
     -
     - 223
     -
     - 2.02
   * - R03
     - R02 with the channels open
     - placement
     - +0.34
     - 0
     -
     - 19,180
     -
     - 2.00
   * - R04
     - R02 with the channel cells placed by hand
     - placement
     - +0.49
     - 0
     -
     - 37
     -
     - 1.99
   * - R05
     - R04 with a 150 um corridor, then with fixed launch registers
     - placement
     - +0.67, +0.32
     - 0, 0
     -
     - 54, 51
     -
     - 2.00, 1.99
   * - R06
     - R04 with 40% density along the column
     - final
     - +0.16
     - 0
     - +0.016, fast +0.047
     - 20
     - 0
     - 2.07
   * - R07
     - R06 in the main build
     - final
     - +0.11
     - 0
     - +0.146, fast +0.057
     - 30
     - 0
     - 2.08
   * - R08
     - R07 with two-cut rail vias, raster registers at their mouths and the
       extraction rules in the estimates
     - final
     - +0.64
     - 0
     - +0.078 at either corner
     - 24
     - 0
     - 2.07
   * - R09
     - R08 with the raster registers in the lane corridors, two cuts, then
       one cut
     - final
     - +0.48, +0.00
     - 0, 0
     - +0.074, +0.068 at either corner
     - 22, 13
     - 0, 0
     - 2.07, 2.07
   * - R10
     - R09 with one cut and the raster registers locked
     - final
     - +0.49
     - 0
     - +0.051 at either corner
     - 42
     - 0
     - 2.07
   * - R11
     - R09 with one cut, the raster registers on legal rows and the repair
       after routing
     - final
     - +0.70
     - 0
     - +0.132, fast +0.068
     - 22
     - 0
     - 2.07
   * - R12
     - R11 with the port buffers kept from global route on
     - final
     - +0.69
     - 0
     -
     - 23
     - 0
     - 2.07
   * - R13
     - R12 with the ties and repeaters out of the channels, then with the
       raster runs spread as well
     - final
     - +0.67, +0.74
     - 0, 0
     - +0.099 and fast +0.082, then +0.154 and fast +0.072
     - 15, 0
     - 0, 0
     - 2.07, 2.07
   * - R14
     - R13 with the kit's via resistances; then with a 4 um halo; then with the
       facing rows cut (the last two taken back)
     - final
     - +0.751, +0.720, +0.587
     - 0, 0, 0
     - +0.110 and fast +0.064, +0.193 and fast +0.086, +0.045 and fast +0.054
     - 0, 5, 67
     - 0, 0, 0
     - 2.08, 2.08, 2.08
   * - R15
     - R14 with a 20% load and slew margin (taken back)
     - final
     - sign-off -0.052
     - sign-off -0.072
     -
     - 0
     - 0
     - 2.08
   * - R16
     - R14 with the n-well clearance at memory edges; first with a 12% load
       margin on nominal wires (taken back), then with the routed repair on
       the corners' capacitance (2005f29)
     - final
     - sign-off +0.017, then +0.286 (sign-off +0.295)
     - 0, 0
     - +0.287 and fast +0.109 (sign-off +0.107)
     - 1, 1
     - 0, 0
     - 2.10, 2.10
   * - R17
     - R16 with the pair moved as a whole, then moved up 0.01 um (both taken
       back), then with the pairs 4 um apart and the hold repair to 0.1 ns only
       into the memories (1ff09ed)
     - final
     - +0.272 (sign-off +0.298)
     - 0
     - +0.286 and fast +0.088 (sign-off +0.086)
     - 22, 5, 0
     - 0
     - 2.08
   * - E1
     - R17 at 6.4103 ns, ECO round 1: 39 cells resized, 6 moved (1ff09ed)
     - round 1, routed
     - +0.135 (sign-off +0.162)
     - 0
     - +0.286 and fast +0.076 (sign-off +0.086)
     - not reported by the incremental route
     - 0
     - 2.08
   * - E2
     - E1 timed on both cell libraries, ECO round 2: 24 cells added, 86
       resized, 32 moved (2549cc3)
     - round 2, routed
     - +0.255, on 0.1.4 +0.097 (sign-off +0.226, on 0.1.4 +0.059)
     - 0
     - fast +0.097, on 0.1.4 +0.010 (sign-off +0.096, on 0.1.4 +0.009)
     - not reported by the incremental route
     - 0
     - 2.08
   * - E3
     - R17 timed on both cell libraries, base ECO round 1: 24 cells added,
       1 resized (2549cc3)
     - round 1, routed
     - +0.272, on 0.1.4 +0.086 (sign-off +0.298, on 0.1.4 +0.112)
     - 0
     - fast +0.097, on 0.1.4 +0.010 (sign-off +0.096, on 0.1.4 +0.009)
     - not reported by the incremental route
     - 0
     - 2.08
   * - E4
     - E2 timed with its fill on both cell libraries, raised ECO round 3: 65
       cells added, 128 resized, 58 moved (1ecd07b)
     - round 3, routed
     - +0.367, on 0.1.4 +0.095 (sign-off +0.301, on 0.1.4 +0.109; with the
       fill +0.238, on 0.1.4 +0.044)
     - 0
     - fast +0.097, on 0.1.4 +0.011 (sign-off +0.095, on 0.1.4 +0.013)
     - not reported by the incremental route
     - 0
     - 2.08
   * - E5
     - release 1.2's base round 1 and raised round 3, functional patch of
       H1: 41 cells added, 3 swept in each (87f5cdf)
     - patch, routed
     - base +0.272, on 0.1.4 +0.086; raised +0.350, on 0.1.4 +0.095 (with
       the fill at sign-off: base +0.227 / +0.046, raised +0.238 / +0.044)
     - 0
     - fast +0.097, on 0.1.4 +0.010 (base) and +0.011 (raised)
     - not reported by the incremental route
     - 0
     - 2.08
   * - E6
     - release 1.2's base round 1 and raised round 3, functional patch of
       H1 and H4: 537 cells added, 52 swept in each (a8be380)
     - patch, routed
     - base +0.272, on 0.1.4 +0.086; raised +0.385, on 0.1.4 +0.093 (with
       the fill at sign-off: base +0.233 / +0.046, raised +0.238 / +0.044)
     - 0
     - fast +0.097, on 0.1.4 +0.010 (base) and +0.011 (raised)
     - not reported by the incremental route
     - 0
     - 2.08

Sign-off runs
=============

Each row is one ``signoff run`` of a whole configuration, or of the groups named, with its verdict.
Runs S01 to S07 are those of release 1.0 and have their own records.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and layout
     - Configuration and cell library
     - Checks
     - Verdict
     - Record
   * - W02
     - 221153b, release 1.0 base and raised round 1
     - hsu and hsu_156 (round 1), 0.1.4
     - timing
     - FAIL (slack)
     - W02
   * - E3, E2
     - 657baba, base round 1 and raised round 2
     - hsu_150 and hsu_156, 0.1.3 and 0.1.4
     - timing
     - PARTIAL, all passed
     - E3, E2
   * - P01
     - 657baba, both last rounds
     - hsu_150 and hsu_156, 0.1.3
     - power
     - PARTIAL, all passed
     - P01
   * - S08a
     - e900849, base round 1 with fill
     - hsu_150, 0.1.3
     - all, ``--record``
     - SIGNOFF PASS, 29 passed
     - S08
   * - S08b
     - e900849, base round 1 with fill
     - hsu_150, 0.1.4
     - all, ``--record``
     - none, ended by the machine running out of memory
     - S08
   * - S08c
     - e900849, base round 1 with fill
     - hsu_150, 0.1.4
     - all, ``--record``
     - SIGNOFF PASS, 29 passed
     - S08
   * - S08d
     - e900849, raised round 2 with fill
     - hsu_156, 0.1.3
     - all, ``--record``
     - SIGNOFF PASS, 29 passed
     - S08
   * - S08e
     - e900849, raised round 2 with fill
     - hsu_156, 0.1.4
     - all, ``--record``
     - SIGNOFF PASS, 29 passed
     - S08
   * - S09a
     - f201898, base round 1 with fill
     - hsu_150, 0.1.3
     - all, ``--release``
     - SIGNOFF PASS, 31 passed
     - S09
   * - S09b
     - f201898, base round 1 with fill
     - hsu_150, 0.1.4
     - all, ``--release``
     - SIGNOFF PASS, 31 passed
     - S09
   * - S09c
     - f201898, raised round 2 with fill
     - hsu_156, 0.1.3
     - all, ``--release``
     - SIGNOFF PASS, 31 passed
     - S09
   * - S09d
     - f201898, raised round 2 with fill
     - hsu_156, 0.1.4
     - all, ``--release``
     - SIGNOFF PASS, 31 passed
     - S09
   * - S09e
     - f201898, release 1.0 base, no fill
     - hsu, 0.1.3
     - all, ``--release``
     - SIGNOFF PASS, 30 passed
     - S09
   * - S10a
     - a31583c, release 1.1 base round 1 and raised round 2, release 1.1
       fill, as a grounded net
     - hsu_150 and hsu_156, 0.1.4, ``-D fill=.fillnet``
     - timing
     - FAIL (slack: -0.190 and -0.260 ns)
     - S10
   * - S10b
     - a031d57, base round 1 and raised round 2 with the fill of F03
     - hsu_150 and hsu_156, 0.1.3 and 0.1.4, ``-D fill=.fillnet``
     - timing
     - base PARTIAL, all passed; raised FAIL on 0.1.4 (-0.018 ns)
     - S10
   * - S10c to S10e
     - first three versions of raised round 3, with their fill
     - hsu_156, 0.1.3 and 0.1.4, ``-D fill=.fillnet``
     - timing
     - PARTIAL on 0.1.3; FAIL on 0.1.4 (-0.018, -0.018, -0.008 ns)
     - S10, E4
   * - S10f
     - 1ecd07b, raised round 3, with and without its fill
     - hsu_156, 0.1.3 and 0.1.4, with and without ``-D fill=.fillnet``
     - timing
     - PARTIAL, all passed
     - S10, E4
   * - S10g
     - 1ecd07b, raised round 3 with its fill, main build
     - hsu_156, 0.1.4
     - all
     - FAIL (record: eco_cells_touched 432 against the recorded 183); every other check passed
     - S10
   * - S10h
     - 4513080, base round 1 with its new fill, main build
     - hsu_150, 0.1.4
     - all
     - SIGNOFF PASS, 31 passed
     - S10
   * - S11a
     - 56a213f, raised round 3, main build, ``--record``
     - hsu_156, 0.1.4
     - frozen, goals
     - renewed eco_cells_touched (432); not a judgement
     - S11
   * - S11b
     - 56a213f, raised round 3, main build, ``--record``
     - hsu_156, 0.1.3
     - frozen, goals
     - renewed eco_cells_touched (432); not a judgement
     - S11
   * - S11c
     - f2f097a, clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - hsu_150, 0.1.3, fill in the extraction
     - timing
     - PARTIAL, all passed
     - S11
   * - S11c
     - f2f097a, clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - hsu_150, 0.1.4, fill in the extraction
     - timing
     - PARTIAL, all passed
     - S11
   * - S11c
     - f2f097a, clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - hsu_156, 0.1.3, fill in the extraction
     - timing
     - PARTIAL, all passed
     - S11
   * - S11c
     - f2f097a, clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - hsu_156, 0.1.4, fill in the extraction
     - timing
     - PARTIAL, all passed
     - S11
   * - S11c
     - f2f097a, clean clone, ``--release``
     - hsu_150, 0.1.3
     - all
     - SIGNOFF PASS, 31 passed
     - S11
   * - S11c
     - f2f097a, clean clone, ``--release``
     - hsu_150, 0.1.4
     - all
     - SIGNOFF PASS, 31 passed
     - S11
   * - S11c
     - f2f097a, clean clone, ``--release``
     - hsu_156, 0.1.3
     - all
     - SIGNOFF PASS, 31 passed
     - S11
   * - S11c
     - f2f097a, clean clone, ``--release``
     - hsu_156, 0.1.4
     - all
     - SIGNOFF PASS, 31 passed
     - S11
   * - S11d
     - f2f097a, clean clone, release 1.0 base, ``--release``
     - hsu, 0.1.3
     - all
     - SIGNOFF PASS, 30 passed
     - S11
   * - S11e
     - a155eb6, raised round 3, main build, ``--record``
     - hsu_156, 0.1.4
     - placement, routing, power, slack
     - PARTIAL, all passed; renewed 8 recorded figures
     - S11
   * - S11e
     - a155eb6, raised round 3, main build, ``--record``
     - hsu_156, 0.1.3
     - placement, routing, power, slack
     - PARTIAL, all passed; renewed 8 recorded figures
     - S11
   * - S12a
     - 36e4f25, raised patch (first version), main build
     - hsu_156, 0.1.4
     - logic
     - FAIL: equiv, two registers differ
     - S12
   * - S12b
     - 36e4f25, patches (first version), with fill
     - hsu_150 and hsu_156, both libraries
     - timing, fill-aware
     - stopped; hsu_156 on 0.1.4 failed parasitics and slack (-0.0366 ns)
     - S12
   * - S12c
     - 87f5cdf, patches with their fill
     - hsu_150 and hsu_156, both libraries
     - timing, fill-aware (four runs)
     - PARTIAL, 8 passed in each, none failed
     - S12
   * - S12d
     - 87f5cdf, patches, ``--record``
     - hsu_150 and hsu_156, both libraries
     - frozen, goals (four runs)
     - frozen passed; renewed eco_cells_touched and patch_cells_touched
     - S12
   * - S12f
     - release 1.2 raised round 3 in its own folder
     - hsu_156 of release 1.2, 0.1.4
     - frozen, slack
     - PARTIAL, 2 passed
     - S12
   * - S12e
     - 87f5cdf, raised patch with fill, ``--release``
     - hsu_156, 0.1.4
     - all
     - FAIL, 30 passed; record failed on excepted endpoints alone
     - S12
   * - S12e
     - 87f5cdf, raised patch with fill, ``--release``
     - hsu_156, 0.1.3
     - all
     - FAIL, 30 passed; record failed on excepted endpoints alone
     - S12
   * - S12g
     - 87f5cdf, patches, ``--record``
     - hsu_150 and hsu_156, both libraries
     - exceptions (four runs)
     - PARTIAL, passed; renewed excepted_endpoints
     - S12
   * - S12e
     - 87f5cdf, base patch with fill, ``--release``, after S12g
     - hsu_150, 0.1.4
     - all
     - SIGNOFF PASS, 31 passed
     - S12
   * - S13a
     - a8be380, patches of H1 and H4 with their fill as a net
     - hsu_150 and hsu_156, both libraries (four runs)
     - timing
     - PARTIAL, 8 passed in each
     - S13
   * - S13b
     - a8be380, patches, ``--record``
     - hsu_150 and hsu_156, both libraries (four runs)
     - frozen, goals, exceptions
     - FAIL on goals (figures that ``--only`` leaves out); renewed cells touched and excepted endpoints
     - S13
   * - S13c
     - a8be380, patches with fill, ``--release``
     - hsu_150 and hsu_156, both libraries (four runs)
     - all
     - SIGNOFF PASS, 31 passed, in each
     - S13
