=============================
Navsari-DWP Integration Notes
=============================

1. Block
========

Navsari-DWP is a flat hard block on sky130hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It sits between the ISP pipeline
on its north side and the camera DMA on its south side. The outline is
3:1, east-west, about 4,200 by 1,410 um until it is fixed at RTL freeze
(the Specification, section 9). Its function, ports and registers are given
in the Specification and in Ports and Registers. The register map is given in
Ports and Registers, section 6.

2. Clocks and Resets
====================

The block takes three mutually asynchronous clocks, listed below.

=========  ========  =========  ====================================
Clock      Rate      Period     Pin
=========  ========  =========  ====================================
clk_core   81 MHz    12.345 ns  South edge, centre
clk_pix    40.5 MHz  24.691 ns  North edge
clk_reg    25 MHz    40.0 ns    North edge
=========  ========  =========  ====================================

clk_core runs at twice the pixel clock. The throughput target is set in
core cycles per source row period (the Specification, section 7), so a
slower core clock takes margin away in proportion.

Each domain has a separate reset, asserted low asynchronously and released
inside the block over two flops. A reset of one domain alone is allowed at
any time and in any order with the others. Its effect is given in Ports and
Registers, section 13. rst_core_n and rst_pix_n must be held low for at
least two clk_pix cycles (50 ns), and rst_reg_n for at least two clk_reg
cycles, so that the other side of each crossing sees the reset. A register
reset of any length leaves the pixel and cell paths running, on the
configuration that the core loaded last. Software writes the configuration
again after a register reset if the later frames are to use it.

3. Port Timing Budgets
======================

The budgets below are the delays outside the block, counted from the mean
clock arrival at the port registers. The time left inside is the period
less the budget and the setup uncertainty. Each port is driven by a
sky130_fd_sc_hd__buf_4 and loaded with 20 fF, and the minimum delay outside
is 0 ns.

==================  ===============  ========  ===========  ============
Ports               Direction        Clock     Outside      Left inside
==================  ===============  ========  ===========  ============
cell_* inputs       input            clk_core  6.2 ns       5.774 ns
cell_tready         output           clk_core  5.6 ns       6.374 ns
tile_* outputs      output           clk_core  4.9 ns       7.074 ns
tile_tready         input            clk_core  5.6 ns       6.374 ns
pix_*               input            clk_pix   11.0 ns      12.950 ns
reg_* inputs        input            clk_reg   16.0 ns      22.800 ns
reg_* outputs       output           clk_reg   16.0 ns      22.800 ns
==================  ===============  ========  ===========  ============

Each data port is registered at the boundary, so each budget inside covers
one flop and its wire. The clock arrival at the port registers stays within
2% of the period or 300 ps of the mean.

4. Scan
=======

The block has eight scan chains, one set per clock domain, listed below.

===========  =========  ========================================
Ports        Edge       Use
===========  =========  ========================================
scan_en      West       Shift enable, also enables all clock gates
scan_mode    West       Test mode, bypasses the reset synchronizers
scan_in      West       Chains 0 to 5 clk_core, 6 clk_pix, 7 clk_reg
scan_out     East       Chain outputs, same order
===========  =========  ========================================

In shift all clocks run at 40.0 ns, and scan_in and scan_out have a budget
of 16.0 ns each way, which the Requirements leave open. In func they take
the budget of a port of their clock, 4.9 ns for chains 0 to 5, 11.0 ns for
chain 6 and 16.0 ns for chain 7. The reset ports must stay high during shift, because
scan_mode makes them drive the flops directly. In functional use scan_en
and scan_mode are tied low. scan_out is 0 in the RTL and carries the chains
only in the netlist after scan insertion.

5. Power and Layers
===================

