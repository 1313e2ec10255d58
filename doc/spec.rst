Clipping-noise canceller: specification
=======================================

The canceller removes the part of the transmitter's clipping noise that leaks into the uplink sub-band. It keeps
a short history of the transmit signal before and after crest-factor reduction, takes their difference as the
noise, brings noise and receive samples down to the 61.44 Msps sub-band, and lets an adaptive complex filter per
antenna predict the leaked noise. The receive samples minus that prediction leave the block as the residual.

The block is called ``cnc``. It is one flat level on ASAP7 at 1.00 GHz with sixteen 256x32 SRAM macros
(``fakeram7_256x32``). The parameter ``TAPS`` sets the taps per antenna (8, 12 or 16; 12 unless the size
budget below says otherwise). Ports and registers are listed in the interface description.
This document gives the behaviour that the reference model and the testbench check, bit for bit, and the physical
plan.

Number formats
--------------

Every sample is complex, with I and Q as two's-complement integers. A 32-bit sample word holds I in bits
[31:16] and Q in bits [15:0]. ``sat_W(v)`` clamps ``v`` to the W-bit signed range, ``v >>> k`` is an arithmetic
shift right (rounding toward minus infinity), and ``sgn(v)`` is +1 for ``v >= 0`` and -1 otherwise. Counters
named "16-bit" wrap modulo 2^16.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - core_clk
     - 1.000 ns
     - 30 / 8 ps
     - everything except the items below
   * - rx_fclk0 to rx_fclk3
     - 4.069 ns (245.76 MHz)
     - 80 / 8 ps
     - capture flops and the write side of one lane FIFO each
   * - hclk
     - 4.000 ns
     - 100 / 8 ps
     - AHB-Lite slave, bus side of both handshakes

The clocks are asynchronous to each other. In the ``func`` mode every clock runs at its period. In the ``shift``
mode ``scan_en`` is high, every clock port is driven at 100 MHz, and each scan chain stays inside one clock domain
and one clock edge.

Resets
~~~~~~

The three reset ports are active low. Every reset is brought into each domain that it clears through two plain
flip-flops clocked by that domain (``cnc_reset_sync``), so both its assertion and its release are synchronous
there. Every flop that needs a reset uses a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. A domain is *in reset* while its synchronized reset is low. That starts two or three of its clock edges
after the port falls and ends two or three edges after the port rises.

.. list-table::
   :header-rows: 1

   * - port
     - clears
     - also
   * - core_rst_n
     - the core_clk domain
     - the write side of all four lane FIFOs, the bus side of both handshakes (the configuration is sent again),
       and the bus copies of LOAD, BASE and POWER
   * - hresetn
     - the hclk domain (registers to their reset values, sticky status to zero)
     - ``configured`` and the core side of both handshakes
   * - rx_rst_n
     - the four rx_fclk domains (capture and FIFO write side)
     - the read side of all four FIFOs; the aligner drops alignment and sets LANE_RESET

Every reset must be held low for at least 50 ns, with every clock running. That covers three edges of the slowest
clock (4.069 ns) to enter reset in every domain it clears, two more to reach the far side of each FIFO and
handshake, and the one-cycle synchronous clear of every pipeline, with margin. A shorter reset or a reset with
stopped clocks leaves the block in an undefined state.

While a domain is in reset, nothing behind it accepts a transfer: lane samples are not written into the FIFO,
transmit samples are not counted or written, ``res_valid`` stays low, and the bus slave answers with
``hreadyout`` high and no register effect.

Bus reset and the first transfer
   ``hresetn`` may fall at any time, and the fabric releases it synchronously to ``hclk``, so the slave's
   address-phase capture uses it directly. A transfer that the slave accepts and whose address phase falls in the first cycles after ``hresetn``
   rises is captured, and its data phase holds ``hreadyout`` low until the slave's synchronized reset has ended. It
   then completes normally: the write takes effect, or the read returns the register. A refused transfer gets its
   ERROR at once, also in these cycles. From the moment ``hresetn`` falls, just after an ``hclk`` edge or between
   edges, and while it is low, ``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is zero.

