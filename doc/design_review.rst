Design review
=============

The plan was reviewed independently of its writing, with the requirements alone, before any design work, and a
second time later by reading the plan and the requirements. Each finding below was worked as a concrete case, and
the specification was changed as shown. The last column gives the test or run that covers it and its state at the
commit that last changed this table. "passes" means the bench run passed in the sign-off's bench check of run
r27. A bench run is named by its plusargs, as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - R1
     - Reads taken from the live write pointer skip or repeat samples when one antenna bursts or the stream idles,
       because sets arrive at an asynchronous phase.
     - high
     - One read index per antenna, advancing by one per set, loaded from the post count less a 16-sample margin;
       LOAD is readable.
     - bench ``test=bursts``; passes
   * - R2
     - The pairing of pre and post samples depends on the phase of the core reset (12 or 13 samples in flight at a
       50-cycle crest-factor latency).
     - high
     - ``cfr_delay`` register; post histories start exactly ``cfr_delay`` cycles after the pre histories; BASE is
       readable.
     - bench ``test=core_reset``; passes
   * - R3
     - A half-filled history pair passes the whole transmit signal as noise for about 49 samples after a reset.
     - medium
     - Noise is zero unless both reads are filled; updates start after a full filter span of valid noise.
     - bench ``test=freeze``; passes
   * - R4
     - Offsets at the ends of the range read the slot being written, or a slot never written.
     - medium
     - Offsets defined against the read index, legal 0 to 480, registers saturate; reads checked against a window.
     - bench ``test=offsets``; passes
   * - R5
     - The core runs on reset defaults after a core reset, and a lane reset leaves the aligner aligned.
     - medium
     - ``configured`` bit gates alignment; any lane reset returns the aligner to DISCARD.
     - bench ``test=core_reset``, ``test=lane_reset``; passes
   * - R6
     - A read right after a write to the same register returns the old value.
     - medium
     - Write data forwarded into the read path.
     - bench ``test=bus``; passes
   * - R7
     - Back-to-back bus writes leave the core on stale or torn configuration.
     - medium
     - Pending flag and a transfer register held until acknowledged; sent again while pending.
     - bench ``test=bus``; passes
   * - R8
     - Staggered decimation phases misalign the antennas in time and collide in the filter.
     - medium
     - Every antenna decimates on the same phase; a buffer releases one pair per set in a fixed cycle.
     - bench ``test=freeze`` (spacing, sampling instants) and the filter's spacing assertion; passes
   * - R9
     - The southern strip would hold two thirds of the logic in a quarter of the free area.
     - high
     - Noise decimator moved to the west region; density budget of about 55% per region, measured.
     - first placement's density per region, r03: west region 55.8%, southern strip 49.1%; met
   * - R10
     - An 80 ps skew target can still fail sign-off's 50 ps limit on port registers against the mean.
     - medium
     - Transmit and residual port registers within 40 ps of the mean at every corner.
     - clock script on the final layout, r17: -18.9 to +1.6 ps at SS, -14.6 to +1.9 ps at FF; met
   * - R11
     - The placed-count estimate left out SRAM hold buffers, scan-shift hold repair and the trees.
     - medium
     - Placed count estimated from the first synthesis with each growth term; TAPS chosen nearest 50,000.
     - r01 and r02 counts, TAPS = 8 set; r17 places 64,523 instances, about 29% over 50,000, reported in r01
   * - S1
     - A read index loaded before the post history is written (core reset with ``cfr_delay`` = 400) runs ahead of
       the writes and never returns, so nothing is cancelled.
     - high
     - Load only when configured, aligned and the post count reaches the margin; after an out-of-window read,
       load again once the post history is written again.
     - bench ``test=bursts`` (stalled transmit), ``test=core_reset``; passes
   * - S2
     - The post histories start on a ``cfr_delay`` value that the core has not received, and nothing restarts
       them when it changes.
     - high
     - Histories start when ``configured`` rises and restart on every transfer that changes ``cfr_delay``.
     - bench ``test=freeze``; passes
   * - S3
     - A bus write in the first cycle after ``hresetn`` is acknowledged while the slave is still in reset, and lost.
     - medium
     - Address phase captured under the raw ``hresetn``; the data phase waits until the synchronized reset ends.
     - bench ``test=bus_reset``; passes
   * - S4
     - An asynchronously asserted reset changes the D inputs of synchronous-reset flops inside their setup window
       while the rest of the core runs on.
     - medium
     - Every reset is synchronized on both edges by two plain flops in each domain it clears; minimum length 50 ns.
     - sign-off crossings check (reset scheme) and bench ``test=all_resets``; passes
   * - S5
     - After a lane reset, one lane can miss a frame and the aligner locks the lanes a frame apart without noticing.
     - high
     - Frames at least 16 samples apart, lanes within 2 samples; a flagged head is dropped once its lane holds 7
       samples, and SKEW is set.
     - bench ``test=lanes``; passes

