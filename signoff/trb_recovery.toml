# TRB recovery sign-off configuration: power and area recovered on release 1.1's layout
include = "signoff/trb.limits.toml"
design = "eco/design_eco1.json"

# The power and drop runs on the routed layout take six to eight minutes
patience = 2

[files]
synth = "build/eco1/1_synth.v"
odb = "build/recovery/6_final.odb"
gds = "build/recovery/6_final.gds"

# The recovery starts from release 1.1's routed layout and keeps its ports,
# pins, outline, placement and clock tree
[frozen]
start = "build/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold*", "wire*"]
reason = "the hold buffers that the restitched scan chains and the extracted hold slack no longer need are removed, and the repeaters of the old scan hops that lost their loads; no other start cell moves or goes"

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
scheme = "qualified"
from = ["g_lane[*].u_fifo.g_entry[*].word"]
to = ["u_core.u_writer.g_in_gate[*].held"]
modes = ["func"]
reason = "a FIFO entry is written on rx_clk and read on core_clk only once the synchronized write pointer shows it full"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n"]
modes = ["func"]
reason = "the core reset also clears each lane FIFO's write side, through a reset synchronizer on the lane clock"


# Targets of the recovery, set from the measurement of release 1.1 before the
# whole run: 7% off the logic's 26.6 mW, and 3% off release 1.1's 9,869.7 um2
[[goal]]
figure = "power_mw"
max = 91.5

[[goal]]
figure = "cell_area_um2"
max = 9574

# The stages' own bounds, from the plan: hold buffers in front of the short
# scan inputs and buffers from the slew repair of joined nets; about 450 hold
# buffers off the scan paths, 2,100 on them and 1,100 repair buffers removed;
# about 17,000 cells changed in flavour or size and about 6,800 XNOR2, XOR2,
# AOI and OAI gates narrowed; nothing moved; about 14,000 changed nets and
# 14,400 more on the narrowed gates, with room for the neighbours that the detailed
# router moves. The plan without narrow drives bounded resized cells at
# 21,000 and rerouted nets at 20,000.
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
max = 32000
