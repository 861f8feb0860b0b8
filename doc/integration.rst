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
in the Specification and in Ports and Registers.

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
so the parent routes no signal across it. The met5 straps run to the west
and east edges, where they form the block's power pins and the grid is
fed. The static IR-drop limit of 3% on each
rail is used by this level alone. The parent's drop adds to it and must be
budgeted at the parent level. Each macro is taken at 8 mW for the IR analysis.

6. Hand-off Views
=================

The Makefile builds the hand-off views below from the routed database, for
the frozen design and for the ECO database.

==========  ==========================================================
View        Content
==========  ==========================================================
GDS         Routed layout merged with the macro layouts
LEF         Abstract with pins, obstructions and power pins
Liberty     Timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Netlist     Verilog netlist after routing, with scan
SPEF        Parasitics at maximum, nominal and minimum RC
SDC         Constraints for the func and the shift mode
==========  ==========================================================

The macros have typical-corner timing only, so timing figures that rest on
them are estimates. The ECO views are built on the late kit update's
technology LEF and extraction rules.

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

8. Sign-off Status
==================

These notes give targets and rules, not measured figures. Sign-off status
is kept in the README and signoff/pending.