The block routes signals on met1 to met4 and uses met5 for its power grid,
so the parent routes no signal across it (section 6.2). The grid has 51 VDD
and 52 VSS straps on met5, 3.2 um wide at a 27.2 um pitch, running
east-west across the whole die. The parent feeds the block on met5 at both
ends of every strap, on the west and east edges. The LEF abstract shows each
strap as one port of its supply pin over its whole length, but the block's
IR analysis is fed at the strap ends only (points at x 1.6 um and 4,252.48
um on each strap), so its figure includes the drop along met5.

The static IR-drop limit of 3% on each rail is used by this level alone, at
ss_100C_1v60. The parent's drop to the strap ends adds to it and must be
budgeted at the parent level. Each macro is taken at 8 mW for the IR
analysis, and the SRAM has a typical view only, so power and IR figures are
estimates.

6. Hand-off Views
=================

The hand-off views are written from the routed layout by ``make handoff``,
once for each of the frozen layout and its kit-update ECO, into
``build/handoff/frozen`` and ``build/handoff/eco``. Each view is made from
the layout's DEF, read with its technology LEF, the cell LEF and the SRAM's
run-time views, as the table below gives. CORNER stands for ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, and MODE for func and shift.

=======================  ==========================  ==========================================
View                     File                        Made from
=======================  ==========================  ==========================================
GDS                      navsari_dwp.gds             Copy of the final GDS, macro layouts merged
LEF abstract             navsari_dwp.lef             Routed block: 421 signal pins on met2 and
                                                     met3, VDD and VSS as the met5 straps,
                                                     obstructions merged by layer
Netlist                  navsari_dwp.v               Routed netlist with scan, without taps,
                                                     fill, decap and antenna diodes
Netlist with supplies    navsari_dwp_pg.v            Same with VDD and VSS, every cell but fill
SPEF                     navsari_dwp_CORNER.spef     Extraction with the max, nom and min OpenRCX
                                                     rules for ss, tt and ff
Liberty                  navsari_dwp_CORNER.lib      Timing model of the func mode, one corner
                                                     loaded, that corner's SPEF
SDC                      navsari_dwp_MODE.sdc        Constraints of the mode with every port
                                                     budget resolved
=======================  ==========================  ==========================================

The frozen views take the platform's technology LEF and the kit's extraction
rules. The views of the ECO take the technology LEF, extraction rules and layer RC
settings of the late kit update, which raises the capacitance of met1 to met3
by 12%. Via resistances come from the layer RC settings of each layout,
because the technology LEF gives none for most vias.

6.1 Use of the Views
--------------------

Each job at the block or at the parent takes the views listed below.

=====================================  ==========================================
Job                                    Views
=====================================  ==========================================
Timing of the block alone              navsari_dwp.v, navsari_dwp_CORNER.spef
                                       and navsari_dwp_MODE.sdc
Timing of the parent                   navsari_dwp_CORNER.lib in place of the
                                       block
Floorplan and routing of the parent    navsari_dwp.lef
Layout merge of the parent             navsari_dwp.gds
LVS and supply connection              navsari_dwp_pg.v
=====================================  ==========================================

The block's own timing is run on its routed netlist with the SPEF of one
corner and the constraints of one mode, as its sign-off does. The parent
times the block with the Liberty model of each corner, which holds the func
mode only.

The two sets of timing views count port timing from different points. In
the written constraints, each port delay counts from the clock at one port
register whose arrival is nearest the mean at every corner, so the budgets
of section 3 hold no part of the block's clock insertion delay. In the
Liberty models, every arc starts or ends at the block's clock pin. The setup
and hold of an input and the clock-to-output delay of an output include the
insertion delay from the clock pin to the port registers, and each clock pin
carries that delay as its clock tree path. The parent therefore times the
block's ports from the models, with no budget of its own.

Where the parent plans its side of a port from the budgets, the insertion
delay must be added. If the parent's clock reaches the block's clock pin at
the same time as its own registers, an input has its budget plus the
insertion delay, and an output its budget less the insertion delay. The
budgets hold as written only where the parent's clock reaches the block's
clock pin earlier than its own registers by the insertion delay. The table
below gives that delay for a rising edge with a 0 ns transition at the
clock pin, from the least to the greatest register latency. It is read from
the clock tree paths of the frozen layout's models in the hand-off views of
R17, written by the record run of release 1.6 from a fresh clone (Release
1.6 Frame Order Fix and R17 and E11).

