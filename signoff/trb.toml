# TRB sign-off configuration
include = "signoff/trb.limits.toml"
design = "design.json"

# The power and drop runs on the routed layout take six to eight minutes
patience = 2

[files]
synth = "build/flow/1_synth.v"
odb = "build/recovery/6_final.odb"
gds = "build/recovery/6_final.gds"

# The released layout is the flow's routed layout after the power and area
# recovery stages, which keep its ports, pins, outline, placement and clock tree
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold*", "wire*"]
reason = "the hold buffers that the restitched scan chains and the extracted hold slack no longer need are removed, and the repeaters of the old scan hops that lost their loads; no other start cell moves or goes"

# SRAM bank: the kit's views, with the project's model of its real pins
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trb_shift.sdc"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL declares the ports and ties scan_out low"

# Register port bits above the widest register: writes ignore them and reads
# return the identity word's bits or zero
[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers are at most 18 bits wide, and the interface keeps a 32-bit data bus"

[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "only the identity word sets bits above 17, and these bits are 0 in it"

# Clock-domain crossings and asynchronous inputs, in the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_core.u_regs.u_req_sync.meta"]
modes = ["func"]
reason = "the four-phase request enters through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_we"]
modes = ["func"]
reason = "bundled data, stable from before reg_req rises until after it falls, taken only when the synchronized request starts an access"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.rd_gray", "g_lane[*].u_fifo.wr_gray"]
modes = ["func"]
reason = "each lane FIFO's Gray-coded pointers cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.rd_bin[3]"]
modes = ["func"]
reason = "bit 3 of the read pointer's Gray code equals bit 3 of its binary count, and synthesis merges the two registers under the binary name, so that Gray bit leaves from rd_bin[3]"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.g_entry[*].word"]
to = ["u_core.u_writer.g_in_gate[*].held"]
modes = ["func"]
reason = "a FIFO entry is written on rx_clk and read on core_clk only once the synchronized write pointer shows it full"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n*"]
to = ["g_lane[*].u_rx_reset_sync.meta", "g_lane[*].u_fifo.u_rd_lane_sync.meta"]
modes = ["func"]
reason = "a lane reset clears none of the state that it stops (the FIFO pointers, the capture registers and the ring writer's lane inputs), so it reaches the lane clock and core_clk only through two-flop synchronizers that take both of its edges at clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_fabric_run_sync.meta"]
modes = ["func"]
reason = "the fabric reset does not clear the feedthrough's data stages, so they and the control stages are stopped and restarted together from one two-flop synchronizer that changes only at fabric_clk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "the core and fabric resets are asserted asynchronously and released through a two-flop synchronizer in their domain; the core reset's assertion reaches only state that it clears and data registers that are written again before anything reads them, and the fabric reset's only the mask that holds ft_out_ctrl at 0"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n"]
modes = ["func"]
reason = "the core reset also clears each lane FIFO's pointers and drop flag on the write side, through a reset synchronizer on the lane clock"

# Power and area of the released layout, the specification's recovery goals
# (plan, Power and area recovery): at most 91.5 mW and 9,574 um2. The flow's
# routed layout measures 92.58 mW and 9,787.1 um2 before the recovery.
[[goal]]
figure = "power_mw"
max = 91.5

[[goal]]
figure = "cell_area_um2"
max = 9574

# The recovery stages' own bounds, set before the run from the plan's counts
# and from the flow's routed layout (3,944 hold buffers, 3,589 SLVT cells):
# hold buffers in front of short scan inputs and after the extracted hold
# repair; up to about 2,700 hold buffers and repeaters removed; about 17,000
# cells changed in flavour or size and about 7,000 gates narrowed; nothing
# moved. Every signal net can be routed again (61,353 nets with the clock
# nets), because the route stage routes them all from their guides when the
# incremental route fails.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 4000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 26000

[[goal]]
figure = "nets_rerouted"
max = 62000
