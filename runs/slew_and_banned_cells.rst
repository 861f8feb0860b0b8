.. ===========================================================================
.. slew_and_banned_cells.rst  Slew limit and cells the kit update bans
.. ===========================================================================

======================================
Slew limit and banned cells (P2 to P3)
======================================

Run P2 placed the three-lane netlist with the whole design held to a
0.5 ns slew limit, which stood in for the SRAM address and mask pins' 0.04 ns
limit. Placement met timing, but the cell mix showed the cost::

    12513 sky130_fd_sc_hd__buf_*
    12465 sky130_fd_sc_hd__inv_*
     3274 sky130_fd_sc_hd__o22ai_*
     1972 sky130_fd_sc_hd__a22oi_*
    placed instances 67961 (no taps, fill or decap)
    banned instances 5284, projected ECO changes 5284 (7.78 % of placed)

About 20,000 of the placed instances were buffers and inverters that only
the 0.5 ns limit asked for. Without them the 5,284 drive-1 four-input AOI and
OAI cells that synthesis had mapped would have been 11% of the placed
instances, above the ECO's 10% change limit, because each of them must be
resized when the kit update bans it. The plan's hold-repair rule (DR-9) kept
the delay cells out for the same reason but left these cells in.

Two changes followed. The design keeps the cells' own 1.5 ns slew limit, and
the SRAM pins are listed with their reason in the sign-off configuration.
Synthesis no longer maps the eight banned AOI and OAI cells (repair may still
use them). Run P3 gave the figures below.

==============================  ==========  ==========
Figure                          P2          P3
==============================  ==========  ==========
Synthesized cells               43,955      42,643
Placed instances                67,961      48,547
Banned instances                5,284       0
clk_core WNS (ns)               +0.666      +0.230
Hold at the fast corner (ns)    +0.055      +0.080
Placed utilization              50.4%       48.5%
==============================  ==========  ==========

The clk_core margin fell because fewer buffers now shield long nets, and it
is still positive before the clock tree. Routing, the tree and hold repair
were not run in either.
