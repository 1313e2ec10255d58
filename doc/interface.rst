Clipping-noise canceller: interface
===================================

This is what is seen at the ports and registers of ``cnc``. The behaviour behind it is in the specification, whose section
names are used below.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     -
     - north
     - core clock, 1.00 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - rx_fclkN (N = 0 to 3)
     - in
     - 1
     -
     - west
     - forwarded clock of lane N, 245.76 MHz
   * - rx_dataN
     - in
     - 16
     - rx_fclkN, both edges
     - west
     - I at the rising edge, Q at the falling edge
   * - rx_frameN
     - in
     - 1
     - rx_fclkN, both edges
     - west
     - frame bit, high at both edges of a frame's first sample
   * - rx_rst_n
     - in
     - 1
     - async
     - west
     - reset of all four lanes, active low
   * - tx_pre_data, tx_post_data
     - in
     - 32
     - core_clk
     - north
     - transmit sample before and after crest-factor reduction, I in [31:16]
   * - tx_pre_valid, tx_post_valid
     - in
     - 1
     - core_clk
     - north
     - the sample is present
   * - tx_pre_ant, tx_post_ant
     - in
     - 2
     - core_clk
     - north
     - its antenna
   * - res_data
     - out
     - 32
     - core_clk
     - east
     - residual, I in [31:16], zero when res_valid is low
   * - res_valid
     - out
     - 1
     - core_clk
     - east
     - one cycle per residual, at least four cycles apart
   * - res_ant
     - out
     - 2
     - core_clk
     - east
     - antenna of the residual, zero when res_valid is low
   * - hclk
     - in
     - 1
     -
     - south
     - bus clock, 250 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - bus reset, active low, asserted at any time, released synchronously to hclk
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - hclk
     - south
     - AHB-Lite slave outputs, from flops, each gated by hresetn from release 1.6 (Resets in the specification)
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable, low in functional use
   * - scan_in[12:0], scan_out[12:0]
     - in, out
     - 13
     -
     - south
     - chains 0 to 7 on core_clk, 8 on hclk, 9 to 12 on lanes 0 to 3

Residual latency
----------------

The residual of antenna ``a`` for decimated index ``m``, formed at set ``4m + 3``, is released by set
``4m + 6 + a``, so the four antennas of one index leave on four consecutive sets. We count its latency from the
set's arrival edge, the first core_clk rising edge after the rx_fclk edge that writes the last of the set's four
lane samples into its FIFO. ``res_valid`` is high in the cycle that starts at the 12th core_clk rising edge after
the arrival edge. Three of the 12 edges bring the write through the pointer synchronizer and the aligner, and
nine take the released pair through the filter (Schedule and adaptation loop in the specification).

For example, if lane 2 writes the last sample of set 10 at an rx_fclk2 edge at 100.30 ns and core_clk rises at
100.90 ns, antenna 0's residual for index 1 is valid in the core cycle from 112.90 ns. The count assumes that
the synchronizer's first flop takes the write at the first core edge after it. A write close to a core edge can
take one cycle more in silicon, which delays the set and every residual it releases by one cycle.

Cancellation bypass (from release 1.1)
--------------------------------------

ADAPT[a].BYPASS lets a lab see antenna ``a``'s receive signal with and without cancellation on the same
coefficients. While the core applies BYPASS[a], every residual of antenna ``a`` is its decimated receive sample,
``res_data = {r_re, r_im}``, with the prediction not subtracted. The leakage filter still forms ``e = r - y`` and
adapts on it exactly as with BYPASS clear, so when BYPASS is cleared the cancelled residuals return with the
coefficients reached meanwhile. The other antennas are not affected.

POWER[a] measures the residuals as they leave, so under BYPASS it gives the receive power, and the readings with
BYPASS set and clear give the cancellation depth. A window of 256 outputs that a change of BYPASS falls into mixes
the two kinds of residual. A reading holds only residuals of the new kind once a whole window has ended after the
first changed residual, which takes up to 511 outputs of the antenna: 8.3 us when the lanes run at full rate,
plus the status round trip.