=========  ===============  ===============  ===============
Clock      ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=========  ===============  ===============  ===============
clk_core   4.49 to 5.14 ns  2.40 to 2.74 ns  1.56 to 1.77 ns
clk_pix    0.91 to 0.93 ns  0.52 to 0.53 ns  0.36 to 0.37 ns
clk_reg    0.78 to 1.50 ns  0.42 to 0.79 ns  0.28 to 0.52 ns
=========  ===============  ===============  ===============

The delays of the kit-update ECO (E11) are up to 0.18 ns longer than R17's
(clk_core 4.64 to 5.32 ns at ss_100C_1v60). The figures at ss_100C_1v60 and
ff_n40C_1v95 are estimates (section 6.5). The upper end of clk_reg is that
of the configuration and snapshot registers behind their clock gates. At
ss_100C_1v60, for example, the 4.9 ns budget of the tile outputs leaves
-0.24 to 0.41 ns outside the frozen block, and -0.42 to 0.26 ns outside
the ECO block, when the parent's clock is not advanced at the block. Such a
parent misses the budget of the latest tile outputs by up to 0.24 ns (0.42
ns for the ECO block), so it must advance its clock at the block by the
insertion delay, as the budgets assume. The delays are longer than those
of release 1.5's R16 (clk_core 4.16 to 4.75 ns, clk_reg 0.26 to 0.89 ns at
ss_100C_1v60). The clock balance's log of R17 shows a mean latency at its
start of 4.30 ns against R16's 4.07 (at ss, on placement parasitics), with
the trees of the two taps west of the centre, which hold most of the slot
CAM, the ones it leaves undelayed; it then delays every other tree to them.
Why those trees are longer in R17's placement, and why clk_reg's tree is
0.4 ns longer, was not traced.

6.2 Abstract
------------

The LEF abstract gives the parent the block's outline, pins and
obstructions. Its size is the die, 4,254.08 by 1,419.84 um, with the origin
at the die's lower left corner. Each of the 421 signal pins keeps the layer
and rectangle of the layout's pin, with the antenna figures of the abstract
writer. VDD and VSS are the met5 straps of the grid, one port for each strap
over the whole width of the die, 51 for VDD and 52 for VSS.

The obstructions are merged by layer as listed below.

======================  ===================================================
Layer                   Obstruction
======================  ===================================================
nwell, pwell and li1    The whole die, one rectangle each
met1 to met4            The whole die, one rectangle each
met5                    The 104 gaps below, between and above the 103 straps
======================  ===================================================

The block is a full obstruction on met1 to met4, and met5 is closed around
its straps, so the parent can route over the block on no layer. Gaps
between the block's own wires are not offered as channels, because they
change with every layout. met5 is closed between the straps because the
block's parasitics and models were extracted with nothing above its met4
wires but the straps, and a parent wire there would add coupling that
neither view holds. The parent joins each strap on met5 at the west or east
edge, which no obstruction covers.

``make handoff-check`` compares each abstract with the DEF of its layout.
Every signal pin must match the layout's pin in layer and rectangle and a
port of the netlist in name, and each supply pin must hold exactly the met5
straps of its net in the DEF's special nets. met1 to met4 must be closed
over the die and met5 beside the straps, with at most one obstruction
rectangle on each layer and one more than the straps on met5. The abstract
must read into OpenROAD after the technology LEF without a warning.

6.3 Timing Models
-----------------

Each corner's model is written in a session that loads only that corner's
libraries and parasitics. With several corners loaded, the fast model would
carry the slow clock-to-output and hide hold misses at the parent. The
models are written from the written func constraints without the driving
cell, because a driving cell is counted into every arc, and the parent puts
its own driver on each pin. Each model names its corner in an
``operating_conditions`` group.

