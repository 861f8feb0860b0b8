.. ===========================================================================
.. clock_gating.rst         Layout runs of the clock gating, G7 to R13
.. ===========================================================================

==============================
Clock Gating and Power Runs
==============================

Release 1.1 gates the clocks of the storage register groups and of the SRAM
ports (plan, sections 11.1 to 11.3) to recover power, and rebuilds the clock
tree with the port-register skew fix. The runs below took the gated netlist
through the clock tree and global route, and the last ones to GDS, at eight
threads unless the table says otherwise. Setup is clk_core at ss_100C_1v60
and hold at ff_n40C_1v95, from the stage summary after global route. The
port offset is the largest distance of a clk_core port register's clock
arrival at ss from the mean of all clk_core registers, by the stage summary
(the sign-off command's own measure is given where it ran). Hold cells are
the hold repair's buffers in share of cell area, and overflow is in tracks
over the capacity that the layer adjustments leave.

RTL changes
===========

Each RTL change of release 1.1 follows a line of Power Breakdown of R11.
They are listed below.

==========================================  ==================================================
Change                                      Line of the breakdown
==========================================  ==================================================
SRAM port clock gates                       F1 and F2: 35.8 mW at the macro clock pins, ports
                                            selected in 1.4 to 32% of the time
Register group gates (plan, section 11.1)   F3 and F4: registers 27.2 mW, nearly all at the
                                            clock pin, and the groups hold in 87 to 100% of
                                            the cycles
No resizing of combinational logic          F3: combinational logic 4.2 mW in all
==========================================  ==================================================

Runs
====

The runs are listed below. C1 to C5, P2 and P3 ran in copies of the
checkout at three or four threads, from the same synthesized netlist as
the run they vary. G13 repeated C1 at eight threads and gave the same
placement and overflow.

====  ========================================================  ========  ============  ===========  ========
Run   Change against the run before                             Setup     Hold cells    Port offset  Overflow
====  ========================================================  ========  ============  ===========  ========
G7    gated netlist, a gate for each slot and FIFO entry;       +1.189    5,671, 5.32%  0.280 (1)    not read
      gates of under 64 registers on the tap trees; port
      registers and chain ends on the port tap; balance
      against the mean
G8    CAM tags in gates of eight slots, one gate each for the   not read  not read      not read     not read
      drain FIFO and capture; port registers and chain ends on
      a port tree of their own
G9    chain ends on small trees beside their slice's tap        +1.181    1,933, 1.59%  0.387 (1)    not read
G10   as many balance buffers as a tree needs in one round;     +1.174    1,905, 1.57%  0.294        not read
      stage summary measures against the mean of all registers
G11   pixel FIFO storage not gated; every gate ahead of its     +1.234    1,782, 1.47%  0.394        not read
      tap
G12   balance again on the global route's parasitics, with      +1.100    2,512, 2.08%  0.113        97
      timing repair after it
C1    G12 with the CAM padding through three logic levels       +1.183    not read      not read     58
      (three threads)
C2    C1's padding also on the cell ingress                     not read  not read      not read     106
C3    C1 with a gate for each CAM slot (four threads)           +1.135    not read      0.131        93
G13   C1 at eight threads                                       +1.183    not read      0.142        58
C4    C1 with two sites of padding on the CAM registers         +0.956    not read      not read     126
C5    G12 with the padding through four levels (four threads)   +1.139    2,356, 1.91%  0.120        11
R12a  C5 at eight threads, to GDS                               +1.139    2,356, 1.91%  0.137 (2)    11
R12b  R12a with every signal pin at its place in R11            +0.627    2,641, 2.24%  0.111        115
P2    R12b with the padding through two levels (four threads)   +0.742    not read      not read     124
P3    R12b with the padding through three levels (four          +0.803    not read      not read     84
      threads)
R12c  P3 at eight threads, constraints read again after the     +1.028    3,421, 2.86%  0.104        100
      routed balance, to GDS
R12   R12c with a leaf of drive 4 or more under each macro      +1.201    3,601, 2.99%  0.137 (2)    111
      port gate, to GDS; whole sign-off stopped
D1    R12 with the CAM tags and stamps on the free clock (four  +1.367    2,659, 2.21%  0.257        46
      threads)
D2    D1 with the padding through two levels (four threads)     +1.013    3,505, 2.93%  0.387        26
D3    D2 with the port tree fed from the trunk's centre (four   +1.423    2,248, 1.83%  0.230        33
      threads)
