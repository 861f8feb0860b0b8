.. ===========================================================================
.. lane_count.rst           Choice of three resolve lanes
.. ===========================================================================

=========================
Choice of the lane count
=========================

The specification sets N_LANES from the first synthesis, nearest the
36,000-cell estimate among the lane counts that meet 0.625 samples per lane
per cycle with no dropped row on the far-field workload.

The throughput model (``python3 model/throughput.py``) and synthesis
(``make synth-lanes``, RTL before commit ``bd7bdd0``) gave the figures below.
The model's figure is samples over the cycles in which the head cell's rows
were present, on the densest six source rows.

=======  ===========  ========  ===========  ========
Lanes    Per cycle    Per lane  Cells        Flops
=======  ===========  ========  ===========  ========
3        2.605        0.868     43,767       9,106
4        2.610        0.653     53,198       9,503
5        2.614        0.523     63,930       9,900
=======  ===========  ========  ===========  ========

Five lanes miss the per-lane figure. Three and four both meet it, and three
lie nearer the estimate, so N_LANES is 3. A ring bank serves one word a
cycle, so a far-field group whose cells lie 2.3 source pixels apart rarely
fits more than three cells into two adjacent words of each row, and the
fourth lane adds 0.005 samples a cycle.

A lane with its share of the CAM, window, arbiter and merge costs about
9,400 cells, against the plan's 4,600, and the slot CAM alone about 24,000
(plan 7,000), mostly its four look-up ports and the free and drain
bookkeeping. The count at three lanes is 22% over the estimate and well
inside the specification's ceiling of 1.5 times 72,000.

The bench's workload run at three lanes measures 2.545 samples per cycle
(0.848 per lane) with no dropped row, commit ``dd9f824``. It is a little
below the model, which issues orphans without waiting for their rows.