The arcs carry no derate, so the parent's 5% cell derate on the block
brings them to the flat figure. The table below compares the model of the
frozen layout at ff_n40C_1v95 with flat timing of the same layout, corner
and constraints, for clk_core to tile_tdata[0] with a clock edge of 0 ns at
the pin and a 20 fF load. ``make handoff-compare``
(flow/handoff/model_compare.tcl) times the arc flat and through the model
alone, each in a session of its own. It ran on the frozen views written
from the record run of commit ``cb28d41``, which equal those of the release
run of 1.1.

===================  ============  =======================  ==========
Arc                  Flat timing   Flat, derate taken out   Model
===================  ============  =======================  ==========
Late, rising         2.167 ns      2.064 ns                 2.065 ns
Early, falling       1.919 ns      2.020 ns                 2.020 ns
===================  ============  =======================  ==========

With the boundary's driving cell on clk_core, flat timing of the same arc
reads 2.194 ns late and 1.943 ns early, 27 and 24 ps more. On release
1.0.1's views the same arc read 1.829 and 1.767 ns through the model; over
the same change the clock insertion delay at ff_n40C_1v95 grew by about
0.3 ns (section 6.1). The unread inputs have no arc, nor do scan_en and
scan_mode, which the func mode holds at 0.
The shift mode has no model.

6.4 Constraints
---------------

Each mode's constraints are read with the three corners and their
parasitics loaded and the clock tree marked as built, so that every port
budget counts from the clock pin of a register near the mean arrival at
every corner. The written file sources no other file. Each port delay holds
its number and that reference pin, and the driving cell names no library,
so the file can be read at any one corner. It is read back at each corner
alone, where it must read without a warning and give the slack of every
path group that the project's constraints give.

6.5 Estimates
-------------

The SRAM has a typical view only, and it is read at every corner. The
figures below rest on it and are estimates at ss_100C_1v60 and
ff_n40C_1v95:

* the timing of every path that starts or ends at an SRAM pin, in the
  block's own slack at those corners,
* the minimum period of clk_core in the ff model, whose worst register
  path starts at an SRAM read port (at ss it is a logic path),
* the load of the SRAM pins on their clock and data nets, and with it the
  clock insertion delays of section 6.1.

No port arc of the models passes through an SRAM, because every data port is
registered at the boundary, so the arcs at the ports do not rest on it.

7. Receiver and Source Rules
============================

The tile receiver starts a tile at each beat with tile_tuser[12] high and
discards a fragment that such a beat interrupts before its tile_tlast beat.
A core reset alone leaves such a fragment. A tile with tile_tuser[11] set
is partial, and its unwritten bytes are unspecified.

The cell source sends each table from a beat with cell_tuser high to a beat
with cell_tlast high. After a core reset alone, the block accepts and
discards beats until the next cell_tuser beat, so the source may finish its
table or start the next one at once. The frame in progress is lost either
way. Software sets FIRST_ROW to the lowest src_y of the table, so that no
slot holds a row that no cell reads, and changes the geometry only as
described in Ports and Registers, section 8. The full rules are given in
Ports and Registers, sections 3, 4 and 15.

Parts with earlier register maps read another ID (Ports and Registers,
section 6). Releases 1.3 to 1.6 all read 0x44575003, so the ID does not
tell them apart. A driver that relies on frames shorter than about 64 core
cycles, on padding cells or gaps in the cell stream, or on SRC_HEIGHT mod 6
of 1 or 2 with little blanking, needs release 1.4 or later. One that leaves
the cell stream without a table for 128 frames or more, or sets FIRST_ROW so
that some ring slots take no row for 256 frames, needs release 1.5. One
that keeps a table bound for 256 frames or more, for instance by holding
cell_tvalid or tile_tready low, or leaves the cell stream without a table
for more than 32,767 frames, needs release 1.6.

8. Sign-off Status
==================

These notes give targets and rules, not measured figures. Sign-off status
is kept in the README.
