Clipping-noise canceller: verification
======================================

The top-level testbench (``cnc_tb``) drives every port of ``cnc`` the way the converter, the DFE and the bus
fabric would, records everything it sends, and checks every residual bit for bit against the reference model
(``cnc_model_pkg``). The model is written from the specification alone. It is replayed at the end of each run
from the bench's records, so it can use the LOAD and BASE values that the bench reads over the bus during the
run.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - interface
     - what the bench drives
   * - core_clk, hclk, rx_fclk0 to rx_fclk3
     - 1 ns (``+period_ns``), 4 ns and 4.069 ns, each with its own start phase drawn from the seed
   * - receive lanes
     - one sample per forwarded clock, data changed midway between the edges (center-aligned DDR). Each
       sample is a small random uplink plus, in most runs, a two-tap complex leakage of the clipping noise of
       the same antenna, 32 and 36 samples behind the newest transmit sample. Frame flags only where a run
       places them, with a fixed lane skew of up to 2 samples (see below)
   * - tx_pre
     - 983.04 Msps of random samples (exactly 4000 samples every 4069 cycles), antennas in turn, with optional
       one-antenna bursts (the antenna's lead wanders within +/-7 samples) and idle cycles
   * - tx_post
     - tx_pre delayed by the bench's crest-factor latency, each component clipped to +/-9000
   * - AHB-Lite
     - a pipelined master with back-to-back transfers, wait states, ERROR responses, IDLE and BUSY, an
       unselected slave and a cycle of hready held low by another slave. Between test steps a poller reads
       LOAD, BASE and POWER every 100 ns or so

Model and alignment of the phase-dependent quantities
-----------------------------------------------------

The model follows the specification from the set stream on. A set ``j`` of an alignment is lane ``a``'s sample
``f_a + j``, where ``f_a`` is the flagged sample that the bench placed to gain alignment. Frames are sent only
once the configuration has landed (STATUS.BUSY low and CONFIGURED high), one at a time, so the aligning frame is
never in doubt.

Each lane runs on its own clock phase, so a frame placed at one time on every lane would land on samples
whose offsets change by one from frame to frame. The bench therefore places every frame from a rising edge
``T`` of lane 0. A lane with skew 0 flags its first edge at or after ``T``, and a lane with skew ``s`` its last
edge at or before ``T + s`` lane periods. Every frame of a run then has the same sample offsets between the
lanes, so a later frame while aligned gives a set whose flags agree, and a skew of 2 keeps all flagged edges
within 2 lane periods at the pins, as the specification allows. For example, with skews 0, 2, 1 and 0, lane 1
flags an edge between 1 and 2 periods after lane 0. The frames after a lane reset are the exception: each lane
flags the sample of its second edge after the release, the first one it writes (Resets and first transfers in
the interface description), which is within one period on every lane.

Everything that depends on the phase between clocks is taken from the registers:

- BASE gives the free index of history sample 0 of each stream. The bench counts the samples of each antenna
  from the end of the core reset, and ``pre_hist[k]`` is the pre sample with free index ``PRE_BASE + k``. In the
  core resets of ``core_reset`` and of the sweep in ``all_resets`` the streams keep sending, and the bench counts
  from the sample taken at the third core edge after the release, as the interface description gives it. In
  ``core_reset`` both streams are made to carry a sample at the second and at the third edge, so a count that
  starts one edge early or late pairs the wrong samples. Around the other core resets both streams stay idle for
  the five edges in which the synchronized reset may end.
- LOAD gives the set at which each read index was loaded and the post count it took, so
  ``R = LOAD_COUNT - 16 + (j - LOAD_SET)``. The model checks that the count lies within the post counts that the
  history can have seen in that set, and reports a set in which a load was certainly due but none was read.
- Whether a read is in its window needs the history counts in the read's cycle. The model bounds that cycle from
  5 edges before to 14 edges after the edge at which the set's last lane sample is written, and takes a decision
  only when both bounds agree. An undecided read fails the run.

Offsets, STEP, FREEZE and CFR_DELAY written while aligned reach the core a few tens of nanoseconds after the bus
write. Each such write may therefore apply at any set (offsets and restarts) or output (STEP and FREEZE) in a
window from 14 core edges before the write to 70 ns after it. The events of one antenna are coupled: an event
placed one set off can change an output by less than the rounding and only show later, through the
coefficients, sometimes in the next alignment. The model therefore places all of them together.

For each antenna it replays the segments of one core reset epoch set by set, and follows every placement that
the windows allow. In each set an event inside its window either applies there or stays pending, and at the
window's end it must apply. A write cannot apply before an earlier write to the same register, nor an offset
before an earlier offset write of the same antenna, because transfers reach the core in order. A placement is
dropped at the first output that differs from the design, or at a LOAD value or history read that the model
cannot account for. Placements whose states are equal give the same outputs from then on, so only one of them
is kept, and an event whose position the outputs cannot decide does not fail the run. At the end of a segment
the placements are compared by their coefficients only, because nothing else carries into the next segment.

The placement that survives the epoch is replayed once more, and every difference is reported. When no
placement matches, the one with the fewest differences is reported, so the run fails. More than 4096 live
placements also fail the run. ``+list_placements`` prints the position kept for every event and the largest
number of placements followed (a few hundred in ``all_resets``). Coefficients are carried across alignments
and cleared at each core reset.

The bench cannot read the design's ``TAPS`` parameter, so the model takes it from ``+taps`` (default 8, the value
the design uses now). A change of ``TAPS`` must change that default as well.

