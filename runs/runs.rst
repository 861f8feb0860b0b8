.. ===========================================================================
.. runs.rst                 Table of layout runs of navsari_dwp
.. ===========================================================================

====
Runs
====

Each run below was made with ``make place`` (or the named later stage) at a
fixed thread count of eight. Setup figures are at ss_100C_1v60 with 5% OCV
and 3% uncertainty, hold at ff_n40C_1v95, both with ideal clocks before the
clock tree. Banned instances are the cells that the late kit update bans, and
the projected ECO change count is that number over the placed instances
other than taps, fill and decap. A record of each run that decided something
is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - clk_core WNS / TNS (ns)
     - clk_pix / clk_reg WNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed instances
     - Banned (ECO share)
     - Record
   * - P1
     - before ``bd7bdd0``
     - placement
     - +0.74 / 0
     - met
     - met
     - not run
     - not run
     - 548,278 (4 lanes)
     - about 68,000
     - 10.4% of placed
     - lane_count.rst
   * - P2
     - ``bd7bdd0``
     - placement
     - +0.666 / 0
     - +10.450 / +20.199
     - +0.055
     - not run
     - not run
     - 481,870
     - 67,961
     - 5,284 (7.78%)
     - slew_and_banned_cells.rst
   * - P3
     - ``2f898cd``
     - placement
     - +0.230 / 0
     - +10.776 / +19.902
     - +0.080
     - not run
     - not run
     - 475,029
     - 48,547
     - 0 (0%)
     - slew_and_banned_cells.rst
