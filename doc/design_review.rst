.. ----------------------------------------------------------------------------
.. design_review.rst : HTP design review findings and their cover
.. ----------------------------------------------------------------------------

=====================
HTP design review
=====================

1. Scope
========

The architecture was reviewed against the requirements before design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets, clock and power plans and the design's own
hazards. Each finding below is a fault shown by a failing case. The plan was
then fixed, and the HTP specification holds the result. Findings R1 to R11
come from that review. Findings R12 to R15 came from a second reading of the
plan, R16 to R19 from writing the specification, and R20 onward from the
review of later floorplan and clock-tree changes (section 3). Of these, R29
to R32 cover the clock step of the ECO stage, R33 to R36 the clock
branch balancing option, and R37 to R43 the revised clock step of the ECO
stage. Findings R44 to R56 cover the designed clock tree and the gap between
the two middle lattice rows (section 4), R57 to R71 the tree designed
down to its leaves (section 5), R72 to R81 the tree balanced by
structure and its routing (section 6), and R82 onward the clock balance in
the patch step (section 7).

2. Findings
===========

Severity is serious where the dots or the ring traffic come out wrong, and
minor where a budget or a statement is off. The last column names the
testbench run (``test=NAME``) or flow step that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Back-to-back lines of 1,571 pixels need 786 reads and 786 writes of
       the error buffer, 1,572 port slots in 1,571 cycles. The queues run dry
       after a few lines, so lane 0 uses a missing word or a write is lost.
     - One idle ingress cycle after every odd-length line, made in the skid
       register. The write-behind flushes a half-filled word at a line end.
     - ``test=odd_lines`` against the model
   * - R2
     - serious
     - A lattice burst brings a word every 80 ns and the ring has no
       back-pressure. On a flat cyan page every lo macro is busy every
       cycle, so the request FIFO overflows in the first line.
     - Macro access only while the pixel domain is idle, judged on the ring
       side by a synchronized idle flag and again in the ``clk`` domain.
       Otherwise BUSY.
     - ``test=busy``: a write during a line is answered BUSY and changes
       neither the lattice nor the dots; a full-rate broadcast load between
       pages
   * - R3
     - serious
     - Pointers at 5 on both sides of a crossing FIFO, ``rst_n`` alone clears
       the ``clk`` side, so five old requests run again and the response
       side sees phantom entries. The ring side had no view of the pixel
       reset.
     - Reset states crossed both ways, both FIFO halves cleared together
       by a handshake, RESET status while the pixel domain is in reset.
     - ``test=reset``: each reset alone in mid-traffic, an access in the
       first cycle after each reset ends
   * - R4
     - serious
     - With lane 1 scheduled by cycle, a gap after pixel x makes lane 1 use
       a stale lane-0 error for x + 1, and waiting instead costs 16 cycles.
     - Lane 1 and the delay of lane 0's levels advance on lane 0's pixels.
       The bound is defined handshake to handshake on gap-free input, which
       gives 14.
     - ``test=gaps`` with gaps of one and two cycles; ``test=workload``
       figure ``latency_cycles``
   * - R5
     - serious
     - A registered ``dot_ready`` sends a word twice or halves the rate.
     - Outputs leave flip-flops, and ``dot_ready`` reaches the output
       register and FIFO pop through one gate.
     - ``test=stall`` with random ``dot_ready``; sign-off port timing at
       3.9 ns
   * - R6
     - serious
     - A 33-knot curve weights knot i + 1 by at most 7/8, so input 255 never
       reaches knot 32 and white takes 1/16 of node 14's ink.
     - Curves interpolate on ``v + v[7]``, 0 to 256.
     - ``test=stall`` on the curve edge vectors, with inputs 0, 248 and
       255 through every curve
   * - R7
     - serious
     - About 0.46 mm2 of logic follows the lattice and must fit in about
       0.63 mm2 east of it, 73% before scan, while the west holds 0.12 mm2 in
       0.28 mm2.
     - Region densities at most 65%, reported by the floorplan script
       after global placement, with the whole at 56%.
     - floorplan script in CI; congestion map of each placement
   * - R8
     - minor
     - Two macros are 833.28 um wide and four rows with two channels are
       905.36 um tall, so the block as first drawn overhung the core.
     - Lattice block 843.3 um wide and 905.4 um tall, flush with the
       core's north edge.
     - illegal-macro check of the flow in CI
   * - R9
     - minor
     - A 16-pixel line followed by a 2,048-pixel line reads errors for
       columns 16 to 2,047 from an older line or page.
     - The previous line's length is recorded, and columns beyond it read
       zero.
     - ``test=short_long`` against the model
   * - R10
     - minor
     - With a 6x6 matrix, 2,048 mod 6 = 2, so the pattern jumps at every
       seam between copies.
     - Column and row phase registers per copy, set over the ring.
     - ``test=phases`` against the model
   * - R11
     - minor
     - Lattice read energy was stated as halved against a width split. Four
       reads of 36 pJ against eight of 26.5 pJ is a third less.
     - Statement corrected.
     - none needed
   * - R12
     - serious
     - With a credit limit at the FIFO depth (32), a 10-cycle stall at the dot
       port leaves 10 words queued. Gap-free input then adds one word and
       removes one per cycle, so every later pixel takes 24 cycles against a
       limit of 15. A workload that never stalls measures 14.
     - Ingress pauses whenever more than 14 pixels were in flight, so the
       queue drains (specification section 3.2).
     - ``test=stall``: latency after a 10-cycle stall
   * - R13
     - serious
     - ``ring_rst_n`` alone clears the ring-side pointer at once. The pointer
       and the reset state cross through separate synchronizers and can
       arrive a cycle apart, so the ``clk`` side sees write 0 against read 5
       and repeats old writes. A 19.5 ns ``rst_n`` pulse can fall between
       two ring edges and be missed.
     - Pointers are cleared only inside a request and acknowledge exchange,
       whose request is set asynchronously by the reset and held until
       acknowledged (specification section 2.4).
     - ``test=reset`` with each reset alone and a 19.5 ns pulse
   * - R14
     - serious
     - A flat ink of 2 with T1 = 43 and L1 = 85 never prints. Truncated
       shares of an error of 2 are all zero, so nothing accumulates and the
       area stays blank, where one small drop in about 42 pixels is due.
       An arithmetic shift turns an error of -1 into four shares of -1.
     - The 7/16, 3/16 and 5/16 shares are rounded to nearest, and the 1/16
       share is the remainder, so the shares sum to the error. The
       remainder is outside the one-cycle loop.
     - ``test=light_tone`` against the model; the model's own check of the
       share sum for every error
   * - R15
     - serious
     - The idle check cannot see a page's first pixel accepted on the same
       edge that a macro request is taken, because ``rgb_ready`` falls only
       after that edge. The pixel then reads the lattice while the ring owns
       it.
     - ``rgb_ready`` is lowered first, and idleness is read again after one
       full cycle with it low. Otherwise BUSY (specification section 4.3).
     - ``test=busy``: the request swept across the first pixel's edge
   * - R16
     - minor
     - Input curve knots above 240 give index 15 with a non-zero fraction,
       which points outside the lattice.
     - Coordinates are limited to 240 before the split.
     - ``test=stall`` on the curve edge vectors
   * - R17
     - minor
     - A line shorter than the read-ahead distance could read an error buffer
       word before lane 1 of the same line has written it.
     - A line of fewer than 16 pixels is recorded with length zero, so the
       next line reads zero errors.
     - ``test=short_long`` (15-pixel line)
   * - R18
     - minor
     - A phase of N or more indexes beyond the matrix, and the plan gave no
       rule for marker faults (a start inside a line, a pixel outside a
       line, a line over 2,048 pixels).
     - A phase of N or more stores 0. Marker faults follow fixed rules and
       set a sticky status bit.
     - ``test=phases``, ``test=markers``
   * - R19
     - minor
     - A read burst at the ring rate would need the whole response buffered
       across the crossing, up to 256 bytes, because macro reads in the
       ``clk`` domain are slower than one byte per ring cycle.
     - A READ returns at most 8 bytes, held in the response FIFO before the
       RESPONSE starts.
     - ``test=memory`` reads every macro word

3. Floorplan and clock-tree changes
===================================

Commit 73ad9ec raised the pin channels' density caps and lowered the
placer's target, cut the rows next to the macro edges, shared tie cells
between neighbouring macro pins and made the clock tree's buffers smaller.
These changes were reviewed after they landed, together with a clock-tree
candidate that is not in the flow (``-macro_clustering_size 4
-macro_clustering_max_diameter 150 -no_obstruction_aware``). Each change was
worked through on the logs and databases of run r18 (the last full run),
run r19 (commit 73ad9ec to global route) and run r20 (run r19's placement
with the candidate tree), with the floorplan script, the router's own
reports and short read-only OpenROAD queries. Runs r19 and r20 have no
finished detailed route and no DRC, LVS, equivalence or sign-off run yet,
so no finding below rests on those checks.

Two later changes to the clock structure were worked through in the same
way. The clock step of the ECO stage (findings R29 to R32) was checked on
run r25's routed database before the stage and its database after it,
each with the stage's own extracted SPEF, timed with the typical, slow and
fast Liberty views of the cells and SRAMs. The clock branch balancing
option (findings R33 to R36) was checked on run r23's tree database against
run r22's, with placement parasitics, and on both runs' logs. Run r23
stopped in global route, so nothing routed exists with the option.

The revised clock step of the ECO stage (findings R37 to R43) counts only
the clock pins that it can mend, resizes ``sg13g2_buf_4`` leaves of SRAM
clock pins as well, and places a register's own buffer 20 um from the
register. It was checked on run r27's first ECO round, whose clock step is
the revised one except that it counted every pin over 0.2 ns at slow. The
routed database before the stage and the database after it were timed with
the stage's own extracted SPEF, at the typical corner with nominal
capacitance and at the slow and fast corners with the stage's scaled
copies, using the cell and SRAM Liberty views of each corner and the
functional constraints with propagated clocks. The clock skew script was
run at the typical corner on both databases, and the routed wires of the
new buffers' nets were read from the database after the stage. The
electrical buffer step was not in that round, so no finding below rests on
it.