Receive lanes
-------------

Each lane carries 16 data bits and a frame bit, double data rate and center-aligned on its forwarded clock. The
rising-edge capture flops take I and the frame bit, and the falling-edge flops take Q and the frame bit again.
One lane sample is the rising-edge capture followed by the falling-edge capture half a period later, and it is
written into the lane FIFO at the next rising edge. A sample is *flagged* when the frame bit was high at both of its
edges, and *torn* when it was high at only one.

The lane FIFO has 16 entries of 34 bits (I, Q and both frame bits), storage in the write domain, and Gray-coded
pointers crossing through two-flop synchronizers. A sample that finds the FIFO full is dropped. The read side
computes the fill level from the synchronized write pointer.

The converter's frames are at least 16 samples apart, and the four lanes are within 2 samples of each other at
the pins.

Lane aligner
------------

The aligner is in one of two states, DISCARD and ALIGNED. It enters DISCARD after any reset, while
``configured`` is low, and on each loss of alignment below.

In DISCARD, in each core cycle:

1. If all four FIFO heads hold flagged samples, the four are popped as set 0 and the state becomes ALIGNED.
2. Otherwise every lane whose head is not flagged pops it.
3. A lane whose head is flagged while its fill level is 7 or more pops that head too, and SKEW is set. The others
   have not shown the same frame within the allowed skew, so the head belongs to an earlier frame than theirs.

In ALIGNED, the aligner pops one sample from every lane together, as the next set, whenever all four FIFOs are
non-empty and at least four cycles have passed since the previous set. Set numbers ``j`` count 0, 1, 2 and so on
from the set that gained alignment. Alignment is lost, and the set is not processed, when the set's four flags
disagree or any of its samples is torn (FRAME_MISMATCH), when any fill level reaches 12 (FIFO_OVERFLOW), and on a
lane reset (LANE_RESET). A loss returns the aligner to DISCARD at once. A set whose flags disagree or that holds a
torn sample is popped and dropped. At fill level 12 nothing is popped, and the DISCARD rules take the heads as they
stand.

Each set is processed one antenna per cycle, antenna 0 first, so lane ``a`` is antenna ``a``.

Gaining alignment clears the decimators' partial sums and phase, the filter's noise history and valid counts, the
power windows, and every read index's loaded flag, and drops every decimated pair of the earlier alignment that was
not yet released, also one still in the histories or the decimators. Coefficients are kept. A set that has started
leaving the aligner when alignment is lost still finishes its four cycles. While ``configured`` is low the DISCARD
rules keep running, but rule 1 pops the four flagged heads without starting a set. When ``configured`` rises at the
apply edge ``A`` (interface, Timing of a change), a frame set that arrives at edge ``A - 2`` or later is taken as
set 0.

Transmit histories
------------------

Two transmit streams arrive on the core clock, ``tx_pre`` before crest-factor reduction and ``tx_post`` after it.
Each carries at most one sample per cycle with its antenna index, and a sample is *accepted* when its valid is high
and the core domain is not in reset. ``tx_post`` carries the pre stream's valid pattern and antenna indices delayed
by the crest-factor latency. Bursts are allowed: over any interval, the samples of one antenna may run up to 8
samples ahead of or behind a steady 245.76 Msps.

Free counts
   ``F_pre[a]`` and ``F_post[a]`` (16-bit) count the samples of antenna ``a`` accepted on each stream since the core
   reset. The first accepted sample has free index 0.

