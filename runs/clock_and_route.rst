.. ===========================================================================
.. clock_and_route.rst      Clock tree and routing, runs R1 to R10
.. ===========================================================================

=============================
Clock tree and routing runs
=============================

Run R1 took the placed design of P3 to GDS with the designed clk_core
trunk, eight taps along the centre channel and the global-route adjustments
of 0.45, 0.35, 0.10 and 0.10 on met1 to met4. Detailed routing was clean,
but two faults showed. The three clock gates hung on leaf trees, so the
registers behind them were clocked at 5.08 ns at the slow corner against
4.2 to 4.9 ns for the rest. Global routing could not converge on the
standard tracks with that much met1 and met2 reserved and moved 37.7% of
the upper-layer wire off them. The congestion map placed the demand over
the slot CAM and issue logic in the middle of the die and at the inner
corner of ring bank 1.

The fixes and their effect are given below. Figures are at global route.

=====  ==============================================  ===========  =========  ==============
Run    Change                                          clk_core     Overflow   Hold cells
=====  ==============================================  ===========  =========  ==============
R1     trunk, taps, adjustments 0.45/0.35/0.10/0.10    +0.888 ns    206        1,580 (1.25%)
R3     adjustments 0.30/0.25/0.10/0.10                 +0.719 ns    97         1,503 (1.22%)
R4     clock gates fed ahead of their taps             +1.098 ns    64         511 (0.39%)
R6     SRAM clock pins on their nearest leaf           +1.133 ns    64         538 (0.40%)
R9     early leaf trees delayed to the port registers  +0.627 ns    59         507 (0.38%)
R10    R9 on the RTL of a3de9bc, from synthesis        +0.999 ns    74         621 (0.54%)
=====  ==============================================  ===========  =========  ==============

A lower placement density (R2) and two sites of placement padding (R7) did
not help: R2 still left the tracks, and R7 halved the overflow but cost
0.68 ns of setup, 14% more wire and 111 banned cells. A tighter skew bound
on the tree builder (R8) changed nothing, because each leaf tree was
already even in itself.

R6 was signed off in part and failed the clocks check on one scan-chain end
register, 0.519 ns from the mean of the port registers against 0.5 ns. It
sits under a small west leaf tree that came 0.30 to 0.45 ns early. From R9
the flow measures each leaf tree after the tree is built and puts a clock
buffer ahead of any tree that is early, which brought the spread to 0.231 ns
and cost 0.5 ns of setup margin.

The overflow that remains (74 tracks on 74 gcell edges in R10) is against
the capacity left after the adjustments, with no edge short of physical
tracks, and detailed routing was clean in every run. It is listed as a miss
of the rule that detailed routing starts only with no overflow.