The findings are listed below. Severity is serious where a sign-off check
stays or becomes missed, and minor where a margin, a document or a project
check is off. It is none where the case was worked through without a
fault, and open where the deciding figures are not yet in. Slews are at the
typical corner, where the sign-off clock slew limit of 150 ps applies, and
places are in um of the core.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case or concern
     - Fix or recommendation
     - Covered by
   * - R20
     - none
     - Caps of 50% and a placer target of 0.7915 (0.821 before) could let other
       units crowd the pin channels, as in run r11. The floorplan script on the
       placed databases of runs r18 and r19 gives the channels 9.9% and 11.7%
       against 17.8% and 17.3%, the east region 63.9% against 62.1% and the
       south-west band 60.7% against 60.5%, all within 65%. Counted on the
       global-route databases over 50 um bins with at least a quarter of their
       area free of macros, bins at 90% or more fell from 126 to 47 and bins at
       80 to 90% from 178 to 168. Run r19's global route has no overflow. No
       fault was found.
     - None needed. Global placement took 314 s against 112 s at 8 threads
       (1,658 iterations against 1,143) and its wirelength rose from 1.718 to
       1.793 m, which adds about 3.4 minutes to the placement step of CI.
     - floorplan script in CI; global route of each full run
   * - R21
     - none
     - The row cut must clear rule NW.b1 (1.8 um of PWell) for either row
       orientation. In run r19's floorplan database the first row lies 5.22 um
       off the b0/b1 lo pin edge, 4.30 um off b0/b1 hi, 6.14 um off b2/b3 lo
       and 3.38 um off b2/b3 hi, against 1.44, 0.52, 2.36 and 3.38 um in run
       r18, and 3.74 um off the error buffer in both. A cell NWell that faces
       the macro then leaves at least 3.38 - 0.39 - 0.225 = 2.77 um of PWell,
       and 2.42 um would be the least cut that works for every orientation. The
       cut removes 12,904 um2 of rows, three of them in the pin channels (about
       9,700 um2) and one under the back blockage of the b2/b3 hi row. No fault
       was found by geometry.
     - None for the flow. The comment in ``flow/tapcell.tcl`` gives one marker
       per R0 row, where run r18 had one per R0 macro, and the run r18 record
       puts all 13,000 um2 in the pin channels. Both statements need
       correcting.
     - sign-off DRC of the next full run, which alone shows the four NW.b1
       markers of run r18 gone
   * - R22
     - minor
     - The HTP specification (section 6.2) and the HTP memory map (section 2)
       still say that no keep-out lies along a pin edge. The floorplan script's
       keep_outs item asks in its comment for rows right up to the pin edge but
       tests only placement blockages there, and it passes run r19, where every
       lattice pin edge has lost its first row. Failing case: run r19's placed
       database with every row within 40 um of a macro edge cut (the platform's
       default halo, which the floorplan excludes) has no row left in channel
       1, and the script still passes keep_outs and both channel densities.
     - State the 2.5 um row cut and its NW.b1 reason in both documents. The
       keep_outs item measures the first row off each pin edge, fails beyond
       2.5 um plus one row height (6.28 um) and is seen to fail once on the 40
       um copy.
     - floorplan script in CI, once changed
   * - R23
     - none
     - The SRAM pins are 0.26 um Metal2 squares on the pin edge, so the cut
       could change how they are reached. The router's pin access on run r19's
       global-route database gives the same macro figures as in run r18 (5,462
       access points, 4,293 valid and planar, no pin without access). In run
       r18's router report the lattice pin edges whose first row stood 0.52 to
       2.36 um away held 68 to 79 markers within 6 um of the edge, against 17
       at the b2/b3 hi edge with its row 3.38 um away, so the cut is expected
       to help there. No fault was found.
     - None. Run r19's detailed route had not finished, so its markers along
       the pin edges are not yet known.
     - router report of run r19
   * - R24
     - none
     - A tie cell shared by up to 8 macro pins could break the fanout or
       capacitance limits, lengthen the tie nets into antenna trouble, or part
       the netlist from the layout. In run r19's global-route database the
       1,096 macro tie nets of run r18 have become 147 (129 with 8 loads, one
       with 7, eight with 6 and nine with 1), so none exceeds the kit's fanout
       of 8. The largest load is 74 fF (eight BIST pins of the error buffer,
       slow corner, global-route parasitics) against the library's 300 fF. The
       tie nets' total length fell from 60,248 to 8,349 um and the farthest pin
       from 500 to 86 um, because a tenth of run r18's single tie cells sat
       over 200 um from their pins. No tie net of run r19 is routed above
       Metal3 (run r18 used Metal4 and Metal5), and no antenna diode sits on a
       tie net in either run. Each shared net joins pins of one macro that the
       synthesized netlist already drives from one tie cell, and the flow's
       database is flat, so the netlist written for equivalence and LVS holds
       the same connections as the layout. No fault was found.
     - None needed.
     - sign-off equivalence, LVS, antenna and electrical checks of the next
       full run
   * - R25
     - minor
     - In run r19 one ``sg13g2_buf_4`` leaf in the middle of channel 1, at
       (417, 947), drives the clock pins of the b0/b1 lo and b0/b1 hi macros,
       each about 250 um away, where run r18 had an ``sg13g2_buf_8`` at the
       same place. The slew at these pins rises from 0.112 to 0.135 ns with
       global-route parasitics, 15 ps under the limit, and the placement
       estimate is 0.180 ns.
     - Feed the macro clock pins from leaves beside them, as the candidate tree
       does (two leaves 35 to 38 um from the pins, 0.067 ns at placement in run
       r20), or keep ``sg13g2_buf_8`` for the leaves of the macro tree.
     - sign-off clock slew check of the next full run
   * - R26
     - minor
     - The input of ``sg13g2_buf_4`` has 0.3146 um2 of gate against 0.7254 um2
       for ``sg13g2_buf_8``, so a long branch into buf_4 leaves carries more
       than twice the antenna ratio. Global route's antenna repair in run r19
       put four diodes on ``clknet_4_2_0_clk_regs``, a branch with about 1,450
       um of route guides from (836, 490) into channel 2, the south-west band
       and the east region. Run r18 had no diode on a clock net. OpenSTA on run
       r19's global-route database counts the diodes and reports a fanout of 11
       on that branch buffer against the kit's 8, and the diodes load a clock
       net.
     - Keep diodes off the tree, with a repeater where such a branch turns
       round the lattice block's east end or with ``sg13g2_buf_8`` leaves on
       branches that long. The fanout is read in the next sign-off run.
     - sign-off antenna and electrical checks of the next full run
   * - R27
     - serious
     - None of the changes removes the open clock slew miss. A level-4 branch
       buffer still drives a lone register across the lattice block. In run r19
       ``clkbuf_4_1_0_clk_regs`` at (790, 467) drives
       ``u_lattice_banks/ring_owns`` at (446, 490) over about 2,200 um of route
       guides, at 0.318 ns with global-route parasitics. On the same basis run
       r18 had 25 clock pins over 0.150 ns (worst 0.326 ns at
       ``u_lattice_banks/out_sol``, which its sign-off run measured at 0.173 ns
       extracted) and run r19 has one.
     - A buffer placed beside such a register by the step after the tree would
       bound its wire. No fix is in commit 73ad9ec.
     - sign-off clock slew check, clocks row of ``signoff/pending``
   * - R28
     - open
     - The candidate tree's gains (register arrivals spread over 0.631 ns
       against 0.786 ns, 276 hold endpoints against 375) were measured with
       placement parasitics, which draw straight wires over the lattice rows
       where only Metal5 runs, east to west. Without obstruction awareness the
       branch buffers ``clkbuf_4_0_0_clk_regs`` and ``clkbuf_4_1_0_clk_regs``
       move from x 790 to x 388 inside channel 2, and the tree nets with pins
       on both sides of a lattice row rise from 6 (run r19) to 10 (run r20).
       ``clkbuf_4_1_0_clk_regs`` reaches both channels, the south-west band and
       the east region, so its wires must go round the block's east end, about
       455 um each way, which placement parasitics leave out. The candidate's
       worst clock pin is then ``u_lattice_address/out_valid`` at (863, 485),
       fed by that buffer from (388, 467) at 0.179 ns with placement
       parasitics, so the hazard of R27 moves rather than goes. At global
       route, run r20 began hold repair with 226 violating endpoints (worst
       -0.283 ns, total -2.270 ns) against 136 in run r19 (-0.067 ns, -0.356
       ns). Its repair was stopped from outside after more than 24 minutes,
       with 141 hold buffers in and the worst hold still at -0.035 ns
       (``lattice_b1_hi`` pin ``A_DIN[24]``) since its 40th iteration, where
       run r19's repair ended at +0.050 ns after 617 s and 128 buffers. The
       candidate is therefore not borne out at global route.
     - Keep the candidate out of the flow until a global route with it closes
       hold in a time close to run r19's, with clock slew and setup judged on
       the same database. Run r17 with the same option needed 48 minutes of
       hold repair at global route. A run with the macro clustering alone would
       separate the short macro leaves from the moved branch buffers.
     - a completed global route with the candidate; sign-off of the full run
       that adopts it
   * - R29
     - serious
     - The half-way buffer for ``u_ingress/line_count[6]`` does not bound
       its wire. The register at (12.0, 249.5) hangs 985 um from
       ``clkbuf_4_0_0_clk_regs`` at (785.8, 461.2). The half-way point
       (398.9, 355.3) lies on ``lattice_b2_hi`` (x 0 to 416.6, y 266.4 to
       457.8), so detailed placement moved ``eco_clock_buffer_17033`` 105.8
       um north to (398.9, 461.2), on the far side of the macro from the
       register. The buffer then drives about 600 um across the macro. The
       pin stays at 161 ps (160 ps before), and its clock arrives 267 ps
       later. The step reads no slew after its changes, so the miss is not
       reported by it.
     - Place the buffer on a legal site on the register's side of any macro
       in between, near the register rather than half-way, and read the
       typical slew of every targeted pin again after the step.
     - sign-off clock slew check, clocks row of ``signoff/pending``
   * - R30
     - serious
     - Skipping the SRAM clock pins leaves four of them over the limit.
       ``clkbuf_leaf_3_clk`` (``sg13g2_buf_4``) at (415.7, 945.0) drives
       the clock pins of ``lattice_b0_lo``, ``lattice_b0_hi``,
       ``lattice_b1_lo`` and ``lattice_b1_hi`` at 186 to 187 ps after the
       ECO (191 to 192 ps before), 311 ps at the slow corner. The reason
       given in the script does not hold. Resizing the leaf adds no stage,
       and in the SRAM Liberty at slow the clock-to-output delay rises with
       clock slew (6.447 ns at 0.107 ns, 6.494 ns at 0.350 ns, 10 fF load).
       These macros have the least read slack of the nine at slow after the
       ECO (``lattice_b0_lo`` 0.031 ns, ``lattice_b0_hi`` 0.050 ns, the
       others 0.337 to 1.191 ns).
     - Resize leaves that drive SRAM clock pins to ``sg13g2_buf_8`` as for
       registers, and include those pins in the slew check of the step.
     - sign-off clock slew check; sign-off setup on the lattice read path
   * - R31
     - none
     - The 0.2 ns slow-corner threshold could miss pins over 150 ps at the
       typical corner. On the database before the ECO the ratio of slow to
       typical slew at register clock pins over 80 ps is 1.40 to 1.66
       (median 1.60), so 0.2 ns at slow matches 120 to 143 ps typical. Both
       register pins over 150 ps (``u_lattice_banks/ring_owns`` at 235 ps,
       ``u_ingress/line_count[6]`` at 160 ps) were among the 31 selected.
       The other 29 were at 124 to 141 ps. No fault was found.
     - None needed. The threshold errs on the safe side, at the cost of
       changing 29 pins that were within the limit.
     - none needed
   * - R32
     - none
     - The resizes and buffers move clock arrivals at the typical corner.
       The 26 registers on the four resized leaves come 59 to 73 ps
       earlier. ``input_curve[0].knot_register[22].value[4]`` comes 71 ps
       later behind its own buffer, 142 ps after its former leaf neighbours,
       and ``ring_owns`` comes 184 ps later. The spread of ``clk`` changes
       from 0.611 to 0.613 ns, set by other pins. At the fast corner with
       the 5% derates, the least hold slack into or out of the 31 registers
       is 0.050 ns after the ECO (paths from
       ``input_curve[2].knot_register[27].value[6]``, 0.102 ns before). The
       least setup slack at slow is 1.551 ns. The resized leaves drive 6 to
       8 pins and each new buffer drives one, so no clock net exceeds the
       fanout of 8. No antenna diode is on a clock net before or after the
       ECO, and the stage's antenna check ended at 0 nets. No fault was
       found.
     - None needed.
     - sign-off timing, electrical and antenna checks
   * - R33
     - minor
     - The balancing target is a branch mean, but the ungated registers'
       tree is delayed as one branch although it holds the latest registers.
       The target is 3.039 ns at slow (``u_curve_green/segment_gate``). The
       ungated tree's mean lies below it, so ``clkbuf_regs_0_clk`` gets two
       stages (``clkbal_396229``, ``clkbal_406230``, 0.249 ns). Its 76
       latest registers at the west edge move from 2.938 to 3.099 ns in run
       r22 to 3.134 to 3.286 ns in run r23. The latest pin
       (``u_lattice_address/out_sop``, 3.286 ns) then sets the remaining
       spread of 0.503 ns.
     - Delay no root whose latest sink already lies at or past the target,
       and give the west leaves their own feed from the trunk before any
       balancing.
     - clock skew script at slow on the tree database
   * - R34
     - minor
     - The 0.1 ns per stage is not what the chains give. In run r23's 137
       chains of ``sg13g2_buf_4`` a stage takes 0.128 ns at slow (median,
       0.119 to 0.198 ns), 0.080 ns at typical and 0.054 ns at fast. Stages
       are counted as floor(lag / 0.1), so a branch 0.50 ns early gets five
       stages, 0.64 ns at slow. At fast a stage keeps 0.42 of its slow
       delay, while the tree's insertion delay keeps 0.46 to 0.50 (run r22:
       0.995 against 2.170 ns, 1.557 against 3.099 ns). The ``clk`` spread
       at fast is 0.292 ns against 0.135 ns, 2.2 times the budget, where at
       slow it is 1.7 times (0.503 against 0.300 ns).
     - Count stages from the delay of the chosen cell at its own load, and
       judge the result at the fast corner as well as at slow.
     - clock skew script at slow and fast on the tree database
   * - R35
     - minor
     - Chains at a gate stay at the gate (the five-stage chains spread over
       at most 20 um), but the leaf pass places its chain at the mean of
       the instance origins, which for a macro is a corner, not its clock
       pin. For ``lattice_b2_hi`` and ``lattice_b3_hi`` (MX, clock pins on
       the top edge at y 457.8) the chain ``clkbal_2696459``,
       ``clkbal_2706460``, ``clkbal_2716461`` is placed at (205.4 to 213.1,
       249.5), below the macros, while its driver ``delaybuf_65_clk`` is at
       (432.5, 461.2). Both wires cross the 191 um of the macro, where only
       Metal5 runs. The last stage takes 0.227 ns with placement
       parasitics, and the two macro clocks move from 2.605 and 2.601 ns to
       3.158 and 3.188 ns at slow.
     - Place leaf chains at the mean of the clock pin positions, and keep
       them off macro footprints.
     - clock skew script on the tree database
   * - R36
     - open
     - The run r23 record's account of GRT-0116 fits the log, but one
       difference from run r22 is left out. Run r23's hold repair at global
       route gave 10 GRT-0304 warnings ("Fail to restore routing segments
       from guides") on five signal nets (``u_config_regs/_04021_``,
       ``u_config_regs/_06463_``, ``u_error_buffer/queue_head_d``,
       ``u_ring_bridge/_0262_``, ``u_ring_bridge/_0264_``) just before the
       failing incremental pass. Its setup repair also removed 2 buffers.
       Run r22's log has neither. The first global route had no overflow in
       either run (demand 457,802 against 455,074). It is not shown that
       these nets cause the congestion, because the failing pass wrote no
       congestion report and no database.
     - Run global route on run r23's tree database with congestion allowed
       in the incremental pass, so that the congested area is written.
     - a completed global route with the option
   * - R37
     - none
     - Every pin that the step targeted must end under the limit. Of the 35
       pins it selected, the 29 register pins that it changed are at 24.8
       to 78.5 ps after the round (127.0 to 235.0 ps before). The clock
       pins of
       ``lattice_b0_lo``, ``lattice_b0_hi``, ``lattice_b1_lo`` and
       ``lattice_b1_hi`` on ``clkbuf_leaf_3_clk``, now ``sg13g2_buf_8``,
       are at 101.5 ps (190.9 to 192.2 ps before), 166 ps at slow (319 to
       320 ps before). No register or SRAM clock pin of the block is over
       150 ps after the round, and the highest is
       ``u_tetra_interp/stage_sol[1]`` at 130.7 ps. No fault was found.
     - None needed.
     - sign-off clock slew check for the register pins
   * - R38
     - serious
     - The SRAM leaf resize costs setup at the SRAM inputs, which the step
       does not judge. At slow, the path from ``u_curve_blue/out_value[7]``
       to ``lattice_b0_lo`` pin ``A_MEN`` goes from +0.405 to -0.183 ns. The
       capture clock arrives 0.100 ns earlier (12.636 against 12.536 ns),
       and the SRAM setup time rises from 0.279 to 0.419 ns because the
       clock slew at ``A_CLK`` falls from 0.316 to 0.164 ns. In the SRAM
       Liberty at slow the ``A_MEN`` setup falls as the clock slew rises
       (fall constraint 0.365 ns at 0.192 ns of clock slew and 0.224 ns at
       0.350 ns, data slew 0.107 ns). The other 0.349 ns comes from the
       data path, where ``u_lattice_banks/_720_`` (``sg13g2_nand2_1``) now
       drives 0.281 pF at 2.600 ns of slew with 2.040 ns of delay, against
       0.249 pF and 1.812 ns before. Without the 0.240 ns from the clock the
       path would meet by about 0.06 ns. The read side gains (from
       ``lattice_b0_lo`` ``A_CLK`` to the capture flops, -0.505 ns before
       and +0.301 ns after), so the resize itself is wanted.
     - After resizing a leaf of SRAM clock pins, time setup at slow into
       those SRAMs and repair their input paths in the same round. The
       ``u_lattice_banks`` drivers that the stage's log shows over their
       slew limit after routing (``_720_``, ``_647_``, ``_649_``) need a
       stronger cell or a repeater.
     - sign-off setup at slow on the lattice enable path
   * - R39
     - minor
     - The three new buffers land where intended, on the register's side.
       ``u_config_regs/eco_clock_buffer_07075`` is at (721.4, 3.8), 19.7 um
       from ``input_curve[0].knot_register[22].value[4]`` at (701.8, 3.8)
       with 9.4 um of wire, and 302.7 um (Manhattan) from its leaf at
       (1016.6, 11.3), whose net is 510.1 um long. No macro is near.
       ``u_ingress/eco_clock_buffer_17076`` is at (25.0, 245.7), 5.3 um of
       wire from ``u_ingress/line_count[6]`` at (12.0, 249.5), both below
       ``lattice_b2_hi`` (lower edge y 266.4), and 976.1 um from
       ``clkbuf_4_0_0_clk_regs`` at (785.7, 461.1). Its branch net is
       1,210.0 um on Metal1 to Metal4, so it goes round the block's east
       end rather than over the macro. ``u_lattice_banks/eco_clock_buffer_27077``
       is at (456.5, 483.8) in channel 2, 8.4 um of wire from
       ``u_lattice_banks/ring_owns`` at (437.8, 483.8), and 432 um from
       ``clkbuf_4_1_0_clk_regs`` at (862.0, 457.4). For every register of
       the block, the point 20 um towards its clock driver lies off every
       macro, and 33 registers are over 300 um from their driver in the
       database before the round. The script,
       however, says the buffer is placed on the register's side of any
       macro between them, and it tests no macro. A register within 20 um
       of a macro edge, with its driver across that macro, would get a
       point on the macro, as in R29.
     - Test the point against the macro footprints and their halos, and
       step back towards the register when it falls inside one, or reword
       the comment to what the code does.
     - none needed for run r27
   * - R40
     - none
     - The resizes and buffers move clock arrivals at the typical corner.
       The 26 registers on the four resized register leaves come 51 to 71
       ps earlier, and the four SRAM clocks 63 to 66 ps earlier (1.851 ns).
       Against the median of the registers within 40 um, the
       ``input_curve[2]`` sinks move from -41 to +8 ps to -117 to -62 ps.
       The buffered registers come later: ``line_count[6]`` by 173 ps (330
       ps before its neighbours, now 170 ps), ``ring_owns`` by 179 ps (51
       ps before them, now 127 ps after) and
       ``input_curve[0].knot_register[22].value[4]`` by 45 ps (now 176 ps
       after them). The ``clk`` spread changes from 0.611 to 0.616 ns, set
       by other pins, and the SRAM clocks' spread from 0.232 to 0.162 ns.
       With the 5% derates, the least hold slack at fast into or out of
       the 31 registers is 0.039 ns, from
       ``input_curve[2].knot_register[27].value[6]`` to the ``SCD`` pin of
       ``input_curve[0].knot_register[31].value[6]`` (0.102 ns before).
       The least setup slack at slow into or out of them is 2.319 ns. The
       hold misses at slow that remain after the round (worst -0.06 ns,
       ``u_ingress/skid_*``) were there before (-0.09 ns) and are on none
       of these paths. No fault was found on the register paths.
     - None needed.
     - sign-off timing at slow and fast
   * - R41
     - none
     - The step's filter could leave out pins over the limit. In run r27
       it leaves out two pins over 0.2 ns at slow, both on
       ``clkbuf_4_2_0_clk_regs`` (``sg13g2_buf_8``):
       ``u_tetra_interp/stage_sol[1]`` (209.8 ps at slow, 130.7 ps
       typical) and ``u_lattice_address/out_valid`` (201.5 ps, 121.7 ps).
       Both are within the limit. Clock pins over 150 ps remain where no
       register pin is counted: the inputs of
       ``eco_clock_buffer_27077`` (252 ps) and ``eco_clock_buffer_17076``
       (198 ps), the leaf inputs on ``clknet_4_1_0_clk_regs`` (340 to 375
       ps) and ``clknet_4_0_0_clk_regs`` (203 to 211 ps), and the clock
       gate ``u_lattice_banks/capture[0].capture_gate`` (151 ps). The new
       buffers hang at the far end of these branch nets, so the long wires
       of R27 are still there and only the register has left them. No
       fault was found.
     - None needed.
     - sign-off clock slew check
   * - R42
     - minor
     - Sign-off's clock slew check does not cover the SRAM clock pins, as
       R30 assumes. It counts only clock pins that are not on a macro, so
       a slow SRAM clock is seen only through setup and hold at the SRAM
       pins (R38) and the step's own log.
     - Name the step's slew lines after routing as the cover of the SRAM
       clock pins in R30, and keep the SRAM pins in that list at 0.2 ns at
       slow.
     - the ECO stage's log after routing
   * - R43
     - minor
     - The constant split names its nets after the old instance, with its
       hierarchy, so the 12 nets ``eco_tie_net_0_u_threshold_matrix/_08870_``
       to ``eco_tie_net_11_...`` hold a slash. Read back from the stage's
       own SPEF they are not found (STA-1650 on every read), so they are
       timed without wire parasitics, in the stage's timing after routing
       and in any run that reads that SPEF.
     - Name the tie cells and nets without the hierarchy separator, and
       check that the SPEF reads back without STA-1650.
     - the ECO stage's log; sign-off electrical checks