R13   D3 at eight threads, to GDS; the frozen layout of         +1.386    2,248, 1.83%  0.282 (2)    33
      release 1.1
====  ========================================================  ========  ============  ===========  ========

(1) Against the port registers' own mean, before the stage summary measured
against the mean of all registers. (2) After routing, from the final stage
summary.

Gates on the tap trees (G7)
===========================

G7 hung a gate of under 64 registers on its tap's leaf tree, like a
register, and took larger gates ahead of the tap buffer, as release 1.0.1
did with the issue window. The registers behind the small gates came a gate
delay and more after the registers around them, up to 1.07 ns for a gate of
32 registers, and the hold repair put 5,671 buffers (5.32% of cell area)
on the paths into them, against 621 in R11. G8 grouped the CAM tags by
eight slots and the drain FIFO and capture into one gate each, and G11 took
every gate ahead of its tap, where its tree comes early and the balance
step delays it. The hold buffers fell to 1,782.

Port tree and chain ends (G8, G9)
=================================

Release 1.0.1 traced its port-register skew to the scan-chain ends, which
are port registers and stayed on the trees of their slices, and proposed
to put them on the port tap. In G8 the port registers and the chain ends
shared a port tree of their own. The chain ends lie at the west and east
die edges, so that tree stretched across the die, and its mean arrival was
5.112 ns against a mean of all registers of 4.179 ns at the clock tree
stage, 0.93 ns late, which no delay on the other trees could follow. G9
gave the chain ends of each slice a small tree beside that slice's tap
buffer, and the port tree kept the 258 stream registers. Both are balanced
against the mean like every other tree.

Balance against the mean (G10 to G12)
=====================================

The balance step delays every tree that comes early against the mean of
all clk_core registers, gated ones included, and cannot pull a late one in.
With one buffer a round, the chain end trees were still early after six
rounds (G9), so G10 inserts about one buffer for each 0.2 ns. G10 also
showed the pixel FIFO storage 0.70 ns after the pixel port registers,
against a clk_pix port skew limit of 0.74 ns. clk_pix has no trunk or
balance step, so the storage went back to its free clock (G11).

In G11 every tree lay within 0.08 ns of the mean at the clock tree stage,
but after global routing the trees of thousands of registers came about
0.3 ns later against the small ones, and the port offset was 0.394 ns. The
layout tool's per-tree arrivals of G11 at ss, from its global route's
parasitics, are below (offsets from the mean of 4.906 ns)::

    clk_core_trunk_e_w_w_out            1,714 registers  +0.133
    clk_core_trunk_e_w (gates)          2,929 registers  +0.051
    clk_core_trunk_port_out               258 registers  -0.066
    clk_core_trunk_w_w_e_out              108 registers  -0.294
    clk_core_trunk_e_e_e_out               81 registers  -0.317
    clk_core_trunk_e_e_e_ends_out           4 registers  -0.387

G12 runs the balance step again after global routing, on the routed wires,
in the global route's incremental mode, and repairs timing after it. The
port offset fell to 0.113 ns at ss and 0.074 ns at ff.

Trial T1
========

G12 was taken to GDS and judged by the sign-off command alone
(``--only power,slack,clocks,electrical``), to see the power before the
congestion work. All four groups passed::

    pass total: 98.47 mW on the run test=workload, mode func, corner ss_100C_1v60
    pass setup/func/ss_100C_1v60: 1.0882 ns (at least 0),
      u_issue.g_window[2].entry_q[98]$_DFFE_PP0P_/Q to u_slot_cam.g_group[2].u_group_gate.u_cell/GATE
    pass hold/func/ff_n40C_1v95: 0.12101 ns (at least 0)
    pass port_skew/func/ss_100C_1v60/clk_core: 0.15806 ns (at most 0.5)

