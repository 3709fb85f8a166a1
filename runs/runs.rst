Runs
====

=====  ====================================  ===========  ==========  ========  ========  =========  =====  =====================
Run    What                                  Stage        WNS (ps)    TNS (ps)  Hold      Overflow   DRC    Area
=====  ====================================  ===========  ==========  ========  ========  =========  =====  =====================
01     first synthesis, both levels          synthesis    --          --        --        --         --     21,999 / 14,561 cells
02     partition, no setup repair            placement    -494        --        --        --         --     --
02     partition with setup repair           placement    +2.6        0         -9.4 ps   --         --     core 18,289 um2, 57%
04     top, no setup repair                  placement    -178.7      -823.6    --        --         --     die 104,598 um2
04     top with setup repair                 placement    +9.7        0         +6.0 ps   --         --     die 104,598 um2
06     partition first full pass             routed       -40.0       -6306     +2.5 ps   0          0      23,232 cells
07     partition second pass                 routed       +13.3       0         +3.6 ps   0          0      23,377 cells, 3,442 um2
08     top, designed clock trunk             clock tree   -16.9       --        +9.4 ps   0          --     skew 66.1 / 50.1 ps
09     top first route                       routed       +30.4       0         -12.5 ps  0          0      18,481 cells, die 104,598 um2
10     partition third pass                  routed       +10.6       0         +1.5 ps   0          0      23,463 cells, 3,466 um2
11     top second pass                       routed       -53.2       -1644     -0.3 ps   0          0      19,933 cells, 2,871 um2
=====  ====================================  ===========  ==========  ========  ========  =========  =====  =====================

Timing is at SS with 5% OCV and 28 ps of setup uncertainty, with ideal
clocks before the clock tree; hold is at SS before the tree and the worst
of SS and FF after it. Routed figures are after extraction. Records:
``01_first_synthesis.rst``, ``02_partition_placement.rst``,
``03_bench_bringup.rst``, ``04_top_placement.rst``, ``05_mutants.rst``,
``06_partition_first_pass.rst``, ``07_partition_second_pass.rst``,
``08_top_clock_tree.rst``, ``09_top_first_route.rst``,
``10_partition_third_pass.rst``, ``11_top_second_pass.rst``.
