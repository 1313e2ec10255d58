1.10 GHz speed grade
====================

The 1.10 GHz grade is release 1.1's function (the released RTL with the bypass patch) implemented afresh with
core_clk at 0.909 ns in the functional mode, on release 1.2's outline, keep-out, pins and pin order. Every other
clock, budget and target is the 1.00 GHz grade's (specification, Speed grades). This record keeps the measurement
that opened the job, the grade's goals, the plan that went to review, and the decisive runs.

Setup at 0.909 ns after placement
---------------------------------

Run r49 synthesized the patched sources at 0.909 ns and placed them on the release floorplan with the released
flow (``make GRADE=1100mhz place``). ``flow/path_classes.tcl`` then read every core_clk endpoint at SS with 5% OCV,
ideal clocks and placement parasitics, put each in a class by its endpoint and startpoint, and timed the worst path
of each class a second time with every cell on it swapped to its SLVT twin (one class at a time, undone after).

.. list-table:: core_clk setup at SS after placement, r49 (ps)
   :header-rows: 1

   * - class
     - misses
     - worst
     - TNS
     - depth
     - L / R / SL on the worst path
     - worst path with SLVT
   * - SRAM read and capture
     - 0
     - +599.7
     - 0
     - 0
     - 0 / 0 / 0
     - +599.7
   * - SRAM inputs
     - 0
     - +561.0
     - 0
     - 1
     - 0 / 2 / 0
     - +676.0
   * - transmit inputs
     - 0
     - +193.3
     - 0
     - 4
     - 0 / 3 / 1
     - +268.4
   * - residual outputs
     - 0
     - +13.2
     - 0
     - 4
     - 0 / 3 / 2
     - +132.7
   * - bus
     - 0
     - +156.8
     - 0
     - 13
     - 5 / 3 / 6
     - +318.6
   * - coefficient and noise rings into the loop
     - 0
     - +659.8
     - 0
     - 3
     - 1 / 1 / 2
     - +702.5
   * - adaptation loop stages
     - 83
     - -56.3
     - -1,232.4
     - 29
     - 4 / 0 / 26
     - -48.9
   * - histories (after the SRAM capture)
     - 9
     - -20.5
     - -70.0
     - 29
     - 11 / 2 / 17
     - +80.2
   * - decimators
     - 115
     - -37.8
     - -1,791.0
     - 21
     - 10 / 2 / 10
     - +70.3
   * - power meter
     - 0
     - +6.2
     - 0
     - 27
     - 0 / 1 / 27
     - +45.4
   * - lane FIFO read side and aligner
     - 0
     - +76.7
     - 0
     - 9
     - 3 / 6 / 1
     - +316.1

207 of 40,666 endpoints miss, for -3,093 ps in all (the stage report). The worst paths are:

- loop stages: ``u_leak.g_column[1].u_cmul.noise_sum_q[3]`` to ``third_product_q[36]``, one of the three real
  20 x 18 products of a complex multiplier (Schedule and adaptation loop, cycles 1 to 4). 26 of its 30 cells are
  SLVT already, and with all of them SLVT it still misses by 48.9 ps, so threshold assignment alone can't close
  this stage.
- decimators: ``u_rx_dec.u_datapath_q.g_slot[1].read_select_q[1]`` to ``g_slot[0].g_bank[0].state_q[30]``, the
  select of a slot's coefficient bank into its accumulator. It is mostly LVT and RVT, and SLVT alone gives
  +70.3 ps.
- histories miss by up to 20.5 ps with mixed thresholds, and their worst path passes with SLVT alone.
- the coefficient fan-out from the rings into the multipliers keeps +659.8 ps: it is a register-to-register
  copy into the multipliers' input registers.
- the residual outputs keep +13.2 ps with ideal clocks: the 450 ps of output delay leave the last register and
  the port buffer 459 ps at 0.909 ns.

The synthesis estimate (``synth.log``) gives the same picture: 56,094 cells, the clock missed by 64 ps on the
accumulator path ``u_leak.pipe[3]`` to ``u_leak.acc_im[40]``. At high effort the synthesis rated its own high
build 0.9% worse than the medium one, kept medium and wrote the same netlist, byte for byte (run r48).

