# Lane FIFO drop report latency

# Step 1 proves, for any clocks, the pointer and synchronizer order, where a followed drop's report
# waits at each stage, that at most eight pops come before the flagged word's and that the waiting
# cycles are at most 18 per pop. Step 2 adds the clocks below and bounds the empty head. Prove derives
# from both that the lane's four overflow bits are set by core_clk edge 199 after the drop, so an
# access that starts at edge 200 reads them. Each step assumes only the lemmas of the steps before.
# Assumptions: in step 2 and prove, core_clk toggles at every step and rx_clk has a period of 2 to
# 2.5 core_clk periods. Both resets start asserted, hold over four edges of both clocks and are not
# asserted again. The lane offers a word at every rx_clk edge while a report is outstanding. The
# writer leaves a valid head unpopped for at most 18 core_clk cycles in a row, which stands for its
# word queue, head position and move grants, cut here. A drop is followed only once the read side
# runs and its lane clear is done, because that clear sets the same bits for an earlier drop.
# Short (a bound of 16) and reach (a drop and its report) search from reset and must fail.
[tasks]
step1
step2
prove
short
reach

[options]
step1: mode prove
step1: depth 6
step2: mode prove
step2: depth 6
prove: mode prove
prove: aigsmt z3
short: mode bmc
short: depth 100
short: skip 86
short: expect fail
reach: mode bmc
reach: depth 100
reach: skip 86
reach: expect fail
multiclock on
timeout 2400

[engines]
step1: smtbmc z3
step2: smtbmc z3
prove: abc pdr
short: smtbmc --nopresat z3
reach: smtbmc --nopresat z3

[script]
step1: read_slang --top drop_report_formal --blackboxed-module trb_reg_port -G PROOF_STEP=1 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
step2: read_slang --top drop_report_formal --blackboxed-module trb_reg_port -G PROOF_STEP=2 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
prove: read_slang --top drop_report_formal --blackboxed-module trb_reg_port -G PROOF_STEP=3 -G BOUND=200 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
short: read_slang --top drop_report_formal --blackboxed-module trb_reg_port -G PROOF_STEP=0 -G BOUND=16 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
reach: read_slang --top drop_report_formal --blackboxed-module trb_reg_port -G PROOF_STEP=0 -G REACH=1 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
# Read the register port apart, without its own checks, because this reader cannot take their $rose
# and $stable. The proof drops those checks anyway.
delete =trb_reg_port
setparam -unset IDENTITY -unset c t:trb_reg_port
read_slang --ignore-assertions --top trb_reg_port trb_reg_port.sv sync2_metastable.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
hierarchy -top drop_report_formal
flatten
# Drop the units' own checks, which the clear proof covers or which rest on the cut inputs
chformal -assert -remove a:src=*trb_lane_fifo.sv*
chformal -assert -remove a:src=*trb_ring_writer.sv*
proc
# Tie the port's overflow register to the harness without renaming its driver
connect -nomap -set sticky_overflow u_regs.overflow
# Cut the writer's word queue and move grants; the head wait assumption stands for them
cutpoint w:u_writer.head_valid w:u_writer.back_valid w:u_writer.move_grant w:u_writer.head_pos
# Keep only the cone of the checks
select -set cone t:$check %ci*
delete t:* @cone %d
formalff -clk2ff a:gclk %x:+[CLK] t:$dff %i
setattr -unset replaced_by_gclk
setattr -unset gclk
setundef -undriven -anyseq
prep -top drop_report_formal

[files]
drop_report_formal.sv
sync2_metastable.sv
../../rtl/trb_lane_fifo.sv
../../rtl/trb_ring_writer.sv
../../rtl/trb_reg_port.sv
../../rtl/trb_reset_sync.sv
../../rtl/trb_clock_gate.sv
../../tb/models/ICGx1_ASAP7_75t_L.sv