4. Designed clock tree and macro gap
====================================

The change builds the upper levels of both clock trees by script. The clock
gates are placed with their registers, the registers on no gate get leaves
of their own, drivers of at most 8 loads are built level by level up to one
driver a region, and repeated feeds join each region to its clock port. The
tree builder then makes only the trees below the gates, and buffer pads are
added bottom up until the branches meet. The change also sets the two middle
lattice rows 7.56 um apart and adds a check of the gaps between macros.

The change was worked through on its clock tree step's database and log.
The step was run again during the review, after density caps were added at
the pin channels' mouths, and every figure below comes from that second
database. It was timed in read-only OpenROAD sessions at the slow, typical
and fast corners, with the ORFS platform's standard-cell Liberty, the kit
view's SRAM Liberty (-55 C at the fast corner), placement parasitics from the
project's layer resistance and capacitance, and the flow's functional
constraints with propagated clocks and the 5% derates. The clock skew script
was run at all three corners. The floorplan check was run on the change's
placed database and on three edited copies of it, with two lattice macros
abutting, with the error buffer touching a lattice macro at one corner, and
with it 1 um off that corner diagonally. The build step of the clock tree
script was replayed twice in memory on the step's placement database, and
once more together with the tree builder, to see where each cell lands.
Nothing was routed or extracted, the kit's DRC deck was not run on the gap,
and shift-mode timing, IR drop and the ECO stage were not run on the new
tree, so no finding below rests on them. The clock tree script was still
being revised while the review ran. The findings hold for the script that
built the database above. Its later revisions (gates split into branches
where their registers lie on both sides of a lattice row, spans on the
designed levels, five pad rounds with placement between them) were not
worked through.