Checks
------

- Every residual of each antenna, in order, against the model, and the count of residuals against the sets that
  were processed. A residual outside an alignment fails, and so does one while the core is in reset.
- Every residual leaves in exactly the cycle that Residual latency in the interface description gives, 12 core
  edges after the arrival edge of set ``4m + 6 + a``, which the bench takes from the lane edges it drove.
- Residuals leave antenna 0, 1, 2, 3 in turn for each decimated index, at least four cycles apart (R8).
  res_data and res_ant are zero while res_valid is low.
- The post sample at POST_BASE is the pre sample at PRE_BASE after the crest-factor model, whenever CFR_DELAY
  equals the stream's latency (R2).
- Every POWER read equals the last window the model completed before it, or one completed in the 150 ns before
  the read.
- Every read of LOAD or POWER that falls between 150 ns after the release of a core reset and the first frame
  bit sent after it returns zero. The 150 ns cover the status handshake.
- With antenna 2 frozen since a core reset and its receive samples at -32768 on both components, the
  coefficients stay zero and every residual is -32768 on both components once the decimator is full. Its second
  power window is then exactly 2^31, and POWER[2] must read ``80000000``. This is the only input that sets the
  top bit of POWER.
- OVERRUN[a] is set after every out-of-window read of the model and clear when there was none. The other sticky
  bits and the live bits are checked where each run expects them.
- Every read of a writable register returns the value the write left (saturated to 480 for offsets). Unmapped
  reads return zero, hrdata is zero outside read data phases, and hreadyout is high while hresetn is low. A
  transfer whose address phase sees hresetn low must complete at once with OKAY and read data zero, and the
  registers read afterwards must hold their reset values.
- First transfers after a reset, as the interface description lists them. The transmit counts start at the third
  core edge (through BASE, above). After a lane reset the frame on the sample of the second lane edge must align,
  and a frame on the sample of the first edge must not. After a core reset, a frame on lane 2 alone sets SKEW
  when it is on the sample of the second edge and leaves it clear on the first.
- After each reset of the sweeps, CONFIGURED is set, BUSY is clear, no sticky bit is set, and BASE pairs the two
  streams of the new history start. The bench cannot see the handshakes' states. A probe outside the bench,
  run once, found the status handshake in each of its eight states at some core reset of ``all_resets`` and at
  some bus reset of ``bus_reset``, and the configuration handshake in each step of a transfer.
- A read whose address phase falls in the cycle in which a clearing write completes shows an event arriving in
  that cycle. In ``bus`` reads and clearing writes of STATUS alternate every cycle through eight lane resets, so
  only such a read can show LANE_RESET, and at least two of the eight must.

Runs
----

