Runs
====

Every run that decided something, in order. Setup is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.3 ns setup uncertainty, and hold at the fast corner. At
placement the clocks are ideal and hold is not yet repaired. From the clock tree on
the clocks are propagated and hold is repaired. Overflow is global routing's, and
DRC counts the router's markers, or the kit's deck's for a sign-off run. Cell
area is that of the placed standard cells without fill. Cells are the synthesized
standard cells without buffers; the partition's utilization counts those cells and
its two SRAMs over its core.

.. list-table::
   :header-rows: 1
   :widths: 5 9 8 10 8 8 8 7 7 9 8 7 16

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Util.
     - Record
   * - 1
     - d0e2063
     - partition
     - placement
     - -4.271
     - -231.0
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,661
     - 51.9%
     - :doc:`001-partition-first-placement`
   * - 2
     - 354ff07
     - partition
     - placement
     - -2.387
     - -60.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,654
     - 51.9%
     - :doc:`001-partition-first-placement`
   * - 3
     - fa02501
     - partition
     - placement
     - -0.407
     - -5.97
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,614
     - 51.9%
     - :doc:`002-history-search-loop`
   * - 4
     - b5d251e
     - partition
     - placement
     - -0.136
     - -1.209
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,201
     - 51.8%
     - :doc:`002-history-search-loop`
   * - 5
     - 2fd69f5
     - partition
     - placement
     - +0.053
     - 0
     - -0.143
     - n/a
     - n/a
     - n/a
     - 15,711
     - 52.0%
     - :doc:`003-window-depth`
   * - 6
     - 366330f
     - top
     - placement
     - -2.71
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,322
     - 62.0%
     - :doc:`004-top-placement`
   * - 7
     - 03c25e1
     - top
     - placement
     - +0.296
     - 0
     - -0.160
     - n/a
     - n/a
     - n/a
     - 17,125
     - 62.0%
     - :doc:`004-top-placement`
   * - 8
     - e854680
     - top
     - clock tree
     - +0.135
     - 0
     - +0.046
     - n/a
     - n/a
     - n/a
     - 17,125
     - 62.0%
     - :doc:`006-top-clock-trees`
   * - 9
     - 4d3e15d
     - top
     - clock tree
     - +0.349
     - 0
     - +0.047
     - n/a
     - n/a
     - n/a
     - 17,125
     - 62.0%
     - :doc:`007-link-pads`
   * - 10
     - 2988974
     - partition
     - placement, scan
     - -0.023
     - -0.023
     - -0.143
     - n/a
     - n/a
     - 266,608
     - 15,711
     - 52.0%
     - :doc:`005-partition-back-end`
   * - 11
     - 2988974
     - partition
     - clock tree
     - +0.028
     - 0
     - +0.030
     - n/a
     - n/a
     - 292,766
     - 15,711
     - 52.0%
     - :doc:`005-partition-back-end`
   * - 12
     - 2988974
     - partition
     - global route
     - -0.331
     - n/a
     - +0.065
     - 0
     - n/a
     - 294,129
     - 15,711
     - 52.0%
     - :doc:`005-partition-back-end`
   * - 13
     - 2988974
     - partition
     - final
     - +0.071
     - 0
     - -0.034
     - 0
     - 0
     - 294,145
     - 15,711
     - 52.0%
     - :doc:`005-partition-back-end`
   * - 14
     - 2988974
     - partition
     - sign-off
     - +0.041
     - 0
     - -0.041
     - 0
     - 0
     - 294,145
     - 15,711
     - 52.0%
     - :doc:`005-partition-back-end`
   * - 15
     - 26eb6b3
     - partition
     - closing round, final
     - +0.044
     - 0
     - +0.083
     - n/a
     - 0
     - 294,806
     - 15,711
     - 52.0%
     - :doc:`008-partition-eco`
   * - 16
     - 26eb6b3
     - partition
     - sign-off
     - +0.028
     - 0
     - +0.076
     - n/a
     - 0
     - 294,806
     - 15,711
     - 52.0%
     - :doc:`008-partition-eco`
   * - 17
     - 4cc3a62
     - top
     - clock tree
     - +0.029
     - 0
     - +0.050
     - n/a
     - n/a
     - 492,092
     - 17,125
     - 64.7%
     - :doc:`009-top-first-pass`
   * - 18
     - 4cc3a62
     - top
     - final
     - -1.333
     - -340.6
     - -0.177
     - 320
     - 0
     - 499,931
     - 17,125
     - 64.8%
     - :doc:`009-top-first-pass`
   * - 19
     - 4cc3a62
     - top
     - sign-off
     - -1.695
     - -586.9
     - -0.128
     - n/a
     - not ended
     - 499,931
     - 17,125
     - 64.8%
     - :doc:`009-top-first-pass`
   * - 20
     - 372ba30
     - top
     - final
     - +0.115
     - 0.0
     - +0.049
     - 308
     - 0
     - 516,857
     - 17,125
     - 65.0%
     - :doc:`010-top-closing`
   * - 21
     - 372ba30
     - top
     - sign-off
     - -0.100
     - -0.6
     - +0.038
     - n/a
     - not ended
     - 516,857
     - 17,125
     - 65.0%
     - :doc:`010-top-closing`
   * - 22
     - f4e6a3f
     - top
     - final
     - n/a
     - n/a
     - n/a
     - 308
     - 4
     - n/a
     - 17,125
     - n/a
     - :doc:`010-top-closing`
   * - 23
     - f4e6a3f
     - top
     - sign-off, partial
     - -1.509
     - -649.3
     - -1.552
     - n/a
     - not run
     - n/a
     - 17,125
     - n/a
     - :doc:`010-top-closing`
   * - 24
     - c27d389
     - top
     - detailed routing, stopped
     - n/a
     - n/a
     - n/a
     - 301
     - 1
     - n/a
     - 17,125
     - n/a
     - :doc:`011-top-second-round`
   * - 25
     - 6506a38
     - top
     - final
     - +0.139
     - 0.0
     - +0.051
     - 311
     - 3
     - n/a
     - 17,125
     - n/a
     - :doc:`011-top-second-round`
   * - 25
     - 6506a38
     - top
     - sign-off, partial
     - met
     - 0.0
     - -0.160 (shift)
     - n/a
     - not ended
     - n/a
     - 17,125
     - n/a
     - :doc:`011-top-second-round`
   * - 26
     - 16acaf2
     - top
     - closing round, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 4
     - n/a
     - 17,125
     - n/a
     - :doc:`012-top-third-round`
   * - 27
     - db13739
     - top
     - final
     - +0.135
     - 0.0
     - -0.036
     - n/a
     - 2
     - n/a
     - 17,125
     - n/a
     - :doc:`012-top-third-round`
   * - 27
     - db13739
     - top
     - sign-off
     - -0.004
     - -0.004
     - -0.164 (shift)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`012-top-third-round`
   * - 28
     - 6a10c14
     - top
     - global route
     - n/a
     - n/a
     - n/a
     - 290
     - n/a
     - n/a
     - 17,125
     - n/a
     - :doc:`013-top-fourth-round`
   * - 28
     - 6a10c14
     - top
     - final
     - +0.181
     - 0.0
     - +0.052 (shift -0.023)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`013-top-fourth-round`
   * - 28
     - 699b1b6
     - top
     - sign-off
     - -0.076 (recovery)
     - -0.076
     - -0.006 (output hold)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`013-top-fourth-round`
   * - 29
     - 572415d
     - top
     - final
     - +0.181
     - 0.0
     - +0.054 (shift -0.014)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`013-top-fourth-round`
   * - 29
     - 572415d
     - top
     - sign-off without DRC
     - met
     - 0.0
     - -0.006 (output hold)
     - n/a
     - n/a
     - n/a
     - 17,125
     - n/a
     - :doc:`013-top-fourth-round`
   * - 29
     - 572415d
     - top
     - sign-off, DRC alone
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`014-top-fifth-round`
   * - 30
     - e63e725
     - top
     - final
     - +0.181
     - 0.0
     - +0.055 (shift -0.010)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`014-top-fifth-round`
   * - 30
     - e63e725
     - top
     - sign-off
     - +0.055
     - 0.0
     - +0.008
     - n/a
     - 0
     - 512,274
     - 17,125
     - n/a
     - :doc:`014-top-fifth-round`
   * - 31
     - 4495346
     - top
     - final
     - +0.181
     - 0.0
     - +0.055 (shift -0.010)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`014-top-fifth-round`
   * - 31
     - e16a469
     - top
     - sign-off
     - +0.055
     - 0.0
     - +0.008
     - n/a
     - 0
     - 512,296
     - 17,125
     - n/a
     - :doc:`014-top-fifth-round`
   * - 32
     - a8628e9
     - partition
     - final and sign-off
     - +0.028
     - 0.0
     - +0.076
     - n/a
     - 0
     - 294,806
     - 15,713
     - 52.0%
     - :doc:`015-clean-rebuild`
   * - 32
     - 638f079
     - top
     - final
     - +0.181
     - 0.0
     - +0.055 (shift -0.010)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`015-clean-rebuild`
   * - 32
     - 638f079
     - top
     - sign-off
     - +0.055
     - 0.0
     - +0.008
     - n/a
     - 0
     - 512,296
     - 17,125
     - n/a
     - :doc:`015-clean-rebuild`
   * - 33
     - a69178b
     - top
     - final
     - +0.181
     - 0.0
     - +0.055 (shift +0.027)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`015-clean-rebuild`
   * - 33
     - a69178b
     - top
     - sign-off
     - +0.055
     - 0.0
     - +0.018
     - n/a
     - 0
     - 512,341
     - 17,125
     - n/a
     - :doc:`015-clean-rebuild`
   * - 34
     - 57cfa81
     - partition
     - final and sign-off
     - +0.028
     - 0.0
     - +0.076
     - n/a
     - 0
     - 294,806
     - 15,713
     - 52.0%
     - :doc:`016-one-command`
   * - 34
     - 57cfa81
     - top
     - final
     - +0.181
     - 0.0
     - +0.055 (shift +0.027)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 34
     - 57cfa81
     - top
     - sign-off
     - +0.055
     - 0.0
     - +0.018
     - n/a
     - 0
     - 512,341
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 35
     - 57cfa81
     - both
     - final (second build)
     - +0.181
     - 0.0
     - +0.055
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 36
     - 0408da4
     - partition
     - final and sign-off (fail)
     - +0.201
     - 0.0
     - +0.069
     - n/a
     - 0
     - 297,650
     - 15,827
     - 52.3%
     - :doc:`016-one-command`
   * - 36
     - 0408da4
     - top
     - detailed routing
     - n/a
     - n/a
     - n/a
     - 336
     - 17
     - n/a
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 37
     - 1da6f2b
     - top
     - closing round
     - n/a
     - n/a
     - n/a
     - n/a
     - 114
     - n/a
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 38
     - 34f84d6
     - top
     - closing round
     - n/a
     - n/a
     - n/a
     - n/a
     - 20
     - n/a
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 39
     - 77cc803
     - partition
     - final and sign-off (fail)
     - +0.246
     - 0.0
     - +0.091
     - n/a
     - 0
     - 297,450
     - 15,827
     - 52.1%
     - :doc:`016-one-command`
   * - 40
     - 6037e60
     - partition
     - closing round and sign-off (fail)
     - +0.209
     - 0.0
     - +0.092
     - n/a
     - 0
     - 297,496
     - 15,827
     - 52.1%
     - :doc:`016-one-command`
   * - 40
     - 6037e60
     - top
     - detailed routing
     - n/a
     - n/a
     - n/a
     - 250
     - 40
     - n/a
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 40
     - 6037e60
     - top
     - final
     - +0.133
     - 0.0
     - +0.054 (shift -0.028)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 41
     - 4206373
     - partition
     - hold step and sign-off
     - +0.175
     - 0.0
     - +0.092
     - n/a
     - 0
     - 297,511
     - 15,827
     - 52.1%
     - :doc:`016-one-command`
   * - 40
     - 6037e60
     - top
     - sign-off (fail)
     - +0.045
     - 0.0
     - -0.009 (shift)
     - n/a
     - 0
     - 514,360
     - 17,125
     - n/a
     - :doc:`016-one-command`
   * - 42
     - a264b09
     - top
     - detailed routing (stopped in the closing round)
     - n/a
     - n/a
     - n/a
     - 270
     - 303
     - n/a
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 43
     - d868dac
     - top
     - final (link window's early side -0.003 ns, slow)
     - +0.093
     - 0.0
     - +0.048 (shift +0.014)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 44
     - 159bc66
     - top
     - detailed routing after the detour step
     - n/a
     - n/a
     - n/a
     - 270
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 44
     - 159bc66
     - top
     - final (own check: core_clk skew 0.827 ns)
     - +0.072
     - 0.0
     - +0.049 (shift +0.018)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 45
     - fa9541f
     - top
     - final
     - +0.054
     - 0.0
     - +0.049 (shift +0.014)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 45
     - fa9541f
     - top
     - sign-off (open: top layer row)
     - +0.049
     - 0.0
     - +0.016
     - n/a
     - 0
     - 514,515
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 46
     - 33ddd19
     - both
     - make signoff, layouts (every file as runs 41 and 45)
     - +0.054
     - 0.0
     - +0.049 (shift +0.014)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 46
     - 33ddd19
     - top
     - make signoff, sign-off (open: top layer row)
     - +0.049
     - 0.0
     - +0.016
     - n/a
     - 0
     - 514,515
     - 17,125
     - n/a
     - :doc:`017-top-on-signed-partition`
   * - 47
     - cc7b297
     - top
     - closing round on run 46's routing, cap_clk trail (46 settings)
     - +0.054
     - 0.0
     - +0.049
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`019-closing-run`
   * - 50
     - 6cc8770
     - both
     - make signoff, clean clone: partition through its views; top stopped at its floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`019-closing-run`
   * - 51
     - 6cc8770
     - both
     - CI rehearsal, make ci passed in 324 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`019-closing-run`
   * - 52
     - d7e4d1f
     - partition
     - sign-off (PASS, 29) and release bars (PASS, 30)
     - +0.175
     - 0.0
     - +0.092
     - n/a
     - 0
     - 297,511
     - 15,827
     - 52.1%
     - :doc:`019-closing-run`
   * - 52
     - d7e4d1f
     - top
     - final, cap_clk trail (166 settings)
     - +0.054
     - 0.0
     - +0.049 (shift +0.021)
     - n/a
     - 0
     - n/a
     - 17,125
     - n/a
     - :doc:`019-closing-run`
   * - 52
     - d7e4d1f
     - top
     - sign-off (fail: density M2Fil.h, M3Fil.h)
     - +0.030
     - 0.0
     - +0.035
     - n/a
     - 2
     - 514,600
     - 17,125
     - n/a
     - :doc:`019-closing-run`
   * - 53
     - 1e28b1c
     - top
     - release bars (PASS, 31); extra DRC rules (pass)
     - +0.030
     - 0.0
     - +0.035
     - n/a
     - 0
     - 514,600
     - 17,125
     - n/a
     - :doc:`019-closing-run`
   * - 54
     - 5b509c2
     - top ECO 1
     - sign-off on run 53's build (fail: electrical fanout, record)
     - +0.030
     - 0.0
     - +0.033
     - n/a
     - 0
     - 514,809
     - 17,171
     - n/a
     - :doc:`020-eco1-release-1-1`
   * - 55
     - 257c7b2
     - partition
     - make signoff from a clean clone (PASS, 29)
     - +0.175
     - 0.0
     - +0.092
     - n/a
     - 0
     - 297,511
     - 15,827
     - 52.1%
     - :doc:`020-eco1-release-1-1`
   * - 55
     - 257c7b2
     - top
     - make signoff (PASS, 30), release 1.0 rebuilt
     - +0.030
     - 0.0
     - +0.035
     - n/a
     - 0
     - 514,602
     - 17,198
     - n/a
     - :doc:`020-eco1-release-1-1`
   * - 55
     - 257c7b2
     - top ECO 1
     - ECO 1 and make signoff (PASS, 31)
     - +0.030
     - 0.0
     - +0.033
     - n/a
     - 0
     - 514,809
     - 17,171
     - n/a
     - :doc:`020-eco1-release-1-1`
   * - 56
     - 257c7b2
     - all three
     - release bars (partition PASS 30, top PASS 31, ECO 1 31 of 32 passed, record failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`020-eco1-release-1-1`

   * - 57
     - da1f915
     - all three
     - release 1.1 rebuilt: make signoff (partition PASS 29, top PASS 30, ECO 1 PASS 31), then release-eco1 (PASS, 31); lock N/A
     - +0.030
     - 0.0
     - +0.033
     - n/a
     - 0
     - 514,809
     - 17,198
     - n/a
     - :doc:`021-release-1-2`
   * - 58
     - 932f23b
     - partition
     - gated, final layout; sign-off power, slack and clocks: 10.49 mW, setup missed
     - -0.158
     - n/a
     - +0.090
     - n/a
     - n/a
     - n/a
     - n/a
     - 51.8%
     - :doc:`021-release-1-2`
   * - 59
     - 94e89aa
     - partition
     - sign-off FAIL: clock fanout 16 on a gated tree, record; every other check passed; 10.76 mW
     - +0.148
     - 0.0
     - +0.072
     - n/a
     - 0
     - 279,990
     - 13,663
     - 51.9%
     - :doc:`021-release-1-2`
   * - 60
     - 94b2764
     - partition
     - final layout with clock nets split to 8 loads
     - +0.237
     - 0.0
     - +0.077
     - n/a
     - 0
     - n/a
     - n/a
     - 51.9%
     - :doc:`021-release-1-2`
   * - 61
     - 02402c7
     - top
     - trial to global routing, gated trees as tree nets
     - -1.40
     - n/a
     - n/a
     - 523
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`021-release-1-2`
   * - 62
     - 2f88287
     - top
     - trial to global routing, early gates delayed
     - +0.183
     - 0.0
     - +0.030
     - 542
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`021-release-1-2`
   * - 63
     - b6f415b
     - both
     - release 1.2, make signoff from a clean clone: partition SIGNOFF PASS 29 (10.761 mW); chip routed with 0 markers but setup, shift hold and core_clk skew missed (top's figures in these columns), its sign-off unfinished
     - -0.219
     - -0.423
     - -0.035
     - 440
     - 0
     - n/a
     - 13,413
     - n/a
     - :doc:`021-release-1-2`
   * - 64
     - 6985b38+
     - top
     - clock tree trial: strip parts by region, receive lane trim; lane spread over both edges at most 0.234 ns slow, 0.101 ns fast; global route stopped (ODB-0359)
     - -0.004
     - -0.004
     - +0.051
     - n/a
     - n/a
     - n/a
     - 13,612
     - n/a
     - :doc:`022-release-1-2-chip`
   * - 65
     - 6985b38+
     - top
     - trial: spine root beside the pad; global route stopped on a held lane flop (RSZ-3006)
     - -0.004
     - -0.004
     - +0.046
     - n/a
     - n/a
     - n/a
     - 13,612
     - n/a
     - :doc:`022-release-1-2-chip`
   * - 66
     - 6985b38+
     - top
     - trial to global routing, lane flops placed: reset bypass net with 6.5 ns of slope
     - +0.179
     - 0.0
     - -0.052
     - 593
     - n/a
     - n/a
     - 13,612
     - n/a
     - :doc:`022-release-1-2-chip`
   * - 67
     - 6985b38+
     - top
     - trial to global routing, design repair with test_mode loads free, far core_clk sinks repeated: no slope miss
     - +0.179
     - 0.0
     - -0.050
     - 591
     - n/a
     - n/a
     - 13,612
     - n/a
     - :doc:`022-release-1-2-chip`
   * - 68
     - 1226fe5
     - top
     - trial to global routing, late gates raised: top register spread 0.579 ns
     - +0.179
     - 0.0
     - +0.058
     - 591
     - n/a
     - n/a
     - 13,612
     - n/a
     - :doc:`022-release-1-2-chip`
   * - 69
     - a9d9c47
     - both
     - make signoff from a clean clone: partition as run 63, its sign-off failed on the bench build (kit AND); chip routed, 2 markers across partition A, sign-off stopped with slack, clocks and crossings passed and electrical and routing failed (top's figures in these columns)
     - +0.032
     - 0.0
     - -0.020
     - 591
     - 2
     - n/a
     - 13,612
     - n/a
     - :doc:`022-release-1-2-chip`
   * - 70
     - 8dc23fd
     - partition
     - run 69's clone fast-forwarded: partition SIGNOFF PASS 29, lock compared, figures as run 63 (these columns); chip closing round with 0 markers, its final stage's load detours left 8 router violations and had not finished at the round's end
     - +0.215
     - 0.0
     - +0.073
     - n/a
     - 0
     - n/a
     - 13,663
     - n/a
     - :doc:`022-release-1-2-chip`
   * - 71
     - 7e1b399
     - top
     - global route again on a copy of run 70's clock tree database, first form of the check at global route, routed: nets across a partition read up to 1.98 times the global route's estimate after routing (other nets 0.88, median); stopped after routing
     - n/a
     - n/a
     - n/a
     - 463
     - 4
     - n/a
     - 13,524
     - n/a
     - :doc:`023-release-1-2-chip-3`
   * - 72
     - e1ce4a6 without ``pin_iterm``
     - top
     - same copy, check on nets across a partition: 30 drivers resized or buffered, four nets left near their load limit, final-stage detours held at 4 router violations north of partition A; stopped
     - n/a
     - n/a
     - n/a
     - 463
     - 4
     - n/a
     - 13,524
     - n/a
     - :doc:`023-release-1-2-chip-3`
   * - 73
     - e1ce4a6
     - both
     - make signoff from a clean clone (partition stages current from the clone's first commit, 7e1b399): 49 drivers of nets across a partition resized or buffered at global route, closing round 0 markers, no detour; partition SIGNOFF PASS 29; flow's routed figures of the chip in these columns
     - +0.091
     - 0.0
     - -0.000
     - 463
     - 0
     - n/a
     - 13,524
     - n/a
     - :doc:`023-release-1-2-chip-3`
   * - 74
     - 72484f4
     - both
     - new machine, empty build: partition with 616 SRAM diodes, SIGNOFF PASS 30 (setup +0.097, hold +0.088 ns), antenna on the GDS clean (these columns: the partition's final flow figures); chip with 3,051 diodes, 970 overflow, closing round 41 Metal5 shorts over event FIFO B and D, stopped in its hold step
     - +0.123
     - 0.0
     - +0.077
     - 0
     - 0
     - n/a
     - 13,663
     - n/a
     - :doc:`024-antenna-diodes`
   * - 75
     - 72484f4, 21ebcfc
     - top
     - chip from global route on run 74's clock tree: 2,287 diodes, 1,005 overflow, closing round 8 markers (7 Metal5 shorts on one tie net over event FIFO B), final stage with the tie net mended (394f70f) and its locking fixed (21ebcfc): 0 markers; sign-off slack fails by 0.098 ns (a chain of 48 buffers), TopMetal2 spacing passes; flow's final figures in these columns
     - -0.029
     - -0.029
     - +0.017
     - 1,005
     - 0
     - n/a
     - 13,524
     - n/a
     - :doc:`024-antenna-diodes`
   * - 76
     - 045fdcc
     - partition
     - clean clone, empty build: 190 input diodes inside the edge and 616 SRAM diodes; 0 overflow, 0 markers; SIGNOFF PASS 28 (setup +0.157, hold +0.084 ns, 10.770 mW, record renewed); antenna on the GDS clean (these columns: the flow's final figures)
     - +0.181
     - 0.0
     - +0.079
     - 0
     - 0
     - n/a
     - 13,663
     - n/a
     - :doc:`025-chip-closure`
   * - 76
     - 045fdcc, 6c3531d, 4b1d010
     - top
     - clean clone: tie cells beside their SRAM pins, one tree level for the late gate, repair chains (41 buffers) taken out, 1,966 diodes ahead of routing and 521 beside gates on partition outputs after the repairs, 370 overflow; closing round again after RSZ-3006 (6c3531d), final stage routing a net that extraction split (4b1d010): 0 markers; clock-trees (skew 0.744 ns) and flat-timing pass, antenna on the GDS fails on 4 nets; flow's final figures in these columns
     - +0.032
     - 0.0
     - +0.009
     - 370
     - 0
     - n/a
     - 13,524
     - n/a
     - :doc:`025-chip-closure`

The top's utilization counts its own cells, its seven SRAMs and the four
partitions over its core.