Cancellation bypass (release 1.1)
---------------------------------

The change that adds BYPASS to ADAPT was reviewed before its RTL was written, by working cases through the
requirements, the specification, the drafted interface text and the released layout. Each finding below was
shown on a concrete case (a cycle table, a simulation of the released bench, or a timing or site count on the
released database). The interface description was changed as shown. "bench" runs are those of the ECO's
sign-off configuration (signoff/cnc_bypass.toml), whose last state is in the ECO record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A write that completes at the hclk edge at which a transfer for an earlier write (or for the flag a reset
       sets) launches misses that transfer; the draft put its apply edge 8 ns early, one residual too early for
       about half of the clock phases, and put the next launch one hclk early.
     - medium
     - Timing of a change states the launch rule (first transfer launched after the write's edge; the third hclk
       edge after the apply edge while one is in flight) with a worked example.
     - bench ``test=bypass_sweep`` (a BYPASS write at each hclk position from before the launch to after the
       acknowledge, each checked to the residual)
   * - B2
     - Bit 9 was an unlisted bit in 1.0, which writes ignored; the released bench writes ones there, so "never
       written" can't hold for software that writes random upper bits.
     - medium
     - The register table and the bypass section say that bit 9 acts on writes from 1.1, and the claim of equal
       behaviour is for bit 9 written as zero. The bench's register model stores bit 9.
     - bench ``test=bus`` (random words into every ADAPT) and ``test=bypass_sweep`` (read-back and forwarding)
   * - B3
     - A select in front of ``res_data`` driven by the new flop alone would skip the term that zeroes
       ``res_data`` outside ``res_valid`` and in reset, and show a stale or unknown word.
     - medium
     - The RTL selects inside the ``pipe[7]`` branch; the ECO gates the receive half of its AO22 with
       ``pending_bypass``, ``pipe[7]`` and the core reset, and keeps the released term on the other half.
     - equivalence of the ECO netlist with the patched RTL; four-state check; gate simulation
   * - B4
     - The reference model applies an ADAPT event after forming output ``m``, so BYPASS added to it would show
       one output late, and the model's placement window would never check the exact residual.
     - medium
     - The model forms an output's error, then applies the configuration events placed before it, then emits the
       residual, so BYPASS falls on the same output as STEP and FREEZE. The bench places each change at exactly
       one output from its own record of the handshake.
     - bench ``test=bypass`` and ``test=bypass_sweep``; the exact check counts the changes it placed
   * - B5
     - The draft implied that bypassed residuals continue after hresetn, and had no row for rx_rst_n.
     - low
     - Resets under Cancellation bypass, and rows in Where requests meet.
     - bench ``test=bypass_resets``
   * - B6
     - The draft gave no wait for a clean POWER reading after a change.
     - low
     - Up to 511 outputs (8.3 us at full rate) plus the status round trip.
     - bench ``test=bypass`` (POWER of a window of receive samples alone and of one that a change falls into)
   * - B7
     - "Applied from the next set" does not hold for BYPASS, which an output takes at its release.
     - low
     - BYPASS has its own row, pointing to the timing rule.
     - bench ``test=bypass_sweep``
   * - B8
     - The 14 new flops change the scan chains, so shift-mode behaviour can't equal 1.0.
     - low
     - The equal-behaviour claim is for functional mode; the specification's Scan section gives the new chain
       lengths.
     - own scan check and scan shift simulation on the ECO layout

