# Lane reset into the ring writer

# Model: the harness's model of the writer's lane stage (pop, held-sample gate, held, in_valid,
# accept and alignment) matches lane 0 of trb_ring_writer when both samplers take the new value.
# The writer's word queue is cut, and both take their pop from it.
# Edges: the FIFO's valid and lane clear change only at core_clk edges, its head word and drop bit
# only then while the head stays valid, and the writer's pop only then or when a core reset is
# asserted.
# Accept: every sample that the lane stage accepts was loaded into held at the core_clk edge that
# set in_valid, from a pop at that edge that moved the read pointer past the word written at that
# pointer, and held is loaded again between two accepts. So each popped word is accepted once.
# Assumptions: core_clk and rx_clk are free, every input may change at any solver step, both resets
# start asserted, and a core reset holds over one edge of each clock. The lane reset has no length
# or timing limit. The synchronizers, the held-sample gate's enable latch and the in_valid flop may
# each take a changing input's old or new value at an edge, on independent choices. Outside the
# model task, the writer's word queue is any count of zero to two words, changed at core_clk edges.
# Reach (an accept after an accept, a lane reset and its clear) and window (a gate or flop taking an
# input's old value) search from reset and must fail. Old_edges, old_accept and old_twice (the last
# check of accept alone) run on release 1.2.1's lane FIFO with ECO 1, which make formal puts in the
# build folder, and must fail.
[tasks]
model
edges
accept
reach
window
old_edges: old
old_accept: old
old_twice: old

[options]
model: mode prove
model: aigsmt z3
edges: mode prove
edges: aigsmt z3
accept: mode prove
accept: aigsmt z3
reach: mode bmc
reach: depth 60
reach: expect fail
window: mode bmc
window: depth 20
window: expect fail
old: mode prove
old: aigsmt z3
old: expect fail
multiclock on
timeout 2400

[engines]
model: abc pdr
edges: abc pdr
accept: abc pdr
old: abc pdr
reach: smtbmc z3
window: smtbmc z3

[script]
model: read_slang --top lane_reset_formal -G CHECK_MODEL=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_ring_writer.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
edges: read_slang --top lane_reset_formal -G CHECK_EDGES=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
accept: read_slang --top lane_reset_formal -G CHECK_ACCEPT=1 -G CHECK_TWICE=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
reach: read_slang --top lane_reset_formal -G REACH=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
window: read_slang --top lane_reset_formal -G WINDOW=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
old_edges: read_slang --top lane_reset_formal -D LANE_FIFO_1_2_1 -G CHECK_EDGES=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
old_accept: read_slang --top lane_reset_formal -D LANE_FIFO_1_2_1 -G CHECK_ACCEPT=1 -G CHECK_TWICE=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
old_twice: read_slang --top lane_reset_formal -D LANE_FIFO_1_2_1 -G CHECK_TWICE=1 lane_reset_formal.sv sync2_metastable.sv trb_lane_fifo.sv trb_reset_sync.sv trb_clock_gate.sv ICGx1_ASAP7_75t_L.sv
# Drop the units' own checks, which the clear proof covers or which rest on the cut queue
chformal -assert -remove a:src=*trb_lane_fifo.sv*
chformal -assert -remove a:src=*trb_ring_writer.sv*
proc
model: cutpoint w:g_model.u_writer.head_valid w:g_model.u_writer.back_valid
formalff -clk2ff a:gclk %x:+[CLK] t:$dff %i
setattr -unset replaced_by_gclk
setattr -unset gclk
setundef -undriven -anyseq
prep -top lane_reset_formal

[files]
lane_reset_formal.sv
sync2_metastable.sv
~old: ../../rtl/trb_lane_fifo.sv
old: ../../build/formal/release_1_2_1/rtl/trb_lane_fifo.sv
model: ../../rtl/trb_ring_writer.sv
../../rtl/trb_reset_sync.sv
../../rtl/trb_clock_gate.sv
../../tb/models/ICGx1_ASAP7_75t_L.sv
