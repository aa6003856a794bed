Runs
====

One row per run that reached a stage. Setup and hold are func at SS (setup) and FF (hold); a dash marks a figure
that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, order 3
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 11,010
     - Trial synthesis and the Farrow order
   * - trial synthesis, order 2
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 10,421
     - Trial synthesis and the Farrow order
   * - first placement, order 2
     - placement, ideal clocks
     - -100.4
     - -480.2
     - --
     - 0 (trial global route)
     - --
     - 8,931
     - Placement at the real clock
   * - placement after the RTL timing fixes
     - placement, ideal clocks
     - +22.7
     - 0
     - --
     - --
     - --
     - 8,914
     - RTL timing fixes after placement
   * - first full pass (RTL before the fixes)
     - GDS and sign-off
     - -132.7
     - -21,140
     - -30.0
     - 0
     - 115
     - 9,784
     - First full pass to GDS
   * - placement with the one-hot select
     - global placement stopped (divergence in a capture fence)
     - --
     - --
     - --
     - --
     - --
     - --
     - Second pass
   * - placement, capture fences lifted
     - placement, ideal clocks
     - +15.2
     - 0
     - --
     - --
     - --
     - 8,882
     - Second pass
   * - second full pass (files of 99e11e9, in the working build)
     - GDS and sign-off
     - +14.5
     - 0
     - +1.7
     - 0
     - 0
     - 9,847
     - Second full pass to GDS
   * - make signoff from a clean checkout (d883cdb, sign-off step at 01e15fc)
     - GDS and sign-off, SIGNOFF PASS
     - +14.5
     - 0
     - +1.7
     - 0
     - 0
     - 9,847
     - Second full pass to GDS
   * - make signoff from a clean checkout of 01e15fc, one run
     - GDS and sign-off, SIGNOFF PASS
     - +14.5
     - 0
     - +1.7
     - 0
     - 0
     - 9,847
     - Second full pass to GDS
   * - tree trial: leaves at the bank pins, drivers out of the bank row, arms
     - global route
     - 0
     - 0
     - 0
     - 0
     - --
     - 9,807
     - Closure pass
   * - tree trial: upper nets at double width and spacing
     - detailed routing stopped (137 violations at the 17th iteration)
     - 0
     - 0
     - 0
     - 0
     - --
     - 9,847
     - Closure pass
   * - closure pass (files of 429fc7c, again from ed049dc, in the working build)
     - GDS and sign-off, SIGNOFF FAIL (hold)
     - +18.4
     - 0
     - -1.7
     - 0
     - 0
     - 9,844
     - Closure pass
   * - hold stage trial on the routed layout (f198106)
     - GDS and sign-off, SIGNOFF FAIL (routing, DRC, LVS)
     - +20.3
     - 0
     - +6.0
     - 0
     - 12,649 V1.M2.EN.2 and more
     - 9,845
     - Closure pass
   * - hold-fixed pass (files of a884f25, from global routing, in the working build)
     - GDS and sign-off, SIGNOFF PASS
     - +18.2
     - 0
     - +2.1
     - 0
     - 0
     - 9,844
     - Closure pass
   * - release 1.0: make signoff from a clean checkout of 4803a39 (75.5 min, 8 threads)
     - GDS, sign-off and hand-off, SIGNOFF PASS
     - +18.2
     - 0
     - +2.1
     - 0
     - 0
     - 9,844
     - Release 1.0
   * - ECO 1 trial, every changed register's cone copied, loads on signal roots (working build)
     - GDS, the flow's extraction only
     - -138.1
     - -19,339
     - not negative (flow)
     - 0
     - --
     - 9,883
     - ECO 1
   * - ECO 1 trial, cones copied with nearest taps and repaired (working build)
     - GDS and sign-off, stopped after SIGNOFF FAIL on slack
     - -36.4
     - -619.5
     - --
     - 0
     - --
     - 9,885
     - ECO 1
   * - ECO 1 (files of 4e2a9ff, on release 1.0's database, in the working build)
     - GDS and sign-off, SIGNOFF PASS with --record (the run before it failed only the record)
     - +17.9
     - 0
     - +2.1
     - 0
     - 0
     - 9,870
     - ECO 1
   * - release 1.1: make signoff in a clean checkout at 0da32bf (39 min for the last step, 8 threads)
     - GDS, sign-off of both configurations and hand-off, SIGNOFF PASS twice
     - +17.9
     - 0
     - +2.1
     - 0
     - 0
     - 9,870
     - Release 1.1
   * - recovery, first whole run (working build, files of 0635a1a, on release 1.1's database)
     - GDS and sign-off, SIGNOFF FAIL on the two goals and the record; own clock report failed on lane pin-to-D
     - +5.9
     - 0
     - +5.1
     - 0
     - 0
     - 9,673
     - Power and area recovery
   * - release 1.2: make signoff in a clean checkout at 1c10219 (224 minutes, 8 threads)
     - GDS, sign-off of three configurations and hand-off; PASS, PASS, and FAIL on the record with the goals open
     - +5.9
     - 0
     - +5.1
     - 0
     - 0
     - 9,673
     - Release 1.2
   * - release 1.2: signoff run --record on that build, then signoff run in the clean checkout at f05a9c1
     - sign-off of the recovered layout, SIGNOFF OPEN on the two pending goals
     - +5.9
     - 0
     - +5.1
     - 0
     - 0
     - 9,673
     - Release 1.2
   * - recovery, fourth run: narrow drives and setup repair, make recovery at 35074cd in the clean checkout's build
     - GDS and sign-off; SIGNOFF FAIL only on the two stale pending rows and the third run's record rows, both goals met
     - +19.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,381
     - Power and area recovery
   * - release 1.2: signoff run --record on the fourth run, then --release
     - sign-off of the recovered layout: --record SIGNOFF PASS (29), --release SIGNOFF PASS (30)
     - +19.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,381
     - Release 1.2
   * - release 1.2: make signoff in a clean checkout at ed989a0 (281 minutes, 8 threads, shared machine)
     - GDS, sign-off of three configurations and hand-off; PASS, PASS, PASS, layouts and figures equal to the records
     - +19.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,381
     - Release 1.2
   * - release 1.2.1: signoff run signoff/trb_recovery.toml --release at 851887a on the clean checkout's build
     - sign-off of the recovered layout with the new bench, SIGNOFF PASS (30), gatesim 24 of 24
     - +19.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,381
     - Release 1.2
   * - release 1.2.1: make signoff at 851887a in the clean checkout's build folder (81 minutes, flow stages reused)
     - sign-off of three configurations with the new bench and the own checks; PASS, PASS, PASS
     - +19.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,381
     - Release 1.2
   * - release 1.3, first run (files of 9fcc4e7, working build)
     - global route; stopped in detailed routing when the feedthrough's mend changed the RTL
     - 0.0
     - 0
     - 0.0
     - 0
     - --
     - 9,791
     - Release 1.3
   * - release 1.3, second run (files of bffc3e1, from synthesis, working build)
     - GDS and sign-off, SIGNOFF FAIL (crossings, record); own clock report failed (103.2 ps tree pin slew at SS)
     - +20.9
     - 0
     - +0.7
     - 0
     - 0
     - 9,781
     - Release 1.3
   * - release 1.3, third run (files of ea53e78, from the tree stage, working build)
     - GDS and sign-off at abb4521, SIGNOFF FAIL (crossings, record); own clock report failed (62.8 ps at one pin)
     - +6.7
     - 0
     - +5.4
     - 0
     - 0
     - 9,797
     - Release 1.3
   * - release 1.3: signoff run signoff/trb.toml --record at 6e3f300 on the third run's layout
     - sign-off with the final bench, SIGNOFF PASS (28); own clock report still 62.8 ps at one pin
     - +6.7
     - 0
     - +5.4
     - 0
     - 0
     - 9,797
     - Release 1.3
   * - release 1.3, fourth run (files of 79229d0, from the tree stage; sign-off --record at 79229d0)
     - GDS, sign-off SIGNOFF PASS (28) and every own check passing
     - +7.3
     - 0
     - +4.7
     - 0
     - 0
     - 9,787
     - Release 1.3
   * - release 1.3: make signoff from a clean checkout of 9cc0ef0, empty home (62 minutes, 8 threads)
     - GDS, sign-off SIGNOFF PASS (28, record equal to the fourth run's) and every own check passing; netlist,
       DEF and database identical to the fourth run's
     - +7.3
     - 0
     - +4.7
     - 0
     - 0
     - 9,787
     - Release 1.3
   * - release 1.4, recovery run 1 (files of 10a0684, working build)
     - recovery place stage and global route; detailed route failed (DRT-1231 twice, then a crash of the router)
     - 0.0
     - 0
     - -28.4
     - 0
     - --
     - 9,292
     - Release 1.4
   * - release 1.4, recovery run 2 (files of 2099a5a, from the route stage, working build)
     - GDS; sign-off stopped after slack failed (FF hold -3.4 ps at 9 feedthrough inputs)
     - --
     - --
     - -3.4
     - 0
     - --
     - 9,294
     - Release 1.4
   * - release 1.4, recovery run 3 (files of 19a5f5c, from the hold stage; sign-off --record at 19a5f5c)
     - GDS, sign-off SIGNOFF PASS (29, goals 9 of 9) and every own check passing
     - +17.6
     - 0
     - +4.6
     - 0
     - 0
     - 9,300
     - Release 1.4
   * - release 1.4: make signoff in a fresh clone of 19a5f5c, empty build and home (7,735 s, 8 threads), then at fdc98f8 in the same checkout (970 s)
     - GDS; layout byte for byte run 3's; at fdc98f8 SIGNOFF PASS (29, record 16 of 16) and every own check passing
     - +17.6
     - 0
     - +4.6
     - 0
     - 0
     - 9,300
     - Release 1.4