The review also measured, on the released database, 82.0 ps of setup slack at SS into the ``res_data`` registers
(32.4 ps with a trial AO22 in front), 42 to 46% free sites within 10 um of each group of registers the change
touches, and light global-route congestion there. It did not run the FF corner or simulate the change.

Area recovery (release 1.2)
---------------------------

The recovery plan (the run record's Plan section) was reviewed before the flow change landed, by working cases on
the released database with the requirements, the specification and the plan, including the flow edits then in the
working tree. Figures marked "est." come from placement estimates on an edited copy of the released database and
count as differences. The last column names the test or run that covers each finding; the state is that of r41.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The SRAM buffers moved one level up hang on upper tree nets through wires of 28 to 105 um
       (``clknet_3_4_0_core_clk`` goes from 4 to 13 loads). The registers under those nets come later: the latest
       core register from 284.6 to 297.8 ps at SS, the transmit registers from -7.1..+0.3 to -8.3..+21.2 ps
       from the mean at SS, and a new hold miss of -3.4 ps from ``tx_post_data[1]`` at FF (est.).
     - high
     - The alternatives were built at the tree stage (r41 record): the buffer beside the tapped net's driver or
       halfway made the SRAMs later and spread them by up to 70 ps, and stronger buffers at the pin raised the
       skew to 79 ps at SS. The buffer stays at the pin; the 13 ps lies inside the skew budget, and hold repair
       pads the transmit inputs.
     - own skew, insertion and port-register check at SS and FF on the final layout, sign-off slack and hold;
       pass in r41 (skew 50.4 / 35.0 ps, transmit registers -8.5 to +10.3 ps from the mean, hold +7.7 ps)
   * - A2
     - One buffer stage (24.5 to 29.6 ps at FF) leaves most SRAM inputs under the 5 ps repair margin, 274 to 640
       of 672 by estimate; the plan did not state this residual.
     - high
     - The record states the residual and counts it by the breakdown of each run.
     - breakdown of r41: 882 SRAM-input hold buffers, 422 of them from the tree stage
   * - A3
     - All 4,446 hold buffers are RVT, so removing them raises the SLVT share: at 62,322 instances and the same
       SLVT count it is 8.60%, and the 8.2% goal fails exactly when the area goal is met.
     - high
     - The route stage turns SLVT cells with 60 ps of setup slack to spare into LVT of the same footprint, and
       takes back any that its neighbours' swaps leave under 30 ps. The goal stays as a share.
     - own SLVT check on both final layouts; 5.83% in r41
   * - A4
     - The placed-instance bound is not derived from how the plan works.
     - medium
     - The bound is the job's rule applied to the breakdown (65,403 less three quarters of the 4,107 hold
       buffers that the two causes carry); the record sets the savings measured in each run beside it.
     - breakdown of each run against the sign-off goal; r41 saves 3,084 (882 + 141 left of 4,107) for 62,224
       placed against 62,322
   * - A5
     - The bank select runs in the next cycle from the ``pin_q`` registers and gains nothing from the SRAM clock
       (62.7 ps at SS on the worst path). The timer applies the macro's 50 ps setup without the derate, which
       covers cell delays only, so the specification's 55 ps is not the derated setup time.
     - low
     - The floorplan document says that the read access and capture gain the offset, not the bank select, and
       calls the 55 ps a planning figure.
     - sign-off slack
   * - A6
     - Nothing in the flow aims at the +6.2 ps hold goal: repair aims 5 ps at the tree and route stages, and
       the routed-database ECO only below 2 ps.
     - low
     - The margins stay; the goal is judged by sign-off's figure on each run.
     - sign-off hold goal; +7.7 ps in r41
   * - A7
     - On the new order the bypass ECO puts ``transfer_bypass_q[1]`` ahead of ``hrdata_q[8]``, a step between two
       hclk leaves that no buffer pads.
     - low
     - The ECO stage's hold repair covers it, within the ECO's 200-cell goal.
     - ECO layout hold at FF and cells added; on r41's database +7.8 ps at the ECO stage, 140 cells added
   * - A8
     - The specification's and the floorplan document's Scan sections still say that the chains are stitched by
       location after the first global placement.
     - low
     - Both say that the tree stage stitches them again by clock leaf.
     - the scan check's leaf-order verdict on both final layouts