History start
   Histories are written only after a start. A start happens at the apply edge ``A`` (interface, Timing of a
   change) of the transfer that sets ``configured`` and of each transfer that changes ``cfr_delay``. Sample 0 of
   each pre history is the first pre sample taken at an edge after ``A``, and sample 0 of each post history the
   first post sample taken at an edge after ``A + cfr_delay``, with ``cfr_delay`` as applied at ``A``. BASE
   records, for each antenna, the free indices of each history's sample 0. Because the post
   stream is the pre stream delayed by ``cfr_delay``, history index ``k`` then holds the same transmit sample in
   both histories, whatever the reset's phase. A start also clears every read index's loaded flag.

Writes
   History (stream, antenna ``a``) holds a count ``C`` (16-bit) of its samples written since the start, and
   ``C_sat``, the number written since the start saturated at 1023, which does not wrap when ``C`` does. Sample ``C`` is written at address ``C mod 512``, that is bank
   ``C[0]`` and row ``C[8:1]`` of the history's two SRAMs, and ``C`` then increments. Consecutive writes to one
   history therefore alternate banks.

Read index and noise
--------------------

The margin is ``M = 16`` samples, which covers the 8-sample burst allowance and the sets' arrival jitter. Offsets
are legal from 0 to 480, and the offset registers saturate to that range. The pre histories start ``cfr_delay``
cycles earlier than the post histories, so their counts run about ``cfr_delay / 4.07`` samples ahead, and the pre
read sits that much further behind its writes. A pre offset is therefore legal only while
``pre_offset + ceil(cfr_delay / 4) <= 480``. Beyond that limit the pre reads are no longer sure to stay in window,
and the definition below decides when they set OVERRUN. With equal offsets, which pair the same transmit sample,
the usual setting keeps both well inside.

Read index load
   Antenna ``a`` has a read index ``R[a]`` and a loaded flag. Antenna ``a`` of a set that arrives at edge ``E``
   (interface, Residual latency) uses the offsets applied at or before edge ``E + a + 4`` and takes ``C_post[a]``
   as the count of post samples taken before that edge. In a set processed while the flag is clear, if
   ``configured`` is set, ``C_post[a] >= M``, and (after an out-of-window read) the post history of ``a`` holds a
   sample that the read's window count did not include, the index is loaded: ``R[a] = C_post[a] - M``, and LOAD[a]
   records that count and the set number ``j``. The set is then read at ``R[a]``. In each later set ``R[a]`` is one
   more than in the previous set, so for set ``j``, ``R = LOAD_COUNT - 16 + (j - LOAD_SET)``.

History reads
   In each set, for each loaded antenna, both histories are read, pre at ``s_pre = R - pre_offset[a]`` and post at
   ``s_post = R - post_offset[a]``. For each read, ``d = C - s`` (16-bit), where ``C`` counts the history's
   samples taken before edge ``E + a + 5``, and ``C_sat`` likewise. The read is *in window* when ``1 <= d <= 510``
   and *filled* when, in addition, ``d <= C_sat``.

Noise
   When both reads are in window and filled, the noise is ``post - pre`` per component, 17 bits each. Otherwise the
   noise is zero. An out-of-window read on either history sets OVERRUN[a], makes the noise zero, and clears the
   loaded flag of ``a``. The noise of an antenna without a loaded index is zero. The receive sample of the same set
   and antenna travels alongside.

With legal offsets and transmit within its burst allowance, every read after a load is in window, so the noise
is exactly ``post_hist[s_post] - pre_hist[s_pre]`` when ``s_pre >= 0`` and ``s_post >= 0``, and zero otherwise,
where ``pre_hist[k]`` is the pre sample of antenna ``a`` with free index ``PRE_BASE + k`` and ``post_hist[k]``
likewise. The model uses this form together with the LOAD and BASE registers, which hold the only quantities that
depend on the phase between clocks.

Reads in flight at a start
   A start clears the loaded flags, so sets after it give zero noise until each index is loaded again. The
   antenna reads checked in the cycle in which the start is registered and in the two cycles before it also give
   zero noise and no OVERRUN, because their data may come from the history being restarted. Such a read still
   loads an index that is not loaded, and LOAD records it; the start then clears the flag.

