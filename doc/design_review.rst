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
