r39: release bars on the ECO layout (release 1.1)
=================================================

``signoff run signoff/cnc_bypass.toml --release`` ran in the clean clone of r37 (commit 26b44a1) on its ECO
layout, with runs/signoff.csv as rewritten by r38, 24 minutes on 8 cores. The release bars allow nothing open
and compare the run's figures with the record::

    PASS  frozen       5 of 5 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  bench        20 of 20 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 1442 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cnc_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four checks not applicable: the kit has no antenna rules, no rebuilt view or hardened block is listed, and no
fault is listed for the run. The report says ``release: true``.