In release 1.0, bit 9 of ADAPT was unlisted, so writes ignored it. From release 1.1 every ADAPT write sets BYPASS
to its bit 9, so software written for 1.0 must write that bit as zero. With bit 9 of every ADAPT write zero, every
output and register read in functional mode is the same as in release 1.0, cycle for cycle. The 14 registers of
the bypass are on the scan chains, so in shift mode the chains are longer than in 1.0 (Scan in the
specification).

Timing of a change
~~~~~~~~~~~~~~~~~~

BYPASS travels to the core in the configuration transfer with STEP and FREEZE (Configuration and status transfer
in the specification). A write of ADAPT[a] completes at the hclk edge ``E`` that ends its data phase, and it is
carried by the first transfer launched at an edge after ``E``. A transfer launches at the hclk edge ``L`` that
ends a cycle in which a write is pending and no transfer is in flight, loading the transfer register and toggling
the request. So ``L = E + 1`` if no transfer is in flight in the cycle after ``E``. That includes a transfer
launched at ``E`` itself, for an earlier write or for the pending flag that every reset sets, and the write then
waits for the next one. While a transfer is in flight, the next launches at the third hclk edge after the
core_clk edge that applies the one in flight, since the acknowledge crosses two flops on hclk.

The core applies a transfer at the third core_clk rising edge after the request toggles (the apply edge). Each
synchronizer that resolves late adds one edge of its own clock to these counts. Each output takes STEP, FREEZE and
BYPASS as the core holds them in its schedule's cycle 0 (Schedule and adaptation loop in the specification), and
its ``res_valid`` cycle starts 8 core_clk edges after cycle 0 starts. So the first residual of antenna ``a`` to
show a change of BYPASS is the first whose ``res_valid`` cycle starts at least 8 core_clk edges after the apply
edge. Residuals of one antenna are at least 16 cycles apart, so no output is split between the two settings.

For example, with hclk edges at 0, 4, 8 ns and so on and core_clk edges 0.3 ns after each ns, a write of ADAPT[0]
completing at 8 ns while the handshake is idle launches at 12 ns and is applied at the core edge of 14.3 ns.
Antenna 0's residual valid from 22.3 ns is bypassed, and one valid from 21.3 ns or earlier is not. Had the write
completed at 8 ns just as a transfer for an earlier write launched, that transfer would be applied at 10.3 ns, its
acknowledge would be back at 16 ns, BYPASS would launch at 20 ns and would be applied at 22.3 ns.

Resets
~~~~~~

A hresetn clears the bus register, so ADAPT reads BYPASS 0. It also clears CONFIGURED, so the aligner leaves
ALIGNED and no further set is released. Outputs already in the filter leave with the BYPASS that the core applied.
The configuration sent again after the reset carries BYPASS 0, so the residuals that follow the next alignment
are cancelled. A core_rst_n clears the core's applied BYPASS, while the bus register keeps its value. The
configuration is sent again after the core reset, and the core applies it before it can align (CONFIGURED comes
first), so every residual after a core reset follows the bus register. A rx_rst_n leaves BYPASS as it is in both
places, so the residuals after the lanes align again follow it.

Bus transfers
-------------

The slave answers AHB-Lite with zero wait states. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high in its address phase (NONSEQ or SEQ). IDLE and BUSY get an OKAY response with no effect.

- A transfer whose ``hsize`` is not 3'b010 (word) or whose ``haddr[1:0]`` is not zero gets the two-cycle ERROR
  response (``hresp`` high with ``hreadyout`` low, then with ``hreadyout`` high) and has no effect.
- From release 1.4, a read or write of an unmapped word and a write to a read-only register (LOAD, BASE, POWER)
  get the same ERROR response and have no effect. The unmapped words are every word from 0x080 up and the unused
  words 0x024 to 0x02C and 0x044 to 0x04C. A read during the ERROR returns zero, as outside any read.
- Up to release 1.3.1, a write to a read-only or unmapped address was ignored with OKAY, and a read of an unmapped
  address returned zero with OKAY.
