.. ------------------------------------------------------------------------
.. 2026-12-20-part-signoff.rst  Whole sign-off run of the partition
.. ------------------------------------------------------------------------

=============================
Partition sign-off: PASS
=============================

The whole sign-off run of ``signoff/pcl_part.toml`` on the routed partition
(layout from the scripts of commit 577835a, rebuilt byte for byte at commit
c7686c8; configuration and bench at commit e0bcb53) gave SIGNOFF PASS in
about 25 minutes on six cores. The run before it, with ``--record``, wrote
``runs/signoff.csv`` and failed only on the pending row of its record
check, which is gone.

These are the verdict lines of the run.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    2 of 2 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  electrical   13 of 13 items passed, 268 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  corners      11 of 11 items passed, 268 s
    PASS  rtl          6 of 6 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  macros       7 of 7 items passed, 512 s
    PASS  bench        15 of 15 items passed, 729 s
    PASS  routing      6 of 6 items passed, 736 s
    PASS  exceptions   3 of 3 items passed, 838 s
    PASS  clocks       10 of 10 items passed, 838 s
    PASS  constrained  19 of 19 items passed, 838 s
    PASS  sdc          20 of 20 items passed, 839 s
    PASS  power        3 of 3 items passed, 929 s
    PASS  coverage     3 of 3 items passed, 1047 s
    PASS  gatesim      24 of 24 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 1560 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pcl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

These are its main figures (times in ns).

::

    setup_slack_ns               0.049475
    hold_slack_ns                0.012676
    setup_slack_func_SS_ns       0.049475
    hold_slack_func_FF_ns        0.012676
    setup_slack_shift_SS_ns      7.68454
    hold_slack_shift_FF_ns       0.012676
    clock_latency_ns             0.23219
    clock_skew_ns                0.029691
    clock_slew_ps                26.505
    port_skew_ns                 0.0134312
    router_violations            0
    drc_violations               0
    ir_drop_pct                  0.702143
    power_mw                     137.94
    utilisation_pct              45.7979
    synth_cells                  13376
    placed_cells                 19794
    cell_area_um2                2552.13
    mutants_percent              100
    control_mutants_percent      100
    lines_percent                100
    branches_percent             100

Not judged by this run: flat timing across both levels, the share of the
skew budget inside the partition (leaf spread 29.4 ps against 25 ps), and
anything inside the SRAMs, whose power and timing are the kit's single
typical-only views, so power and IR drop are estimates.
