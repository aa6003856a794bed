# Lane FIFO clear and lane reset

# Prove: every read, a pop or a discard in a lane reset, takes an entry written since the last core
# reset and not read since, in write order, through lane resets of any length and timing. No write
# overwrites an unread entry. The core side shows no valid word from the third rd_clk edge inside a
# lane reset, and the FIFO's own pointer checks hold.
# Stale: after a lane reset held over three wr_clk edges and then eight rd_clk edges, no word written
# before its end is popped. Every such word is discarded while the reset holds.
# Assumptions: wr_clk and rd_clk are free, each input may change at any solver step, both resets
# start asserted, and a core reset holds over one edge of each clock. The synchronizers may resolve
# a changing input to its old value at the first edge. Stale adds the lane reset's length.
# Stale_short (one rd_clk edge less) and edgeless (a core reset with no edge inside) must fail.
[tasks]
prove
stale
stale_short
edgeless
cover

[options]
prove: mode prove
prove: aigsmt z3
stale: mode prove
stale: aigsmt z3
stale_short: mode prove
stale_short: aigsmt z3
stale_short: expect fail
edgeless: mode prove
edgeless: aigsmt z3
edgeless: expect fail
cover: mode cover
cover: depth 40
multiclock on
timeout 2400

[engines]
prove: abc pdr
stale: abc pdr
stale_short: abc pdr
edgeless: abc pdr
cover: smtbmc z3

[script]
prove: read_slang --top lane_fifo_formal lane_fifo_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
stale: read_slang --top lane_fifo_formal -G CHECK_STALE=1 lane_fifo_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
stale_short: read_slang --top lane_fifo_formal -G CHECK_STALE=1 -G FLUSH_RD_EDGES=7 lane_fifo_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
edgeless: read_slang --top lane_fifo_formal -G MIN_EDGES=0 lane_fifo_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
cover: read_slang --top lane_fifo_formal lane_fifo_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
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
