=========================
Navsari-DWP Design Review
=========================

The plan of the Specification was reviewed twice before design work, from
the Requirements and the plan alone. Each fault below was shown with a
concrete case worked through the plan. The first pass gave DR-1 to DR-10
and the second SR-1 to SR-5. DR-11 was found by a placed run, and LR-1 to
LR-5 by a later review of the first routed pass (its documents,
constraints, flow scripts, run records and pictures). RL-1 to RL-7 were
found when release 1.0 was built from a fresh clone with an empty build
folder, and in its documents and views. CG-1 to CG-7 were found by a review
of the changed clock and power plan of release 1.1 (clock gating), from the
Specification, Ports and Registers and the limits alone. SC-1 to SC-23
were found by a review of the spare-cell and metal-ECO sections of the
Specification and of register-map revision 2, from the Specification and
Ports and Registers alone. Runs marked revision 2 are those of the bench
with the changes of eco/rev2/bench.patch. MU-1 to MU-6 are the mutants that
survived the locked bench of release 1.1, traced to a port or to the reason
no port can show them, and PI-1 and PI-2 were found by the simulations of
that tracing. PI-3 was found by the bench run that holds PI-1, FO-1 by
reasoning about the same sequences, and RV-1 to RV-4 by a review of the
revision 3 patch of the RTL, from Ports and Registers and the patch alone.
Runs marked revision 3 are those of the bench with eco/rev3/bench.patch on
top of revision 2's. RT-1 to RT-5 were found by simulation of the top level
at its ports on the RTL of release 1.3 (revisions 2 and 3 on the frozen
RTL), and by reading its sign-off configuration. Release 1.4 takes their
fixes, and that of FO-1, into a new layout. RM-1 to RM-7 were found by a
review of those fixes, from their RTL, the Specification and Ports and
Registers, with the review's own simulations of the ring, of the whole
design with very short frames and of the ring map's arithmetic. RM-8 was
found by reasoning about the fix of RM-4, and RW-1 and RW-2 by a review of
the fix of both, from its RTL and Ports and Registers, with the review's own
simulation of the ring and the issue stage. Release 1.5 takes these fixes
into a new layout. Each fix is written into the Specification or Ports
and Registers. The last column names the testbench run (+test=NAME) or the
layout run that covers the case. Whether it passes is recorded with
the runs and the sign-off results, not here.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After the last cell of frame f, the head is the first cell of f+1 at
       src_y 523, below the rows in the ring, so no slot is released and
       the later rows, including those that f+1 needs, are dropped.
     - High
     - A row is released when the head cell's (frame, src_y) is later than
       the row's (frame, row).
     - frames
   * - DR-2
     - Each ring bank serves one word a cycle, so a far-field group rarely
       fills four lanes. A hand count gives 2.61 samples a cycle at four
       lanes and 2.62 at five, and the size rule could pick five lanes
       (0.52 a lane) or three.
     - High
     - Peak is the smaller of N_LANES and four. N_LANES is chosen only among
       counts that the reference model shows meeting 0.625 a lane with no
       dropped row, and the issue rules widen first if four lanes fall
       short.
     - workload, reference model throughput estimate
   * - DR-3
     - A pixel reset 150 words into row 500 leaves rows 501 to 959 neither
       received nor dropped, so the head cell never issues and cell_tready
       stays low until a core reset.
     - High
     - An early frame end passes and drops all rows not yet received and
       counts them. The ingress writes a frame-start mark and waits for
       pix_frame_valid low after its reset.
     - rst_pix, dropped
   * - DR-4
     - A core reset alone returns the FIFO read pointer to 0 while the write
       pointer stands at 21, so the core reads 21 words from a 16-word FIFO
       and replays a stale row and frame mark.
     - High
     - The FIFO is cleared as one unit by either reset and stays clear until
       both resets end. The core then discards words until a frame start.
     - rst_core, rst_pix
   * - DR-5
     - With the ring address registered beside the macros, fixed hazard
       delays let the drain read {slot, 0} in the cycle of the last write,
       and a new row's first write meet the old row's last read.
     - Medium
     - Slot ready at t+L+1 and row overwrite at t+R+1, with L and R derived
       from the stage count.
     - SRAM wrapper assertion, in every run
   * - DR-6
     - With 64 tiles open, a victim chosen by slot number is the tile just
       opened in the freed slot, so each new tile drains with one byte and
       its other 127 cells become orphans.
     - Medium
     - The victim is the oldest open slot by opening order.
     - forced
   * - DR-7
     - A core reset after 17 beats of tile A lets a receiver that was not
       reset take the 32 beats of tile B as the rest of A, 49 beats in one
       packet.
     - Medium
     - tile_tuser[12] marks the first beat of each tile, and the receiver
       discards a fragment that a new first beat interrupts.
     - rst_core
   * - DR-8
     - Port 1's pins lie on three macro edges, so the outer west ring
       macro's read address runs about 2.1 mm round the pair, and the
       stated bands added up to 1,413 um in a 1,410 um outline.
     - Medium
     - A channel on both sides of each macro (60 um inside a pair, 30 um at
       the die edge), read address and enable registered at the addr1
       corner, and band heights derived inside the outline.
     - floorplan check in CI, placed runs under runs/
   * - DR-9
     - A frozen design with 4% of its cell area in delay cells would need
       about 10,600 drive-1 buffers after the ban, 8.9% of cell area and
       about 12,400 changed instances, which fails both ECO limits.
     - High
     - The frozen hold repair and clock tree do not use delay cells or
       clock delay buffers. Each run records banned instances and the
       projected change count.
     - runs table banned-instance and ECO-change columns
   * - DR-10
     - The tree builder puts the 16 SRAM clock pins on a separate macro
       tree, which can clock the SRAMs well ahead of their flops and lose
       the cycle-1 address and capture paths.
     - Medium
     - A placed trunk, leaf trees on the tap nets, and the macro clock pins
       moved onto the register tree after the tree is built. A further
       claim that the tree builder has no skew bound did not hold.
     - sign-off clocks check, whole run on R10
   * - DR-11
     - Synthesis mapped 5,284 drive-1 four-input AOI and OAI cells at three
       lanes. Once buffers that only an over-tight slew limit asked for are
       gone, they are 11% of the placed instances, and the ECO must resize
       every one against its 10% change limit.
     - High
     - Synthesis does not map the eight cells that the kit update bans.
       Each run records banned instances and the projected change count.
     - placed runs under runs/ (P2, P3)
   * - SR-1
     - When issue runs a row late at a frame end, the next table's first
       beat is accepted after frame N+1 has started, so the table binds to
       N+2 and a whole ground view is lost with no counter showing it.
     - High
     - A later table binds to the successor frame even if it has started.
       A frame is skipped only once it has lost a row or ended, and
       SKIPPED_FRAMES counts it.
     - backpressure, frames
   * - SR-2
     - A reset of one domain clears the FIFO pointer flops of the other
       asynchronously, beside running flops of that domain that can then
       capture a mix of old and new values.
     - High
     - The other domain's reset is brought over through a two-flop
       synchronizer, and the local FIFO side is cleared synchronously.
     - rst_pix, rst_core, sign-off crossing check, whole run on R10
   * - SR-3
     - After a core reset in mid-table, the rest of the table arrives
       without cell_tuser, belongs to no frame, and either hangs the cell
       stream or produces orphans.
     - High
     - After a core reset the cell ingress accepts and discards beats,
       uncounted, until one with cell_tuser high.
     - rst_core
   * - SR-4
     - After two configuration updates the toggles agree again, so a reset
       of one side leaves no copy pending and the core runs on values that
       differ from the registers.
     - Medium
     - The core takes a fresh copy at every frame start whatever the
       toggles, and the handshake completes after a reset of either side.
     - rst_reg, rst_core, each with two updates before the reset
   * - SR-5
     - Once a table's last cell has issued there is no head cell, so rows
       are never released and up to 54 rows a frame are counted as dropped
       with no data lost.
     - Medium
     - Rows of a frame are released once its table's last cell has issued,
       and rows of frames that no table can bind to are discarded
       uncounted.
     - frames, dropped
   * - LR-1
     - The IR analysis took each whole met5 strap as a supply pin, so it fed
       every strap along its 4.25 mm and reported 0.048%. A parent that
       joins the block at the strap ends sees the drop along met5, which no
       run had measured.
     - High
     - The analysis is fed at both ends of every met5 strap, from points
       that a script writes from the routed DEF. The drop is reported per
       rail at ss_100C_1v60.
     - whole sign-off run of the closure layout (ir), IR Drop Fed at the
       met5 Strap Ends
   * - LR-2
     - Global routing left 74 tracks of overflow on the slot CAM's tag
       nets, over a dense centre cluster beside an empty middle band.
     - Medium
     - The CAM's registers and the two logic levels behind them are padded
       in placement. The overflow fell to 37 tracks and is not cleared; it
       stays listed with its cause.
     - runs G1 to G6, Global-Route Overflow at the Slot CAM
   * - LR-3
     - The transition limit was the cells' own 1.5 ns, set when a 0.5 ns
       limit cost about 20,000 buffers against the SRAM's kit view.
     - Medium
     - A 1.0 ns limit derived from the period and the tables was tried and
       cost 7.8% more cells with no setup gain, so 1.5 ns is kept with the
       measured reason.
     - runs G5 and G6, Slew Limit
   * - LR-4
     - A register reset held across a frame start for more than about
       1 us stopped the core's configuration copy and overflowed the pixel
       FIFO. A reset of one domain stalled another domain's traffic.
     - Medium
     - The core skips the copy while the register side is in reset and
       keeps the configuration it loaded last. The next frame start after
       the reset takes a fresh copy.
     - rst_reg_long, rst_reg
   * - LR-5
     - A top-level make target was named after the equivalence checker, and
       the constraints source the sign-off command's helper file, which a
       hand-off SDC cannot carry.
     - Low
     - The targets are named after the step. The hand-off SDC of each mode
       is written out with every port budget resolved and sources nothing.
     - make handoff and its check
   * - RL-1
     - From a fresh clone with an empty build folder, make signoff stopped
       at once, because the layout's content stamp read the synthesized
       netlist and no rule made it first.
     - High
     - Every stamp lists its inputs as prerequisites, and the files that the
       sign-off, ECO, hand-off and check targets name follow the rules that
       make them.
     - release run of 1.0.1 from an empty build folder (Release Runs)
   * - RL-2
     - Ports and Registers left five outcomes open where requests meet on
       the register side: a register reset during a configuration copy,
       the window of about four core cycles, STATUS[2] after a skipped copy,
       a request held across a register reset, and a counter read pending
       at a register reset.
     - Medium
     - Each outcome is written from the RTL's behaviour, with its bound, and
       each has a check in an existing bench run.
     - rst_reg, rst_reg_long, regs
   * - RL-3
     - The frozen and ECO sign-off configurations repeated their common
       sections, and the register-reset crossing was once missing from one
       of them.
     - Low
     - The common sections stand in one file that both include, and each
       configuration holds only what differs.
     - release run of 1.0.1 (both configurations)
   * - RL-4
     - The LEF abstract was 22 MB of detailed obstructions, and met1 to met4
       were not closed, so a parent router could enter the block through
       gaps between its wires.
     - Medium
     - The abstract keeps the signal pins, gives each met5 strap as a port
       of its supply pin, and merges the obstructions into one rectangle a
       layer (met5 closed between the straps), 212 kB in all.
     - make handoff-check
   * - RL-5
     - The integration notes did not say which view serves the block's own
       timing and which the parent's, or how the port budgets relate to the
       clock pin of the Liberty models.
     - Low
     - The notes give the views of each job and the clock insertion delay
       that separates the budgets from the models' arcs.
     - Integration notes, Use of the Views
   * - RL-6
     - Port-register skew rose from 0.139 ns (R10) to 0.370 ns (R11) and
       0.399 ns (E6) with no known cause.
     - Low
     - Traced to the balance step, which left the two die-edge leaf trees
       holding ten clk_core scan-chain ends undelayed. The fix needs a new
       clock tree and is left for a later layout.
     - Port-Register Skew of clk_core
   * - RL-7
     - The ECO's own timer read setup at ss about 200 ps below the sign-off
       command on the updated rules, with no known cause.
     - Low
     - Traced to the two extractors, which differ by 6.5% of capacitance on
       both rule sets, mostly at vias. The ECO takes the kit update once,
       so no ECO change was made.
     - ECO Timing Against Sign-off
   * - CG-1
     - The issue window's gates take their clock ahead of the tap, up to
       0.6 ns before the leaf registers, and their enable (no stall) ends
       the slot CAM look-up cone. With the tags behind leaf gates launching
       0.3 ns late and OCV on the unshared clock path, 0.65 to 0.98 ns of
       the cone's R11 slack (above 0.9 ns) would be lost.
     - High
     - Every gate takes its clock from the trunk ahead of its tap, and the
       balance step sets each gate's tree against the mean of all
       registers, so gated registers launch with the registers around
       them. The CAM tags stay on the free clock, for the global route's
       sake. The look-up and stall cone is timed at every layout stage.
     - layout runs G7 to R13, sign-off slack of R13 and E7
   * - CG-2
     - A gate driving up to 63 registers directly would break the 150 ps
       clock slew limit at tt: the sky130hd gates go up to drive 4, which
       holds about 3 to 5 sinks at that slew.
     - High
     - The tree builder grows a tree on every gate's output net, and no gate
       drives its registers directly. The plan no longer says otherwise.
     - sign-off clocks (slew) of R13 and E7
   * - CG-3
     - With gates on the port tap's input net, the port tap comes late, the
       balance step can only delay other trees, and the port skew limit is
       judged at ss alone.
     - Medium
     - The stream registers take a port tree of their own, fed beside the
       tap buffer, and the chain ends small trees of their own. The balance
       step runs again on the global route's parasitics. The stage reports
       give the port offset from the mean of all registers at ss and ff,
       and sign-off judges it at every corner.
     - layout run stage reports, sign-off clocks of R13 and E7
   * - CG-4
     - Macro ports clocked a gate delay after their input flops lose hold
       at the macro inputs at ff, on a typical-only model.
     - Medium
     - None to the structure. The macro inputs kept 0.60 ns of hold at ss in
       R11, and the gate delay is about 0.3 ns at ss and less at ff. Hold at
       the macro pins is judged at ff by sign-off and stays an estimate on
       the typical-only model.
     - sign-off slack (hold, ff) of R13 and E7
   * - CG-5
     - Chains cross free and gated registers, so shift hold needs buffers;
       scan_en drives the gate enables; capture is timed in no mode; the
       macros are clocked in shift while their selects shift random data.
     - Medium
     - Shift hold is repaired with the functional hold, and the hold
       buffers of both count against the 8% limit. Macros clocked in shift
       and the untimed capture mode are as in release 1.0.1 and stay
       listed.
     - sign-off slack (shift), make check-scan, make check-limits
   * - CG-6
     - Nothing proves that a gated register takes the same value in every
       cycle as before.
     - Medium
     - Each changed module is proved equal to its release 1.0.1 version
       register by register, with the gates read as enables and scan_en at
       0. The SRAM wrapper's port gates rest on the macro doing nothing at
       an edge with its select high. The bench's figures must equal 1.0.1's.
     - make equiv-gating, bench workload run
   * - CG-7
     - The plan's power figures counted the unchanged issue window in the
       recovery, gave 6,300 gated registers where the table summed to
       6,521, and rested mostly on the macro model.
     - Low
     - The tables give the groups as built, with the window marked
       unchanged, and the recovery is reported by source, with the macro
       part marked as resting on the typical-only model.
     - Power Breakdown of R11, Power Recovery run record
   * - SC-1
     - Width 1284 is rejected and sets STATUS[3], then height 720 is
       accepted and clears it, so software sees no rejection and enables a
       frame with width 1280.
     - High
     - Kept as the revision is specified: one flag for both registers. Ports
       and Registers, sections 8 and 16, now tell software to read STATUS
       after each geometry write and to write enable 1 only when STATUS[3]
       reads 0.
     - regs (revision 2 bench)
   * - SC-2
     - The geometry change procedure of section 8 writes enable 1 after a
       rejected write.
     - Medium
     - Section 8 adds the STATUS read after each geometry write under
       revision 2.
     - regs (revision 2 bench)
   * - SC-3
     - A STATUS read waiting for its snapshot when the core enters reset has
       no outcome for bits 0 and 3.
     - Medium
     - Section 16 gives each bit: STATUS[2:1] zero or from the last
       snapshot, STATUS[0] 1 or 0 (free), STATUS[3] the flag at the answer,
       within the section 7 bounds.
     - regs, rst_core (revision 2 bench)
   * - SC-4
     - A request raised one or two cycles after rst_reg_n rises, not held
       across the reset, has no stated edge 0.
     - Medium
     - Section 16 states that it is taken at the same edge as a held
       request, and that STATUS[3] reads 0 there.
     - rst_reg, rst_core, rst_pix (revision 2 bench)
   * - SC-5
     - SRC_HEIGHT 100 with FIRST_ROW 500 is accepted and leaves every cell
       illegal, with STATUS[3] at 0.
     - Low
     - Section 16 states that FIRST_ROW and FIRST_ROW against SRC_HEIGHT are
       not checked and stay undefined as in revision 1.
     - none (not checked by design)
   * - SC-6
     - Sections 6, 12 and 13 still describe only revision 1.
     - Low
     - Each now points to section 16 where revision 2 differs.
     - none (documents)
   * - SC-7
     - No list of revision 2 tests exists.
     - Medium
     - The revision 2 bench covers both range edges of each field,
       field-only judging, the flag set and cleared, a frame after a rejected
       write, a rejected write in traffic and an access in the first cycle
       after each reset.
     - regs, rst_core, rst_pix, rst_reg (revision 2 bench)
   * - SC-8
     - Nothing shows before the masks that the pool beside the register
       block can take revision 2.
     - High
     - Revision 2's gate change is mapped and routed on E8 by the metal ECO,
       with a 400 um bound on every gate's distance to its anchors.
     - make metal-eco (run M1)
   * - SC-9
     - A change three times revision 2's size at any place is not shown to
       fit.
     - Medium
     - The Specification states the pool's reach as built (95% of logic
       cells within 175 um of a cluster, three clusters with 60 gates and 6
       flops within 100 um of each minor clock domain's registers) and no
       longer claims more. Revision 2 itself maps within that reach.
     - floorplan check in CI (spare spread, spare domains), make metal-eco
   * - SC-10
     - Keep-out boxes leave the CAM's middle far from spares, and macros or
       channels could take spares.
     - Medium
     - The box sizes and the resulting distance (about 190 um) are stated.
       Macros and the channel blockages count as taken sites.
     - floorplan check in CI (spare keep-out, spread)
   * - SC-11
     - Spares placed after detailed placement could be moved by later
       legalization, and tie nets buffered by repair.
     - Medium
     - The pool is placed FIRM, and gates, ties and tie nets are marked
       against repair. The ECO's own check holds every spare of E8 equal to
       R14.
     - make check-eco (spares), floorplan check in CI (spare ties)
   * - SC-12
     - A spare flop taken into use is a non-scan flop, so its faults are not
       covered.
     - Medium
     - Accepted and listed: revision 2's flag flop is outside the chains,
       and the chains of M1 equal E8's.
     - make check-metal (scan shift), README weaknesses
   * - SC-13
     - A spare flop without reset holds an unknown value.
     - Low
     - The Specification restricts it to data stages.
     - none (documents)
   * - SC-14
     - Each tie drives about 40 inputs, which repair could buffer.
     - Low
     - Tie cells and nets are marked against repair, and the floorplan check
       holds every spare input on its cluster's tie.
     - floorplan check in CI (spare ties)
   * - SC-15
     - Hold on a new short path can fail at ff, and no cell can be added.
     - Medium
     - A second buf_2 is added to each cluster, the new flop sits on a
       neighbour's clock leaf, and the metal ECO reports the worst hold
       slack at the endpoints it drives.
     - make metal-eco (spare report), sign-off slack of M1
   * - SC-16
     - Antenna repair inserts diode cells, which breaks the zero-cells goal.
     - High
     - The metal ECO runs no antenna repair, and stops on any antenna
       violation.
     - make metal-eco, sign-off antenna of M1
   * - SC-17
     - Nets that gain a pin, a clock leaf among them, are routed again
       whole, and the fill below met5 is made again.
     - Medium
     - Accepted: M1 is timed again at every corner, clock slew and port skew
       included, by the sign-off run.
     - sign-off slack and clocks of M1
   * - SC-18
     - The new flop's clock and reset nets are not named.
     - Medium
     - The gate change takes them from the pins of u_regs.ack_q, a clk_reg
       register behind the register reset synchronizer and its scan bypass.
     - sign-off slack (recovery and removal) of M1
   * - SC-19
     - The equivalence reference and its scope are weak: a spare's name,
       scan constants, unused spares.
     - Medium
     - The sign-off equivalence compares M1 with the patched RTL's own
       netlist, scan held at 0 by the inserted-logic settings, and the own
       proof compares it with the patched RTL. It found two read-data bits
       of the first gate change differing from the RTL outside the
       protocol (Spare Cells and the Revision 2 Metal ECO Runs, M1h), which
       the change now matches.
     - sign-off equiv and rtl of M1, make equiv-metal
   * - SC-20
     - Greedy mapping has no distance bound and no order rule.
     - Medium
     - Gates are mapped in list order, each from the anchors it has, and a
       gate farther than 400 um from its anchors stops the ECO.
     - make metal-eco
   * - SC-21
     - The M1 checks are incomplete: base layers, all instance kinds,
       floating inputs, DRC and LVS.
     - Medium
     - The sign-off frozen check holds base layers and met5 with via4 to E8,
       the own check holds every instance (fill and taps too), the ECO stops
       on an open spare input or a new net without one driver, and M1 has a
       whole sign-off run.
     - sign-off frozen, goals, drc, lvs of M1, make check-metal
   * - SC-22
     - The layout that carries the pool is not named, and spares count into
       the ECO's 10% share.
     - Medium
     - R14, E8 and M1 are named in the Specification. Spares are placed
       instances and count in the share's denominator, as every placed cell
       does.
     - sign-off goals of E8
   * - SC-23
     - The names table lacks E8, M1 and the spare names.
     - Low
     - Added to section 1.
     - none (documents)
   * - MU-1
     - Mutant 13: the counter snapshot's clock gate enable inverted, so the
       held values follow the live ones and a read returns values from after
       the snapshot.
     - Medium
     - A STATUS read is raised with a pixel reset falling less than two
       clk_reg cycles before reg_ack, while a table waits for a row that
       never comes. STATUS[1] was taken at the snapshot and must read 1. The
       test rests on today's latencies (reg_ack at the fifth clk_reg edge,
       STATUS[1] falling six clk_core edges after the reset). Its trials
       sweep the reset across that window, from 1.0 to 5.0 ns after the third
       clk_reg edge in steps of 0.25 ns, and each of the 17 must be
       decisive. Below about 0.5 ns the section leaves the answer free, and
       above about 6 ns the mutant no longer shows.
     - regs
   * - MU-2
     - Mutant 97: the configuration gate writes in every clk_reg cycle in
       which reg_we is high, not only on the accepted one.
     - Medium
     - The bench drives reg_we, reg_addr and reg_wdata at random between
       requests, as section 7 now allows in words, and holds reg_we high on
       the configuration addresses for 200 cycles with reg_req low; the four
       registers must read back unchanged.
     - regs
   * - MU-3
     - Mutant 109: the pixel accept without its frame term. A frame cut by a
       pixel reset continues after the reset with a partial row; its stray
       word holds back the next frame's start word, and a one-pixel row 0 of
       that frame is lost.
     - Medium
     - A frame cut before its first row, a 63-pixel row after the reset, one
       low cycle, then a one-pixel row 0 that all 128 cells of a table read;
       every tile byte must equal that pixel.
     - rst_pix
   * - MU-4
     - Mutant 21: u_cell_ingress.tuser_q without its reset.
     - Low
     - None needed. tuser_q reloads from cell_tuser at every clk_core edge
       and is read only when tvalid_q and ready_seen_q are high. Both reset
       to 0, and ready_seen_q loads tready_q, so no read comes before the
       second edge after the reset, by which the first edge has reloaded
       tuser_q. No port can show it.
     - none (traced by simulation with cell_tuser high through a core reset)
   * - MU-5
     - Mutant 31: u_drain.push_q without its reset.
     - Low
     - None needed in functional use. push_q reloads at every edge from
       capture_q, which is reset, and the core reset synchronizer gives two
       clk_core edges in reset before release, so push_q is 0 at release
       either way, and every reader of it is held in reset until then. Only
       scan_mode high with a core reset and no clk_core edge could show it.
     - none (traced by simulation of all twelve runs)
   * - MU-6
     - Mutant 98: u_ring sets a slot's occupied bit again on later words of
       a row.
     - Low
     - None needed. For a slot not yet occupied the store decision on later
       words of a row equals the first word's, which already set the bit, so
       the mutant only sets bits that are set. No port can show it. The bit
       is cleared only by the core reset, and a slot never occupied is
       released and never read, so its store decision is in_range, which
       holds for the whole row. The draw on release 1.4's RTL holds it as
       mutant 100.
     - none (traced by simulation of all twelve runs, again on release
       1.4's RTL with the faults sequences of FIRST_ROW 64, 23 forced
       closes and late tables)
   * - PI-1
     - A frame whose last row ends as pix_frame_valid falls, one low cycle,
       then a frame with a one-pixel row 0: the ingress drops that pixel's
       word, the FIFO assertion fires, and the row reads zero at the tile
       port. Section 5 allows rows and blanking of any length.
     - Medium
     - Revisions 1 and 2 keep it, and fail 23 of the 133 sequences of the
       class: a short row 0 or a train of one-pixel rows after a frame
       boundary, with one or two low cycles (Ports and Registers, section
       17). At a boundary the ingress formed a partial word, a row-end, a
       frame-end and a frame-start mark within two cycles, and could pass
       one a cycle. Revision 3 sends no row-end mark for a row that ends
       with its frame, lets a frame start replace a waiting frame-end mark,
       and the ring puts the row end in front of a frame mark that follows
       a pixel word.
     - pixel_rows (listed miss on revisions 1 and 2)
   * - PI-2
     - After a frame cut by a pixel reset that had stored row 0, row 0 of
       the next frame was dropped and counted, because its slot is released
       only when the waiting table binds at the frame start. Section 10 did
       not say whether a waiting table counts as bound before its frame
       starts.
     - Low
     - Settled in sections 9 and 10: for the release of rows a waiting table
       counts as bound to its frame, so every slot is released while it
       waits. Revision 3 does so. Revisions 1 and 2 fail 3 of the 4
       sequences.
     - pixel_rows, which carries rebind (listed miss on revisions 1 and 2)
   * - PI-3
     - A pixel reset while the port is idle, then a frame that rises five
       clk_pix cycles after rst_pix_n rises: the frame is ignored, where
       section 13 allowed that only within four cycles. The FIFO's clear
       crosses to clk_core and back before the pixel logic may write, and
       the frame-start mark is dropped until then. A frame rising seven
       cycles after the reset was still ignored, and eight received, at
       every clk_core phase tried.
     - Medium
     - The bound of section 13 was stated wrongly, and is now eight clk_pix
       cycles at the nominal clocks. No revision changes the handshake. The
       sequence at five cycles, whose outcome the corrected section leaves
       free, is replaced by one at nine, the first that the section decides.
     - pixel_rows (reset_idle_rise9)
   * - FO-1
     - Frames of a few clk_pix cycles each, back to back: every frame start
       stops the core's reads for a configuration copy of up to about 24
       core cycles, while each frame writes two or three words, so the
       16-word FIFO can overflow after about six such frames. Section 5
       says that the FIFO cannot overflow at 40.5 MHz.
     - Medium
     - A frame start within 64 core cycles of the last copy's load takes
       that copy again and is settled in one cycle (Ports and Registers,
       section 8), so the reads stop for a copy at most once in 81 cycles
       (the Specification, section 3). Release 1.4. Found by reasoning;
       the run faults fails on release 1.3 with the FIFO's write-when-full
       assertion.
     - faults (short_frames_64_enable1 and enable0)
   * - RV-1
     - Revision 3 as first written counted the early-end drops of a frame
       that a waiting table had passed over, while the first text of
       section 10 said that a waiting table counts as bound.
     - Medium
     - The text of section 10 is narrowed to the release of rows. The
       counting rule of section 9 and STATUS[1] take a table as bound from
       its frame start, as in revisions 1 and 2, and the RTL is unchanged.
     - pixel_rows, which carries rebind (revision 3)
   * - RV-2
     - STATUS[1] reads 0 while a table waits, against the same first text.
     - Low
     - As RV-1.
     - regs
   * - RV-3
     - A frame rising five to seven clk_pix cycles after rst_pix_n rises is
       ignored (the review's own simulation of PI-3).
     - Medium
     - As PI-3.
     - pixel_rows
   * - RV-4
     - Ports and Registers had no revision 3 and no ID 0x44575003.
     - Low
     - Section 17 added.
     - regs (revision 3)
   * - RT-1
     - A table opens T0, then T1 with all its 128 cells, then T2 to T64,
       and closes the rest. When T1's slot frees it is written back at
       free-list position 0, and when the head wraps there with one slot
       free, the window reads 1, 1 and 2, of which only the first is
       valid. The stale copy of slot 1 overrides the valid one, so the
       lane issues into slot 1 while its open bit and tag stay clear. T64
       never leaves and its other cells are orphans; with 66 tiles no
       forced close can come and the issue stage waits for ever.
     - High
     - A window entry at or beyond the free count sets no allocation of the
       slot it names.
     - faults
   * - RT-2
     - The release of a ring row needs a valid cell at the head of the issue
       window while the head has passed the row. Padding cells, gaps of the
       cell stream or a marker at the head withdraw it for a cycle, and a
       row that arrives in the next cycle finds every slot unreleased and
       is dropped (rows 11 and 27 of a 32-row frame with four padding cells
       after each valid one).
     - High
     - A release holds until its slot takes a new row, as section 9 allows,
       since the head and the binding only move forward.
     - faults
   * - RT-3
     - Every frame started at slot 0 and gave row r slot r mod 6. With
       SRC_HEIGHT mod 6 of 1 or 2, row 0 or 1 of the next frame took the
       slot of the last rows of the frame before, whose cells start only
       once those rows are complete, so the backlog across the boundary
       shrank to (SRC_HEIGHT mod 6) - 2 rows. With SRC_HEIGHT 13 and 62
       blank clk_pix a row, row 0 of every second frame was dropped and
       its table passed that frame over.
     - High
     - Rows take the six slots in turn across frame starts, and the bank's
       row-parity bit is the slot's (the Specification, section 3.1; Ports
       and Registers, section 9). The issue stage finds rows by frame and
       row and moves the window's banks and addresses by the bound frame's
       slot base. This changes the ring map, and RM-1 onward give its
       review.
     - faults
   * - RT-4
     - A core reset cleared snapshot_fresh_q at once while the register
       side was loading a counter snapshot through it, so the bits of
       reg_rdata that held 1 could fall at different times (0x105 read as
       0x100 or 0x005) or go metastable. The qualified crossing of the
       snapshot listed the flop as a held value, which was not true of a
       flop with a reset.
     - Medium
     - snapshot_fresh_q has no reset, like the held values, so such a read
       returns the snapshot from before the reset. The floorplan check
       fails if any flop of that crossing has a reset.
     - floorplan check in CI
   * - RT-5
     - The sign-off configuration gave the SRAM address and mask pins the
       reason "held to the SDC's 0.5 ns", while the constraints set 1.5 ns
       on the design, so sign-off accepted 1.5 ns there. The layout's
       repair kept them near 0.5 ns only because the view copy dropped the
       0.04 ns limit and the timer then used the library's default, which
       a metal-only ECO, routing without repair, would not apply.
     - Low
     - The view copy gives these pins 0.5 ns, which the layout's and the
       kit update's repairs read, and make check-sram-slew holds every
       released database's sign-off slew report to it. Sign-off itself
       holds listed macro pins to the constraints' limit, which can't be
       set for a macro pin.
     - check-sram-slew
   * - RM-1
     - With a frame start settled in one cycle, the next frame can start in
       the cycle in which the last one ends early. The early end's count of
       missing rows then replaces the count of a row 0 dropped two cycles
       later, so DROPPED_ROWS reads one short.
     - Medium
     - The third cycle of the early-end count adds a row dropped in that
       cycle.
     - none (the review's ring simulation)
   * - RM-2
     - The move of the ring addresses by the slot base lengthens the path
       from the window to the ring address flops beside the macros:
       synthesis estimates its slack at -0.80 ns, against +3.51 ns before.
     - Low
     - The layout's repair meets it. The worst setup slack of R15 and E9 at
       ss lies at the slot CAM's tags, not on this path.
     - sign-off slack of R15 and E9
   * - RM-3
     - A frame mark after a pixel word costs the core a cycle for the row
       end put in front of it, so the reads between copies drain only two
       words in three cycles, and the first text of the FIFO's bound needed
       copies of at most about 21 cycles against the 24 it stated. Copies
       of 23 to 25 cycles, made by slowing clk_reg, overflowed the FIFO.
       While the register side was in reset, every frame start still took
       about five cycles to skip the copy.
     - Medium
     - The Specification, section 3, gives the copy's bound at the nominal
       clocks (about 17 cycles, 17 seen) and the read rate. A frame start
       while the register side is seen in reset keeps the last copy in one
       cycle, as one within 64 cycles of a load does.
     - faults; the review's simulation (FIFO at most 10 of 16 words)
   * - RM-4
     - A ring row keeps its 8-bit frame tag. A row that no later row
       overwrites binds, 256 tagged frames later, as a row of the frame
       with the same tag, spoils the slot base of that frame's rows and can
       be read in place of its own row. FIRST_ROW near SRC_HEIGHT, or an
       early end that moves the slot base, leaves such rows. Likewise a
       table still issuing 256 frames after its own frame started reads
       rows of the frame that takes its tag, and frame order taken from
       8-bit tag differences is wrong for frames 128 or more apart.
     - Medium
     - Tags are compared only for equality. A frame start removes every
       ring row that carries the tag it hands out, unless a table that has
       not issued its last cell is bound to a frame with that tag; that
       frame then stores no row, since no table can bind to it (Ports and
       Registers, section 9). A row counts as older than the frame being
       received once a frame has started after it was stored, and every
       row counts as older than a bound frame that has not started.
     - faults (tag_wrap_first_row5_fillers_4px_rows,
       tag_wrap_first_row3_fillers_no_rows, held_table_264_frames)
   * - RM-5
     - A cell on row 1023, which no legal table holds, has next_row 0 and
       could match row 0 of the bound frame in the wrong slot.
     - Low
     - The next row never matches when it wraps to 0.
     - none
   * - RM-6
     - The slot base was defined from the frame before, which is wrong after
       frames ignored with enable 0, and counted a cut row without saying
       that only one with a word in the core counts.
     - Low
     - Ports and Registers, section 9, and the Specification, section 3.1,
       say both.
     - none
   * - RM-7
     - A pixel reset abandons a copy in the ring, but the register block
       still loads it and opens the window of reuse, so the first frame
       after the reset can take that copy again.
     - Low
     - Ports and Registers, section 8, says so.
     - none
   * - RM-8
     - The issue stage took the receiver's lead over the bound frame as a
       signed 8-bit tag difference. A table that binds after 128 or more
       tagged frames without a table then took the long-ended successor of
       the last bound frame and waited for rows never passed, and
       SKIPPED_FRAMES and DROPPED_ROWS were counted against the wrong
       frames. A lead counted in 16 bits and saturating still gave
       SKIPPED_FRAMES only 32,767 frames at a binding after more.
     - Medium
     - The lead is kept from frame starts and bindings, saturating at 3,
       since the binding and the count of drops need only -1 to 2. The
       frames passed over are counted apart from it modulo 2^32, as
       SKIPPED_FRAMES wraps. Drops are counted for the bound frame and its
       successor by the lead. A row older than the frame being received is
       released unless its frame is bound, since no later table can bind
       to it.
     - faults (long_pause_150_frames, long_pause_300_frames,
       skip_32800_frames)
   * - RW-1
     - A binding that skips frames while an earlier binding's skips are
       still being counted out lost that cycle's decrement, so
       SKIPPED_FRAMES read one too many. With the lead counted from frame
       starts, short frames can make the two meet.
     - Low
     - The cycle's decrement is kept when a new count is added.
     - faults (skip_overlap_200_frames)
   * - RW-2
     - In the cycle of a waiting table's frame start, drops were not
       counted for that frame, so a FIFO clear or pixel reset in exactly
       that cycle left SRC_HEIGHT - FIRST_ROW dropped rows uncounted.
     - Low
     - The frame start of a waiting table counts as bound for the count of
       drops.
     - none (the review's simulation)