Bank conflicts
   A read that meets a write to the same bank in the same cycle waits one cycle. The next write to that history,
   if any, goes to the other bank, so one retry is always enough, and the result is taken at a fixed latency that
   allows for it. Writes never wait.

Decimators
----------

Two identical decimate-by-four filters, one for noise (17-bit components) and one for receive samples (16-bit),
are each shared by the four antennas. For antenna ``a`` the input ``u[n]`` is the value of set ``n``, counted from
the set that gained alignment, with ``u[n] = 0`` for ``n < 0``. Output ``m`` is produced at input ``n = 4m + 3``,
on the same phase for every antenna::

   acc  = sum over k = 0 .. 29 of h[k] * u[4m + 3 - k]
   y[m] = sat_W((acc + 2^14) >>> 15)          W = 17 for noise, 16 for receive

per component, with the coefficients

.. code-block:: text

   h[0..14]  = -83 -80 0 188 394 436 153 -450 -1098 -1303 -593 1193 3713 6189 7725
   h[15..29] = h[14..0] (symmetric)

They sum to 32768, so the gain at DC is exactly 1. The response has 0.143 dB of passband ripple up to 20 MHz and
52.2 dB of rejection from 41.44 MHz, which aliases onto the passband edge at 61.44 Msps. The plan's estimate of
about 26 taps does not meet both figures with 16-bit coefficients (26 taps reach 44 dB at 0.21 dB), and 30 is the
shortest even length that does with margin. scripts/decimator_coefficients.py derives them and checks the
response.

The filters use the transposed polyphase form: each input multiplies its phase's 7 or 8 coefficients and adds
them into per-antenna partial sums, so the result equals the direct form above exactly.

Leakage filter
--------------

For antenna ``a`` and decimated index ``m`` the filter takes the decimated noise ``x[m]`` (17 bits) and the
decimated receive sample ``r[m]`` (16 bits). It holds ``TAPS`` complex coefficients ``w[k]`` (20 bits per
component) and the noise history ``X[k] = x[m - k]`` for ``k = 0 .. TAPS-1``, zero before the set that gained
alignment::

   acc_re = sum over k of (w_re[k] * X_re[k] - w_im[k] * X_im[k])
   acc_im = sum over k of (w_re[k] * X_im[k] + w_im[k] * X_re[k])
   y      = sat_18((acc + 2^15) >>> 16)            per component
   e      = r - y                                  19 bits per component
   res    = sat_16(e)                              per component

Adaptation by sign-error LMS, when enabled for this output::

   g_re[k] = sgn(e_re) * X_re[k] + sgn(e_im) * X_im[k]
   g_im[k] = sgn(e_im) * X_re[k] - sgn(e_re) * X_im[k]
   w[k]    = sat_20(w[k] + (g[k] >>> STEP[a]))     per component

``X`` then shifts by one for the antenna's next output. Coefficients reset to zero with the core domain and are
kept through a loss of alignment. Updates are enabled for output ``m`` when FREEZE[a] is clear and the antenna has
had at least ``30 + 4 * (TAPS - 1)`` consecutive inputs with valid noise (both reads in window and filled), counting
input ``4m + 3`` itself and counting from the set that gained alignment. Every noise sample inside the filter's
span then comes from a full decimator window of valid noise (R3).

Schedule and adaptation loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decimated pairs of all four antennas appear together at input ``4m + 3``. A small buffer releases one pair per
set, antenna 0 first, always in the same cycle of the set, so the filter starts an antenna at most once every four
cycles and the same antenna once every 16 cycles or more. ``TAPS / 4`` complex multipliers each take four taps over
the four cycles of an antenna.

