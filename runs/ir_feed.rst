.. ===========================================================================
.. ir_feed.rst              IR drop with the supply fed at the strap ends
.. ===========================================================================

======================================
IR Drop Fed at the met5 Strap Ends
======================================

The grid generator makes each met5 strap one of the block's supply pins
over its whole length. The sign-off run on R10 therefore fed VDD over 153
met5 pin shapes and VSS over 156, every strap along all of its 4.25 mm, and
reported 0.048% of drop. The parent joins the grid only at the strap ends on
the west and east edges, so the drop along met5 itself was never measured.

Fix
===

scripts/power_sources.py reads the routed DEF and writes a feed point half a
strap width inside each end of every met5 strap: 102 for VDD (51 straps)
and 104 for VSS (52 straps). The sign-off configuration includes the
generated file, and its rebuilt check compares the committed copy with one
made from the layout being signed off. The script fails when a strap does
not span the die; a DEF with one VDD strap cut at 2,100 um stopped it with
"VDD: met5 strap at y 87.04 spans 0.0 to 2100.0 um, not the die's 0.0 to
4254.08" and exit status 1.

Result
======

Run R10 was analysed again with ``signoff run --only power,ir`` at
ss_100C_1v60, the corner that the specification's limits now name. Power
and drop rest on the SRAM's typical-only model and the 8 mW per macro of
the specification, so they are estimates.

==========================  ======================  =======================
Figure                      Whole straps as feed    Strap ends as feed
==========================  ======================  =======================
Corner                      tt_025C_1v80            ss_100C_1v60
Power                       161.8 mW                150.0 mW
VDD worst drop              0.048% (both rails)     6.47 mV, 0.40%
VSS worst drop                                      6.61 mV, 0.41%
==========================  ======================  =======================

The drop is well under the 3% limit on each rail, so the grid is unchanged.
The plan's hand figure for met5 alone, about 1% at 5.1 mA a strap, assumed
the full current of every strap. The closure run's figures are in the run
table and the README.