Goals
-----

The grade's configuration (``signoff/cnc_1100mhz.toml``) holds the locked limits of the grade and three goals of
its own, written before the grade's first layout:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - power at TT with the testbench's workload
     - at most 100.9 mW
     - release 1.2's 91.73 mW (r44) times 1.1, the ratio of the clock rates, so that the energy per core cycle
       does not grow; rounded down
   * - hold slack at FF
     - at least +6.2 ps
     - release 1.0's margin at sign-off, which release 1.2 also holds
   * - placed instances
     - at most 68,400
     - release 1.2's 62,224 (r44) plus a tenth, 68,446, rounded down to the hundred

The SLVT share has the specification's bound of 25% in the grade's own check (``make GRADE=1100mhz check-slvt``).
The 1.00 GHz grade keeps its 8.2%.

Plan
----

The grade is built by the same scripts as the 1.00 GHz grade, from its own folder (build/grade_1100mhz), design
file, constraints and configuration. The table above decides what the flow has to do.

1. Synthesis at the grade's period, from the grade's constraints (one variable, ``cnc_core_func_period``, in
   ``constraints/cnc_1100mhz.tcl``). Medium effort, since high effort gave the same netlist. The threshold price
   stays at 0.04, which gives 11.4% SLVT at synthesis.
2. Floorplan, pins, grid, scan, regions and the register placement at the SRAM pins as released: the outline,
   keep-out and pins are frozen to release 1.2's, and the regions' densities after placement stay at 51 to 59%.
3. Clock trees as in release 1.2: the same skew bound (40 ps), the SRAM clock buffer two levels above its read
   registers' leaf (about 28 ps early at FF), the lane trees and capture branches unchanged.
4. Setup repair after the tree and after global routing, as released. Its threshold swaps and sizing are what the
   decimators, histories, rings and power meter need (their worst paths pass with SLVT alone). The loop's product
   stage needs more than thresholds: the repair's sizing and buffering must find it, or, if that fails, a later
   clock at the product registers taken from the complex-sum stage behind them, inside the 80 ps skew target.
5. Threshold recovery after global routing as released (SLVT to LVT above 60 ps of setup slack, 30 ps floor), hold
   repair with the delay cells at a 5 ps margin, and the ECO stage's repair after routing.
6. Judge at the tree stage and after global routing: the class table again at the tree stage, then the route
   stage's report, then sign-off's slack and electrical checks before any whole run.

The plan above went to review as written. Since then the grade keeps release 1.2's die through the floorplan's
frozen outline (the first build derived a die 0.432 um narrower from its own area), the ECO stage repairs hold to
8 ps (G1), and the bench runs at 100 fs (G4).

Review
------

One reviewer who had no part in the plan worked its cases on the first layouts (r48, and release 1.2's for
comparison) and reported five faults, G1 to G5, which doc/design_review.rst lists with their fixes and the runs
that cover them. Three changed the job: the hold goal had no repair aimed at it (G1, now an 8 ps ECO margin), the
SRAM clock tap of release 1.2 lands elsewhere on the grade's tree (G2, counted, not changed), and sign-off runs
the bench at the grade's period, where the testbench failed (G4, below).

Bench at 0.909 ns
-----------------

Sign-off runs every bench run with the first clock's period, here 0.909 ns. In r49 all twelve runs failed the
same way, "11 core cycles after the arrival of set 6 instead of 12", so the power, drop, coverage and mutant
checks could not run. The testbench declares a 1 ps precision, which rounds its 0.4545 ns half period, while its
reference model counts core edges at exactly 0.909 ns, so the two part by one edge after some hundreds of cycles.
At 100 fs, set in the design file's bench and the configuration's bypass runs, the workload passes with the same
residual rate as at 1.0 ns (245.82 Msps) in the simulator and in sign-off. The testbench itself is unchanged.

With the released testbench, four runs still fail at 0.909 ns, on its own assumptions of a 1.00 GHz core clock
(r50, r51):