Every run has a watchdog at 400 us of simulated time and ends with ``BENCH PASS`` only when no check failed.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``+test=workload``
     - both transmit streams and all lanes at full rate for 13 us (three power windows), prints
       ``FIGURE residual_msps`` over the last 11 us; the run that gives the activity for power
     - R1, R8
   * - ``+test=convergence``
     - stronger leakage, STEP 4, 16 us; the model's residual power must fall by a factor of three or more
       between the start of adaptation and the end, and the design must match the model. Before the alignment,
       antenna 0 takes every transmit slot for 65 us, so its history counts pass the 16-bit wrap about 2 us into
       the alignment, where only the saturated fill count keeps the reads filled
     - R3
   * - ``+test=core_reset``
     - four core resets of 50 ns at different fractions of a cycle and slots of the transmit sequence, with
       transmit samples in the last cycle of each reset and the first after it. After reset ``k`` a write in hclk
       cycle ``k`` with a new value, then a read. Lane 2 alone flags the last sample dropped in the first reset
       and the first one written after the second. Realignment after each
     - R2, R3, R5
   * - ``+test=bus_reset``
     - three bus resets of 50 ns in mid-traffic, the first with writes and a read while hresetn is low, a read
       and then writes in the first cycle after the release, registers back at their reset values, realignment
       after the configuration is written again. Then sixteen bus resets 1.1 ns apart from the data phase of a
       write until past its transfer and a status round trip
     - R5, cases 2 and 3
   * - ``+test=lane_reset``
     - three lane resets of 50 ns: the frame on the first sample written after the reset, then on the last sample
       dropped in it, then lane 2 loses its frame inside its reset, so SKEW must be set and alignment taken at the
       next frame. Then six lane resets 0.8 ns apart over one write of lane 0, each aligned on the first samples
       after it
     - R5, case 5
   * - ``+test=all_resets +seed=7``
     - random start, all three resets together at 50 ns twice, then a bus or core reset in each of the first
       eight hclk cycles of a configuration transfer, each followed by a check that the core runs on the
       right configuration. Then 32 core resets one core cycle apart, from the data phase of a write until well
       after its transfer, which meet every step of both handshakes and every cycle of each FIFO crossing
     - R5, R7, case 4
   * - ``+test=offsets``
     - offsets written while aligned and during bursts of antenna 1: 480, 481 and 511 (read back 480), 0, and
       a mismatched pair, plus STEP changes
     - R4
   * - ``+test=bursts`` (and ``+seed=2``)
     - cfr_delay 400, bursts of each antenna in turn and idle cycles, a transmit stall of 1 us that forces
       OVERRUN and the reload when transmit resumes, then a core reset with cfr_delay 400
     - R1, case 1
   * - ``+test=bus``
     - every register written and read back, a read right after each write, W1C of STATUS and the event in
       the cycle of its clearing write, read-only and unmapped addresses, ERROR responses, IDLE, BUSY,
       unselected and held transfers, the eight offsets twice back to back followed by a check through
       behaviour, CFR_DELAY written twice with 0 to 5 cycles between and BASE checked after each pair, a write in
       the first cycle after hresetn
     - R6, R7, case 3
   * - ``+test=lanes``
     - lane skew of 2 samples, a lost frame flag, skew of 9 samples in DISCARD, torn samples on either edge,
       and a FIFO overflow from a lane clock stopped for 25 periods, with STATUS after each. Then eight
       overflows behind a lane 3 stopped for 32 periods, with lane 1 leading and its frame alone on the sample
       it writes at a fill of 13, which must set SKEW; the passes put each residue of lane 1's read pointer
       modulo 8 under that write
     - case 5
   * - ``+test=freeze``
     - FREEZE and STEP changes in flight, CFR_DELAY changed to a wrong value and back while aligned, then a core
       reset with offsets 45 and 0 so the history pair is half filled for 45 sets. After that reset antenna 2 is
       frozen and lane 2 sends negative full scale for 9 us, two power windows
     - R3, case 2, power meter

Known limits
------------

Back-to-back configuration writes are checked only through the configuration the core ends on, because the
values in between may or may not reach it.

The sign-off's mutant check leaves the survivors below, in its own numbering. Each changes a state or an output
that no input within the specification reaches, so no test can catch it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no input reaches it
   * - 6
     - bit 4 of lane 0's FIFO level stuck at 0
     - Bit 4 is set only at a level of 16. The aligner leaves ALIGNED when a level reaches 12, and in DISCARD it
       pops every unflagged head in each core cycle and a flagged one once its lane holds 7, four times faster
       than a lane writes. The read side therefore never sees a level above 13, and no FIFO ever fills, which
       is also why the write side's branch for a full FIFO is never taken.
   * - 8
     - clock of the release buffer's entry 5 inverted
     - The entry then takes its pair at the falling edge inside the cycle in which it is written instead of at
       the end of it. Only a read of the same entry at the end of that cycle could tell, and that needs all
       eight entries in use. Pairs arrive in groups of four, one per antenna, and one leaves with every set, so
       at most six are held: one group and two pairs of the group before it, when alignment is lost between
       them.
   * - 11, 91
     - transfer registers of FREEZE and of the post offsets reloaded in every hclk cycle
     - The core side takes the transfer register in the second or third core cycle after the request toggles,
       at most 3 ns after the launching hclk edge, and the bus registers change only at hclk edges, 4 ns apart.
       A register that reloads every cycle thus hands the core the same values. The core side also leaves every
       reset first, because it passes each release through a clock four times faster, so it never misses a
       launch. Only a core period above a third of the hclk period would show the difference. The second writes
       of CFR_DELAY 0 to 5 cycles behind a transfer in ``bus`` check the outcome that the interface description
       gives.
   * - 102
     - ``!start_set`` stuck at 1 in ``stream_free_q``
     - This lets a set start in the cycle after another, which needs all four FIFOs to hold a sample after a
       set has popped. The lane that completes a set holds only that set's sample: its next one is written a
       lane period later and reaches the aligner four or five core cycles after the previous one, so no set
       waits for the four-cycle spacing, and no two can start one cycle apart.
   * - 107
     - bit 3 of the release buffer's read pointer increment inverted
     - Bit 3 then flips at every release, which changes the empty and full decisions only when the buffer
       empties after an odd number of releases since its last flush. Pairs are written in groups of four, and
       the flush at each gain of alignment sets the read pointer to the write pointer. In release 1.5 and
       earlier that held only because no run gained alignment within 14 cycles of a loss; a frame one or two
       sets after a frame error does, and the old group's pairs were then written after the flush (the fault
       that release 1.6 repairs). From release 1.6 the buffer takes no pair of an earlier alignment, so after a
       flush it holds whole groups of the new one only