The review also found no fault on these cases: the SRAM read path at SS (634.9 ps of setup) and FF (179.6 ps of
hold), the SRAM input setup at SS (490.2 ps), the shift path between two flops of one leaf (7.6 ps at worst and
28.4 ps median at FF without buffers), the chain ends (12.3 ps and more into the first SI), the lane trees (the
restitch touches only scan inputs and the SRAM taps only core_clk), and the ECO's queries (no query uses the chain
order or a buffer's name). It did not run the flow, routing, shift-mode timing, power or sign-off.

1.10 GHz speed grade
--------------------

The grade's plan (the run record "1.10 GHz speed grade", Plan) was reviewed by working cases on its first layout
(r48, through the ECO stage and sign-off's slack and electrical checks) and on release 1.2's, with the
requirements, the specification, the grade's limits, configuration, constraints and flow. The review did not run
the sign-off command. The last column names the test or run that covers each finding, in the state of r50.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Hold at FF misses the grade's +6.2 ps goal: sign-off read +5.36 ps on r48, on SRAM write-data inputs
       (``g_ant[1].u_post.u_bank1.u_ram/wd_in[6]`` and four more under 6.2 ps), where the flow reads +6.3 ps. Repair
       aims at 5 ps at the tree and route stages and the ECO stage at 2 ps, so nothing aims at the goal.
     - high
     - The grade's ECO stage repairs hold to an 8 ps margin (Makefile, ``ECO_HOLD_MARGIN``), the goal plus the
       0.9 ps by which the flow's extraction reads hold better than sign-off's, rounded up.
     - sign-off hold and goals on the grade; r50
   * - G2
     - The SRAM clock tap two tree levels up lands elsewhere on the grade's tree (its leaves sit one level deeper):
       at FF the SRAM clocks come 8.1 to 22.1 ps (mean 17.8) after their launch registers, against 1.0 to 13.8
       (mean 9.0) in release 1.2, and at SS 0.0 ps from their read registers on average against -16.0. The two
       latest SRAMs hold every endpoint of G1.
     - medium
     - The tap stays at two levels, since the 1.00 GHz grade's DEFs must not change; the hold floor it leaves is
       held by G1's margin and its cost in hold buffers is counted. A tap chosen by measured arrival is left open
       (README).
     - sign-off hold on the grade and the breakdown's SRAM-input hold buffers; r50
   * - G3
     - The plan's fallback for the multipliers' product stage, a later clock taken from the complex-sum stage,
       has no room: on r48 the stages read +39.3 (pre-sum), +12.1 (product), +26.2 (complex sum) and +24.2 ps
       (accumulate) at SS, and the product registers already sit at the late end of the tree (34.6 ps of the
       80 ps skew target left). The loop's 12 cycles allow no stage more.
     - medium
     - Repair after the tree closes the product stage (sign-off +21.5 ps on r48), so the fallback is not used.
       The record gives the stage slacks, and names the product stage and its 45.8 ps shortfall with SLVT alone
       as the limit if repair ever fails there.
     - sign-off setup at SS on the grade; r50
   * - G4
     - Sign-off runs every bench run at the grade's 0.909 ns. The workload then fails ("11 core cycles after the
       arrival of set 6 instead of 12"), so power, drop, gate simulation and the mutants can't be judged, and the
       configuration's comment wrongly said the bench runs at 1.0 ns.
     - high
     - The cause is the testbench's 1 ps precision, which rounds its 0.4545 ns half period to 0.455 ns while its
       reference counts edges at 0.909 ns; the grade's bench runs at 100 fs (design file and configuration), and
       the workload passes. Four more runs failed at 0.909 ns on the testbench's own assumptions (run record,
       Bench at 0.909 ns): its transmit rate and core reset length, its leakage lag taken from the transmit
       count at each lane sample, and its edge count from an unrounded first edge. The grade's testbench
       patch (grades/1100mhz_bench.patch) corrects the four, and every run passes.
     - sign-off bench, power and ir on the grade; r50; r53 with the grade's testbench
   * - G5
     - The frozen check reads the 1.00 GHz grade's final DEF, which no target of the grade built, and
       ``make signoff`` did not build or sign off the grade.
     - medium
     - The grade's finish builds the 1.00 GHz layout first, and ``make signoff`` builds, signs off and checks the
       grade after the 1.00 GHz configurations.
     - ``make signoff`` from a clean checkout