Cycle 0 is the cycle after the set's release tick, in which the buffer's head pair has been registered.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0 to 3
     - group ``c`` of antenna ``a`` is taken from the tail of its coefficient and noise rings, the multipliers'
       pre-sums are registered, and the rings rotate by one group
   * - 1 to 4
     - the three real products of each complex multiplier are registered
   * - 2 to 5
     - each multiplier's complex product is formed from its three real products and registered
   * - 3 to 6
     - every multiplier's product is added into the accumulator, seeded with 2^15 at group 0
   * - 6 to 9
     - the noise ring rotates once more, and group ``c``'s noise taps are registered for the update
   * - 0
     - (also) STEP, FREEZE and, from release 1.1, BYPASS of antenna ``a`` are taken from the applied configuration
   * - 7
     - ``y`` is rounded and saturated, ``e = r - y`` and the residual (``r`` itself under BYPASS, from release 1.1)
       are registered, with the signs of ``e``
   * - 7 to 10
     - the sum and difference of the real and imaginary parts of every noise tap in group ``c`` are shifted by
       STEP and registered
   * - 8 to 11
     - the signs of ``e`` pick and negate the shifted sums, and group ``c`` is updated and written back to its
       coefficient ring's tail at the end of cycle ``8 + c``
   * - 12
     - the updated coefficients can be read

The loop from the cycle that reads the first coefficient group to the cycle from which the updated coefficients can
be read is 12 cycles, the most that the step size was qualified for, and inside the 16 cycles before the antenna
returns. ``res_valid`` rises 9 cycles after the release tick. The RTL asserts the bound on every update.

Residual output
---------------

Each filter output leaves as one cycle of ``res_valid`` with ``res_data = {sat_16(e_re), sat_16(e_im)}`` and
``res_ant = a``. From release 1.1, an output taken with BYPASS[a] applied leaves with ``res_data = {r_re, r_im}``,
the decimated receive sample, while ``e`` and the update are formed as with BYPASS clear. An output takes BYPASS,
like STEP and FREEZE, in cycle 0 of the schedule, from the core's applied configuration. Outside those cycles ``res_data`` and ``res_ant`` are zero. Valid cycles are at least four cycles
apart. Antenna ``a``'s outputs leave in the order of ``m``, at a fixed latency from their set. The aggregate rate
equals the set rate, 245.76 Msps when the lanes run at full rate.

Power meter
-----------

For each antenna the meter sums ``res_I^2 + res_Q^2`` of the residuals as they leave the block (the saturated
errors, or from release 1.1 the receive samples of outputs taken under BYPASS) over windows of 256 consecutive
outputs of that antenna, counted from the set that gained alignment, and at each window's end stores
``sum >>> 8`` (the mean) in POWER[a]. POWER holds the last completed window and reads zero after a core reset.

Configuration and status transfer
---------------------------------

The bus registers hold the offsets, ``cfr_delay``, and STEP and FREEZE per antenna, and from release 1.1 BYPASS
per antenna, which travels with them. A write changes its register
at once and sets a pending flag. Whenever the configuration handshake is idle and the flag is set, the whole
configuration is copied into a transfer register, the flag is cleared, and a request toggles toward the core. The
transfer register stays unchanged until the core acknowledges, so back-to-back writes always end with the core on
the last values written. The core applies a transfer in one cycle, and sets ``configured`` on the first one after
a core reset or a bus reset. After a reset of either side the pending flag is set, so the whole configuration is
sent again. A core reset clears the applied configuration (STEP to 10, the rest to 0); a bus reset leaves it as it
is until the transfer sent again lands. STATUS.BUSY reads 1 while a write is pending or a transfer is in flight,
as it stands at the hclk edge that ends the read's address phase, a configuration write that completes at that edge
included.

A second handshake carries, whenever it is idle, the core's status events since the previous transfer, the live
ALIGNED and CONFIGURED bits, and LOAD, BASE and POWER, into bus-side copies. A bus read of these copies shows core
state at most 40 ns older than the hclk edge that ends the read's address phase. The bound covers a wait of one
round trip for the next snapshot and the crossing to the bus copy, with every synchronizer one edge late.

Floorplan
---------