Both release-buffer mutants were judged again on the repaired configurations, whose design lists hold
``realign`` or ``lanes_realign`` (Release 1.6 below). The sign-off's mutant check left the entry 5 clock mutant
alive in each draw that holds it (r78 as 8, r81 as 9, r82 as 10) and the read-pointer mutant alive in the grade's
(r78, as 109); the other draws of r81 and r82 do not hold it. The sign-offs of the final repaired layouts, r88 to
r92, left the entry 5 clock mutant alive in all five draws and the read-pointer mutant in the three that hold it
(cnc_repair as 108, cnc_bypass_repair and cnc_1100mhz_repair as 109). So both still survive, for the reasons
above. A
probe of the release buffer, run once on the repaired bus-error sources over their 22 runs with ``realign`` and
``lanes_realign``, saw at most six pairs held, and the buffer empty only after an even number of releases since a
flush; it never went full or took a write while empty after an odd number. Hand-made, the read-pointer mutant
passes all 22 runs there and the base's 14. A hand-made variant of the entry clock mutant, with entry 5's flop
taking its data at the falling edge of its gated clock, fails every run: at the filter's assertion that one
antenna starts twice within 16 cycles, and, with assertions off, at the bench's residual checks.

A probe outside the bench, run once over all twelve runs, saw read-side fill levels of at most 12, write-side
levels of at most 14, no full FIFO, at most six pairs in the release buffer, and no set start after which all
four FIFOs still held a sample.

The 50 ns minimum of every reset was checked against each path that a reset must clear. The longest is the write
side of a lane FIFO, which a core or lane reset reaches in at most three rx_fclk edges (12.2 ns). A reset must
last that long so that the read side, which leaves reset first, finds the write pointer already cleared. The
handshakes need about the same, three hclk edges on their bus side, and every pipeline clears in one cycle, the
coefficient rings in four. 50 ns covers all of them with margin, so the minimum stands.

Release 1.1: cancellation bypass
--------------------------------

The bypass is tested on the sources that the ECO patch gives (eco/bypass.patch), where the model and the bench
know ADAPT bit 9. The register model stores it, ``write_adapt`` takes BYPASS as an argument that defaults to 0,
and ``configure`` writes it from ``default_bypass``, which every release 1.0 run leaves at 0. All twelve runs of
the release pass unchanged on the patched sources. The model forms each output's error, applies the
configuration events placed before it and then emits the residual, the receive sample under BYPASS, so that
BYPASS falls on the same output as STEP and FREEZE. The power sum takes what leaves, and the update always takes
the error.

The first residual to show a change is checked to the residual. The bench does not look inside the design: it
replays the configuration handshake from its own record of bus writes, resets and clock edges, with the timing
of the interface description (launch, three core edges to the apply edge, and two hclk edges for the
acknowledge to return). Each change whose timing is so known is placed at exactly one output, and the bench
checks the residuals on both sides of the apply edge, counting a change only where the two settings give
different words for both. A run fails if fewer changes were checked than it placed. Transfers launched within
about 12 ns of a reset are not placed exactly, and fall back to the release's placement search, which still
checks each residual bit for bit.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``+test=bypass``
     - BYPASS[1] set and cleared four times in mid-traffic, each aimed at an output next to the apply edge, while
       antennas 0, 2 and 3 cancel; then BYPASS held over a whole POWER window while the leakage path changes, and
       cleared in a later window. POWER[1] is read for a window of receive samples alone and for one that a change
       falls into, and cancellation must be back right after the clear
     - B4, B6, residual and POWER under bypass
   * - ``+test=bypass_sweep``
     - every ADAPT written with each transition of bit 9 and read back, also in the next transfer (forwarding);
       then a BYPASS write at each hclk position from 2 to 8 cycles after a carrier write (before the launch, at
       it, in flight, at the acknowledge, idle), each aimed at both sides of an output
     - B1, B2, B7
   * - ``+test=bypass_resets``
     - with BYPASS set: a core reset with BYPASS[3] written during it and the first transmit sample at the exact
       edge; a lane reset with the frame on the first sample written after it; a bus reset that meets an antenna
       1 output on its way, which must leave bypassed, a write while hresetn is low, which must have no effect,
       a read of BYPASS 0 and a write in the first cycle after the release; a change aimed after each reset
     - B5, first transfers after each reset

The sign-off allows twelve runs in a design's bench list, which the release's runs fill, so the three runs of
the bypass are listed as an extra bench of the same top in the ECO's configuration. Each was also seen to fail
on hand-made faults in a scratch copy of the RTL: BYPASS applied one core edge late or early, adaptation stopped
under BYPASS, another antenna's BYPASS taken, bit 9 not read back or not forwarded, the bus register not cleared
by hresetn, the applied BYPASS cleared by hresetn, and the wrong word under BYPASS.

