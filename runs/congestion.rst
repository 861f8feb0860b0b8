.. ===========================================================================
.. congestion.rst           Global-route overflow at the slot CAM
.. ===========================================================================

=========================================
Global-Route Overflow at the Slot CAM
=========================================

R10 left 74 tracks of global-route overflow against the capacity that the
layer adjustments leave (met1 0.30, met2 0.25, met3 and met4 0.10), although
its detailed route was clean. Runs G1 to G6 took the RTL with the register
reset fix (commit ``2fc3818``) through the clock tree and global route at
eight or seven threads, from the same netlist, so that each can be compared
with G1.

Cause
=====

In G1 the congestion report lists 61 edges over capacity. Every named net in
them belongs to the slot CAM: 148 mentions, nearly all ``u_slot_cam.tag_q``
bits and a few ``open_q`` and ``closer_onehot_q`` bits. The edges lie
between x 1,800 and 2,000 um and y 200 and 800 um, inside the dense oval of
the congestion map. The CAM holds 704 tag bits, each read by the look-up of
every lane, by the window and by the drain multiplexer, and the look-up
tiles are broadcast across all 64 entries. The tag nets have 4 to 8 pins
each, so the demand comes from their number and from the broadcast nets
that cross the same area, not from single high-fanout nets. Placement
packed that logic at the design's density of 0.50 like the rest, and its
routing estimate saw the stock capacity, so it made no room for it.

Attempts
========

The table below gives each run at global route. Setup is clk_core at
ss_100C_1v60 and hold at ff_n40C_1v95, both from the stage summary.

===  ==================================================  ========  =========  ========  ==========  =============
Run  Change against G1                                   Overflow  Over 100%  Setup     Wire (um)   Cell area
===  ==================================================  ========  =========  ========  ==========  =============
G1   none                                                64        1.2% die   +1.130    5,179,651   595,645
G2   the routing capacity of global route given to the   98        1.2% die   +1.251    5,196,236   588,322
     placer's routability mode
G3   one site of padding on each side of the CAM's       37        0.8% die   +0.881    5,301,127   589,060
     registers and two logic levels behind them
G4   as G3 with two sites                                76        0.9% die   +1.258    5,371,109   587,810
G5   as G3 with a density of 0.40                        58        0.5% die   +0.440    5,566,849   586,336
G6   as G5 with a 1.0 ns transition limit                26        0.4% die   +0.658    5,723,836   606,069
===  ==================================================  ========  =========  ========  ==========  =============

G2 showed that the placer's routability mode, given the real capacity,
reported the CAM at 1.29 times its target and still did not swell cells
(the target density stayed at 0.50), so that route was dropped. G3 padded
10,677 cells behind 2,843 CAM registers and halved the overflow. Two sites
(G4) made the CAM area larger and the tag and broadcast nets longer, and the
overflow rose again. A lower density for the whole design (G5) spread every
unit and cost 0.4 ns of setup without clearing the CAM. G6 is the trial of
the transition limit (see Slew Limit) and is not comparable in cells.

Outcome
=======

G3's padding is kept. It is the only change that acts on the CAM alone, and
its overflow is the lowest of the runs at the design's own settings. The
overflow is not cleared, so "no overflow before detailed routing" stays a
listed miss with its cause above. No edge is short of physical tracks, and
the detailed router of the closure run routes the design with no violation.
Three further steps were not tried: a fence region for the CAM with its own
density, placing the look-up comparators beside their tag registers by
grouping, and a change of the CAM's structure, which would change the RTL.

Maps
====

The congestion maps below are drawn by flow/congestion_map.py from the
global routes, in demand over the capacity that global routing keeps. The
first is G1, the second the closure run R11 (G3's settings), where the CAM
oval has grown and its red share has shrunk.

.. image:: ../doc/images/navsari_dwp_congestion_g1.png
   :width: 800

.. image:: ../doc/images/navsari_dwp_congestion_r11.png
   :width: 800