The findings are listed below, with severities as in section 3. Slews are at
the typical corner and places in um of the core. Arrivals are without the
derates, as the clock skew script reads them, except where a timing path is
quoted.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case or concern
     - Fix or recommendation
     - Covered by
   * - R44
     - none
     - A register leaf in pin channel 1 was traced from each port.
       ``u_lattice_banks/ring_owns`` at (163.7, 929.9) hangs from the
       ``clk`` root at (849.6, 0.0), six pads and two feed repeaters at x
       853 to 866 east of the lattice block, the channel 1 region driver at
       (660.5, 926.1), seven pads and a level driver at x 162 to 171 in the
       channel, and a leaf of its own at (175.7, 926.1). No driver sits on
       a macro or its halo. The worst slew on the path is 0.107 ns, at the
       first pad on the 838 um root net, and the register sees 0.023 ns. It
       arrives at 1.616 ns against 1.519 to 1.674 ns for all ``clk`` pins.
       The ``ring_clk`` register ``u_ring_node/send_index[7]`` at (63.4,
       952.6) hangs from its root at (922.1, 1152.9), one repeater at
       (801.6, 948.8), the region driver at (461.3, 945.0) and two levels,
       with 0.077 ns at most on the path, 0.039 ns at the register, and
       0.651 ns against 0.558 to 0.652 ns. The long wire to ``ring_owns`` of
       R27 is gone. No fault was found.
     - None needed.
     - sign-off clock slew check
   * - R45
     - minor
     - The script says that a designed net longer than 400 um gets
       repeaters, but only the feeds from the ports do. Above the leaves
       the levels are split by count alone, so 25 of the 288 designed nets
       are over 400 um (half perimeter), and 7 of them have a load over 150
       ps. The longest are ``htp_clk_east_gates_3_l1`` (1,405 um, 8 loads,
       0.252 ns) and ``htp_clk_east_gates_2_l2`` (1,397 um, 0.258 ns). In
       pin channel 2 the region driver at (708.5, 476.3) reaches the leaves'
       driver at the channel's west end over 758 um, and the first pad there
       sees 0.164 ns. Ten pads follow in series before the leaf of
       ``in_flight[0]`` at (51.8, 476.3), which itself sees 0.055 ns and
       arrives at 1.636 ns. These nets set the latest pins at the fast corner
       (R51).
     - Bound the span of every designed level, or repeat every designed net
       as the feeds are. The spans of the revision under way (240 um at the
       first level, doubling at each) need the same count on its database.
     - clock-budget, through R51; sign-off clock slew check for the
       registers below
   * - R46
     - serious
     - The tree builder moves the clock gates that the script has placed. In
       a replay of the step on its placement database, 95 of the 96 gates
       moved during the tree builder, 6 of them onto a lattice macro, from
       which detailed placement pushed them to the nearest row. The script
       puts ``u_tetra_interp/product_gate`` at (876.8, 363.3), east of the
       lattice block with 132 of its 176 registers, and classes it under the
       east region's ``gates_3`` level driver at (1089.1, 325.1). The tree
       builder moves it to (661.4, 346.1) on ``lattice_b3_hi``, and it ends
       at (661.4, 241.9) in the south-west band, with no pads, on the level
       driver's net of 8 loads and 1,405 um. Its CLK pin sees 0.214 ns, and
       its tree builder leaf ``clkbuf_5_9_0`` at (649.0, 241.9) drives
       ``product[10]`` at (1091.5, 347.8) over 673 um, at 0.178 ns.
     - Place the gates on legal sites where the script wants them and hold
       them FIRM through the tree builder, then release them. In the replay
       with the gates FIRM, none of the 96 moved.
     - sign-off clock slew check; the ECO stage's clock step log
   * - R47
     - serious
     - A gate whose registers lie on both sides of a lattice row gets a tree
       across the row. ``u_lattice_banks/side_gate`` has 79 registers, 14 in
       channel 2, 14 in the south-west band and 49 in the east region. The
       middle of them, (743.3, 445.6), lies on ``lattice_b3_hi``, so the
       script puts the gate beside the nearest register in channel 2, and it
       ends at (509.3, 453.6) after the tree builder. Its leaf
       ``clkbuf_4_1_0`` at (585.1, 453.6) drives ``out_fractions[5]`` at
       (13.0, 192.8) across ``lattice_b2_hi`` over 853 um, at 0.287 ns, the
       worst register clock pin of the block. 17 of the 96 gates have
       registers in more than one region, and the database has 66 clock pins
       over 150 ps, 36 of them register clock pins, all with placement
       parasitics.
     - Build a branch for each side of the row, as the revision under way
       does, and measure its slews on a new database. Sharing a gate between
       two sides of a lattice row should be the exception, stated with its
       reason in the specification.
     - sign-off clock slew check; the ECO stage's clock step log
   * - R48
     - none
     - Moving a gate to its registers can lengthen its enable path. At slow,
       ``product_gate`` keeps 6.744 ns of setup slack on ``GATE`` and 2.228
       ns on ``SCE``, and the least ``GATE`` slack of all 96 gates is 1.318
       ns (``u_config_regs/spare_gate``). ``SCE`` paths did fail before the
       step's repair, worst ``u_config_regs/select_gate`` at -1.994 ns, and
       the least after it is 0.133 ns (``input_curve[0].gate``). They are
       timed at the pixel clock only because the flow's constraints leave
       ``scan_en`` free, with its input delay counted from a register clock
       at 2.609 ns while the gate's clock arrives at 1.352 ns (path figures).
       The mode constraints hold ``scan_en`` constant (0 in functional mode,
       1 in shift), so sign-off does not time this path. No fault was found
       on the functional enables.
     - None needed.
     - sign-off setup at slow on the ``GATE`` pins
   * - R49
     - serious
     - At slow, the path from ``u_config_regs/macro_claim`` to
       ``lattice_b1_lo`` pin ``A_ADDR[7]`` has -0.204 ns of setup slack. The
       launching clock arrives at 2.589 ns through the east region's leaves
       and the SRAM clock at 2.379 ns through the channel 1 feed, the two
       share only the root (0.018 ns of pessimism removed), and the SRAM's
       setup time is 0.687 ns. Without derates the SRAM clock is the later
       one (2.504 against 2.466 ns), so the 0.21 ns comes from the derates
       on two separate branches of about 2.4 ns. The data path takes 10.1 ns
       through ``sg13g2_buf_1`` fan-out with slews up to 1.56 ns. Five of the
       eight lattice SRAMs miss input setup at slow (-0.20 to -0.05 ns), and
       the step's repair stopped at -0.190 ns with 8 endpoints left. Read
       paths keep 0.75 to 1.56 ns at slow, hold into the SRAMs at fast is
       0.00 (``lattice_b1_hi``) to 0.09 ns, and hold out of ``A_DOUT`` is
       2.28 ns or more.
     - Repair the lattice address and enable fan-out before the tree step,
       as R38 asks, and give the pads a target for the SRAM clocks no earlier
       than their launching registers, so that the derates do not take the
       input margin.
     - sign-off setup at slow on the lattice input paths
   * - R50
     - minor
     - The clock skew script removes the derates, so a hold check sees more
       skew than the budget is held to. On the scan link from
       ``u_error_buffer/head_word[42]`` to ``g_pending[1].data[44]`` at
       fast, two neighbours on the ``head_gate`` and
       ``g_pending[1].pending_gate`` branches, the clocks arrive at 1.070
       and 1.165 ns without derates (0.095 ns, within 0.135 ns) and at 1.016
       and 1.224 ns with them. Less 0.032 ns of common path pessimism, the
       check sees 0.176 ns. The branches part at the east region driver
       (0.320 ns), and the capture side carries 4 pads. Hold slack is 0.000
       ns with derates (reported as violated) and 0.086 ns without. The
       step's log ends at +0.050 ns, read without estimating parasitics
       again after its last detailed placement. The step's own skew line
       reads derated late arrivals (0.263 ns at slow), where the clock skew
       script reads 0.254 ns.
     - Report the derated skew after pessimism removal next to the plain
       one and hold the budget to it, or take the derates' share out of the
       budget. Put pads where they are common to more pins, and estimate
       parasitics before the step reports its slack.
     - clock-budget, once changed; sign-off hold at fast
   * - R51
     - serious
     - The clock skew script gives ``clk`` 0.254 ns at slow, 0.155 ns at
       typical and 0.161 ns at fast, where the budget is 0.135 ns, so
       clock-budget fails. ``ring_clk`` is at 0.128, 0.093 and 0.077 ns. The
       pads are judged at slow only, and the rounds stop at the cap of three
       while pads are still going in (255, 65 and 41, 361 in all, at most 15
       in series, in front of the error buffer). The step's log gives 0.195
       ns after the third round and 0.263 ns once the pads were legalized,
       with no round after that. A pad takes 0.103 to 0.106 ns at slow and
       0.044 ns at fast, against the 0.12 ns that the script counts. At fast
       the latest pin is ``u_pixel_reset_sync/capture`` (1.188 ns), behind
       13 pads and the designed nets of 755 and 880 um of R45, and the
       earliest is ``input_curve[0].knot_register[21].value[7]`` (1.028 ns).
     - Judge each round at fast as well as slow, count stages from the
       measured pad delay, legalize before each round, and report when the
       cap ends the rounds with pads still going in. Bounded nets (R45) and
       fixed gates (R46) leave less to pad.
     - clock-budget
   * - R52
     - none
     - ``ring_clk`` got no pads in any round and meets its budget at every
       corner. The two stages of each synchronizer sit on one leaf or on
       neighbouring leaves (``idle_sync`` 78 um apart, 0.922 and 0.940 ns at
       slow with derates). Stage to stage, setup slack at slow is 8.63 ns or
       more on ``clk`` and 18.91 ns or more on ``ring_clk``, and hold at fast
       0.15 ns or more. The crossing paths keep 7.54 ns or more against their
       bound of one ``clk`` period. No fault was found.
     - None needed.
     - sign-off timing and clock-domain crossing checks
   * - R53
     - none
     - The gap between the back edges of the b0/b1 hi and b2/b3 lo rows runs
       from y 711.56 to 719.12. In the floorplan database no row lies within
       5 um of it, the back halos of both rows cover it as hard blockages,
       and only the 22 TopMetal1 straps cross it, with no Metal5 strap. No
       cell is in it after the tree step. The SRAM's Metal2 obstruction
       reaches 0.025 um from its back edge, so facing Metal2 stands 7.61 um
       apart against the 0.21 um of rule M2.b. With the NWell 0.225 um past
       the macro edge that the specification gives, the two NWells stand
       7.11 um apart against the 1.8 um of NW.b1. After global placement the
       south-west band, now 7.56 um lower, is at 60.8% and the east region
       at 62.6%, within 65%. A copy with ``lattice_b2_lo`` moved to abut
       ``lattice_b0_hi``, as the new planted fault does, fails the gap item
       at 0.000 um. No fault was found by geometry.
     - None for the flow. The kit's deck on the next routed layout shows
       whether the 1,297 M2.b markers of record r26 are gone.
     - sign-off DRC
   * - R54
     - minor
     - The gap item skips every pair of macros that overlap in neither x nor
       y, so it passes a pair that touches at a corner or stands diagonally
       closer than 7.56 um, although the kit's deck measures M2.b in every
       direction. With the error buffer moved to touch ``lattice_b1_lo`` at
       (843.28, 1171.80) the item passes ("closest 7.560 um"), and it passes
       with the error buffer 1 um off that corner as well, while the place,
       keep-out and pin items fail. The specification and the item's comment
       say that every pair of macros is held to 7.56 um.
     - Measure the distance between the boxes of every pair, corners
       included, and add a corner case to the planted faults.
     - final-floorplan
   * - R55
     - none
     - Determinism, fanout, the tree builder's net list and the places of
       the designed cells were worked through. Two replays of the build gave
       the same 384 cells and places, and the same log lines as the step. No
       clock net has more than 8 loads, the tree builder's dummy loads
       included. All 96 gates of the design hang on a port net and their 96
       nets go to the tree builder, which skips ``u_error_buffer/stage_clk``
       with its single register, and all 5,746 ``clk`` and 482 ``ring_clk``
       clock pins have a propagated arrival. The script places none of its
       288 cells on a macro, and the 10 within 10 um of one stand 5 um off a
       pin edge. The root and region drivers are bounded only by the number
       of regions and classes (4 and 5 here). Building twice on one database
       stops with FLW-913. No fault was found.
     - None needed.
     - none needed
   * - R56
     - minor
     - The HTP specification (section 8.1) still describes the tree
       builder's trunk, its second tree with delay buffers at the root and
       the branch balancing option that the change deletes, and the script
       cites that section as its description. Section 9.1 says that the flow
       keeps the PDK's Liberty revision, which the change replaces with the
       platform's copy in every stage. The settings and the floorplan script
       cite record r33, which does not exist, and section 6.2 does not
       mention the density caps at the channel mouths. The script says that
       its cells are named ``htp_clk_*``, but a cell with one load goes into
       that load's module with a number appended
       (``u_lattice_banks/lattice_b1_lo/htp_clk_macro_56154``), and
       ``sinks_below`` is never called.
     - Describe the designed tree in section 8.1 with its levels, pads and
       limits, correct section 9.1, write record r33 before it is cited, and
       correct the script's comments.
     - open

