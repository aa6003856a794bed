# Lane FIFO drop report latency

# Steps 1 to 3 each assume the lemmas of the steps before. Short and reach search from reset and
# must fail: one breaks a 16-cycle bound, the other reaches a drop's report.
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
step1: read_slang --top drop_report_formal -G PROOF_STEP=1 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
step2: read_slang --top drop_report_formal -G PROOF_STEP=2 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
prove: read_slang --top drop_report_formal -G PROOF_STEP=3 -G BOUND=200 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
short: read_slang --top drop_report_formal -G PROOF_STEP=0 -G BOUND=16 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
reach: read_slang --top drop_report_formal -G PROOF_STEP=0 -G REACH=1 drop_report_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reg_port.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
# Drop the units' own checks, which the clear proof covers or which rest on the cut inputs
chformal -assert -remove a:src=*trb_lane_fifo.sv*
chformal -assert -remove a:src=*trb_ring_writer.sv*
chformal -assert -remove a:src=*trb_reg_port.sv*
proc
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
../../build/eco1/src/rtl/trb_lane_fifo.sv
../../build/eco1/src/rtl/trb_ring_writer.sv
../../build/eco1/src/rtl/trb_reg_port.sv
../../build/eco1/src/rtl/trb_reset_sync.sv
../../build/eco1/src/rtl/trb_clock_gate.sv
../../build/eco1/src/tb/models/ICGx1_ASAP7_75t_L.sv