Not observable at the ports, and so not tested: the core reset clearing the applied BYPASS (the configuration
sent again always lands before alignment), and the BYPASS transfer register reloading in every hclk cycle (the
case of survivors 11 and 91 above). Hand-made versions of both pass the bench.

Equivalence of the ECO
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's equivalence check proves the ECO's final netlist against the synthesized netlist that its
configuration names. That netlist is the incremental synthesis of the patched RTL (``scripts/graft_cones.py``,
a make stage after synthesis): the release's synthesized netlist, with the cones of every register or output
whose logic reaches a new register taken from the patched RTL's own synthesized netlist. Registers, clock gates
and SRAMs are matched by name; copied gates get new names, and release gates that nothing reads any more are
removed. For the bypass that is 47 registers (14 of them new) and no port, 452 copied gates and 104 removed
ones. The rule that picks the cones is only a heuristic, so the result is proved equal to the patched RTL in
full by the project's own check, ``make ECO=bypass equivalence-incremental``, which ``make signoff`` runs. That
check was seen to refuse a bad input: a graft that leaves ``hrdata_q[9]`` with the release's cone
(``--keep-base``) differs at ``hrdata[9]``.

The first ECO sign-off runs named the patched RTL's own synthesized netlist instead. Its arithmetic in front of
two multipliers was mapped unlike the release netlist that the ECO layout keeps, and the check left 66 of their
product registers undecided (runs r29 to r34).

Release 1.4: ERROR for stray bus accesses
-----------------------------------------

The change is tested on the sources that both patches give (eco/bypass.patch, then eco/bus_error.patch). The
model's package holds the rule (a wrong size or alignment, any word from 0x080 up, 0x024 to 0x02C and 0x044 to
0x04C, and a write to 0x050 to 0x07C), and the bus checker predicts the response of every transfer from it: the
ERROR shape cycle by cycle (one cycle of ``hresp`` high with ``hreadyout`` low, then both high, ``hrdata`` zero),
OKAY with no wait for a transfer taken while hresetn is low, and up to three waits with ``hresp`` low for a
transfer taken in the first cycles after hresetn rises. From the first hclk edge with hresetn low it expects the
slave's reset values (``hreadyout`` high, ``hresp`` low, ``hrdata`` zero), so an ERROR cut in its first cycle
ends in the second with OKAY. The master can hold ``hready`` low for several cycles before an address phase, as
another slave's wait states would, at the start of a batch or behind an unselected transfer. The released ``bus``
run's read-only and unmapped accesses now expect ERROR; its other checks are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=bus_error`` (also ``+seed=5``)
     - every unmapped word class and read-only register by read and write; registers, STATUS and the
       configuration handshake (STATUS.BUSY) untouched by refused writes; transfers right after an ERROR, back to
       back, after IDLE or BUSY, after a second ERROR, with NONSEQ only in the second ERROR cycle, and cancelled
       there; STATUS writes still OKAY and clearing; wrong sizes to unmapped words still ERROR.
       Refused transfers whose address phase sees ``hready`` low for one to three cycles must start their ERROR
       only after ``hready`` rises.
       SEQ bursts, incrementing and wrapping, read and written, run from mapped words into unmapped or read-only
       ones or lie wholly in unmapped words, some with a BUSY beat, and every refused beat gets its own ERROR.
       Refused writes behind a configuration write must leave the STATUS.BUSY trace of its transfer as it is
       with IDLE cycles in their place, and behind an aimed BYPASS change, writes to aliases of the same ADAPT
       register must leave the residuals at its apply edge as the write alone gives them
   * - ``+test=bus_error_resets`` (also ``+seed=3``)
     - refused and mapped transfers inside and in the first cycle after five hresetn, two core_rst_n and two
       rx_rst_n resets, with the model checking the traffic after each.
       hresetn falling in the first or the second ERROR cycle, with reads of the reset values afterwards, and
       core_rst_n or rx_rst_n falling in either ERROR cycle, which must leave the ERROR and the transfers behind
       it as they are
   * - ``+test=bus_error_all``
     - both runs above in one, with the resets after the aligned traffic

The sign-off counts only the design's list for mutants and coverage at a release, and that list holds at most
twelve runs. So ``bus_error_all`` stands in it in place of the bursts run of seed 2, which moves to the
configuration's extra runs beside the four runs above and the bypass runs. The bus-error runs fail on the
unpatched RTL and catch eleven hand-made mutants of the decode (the ECO record, Testbench). The newer checks also
catch five hand-made faults of the slave that the earlier runs passed: a refused address phase taken while
``hready`` is low, ``hresp`` not cleared by hresetn, the second ERROR cycle given priority over hresetn, the rule
applied to NONSEQ alone, and a refused transfer that sets the pending flag while a transfer is in flight.