The findings were taken up as follows before the closing run (run r34,
commit 9eff9c0). The clock tree script holds the gates where it placed them
through the tree builder (R46) and builds a split gate's tree by branch
(R47), and its five pad rounds are placed legally one after another (R51).
The three trials of record r33 that followed were read at global route and
none meets the skew budget there (R51 stays open). The floorplan check
measures the distance between two macros that do not face each other as a
diagonal, and the review's corner and diagonal copies now fail it (R54).
Section 8.1 of the HTP specification describes the designed tree, section
9.1 the cell views, section 6.2 the caps at the channel mouths, record r33
exists, and the script's comments name where its cells go (R56). Repeaters
on designed nets other than the feeds (R45) and a skew figure with
derates (R50) were not taken up; the budget of section 8.2 is defined
without them. The lattice input paths of R49 are left to the repair of
global route and the ECO stage, whose result is in record r34.

5. Clock tree designed to the leaves
====================================

The change (commit 931b4f9) builds every level of both clock trees by
script, and the clock tree stage's call of the tree builder does nothing.
Each clock gate is placed at the middle of its registers, or east of the
lattice block when its registers lie in more than one area, and drives one
``sg13g2_buf_8`` beside it. Registers get leaves of at most 8 within 60 um,
each SRAM clock pin gets its own ``sg13g2_buf_4``, each pin channel gets a
tree fed from a mouth driver east of the lattice block, and one tree
gathers the open core to a root at the middle of the load, which a trunk
joins to the port. Designed loads farther than 250 um from their driver get
repeaters. Buffer pads are then added bottom up against the slow and fast
budgets, in the clock tree stage, again in the global route stage before its
first repair, and again in each ECO round before its repair.

The review read the requirements, the README, sections 6, 8 and 9 of the
HTP specification, sections 1 to 4 of this document, the clock tree script,
the clock tree and global route hooks, the ECO stage and the ORFS stage
scripts that call them. One full run of the commit was worked through while
it ran. Its clock tree database and its global route database were timed
in read-only OpenROAD sessions at the slow, typical and fast corners, with
the ORFS platform's standard-cell Liberty, the kit view's SRAM Liberty
(-55 C at the fast corner), the functional constraints with propagated
clocks, and placement or global-route parasitics from the platform's and
the project's layer resistance and capacitance. The scan links were timed
in shift mode at the fast corner. The clock skew script was run at all
three corners on the global route database and on the routed database
before the ECO stage, where it extracts with OpenRCX, and at the typical
corner on the clock tree database. The build step of
the clock tree script was replayed in memory on the run's placement
database to log where each designed cell was first put, and the ECO stage's
padding was replayed in memory on the global route database, laid out as
that stage's session, to see whether it runs. One pad was also inserted in
memory on the routed database with the first ECO round's own extraction
read, to see which parasitics a padded net keeps. The logs of the clock
tree stage, the global route stage and the first ECO round up to its repair
summary were read. The ECO rounds' routing, the second round, the patch
step, fill and sign-off had not finished when the review ended, so no
finding rests on their results, and shift-mode setup, IR drop, power, DRC
and LVS were not run. The ECO replay read placement estimates instead of an
extraction, so its pad counts say nothing about the real rounds.

The findings are listed below, with severities as in section 3. Places are
in um of the die, as the database holds them (the core starts at 20.16,
22.68). Arrivals and skews are without the derates, as the clock skew
script reads them, except where a timing path or the stage's own log is
quoted. Slews are at the slow corner. Figures marked "tree step" come from
the clock tree database on placement parasitics, and those marked "global
route" from the global route database on its global-route parasitics with
the project's layer values.

The skews that the sessions measured are listed below, in ns at slow /
typical / fast.

