[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --top lane_fifo_formal lane_fifo_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
proc
formalff -clk2ff a:gclk %x:+[CLK] t:$dff %i
setattr -unset replaced_by_gclk
setattr -unset gclk
setundef -undriven -anyseq
prep -top lane_fifo_formal

[files]
lane_fifo_formal.sv
sync2_metastable.sv
../../rtl/trb_lane_fifo.sv
../../rtl/trb_reset_sync.sv
../../rtl/trb_clock_gate.sv
../../tb/models/ICGx1_ASAP7_75t_L.sv
