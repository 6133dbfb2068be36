Runs
====

Each run that decided something has a record of the same name beside this table. WNS, TNS
and hold are at the stage reached, in ps, hold at the worst corner; for a routed run they are
sign-off's where it ran (release 1.3's Y0 and Y1: the layout tool's final report). Overflow is that of a
trial global route of the placed design after its rounds, in tracks, and for a routed run
that of the flow's global route after its repairs. DRC counts the router's markers. Area is the
standard-cell area without taps. A dash marks a check that was not run. An
asterisk marks gcell edges over the router's reserve that still had free tracks.

========================  ===============  ======  ========  =====  ========  ===  ========  ======
Run                       Stage            WNS     TNS       Hold   Overflow  DRC  Area um2  Cells
========================  ===============  ======  ========  =====  ========  ===  ========  ======
2026-12-25-empty-span     slice, c517a8c   +51.6   0         +4.9   --        0    2,172.5   14,438
2026-12-25-empty-span     top, c517a8c     +51.4   0         +12.3  --        0    3,610.4   24,436
2026-12-25-empty-span     flat, c517a8c    +49.0   0         +11.2  --        --   --        --
2026-12-24-release-2.0    slice, db630ec   +63.2   0         +9.6   --        0    2,218.4   15,207
2026-12-24-release-2.0    top, db630ec     +42.0   0         +7.0   --        0    3,612.1   24,518
2026-12-24-release-2.0    flat, db630ec    +39.8   0         +8.9   --        --   --        --
2026-12-24-release-2.0    top, ceed57b     +83.7   0         +10.6  --        0    3,788.2   25,370
2026-12-24-trial-888      slice, 7973737   +30.9   0         +7.8   --        0    1,997.6   12,910
2026-12-24-trial-888      top, 7973737     +29.5   0         +9.0   --        0    3,574.8   23,990
2026-12-24-trial-888      flat, 7973737    +24.3   0         +8.8   --        --   --        --
2026-12-24-release-1.4.2  slice, 7a10366   +18.1   0         +10.5  --        0    1,959.0   12,462
2026-12-24-release-1.4.2  top, 7a10366     +13.7   0         +11.3  --        0    3,556.3   24,170
2026-12-24-release-1.4.2  change, 7a10366  +13.6   0         +11.3  --        0    3,556.3   24,170
2026-12-24-release-1.4.2  flat, 7a10366    +13.7   0         +11.3  --        --   --        --
2026-12-24-release-1.4.1  top, e005bf8     +13.6   0         +11.3  --        0    3,556.3   24,170
2026-12-24-release-1.4.1  flat, e005bf8    +13.7   0         +11.3  --        --   --        --
2026-12-24-release-1.4    slice, e21c3ad   +18.1   0         +10.5  --        0    1,959.0   12,462
2026-12-24-release-1.4    top, e21c3ad     +13.7   0         +11.3  --        0    3,556.3   24,170
2026-12-24-release-1.4    flat, e21c3ad    +13.6   0         +11.3  --        --   --        --
2026-12-24-release-1.4    slice, S4        +36.4   0         +9.8   --        0    1,966.3   12,609
2026-12-24-release-1.4    top, S4          +41.1   0         +7.4   --        0    3,566.0   24,252
2026-12-24-release-1.4    slice, S5        +18.1   0         +10.5  --        0    1,959.0   12,462
2026-12-24-release-1.4    top, S5          +13.7   0         +11.3  --        0    3,556.3   24,170
2026-12-23-release-1.3    slice, e1eaf81   +33.8   0         +10.1  --        0    1,948.0   12,408
2026-12-23-release-1.3    top, e1eaf81     +24.4   0         +8.8   --        0    3,585.0   24,375
2026-12-23-release-1.3    flat, e1eaf81    +24.6   0         +8.8   --        --   --        --
2026-12-23-release-1.3    top, Y0          +34.3   0         +7.7   --        0    3,970.0   29,392
2026-12-23-release-1.3    top, Y1          +23.3   0         +12.5  --        0    3,620.6   25,111
2026-12-23-release-1.3    top, Y2          +25.9   0         +7.3   --        0    3,560.8   24,326
2026-12-23-release-1.3    slice, Y2        +30.6   0         +10.7  --        0    1,948.4   12,484
2026-12-23-release-1.3    top, Y3          +27.6   0         +3.1   --        0    3,558.5   24,294
2026-12-23-release-1.3    slice, Y3, Y4    +33.8   0         +10.1  --        0    1,948.0   12,408
2026-12-23-release-1.3    top, Y4          +24.4   0         +8.8   --        0    3,585.0   24,375
2026-12-23-release-1.3    flat, Y4         +24.6   0         +8.8   --        --   --        --
2026-12-23-hold           slice, run 1     +25.7   0         +5.5   --        0    1,960.5   12,894
2026-12-23-hold           slice, run 5     +18.3   0         +11.7  --        0    1,936.9   12,544
2026-12-23-hold           slice, run 6     +29.3   0         +11.6  --        0    1,934.6   12,516
2026-12-23-hold           slice, run 9     +35.3   0         +10.6  1*        0    1,949.7   12,483
2026-12-23-hold           top, T1          +12.2   0         +14.4  --        0    4,168.9   32,113
2026-12-23-hold           top, T2          +23.3   0         +13.8  --        0    4,135.3   31,971
2026-12-23-hold           top, T6          +25.8   0         +11.4  --        0    4,268.6   32,891
2026-12-23-hold           top, T7          +21.4   0         +10.6  5*        0    4,110.7   30,944
2026-12-23-hold           slice, run 10    +36.6   0         +9.0   --        0    1,937.8   12,346
2026-12-23-hold           top, T8          +39.8   0         +9.7   --        0    4,101.3   30,946
2026-12-23-release-1.2    slice, 46dcca2   +39.9   0         +10.1  --        0    1,949.7   12,483
2026-12-23-release-1.2    top, 46dcca2     +23.6   0         +10.1  --        0    4,110.7   30,944
2026-12-23-release-1.2    slice, 07824cb   +45.6   0         +8.6   --        0    1,937.8   12,346
2026-12-23-release-1.2    top, 07824cb     +45.0   0         +10.5  --        0    4,101.3   30,946
2026-12-23-release-1.2    flat, 07824cb    +46.7   0         +9.2   --        --   --        --
2026-12-23-release-1.2    top, X1          +39.1   0         +10.7  5*        0    3,668.1   25,716
2026-12-22-closure        slice, stitched  +31.8   0         +11.5  0         0    2,015.1   13,289
2026-12-22-closure        slice, leaf      +38.2   0         +12.4  0         0    2,011.1   13,250
2026-12-22-closure        top, no block    +12.0   0         +15.2  1*        0    4,369.8   33,200
2026-12-22-closure        top, blockage    +21.1   0         +13.8  8*        0    4,138.2   31,321
2026-12-22-closure        top, C3 RTL      +21.1   0         +15.4  6*        0    4,147.6   31,240
2026-12-22-closure        slice, ports     +18.2   0         +5.5   0         0    2,007.2   13,197
2026-12-22-closure        top, ports       +29.2   0         +15.0  4*        0    4,191.0   31,664
2026-12-22-closure        top, views       +4.7    0         +7.1   4*        0    4,218.4   31,998
2026-12-22-handoff-1.1    top GDS, views   +32.3   0         +16.0  2*        0    4,187.1   31,832
2026-12-22-release-1.1    slice GDS        +22.6   0         +7.3   0         0    2,007.2   13,197
2026-12-22-release-1.1    top GDS          +32.3   0         +16.0  2*        0    4,187.1   31,832
2026-12-22-release-1.1    flat, routed     +25.9   0         +6.9   --        --   --        --
2026-12-22-release        slice GDS        +22.6   0         +7.3   0         0    2,007.2   13,197
2026-12-22-release        top GDS          +11.7   0         +7.7   4*        0    4,218.4   31,998
2026-12-22-release        flat, routed     +25.9   0         +7.5   --        --   --        --
2026-12-22-own-checks     placement        +45.5   0         +8.4   --        --   --        --
2026-12-22-own-checks     routed           +36.6   0         +13.7  --        --   --        --
2026-12-22-signoff        slice GDS        +31.6   0         +10.4  0         0    2,039.1   13,599
2026-12-22-signoff        top GDS          +32.9   0         +13.4  0         0    4,508.6   34,904
2026-12-22-slice-place    placement        +40.6   0         +2.2   2         --   1,893.8   12,150
2026-12-22-slice-route    routed           +23.8   0         +8.8   0         0    2,039.1   13,599
2026-12-22-top-place      placement        -252.6  -7,508.6  +5.6   21        --   3,506.0   24,617
2026-12-22-top-route      routed           +25.8   0         +13.0  0         0    4,508.6   34,904
synth_trial (slice)       synthesis        -28.1   -95.0     --     --        --   1,609.0   10,247
synth_trial (top)         synthesis        -218.2  -6,699.9  --     --        --   2,769.2   19,298
========================  ===============  ======  ========  =====  ========  ===  ========  ======