The outline is a 1.6:1 rectangle with a keep-out at the south-west corner, 20% of the width by 30% of the height,
which holds no cell, wire, via or pin. Utilization is the cell and macro area over the core less the keep-out, and
the die is sized for 54% at the first full synthesis. The plan's figures of about 8,000 um2 of cells and 5,618 um2
of SRAM give about 207 x 130 um with a 41 x 39 um keep-out. The flow derives the outline from the synthesized area
after scan replacement plus the layout growth below.

Data flows from the north and west toward the south-east. The SRAMs stand as four antenna groups, each a 2x2 block
with post banks above pre banks, the left column mirrored so that both columns' pins face a shared channel. The
channel holds the SRAM-side registers, the history control and that antenna's subtraction. The four groups form a
block of about 130 x 86 um against the north-east, under a strip along the north edge with the transmit input
registers. The receive lanes take the west region above the keep-out, one band of the edge per lane with its clock
pin in the middle of its data pins. The aligner and both decimators fill the rest of the west region, the noise
decimator against the SRAM block. The leakage filter and the power meter fill the southern strip, the residual
registers at its east end, and the AHB slave sits at the south edge just east of the keep-out. The west region and
the southern strip each have a density budget of about 55% after placement, which the floorplan check measures.

The power grid uses M1 and M2 followpin rails, straps on M8 and M9 and via stacks between them, with M5 straps
over the SRAMs for their M4 power pins. Signals use M2 to M7. The static drop must stay under 3% per rail with
0.8 mW per SRAM, fed from the block's M9 pins.

Clock trees
-----------

core_clk has one tree from its north pin. The SRAM clock pins join the register tree after it is built. Targets:
80 ps skew and 350 ps insertion at both corners, and the transmit and residual port registers within 40 ps of the
mean arrival at every corner (sign-off holds port registers to 50 ps of the mean). Each lane's tree has a short
branch for its 34 capture flops and a separate branch for its FIFO, with insertion under 350 ps, and on every data
bit the clock arrival at the capture flop minus the data arrival within +/-120 ps at both corners. The hclk tree
stays local to the slave.

Timing budgets
--------------

Receive data is valid 300 ps either side of each forwarded edge at the pins, which gives input delays of 1.7345 ns
(max) and 0.300 ns (min) on both edges against the clock pin. With the +/-120 ps window, about 60 ps of setup and
150 ps of hold remain after uncertainty and flop times. Transmit inputs have 400 ps of input delay, residual outputs
450 ps of output delay, and the AHB 1.8 ns each way, all from the mean clock arrival. The first register sits at
each input and the last at each output. Every crossing is bounded by one core period with the clock latencies
ignored, and has no hold check.

The SRAM read cycle holds the 240 ps access at the slow corner (the 218 ps typical figure derated by 10%), 30 ps of
uncertainty, a setup time and a short wire to the capture flops at the SRAM pins. The bank select, the fill check
and the subtraction happen in the next cycle. The SRAM inputs come from flops in the same channel, with 55 ps of
setup and room for about five hold buffers each.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized cells (plan estimate)
   * - receive lanes and FIFOs (4)
     - 3,000
   * - lane aligner
     - 400
   * - histories and SRAM ports (8)
     - 2,500
   * - noise
     - 400
   * - decimators (2)
     - 20,000
   * - leakage filter, TAPS = 12
     - 19,000
   * - power meter
     - 1,500
   * - AHB slave, registers, crossings
     - 1,500

Layout adds hold buffers on the SRAM inputs (about five on each of 16 x 42 pins, 3,400), scan-shift hold repair
(about 0.3 per flop), and the clock trees (about 700). Each four taps add one complex multiplier and four taps of
coefficient and noise storage per antenna, about 4,500 cells. The first synthesis counts the cells, the placed count
is estimated from it with these terms, and TAPS is set to the value nearest 50,000 placed instances. The decision
is recorded in the run records.

Scan
----

