.. ------------------------------------------------------------------------
.. runs.rst  Table of flow and sign-off runs
.. ------------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at SS
with 5% derates for setup and at FF for hold; overflow is global routing's,
DRC the router's own count. The records beside this file give the cause and
fix of each run that decided something.

==========  ========  ==========  ============  =========  =========  ========  ========  =====  ==========  ====================================
Date        Level     Commit      Stage         WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Cell area   Record
==========  ========  ==========  ============  =========  =========  ========  ========  =====  ==========  ====================================
2026-12-20  pcl_part  420a0ef     synthesis     -69.6      n/a        n/a       n/a       n/a    1,721 um2   2026-12-20-part-synthesis.rst
2026-12-20  pcl_part  d51ec4c     placement     +66.7      0          +2.4      n/a       n/a    n/a         2026-12-20-first-placement.rst
2026-12-20  pcl_top   59281bb     placement     -144.6     -406.9     +9.3      n/a       n/a    3,321 um2   2026-12-20-first-placement.rst
2026-12-20  pcl_part  577835a     routed        +42.2      0          +13.0     0         0      2,552 um2   2026-12-20-part-routing.rst
2026-12-20  pcl_part  e0bcb53     sign-off      +49.5      0          +12.7     0         0      2,552 um2   2026-12-20-part-signoff.rst
2026-12-20  pcl_top   00d5944     routed        +29.2      0          +24.5     0         0      3,225 um2   2026-12-20-top-backend.rst
2026-12-20  pcl_top   00d5944     sign-off      +41.3      0          +13.4     0         0      3,319 um2   2026-12-20-top-backend.rst
2026-12-20  pcl_part  621a4dd     sign-off      +40.5      0          +12.6     0         0      2,552 um2   2026-12-20-top-power.rst
2026-12-20  pcl_top   7d8bb48     sign-off      +20.2      0          +11.4     0         0      3,302 um2   2026-12-20-top-power.rst
2026-12-20  pcl_top   f84edcb     sign-off      +29.8      0          +11.8     0         0      3,312 um2   2026-12-20-top-power.rst
2026-12-21  pcl_part  9d7c8e4     sign-off      +49.1      0          +12.6     0         0      2,547 um2   2026-12-21-key-pins.rst
2026-12-21  pcl_top   9d7c8e4     sign-off      +28.4      0          +11.0     0         0      3,334 um2   2026-12-21-key-pins.rst
2026-12-21  pcl_part  e56345d     sign-off      +52.6      0          +12.4     0         0      2,496 um2   2026-12-21-key-pins.rst
2026-12-21  pcl_top   e56345d     sign-off      +29.0      0          +8.6      0         0      3,313 um2   2026-12-21-key-pins.rst
2026-12-21  pcl_top   a5509e5     GRT, R1       n/a        n/a        n/a       1         n/a    n/a         2026-12-21-reserves.rst
2026-12-21  pcl_top   a5509e5     GRT, R2       n/a        n/a        n/a       1         n/a    n/a         2026-12-21-reserves.rst
2026-12-21  pcl_part  1d50852     release       +52.6      0          +12.4     0         0      2,496 um2   2026-12-21-reserves.rst
2026-12-21  pcl_top   1d50852     release       +29.0      0          +8.6      0         0      3,313 um2   2026-12-21-reserves.rst
2026-12-21  pcl_top   992c6f5     routed, C1    +20.5      0          +4.4      0         0      3,352 um2   2026-12-21-closure.rst
2026-12-21  pcl_top   scratch     GRT, C3       n/a        n/a        n/a       1         n/a    n/a         2026-12-21-closure.rst
2026-12-21  pcl_part  60540e8     sign-off      +52.6      0          +12.4     0         0      2,496 um2   2026-12-21-closure.rst
2026-12-21  pcl_top   5eaecce     sign-off, C2  +44.4      0          +11.1     0         0      3,302 um2   2026-12-21-closure.rst
2026-12-21  pcl_part  2b02462     release 1.0   +52.6      0          +12.4     0         0      2,496 um2   2026-12-21-release-1.0.rst
2026-12-21  pcl_top   2b02462     release 1.0   +44.4      0          +11.1     0         0      3,302 um2   2026-12-21-release-1.0.rst
2026-12-21  pcl_part  6d0a57b     sign-off      +52.6      0          +12.4     0         0      2,496 um2   2026-12-21-eco1.rst
2026-12-21  pcl_top   6d0a57b     ECO 1, S/O    +39.8      0          +10.9     0         0      3,308 um2   2026-12-21-eco1.rst
2026-12-21  pcl_part  bd75a27     release 1.1   +52.6      0          +12.4     0         0      2,496 um2   2026-12-21-release-1.1.rst
2026-12-21  pcl_top   bd75a27     release 1.1   +39.8      0          +10.9     0         0      3,308 um2   2026-12-21-release-1.1.rst
2026-12-21  pcl_part  72290b2     routed, T1    -51.1      -52.1      +14.6     0         0      2,602 um2   2026-12-21-grade-trial.rst
2026-12-21  pcl_part  81c6a3e     routed, T2    +2.5       0          +16.1     0         0      2,525 um2   2026-12-21-grade-trial.rst
2026-12-21  pcl_top   3e46f82     routed, T2    +20.9      0          +10.1     0         0      3,288 um2   2026-12-21-grade-trial.rst
2026-12-21  pcl_top   3e46f82     routed, T3    +31.1      0          +9.6      0         0      3,286 um2   2026-12-21-grade-trial.rst
2026-12-21  pcl_part  6cf6efa     routed, P1    +7.2       0          +8.8      0         0      2,584 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_top   6cf6efa     routed, P1    +24.3      0          +10.5     0         0      3,355 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_part  6cf6efa     S/O 769, P1   n/a        n/a        -10.9     0         0      2,584 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_part  d9e987c     routed, P2    +24.6      0          +14.8     0         0      2,512 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_top   d9e987c     routed, P2    +26.7      0          +5.3      0         0      3,336 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_part  d9e987c     S/O 769       +29.6      0          +14.5     0         0      2,514 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_part  d9e987c     S/O 840       +100.6     0          +14.5     0         0      2,514 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_top   d9e987c     S/O 769       +38.4      0          +8.4      0         0      3,339 um2   2026-12-21-grade-full-pass.rst
2026-12-21  pcl_top   d9e987c     S/O 840       +84.6      0          +8.4      0         0      3,339 um2   2026-12-21-grade-full-pass.rst
2026-12-22  pcl_top   243b286     routed        +41.1      0          +9.5      0         0      3,320 um2   2026-12-22-leaf-spread.rst
2026-12-22  pcl_part  243b286     S/O 769       +29.6      0          +14.5     0         0      2,514 um2   2026-12-22-leaf-spread.rst
2026-12-22  pcl_part  243b286     S/O 840       +100.6     0          +14.5     0         0      2,514 um2   2026-12-22-leaf-spread.rst
2026-12-22  pcl_top   243b286     S/O 769 (a)   +43.6      0          +8.6      0         0      3,320 um2   2026-12-22-leaf-spread.rst
2026-12-22  pcl_top   243b286     S/O 840 (a)   +106.8     0          +8.6      0         0      3,320 um2   2026-12-22-leaf-spread.rst
2026-12-22  pcl_part  b35ce22     rel 769       +29.6      0          +14.5     0         0      2,514 um2   2026-12-22-release-1.2.rst
2026-12-22  pcl_part  b35ce22     rel 840       +100.6     0          +14.5     0         0      2,514 um2   2026-12-22-release-1.2.rst
2026-12-22  pcl_top   b35ce22     rel 769 (b)   +43.6      0          +8.6      0         0      3,320 um2   2026-12-22-release-1.2.rst
2026-12-22  pcl_top   b35ce22     rel 840       +106.8     0          +8.6      0         0      3,320 um2   2026-12-22-release-1.2.rst
2026-12-22  pcl_part  d88a6ad     rel 769       +29.6      0          +14.5     0         0      2,514 um2   2026-12-22-release-1.2.rst
2026-12-22  pcl_part  d88a6ad     rel 840       +100.6     0          +14.5     0         0      2,514 um2   2026-12-22-release-1.2.rst
2026-12-22  pcl_top   d88a6ad     rel 769       +43.6      0          +8.6      0         0      3,320 um2   2026-12-22-release-1.2.rst
2026-12-22  pcl_top   d88a6ad     rel 840       +106.8     0          +8.6      0         0      3,320 um2   2026-12-22-release-1.2.rst
2026-12-23  pcl_top   2366903     IR trials     n/a        n/a        n/a       n/a       n/a    n/a         2026-12-23-reset-scan-ir.rst
2026-12-23  pcl_part  0df6668     S/O 769 (c)   +29.6      0          +14.5     0         0      2,514 um2   2026-12-23-reset-scan-ir.rst
2026-12-23  pcl_part  0df6668     S/O 840 (c)   +100.6     0          +14.5     0         0      2,514 um2   2026-12-23-reset-scan-ir.rst
2026-12-23  pcl_part  3daec3c     rel 769       +29.6      0          +14.5     0         0      2,514 um2   2026-12-23-reset-scan-ir.rst
2026-12-23  pcl_part  3daec3c     rel 840       +100.6     0          +14.5     0         0      2,514 um2   2026-12-23-reset-scan-ir.rst
2026-12-23  pcl_top   3daec3c     S/O 769       +33.7      0          +11.5     0         0      3,334 um2   2026-12-23-reset-scan-ir.rst
2026-12-23  pcl_top   3daec3c     S/O 840       +90.5      0          +11.5     0         0      3,334 um2   2026-12-23-reset-scan-ir.rst
2026-12-23  pcl_top   e8186cd     routed (d)    +40.5      0          +11.9     0         0      3,325 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_part  e8186cd     S/O 769       +29.6      0          +14.5     0         0      2,514 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_part  e8186cd     S/O 840       +100.6     0          +14.5     0         0      2,514 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_top   e8186cd     S/O 769       +48.1      0          +11.1     0         0      3,328 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_top   e8186cd     S/O 840 (e)   +119.1     0          +11.1     0         0      3,328 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_part  dd09816     S/O 769       +29.6      0          +14.5     0         0      2,514 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_part  dd09816     S/O 840       +100.6     0          +14.5     0         0      2,514 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_top   dd09816     S/O 769       +48.1      0          +11.1     0         0      3,328 um2   2026-12-23-top-tree.rst
2026-12-23  pcl_top   dd09816     S/O 840       +119.1     0          +11.1     0         0      3,328 um2   2026-12-23-top-tree.rst
==========  ========  ==========  ============  =========  =========  ========  ========  =====  ==========  ====================================

(a) The whole runs failed ``levels`` alone, having started before the
partition's runs on its rewritten GDS; levels, power and IR drop then
passed in runs limited to them (2026-12-22-leaf-spread.rst, section 4).

(b) The release-mode run of commit b35ce22 failed one check, the mutant
check, which could not start its bench; its figures are as given. Rows
marked "rel" are runs with the release bars; those of commit d88a6ad
are release 1.2's.

(c) The release-mode run of commit 0df6668 failed only the record check
at the partition, whose endpoint counts the new scan-enable constraints
move; the figures were recorded again and the runs of commit 3daec3c on
the same layouts passed. The top's runs of commit 3daec3c ran with
``--record``.

(d) A scratch build: the build of commit 0df6668 with the top's flow run
again from the tree step with the change of commit e8186cd; the flow's
own report of the routed top with the partitions' views.

(e) The run inside ``make signoff`` was killed for want of memory and
left no verdict; the row is its run again alone on the same layout.
The four runs of commit e8186cd ran with ``--record``.