The worst setup path ends at a slot CAM gate's enable, from the issue
window, as design review finding CG-1 expected, with 1.09 ns to spare.

Congestion at the slot CAM (C1 to C5, P2, P3)
=============================================

G12's global route left 97 tracks of overflow, all at the slot CAM, where
release 1.0.1 left 37 with its padding through two logic levels. The
padding reaches further into the tag compare with each level, and three
levels (C1) gave 58, four (C5) 11. Padding the cell ingress too (C2),
a gate for each CAM slot (C3) and two sites on the CAM registers (C4) gave
more. R12a took C5's settings to GDS.

R12a's pins, though, were not R11's. The pin placer sets the stream pins
from the placement, and the cell ingress and the slot CAM had swapped
sides. The parent's floorplan holds the block's abstract, so every signal
pin now keeps its place, layer and shape in R11 (flow/pin_places.tcl,
written by scripts/pin_places.py from R11's DEF). With R11's pins the cell
ingress sits east of the centre and the CAM west, as in R11, and the
overflow at the CAM became 124, 84 and 115 with two, three and four levels
of padding (P2, P3, R12b). The first global route of R12b, before any
repair, already had 131, so the placement sets it. The detailed route of
R12b had no violation. Three levels were kept at first, as the lowest
with R11's pins, and R12 took them to GDS.

Tags on the free clock (D1 to D3)
=================================

R12 left 111 tracks. D1 took the same layout with the CAM's tags and
stamps on the free clock, their release RTL, and left 46. The eight gated
trees of 184 registers each had crossed the whole CAM, over its compare
logic. With the tags free, the release padding through two levels (D2)
left 26. Those registers drew 4.53 mW in R11, and the power goal keeps a
wide margin without them, so they stay free.

D2's port tree, though, came 0.35 ns after the mean of all registers, and
the balance step can only delay. The port tree, fed beside the port tap's
buffer, held 258 stream registers spread along the south pins, and with
the tags free the mean had moved earlier. D3 feeds the port tree from the
centre of the trunk, three buffers up, so that it comes early and is
delayed to the mean. D3 left 33 tracks with setup +1.423 ns and a port
offset of 0.230 ns. R13 is D3 at eight threads, taken to GDS: 33 tracks,
setup +1.386 ns, hold +0.141 ns, port offset 0.282 ns at ss after routing,
and its detailed route had no violation.

The constraints read again (R12c)
=================================

The balance on the global route's parasitics moves the port registers'
mean arrival, from which the port budgets count. R12c reads the
constraints again before the repair that follows it, as sign-off reads
them. That added hold buffers at the cell stream's input registers: the
port tree now lies at the mean of all registers, where R11's lay 0.17 ns
before it, and an input's hold at ff keeps the flow's 0.15 ns margin from
a launch at the mean. The hold buffers reach 2.86% of cell area, under the
8% limit.

A macro port gate on a weak leaf (R12)
======================================

The first whole sign-off run of R12c failed one item of the clocks check::

    fail slew/func/tt_025C_1v80: 234.47 ps (at most 150),
      u_drain.read_address[0]$_DFF_PP0_/CLK; 1 of 9108 pins over

The tree builder had given that register a leaf of its own, an inv_1. The
staging macro's read port gate joined the same leaf after the tree was
built, as the nearest pin, and its clock pin and wire were more than an
inv_1 drives at that slew. A leaf that takes a port gate now gets a driver
of drive 4 at least. In R12 three leaves were raised, and the worst
register clock slew at tt by the flow's extraction is 110 ps. The run was
stopped and started again on R12.

The congestion map of R13 below is drawn by flow/congestion_map.py from its
global routes, in demand over the capacity that global routing keeps, as in
Global-Route Overflow at the Slot CAM. The slot CAM lies west of the centre
and the cell ingress east of it, as in R11.

.. image:: ../doc/images/navsari_dwp_congestion.png
   :width: 800