=============================  =====================  =====================  =========================
Reading                        ``clk``                ``ring_clk``           Parasitics
=============================  =====================  =====================  =========================
Tree step                      0.212 / 0.131 / 0.094  0.146 / 0.095 / 0.062  placement
Global route                   0.218 / 0.130 / 0.092  0.176 / 0.109 / 0.072  global routes, project RC
Global route, skew script      0.335 / 0.207 / 0.142  0.269 / 0.168 / 0.110  global routes, platform RC
Routed, skew script            0.319 / 0.203 / 0.133  0.179 / 0.117 / 0.080  OpenRCX extraction
Budget (section 8.2)           0.300 / 0.200 / 0.135  0.300 / 0.200 / 0.135
=============================  =====================  =====================  =========================

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case or concern
     - Fix or recommendation
     - Covered by
   * - R57
     - none
     - A register on no gate in each pin channel was traced from the
       ``clk`` port at (869.8, 0.4). ``u_tetra_interp/stage_sop[0]`` at
       (65.7, 950.9) in channel 1 hangs from two trunk repeaters, the root
       at (1129.0, 346.1), three levels of the open tree with two feed
       repeaters, three pads and a feed at x 875 to 880 east of the lattice
       block, the channel 1 mouth driver at (879.4, 969.4), two channel
       feeds, three channel levels with one pad, and its leaf at (80.7,
       950.9). That is 20 cells, 4 of them pads. It arrives at 2.869 ns at
       the tree step and 3.131 ns at global route, and sees 0.050 and 0.052
       ns of slew. ``in_flight[1]`` at (64.8,
       493.0) in channel 2 takes the channel 2 mouth at (879.4, 508.2) and
       arrives at 2.767 and 3.110 ns with 0.084 and 0.085 ns at the
       register. The worst slew on both paths (0.148 to 0.150 ns at the
       tree step, 0.178 to 0.179 ns at global route) is at a load of
       ``htp_clk_open_l5_2171`` (R63). No driver on either path stands on
       a macro. The channel trees carry few sinks (11 for ``clk`` in
       channel 1, 10 in channel 2), because most channel registers hang on
       split gates fed round the lattice block.
     - None needed.
     - sign-off clock slew check
   * - R58
     - none
     - Split gates. ``u_lattice_address/side_gate`` has 2 registers in
       channel 1, 5 in channel 2 and 14 in the open core. The gate stands at
       (880.3, 500.7), east of the channel 2 mouth, its ``sg13g2_buf_8`` at
       (883.8, 500.6), and its parts are fed over 1,025 um (4 repeaters),
       663 um (2) and 1,073 um (4). At the tree step the parts arrive at
       2.816, 2.852 to 2.865 and 2.829 to 2.852 ns (0.049 ns over the gate),
       and at global route at 3.208, 3.176 to 3.190 and 3.138 to 3.160 ns
       (0.071 ns). ``u_lattice_banks/capture[0].capture_gate`` at (880.3,
       946.8) has 13 registers in channel 1 at 2.780 to 2.841 ns and 19 in
       the open core at 2.854 to 2.879 ns (0.091 ns at global route).
       Register slews are 0.078 ns or less. All seven split gates stand at
       x 870 to 875, in the capped windows east of the mouths, where the
       tree step placed 50 clock cells within 95 um of the channel 2 mouth
       and 22 within 95 um of the channel 1 mouth. Global route ended with
       no overflow. At global route the enables of the split gates keep
       4.985 ns or more of setup at slow, and the least of all 96 gates is
       1.072 ns (``u_config_regs/spare_gate``). No fault was found.
     - None needed.
     - sign-off clock slew check
   * - R59
     - minor
     - SRAM paths. At the tree step the path from
       ``u_config_regs/macro_claim`` to ``lattice_b1_lo`` pin
       ``A_ADDR[4]`` has -0.202 ns of setup slack at slow. The stage's
       repair ended at -0.222 ns with 8 endpoints, and the review's reading
       finds 7 lattice macro inputs on 5 macros below zero. The launching
       clock arrives at 2.988 ns (late, 20 cells, 8 of them pads) and
       ``A_CLK`` at 2.676 ns (early), where without derates they arrive at
       2.845 and 2.817 ns. They part at
       ``htp_clk_open_l5_2171`` (0.976 ns), and only 0.093 ns of pessimism
       is removed. The SRAM's branch leaves the channel 1 mouth at (879.4,
       969.4), runs west to the channel tree's top at (278.5, 961.8) and
       back east through (461.4, 961.8) and (619.8, 966.0) to the SRAM's
       buffer at (652.4, 996.2). That is about 1,030 um, six
       ``sg13g2_buf_8`` and a ``sg13g2_buf_4`` for a pin 230 um from the
       mouth, because the channel tree is clustered to the middle of its
       loads and not to the end where it is fed. On the routed block ``lattice_b2_hi`` pin
       ``A_CLK`` is the earliest pin of ``clk`` at slow and fast (2.937 and
       1.256 ns). The global route stage repairs these paths (``A_ADDR[4]``
       +1.600 ns, worst lattice macro input +0.397 ns at ``lattice_b1_hi``
       pin ``A_MEN``). The read path from ``A_CLK`` through ``A_DOUT[16]``
       to ``capture[1].word[16]`` keeps +1.472 ns at the tree step and
       +1.313 ns at global route, and hold into the macros at fast is
       +0.051 ns or more at global route.
     - Put each channel tree's top driver at its mouth end, so that a
       channel's sinks are reached going west only, and measure the SRAM
       input margin at the tree step again. Finding R49 asked for the SRAM
       clocks to be no earlier than their launching registers, which the
       pad target still does not do.
     - sign-off setup at slow on the lattice input paths
   * - R60
     - minor
     - Scan link at fast. On the global route database in shift mode the
       worst hold of the block is the link from
       ``u_config_regs/read_setting_byte[11]`` at (1319.0, 379.6) to
       ``u_threshold_matrix/slot_offsets1[11]`` at (1312.3, 372.1), at
       +0.042 ns. Without derates the two clocks arrive at 1.336 and 1.376
       ns. With them they arrive at 1.269 ns (early) and 1.445 ns (late),
       and only 0.027 ns of pessimism is removed, because the two branches
       part at ``htp_clk_open_l6_2191``, the root's first level, 0.256 ns
       from the port. At the tree step the worst link was
       ``u_threshold_matrix/offsets_line[6]`` to
       ``u_config_regs/ink_registers[1].matrix_row[0].matrix_column[3].value[5]``
       at +0.051 ns, with 0.190 ns between the derated arrivals. Of the
       6,132 scan links at global route, 760 see more than 0.150 ns between
       the derated capture and launch arrivals, against a fast budget of
       0.135 ns without derates. Clustering the open core by place and
       depth puts neighbours on different gates on branches that share
       only the trunk, so the derates act on about 1 ns of each side.
     - As finding R50 asked, hold the budget to the derated skew after
       pessimism removal, or take the derates' share out of the budget.
       Join the branches of neighbouring gates low in the open tree.
     - sign-off hold at fast in both modes
   * - R61
     - none
     - Ring crossings. The ``ring_clk`` to ``clk`` paths, bounded to 9.708
       ns without clock latency, keep 7.554 ns at the tree step and 7.246
       ns at global route (``pixel_request_data[3]``), and the first stages
       of the synchronizers keep 8.382 ns or more. Stage to stage, setup
       keeps 8.569 ns on ``clk`` and 18.903 ns on ``ring_clk`` at slow, and
       hold at fast keeps 0.119 ns or more at global route
       (``request_read_sync/q[3]``). At the tree step the two stages of
       each synchronizer arrive within 0.025 ns of each other, on one leaf
       or on neighbouring leaves. ``ring_clk`` stays within its budget at every corner in
       every reading of the table above. No fault was found.
     - None needed.
     - sign-off timing and clock-domain crossing checks
   * - R62
     - minor
     - The designed levels drive exactly 8 loads, so any antenna diode puts
       a clock net over the fanout limit. The global route stage's antenna
       repair put four diodes (``ANTENNA_115`` to ``ANTENNA_118``) on the
       net of ``htp_clk_open_l5_2171``, and on the routed database
       ``report_check_types -max_fanout`` gives that pin a fanout of 12
       against the Liberty default of 8. The ECO stage's repair leaves
       clock nets alone, and the first ECO round ends with this pin as its
       only electrical violation ("ECO repaired ... electrical 1 pins"), so
       it goes on to sign-off unless the diodes are removed.
     - Build the designed levels to at most 7 loads, or keep diodes off
       clock nets (a jumper, or a repeater near the far loads), and count
       the diodes in the ECO stage's clock step.
     - sign-off fanout check
   * - R63
     - minor
     - The commit says that every designed net longer than 250 um gets
       repeaters, but the code bounds only each load's distance from the
       place planned for its driver. At the tree step no load lies more than
       258 um from its driver, yet 137 designed nets have a half perimeter
       over 250 um and 10 over 500 um, because a level may span 240 um at
       the first level and twice as much at each level above. The longest
       is ``htp_clk_open_l5_2171`` (8 loads, 748 um), whose loads see 0.148
       ns at the tree step and 0.178 ns at global route, the worst slew on
       every ``clk`` path traced for this review.
     - Bound the span of each level (for example to twice the repeater
       distance) or repeat the net's trunk, and state the rule as it is
       coded.
     - sign-off clock slew check
   * - R64
     - minor
     - Repeaters can land on a macro. ``repeat`` lays its path along an L
       that avoids only the lattice block, and it places each repeater
       without the free-ground test that the other cells get. In the replay
       of the build step, which reproduced the step's legalization exactly
       (60,934.1 um in all, 100.9 um at most), the ``ring_clk`` repeater
       ``u_ring_bridge/htp_clk_open_feed_2340`` was put at (1083.4, 932.8)
       on the error buffer and moved 83.5 um to (1086.5, 852.4), south of
       it, and ``htp_clk_open_feed_2339`` at (1014.7, 894.2) in its halo
       moved 13.4 um. At global route the displaced repeater feeds the
       latest ``ring_clk`` pin, ``u_ring_bridge/response_write_peer[0]``
       (1.666 ns). The script's own macro test applies the side halo to
       pin edges as well, so it flags its nine SRAM drivers, which are
       legal.
     - Route the path of ``repeat`` round every macro, the error buffer
       included, and pass each repeater's place through ``free_place``.
     - none; the step's log shows displacements only in total
   * - R65
     - minor
     - The skew figures of the flow and of the commit are not the budget's
       figure. The tree step's last skew line precedes the stage's own
       repair (114 hold buffers, 34 cells resized) and a legalization that
       moved cells by up to 64.6 um. On the written database ``ring_clk``
       spreads over 0.146 ns at slow, where that line, with derates, reads
       0.107 ns. The
       step's lines read derated late arrivals at slow and derated early
       arrivals at fast. On a global route database the clock skew script
       estimates with the platform's layer values alone, while the flow
       pads on the project's (Metal5 capacitance 0.213 against 0.0857
       fF/um), so one database reads 0.335 / 0.207 / 0.142 ns with the
       script, the figures of the commit message, and 0.218 / 0.130 /
       0.092 ns with the flow's values. No stage judges the typical corner.
       It meets its budget on the flow's values (0.130 ns at global route)
       and misses it on the script's (0.207 ns at global route, 0.203 ns on
       the routed block's extraction).
     - Report the budget's figure in the flow, after the stage's last
       change, and have the clock skew script read the project's layer
       values. Judge the pads at the typical corner as well, or show that
       slow and fast bound it.
     - clock-budget (final database only)
   * - R66
     - minor
     - Pads can only add delay, and each stage pads every branch up to the
       latest on its own parasitics. In the step's own derated readings
       the mean ``clk`` arrival at slow rose from 2.278 ns as built to
       2.975 ns after the tree step's 455 pads, 3.343 ns after the global
       route stage's 145 and 3.443 ns after the first ECO round's 303, and
       the traced paths pass 19 to 27 cells from the port. In the first
       ECO round the first pass of 232 pads widened the spread from 0.342
       to 0.350 ns at slow and from 0.126 to 0.141 ns at fast, and the
       second pass of 71 brought it to 0.262 and 0.109 ns. The pad model of 0.103 ns at slow
       holds between pads, but the first pad of a chain sits at the far end
       of a long wire and takes more (``htp_clkpad_328`` 0.179 ns and
       ``htp_clkpad_143`` 0.157 ns in a derated path). Pads start on the
       load pin and are spread by legalization, so the chain
       ``htp_clkpad_184`` to ``htp_clkpad_186`` from (875.6, 671.2) to the
       feed at (875.6, 822.4) stands at y 886.2, 893.8 and 780.4, and uses
       533 um of wire to reach the channel 1 mouth 298 um away. A longer
       tree also gives the derates of R59 and R60 more to act on.
     - Build the tree closer to balance (R59, R63) so that fewer pads are
       needed, place a chain's pads spread along the path from the driver,
       and time each pad from its own input slew.
     - clock-budget
   * - R67
     - minor
     - Global route hook. In this run the stage's first
       ``repair_design_helper`` call padded the tree in four rounds (100, 38,
       7 and 0 pads) and then ran the stage's ``repair_design``. The
       detailed placement that ``balance_routed`` runs before its first
       incremental route moved nothing, so no global route went stale.
       The renamed helper now lives in the ``clock_tree`` namespace, so
       every command in its ORFS body is looked up there first, where
       ``report``, ``insert``, ``repeat``, ``build`` and ``balance`` are
       defined. None collides today. The padding depends on the stage
       calling the helper exactly once, so ``SKIP_INCREMENTAL_REPAIR=1``
       skips it without a message and a second call would pad twice.
       After the padding the stage inserted 53 repair buffers, 18 setup
       and 36 hold buffers and 14 antenna diodes (R62), and no skew is
       reported after them. The script's comment says that the hook calls
       the padding in place of the stage's first repair, where it calls it
       before that repair.
     - Rename the stage's helper to a name in the global namespace, print
       a skew line in the stage's last hook, and correct the comment.
     - none
   * - R68
     - minor
     - ECO session. A replay of ``balance_extracted`` in a session laid out
       as the ECO stage's (two corners, the flow's router settings, an open
       incremental global route, placement estimates, no detailed placement
       first) ran without the SIGFPE that ``balance_routed``'s comment
       warns of, and so did the first ECO round. Its two passes are not legalized between them, so the
       second pass times every chain with its pads stacked on one load
       pin, against the comment at the pad settings. The ECO stage lists
       its slow clock pins before the pads and reads their drivers after,
       so a register that got a pad is judged against a ``sg13g2_buf_2``
       beside it and is neither buffered nor resized. A round that has
       nothing else to repair exits before padding. A net that gets a pad
       loses its extraction and is timed on a placement estimate. In a
       session set up as the ECO stage's, with the first round's own
       extraction read, one pad on one load of ``htp_clk_open_l5_2171``'s
       net, placed where that load stands, changed the net's wire
       capacitance at slow from 0.2039 to 0.1381 pF, while a net without a
       pad kept its 0.1330 pF. The pads of the first pass therefore leave
       the second pass, and the repair after it, timing every padded clock
       net on estimates. In the first round the first pass of 232 pads
       widened the spread it was meant to close (R66).
     - Judge all pads on the extraction in one pass, or extract again
       before the second pass and the repair. Legalize the new pads, list
       the slow clock pins after the padding, and pad before the stage
       decides that there is nothing to repair.
     - the ECO stage's log; clock-budget
   * - R69
     - minor
     - Pad names. Each stage's pads have a prefix of their own
       (``htp_clkpad``, ``htp_clkpad_grt``, ``htp_clkpad_eco_1`` and
       ``htp_clkpad_eco_2``), so no two stages can reuse a name.
       ``insert_buffer`` appends a number of its own to every name that the
       script gives, with no separator (``htp_clkpad_grt_94`` became
       ``htp_clkpad_grt_949162``, and the root ``htp_clk_root_2194`` became
       ``htp_clk_root_21948343``). Names cannot collide in the database,
       but the script's serial cannot be read back from them. Every
       insertion for a single load also logs RSZ-0069, 984 times in the
       tree step. No other script depends on the names.
     - Drop ``-net`` for single loads, and let the serial end in a
       separator, or take the name that ``insert_buffer`` returns.
     - none
   * - R70
     - minor
     - Documents and code that no longer match. Section 8.1 of the HTP
       specification still puts the root at the port, feeds every 400 um,
       region and class drivers, the tree builder below the gates and pads
       judged at slow only. The README's status says that the tree builder
       builds the trees below the gates, and its open items still list
       designed nets without repeaters up to 1,400 um. The ORFS settings
       export the tree builder's settings, which nothing reads, with a
       comment that the buffer distance sets the trunk's repeaters. In the
       script the comment on releasing the gates says they were held
       through the tree builder, ``repeat_far`` passes ``long`` as the
       clock name so the log prints "long: feed of open" 84 times, and the
       renamed ``::clock_tree::tree_builder``, the list ``names`` in
       ``repeat``, ``repeater_um`` in ``cluster_up`` and ``block`` in
       ``build_clock`` are never used.
     - Describe the designed tree in section 8.1 with its levels, spans,
       pads and the three stages that pad it, correct the README, remove
       the unused settings and variables and pass the clock name to
       ``repeat``.
     - open
   * - R71
     - none
     - Determinism and structure. The replay of the build step on the
       run's placement database gave the same roots, (1127.8, 349.5) for
       ``clk`` and (941.5, 923.2) for ``ring_clk``, and the same
       legalization totals as the step. Every gate drives one
       ``sg13g2_buf_8`` beside it (1.6 and 14.4 um in the traced cases),
       each of the 9 SRAM clock pins has its own ``sg13g2_buf_4`` (8.4 um
       from ``lattice_b1_lo``'s pin), the tree step leaves no clock net over
       8 loads and no designed cell on a macro (27 cells within 10 um of
       one, all in rows beside pin edges), and the port nets drive only
       their trunks. The tree step's tree has 2,801 buffers (455 pads,
       1,637 ``sg13g2_buf_4`` and 709 ``sg13g2_buf_8``, 44,612 um2) and 96
       gates. No fault was found.
     - None needed.
     - none needed

The findings were taken up as follows during run r37. The patch step now
gives a clock driver that antenna diodes put over its fanout limit a copy
on the same input, which takes half of its sinks (R62, commit 83ac0a4), and
the ECO rounds pad a load only up to the latest load at both corners, after
the second round of commit 931b4f9 widened the spread it was meant to close
(R66 and R68, in part). Neither held in run r37. The second round still
padded on estimates and left ``clk`` at 0.563 ns at slow, and the split
moved the latest pin 0.43 ns later (record r37, section 4), so R62, R66 and
R68 stay open. Section 8.1 of the HTP specification describes the
tree as built, and the README its open items (R70, in part). The channel
trees' top drivers (R59), the derated skew of neighbouring branches (R60),
the span of a designed net (R63), repeaters on macros (R64), the flow's
skew lines and the typical corner (R65), the placement of pad chains (R66),
the global route hook's helper name (R67), the estimates on padded nets in
the ECO rounds (R68), the cell names (R69) and the unused settings and
variables (R70) were not taken up. The results of run r37 are in its
record.

Run r37's second-round widening and its top-driver split were then traced
to the antenna diodes on clock nets: the balance padded them as clock pins
and the timer counted them as fanout (record r38, section 1). Commit
cd92498 leaves them out of both, and in run r38 the second round kept the
mean arrival (3.595 to 3.597 ns at slow) and the patch step split no
driver, so R62 is closed. R66 and R68 stay open: routed, the first round
left ``clk`` at 0.333 ns at slow with overshoot and 0.313 ns without it
(trial t38), in the opposite order from the flow's readings on estimates,
and the final ``clk`` skew of run r38 is 0.358 / 0.236 / 0.167 ns.

6. Clock tree balanced by structure
===================================

The change (commits 4625afd and e40593b, with the scan reorder of commit
7477d78 and the scan bounds of commit 8bf1893) builds every clock pin four
stages below its unit, a clock gate or a twin ``sg13g2_buf_2`` that stands
in for one above the registers on no gate. Leaves take up to 8 clock pins
within 150 um, the first level up to 8 leaves within 300 um, and the levels
above it spans of 600 um that double at each level. Drivers are sized from
the Liberty by their estimated load, and only the trunk, the channel feeds
and loads over 600 um from their driver get repeaters. Clock nets above the
leaves take a rule of double width and spacing, and every clock net is
routed on Metal4 and Metal5. The scan chains are reordered along the tree
after it is built. The ECO rounds extract the routed block in a session of
their own before repair, and the clock nets that no change touches keep
their routed wires.

