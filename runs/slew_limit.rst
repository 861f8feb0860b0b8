.. ===========================================================================
.. slew_limit.rst           Transition limit of the design
.. ===========================================================================

===========
Slew Limit
===========

The design's transition limit was set to the cells' own 1.5 ns at run P2,
when a 0.5 ns limit had cost about 20,000 buffers. At that time the flow
still read the SRAM's kit view, whose 0.04 ns pin limit drove much of that
cost. This record measures the routed design and tries a limit derived from
the period once, on the current flow.

Routed transitions
==================

The worst transitions of R10 were read at ss_100C_1v60 from the sign-off
run's database and extracted parasitics, with the func constraints, over
every input pin of every cell. The scan enable pins are given apart, since
scan_en is held at 0 in func and switches only in shift.

=================================  =========
Input pins                         Slew (ns)
=================================  =========
Median                             0.378
90th percentile                    0.635
99th percentile                    0.820
99.9th percentile                  0.967
Worst functional pin               1.065
Worst scan enable pin (SCE)        1.343
=================================  =========

The worst functional pins are an antenna buffer's input and a group of
o221ai_1, o21ai_0 and a221o_1 inputs at 1.04 to 1.05 ns.

Trial
=====

The plan derives 1.0 ns from the core period and the slow corner's tables
(Specification, Constraint Targets). Run G6 is run G5 with that limit in
the boundary constraints and nothing else changed, both from the same
netlist through global route.

=============================  ============  ============
Figure                         G5 (1.5 ns)   G6 (1.0 ns)
=============================  ============  ============
Buffers at placement repair    175           317
Cells after the clock tree     49,498        53,372
Cell area after the tree       583,846 um2   603,653 um2
clk_core setup at global route +0.440 ns     +0.658 ns
Hold cells                     782           385
=============================  ============  ============

The limit cost 3,874 cells (7.8%) and 19,807 um2 (3.4%) of cell area by the
clock tree stage. The setup difference of 0.2 ns lies within the spread of
G1 to G5 (+0.44 to +1.26 ns) on the same netlist, so the limit bought no
timing that the runs can show. The 1.5 ns limit is kept, and the reason
stands in the boundary constraints and in the plan.

Not measured: the transitions of the closure layout itself, and the effect
of the limit after detailed routing, since G6 stopped at global route.
