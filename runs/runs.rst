Runs
====

Each row is one run of the flow, named after the record that explains it. Runs before the
synth-bank record used 6 threads, later ones 8 unless the row says otherwise. Setup and
TNS are at the slow corner, hold is given as slow / fast in the functional mode, and cell area
leaves out the 1,849,685 um2 of SRAMs. Timing before detailed routing uses placement or global
routing estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 10 9 9 14 9 8 12 9

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Utilization
   * - 2026-12-25-floorplan
     - 3_place
     - -0.435
     - -0.503
     - -0.377 / -0.172
     - not run
     - not run
     - 761,337
     - 52.0%
   * - 2026-12-25-cts, first tree
     - 4_cts
     - -0.251
     - -5.443
     - 0.048 / -0.017
     - not run
     - not run
     - 856,230
     - 54%
   * - 2026-12-25-cts, SRAMs ahead
     - 4_cts
     - -0.364
     - -0.682
     - 0.095 / 0.035
     - not run
     - not run
     - 818,568
     - 53%
   * - 2026-12-25-cts, no rebuffering
     - 4_cts
     - 0.062
     - 0.000
     - 0.080 / -0.085
     - not run
     - not run
     - 824,641
     - 53%
   * - 2026-12-25-cts, branch buffers
     - 4_cts
     - 0.112
     - 0.000
     - 0.126 / 0.045
     - not run
     - not run
     - 830,813
     - 53%
   * - 2026-12-25-grt, first
     - 5_1_grt
     - not timed
     - not timed
     - not timed
     - 14
     - not run
     - 830,813
     - 53%
   * - 2026-12-25-grt, Metal4 and Metal5 at 0.05
     - 5_1_grt
     - -4.612
     - -338.865
     - -1.258 / -1.354
     - 0
     - not run
     - not measured
     - not measured
   * - 2026-12-25-grt, 120 um gaps
     - 5_1_grt
     - -1.181
     - -107.891
     - -0.071 / -0.241
     - 0
     - not run
     - not measured
     - 52.1%
   * - 2026-12-25-grt, soft blockages
     - 5_1_grt
     - -2.513
     - -259.306
     - -1.835 / -1.796
     - 0
     - not run
     - 844,881
     - 54%
   * - 2026-12-25-grt, 120 um gaps
     - 5_1_grt
     - -1.320
     - -167.539
     - -0.434 / -0.450
     - 0
     - not run
     - not measured
     - not measured
   * - 2026-12-25-grt, hard blockages
     - 5_1_grt
     - -1.181
     - -107.891
     - -0.071 / -0.241
     - 0
     - not run
     - not measured
     - not measured
   * - 2026-12-25-grt, gates moved
     - 5_1_grt
     - -1.622
     - -171.082
     - 0.031 / -0.137
     - 0
     - not run
     - 862,292
     - 54%
   * - 2026-12-25-grt, SRAMs at own registers
     - 5_1_grt
     - -3.127
     - -228.264
     - -0.748 / -0.840
     - 0
     - not run
     - not measured
     - not measured
   * - 2026-12-25-grt, 140 um channels, repair
     - 5_1_grt
     - -1.239
     - -166.345
     - -0.435 / -0.557
     - 0
     - not run
     - not measured
     - not measured
   * - 2026-12-25-grt, tree buffers re-centred
     - 5_1_grt
     - -0.942
     - -46.114
     - -0.140 / -0.290
     - 0
     - see next row
     - 837,628
     - 53%
   * - 2026-12-25-route
     - 6_final (extracted)
     - -0.194
     - -2.510
     - -0.177 / -0.082
     - 0
     - 0
     - 848,065
     - 54%
   * - 2026-12-25-synth-bank
     - 4_cts
     - +0.254
     - 0.000
     - +0.060 / +0.041
     - not run
     - not run
     - not measured
     - not measured
   * - 2026-12-25-cts, gates at subtree roots (4 threads)
     - 5_1_grt
     - -0.007
     - -0.007
     - -0.181 / -0.125
     - 0
     - not run
     - not measured
     - not measured
   * - 2026-12-25-route-repair, first run
     - 6_final (extracted)
     - -0.088
     - -0.088
     - -0.063 / -0.100
     - 0
     - 0
     - 869,250
     - 54%
   * - 2026-12-25-signoff-2, clean build
     - 6_final (extracted)
     - +0.184
     - 0.000
     - +0.252 / +0.056
     - 0
     - 0
     - 882,845
     - 54%
   * - 2026-12-25-signoff-2, rebuilt from 5_route
     - 6_final (extracted)
     - +0.119
     - 0.000
     - +0.180 / +0.046
     - 0
     - 0
     - 887,889
     - 54%
   * - 2026-12-25-closure, 250 um wire limit (4 threads)
     - 3_place
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - failed, 3 repeaters on column C's banks
   * - 2026-12-25-closure, 400 um wire limit (4 threads to 5_1_grt)
     - 5_1_grt
     - -0.111
     - -0.201
     - -0.030 / -0.078
     - 0
     - not run
     - 902,847
     - 53%
   * - 2026-12-25-closure, first repair round
     - 6_final (extracted)
     - +0.020
     - 0.000
     - +0.202 / +0.019
     - 0
     - 0
     - 911,750
     - 53.5%
   * - 2026-12-25-closure, strengthening round
     - 6_final (extracted)
     - +0.013
     - 0.000
     - +0.213 / +0.066
     - 0
     - 0
     - 912,854
     - 53.5%
   * - 2026-12-25-release, base (8 threads)
     - 6_final (extracted)
     - +0.034
     - 0.000
     - +0.203 / +0.059
     - 0
     - 0
     - 913,498
     - 53.5%
   * - 2026-12-25-release, ECO
     - 6_final (extracted)
     - +0.034
     - 0.000
     - +0.178 / +0.050 (60 ps)
     - 0
     - 0
     - 915,240
     - 53.5%
   * - 2026-12-25-release-2, base (8 threads)
     - 6_final (extracted)
     - +0.062
     - 0.000
     - +0.201 / +0.067
     - 0
     - 0
     - 913,498
     - 53.5%
   * - 2026-12-25-release-2, ECO
     - 6_final (extracted)
     - +0.064
     - 0.000
     - +0.181 / +0.050 (60 ps)
     - 0
     - 0
     - 915,221
     - 53.5%
   * - 2026-12-25-release-3, base (8 threads)
     - 6_final (extracted)
     - +0.070
     - 0.000
     - +0.204 / +0.068
     - 0
     - 0
     - 913,469
     - 53.5%
   * - 2026-12-25-release-3, ECO
     - 6_final (extracted)
     - +0.102
     - 0.000
     - +0.188 / +0.050 (60 ps)
     - 0
     - 0
     - 915,203
     - 53.5%
   * - 2026-12-26-clock-tree, RTL of release 1.0
     - 5_1_grt
     - +0.029
     - 0.000
     - -0.134 / -0.040
     - 0
     - not run
     - 853,980
     - 52.3%
   * - 2026-12-26-gating, gated RTL, first global route
     - 5_1_grt (failed, DPL-0036)
     - +0.315 (4_cts)
     - 0.000
     - +0.043 / +0.040 (4_cts)
     - not reached
     - not run
     - not measured
     - not measured
   * - 2026-12-26-first-build, base (8 threads)
     - 6_final (extracted)
     - +0.055
     - 0.000
     - -0.378 / -0.399
     - 0
     - 0
     - 882,883
     - 52.9%
   * - 2026-12-26-release-1.1, base (8 threads)
     - 6_final (extracted)
     - +0.127
     - 0.000
     - +0.191 / +0.069
     - 0
     - 0
     - 869,778
     - 52.7%
   * - 2026-12-26-release-1.1, ECO
     - 6_final (extracted)
     - +0.135
     - 0.000
     - +0.171 / +0.050 (60 ps)
     - 0
     - 0
     - 871,030
     - 52.7%
   * - 2026-12-26-second-build, base (8 threads)
     - 6_final (extracted)
     - +0.055
     - 0.000
     - +0.090 / +0.063
     - 0
     - 0
     - 873,224
     - 52.7%
   * - 2026-12-26-second-build, ECO
     - 6_final (extracted)
     - +0.055
     - 0.000
     - +0.072 / +0.050 (60 ps)
     - 0
     - 0
     - 874,916
     - 52.7%
   * - 2026-12-26-third-build, base (8 threads)
     - 6_final (extracted)
     - -0.073
     - -0.073
     - +0.172 / +0.068
     - 0
     - 0
     - 873,303
     - 52.7%
   * - 2026-12-26-third-build, ECO
     - 6_final (extracted)
     - +0.055
     - 0.000
     - +0.165 / +0.049 (60 ps)
     - 0
     - 0
     - 875,060
     - 52.7%
   * - 2026-12-26-125-plan, build/t1 at 8.0 ns
     - 5_1_grt
     - -0.093
     - -0.503
     - -0.094 / -0.125
     - 0
     - not run
     - not read
     - not read
   * - 2026-12-26-125-plan, build/t3 at 8.0 ns (4 threads)
     - 4_cts
     - +0.123
     - 0.000
     - +0.042 / +0.036
     - not run
     - not run
     - not read
     - not read
   * - 2026-12-26-125-builds, 0b1d0e1 base at 8.0 ns
     - 6_final (flow extraction)
     - -2.188
     - -5.325
     - +0.194 / +0.062
     - 0
     - 0
     - not read
     - not read
   * - 2026-12-26-125-builds, 49531cd base at 8.0 ns
     - 5_route (extracted), stopped
     - -0.619
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
   * - 2026-12-26-release-1.2, base at 8.0 ns (12 threads)
     - 6_final (flow extraction)
     - +0.127
     - 0.000
     - +0.201 / +0.068
     - 0
     - 0
     - 880,175
     - 52.8%
   * - 2026-12-26-release-1.2, ECO at 8.5106 ns
     - 6_final (flow extraction)
     - +0.686
     - 0.000
     - +0.187 / +0.051 (60 ps)
     - 0
     - 0
     - 881,178
     - 52.9%
   * - 2026-12-26-clock-spread, first attempt (trial from c19c530's 3_place, 12 threads)
     - 6_final (flow extraction)
     - +0.147
     - 0.000
     - +0.202 / -0.023
     - 0
     - 0
     - not read
     - not read
   * - 2026-12-26-clock-spread, second attempt (same trial from 5_route)
     - 6_final (flow extraction)
     - +0.159
     - 0.000
     - +0.201 / +0.063
     - 0
     - 0
     - 877,454
     - 53%
   * - 2026-12-26-clock-spread, release build of e25d75c, base at 8.0 ns (12 threads)
     - 6_final (flow extraction)
     - +0.159
     - 0.000
     - +0.201 / +0.063
     - 0
     - 0
     - 877,455
     - 52.8%
   * - 2026-12-27-antenna-margin, trial of 4021104 from the e25d75c build's 5_1_grt (12 threads)
     - 6_final (flow extraction)
     - +0.004
     - 0.000
     - +0.187 / +0.067
     - 0
     - 0
     - 877,899
     - 52.8%
   * - 2026-12-27-antenna-margin, release build of d0f1cf2, base at 8.0 ns (12 threads)
     - 6_final (flow extraction)
     - +0.004
     - 0.000
     - +0.187 / +0.067
     - 0
     - 0
     - 877,899
     - 52.8%
   * - 2026-12-27-derivative-first-pass, ``petalite_b2`` of 2c9b675 (12 threads; cell area leaves out its 2,042,218 um2 of SRAMs)
     - 3_place
     - +0.103
     - 0.000
     - -0.251 / -0.096
     - not run
     - not run
     - 947,489
     - 51.6%
   * - 2026-12-27-derivative-first-pass, ``petalite_b2`` of 2c9b675, tree
     - 4_cts
     - +0.064
     - 0.000
     - +0.044 / +0.032
     - not run
     - not run
     - 994,957
     - 52.4%
   * - 2026-12-27-derivative-first-pass, ``petalite_b2`` of 2c9b675, global route stopped by EST-0104
     - 5_1_grt (failed)
     - -3.187 before repair
     - not reported
     - -0.884 / -0.846 before repair
     - 0
     - not run
     - not reported
     - not reported
   * - 2026-12-27-derivative-first-pass, ``petalite_b2`` of 35f1a01 (12 threads)
     - 5_1_grt
     - -0.502
     - -11.610
     - -0.183 / -0.168
     - 0
     - not run
     - 1,038,165
     - 53.2%
   * - 2026-12-27-derivative-first-pass, ``petalite_b2`` of 35f1a01, first extraction; stopped in the first repair round's incremental global route
     - 5_route
     - -1.604
     - not reported
     - -0.148 / -0.160
     - 0
     - 0
     - not reported
     - not reported
   * - 2026-12-27-derivative-first-pass, ``petalite_b2`` tree of 6820169 from the first pass's 3_place (8 threads)
     - 4_cts
     - -0.018
     - -0.034
     - +0.065 / +0.032
     - not run
     - not run
     - 992,943
     - 52.4%
   * - 2026-12-27-derivative-full-pass, ``petalite_b2`` of 3a6f7a9 from the first pass's 3_place (10 threads)
     - 4_cts
     - -0.018
     - -0.034
     - +0.065 / +0.032
     - not run
     - not run
     - not reported
     - not reported
   * - 2026-12-27-derivative-full-pass, as above
     - 5_1_grt
     - -0.892
     - -10.752
     - -0.083 / -0.053
     - 0
     - not run
     - not reported
     - not reported
   * - 2026-12-27-derivative-full-pass, as above, first extraction
     - 5_route
     - -1.818
     - not reported
     - +0.041 / -0.087
     - 0
     - 0
     - not reported
     - 53%
   * - 2026-12-27-derivative-full-pass, first repair round of a742127; the second round was stopped at 948 violations
     - 5_3_repair
     - -3.244
     - -128.062
     - +0.016 / +0.002
     - 202 in the incremental route
     - 8
     - not reported
     - 53%
   * - 2026-12-27-derivative-floorplan, run 1 (band fence, timing-driven); global route stopped after 100 extra iterations and a clock rule turned off
     - 4_cts
     - +0.079
     - 0
     - +0.075 / +0.036
     - not converged
     - not run
     - not reported
     - not reported
   * - 2026-12-27-derivative-floorplan, run 4 (band fence with peak finder and shared logic, timing-driven)
     - 5_1_grt
     - -0.490
     - -4.746
     - -0.112 / -0.269
     - 0
     - not run
     - not reported
     - not reported
   * - 2026-12-27-derivative-floorplan, run 6 (two fences, routability-driven), scripts of d72ab63, global route
     - 5_1_grt
     - -0.373
     - -14.154
     - -0.078 / -0.125
     - 0
     - not run
     - not reported
     - not reported
   * - 2026-12-27-derivative-floorplan, run 6, first extraction
     - 5_route
     - -0.710
     - -15.446
     - -0.222 / -0.137
     - 0
     - 0
     - not reported
     - not reported
   * - 2026-12-27-derivative-floorplan, run 6, first repair round (408 of 408 clock rules kept)
     - 5_3_repair
     - -0.310
     - not reported
     - +0.070 / -0.012
     - 0 in the incremental route
     - 0
     - not reported
     - not reported
   * - 2026-12-27-derivative-floorplan, run 6, final layout (flow at 8.0 ns; sign-off +0.480 ns at 8.5106 ns)
     - 6_final
     - -0.282
     - -5.414
     - +0.165 / +0.049
     - 0
     - 0
     - 1,073,500
     - 53.8%
   * - 2026-12-28-derivative-timing-driven, trial A (timing-driven, the placer's buffers kept)
     - 5_route
     - -1.731
     - not reported
     - -0.194 / -0.340 at 5_1_grt
     - 0, 22 extra iterations
     - 0
     - not reported
     - not reported
   * - 2026-12-28-derivative-timing-driven, trial B (A, buffers pulled to their pins)
     - 5_1_grt
     - none
     - none
     - none
     - 50 extra iterations, then a clock rule turned off (stopped)
     - none
     - not reported
     - not reported
   * - 2026-12-28-derivative-timing-driven, this build, 3_place (timing-driven, buffers virtual)
     - 3_place
     - -2.383
     - -181.344
     - -0.272 / -0.105
     - none
     - none
     - not reported
     - not reported
   * - 2026-12-28-derivative-timing-driven, this build, global route
     - 5_1_grt
     - -0.539
     - -4.387
     - -0.353 / -0.359
     - 0, 13 extra iterations
     - none
     - not reported
     - not reported
   * - 2026-12-28-derivative-timing-driven, this build, first extraction
     - 5_route
     - -0.904
     - not reported
     - -0.016 / -0.088
     - 0
     - 0
     - not reported
     - not reported
   * - 2026-12-28-derivative-timing-driven, this build, final layout (flow at 8.0 ns; sign-off +0.208 ns at 8.5106 ns, SIGNOFF FAIL on clocks)
     - 6_final
     - -0.514
     - -5.459
     - +0.190 / +0.062
     - 0
     - 0
     - 1,070,360
     - 53.7%
   * - 2026-12-28-reset-crossing-build, released block, global route (stopped with DPL-0036 at 520f307, passed at d608cbe)
     - 5_1_grt
     - -0.135
     - -1.046
     - -0.029 / -0.043
     - 0
     - none
     - not reported
     - not reported
   * - 2026-12-28-reset-crossing-build, released block, final layout (flow at 8.0 ns; sign-off +0.305 ns at 8.5106 ns, SIGNOFF FAIL on clocks)
     - 6_final
     - -0.229
     - -3.632
     - +0.170 / +0.069
     - 0
     - 0
     - not reported
     - 53%
   * - 2026-12-28-reset-crossing-build, derivative, global route (routability-driven placement)
     - 5_1_grt
     - -0.648
     - -6.489
     - +0.009 / -0.092
     - 0
     - none
     - not reported
     - not reported
   * - 2026-12-28-reset-crossing-build, derivative, first extraction (first repair round stopped with GRT-0232)
     - 5_route
     - -0.356
     - not reported
     - -0.016 / -0.105
     - not reported
     - 0
     - not reported
     - not reported
   * - 2026-12-29-reset-crossing-signoff, released block at 519d581, global route
     - 5_1_grt
     - -0.080
     - -0.233
     - +0.067 / -0.011
     - 0
     - none
     - not reported
     - not reported
   * - 2026-12-29-reset-crossing-signoff, released block at 519d581, final layout (flow at 8.0 ns; sign-off +0.704 ns at 8.5106 ns, SIGNOFF PASS)
     - 6_final
     - +0.146
     - 0
     - +0.231 / +0.069
     - 0
     - 0
     - 878,685
     - 52.8%
   * - 2026-12-29-reset-crossing-signoff, derivative at 9e7b759, global route
     - 5_1_grt
     - -0.568
     - -12.664
     - -0.001 / -0.090
     - 0
     - none
     - not reported
     - not reported
   * - 2026-12-29-reset-crossing-signoff, derivative at 9e7b759, final layout (flow at 8.0 ns; sign-off +0.502 ns at 8.5106 ns, SIGNOFF PASS)
     - 6_final
     - -0.251
     - -2.003
     - +0.171 / +0.064
     - 0
     - 0
     - 1,068,914
     - 53.7%
   * - 2026-12-29-sram-net-antennas, released block at e2d1e90 (10 threads), final layout (flow at 8.0 ns; sign-off +0.705 ns at 8.5106 ns, SIGNOFF PASS)
     - 6_final
     - +0.148
     - 0
     - +0.231 / +0.069
     - 0
     - 0
     - 878,695
     - 52.8%