The review found no fault on these cases: the SRAM read path at SS (+559.7 ps with the 239.8 ps derated access)
and the SRAM input setup (+491 ps), the transmit inputs (+220.8 ps) and residual outputs (+104.3 ps) at SS in
sign-off, core_clk skew with the SRAM pins (46.0 ps at SS, 26.6 ps at FF), every lane bit inside +/-120 ps, SLVT
at 7.7%, routing without violations and the pins against release 1.2's. Its estimates of power and drop at the
grade's current were not conclusive and are not findings.

Spare cells and the metal-only bus-error change (release 1.4)
-------------------------------------------------------------

The plans for the spare cells (floorplan notes, Spare cells; run record Base with spare cells) and for the bus-error
change (its ECO record, Estimate and Routing) were reviewed at commit 0b042d2, by working cases with the
requirements, the specification and the code on the trial base r59, on the base then being built (r62, through
routing) and on a trial of the change's stage on r62's own final database. The review did not run the sign-off
command, the testbench, the equivalence check or the shift simulation. The last column names the test or run
that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``eco/bus_error.patch`` was not yet in the repository, so ``make ECO=bus_error`` stopped before synthesis
       and the change's testbench runs had no source.
     - high
     - The patch (RTL, model and testbench) lands before the first ECO record, and the estimate's netlist
       counts are taken from it.
     - ``make ECO=bus_error synth equivalence-incremental bench``
   * - S2
     - The spare flops joined their nearest leaf before the leaf buffers moved into their regions, so the lane
       clusters' flops went to leaves 47 to 56 um away (spare_27 to leaf_88 at 55.6 um), and four leaves with a
       spare of another region stayed on the region's edge. Clock-pin slew at TT after the tree was 87.8 ps with
       54 pins over 60 ps, and 53.2 ps after routing (release 1.2: 43.3 ps).
     - medium
     - The spare flops join the nearest ungated core_clk leaf buffer after the leaf buffers stand at the centres
       of their flops (flow/cts.tcl).
     - the tree and route stages' clock-slew reports and sign-off's clock slew on the base
   * - S3
     - The stage took its spares from three clusters (spare_17, spare_3, spare_36), 4 tie nets and 27 nets
       routed again, exactly the goal's bound, and the old condition's net detoured 60 um through spare_3.
     - medium
     - Clusters are taken nearest first, and the gates on the old condition's path take their spares first, so
       two clusters serve and 26 nets are routed again.
     - the stage's report and sign-off's frozen figures on the bus-error configuration
   * - S4
     - The floorplan notes, the mix's comment and the check still said that the spare flops clock from the
       core_clk root when placed.
     - low
     - The three texts describe the join after the tree.
     - reading
   * - S5
     - The stage report counted the spares among the design's cells, and the SLVT check counted them in its
       denominator, which lowers the share.
     - low
     - The report prints the spares apart, and the SLVT check leaves them out.
     - the stage reports and ``make check-slvt``
   * - S6
     - ``make clean`` removed ``build/eco`` but not ``build/eco_bus_error``, so a release run could reuse stale
       stages of the change.
     - low
     - ``clean`` removes every ``build/eco_*`` folder.
     - ``make signoff`` from a clean checkout
   * - S7
     - The cover is built over the bins that hold cells at placement. Empty row sites lie up to 31.7 um from a
       spare type (the south edge around x 96 to 100 um, and 1.2, 64.9 um), so a cell that a later stage puts
       there would miss the cover.
     - low
     - Left as is: the check judges every final layout, the bypass change's included, and names any cell out of
       reach.
     - ``make check-final`` on the base and on both changes
   * - S8
     - The tie-off check stopped with a Tcl error on a spare of a master outside the mix (r59's HB1xp67), so the
       later spare verdicts never printed.
     - low
     - Such a spare is a tie fault, and the check goes on.
     - ``check_floorplan`` on r59's final database
   * - S9
     - The ECO stage's hold margin was 2 ps against the base's goal of +6.2 ps at FF. r59 read +3.1 ps at FF and
       passed the route and ECO stages, and a metal-only change would inherit such a miss.
     - low
     - The 1.00 GHz ECO stage repairs to 7 ps, and a metal-only change's stage fails under 6.2 ps (Makefile,
       ``ECO_HOLD_MARGIN``). On r63 and r64 the flow's repairs also put delay cells on scan_en's port net, for
       hold paths of scan_en itself that sign-off never times, and the bypass ECO then found no copy of scan_en
       to join its flops to. The base with spares leaves those paths out of hold repair (constraints, ports).
     - the ECO stage reports and sign-off's hold goal on all three 1.00 GHz configurations

