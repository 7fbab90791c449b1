Cell count per unit and N_PHASES (S1, S2)
=========================================

The first synthesis of the complete RTL was run at every ``N_PHASES`` from 4
to 16 with the project's synthesis script (slow corner, registers kept one to
one, scan flops barred). The RTL had no commit yet, so it is named by the
first 12 digits of the SHA-256 of ``sha256sum rtl/*.sv``, here
``7517a0fb688d``. The run at 8 is the first synthesis of the RTL.

Result
------

The count is far above the plan at every value. At 8 phases synthesis gives
59,520 cells against the unit estimate of 29,000, and even 4 phases give
45,186. The value nearest 31,000 cells is therefore 4, at the bottom of the
accepted range. Counts above 62,000 (9 phases and more) pass the limit of the
sign-off configuration only because it allows 1.5 times the planned size.

.. list-table:: Cells per unit (per head for the head units)
   :header-rows: 1

   * - N_PHASES
     - Cells
     - Buffers and ties
     - Tracker
     - Trigger
     - Formatter
     - Target
     - Writer
     - Rest of head
     - Bridge
     - Register file
     - Registers
   * - 4
     - 45,186
     - 2,589
     - 5,653
     - 3,782
     - 1,896
     - 729
     - 625
     - 2,089
     - 1,126
     - 1,614
     - 7,717
   * - 5
     - 48,303
     - 2,648
     - 5,751
     - 4,422
     - 1,894
     - 713
     - 628
     - 2,227
     - 1,091
     - 1,644
     - 7,917
   * - 6
     - 52,281
     - 2,654
     - 5,718
     - 5,261
     - 1,864
     - 716
     - 631
     - 2,416
     - 1,113
     - 1,620
     - 8,109
   * - 7
     - 55,875
     - 2,609
     - 5,771
     - 5,962
     - 1,900
     - 724
     - 628
     - 2,560
     - 1,091
     - 1,627
     - 8,301
   * - 8
     - 59,520
     - 2,784
     - 5,589
     - 6,782
     - 1,881
     - 721
     - 630
     - 2,714
     - 1,114
     - 1,625
     - 8,493
   * - 9
     - 62,708
     - 2,797
     - 5,759
     - 7,366
     - 1,900
     - 719
     - 630
     - 2,877
     - 1,090
     - 1,635
     - 8,693
   * - 10
     - 66,162
     - 3,050
     - 5,758
     - 8,066
     - 1,893
     - 723
     - 627
     - 3,034
     - 1,105
     - 1,621
     - 8,885
   * - 11
     - 70,324
     - 3,195
     - 5,884
     - 8,933
     - 1,881
     - 716
     - 630
     - 3,200
     - 1,088
     - 1,640
     - 9,077
   * - 12
     - 74,309
     - 3,011
     - 5,739
     - 9,796
     - 1,896
     - 714
     - 630
     - 3,354
     - 1,106
     - 1,646
     - 9,269
   * - 13
     - 77,923
     - 3,269
     - 5,895
     - 10,544
     - 1,878
     - 710
     - 624
     - 3,493
     - 1,100
     - 1,630
     - 9,461
   * - 14
     - 81,775
     - 3,455
     - 5,781
     - 11,342
     - 1,889
     - 728
     - 628
     - 3,652
     - 1,096
     - 1,641
     - 9,653
   * - 15
     - 85,269
     - 3,274
     - 5,718
     - 12,082
     - 1,899
     - 713
     - 632
     - 3,806
     - 1,094
     - 1,652
     - 9,845
   * - 16
     - 89,043
     - 3,467
     - 5,578
     - 12,890
     - 1,900
     - 712
     - 638
     - 3,973
     - 1,090
     - 1,646
     - 10,037

"Rest of head" is the head's own registers (port, arrival and slot state) and
the logic around its three SRAM wrappers. The reset synchronizers and the top
level add about 280 cells.

Diagnosis
---------

Each phase adds about 3,600 cells, that is about 900 in each trigger
generator for a 48-bit phase position with its adder and comparator.
Extrapolated to no phase at all the design would still hold about 30,900
cells, so no value of ``N_PHASES`` reaches the plan. Against the unit
estimates at 8 phases, the trigger generator takes 6,800 cells instead of
3,000, the tracker 5,600 instead of 3,500, the bridge and register file
together 2,700 instead of 1,900, and the head's own registers and wrapper
logic 2,700, which the estimates did not list. The formatter, target
generator and writer are within 20% of their estimates. About 5% of the count
comes from keeping every register.

S2: the same sweep after the broadcast rework
---------------------------------------------

After the tracker's broadcast was reduced to ``P`` and ``U`` and the phase
positions became plain registers loaded from the arrival registers, the sweep
was repeated on RTL ``4df71cab744a`` with the same script.

.. list-table:: Cells per unit (per head for the head units)
   :header-rows: 1

   * - N_PHASES
     - Cells
     - Buffers and ties
     - Tracker
     - Trigger
     - Formatter
     - Target
     - Writer
     - Rest of head
     - Bridge
     - Register file
     - Registers
   * - 4
     - 35,289
     - 1,992
     - 4,983
     - 2,149
     - 1,510
     - 611
     - 618
     - 1,075
     - 1,088
     - 1,733
     - 7,091
   * - 5
     - 37,306
     - 1,871
     - 5,152
     - 2,384
     - 1,514
     - 636
     - 615
     - 1,078
     - 1,102
     - 1,715
     - 7,291
   * - 6
     - 38,919
     - 1,774
     - 5,092
     - 2,700
     - 1,517
     - 639
     - 623
     - 1,078
     - 1,074
     - 1,711
     - 7,483
   * - 7
     - 42,074
     - 2,131
     - 5,114
     - 3,304
     - 1,484
     - 642
     - 619
     - 2,415
     - 1,102
     - 1,678
     - 7,675
   * - 8
     - 45,120
     - 2,467
     - 4,913
     - 3,902
     - 1,506
     - 642
     - 616
     - 2,610
     - 1,091
     - 1,659
     - 7,867
   * - 9
     - 46,156
     - 2,236
     - 5,140
     - 4,007
     - 1,496
     - 636
     - 611
     - 2,725
     - 1,094
     - 1,698
     - 8,067
   * - 10
     - 48,218
     - 2,318
     - 5,095
     - 4,343
     - 1,500
     - 642
     - 629
     - 2,883
     - 1,117
     - 1,667
     - 8,259
   * - 11
     - 50,864
     - 2,531
     - 5,215
     - 4,865
     - 1,483
     - 625
     - 616
     - 3,046
     - 1,095
     - 1,690
     - 8,451
   * - 12
     - 53,427
     - 2,538
     - 5,070
     - 5,365
     - 1,477
     - 636
     - 605
     - 3,222
     - 1,096
     - 1,716
     - 8,643
   * - 13
     - 55,269
     - 2,781
     - 5,267
     - 5,656
     - 1,477
     - 636
     - 614
     - 3,365
     - 1,080
     - 1,623
     - 8,835
   * - 14
     - 57,746
     - 2,811
     - 5,108
     - 6,107
     - 1,505
     - 624
     - 622
     - 3,521
     - 1,124
     - 1,667
     - 9,027
   * - 15
     - 60,286
     - 2,799
     - 5,142
     - 6,589
     - 1,485
     - 636
     - 622
     - 3,670
     - 1,096
     - 1,693
     - 9,219
   * - 16
     - 63,139
     - 2,866
     - 4,955
     - 7,212
     - 1,498
     - 616
     - 614
     - 3,820
     - 1,112
     - 1,661
     - 9,411

The count now grows by about 3,000 cells a phase and starts from 35,289 at 4
phases, which is again the value nearest 31,000. At 4 to 6 phases synthesis
meets the clock by its estimate, and from 7 phases on it misses by 0.16 to
0.81 ns. The jump in "rest of head" between 6 and 7 phases comes from how
synthesis assigns cells to modules after optimizing across their borders, so
the per-unit split is less reliable than the totals. P4 placed the design at
8 phases with +0.715 ns, so the synthesis estimate is pessimistic here.


Open
----

The choice of ``N_PHASES`` is left to the specification. Taken by the rule
of the nearest count, it is 4 in both sweeps, which doubles the trigger step
to 1.8 ns. Run P5 placed the design at 4 phases with +0.836 ns and every
trigger generator in the spine. The alternative is to keep 8 and revise the
planned size to about 45,000 cells. The sweep has to be repeated on the
frozen RTL. The slack in the table of runs is the synthesis estimate, not a
layout figure.
