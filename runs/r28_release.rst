r28: release run
================

The release bars of the sign-off command were applied to the layout of r27, in the same clean checkout of commit
9998fe6, with its own output folder::

    signoff run -j 8 signoff/cnc.toml --release --out build/signoff_release

No item may be open under these bars, and the pending list is empty. The verdict::

    SIGNOFF PASS cnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r27's (setup +19.9 ps at SS, hold +6.2 ps at FF, clock-pin slew 36.0 ps at TT, drop 1.11%,
mutants 90% and 85%, record within its bounds). The checks that do not apply: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels (no macro is a
hardened block with its own GDS and netlist) and faults (no planted fault is listed). Release 1.0 is this layout.
