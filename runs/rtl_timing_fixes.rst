RTL timing fixes after placement
================================

The first placement missed the -47 ps target with WNS -100.4 ps and TNS -480.2 ps (see the placement record).
Its three worst path groups were fixed in the RTL and the flow was rerun unchanged
(``make place`` in its own build folder, 8 threads).

.. list-table::
   :header-rows: 1

   * - path group
     - cause
     - fix
     - placed slack before, after (ps)
   * - output queue to the skid buffer's first entry
     - the read pointer drove the 32-way read mux, about 250 loads
     - the queue shifts toward entry 0 on each pop and a thermometer code tracks full entries; the skid loads from
       entry 0, and its carrier and symbol fields are reset
     - -100.4, +106.9
   * - order-2 Farrow, second multiply-add
     - Booth rows and the final add in two cycles
     - mu is recoded a cycle earlier and the pad stage is used, so the multiply-add takes three cycles (E5 to E8);
       the output edges are unchanged
     - -84.6, +158
   * - ring writer's overflow check and move
     - a +1 adder before the compare, and a two-entry word queue's read mux (fanout 69) in the arbitration
     - the check compares W - j against limits one lower; each lane's word queue keeps its older word in a head
       register
     - -21.4, +163 (move_m +15.7, +104)

Result in func: WNS +22.7 ps, TNS 0, no failing endpoint, 56,747 cells, 8,914 um2, utilization 53.0%, SLVT 7.4%. The worst
path is now the issue's carrier number into the loop's gain capture (``u_wheel.issue_carrier`` to
``u_loop.kp_q``), which fans out to about 290 loads through four buffers; it is the same path that was worst after
routing in the first full pass. The shift mode on the same database (``constraints/trb_shift.sdc`` read in place
of the func SDC, SS, placement parasitics, ideal clocks) gives WNS +117.5 ps and TNS 0.

Each change was checked by the bench (12 of 12 runs), by the mutants and coverage (30 of 30, 17 of 20 in
control logic; 99.7% of lines, 99.5% of branches) and by cycle-by-cycle comparison with the previous RTL on
random inputs (Farrow both orders 400k vectors, queue 184k beats at four TREADY rates with resets, writer 452k
writes and 251k moves), each comparison seen to fail on a broken copy. The queue's reset of the skid fields also
clears the four-state simulation's miss: ``scripts/xsim.sh`` passes after an 8 ns core reset.

A registered copy of the core reset per unit was tried and removed: in three runs with the copies, global
placement diverged, reverted to a half-spread snapshot and ended at -277 to -505 ps. Both runs without them
converged. Placement stays sensitive to small netlist changes, and synthesis maps at the full period with no wire
margin, so placed paths come out 1.4 to 2 times their synthesis delay.