Scan flops (SDFH, and SDFL for the falling-edge capture flops) replace the plain flops after the floorplan. Chains
are stitched by location after a first global placement, and again by clock leaf once the clock tree is built:
eight on core_clk, one on hclk and one per lane, each in one clock domain and edge, with falling-edge flops at the
head of each lane's chain. Synchronizer flops and reset
synchronizers stay off the chains. Clock gates take ``scan_en`` on their test enable. The scan ports exist in the
RTL, with the outputs tied low until stitching.

From release 1.1, the 14 registers of the cancellation bypass are scan flops too. The ECO joins each to the
chain of the register it sits beside, just ahead of that register's successor: the eight bus-side registers to
chain 8, which grows from 652 to 660 flops, and the six core registers to chains 1 and 5, which grow from 1,661
to 1,665 and 1,663 flops. The longest chain, and so a shift, is four cycles longer than in release 1.0. The
release 1.2 layout, whose chains are stitched by leaf, gives the same lengths.

Speed grades
------------

The 1.10 GHz grade is the same block, with release 1.1's function, for an SoC whose core clock runs faster.
core_clk runs at 0.909 ns in the ``func`` mode, with the same 30 ps of setup and 8 ps of hold uncertainty, and
every other clock, mode and budget is the 1.00 GHz grade's. The transmit inputs keep their 400 ps of input delay
and the residual outputs their 450 ps of output delay, since both are set by the neighbouring blocks, so the
block's own part of those paths is 91 ps shorter. Every crossing is bounded by the grade's core period.

The grade keeps release 1.2's outline, keep-out, pins and pin order, so the SoC floorplan takes either grade, and
the clock tree targets above (80 ps skew and 350 ps insertion at both corners, the SRAM clock pins counted, and
the lane windows). SLVT stays under 25% of the instances. The adaptation loop stays at exactly 12 core cycles
and the RTL is the released one, so the grade changes the implementation alone: synthesis at the grade's period,
then the layout flow of the 1.00 GHz grade with its own repair of the paths that need it.

Derivative with 128x64 SRAMs
----------------------------

``cnc_ram128x64`` is the 1.00 GHz part as release 1.4 ships it (the cancellation bypass and the bus ERROR
response included), with each history's two SRAMs taken from the kit's 128x64 macro (``fakeram7_128x64``)
instead of the 256x32. It is a drop-in: the top module, ports, outline, pin positions and order, power straps
and the behaviour at every port in every functional cycle are those of release 1.4. Only the history and its
SRAM wrapper change. The sixteen macros stay, two for each 512-sample history, and ``TAPS`` stays at 8.

History words
   A word holds two consecutive samples of one history, the even sample in bits 31:0 and the odd one in bits
   63:32. Sample ``C`` lies in word ``C[8:1]``, which is bank ``C[1]``, row ``C[8:2]`` and half ``C[0]``, so
   consecutive words alternate banks. An even sample waits in the history's pairing register, and the word is
   written in the cycle in which the odd sample after it is accepted, from the pairing register and the new
   sample. A history therefore writes at most once in two cycles, and each bank at most once in four.

Reads
   The history's read port is unchanged: a read of sample ``s`` (address ``s[8:0]``) in cycle ``t`` returns its
   data in cycle ``t + 4``, the cycle in which the subtraction takes it, whatever source serves it. With the
   count ``C`` of cycle ``t``, the read is served from one of three sources:

   .. list-table::
      :header-rows: 1

      * - source
        - when
        - data
      * - pairing register
        - ``s[8:0] = C[8:0] - 1`` and ``C`` odd, so ``s`` still waits for its pair
        - the register, taken in cycle ``t``
      * - held word
        - the history's held word is valid and its address is word ``s[8:1]``
        - half ``s[0]`` of the held word
      * - macro
        - otherwise
        - half ``s[0]`` of the word read from bank ``s[1]``, row ``s[8:2]``

   The held word is the last word that the history read from a macro, with its address and a valid flag. The
   flag is set by the macro read that fetches the word, and cleared by a start, a stop, the core reset and any
   write to that word issued after the fetch was requested, so a held word always equals what a new macro read
   would return. The pairing register comes before the held word. Reads of one antenna come at most once in four
   cycles (one set per four cycles). A fetch reaches the pin registers three cycles after its request, or four
   when it was retried, so the held half is taken when the result is used, four cycles after the read that
   uses it, by which time the latest fetch has landed.

