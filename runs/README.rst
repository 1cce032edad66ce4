Runs
====

Every run that decided something, newest last. Figures are from the reports that the run wrote under
``build/``, and signoff.csv holds the figures of the latest recording run (``signoff run --record``
over the checks that give the recorded figures, on the closure-2 layout, whose netlists and text
views release-3 rebuilt byte for byte). Setup and hold are at the slow corner (1.08 V, 125 C) with
5% OCV and the specification's uncertainty, on estimated parasitics until routing. Logic cells are
counted without ABC's buffers and tie cells.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 10 10 9 9 9 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - `trial-synth <trial_synthesis.rst>`_
     - 44bee7a
     - synthesis (4 variants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,358 to 47,816 logic cells
   * - `placed-1 <placed_1.rst>`_
     - 44bee7a
     - global placement
     - -4.994 (func), 2.779 (shift)
     - -1529.18
     - -0.490
     - not run
     - not run
     - 55,793 placed, 890,415 um2
   * - `placed-2 <placed_2.rst>`_
     - working tree at 07:02, between ebe5046 and 51f522f
     - global placement
     - +0.389 (func), +2.684 (shift)
     - 0
     - -0.469
     - not run
     - not run
     - 37,668 placed, 759,450 um2
   * - `placed-3 <placed_3.rst>`_
     - 83b4f1d
     - global placement (CI)
     - +0.552 (func), +2.802 (shift)
     - 0
     - -0.478
     - not run
     - not run
     - 37,707 placed, 760,428 um2
   * - `verification-1 <verification_1.rst>`_
     - a207630
     - coverage, gate simulation, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 21/30 and 11/20
   * - `verification-2 <verification_2.rst>`_
     - 8795db5
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 26/30 and 15/20
   * - `placed-4 <placed_4.rst>`_
     - 8f6a18b
     - global placement
     - +0.161 (func), +2.848 (shift)
     - 0
     - -0.460
     - not run
     - not run
     - 37,892 placed, 762,835 um2
   * - `route-1 <route_1.rst>`_
     - 8f6a18b placement, stages of the next commit
     - detailed route, extraction, GDS
     - +0.136 (func, extracted)
     - 0
     - +0.059 slow, +0.021 fast
     - 0
     - 0 (router)
     - 41,856 placed
   * - `signoff-routed-1 <signoff_routed_1.rst>`_
     - be0b080
     - sign-off timing and layout checks on route-1
     - +0.046 (func), +3.051 (shift)
     - 0
     - -0.002 func fast, -0.882 shift slow
     - 0
     - 0 (router)
     - 42,059 placed, 846,165 um2
   * - `route-2 <route_2.rst>`_
     - 16109f4
     - detailed route, extraction, GDS
     - +0.241 (func, extracted)
     - 0
     - +0.081 slow, +0.009 fast
     - 0
     - 0 (router)
     - 43,023 placed
   * - `signoff-routed-2 <signoff_routed_2.rst>`_
     - 8ae6619 configuration on route-2
     - full sign-off
     - +0.032 (func), +3.030 (shift)
     - 0
     - -0.012 func and shift fast
     - 0
     - 1,193 (deck), 0 (router)
     - 43,250 placed, 855,506 um2
   * - `release-1 <release_1.rst>`_
     - 04c7320 (clean checkout of eecaab2, rebuilt after two ECO fixes)
     - make signoff: GDS, views, full sign-off, own scripts
     - +0.173 (func), +3.216 (shift)
     - 0
     - +0.150 slow, +0.007 fast
     - 0
     - 0 (deck), 0 (router)
     - 43,227 placed, 854,867 um2
   * - `release-2 <release_2.rst>`_
     - fb60abf (clean checkout)
     - make signoff: SIGNOFF PASS, own scripts pass
     - +0.094 (func), +3.200 (shift)
     - 0
     - +0.152 slow, +0.014 fast
     - 0
     - 0 (deck), 0 (router)
     - 43,281 placed, 855,205 um2
   * - `verification-3 <verification_3.rst>`_
     - working tree before 8bcd0b6
     - signoff --only design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 27 of 30 and 18 of 20
   * - `closure-1 <closure_1.rst>`_
     - a081177 flow, 94bca2f views
     - GDS, views, full sign-off (dev1): clock-pin slew failed
     - +0.080 (func), +3.146 (shift)
     - 0
     - +0.104 slow, +0.031 fast
     - 0
     - 0 (deck), 0 (router)
     - 41,775 placed, 843,378 um2
   * - `closure-2 <closure_2.rst>`_
     - 42c320d and b117cf1
     - GDS, views, sign-off layout checks, make flow-timing
     - +0.124 (func), +3.132 (shift)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (router)
     - 41,565 placed, 841,936 um2
   * - `release-3 <release_3.rst>`_
     - 20a26eb (clean checkout), signed off at e97824b, Release 1.0
     - make signoff, then sign-off with the release bars: SIGNOFF PASS
     - +0.124 (func), +3.132 (shift)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (deck, 590 rules), 0 (router)
     - 41,565 placed, 841,936 um2
   * - `eco-trial <eco_1.rst>`_
     - 3a0f820 (scripts), a trial patch in a private copy of the RTL
     - Release 1.1's ECO round on release 1.0's 7_final.odb, to GDS
     - +0.124 (func, flow)
     - 0
     - +0.106 slow, +0.032 fast (flow)
     - 0
     - 0 (router)
     - 506 cells added, 67 removed, 0 resized, 0 moved
   * - `eco-1 <eco_1.rst>`_
     - 004a46d (hub link patch), 3a0f820 (scripts)
     - Repair, then detailed route stopped after 82 minutes as not converging
     - -0.710 (func, estimate)
     - -1.64
     - +0.106 slow, +0.032 fast (estimate)
     - n/a
     - 32,967 (router, first pass)
     - 1,887 cells added by the netlist patch, 213 flops
   * - `eco-2 <eco_1.rst>`_
     - 4ccbf8f
     - Repair, stopped before routing
     - -0.701 (func, estimate)
     - -3.47
     - +0.106 slow, +0.032 fast (estimate)
     - n/a
     - n/a
     - 1,821 cells added by the netlist patch, 212 flops
   * - `verification-4 <verification_4.rst>`_
     - 4ccbf8f
     - Release 1.1's source checks on the patched copy (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - coverage 96.0% / 94.3%, mutants 27 of 30 and 18 of 20
   * - release-1.0-rerun
     - 2178f01 (configuration and scripts) on release 1.0's layout as release-3 rebuilt it
     - Our scripts (make signoff-release-1.0, scan-enable report and fault case included), then
       sign-off with the release bars: SIGNOFF PASS, 32 checks, faults 10 of 10
     - +0.124 (func), +3.132 (shift)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (deck, 590 rules), 0 (router)
     - 41,565 placed, 841,936 um2
   * - `eco-3a <eco_2.rst>`_
     - working tree after 1f237f3
     - New cells packed by legalization; incremental global route (10.5 min); detailed route stopped
       after 60 minutes
     - +0.021 (func, estimate)
     - 0
     - +0.106 slow, +0.032 fast (estimate)
     - 0
     - n/a
     - 1,821 cells added by the netlist patch, 212 flops
   * - `eco-3b <eco_2.rst>`_
     - working tree after 1f237f3
     - New cells packed; every wire destroyed and a fresh global route: stopped on overflow
     - +0.021 (func, estimate)
     - 0
     - n/a
     - 220
     - n/a
     - as eco-3a
   * - `eco-3 <eco_2.rst>`_
     - 3f134ad, own antenna diodes
     - New cells spread over 20 um bins; routed to GDS
     - -1.750 (func, flow extraction)
     - -50.81
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (router)
     - 2,227 added, 495 removed, 5 resized, 0 moved; core_clk skew 0.699 ns
   * - `eco-4 <eco_2.rst>`_
     - between 3f134ad and 6171411
     - Repair at global route and on the first routing's extraction; not taken to GDS
     - -0.303 (func, extraction and estimate)
     - -7.21
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (router)
     - 2,327 added, 495 removed, 8 resized, 0 moved
   * - `eco-5 <eco_2.rst>`_
     - 6171411 (global placer); the release 1.1 layout
     - Routed, antennas, finish, GDS and views
     - +0.068 (func, flow extraction)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (router), 0 antenna nets
     - 2,192 added, 495 removed, 0 resized, 0 moved (sign-off: 2,175, 494, 0, 0; 3,838 nets
       rerouted)
   * - eco-record
     - de87581 on eco-5's layout
     - Release 1.1's configuration with --record: SIGNOFF PASS, 31 checks (levels, faults and record
       not applicable); figures written to runs/signoff.csv
     - +0.068 (func), +3.132 (shift)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (deck), 0 (router)
     - 43,269 placed, 868,472 um2
   * - release-1.1-signoff
     - 80c3445 on eco-5's layout
     - Release 1.1's configuration with the release bars: SIGNOFF FAIL, 32 checks passed, failed:
       faults (eco_gray_bus_stage_moved not caught, its command read the extracted SPEF; the entry
       is corrected since, not rerun)
     - +0.068 (func), +3.132 (shift)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (deck), 0 (router)
     - 43,269 placed, 868,472 um2
   * - release-1.1-signoff-2
     - fbc29b2 on eco-5's layout
     - Release 1.1's configuration with the release bars and the corrected fault entry (make
       eco-signoff): SIGNOFF PASS, 33 checks, faults 9 of 9, levels not applicable
     - +0.068 (func), +3.132 (shift)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (deck), 0 (router)
     - 43,269 placed, 868,472 um2
   * - `release-4 <release_4.rst>`_
     - fbc29b2, clean checkout
     - ``make signoff``, one run of 3 h 14 min: release 1.0 rebuilt and release 1.1's ECO applied to
       it, our scripts on both layouts, SIGNOFF PASS for both (32 and 33 checks); the ECO round
       repeated eco-5 byte for byte
     - +0.124 and +0.068 (func), +3.132 (shift)
     - 0
     - +0.106 slow, +0.032 fast
     - 0
     - 0 (deck), 0 (router)
     - 41,565 and 43,269 placed
   * - `verification-5 <verification_5.rst>`_
     - f91d667
     - Release 2.0's RTL and bench: bench, coverage and mutants pass (27 of 30 and 18 of 20, the
       same five survivors); make gate-idle then catches the three clock-gate enable survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-2.0-base
     - 8127e16 (worktree)
     - Release 2.0's RTL with release 1.1's flow, synthesis to views, for comparison; no sign-off
     - +0.145 (flow, func)
     - 0
     - +0.048 slow, +0.046 fast (flow)
     - 0
     - 0 (router)
     - chains 828 to 834, 25 lockup latches
   * - `release-2.0-dev <release_2_0_dev.rst>`_
     - d04d7c8 flow
     - Release 2.0 with spare cells, receive trees, balanced chains and fill, synthesis to views,
       our scripts all passing, ``signoff run --record`` (runs/signoff.csv)
     - +0.299 (func), +2.991 (shift)
     - 0
     - +0.093 slow, +0.063 typ, +0.038 fast (func); +0.013 fast (shift)
     - 0
     - 0 (router)
     - 43,062 placed, 26,077 logic
   * - `release-5 <release_5.rst>`_
     - 9c4fcbf, clean checkout
     - ``make signoff``, one run of 1 h 59 min: release 2.0 to GDS and views, our scripts all
       passing, SIGNOFF PASS with the release bars (32 checks, faults 13 of 13, density rules in
       drc); the layout and text views equal release-2.0-dev's
     - +0.299 (func), +2.991 (shift)
     - 0
     - +0.093 slow, +0.063 typ, +0.038 fast (func); +0.013 fast (shift)
     - 0
     - 0 (deck, with density), 0 (router)
     - 43,062 placed, 874,635 um2
   * - `release-2.1-dev <release_2_1_dev.rst>`_
     - a3baea7 RTL, release 2.0's flow
     - Release 2.1's RTL (nine mends), synthesis to views, our scripts all passing after the scan
       enable fault case's change, ``signoff run --record`` (SIGNOFF PASS, 31 checks;
       runs/signoff.csv)
     - +0.099 (func), +3.081 (shift)
     - 0
     - +0.137 slow, +0.090 typ, +0.031 fast (func); +0.031 fast (shift)
     - 0
     - 0 (deck), 0 (router)
     - 43,748 placed, 26,376 logic
   * - `release-6 <release_6.rst>`_
     - 0713663 layout, fd4ecd1, clean checkout
     - ``make gds views`` then ``make signoff``: release 2.1 to GDS and views (43 minutes), our
       scripts all passing (45 minutes), SIGNOFF PASS with the release bars (32 checks, faults 13 of
       13, record 23 of 23, density rules in drc); the layout and text views equal
       release-2.1-dev's
     - +0.099 (func), +3.081 (shift)
     - 0
     - +0.137 slow, +0.090 typ, +0.031 fast (func); +0.031 fast (shift)
     - 0
     - 0 (deck, with density), 0 (router)
     - 43,748 placed, 882,156 um2
   * - `release-2.2-dev <release_2_2_dev.rst>`_
     - 6828d96 RTL, ebfb8c5 flow
     - Release 2.2's RTL (two mends), synthesis to views, the ECO stage's long-wire buffer after a
       first final layout at -0.543 ns, our scripts all passing after four script and make file
       changes, ``signoff run --record`` (30 checks passed, rebuilt failed on the hand-off views
       copied in during the run and passed alone; runs/signoff.csv)
     - +0.051 (func), +2.477 (shift)
     - 0
     - +0.188 slow, +0.094 typ, +0.041 fast (func); +0.041 fast (shift)
     - 0
     - 0 (deck), 0 (router)
     - 43,613 placed, 26,330 logic
   * - `release-7 <release_7.rst>`_
     - ebfb8c5 layout, 836b3dc, clean checkout
     - ``make gds views`` then ``make signoff``: release 2.2 to GDS and views (38 minutes), our
       scripts all passing (53 minutes), SIGNOFF PASS with the release bars (32 checks, faults 13 of
       13, record 23 of 23, density rules in drc); the layout and text views equal
       release-2.2-dev's
     - +0.051 (func), +2.477 (shift)
     - 0
     - +0.188 slow, +0.094 typ, +0.041 fast (func); +0.041 fast (shift)
     - 0
     - 0 (deck, with density), 0 (router)
     - 43,613 placed, 881,922 um2
   * - `release-2.3-dev <release_2_3_dev.rst>`_
     - 61f083b RTL, 7f7a953 views
     - The connect mend's RTL, synthesis to views with release 2.2's flow; one net left over the
       fanout limit by the ECO stage's antenna diodes (fanout17995/X, 10 against 8), so the
       recording run and a release run were stopped and no sign-off ran
     - +0.111 (func, flow's figure)
     - 0
     - +0.123 slow, +0.030 fast (func, flow's figures)
     - 0
     - not run (deck), 0 (router)
     - not counted
   * - `release-8 <release_8.rst>`_
     - 61f083b RTL, a7e019a ECO stage, 7dbdf48
     - Release 2.3: the connect mend's RTL laid out from synthesis in a build begun empty, the ECO
       stage taking 3 nets over an electrical limit to 0; recording run SIGNOFF PASS, our scripts
       all passing beside it, then ``signoff run --release``:
       SIGNOFF PASS with the release bars (32 checks, faults 13 of 13, record 23 of 23, density
       rules in drc)
     - +0.088 (func), +3.190 (shift)
     - 0
     - +0.123 slow, +0.065 typ, +0.030 fast (func); +0.030 fast (shift)
     - 0
     - 0 (deck, with density), 0 (router)
     - 43,800 placed, 880,986 um2