- A write to STATUS gets OKAY and clears the bits written as one, in every release.
- ``hrdata`` is zero except in the data phase of a read.
- A read in the transfer right after a write to the same register returns the value that the write leaves in the
  register (saturated, or with the written ones cleared for STATUS). The write data is forwarded into the read path.
- In the first cycles after ``hresetn`` rises, an accepted transfer waits with ``hreadyout`` low until the slave
  has left reset, then completes. A refused transfer gets its ERROR at once, also in these cycles (Resets in the
  specification).
- A transfer whose address phase is taken while ``hresetn`` is low gets OKAY with no wait state, has no effect,
  and a read returns zero.
- The response and the effect of a transfer whose data phase ``hresetn`` cuts are free, since AHB-Lite aborts it.
  The registers read their reset values afterwards.

Resets and first transfers
--------------------------

Every reset is at least 50 ns long (Resets in the specification). Its release reaches each domain through two
flip-flops, so the first transfer that a port accepts is fixed in that port's own clock. The table counts rising
edges of that clock after the reset port rises.

.. list-table::
   :header-rows: 1

   * - port
     - reset
     - last transfer dropped
     - first transfer accepted
   * - tx_pre, tx_post
     - core_rst_n
     - the sample taken at the second core_clk edge
     - the sample taken at the third core_clk edge, the first one counted in the free counts
   * - rx_dataN, rx_frameN
     - rx_rst_n, or core_rst_n if it rises later
     - the sample that rises at the first rx_fclkN edge
     - the sample that rises at the second rx_fclkN edge, written at the third
   * - AHB-Lite
     - hresetn
     - a transfer whose address phase sees ``hresetn`` low
     - a transfer whose address phase is in the first hclk cycle after ``hresetn`` rises

A synchronizer flop that resolves late adds one cycle of its clock to these counts. A core reset leaves the bus
registers alone, so the bus takes transfers throughout it, and a write during or just after it reaches the core
with the configuration that is sent again.

Registers
---------

All registers are 32 bits wide. Unlisted bits read zero and ignore writes, except that the offset registers
saturate the whole written word.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000 + 4a
     - PRE_OFFSET[a]
     - [8:0]
     - RW
     - 0
     - offset of the pre read behind the read index; a written word above 480, read as an unsigned 32-bit value, stores 480
   * - 0x010 + 4a
     - POST_OFFSET[a]
     - [8:0]
     - RW
     - 0
     - offset of the post read behind the read index; a written word above 480 stores 480
   * - 0x020
     - CFR_DELAY
     - [9:0]
     - RW
     - 0
     - crest-factor latency in core cycles; a change restarts the histories
   * - 0x030 + 4a
     - ADAPT[a]
     - [3:0] STEP, [8] FREEZE, [9] BYPASS (from release 1.1)
     - RW
     - STEP 10, FREEZE 0, BYPASS 0
     - step size 2^-STEP of antenna a; FREEZE stops its updates; BYPASS sends antenna a's decimated receive
       samples out as its residuals, with the prediction not subtracted, while the filter keeps adapting
       (Cancellation bypass below). Bit 9 was ignored on writes before release 1.1
   * - 0x040
     - STATUS
     - see below
     - W1C, RO
     - 0
     - sticky events and live state
   * - 0x050 + 4a
     - LOAD[a]
     - [15:0] LOAD_COUNT, [31:16] LOAD_SET
     - RO
     - 0
     - post count and set number at the last load of antenna a's read index
   * - 0x060 + 4a
     - BASE[a]
     - [15:0] PRE_BASE, [31:16] POST_BASE
     - RO
     - 0
     - free indices of history sample 0 at the last start
   * - 0x070 + 4a
     - POWER[a]
     - [31:0]
     - RO
     - 0
     - mean power of antenna a's residuals as they leave the block, over the last window of 256 outputs (from
       release 1.1 this is the receive power while BYPASS[a] is applied)