Access rate
   With the read index advancing one sample a set, a history reads a macro for every second sample (the even
   one, whose odd partner then comes from the held word) and writes one word for every two samples. That is one
   macro access a sample for each history, where the 256x32 part takes two (one write and one read).

Hazards
   .. list-table::
      :header-rows: 1

      * - case
        - rule
      * - read of the newest sample while it waits for its pair (``d = 1``, ``C`` odd)
        - served from the pairing register, captured in the read's cycle, since the register takes the next
          even sample as early as two cycles later
      * - read in the cycle in which the word holding ``s`` is written
        - ``s`` is then the even half and still in the pairing register in that cycle, so the register serves it
      * - read of the odd half after its even half came from the pairing register
        - no word was fetched, so the held word does not hold it and the macro serves it
      * - offset change, or any read address that jumps
        - the held word serves only its own address, so the first read after the jump goes to a macro
      * - start or stop
        - the count restarts at 0, so the next sample overwrites the pairing register and an unpaired sample of
          the old history is never written. The held flag is cleared. Reads in flight at a start give zero noise
          as in the 256x32 part, whatever they return
      * - core reset
        - clears the count, the enable, the held flag and the macro enables
      * - bus reset
        - clears the core side of the configuration handshake, so ``configured`` falls and the next transfer
          starts the histories again, as in the 256x32 part. The lane reset does not reach them
      * - bank collision (a macro read meets a write to its bank in its cycle)
        - the read goes again in the next cycle, as in the 256x32 part. The next write of that history is at
          least two cycles later and to the other bank, so one retry is always enough
      * - wrap of the write address (512 samples)
        - the write to a held word clears its flag, so an old copy is never served

SRAM clocks
   Each macro's clock passes through a clock gate in the SRAM wrapper, enabled by the macro's registered
   ``ce``, so a macro sees a clock edge only in the cycles in which it is accessed. The gate's test enable is
   tied low, because the macros hold no scan state. The macro's ``ce`` input stays driven as well. The layout
   sizes each gate to an ICGx4 LVT (about 58 ps at SS into the macro's 25 fF clock pin, close to the BUFx4 that
   clocks a 256x32), since the wrapper's ICGx1 would take 188 ps and give 370 ps of slew.

Timing
   The read cycle is the 256x32 part's: the 218 ps typical access, derated by 10% at the slow corner, 30 ps of
   uncertainty and the capture flops at the macro pins, which had about 690 ps to spare in release 1.4. The
   cycle after the pin registers is the tight one (+64 ps at SS in release 1.4): a 17-bit ripple subtraction
   behind the result select. The derivative's result is selected one-hot from at most six sources (the held
   word's two halves and the two halves of either bank's pin registers after a retry) by a registered select,
   which costs one gate level more than the 256x32's three sources, so this stage's slack is read on every
   layout. The request cycle (read index to the macro's address and enable registers, +160 ps in release 1.4)
   takes the pairing and held-word compares. The macro has 73 inputs (64 write data, 7 address, ``we`` and
   ``ce``) and 64 outputs, all 138 signal pins on one 21.6 um edge on M4.

Scan
   The pairing registers and the wider held words add flops, so the core_clk chains are longer than in release
   1.4. Their lengths are reported with the layout and given in the integration notes. The SRAM clock gates are
   the exception to the rule that clock gates take ``scan_en``: their test enable is tied low, and in shift the
   macros see an edge only where the shifting ``ce`` registers happen to enable them, which writes random words
   as a 256x32 part's macros do.