Release 1.6: the bus reset's first cycle and pairs in flight at a new alignment
-------------------------------------------------------------------------------

The repair's tests are part of eco/repair.patch, so every repaired configuration runs them, and they were written
from the specification apart from the RTL. Each fails on release 1.5's sources of all five configurations and
passes on the repaired ones.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``+test=bus_reset``
     - from every fall of hresetn to its release, hreadyout high, hresp low and hrdata zero, sampled 0.05 ns after
       the fall and every 0.5 ns. 36 more resets cut one transfer each, falling 0.1 ns after the edge that ends its
       address phase, or 1.3 and 2.7 ns after it (and 4.1 and 5.5 ns into a two-cycle ERROR): a halfword read, a
       byte write, misaligned reads and writes, an unmapped read and a write to LOAD, and accepted reads and
       writes. After each release every writable register must read its reset value, while what the cut transfer
       did is left free
   * - ``+test=bus_error_resets``, ``bus_error_all``
     - the same output check through the bus-error reset steps, with hresetn falling 2.3 ns into the first or
       second ERROR cycle of an unmapped read, an unmapped write and a write to a read-only register
   * - ``+test=realign``
     - 24 losses of alignment in a row, each by a sample of set ``L`` torn on the rising or the falling edge or
       flagged on one lane alone, with every lane flagging set ``L + 1`` or ``L + 2``, ``L`` at every phase of
       the set number and the lane going round all four. No residual may leave between the old alignment's last
       one and the new one's first (set 6's release of antenna 0), STATUS must show FRAME_MISMATCH, and every
       residual must match the model
   * - ``+test=lanes_realign``
     - the lanes run and then the realign steps in one run

On release 1.5's sources the first failure of ``bus_reset`` is ``hresetn low for 0.05 ns, in hclk cycle 0 of the
reset, fell 0.1 ns after the edge that ends the address phase of a halfword read of 000: hreadyout 0 hresp 1``,
and ``realign`` first reports the residual of antenna 0 that leaves 12 ns after the old alignment's last one, then
stops at the filter's assertion that one antenna starts twice within 16 cycles. With the frame three to twelve
sets after the loss, ``realign`` passes on release 1.5's sources, which shows that its own bookkeeping is right.

The design lists stay at twelve runs. realign takes the place of the bursts run of seed 2 in the base's, the
bypass configuration's and the grade's, and lanes_realign that of lanes in the bus-error configuration's and the
derivative's, where bus_error_all already took the bursts run's place. The runs that moved stand among the extra
runs.

Unit benches
~~~~~~~~~~~~

``tests/unit/run.sh`` builds and runs the nine unit benches of tests/unit in Verilator, one line a bench. A bench
passes when it ends on its own PASS line with no error, fatal message or failed assertion in its log. With
``--repaired`` (``make unit``, and a chain of ``make ci``) the benches run on a copy with eco/repair.patch and
eco/repair_unit.patch applied. The second patch connects the repaired ports and adds one check to each changed
unit:

.. list-table::
   :header-rows: 1

   * - bench
     - check added for the repair
     - seen to fail on
   * - aligner_rules
     - the set generation against the rules model, which counts alignments gained
     - a generation that never counts
   * - hist
     - the output generation across a second alignment that follows a set at once
     - the output generation taken one stage early
   * - decim
     - the noise decimator's three-bit tag, with random tags
     - one tag bit captured
   * - leak
     - eight new alignments right after a group's last set, with pairs waiting in the release buffer and pairs
       still arriving, each of which must be dropped
     - no generation compare on the buffer's write
   * - bus
     - hresetn falling between edges in the data phase of a refused byte write and of a read: hreadyout high,
       hresp low and hrdata zero before the next edge
     - the slave's outputs not gated by hresetn

Each bad input was made in a scratch copy of the repaired sources, and each failed only its own bench and made the
runner exit non-zero. All nine benches pass on the released sources and on the repaired ones, in about two
minutes.

Derivative with 128x64 SRAMs
----------------------------

The derivative must behave exactly as the bus-error configuration at every output port in every functional
cycle, so it runs that configuration's bench unchanged (the design's twelve runs and the seven bypass and
bus-error runs), and three more checks stand beside the sign-off command's bench, coverage and mutant checks.

History unit test
~~~~~~~~~~~~~~~~~

``tests/unit/hist128/run.sh`` runs the derivative's history beside the 256x32 history of rtl/ on the same
stimulus, each from its own library since both keep the module name. Writes come up to one a cycle in bursts,
reads at least four cycles apart with random and sequential addresses, with starts, stops and resets, offsets
small enough to reach the pairing register, reads in the cycle in which their word is written, bank collisions
and counts past 512, 1,024 and 65,536. Every read at a distance of 1 to 510 that is filled must return the same
data from both, and the counts must agree in every cycle. Three random runs of 2 M cycles and three steady runs
(offsets 1, 40 and 494) compare about 890,000 reads with no mismatch. The random runs fail if any source or case
is never reached. Two bad inputs (``held_not_cleared.patch``, ``pair_disabled.patch``) make it fail with 600 to
1,900 mismatches a run.