.. list-table::
   :header-rows: 1

   * - run
     - sign-off's first message
     - cause
   * - offsets
     - "window of index 459/459 undecided from the bench timing"
     - The transmit driver schedules ``(edge * 4000) / 4069`` samples by each core edge, which is 245.76 Msps an
       antenna only at 1.00 GHz. At 0.909 ns it sends 270 Msps an antenna, beyond the specification's burst
       allowance of 8 samples, so the histories run ahead of their reads.
   * - core_reset, all_resets (seed 7)
     - "BASE ... pairs post sample 657 (from pre 657) with pre sample 656"
     - The core reset is held 50 ns, but the testbench counts it as ``ceil(50 / period)`` edges, 56 at 0.909 ns
       where 55 pass, so its epoch starts one edge late and it pairs BASE one sample off.
   * - convergence
     - "ant 0 residual power fell only from 468560 to 482035"
     - The testbench's leakage path, below.

The convergence run's cause, found after r51: the testbench makes each lane sample's leakage from the
pre sample ``pre_log[a].size() - 32`` (and ``- 36``), the number of samples of the antenna sent by the time the
lane sample is made. Where the antenna's transmit slots fall within a core period of the lane's edges, that count
steps between two values from one lane sample to the next, so the leakage lag alternates by one sample. The
canceller pairs each set with a fixed history index after its load (specification, Read index and noise), as a
real converter path would, so an alternating lag is a channel that no fixed filter cancels. A scratch copy of the
testbench that printed ``pre_log[a].size()`` minus the lane index for every lane sample showed it on seed 1: at
0.909 ns antennas 0, 1 and 3 alternated (809/3,123, 2,359/1,574 and 917/3,015 samples of the last 16 us at each
value) and antenna 2 held one value; the two that failed the run's criterion were antennas 1 and 3, and
antenna 2 settled lowest (39,285). At 1.0 ns on the same seed only antenna 2 alternated (2,114/1,819), and it
settled at 92,727 against about 25,000 for the others, which still passed the criterion by 4.3 times. Whether an
antenna alternates depends on the phases of the clocks, so on the period and the seed; this fits the earlier
scratch runs in which seed 1 failed at 0.909, 0.92 and 0.93 ns and passed at 0.91, 0.95 and 0.98 ns, though the
lag was not printed for those.

With the three causes corrected, one more run failed, convergence with seed 11 at 0.909 ns: "ant 0 output 906
... 13 core cycles after the arrival of set 3630 instead of 12", once on each antenna, 909 sets apart, which is
the beat of the lane and core clocks (909 x 4.069 ns = 4,069 x 0.909 ns). The testbench's model counts core
edges from its chosen phase ``core_start_ns``, but the simulator rounds that delay to the 100 fs precision, up
to 50 fs away. Where a lane edge meets a core edge in the simulation, the core's synchronizer takes the old write
pointer, and the model, 50 fs off, put the edge after the write. At 1.0 ns and 1 ps every phase is on the grid,
so the released testbench never meets this.

The grade's testbench
~~~~~~~~~~~~~~~~~~~~~

The grade's testbench is the released one with the bypass patch and a patch of its own, grades/1100mhz_bench.patch,
which ``make GRADE=1100mhz eco-sources`` applies to the grade's copy; tb/ is unchanged and the 1.00 GHz grades
still run the released testbench. The patch:

- schedules 4 transmit samples each 4.069 ns from the core period, 245.76 Msps an antenna at any period;
- holds a core reset for the whole number of edges by which it plans the reset, at least 50 ns;
- counts core edges from the first edge as simulated;
- keeps each antenna's leakage lag in samples (transmit count minus lane index) and takes it again only when the
  count has moved by two or more (a pump, a burst, a pause of the streams), not by the one-sample steps above.

At a 1.0 ns period and 1 ps precision the first three give the released stimulus and checks unchanged; the fourth
changes the leakage data of the runs with leakage, not their checks. The checks, the reference model and every
criterion are the released ones, including convergence's threefold fall of the residual power.

Scratch runs of the patched testbench in the simulator (build area, not part of the project), every run with the
signoff's plusargs and more seeds:

.. list-table::
   :header-rows: 1

   * - set
     - runs
     - result
   * - the fifteen runs of the configuration (twelve of the design file, three bypass runs), at 0.909 and at 1.0 ns
     - 30
     - all pass
   * - convergence, seeds 1 to 30 at 0.909 ns and 1 to 12 at 1.0 ns
     - 43
     - all pass; early over late residual power at least 4.99 (median 9.98) over 124 antenna runs at 0.909 ns,
       at least 6.29 (median 11.16) over 52 at 1.0 ns
   * - offsets, core_reset, all_resets, bursts, lanes, freeze, workload, bypass_resets, seeds 3 to 6, 8 and 9, at
       0.909 ns
     - 48
     - all pass

For comparison, the testbench with only the first two corrections gave at least 1.30 (five antenna runs under
3) over seeds 1 to 12 at 0.909 ns, and the released stimulus at 1.0 ns at least 3.47 over seeds 1 to 12, with a
worst late power of 113,071 where the patched testbench's is 47,710.

Mutants at 0.909 ns
~~~~~~~~~~~~~~~~~~~

r53's mutant check passed (86.7% of the draw of 30, 85.0% of the control draw of 20, by the design's own bench),
with seven survivors where cnc_bypass, the same patched RTL at 1.0 ns, has six (r51). The six are the same
mutants (6, 8 and 11 of the draw, 91, 103 and 108 of the control draw; doc/verification.rst gives the bound that
keeps each from the ports). The seventh, mutant 17, sets bit 1 of the reset value of the first stage of lane 1's
read-pointer synchronizer (cnc_sync.sv, line 15, in u_lane1.u_fifo.u_sync_rd_ptr): after a lane reset the write
side then sees a read pointer three ahead for one lane cycle. At 1.0 ns the lanes run catches it ("FIFO overflow
behind lane 1, pass 2: STATUS sticky bits 0010, expected 1010"). Sign-off's mutant build run again by hand at
0.909 ns: the lanes run passes with it on seeds 1, 3 and 5 and catches it on seeds 2, 4 and 6 with the same
message, so whether the wrong value reaches the overflow status depends on the phase of the lane reset against
the clocks. A lanes run with seed 2 passes without a mutant (in the simulator and in sign-off), catches mutant
17 (r55, r57 and by hand) and leaves the six known survivors as they were. It first stood in the design file's
bench list as a thirteenth run (commit edc974e), and r55's design check, whose bar is at most 12 runs (sign-off's
own, not the specification's limits), failed on it. In release 1.3 (commit 55ece39, r56) it stands among the
configuration's extra runs, where the mutant check did not count it; from commit 45dfd77 (r57) it replaces the
default-seed lanes run in the design file, and that one runs among the extra runs.

Runs
----

.. list-table:: Runs of the grade (ps at SS with 5% OCV; hold at FF)
   :header-rows: 1

   * - run
     - what ran
     - setup
     - hold
     - cells
     - outcome
   * - r48
     - synthesis at 0.909 ns, then the released flow to the final database (the scripts of commit f486288, but
       for its 8 ps ECO hold margin, added after this run), the die derived from the grade's synthesized area
     - +12.1 route, +21.5 sign-off
     - +6.3 route, +5.36 sign-off
     - 62,983 at route, SLVT 7.7%
     - setup met with no grade setting; hold under the +6.2 ps goal (G1); die 231.120 um wide, not release 1.2's
       231.552 (the frozen check would fail)
   * - r49
     - the frozen outline (``FLOORPLAN_OUTLINE``), the ECO stage at an 8 ps hold margin (commit e8a7b1d's flow),
       then sign-off, stopped after 31 minutes
     - -56.3 place, +8.0 tree, +9.6 route
     - +7.7 route, +8.2 after the ECO
     - 62,525 at route, SLVT 9.1%; the ECO added 104 buffers and resized 3, 212 nets routed again
     - every physical and timing check passed; all twelve bench runs failed at 1 ps precision, so power, drop,
       coverage and mutants could not run (G4)
   * - r50
     - sign-off of r49's layout with the 100 fs bench, ``--record``
     - +17.0 sign-off
     - +8.1 sign-off
     - 62,629 placed, SLVT 9.06%
     - 25 checks pass, goals included (98.7 mW, drop 1.69%); bench 16 of 20, and coverage, mutants and gate
       simulation fail on the same four runs (Bench at 0.909 ns)

The tree stage closes the grade: the 207 misses after placement become +8.0 ps after the tree's setup repair,
which sizes and swaps thresholds on the paths that need them (SLVT 14.1% after placement, 9.1% after the route
stage's recovery). No grade-specific setting of the tree, repair or placement was needed, so the plan's fallbacks
(a later clock at the product registers, register placement near the multipliers) were not used.

Sign-off's r50 figures, in its own words::

    PASS  slack        36 of 36 items passed, 536 s
    PASS  power        8 of 8 items passed, 2042 s
    PASS  ir           2 of 2 items passed, 2442 s
    PASS  drc          3 of 3 items passed, 2510 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_residual_msps=245.82 synth_cells=56078 die_area_um2=33510 ... power_mw=98.703 period_ns=0.909
             setup_slack_ns=0.016969 hold_slack_ns=0.008102
    SIGNOFF FAIL cnc_1100mhz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

    goals: power_mw 98.703 (at most 100.9), hold_slack_ns 0.008102 (at least 0.0062),
           placed_cells 62629 (at most 68400), die_area_um2 33510 (at most 33510)
    ir: drop/VDD 0.87271 %, drop/VSS 1.6934 % (at most 3)
    slack: setup/func/SS 0.016969 ns, u_rx_dec.u_datapath_i.times_1[0] to u_rx_dec.u_datapath_i.g_slot[4].slot_q[27]

The own scripts on r49's layout (``make GRADE=1100mhz check-final check-slvt check-core-clock check-lanes
equivalence-final scan-sim-final xcheck``) all pass: the floorplan and scan check (13 chains, balance 1 flop),
SLVT 9.06% (under 25%), core_clk skew 51.1 / 31.4 ps and insertion 267.3 / 155.8 ps at SS / FF, port registers
-11.3 to +14.5 ps from the mean, every lane bit -44.2 to -0.3 ps with insertion up to 146.2 ps, the final netlist
equal to the patched RTL, a shift through all 13 chains, and the four-state check. ``make GRADE=1100mhz handoff``
wrote and read back every view at SS, TT and FF.

r51: make signoff from a clean checkout
---------------------------------------

Run r51 is ``make signoff`` in a fresh clone of commit b1f0e8a with an empty build folder: the 1.00 GHz release
and the bypass ECO, then the grade, each built to GDS and its hand-off views, signed off and put through the own
scripts. It ended with exit 0 after 2 hours 46 minutes (a CI run shared the machine for its first 26 minutes).
Its final DEFs equal those of the release 1.2 build (cnc and cnc_bypass) and of r49 (the grade), by SHA-256::

    SIGNOFF PASS cnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cnc_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN cnc_1100mhz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
                 not applicable: antenna, rebuilt, levels, faults
    figures (cnc_1100mhz): power_mw=98.703 period_ns=0.909 setup_slack_ns=0.016969 hold_slack_ns=0.008102

Every own script passed on all three layouts: the floorplan and scan checks, SLVT (5.83%, 5.82% and 9.06%), core_clk
skew and insertion and the port registers at SS and FF, every lane bit, the equivalence of each final netlist and
of the ECO's incremental netlist with their RTL, a shift through all 13 chains of each layout, and the four-state
check. The grade's record check passed against r50's rows of runs/signoff.csv.

r52 is ``signoff run signoff/cnc.toml --release`` on r51's build (commit b1f0e8a): SIGNOFF PASS, 29 checks. The
release bars were not run for cnc_bypass (its DEF is release 1.2's, which passed them in r46) nor for the grade,
whose open rows fail them by definition, so no release 1.3 is made.

r53 to r56: the grade signed off
--------------------------------

r53 is the grade's whole sign-off on r49's layout (the build of r51's DEF) with the grade's testbench and
``--record``, at the tree of commit 5913010: SIGNOFF PASS with 29 checks in 53 minutes, beside a CI run::

    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed      lines 97.8%, branches 96.8% by the design's own bench
    PASS  mutants      2 of 2 items passed      86.7% of the draw, 85.0% of the control draw
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_residual_msps=245.82 power_mw=98.511 period_ns=0.909 setup_slack_ns=0.016969 hold_slack_ns=0.008102
    SIGNOFF PASS cnc_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its one renewed record row is the power, 98.51 mW against r50's 98.70 mW: the leakage data of the workload changed
with the testbench's steady lag. Its seventh mutant survivor led to the lanes run with seed 2 (Mutants at 0.909
ns).

r54 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 5361b57, 98 minutes: SIGNOFF PASS with
the release bars for cnc (29 checks) and cnc_bypass (30 checks); the three final DEFs equal r51's by SHA-256; every
own script passed on the three layouts (floorplan and scan, SLVT 5.83% and 9.06% for the 1.00 GHz and grade
layouts, core_clk skew and insertion, port registers, every lane bit, equivalence of each final netlist and of the
ECO's incremental netlist, a shift through all 13 chains, the four-state check with 925 residuals). The lanes run
with seed 2 (commit edc974e) was pulled into r54's checkout about three minutes after the grade's own sign-off had
started there, so that run was stopped, and make ended with status 2 for it.

r55 is ``signoff run signoff/cnc_1100mhz.toml --release`` on r54's build, at commit edc974e::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        21 of 21 items passed
    PASS  gatesim      26 of 26 items passed
    PASS  mutants      2 of 2 items passed      mutant 17 caught by test=lanes,seed=2; six survivors
    SIGNOFF FAIL cnc_1100mhz (not signed off): 29 passed; failed: design

Every other check passed. The thirteenth run moved from the design file to the configuration's extra runs, where
the bypass runs stand, and the design check then passed on its own (``--only lock,design``). The release run is
made again as r56 on the same build.

r56 is that release run, at commit 55ece39 on r54's build::

    PASS  design       14 of 14 items passed
    PASS  bench        20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      survivors 6, 8, 11, 17 of the draw, 91, 103, 108 of the control
    PASS  goals        5 of 5 items passed
    PASS  record       16 of 16 items passed
    figures: power_mw=98.511 period_ns=0.909 setup_slack_ns=0.016969 hold_slack_ns=0.008102
    SIGNOFF PASS cnc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutant 17 survives r56, although the seed-2 lanes run catches it: with the run among the configuration's extra
runs, sign-off's mutant check did not count it, so that check appears to draw on the design file's list alone. Swapping the two lanes runs between the lists (seed 2 in the design
file, the default seed among the extra runs) would let the check see it; that change came after release 1.3
(commit 45dfd77), and r57, the grade's release run on r54's build with it, gave SIGNOFF PASS with 30 checks and
caught mutant 17 with the seed-2 lanes run; six survivors remain. The release rests on r54 (the 1.00 GHz configurations with the release bars, and every own script
on the three layouts) and r56.

r58: one make signoff for the three configurations
--------------------------------------------------

Run r58 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 6214c8d with an empty build folder,
alone on the machine, uninterrupted, 2 hours 50 minutes, make exit 0. It built the three layouts from nothing (cnc
through synthesis and layout, cnc_bypass by its ECO on cnc's routed database, the grade through its own synthesis
and layout) and gave, in its own words::

    SIGNOFF PASS cnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cnc_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cnc_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

all three with the release bars. The grade's figures equal r53's: setup at SS +17.0 ps, hold at FF +8.1 ps, 62,629
placed instances, 98.51 mW at TT with the workload, 1.69% static drop, the record check passing against r53's rows;
its mutant check caught mutant 17 (90.0% of the draw, 85.0% of the control draw; survivors 6, 8, 11, 91, 103 and
108, those of doc/verification.rst). Every own script passed on each of the three layouts: floorplan and scan,
SLVT (5.83%, 5.82% and 9.06%), core_clk skew and insertion at SS and FF, every lane bit at SS and FF, port
registers, equivalence of each final netlist with its RTL, scan shift through all 13 chains, and four-state.
``make handoff`` ran for each configuration inside the target and read its views back. The final DEFs equal
r51's and r54's by SHA-256. The excerpt of its log is runs/r58_signoff.txt.

CI
--

``.ci/run`` from a clean clone of commit 98e4019 with an empty HOME, alone on the machine: 13 parts passed, 0
failed, in 1,091 s (18.2 minutes), of which the grade's placement, checks, equivalence and early sign-off took
about 7. An earlier run of commit b1f0e8a beside r51 passed the same 13 parts in 1,555 s.

From commit 5278619 CI runs the 1.00 GHz parts and the grade's side by side, and adds the grade's bench (lock,
design, bench, coverage and mutants at 0.909 ns). From a clean clone of commit 592a3f4 with an empty HOME, alone on
the machine: 14 parts passed, 0 failed, in 1,098 s (18.3 minutes); the grade's parts ended after 14.3 minutes. A
clean clone of commit 5913010 beside the grade's whole sign-off r53 passed the same 14 parts in 24.2 minutes.

A clean clone of commit 269e988, alone, passed the same 14 parts in 21.2 minutes, over the 20-minute budget: the
1.00 GHz chain (two benches, then placement, checks and early sign-off) was the long one, and the grade's parts
ended after 15.6 minutes. From commit daa5a58 the 1.00 GHz parts run as two chains, the benches in one and the
layout parts in the other, beside the grade's. A clean clone of daa5a58 with an empty HOME, alone on the machine:
14 parts passed, 0 failed, in 14.6 minutes; the 1.00 GHz layout parts ended after 8.4, the benches after 12.7, and
the grade's bench last. A clean clone of d1a02c8 (release 1.3.1 and its naming record), the same way: 14 passed, 0
failed, in 15.3 minutes, the layout parts ending after 9.1, the benches after 10.9 and the grade's bench last.

Layout cells by cause
---------------------

``scripts/layout_breakdown.py`` on r49's layout and r50's power table:

.. list-table::
   :header-rows: 1

   * - cause
     - release 1.2 (r41)
     - 1.10 GHz grade (r50)
   * - synthesized logic cells (SRAMs aside)
     - 56,682
     - 56,078
   * - hold buffers: SRAM inputs / shift paths / other
     - 882 / 141 / 400
     - 877 / 156 / 461
   * - setup repair: buffers / gates rebuilt
     - 2,884 / 517
     - 3,512 / 800
   * - placed instances
     - 62,224
     - 62,629

Setup repair grows by 911 cells at the faster clock, and the hold buffers stay where release 1.2 left them, so the
grade lands 405 cells above release 1.2 and 5,771 under its goal. Of the 98.7 mW, the SRAMs' estimate takes
62.4 mW, the registers 18.4 mW, other logic 12.2 mW and the clock trees 5.5 mW; leakage is 2.1 mW.

The 1.00 GHz grade
------------------

The shared scripts gained the grade's settings (the period variable, the SDC prefix, the frozen outline, the SLVT
bound, the read-back period), and two changes that touch no result (an unused variable in the tree stage and the
recovery's count of cells left under its floor). A build of the 1.00 GHz grade with them, in build/, gave final
DEFs for cnc and cnc_bypass byte for byte equal to those of a build of the release 1.2 commit (2f5bee9) in a
separate checkout, and so did every stage's DEF from placement on (compared with ``cmp``). The GDS files differ
only in their time stamps (968 bytes of 91 MB, the same size).

Release 1.4: the grade left as built
------------------------------------

Release 1.4 gives only the 1.00 GHz base spare cells. The grade's base was released without them and stays as
release 1.3.1 built it, so a change to the grade needs a new base. Every flow edit of release 1.4 that the grade's
build reads (the spare placement, the spare flops' clock, the hold exception for scan_en) acts only where
SPARE_CELLS is set, which the Makefile sets for the 1.00 GHz builds alone; the stage report's text also names the
spares, none in the grade. ``make GRADE=1100mhz
grade-unchanged`` compares the SHA-256 of the grade's final DEF with that of r58, kept in
grades/1100mhz_final_def.sha256, and ``make signoff`` runs it after the grade's own checks. It was seen to fail on
a copy of r58's DEF with one byte changed. The grade rebuilt from nothing at commit 4d429c8 (r65's build) gave
r58's DEF exactly (a5d79e05...).