The review read the requirements, sections 8 and 9 of the HTP
specification, sections 3 to 5 of this document, the clock tree script, the
clock tree, global route and ECO scripts, the patch step, the layer values
and the flow's constraints. Trial t40 of the change (run r39's placement)
was worked through on its logs and databases. Its global route database
(``5_1_grt.odb``) was timed in read-only OpenROAD sessions at the slow,
typical and fast corners, with the ORFS platform's standard-cell Liberty,
the kit's SRAM Liberty (-55 C at the fast corner), global-route parasitics
from the project's layer values, propagated clocks and the 5% derates. The
functional constraints were used for the clock, SRAM and crossing cases and
the shift constraints for the scan links. The antenna diodes on four clock
nets were counted on the routed database (``5_2_route.odb``). The sizing
table of the clock tree script was checked against the transition tables of
the typical and slow Liberty. The first ECO round was still routing when
the review ended, so its log was read up to its repair and the routed
database after it was not timed. The tree database, the routed database and
any extraction were not timed, and shift-mode setup, IR drop, DRC and LVS
were not run. The trial's constraints were written at placement, before
commit 8bf1893, so they hold no shift-period bound on ``scan_en`` or the
scan links, and the trial's first ECO round began its setup repair at
``u_config_regs/select_gate/gate/SCE`` (-1.274 ns). Whether the flow's
written constraints keep those bounds was not checked.

