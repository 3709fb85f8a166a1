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
13     partition fourth pass, first build    sign-off     +32.2       0         +6.3 ps   0          0      die 18,326 um2 (goal 18,300)
13     partition fourth pass                 signed off   +20.9       0         +8.1 ps   0          0      24,279 cells, 3,378 um2
14     top third pass, ECO with 80 um wires  routed       -80.5       -412      +6.9 ps   0          0      19,152 cells
14     top third pass                        routed       +12.0       0         +6.6 ps   0          0      18,556 cells, 2,761 um2
15     partition fifth pass, equal straps    signed off   +42.7       0         +8.2 ps   0          0      24,219 cells, 3,370 um2
15     top fourth pass, 2 um mesh            sign-off     +9.7        0         +6.7 ps   0          0      18,562 cells, 2,761 um2
16     Release 1.0, partition, clean build   signed off   +42.7       0         +8.2 ps   0          0      24,219 cells, 3,370 um2
16     Release 1.0, top, clean build         sign-off     +9.7        0         +6.7 ps   0          0      18,562 cells, 2,761 um2
17     partition, constraints read later     ECO          +37.8       --        --        0          --     ECO routing stopped (DRT-1231)
17     partition, hold repair keeps setup    signed off   +42.5       0         +8.6 ps   0          0      24,213 cells, 3,368 um2
17     top on release 1.0's partition        routed       +22.7       0         +3.0 ps   0          0      exploration, ECO 35 / 6 ps
17     top, development                      routing      -40.5 grt   -90.2     +1.6 ps   0          1      detailed routing stopped
18     top, handshakes and event queue       routing      -32.7 grt   --        +8.7 ps   0          --     stopped for the pin register
18     top, pin register                     routed       -13.3 grt   -16.8     +7.0 ps   0          0      2 supply vias removed
18     top, pin register, tie net misnamed   sign-off     +46.8       0         +8.4 ps   0          0      2,693 um2, not signed off
19     top, port register moved (dev14)      sign-off     +46.0       0         +4.8 ps   0          0      electrical failed (tie net)
19     top, a tie cell per load (dev15)      sign-off     +44.2       0         +6.2 ps   0          --     timing and electrical only
19     top, ECO hold margin 12 ps (dev16)    sign-off     +42.3       0         +6.2 ps   0          0      2,703 um2, OPEN on wells
19     top, upper-level flops moved (dev17)  sign-off     +40.3       0         +11.6 ps  0          0      2,702 um2, OPEN on wells
20     Release 1.1, partition, clean build   signed off   +42.5       0         +8.6 ps   0          0      24,213 cells, 3,368 um2
20     Release 1.1, top, clean build         sign-off     +40.3       0         +11.6 ps  0          0      18,474 cells, 2,702 um2
21     partition, read_word kept (dev19)     sign-off     +39.9       0         +8.0 ps   0          0      23,433 cells, 3,304 um2, record failed
21     top, read_word kept (dev19)           sign-off     +43.3       0         +10.9 ps  0          0      18,647 cells, 2,726 um2, levels failed
22     top on placed partition (2c6ceee)     placement    +12.9       0         --        --         --     16,628 cells with taps
22     top with control points, placed       placement    +11.7       0         --        --         --     16,555 cells with taps
23     partition, final RTL                  signed off   +42.5       0         +8.5 ps   0          0      22,739 cells, 3,221 um2
23     top, final RTL                        sign-off     +47.3       0         +10.9 ps  0          0      18,690 cells, 2,721 um2, crossings
24     Release 1.2, partition, clean build   signed off   +42.5       0         +8.5 ps   0          0      22,739 cells, 3,221 um2
24     Release 1.2, top, clean build         sign-off     +47.3       0         +10.9 ps  0          0      18,690 cells, 2,721 um2, OPEN on wells
25     partition port repair, first layout   routed       -38.6       -2283     +3.6 ps   0          0      ECO stopped (RSZ-0074)
25     partition, host pins at acknowledge   routed       +28.9       0         +3.6 ps   0          0      ECO stopped (RSZ-0074)
25     partition, ECO without buffering      signed off   +26.4       0         +7.9 ps   0          0      22,659 cells, 3,224 um2
26     top on the repaired partition         sign-off     +46.3       0         +9.5 ps   0          0      18,680 cells, 2,720 um2, OPEN on wells
=====  ====================================  ===========  ==========  ========  ========  =========  =====  =====================

Timing is at SS with 5% OCV and 28 ps of setup uncertainty, with ideal
clocks before the clock tree; hold is at SS before the tree and the worst
of SS and FF after it. Routed figures are after extraction, and for the
signed-off rows they are the sign-off command's. Each run has a record
here, named by its number and title. Run 12 covers the corner libraries
and the top's wells, and run 27 a change of the top bench; neither has a
row.