STATUS:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - access
     - set when
   * - 0
     - FRAME_MISMATCH
     - W1C
     - a set's flags disagree or a sample is torn
   * - 1
     - FIFO_OVERFLOW
     - W1C
     - a lane FIFO's fill level reaches 12 while aligned
   * - 2
     - LANE_RESET
     - W1C
     - the lanes were reset
   * - 3
     - SKEW
     - W1C
     - a flagged head was dropped because the other lanes did not show the frame in time
   * - 7:4
     - OVERRUN[3:0]
     - W1C
     - a history read of antenna a was out of window
   * - 16
     - ALIGNED
     - RO
     - the aligner is in ALIGNED
   * - 17
     - CONFIGURED
     - RO
     - the core has applied a configuration since its last reset
   * - 18
     - BUSY
     - RO
     - a configuration write is pending or a transfer is in flight

The sticky bits are cleared by ``hresetn`` and by writing ones. Events reach STATUS through the status
handshake, each in one hclk cycle. If an event arrives in the cycle in which a write that clears its bit
completes, the bit stays set, and a read whose address phase is in that cycle already shows it. An event that
arrived in an earlier cycle is cleared by the write. ALIGNED and CONFIGURED are at most 40 ns old when read
(Configuration and status transfer in the specification). They return through the status handshake, while BUSY is
the bus side's own, so for about 20 ns after a transfer lands BUSY can read 0 before CONFIGURED reads 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bus write, then read of the same register in the next transfer
     - the read returns the new value
   * - several writes while a configuration transfer is in flight
     - the core ends on the last value written to every register; intermediate values may or may not reach it
   * - a write while the transfer of an earlier write to the same register is in flight
     - the transfer in flight lands unchanged, and the later value follows in the next transfer
   * - configuration transfer changes only offsets, STEP or FREEZE
     - no restart; the offsets hold for antenna ``a`` of every set that arrives at an edge ``E`` with ``E + a + 4``
       at or after the apply edge (Read index load in the specification), and STEP and FREEZE as BYPASS (Timing of
       a change above)
   * - configuration transfer changes BYPASS (from release 1.1)
     - no restart; the first residual to show it follows from the apply edge (Timing of a change above)
   * - BYPASS written while a configuration transfer is in flight, or as one launches (from release 1.1)
     - as for any register: the transfer in flight lands unchanged, and the new BYPASS follows in the next transfer
   * - hresetn while BYPASS is applied (from release 1.1)
     - residuals stop; those already in the filter leave bypassed, and those after the next alignment are cancelled
   * - core_rst_n while BYPASS is set (from release 1.1)
     - the core's applied BYPASS clears; every residual after the reset follows the bus register again
   * - rx_rst_n while BYPASS is applied (from release 1.1)
     - BYPASS stays applied, and the residuals after the lanes align again are bypassed
   * - configuration transfer changes CFR_DELAY
     - histories restart and every read index is loaded again (History start in the specification)
   * - history read and write in the same bank and cycle
     - the write goes first, the read waits one cycle, the result is unchanged
   * - offset written above 480
     - 480 is stored and read back
   * - read index runs outside the written window (transmit stalled, or bursts beyond the allowance)
     - noise zero for that read, OVERRUN[a] set, index loaded again once the post history is written again
   * - sticky event and a clearing write in the same cycle
     - the bit stays set, and a read in that cycle shows it (STATUS above)
   * - lane frame flags arrive further apart than the allowed skew
     - the earlier flagged samples are dropped, SKEW is set, and alignment is taken at the next common frame
   * - any reset during traffic
     - see Resets in the specification; the domain's ports accept nothing until its synchronized reset ends
   * - a transfer on a port whose logic is in reset
     - not accepted (Resets and first transfers above)
   * - core or bus reset during a configuration transfer
     - the transfer lands or is lost; the whole configuration is sent again after the reset, so the core ends on
       the bus registers, which hresetn has returned to their reset values
   * - core or bus reset during a status transfer
     - an event raised in the last round trip before the reset can be lost, and none arrives twice; the next
       transfer brings ALIGNED, CONFIGURED, LOAD, BASE and POWER again
   * - two resets that overlap
     - either may start or end first; each domain stays in reset until the last reset that clears it has ended,
       and the configuration is sent again once both have