The findings are listed below, with severities as in section 3. Places are
in um of the die. Arrivals are without the derates unless a timing path is
quoted, and slews are at the corner named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case or concern
     - Fix or recommendation
     - Covered by
   * - R72
     - none
     - A full leaf at the slew limit. The largest leaf load of the 960
       leaves is ``u_egress/htp_clk_gated_leaf_591`` (``sg13g2_buf_4``
       at (1721.3, 211.7)), with 8 registers over 128.5 um. The script's
       estimate is 0.0917 pF, and global route gives 0.0960 pF at slow
       (0.0745 pF of wire, 0.0215 pF of pins), just under the 0.100 pF
       bound of ``sg13g2_buf_4``. Its registers see 0.1665 ns at slow,
       0.1098 ns at typical and 0.073 ns at fast, and no register clock
       pin of the block is over 0.110 ns at typical. Across all leaves the
       routed load is 0.67 to 1.98 times the estimate (median 1.04), and
       no driver's load passes the bound of its size. With 0.1 ns at the
       input, the Liberty gives 0.114, 0.112 and 0.112 ns at typical and
       0.175, 0.172 and 0.173 ns at slow for ``sg13g2_buf_4``, ``_8`` and
       ``_16`` at their bounds of 0.1, 0.2 and 0.4 pF, and 0.12 ns at
       typical at 0.106, 0.217 and 0.431 pF, so the table holds as its
       comment states. No fault was found.
     - None needed.
     - sign-off clock slew check
   * - R73
     - none
     - Split gates. The step's log names seven gates split over a pin
       channel and the open core, all placed east of the lattice block at
       x 874 to 879. At global route the parts of
       ``u_lattice_address/side_gate`` arrive at 2.778 to 2.792 ns
       (channel 2, 5 registers), 2.704 to 2.714 ns (open core, 14) and
       2.693 ns (channel 1, 2) at slow, and 1.133 to 1.162 ns at fast. The
       channel 1 part hangs 13 cells below the port, the others 14.
       ``capture[0].capture_gate`` has 13 registers in channel 1 at 2.704
       to 2.769 ns and 19 in the open core at 2.788 to 2.833 ns, the widest
       gate at 0.129 ns. ``rotation_gate`` (155 registers) spans 2.635 to
       2.762 ns and holds the earliest ``clk`` pin. All ``clk`` pins lie
       within 2.635 to 2.888 ns at slow and 1.109 to 1.221 ns at fast,
       inside the budget of section 8.2 of the HTP specification. No fault
       was found.
     - None needed.
     - clock-budget
   * - R74
     - serious
     - SRAM paths. After the global route stage's repair, the read path
       from ``lattice_b0_lo`` pin ``A_CLK`` through ``A_DOUT[16]`` to
       ``u_lattice_banks/capture[0].word[16]`` has -0.530 ns of setup at
       slow, and the write path from ``u_curve_blue/out_value[4]`` to
       ``lattice_b0_lo`` pin ``A_MEN`` has -0.085 ns. The SRAM clock, the
       launching register and the capturing register part at
       ``htp_clk_open_l4_1259`` (1138.8, 368.6), the second cell from the
       port, and only 0.050 ns of pessimism is removed. Without derates
       they arrive at 2.761, 2.790 and 2.833 ns, and with them the read
       path sees the SRAM clock 0.208 ns after its capture clock and the
       write path its launch clock 0.307 ns after the SRAM's. The SRAM
       branch passes 8 pads at x 875 to 885, the open feed, the channel 1
       mouth at (881.5, 969.6), a channel feed at (585.8, 962.0), the
       channel's top driver at (279.4, 958.2) with a single load, a twin
       and a unit driver there, and for ``lattice_b1_lo`` and
       ``lattice_b1_hi`` comes back east to a pad and a first-level driver
       at (651.4, 969.6). That is about 970 um of branch for pins 230 um
       from the mouth, 20 cells in all. The read data path adds 6.760 ns
       at ``A_DOUT``, 1.828 ns in ``u_lattice_banks/_553_``
       (``sg13g2_mux2_1``) and a setup time of 0.750 ns. Hold into the
       macros at fast keeps +0.040 ns (``lattice_b1_hi`` pin
       ``A_DIN[16]``). The first ECO round's repair reads +0.308 ns of
       setup on its own estimates, so it may mend these paths, but its
       routed result was not seen.
     - Feed the channel trees from their mouth end (R59), and give the
       SRAM clocks a pad target between their launching and capturing
       registers. Drive ``_553_`` and its neighbours with a stronger cell.
     - sign-off setup at slow on the lattice read and input paths; the
       closing run
   * - R75
     - none
     - Scan link at fast, after the reorder. In shift mode the worst hold
       link of the block is from
       ``u_config_regs/input_curve[1].knot_register[6].value[3]`` at
       (1278.7, 92.4) to ``u_config_regs/read_input_byte[19]`` at (1277.2,
       104.2), at +0.052 ns. The two are 12 um apart on leaves of
       ``input_curve[1].gate`` and ``select_gate``, whose branches part at
       ``htp_clk_open_l3_1257``, the third cell from the port. The derated
       arrivals are 1.073 ns (early) and 1.244 ns (late), and 0.031 ns of
       pessimism is removed. The link holds because the stage's hold
       repair ended at +0.052 ns on this endpoint. The worst ``ring_clk``
       link keeps +0.105 ns. No fault was found, but the case of R60
       remains.
     - None beyond R60.
     - sign-off hold at fast in shift mode
   * - R76
     - minor
     - ECO round with kept clock routes. In the first round of trial t40
       the first pass of ``balance_extracted`` put in 180 pads and moved
       ``clk`` from 0.358 to 0.390 ns at slow and from 0.157 to 0.176 ns
       at fast in the stage's derated reading, with the mean arrival from
       2.621 to 2.938 ns. The second pass added none. Every pad's input
       joins an existing clock net, so each padded net loses its routed
       wire and is routed again, and only nets with no pad keep theirs
       (1,994 kept, 1,629 changed nets in all). The ECO stage does not
       call ``assign_rule``, so the nets that its pads make carry no
       routing rule, unlike the nets beside them. Kept wires enter the
       detailed router as routes of their nets, which the router may rip
       up where new cells meet them, and the stage counts no such
       changes. ``ECO_KEEP_UNCHANGED`` is set nowhere in the flow, and its
       comment cites record r31 while the unrouting loop's comment gives
       run r22's 490,000 violations for that very setting. Whether the
       separate extraction session ends DRT-1010 was not seen, because the
       trial's detailed route had not ended.
     - Pad only where the extraction shows a lag over the budget, run
       ``assign_rule`` after the pads, count the kept clock wires that the
       router changed, and drop or document ``ECO_KEEP_UNCHANGED``.
     - the ECO stage's log; the closing run
   * - R77
     - minor
     - Antenna diodes on the ruled clock nets. On the routed database the
       net of ``htp_clk_open_l2_1255``, at the open tree's second level,
       carries 9 diodes beside its 8 loads, the net of
       ``u_config_regs/htp_clk_gate_driver_467`` 2, and those of
       ``htp_clk_open_l1_1243`` and ``htp_clk_open_l1_1246`` 1 each. The
       global route database had none on the first. The ECO round's timer
       then counts 17, 10, 9 and 9 loads against the limit of 8 (its only
       four electrical lines after repair). The patch step and sign-off
       count diodes as capacitance only (HTP specification, section 9.2),
       so this is no fanout miss, but 9 diodes load a net high in the
       tree. The rule doubles the Metal4 and Metal5 width, and the kit's
       antenna rule for those layers was not read, so it is not shown that
       the rule causes the diodes.
     - Check the antenna rule against the double width, and keep diodes
       off the upper nets (a jumper or a repeater near the far loads), as
       R62 asked.
     - sign-off antenna and electrical checks; the closing run
   * - R78
     - none
     - Ring crossings. At global route the ``ring_clk`` to ``clk`` paths,
       bounded to 9.708 ns without clock latency, keep 7.159 ns
       (``pixel_request_data[3]``, 2.190 ns), and the ``clk`` to
       ``ring_clk`` paths 7.627 ns (``ring_response_read``). The two stages
       of each of the 21 synchronizers arrive within 0.026 ns of each
       other (``ring_ack_sync`` 1.786 and 1.760 ns at slow). Stage to
       stage, hold at fast keeps 0.163 ns on ``clk`` and 0.177 ns on
       ``ring_clk``, and setup at slow 8.619 and 18.893 ns. No fault was
       found.
     - None needed.
     - sign-off timing and clock-domain crossing checks
   * - R79
     - minor
     - Rules stated against rules coded. The commit states four stages
       below every unit, but a split gate's far part gets a repeater when
       its feed passes 600 um (feeds of 1,025, 663 and 653 um in the log),
       so those parts lie a stage deeper. ``cluster_up`` makes a driver
       even over a single point, so channel 1's top driver has one load
       and the SRAM branch of R74 passes five single-load cells in series.
       The comments of ``assign_rule`` and of the layer values name the
       global router settings as the place of the clock layers, which are
       set in the Metal2 capacity script that the global route hook and
       the ECO stage read. The clock wire values for estimates are those
       of a single-width wire, while the rule doubles the width of every
       net above the leaves. The flow constraints say that ``scan_mode``
       stays at 0 because the tester holds it in every mode, where the
       shift constraints set it to 1. ``balance_routed`` is still said to
       be called in place of the stage's first repair (R67), and
       ``balance`` still says the gates were held through the tree
       builder.
     - State each rule as coded, or code it as stated, and correct the
       comments. Fit the clock wire values to the ruled nets.
     - none
   * - R80
     - minor
     - The HTP specification no longer matches the tree. Section 8.1 gives
       leaves of 8 within 60 um on ``sg13g2_buf_4``, ``sg13g2_buf_8``
       drivers within 240 um, one ``sg13g2_buf_8`` after every gate and
       repeaters on every net over 250 um. The code fills leaves within
       150 um, spans 300 um and then 600 um doubling, sizes every driver by
       load (the gate drivers traced range from ``sg13g2_buf_4`` to
       ``sg13g2_buf_16``), repeats only past 600 um and adds twins and
       unit drivers, which the section does not mention. Section 8.3 says
       the tree has no non-default rule and that the chains are stitched
       before the tree, while the clock nets above the leaves take
       ``htp_clock`` on Metal4 and Metal5 and the chains are reordered
       after the tree.
     - Describe the levels, spans, sizing, twins, routing rule and layers
       in section 8.1, and the reorder in section 8.3.
     - none
   * - R81
     - minor
     - Unused code and settings. ``ECO_KEEP_UNCHANGED`` is read but set
       nowhere (R76). In the clock tree script ``build_clock`` sets
       ``branches`` twice and imports ``block`` without using it,
       ``repeat`` still fills ``names`` for nothing, ``repeat_far`` still
       passes ``long`` as the clock name (four "long: feed of open" lines
       in the trial's log), and the renamed
       ``::clock_tree::tree_builder`` is never called.
     - Remove them and pass the clock name to ``repeat``.
     - none

The open findings of section 5 stand as follows on this tree.

R59 stays open. The channel trees are still clustered to the middle of
their loads, so ``lattice_b1_lo`` and ``lattice_b1_hi`` are still reached
by going west and back, and the pad target still lets the SRAM clocks run
early. On this tree the read side fails as well (R74).

R60 stays open. The worst link holds at +0.052 ns, but its neighbours still
part at the root's third level, and the budget is still held without the
derates (R75). The number of links over 0.150 ns between derated arrivals
was not counted on this tree.

R63 is closed for its statement and open for the slews. The comments now
give the 600 um repeater rule and the doubling spans as coded, but the spans
still double. On the traced paths at global route the worst slews inside
the tree at slow are 0.213 ns at the ``clk`` port, whose planned 596 um
trunk to the root has no repeater (0.126 pF behind the modelled
``sg13g2_buf_4`` drive), and 0.180 ns at the output of
``htp_clk_open_l3_1257`` (0.214 pF). The slews at the tree's own pins were
not read at typical.

R64 stays open. ``repeat`` still lays its path along an L and places each
repeater without ``free_place``. The build step was not replayed on this
tree.

R65 stays open. The step's skew lines still precede its repair and read
derated arrivals, and the clock skew script still reads the platform's
layer values.

R66 stays open. The first ECO round of the trial moved the mean ``clk``
arrival 0.317 ns later and widened the spread (R76).

R67 stays open. The stage's helper is still renamed into the
``clock_tree`` namespace, the comment is unchanged and no skew line follows
the stage's repair.

R68 stays open. The two passes are still not legalized between them and
padded nets are still timed on estimates. In the trial the second pass
added no pad, so the stacked chains did not arise there, but the first pass
widened the spread it was meant to close.

R69 stays open. The names still run the serial into the number of
``insert_buffer`` (``htp_clkpad_grt_1488232``).

R70 stays open in part. Section 8.1 of the HTP specification described the
previous tree and now needs describing again (R80). The unused items that
remain are listed in R81. The README was not read for this review.

After the review, run r40 stopped in the route stage's antenna repair on
the clock routing rule (GRT-0183), and the trials of the first ECO round
found kept clock wires open at some load pins (record r40). Commit 45e6048
withdrew the rule and the kept wires, so the ECO-round risks of R76 no
longer apply as stated. Every ECO round routes all nets again, and the
clock nets keep only their Metal4 and Metal5 layer range. Section 8.1 of
the HTP specification now describes the tree as coded (R80). The
remaining findings were not taken up.

Run r43 (commit 64b328d) took this tree through sign-off. Its figures bear
on the open findings as follows; no finding was taken up in the flow
(record r43).

* R59: the SRAM write side is among sign-off's 21 setup misses at slow,
  ``lattice_b1_lo`` ``A_ADDR[7]`` at -0.070 ns and ``lattice_b0_lo``
  ``A_ADDR[5]`` at -0.036 ns; the read side's worst capture into
  ``u_lattice_banks`` holds +0.189 ns. The SRAM clock pins arrive 3.263 to
  3.381 ns at slow, inside the registers' 3.152 to 3.707 ns. R59 stays
  open.
* R60: in the shift mode at fast, 11 of the 6,219 scan data pins hold less
  than 0.100 ns; the worst internal link holds +0.071 ns and the worst of
  all is the ``scan_in[3]`` port path at +0.036 ns. R60 stays open: the
  links' branches were not traced.
* R66 and R68: the second ECO round read the first round's padded tree at
  0.705 ns of spread (derated, slow) where the first had left it at 0.299
  ns, and its own pads ended at 0.397 ns; the final spread is 0.554 /
  0.423 / 0.325 ns against release 1.2's 0.355 / 0.234 / 0.166 ns. Pad
  chains of six to nine ``sg13g2_buf_2`` in series stand ahead of gates in
  the final database (``u_curve_magenta/segment_gate``, nine). Both stay
  open, and the case of R76 (a round that moves the arrivals it padded to)
  is what run r43 shows.
* R63 to R65, R67, R69 and R70 were not re-read on run r43 and stay open as
  stated above.

7. Clock balance in the patch step
==================================

The change (commit 09c31ba) balances ``clk`` once more in the patch step,
where only the nets that a round changes are routed again.
``flow/clock_balance.py`` takes the tree as the timer reads it and, top
down, shortens late subtrees' pad chains and lengthens early ones towards
one target, and ``flow/eco_patch.tcl`` applies the edits before its repair
(HTP specification, section 9.2).

The review read the requirements, sections 8.1 to 9.2 of the HTP
specification, findings R57 to R71, the changed files and the balance
procedures of the clock tree script. It worked through trial t45 (run r44's
ECO database, three patch rounds) on its logs, tree dumps, edit files and
skew reports, and on the partial sign-off of its final database (timing,
clocks, electrical and power, all passed). Read-only OpenROAD sessions
listed the wires, connections, cells and places of the ECO database and of
the three patch databases, and compared net capacitance between the ECO
stage's and the first round's extractions. The scan links were traced from
the final netlist, and the balance script was run on a small hand-written
tree. The flow's targets, a new patch round, a separate timing analysis,
LVS, DRC, antenna and IR checks were not run. Why the router rerouted the
net of R83, and what raised the third round's reading from 0.230 to 0.255
ns, were not traced.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case or concern
     - Fix or recommendation
     - Covered by
   * - R82
     - serious
     - A round whose only work is clock balance is never measured. The
       extraction and the readings at the end of the patch script run only
       when a pin, fanout, router or setup miss was patched, so a round
       that only balances writes no extraction, the round loop stops, and
       its edits go to fill unread. In trial t45 every round also had a
       setup miss (-0.666, -0.403 and -0.132 ns), so the path was not
       taken. The last round has the same gap in any case: the third
       round read 0.240 ns against the 0.24 ns window, on the extraction
       read 3% heavier, made no edit, and read 0.255 ns (slow, derated)
       after its route. Had it read 0.241 ns, it would have balanced with
       nothing after it to read the result.
     - Count balance edits among the patches that call for an extraction,
       and balance only in a round that another round follows.
     - commit 05b5e63; clock-budget check
   * - R83
     - serious
     - Routes that the patch does not change are not all kept. In the
       first round the router changed the wires of 119 nets whose cells
       and connections had not changed, five of them clock nets. The
       output of ``htp_clk_open_l2_12527401`` (``sg13g2_buf_16``, 1,840
       of the 5,746 sinks below it) went from 1,723.9 um of wire (245.9 um
       on Metal3) to 1,291.2 um (21.0 um), and from 0.348 to 0.257 pF at
       slow. The designed nodes below it arrived up to 0.177 ns earlier
       at slow than predicted. Without those sinks the first round's
       result reads 0.270 ns instead of 0.426 ns, so this one net makes
       three quarters of the round's miss against its prediction of 0.218
       ns. The second round then took out 7 of the first round's 55 pads.
     - Record each clock net's wire before the route and report every
       clock net off the routing list whose wire changed. Try holding the
       unchanged clock nets' wires through the router and measure whether
       it honours that.
     - the next round's tree dump; a wire comparison in the step
   * - R84
     - major
     - The pad delay is one figure where the tree shows that it follows
       the pad's place. New pads go on the pin that they feed, so a pad in
       front of a node with no pad above it sits at the far end of its
       driver's net and takes that net's slew. The first round's tree
       holds 439 pads after a designed cell, with a median of 0.160 ns at
       slow and 0.054 ns at fast, and 682 pads after a pad at 0.109 and
       0.042 ns, where the script takes 0.103 and 0.045 ns for every new
       pad. A pad on the clock pin of
       ``u_config_regs/input_curve[1].knot_register[18].value[7]`` took
       0.166 ns. Legalization also moved new pads by up to 54 um. Pads
       taken out, whose delay is measured, missed by -0.015 to +0.033 ns.
     - Take a new pad's delay from the dumped tree (the median of the
       pads in the same position), or time it from the Liberty with the
       dumped input slew, and place new pads on the driver's side.
     - a table of predicted against read shifts from the next round's dump
   * - R85
     - major
     - The target scan stops at the first quantile that gives no edit and
       then reports the tree as within its window. On a hand-written tree
       of 10 sinks at 3.000 / 1.000 ns and 3 at 3.500 / 1.200 ns under
       two cells without pads, the script printed "within the window: no
       edit" for 0.500 ns of spread and exited 0, where the late target
       gives one edit of 5 pads and 0.015 ns.
     - Scan every quantile unless the tree is within its window, and say
       so only then.
     - commit 05b5e63; the hand-written tree
   * - R86
     - minor
     - Nothing checks clock slew after the balance edits. The patch's
       electrical list is taken before them, and the Liberty's default
       transition limit (2.507 ns) never binds a clock pin. A pad taken
       out moves its load onto its input net, often driven by another
       ``sg13g2_buf_2``: the three pads taken out in front of
       ``htp_clk_open_feed_12587407`` (``sg13g2_buf_8``) left it on
       ``htp_clkpad_eco_2_3049165``. No pin was over its limit after any
       round, and sign-off's clock slew at typical is 107.5 ps in run r44.
     - Take the electrical list after the balance edits and hold the
       changed clock nets to the 0.2 ns slew rule of section 8.1 before
       routing.
     - sign-off clock slew check
   * - R87
     - minor
     - Pads on single registers part scan neighbours on one leaf. The
       descent does not stop at the leaf drivers, and the second round put
       8 pads on single registers of three leaves in
       ``u_config_regs/input_curve[1]``. Of the 13 scan links that touch
       them, 4 went from about zero to +0.048 to +0.052 ns of later capture
       at fast. The step's hold repair added 3 and then 4 hold buffers, all
       on data pins, and sign-off's worst hold at fast is +0.0529 ns
       (``u_tetra_interp/base[15]`` to ``product_base[15]``), so every scan
       link keeps more.
     - Stop the descent at the leaf drivers and prefer one pad above a
       gate to pads on several of its leaves.
     - sign-off hold at fast in both modes
   * - R88
     - minor
     - The first description of the step in sections 8.1 and 9.2 of the
       HTP specification said that every unchanged route stays (R83), that
       the model misses what routing does to the edited drivers' nets
       (the main miss was an unedited net), and that the third round found
       the tree within its window, leaving out that round's own reading of
       0.255 ns after its route.
     - State the figures as read.
     - this document; HTP specification, section 9.2
   * - none
     - none
     - SRAM paths (R59). The 9 ``A_CLK`` pins part from their launching
       registers at ``htp_clk_open_l4_12597408``, 0.339 ns from the port.
       The latest launching register behind ``lattice_b1_lo``'s
       ``A_ADDR`` stood 0.403 ns after the earliest lattice SRAM clock at
       slow before the step and 0.112 ns after it at the end, so the
       balance drew them together. Split gates: the spread inside each
       gate's subtree is 0.06 ns or less at the end. ``ring_clk``
       crossings: their bounds take no clock latency, so ``clk`` arrivals
       do not enter them. Routing list: every pin of every clock net is
       touched by its net's wire in the final database (a box overlap, not
       LVS), and the nets of every kind of edit, including a pad taken out
       after its driver pad, are routed again.
     - None needed.
     - sign-off timing, crossings and LVS checks

R59 and R60 stay open. The balance drew the SRAM clocks and their
registers together, but the SRAM branch still parts near the root, and the
scan links of R87 moved towards later capture. R66 and R68 are closed for
the final tree: the ECO rounds' pads still move when those rounds route
every net again, but the patch step now reads the routed result and
balances it where only the changed nets are routed, and the final ``clk``
spread is within the budget at every corner (record r45). R63 to R65, R67,
R69 and R70 were not re-read and stay open as stated in section 6.

After the review, commit 05b5e63 took up R82 and R85: a round whose only
work is clock balance is extracted and followed by another, the last round
reads the tree without balancing, and the target scan runs over every
quantile unless the tree is within its window, where the hand-written tree
now gets its edit of 5 pads. On run r45's tree dumps the script writes the
same edits as the released step. R83, R84, R86 and R87 stay open.