A derivative of the bus-error configuration that keeps the top module and its ports must give the same value at
every output port in every functional cycle. We check that by running the released testbench, unchanged, on both
source trees and comparing what leaves ``cnc`` edge by edge. A second probe counts what the 16 history SRAMs do
on the workload run, so that a derivative with other macros can be compared on its SRAM activity too.

Port traces
~~~~~~~~~~~

``tests/trace/cnc_port_trace.sv`` is bound into ``cnc_tb`` and reads the ports of its ``dut`` instance. At every
rising edge of core_clk and of hclk while scan_en is low it writes one line with the simulation time in ns, the
clock and the outputs timed by that clock. Edges inside a reset are written as well. The values are those before
the edge's own updates, as a flop outside the block would capture them.

.. list-table::
   :header-rows: 1

   * - clock
     - line
     - example
   * - core_clk
     - time, ``core``, res_valid, res_ant, res_data and scan_out in hex
     - ``652.917 core 1 0 fffd0005 0000``
   * - hclk
     - time, ``hclk``, hrdata in hex, hreadyout, hresp
     - ``264.200 hclk 00020000 1 0``

``tests/trace/compare.py`` builds the bench of two source trees with the probe, runs every run on both and
compares the traces. A tree is a folder with rtl/ and tb/, and the sources are those of its ``tb/cnc_tb.f``. A
tree given as ``FOLDER:LIST`` takes another list instead, either a ``.f`` file whose entries are relative to the
folder or a design file (``.json``) whose files are relative to the top of the checkout. The folder's
``tb/models`` is searched for any module that the list leaves out, such as a new SRAM model. The default runs are
the twelve of the bus-error design file and the seven extra runs of its sign-off configuration (the bypass and
bus-error runs).

The traces are compared clock by clock, because the order of a core_clk and an hclk edge at the same instant is
up to the scheduler. The instant at which a run ends is left out of both traces, since the bench's ``$finish`` and
the probe race at that core edge. For each run the script prints both bench verdicts, the run times and either
``same, N lines`` or the first differing line of each trace with its clock, edge number and time. It exits with
1 if any run differs, a trace is empty, the two traces of a run differ in length, a build fails, a run does not
finish (no verdict, the watchdog, or 30 minutes of wall time), or the two bench verdicts differ. The traces of a
run that differs are kept under ``build/trace/NAME/runs``, the others are deleted unless ``--keep`` is given.

Each tree is built in its own folder (``build/trace/a`` and ``build/trace/b``, or the names given with
``--names``), two builds side by side and then up to four runs at a time. The bench's main process compiles into
one coroutine of about 110,000 lines of C++, which takes about 20 minutes at Verilator's default -Os and under
2 minutes at -O0, so these builds use -O0. The runs are then about five times slower, and all 19 take about 3
minutes with both builds. A build whose command and sources have not changed is reused.

To compare a derivative with the bus-error configuration:

.. code-block:: sh

   make ECO=bus_error eco-sources
   python3 tests/trace/compare.py build/eco_bus_error/src path/to/derivative

The bus-error sources against themselves give ``same`` on all 19 runs, with 6,946 to 102,209 lines a run, in about
3 minutes with both builds.

The failing case is ``tests/trace/latency.patch``. It makes the testbench instantiate ``cnc_late``, a wrapper
that registers res_data, res_valid and res_ant of an unchanged ``cnc`` once more, so the residuals leave one core
cycle late. Applied to a copy it must fail every run at the first residual:

.. code-block:: sh

   cp -r build/eco_bus_error/src /tmp/cnc_late
   patch -d /tmp/cnc_late -p1 < tests/trace/latency.patch
   python3 tests/trace/compare.py build/eco_bus_error/src /tmp/cnc_late --names ref,late

For the workload run it reports::

   +test=workload                 pass/fail      3.3    3.8  differs at line 816 of ref and 816 of late, core edge 653 at 652.917 ns, 17339 and 17339 lines
       ref: 652.917 core 1 0 fffd0005 0000
       late: 652.917 core 0 0 00000000 0000
       bench verdicts differ

SRAM activity
~~~~~~~~~~~~~

``tests/sram_activity/activity.py`` builds the bench of one tree (default ``build/eco_bus_error/src``) in
``build/sram_activity`` and runs ``+test=workload``. A probe is bound into every SRAM model, either those that the
design file names as macros or every ``fakeram`` model in the tree's ``tb/models``. On the model's own pins it
counts the rising edges of ``clk`` and the accesses, which are rising edges with ``ce_in`` high (writes when
``we_in`` is high too), so a clock gated in the SRAM wrapper is counted where it arrives. Each probe reports the
hierarchy of its macro, and the script fails unless exactly 16 are found, all under ``cnc_tb.dut.u_hist``
(``--macros`` and ``--under`` change both). The 256x32 macros are
``cnc_tb.dut.u_hist.g_ant[A].u_pre.u_bankB.u_ram`` and the same with ``u_post``, for A from 0 to 3 and B 0 or 1.

