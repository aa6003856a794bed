=====================================================
Release 1.1 layout: power, hold buffers and headroom
=====================================================

This record measures release 1.1's routed layout (``build/eco1/6_final.odb``, files of commit 0da32bf) before
any recovery stage runs. ``make recovery-measure RECOVERY_MEASURED=start`` made every figure below, at 8 threads,
from the layout's own extraction (``build/eco1/reports/6_final.spef``) and the toggle rates and duties of the
workload run that sign-off simulated for ``signoff/trb_eco1.toml``. Power is taken at SS with only the ports'
loads as constraints, as sign-off takes it. The table total is 93.33 mW against sign-off's 93.46 mW, because
sign-off extracts the wires with its own rules. Slack comes from six single-corner sessions, SS, TT and FF in
``func`` and ``shift``, which give sign-off's worst slacks to the 0.1 ps in ``func`` (+17.9, +183.5 and +250.8 ps
setup, +14.5, +8.8 and +2.1 ps hold).

Power by group
==============

The register clock pins are the registers' internal power with only their clock toggling, taken from a second
pass in which every other register pin is held still. The registers row is what remains of their power.

============================  =====  ========  ========  =========  =======  ======
Group, mW at SS               Cells  Area um2  Internal  Switching  Leakage  Total
============================  =====  ========  ========  =========  =======  ======
Banks, Liberty                8      2247.2    45.784    0.000      1.031    46.815
Banks, stated in the limits                                                  20.000
Clock tree buffers            470    128.2     2.575     2.811      0.019    5.405
Clock gates                   1184   381.3     0.880     0.536      0.059    1.475
Register clock pins                            4.667                         4.667
Registers                     11914  4348.8    2.507     1.571      0.311    4.389
Combinational logic           41487  4278.1    3.638     2.701      0.306    6.644
Hold buffers                  4660   339.7     0.232     0.202      0.005    0.438
Repair buffers                3628   345.8     0.631     2.803      0.045    3.480
Scan enable tree              311    47.8      0.000     0.000      0.015    0.015
Total                         63662            60.914    10.624     1.792    93.329
============================  =====  ========  ========  =========  =======  ======

The cells other than the banks take 26.51 mW on 9,869.7 um2. The clock network takes 11.55 mW of that: 6.88 mW in
the tree's buffers and gates, which a recovery stage holds, and 4.67 mW in the register clock pins, which follows
the registers' threshold voltage. Leakage at SS is 1.79 mW, of which the banks take 1.03 mW. Of the rest, the
3,855 SLVT cells leak 0.260 mW, the 18,387 LVT cells 0.450 mW and the 41,412 RVT cells 0.050 mW.

A trial on a copy of the layout moved every candidate at once, with no regard to slack. It gave the most that
threshold voltage alone can recover: 0.56 mW from SLVT logic to LVT, 0.14 mW more from LVT logic to RVT, 0.09 mW
from the LVT repair buffers to RVT and 0.87 mW from the LVT registers to RVT, 1.66 mW in all.

Hold buffers by path class
==========================

A chain of hold buffers is followed from its head to the pins that it delays, through buffers and inverters. Its
slack is the worst hold slack over its members at SS, TT and FF in both modes, and FF in ``func`` binds every
class.

==========================================  ======  =======  ========  =====  =====  ======  ===========
Class                                       Chains  Buffers  Area um2  mW     Worst  Median  16 ps or more
==========================================  ======  =======  ========  =====  =====  ======  ===========
Scan shift into SI, across clock branches   1947    2115     154.2     0.065  5.1    21.1    1742
Scan shift into SI, within a clock branch   0       0        0         0
Bank write data, address and enable         1026    1443     105.2     0.080  2.1    15.0    451
Ports                                       539     897      65.4      0.266  4.9    17.1    296
Bank read address and enable                109     165      12.0      0.021  8.1    15.7    54
Functional register to register             33      39       2.8       0.006  11.3   17.0    21
Other                                       1       1        0.1       0.000  19.2   19.2    1
==========================================  ======  =======  ========  =====  =====  ======  ===========

Scan shift
    Every hold buffer in front of a scan input sits on a hop between two clock nets. Of the 11,837 hops between
    rising-edge flops, the 3,932 whose two flops share a clock net have none, and 2,029 of the 7,905 that cross
    nets have one or more. The stitch orders flops by place and crosses clock nets at half of its hops. Extracted
    at FF, an unbuffered hop has a median hold slack of 16 ps and at least 6 ps whatever the difference of the two
    clock arrivals between -16 and +12 ps, and a buffered hop a median of 21 ps. The buffers answer the skew that
    the flow's hold repair saw before routing, and most of them are more than the extracted skew needs.
Bank write and read
    The banks' Liberty asks for hold on every input, and the data leaves write-data flops through an inverter. The
    chains answer that requirement, with a median of 15 ps left.
Ports
    846 buffers delay ``ft_in_data`` and 32 ``ft_in_ctrl`` into the feedthrough's west register, 16 ``scan_in``
    and 3 ``m_axis_tready``. The feedthrough inputs arrive with a minimum delay of 0 against ``fabric_clk`` at
    its pin, and the tree's insertion to the west register, about 270 ps at SS, is what they answer. Only the
    tree could remove that requirement.
Register to register
    39 buffers on paths of the core and the loop, which the tree's skew between their flops asks for.

Cells with room
===============

A cell has room when every path through it keeps 30 ps of setup slack at SS, TT and FF in both modes. The clock
tree's buffers and gates, the banks, the scan enable tree and the ties are left out.

======================  =========  =====  ========  =====
Group                   Flavour    Cells  Area um2  mW
======================  =========  =====  ========  =====
Registers               LVT        11905  4345.3    9.044
Combinational logic     SLVT       3783   478.6     1.417
Combinational logic     LVT        427    44.9      0.131
Combinational logic     RVT        36558  3710.0    5.068
Repair buffers          LVT        3466   304.6     3.208
Repair buffers          RVT        109    33.2      0.245
Repair buffers          SLVT       26     2.3       0.018
Hold buffers            RVT        4660   339.7     0.438
======================  =========  =====  ========  =====

Almost every cell has room. The 1,602 timed cells below 30 ps lie on the tightest paths, the bank write gate
enables at +17.9 ps among them. Of the 3,628 repair buffers, 3,556 keep 60 ps of setup slack at every corner. The
placement's repair put them in against wire estimates before routing, and the routed wires may no longer need
many of them.

What this gives the recovery
============================

Most of the logic's power lies in the clock network and the repair buffers' wires. The tree's 6.88 mW is held,
and no stage can change the insertion that the feedthrough ports' hold buffers answer. A stage can move the
registers and the logic to a higher threshold voltage, size cells down, take out the hold buffers that the
extracted slack and a restitched chain no longer need, and take out repair buffers. The plan's recovery section
gives the means and their expected savings.