The review found no fault on these cases: the 11-gate mapping against the interface description over all 4,096
addresses, both values of ``hwrite`` and all eight ``hsize`` values; hold at FF through the new output (+80.6 ps on
the trial) and setup at SS (+812.6 ps); every mapped gate using all its inputs, with the unused spares still tied
within their clusters; the 30 um cover on r62 at placement, tree, routing and finish (worst 28.0 um, channels
27.0 um, the strip above the SRAMs 26.8 um, the keep-out corner 25.6 um, later buffers at most 26.8 um); the
spare flops' hold into SI (+15.9 ps) and out of QN (+19.0 ps) at FF, none behind a clock gate; the scan chains
(13 chains of 16,330 flops, the core_clk chains within 2 flops, every leaf's flops consecutive); density at the
clusters (at most 66.6% in a 10 um window, 63.1% without the spares) and routing congestion (51 entries against
r58's 75); the grade's placement and tree stages, byte for byte equal to r58's with the committed scripts; and the
metal-only flow (nothing to repair, no fill placed, the finish's DEF equal to the stage's, no changed net on V7 to
M9, the encoded wires equal to the held session's).

Derivative with 128x64 SRAMs (release 1.5)
------------------------------------------

The history plan (specification, Derivative with 128x64 SRAMs) and the floorplan plan (floorplan notes,
Derivative with 128x64 SRAMs) were reviewed at commit 0d62075, before any RTL of the derivative, by working cases
with the requirements, the specification, the released history RTL, the macro's LEF and Liberty and release 1.4's
final layout (r67: its DEF, clock tables and sign-off report). The review ran the static timer on r67's final
netlist and Liberty look-ups of single cells. It ran no simulation, placement or routing of the derivative, so
its timing figures for the derivative are estimates from Liberty and from r67. The last column names the test or
run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The wrapper's clock gate (cnc_clock_gate, an ICGx1 RVT) into the macro's 25 fF clock pin: 187.9 ps at SS
       and 370.7 ps of slew, against 65.3 ps and 82.7 ps for release 1.4's BUFx4 LVT. The SRAM clocks would
       arrive about 129 ps later, for about 159 ps of core_clk skew (limit 80), 385 ps of insertion (limit 350)
       and 228 ps of clock slew at TT (60 allowed).
     - high
     - The layout sizes each SRAM's gate to an ICGx4 LVT (57.8 ps at SS, 80.5 ps of slew) where the tree stage
       hangs it, in the buffer's place (flow/cts.tcl). The specification names the cell.
     - the tree and route stages' clock-slew reports and the own core_clk skew check on the derivative
   * - D2
     - With the ICGx1, 654 of r67's 672 SRAM inputs would fall under the 5 ps hold margin at FF, for about
       2,700 hold cells instead of the plan's 1.3 an input.
     - medium
     - Covered by D1's gate, which keeps release 1.4's SRAM clock schedule. The goal is set per SRAM input
       (scripts/sram_hold.py), and the growth is counted in the placed-instance goal.
     - ``make DERIVATIVE=ram128x64 sram-hold`` on the final netlist
   * - D3
     - The plan said that a read's word is in the held register before the next read of that history asks.
       A retried fetch lands one cycle later: a read of sample 100 at a bank collision (C = 117, word 58 written
       in the same cycle) and the read of sample 101 four cycles later would return sample 99 if the held half
       were taken in the asking cycle.
     - medium
     - The held word's half is taken when the read's result is used, four cycles after it asks, by which time
       the latest fetch has landed. The pairing register comes before the held word.
     - the history unit test against the 256x32 history (tests/unit/hist128), with collisions on even reads
   * - D4
     - The block (92.9 um tall) did not fit release 1.4's place: its south edge fell from 45.36 to 38.88 um, so
       the south regions lost 6.5 um of height, four residual pins came beside a macro, and 33 of the 35
       ``tx_pre`` pins no longer stood over the block.
     - medium
     - The lowest macro stands above release 1.4's south edge (45.36 um), the block keeps release 1.4's width
       and place (131 um from x = 99.4 um) with wider channels, and the strip for the transmit registers above
       it shrinks from 13.1 to 7.6 um.
     - floorplan check and the early sign-off on the derivative's placement
   * - D5
     - Every signal pin of the flipped pre macros (1,104 pins) lay 0.024 um off the M4 tracks.
     - medium
     - The pre macros stand at odd multiples of 1.08 um, where rows and tracks meet. (Seen independently in a
       trial route, which stopped on DRT-0073 for the same 1,104 pins.)
     - the router's pin-access step on the derivative
   * - D6
     - The tightest stage of the read is the one after the pin registers (+64.3 ps in r67 at SS), and the plan
       added the word-half and source select to it without a budget.
     - medium
     - The result is taken from at most six one-hot sources, selected by a register, as the 256x32 history takes
       three. The specification gives both stages' budgets.
     - setup at SS on the derivative's layouts
   * - D7
     - The pin density was given as 2.2 times the 256x32 group's. It is 3.5 times (12.2 against 3.5 pins per um
       of channel).
     - low
     - Corrected. The wider channels of D4 give the read registers room at the pin edges.
     - global-route congestion and the floorplan check's read-register distance on the derivative
   * - D8
     - The plan said the bus reset does not reach the histories. It does: it clears the core side of the
       configuration handshake, ``configured`` falls, and the next transfer is a history start.
     - low
     - Corrected. The chip bench's bus-reset and all-resets runs cross it on the derivative.
     - bench ``test=bus_reset`` and ``test=all_resets +seed=7`` on the derivative
   * - D9
     - The gate's test enable and its place on the tree were stated two ways each.
     - low
     - The SRAM gates are the exception in Scan (test enable tied low), and the floorplan notes say that the
       gates' clock inputs leave the tree and join it afterwards.
     - text
   * - D10
     - Figures that did not add up: 28 supply bars a net, not 29; only M6 runs west over the macros; about 354
       flops a history, not 290; 22.5 um of rows in a 24.2 um channel.
     - low
     - Corrected, and the floorplan's own figures are taken from the layout.
     - text
   * - D11
     - The 0.8 mW a macro is what sign-off adds to the Liberty energy, not the macro's whole load: r67's macros
       take 58.0 mW, 3.6 mW each. With about 0.12 accesses a cycle the derivative's would take about 1.2 mW each.
     - low
     - The power goal and the drop estimate take the macro's Liberty energy at its measured access rate plus
       the 0.8 mW.
     - sign-off's power and drop checks on the derivative

The review also worked through, and found sound, the pairing-register source, a write in the read's own cycle,
the odd half after a paired even one, address jumps, start and stop (with the post history's stop and delayed
start), the core reset, collisions, the write wrap, the one read in four cycles a history (against the
aligner), the history's ports, the read stage at SS (about 686 ps of slack), the gate's enable timing, the
macro's views and orientations, the power grid over the macros and the frozen outline and straps.