A second probe on the testbench counts the transmit samples from the ports. A sample is accepted when its valid is
high at a core_clk edge while the core domain is out of reset, which a two-flop copy of the reset synchronizer
gives (the first sample accepted after a release is the one at the third edge). The samples written into the
histories are, for each antenna and stream, the accepted samples less the free index of history sample 0, which
the probe takes from the last BASE read that the bench makes. That count holds for one history start per run, and
the script says so when BASE changed more than once. The figures are given per written and per accepted sample.

On the bus-error configuration (13,872 core edges):

.. list-table::
   :header-rows: 1

   * - figure
     - total
     - per written sample
     - per accepted sample
   * - transmit samples
     - 26,739 written, 27,071 accepted
     -
     -
   * - SRAM accesses
     - 53,058
     - 1.984
     - 1.960
   * - writes
     - 27,007
     - 1.010
     - 0.998
   * - reads
     - 26,051
     - 0.974
     - 0.962
   * - clock edges at the macros
     - 221,952
     - 8.301
     - 8.199

Every macro sees an edge at each of the 13,872 core edges. The macros take about one write per accepted sample,
so they are written before the history start as well (the pre history of antenna 0 takes 3,387 writes for 3,390
accepted samples, of which 3,348 follow its start), and the writes per written sample are therefore a little
above one.

On the derivative, at commit d75f2bc, the same run gives 26,528 accesses (13,500 writes, 13,028 reads) and as
many clock edges, 0.992 of each a written sample, and each macro sees 1,654 to 1,662 edges. Its goals are at most
1.05 of each.

``make DERIVATIVE=ram128x64 sram-activity`` runs both trees and judges the derivative's against its goals, and
``make DERIVATIVE=ram128x64 compare`` runs the comparison. At commit d75f2bc the derivative's traces equal the
bus-error configuration's on all 19 runs, 6,946 to 102,209 lines a run, and at commit 89eb255, with the
bus-error runs' new tests and lists, on all 20 runs, 8,654 to 102,209 lines a run.

What they leave out
~~~~~~~~~~~~~~~~~~~

- Outputs are compared at rising edges only, so a glitch or a change between edges is not seen. The bench's own
  residual monitor samples at the falling edge and still checks its part.
- The runs keep scan_en low, so nothing is compared in shift mode.
- Only the bench's stimulus is covered, with the gaps that the README lists among its open items, and only in
  two-state simulation, so an X that the four-state check would see is not.
- The core edge at which each run ends is not compared.
- Internal state is compared only through the ports, such as the SRAM contents through the residuals and the
  registers through bus reads.
- The activity counts come from RTL simulation at the models' pins. They are not power, and they cover the whole
  workload run, configuration included. The written-sample count depends on the bench's BASE reads, and a new
  SRAM model must keep the pin names ``clk``, ``ce_in`` and ``we_in``.

The 1.10 GHz grade
------------------

The grade runs the release 1.1 testbench (the released one with the bypass patch) at a 0.909 ns core period, with
a 100 fs precision and one more patch, grades/1100mhz_bench.patch, applied in the grade's build folder. The
released testbench assumes a 1.0 ns core period in four places, and at 0.909 ns each makes a run fail without a
fault in the design (the grade's run record, Bench at 0.909 ns):

- the transmit driver's rate, 4000 samples each 4069 core edges, which is 245.76 Msps an antenna only at 1.0 ns;
- the core reset's length, 50 ns, against the whole number of edges by which the testbench plans it;
- the model's first core edge, taken from the chosen phase before the simulator rounds it to the precision;
- the leakage lag, taken from the number of transmit samples sent by each lane sample's time, which alternates
  by one sample where the antenna's transmit slots fall within a core period of the lane's edges, so that the
  leakage is no fixed channel and the convergence run need not converge.

The patch corrects the four; the reference model, every check and every criterion are the released ones. The
grade's design file runs the lanes test with seed 2, and its configuration runs the default-seed one among its
extra runs: seed 2 catches a mutant of lane 1's read-pointer synchronizer reset value (mutant 17 of the draw)
that the default seed's lane reset misses at 0.909 ns. The six other survivors are
those above (6, 8, 11 and 91, and 103 and 108 in the patched design's numbering for 102 and 107).

The leakage lag also alternates with the released testbench at 1.0 ns on some seeds and antennas: its
convergence run then settles higher (a late residual power up to 113,071 over seeds 1 to 12, against 47,710 with
the patch) but still falls more than three times. tb/ stays as released.
