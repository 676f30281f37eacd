Runs
====

Each row is a run that decided something. Timing is the worst setup slack in ``func`` at SS unless the row says
otherwise. A dash means the stage did not produce the figure.

=========================== ========= ============ ======= ======= ====== ========== ===== ============ ==========================
Run                         Commit    Stage        WNS ps  TNS ps  Hold   Overflow   DRC   Area um2     Record
=========================== ========= ============ ======= ======= ====== ========== ===== ============ ==========================
First synthesis, P = 4      7dff574   synthesis    -22 *   -       -      -          -     7,927        synthesis-fft-par.rst
First synthesis, P = 8      7dff574   synthesis    -67 *   -       -      -          -     11,829       synthesis-fft-par.rst
Reset paths, before         0efcc1f   synthesis    -109 *  -       -      -          -     7,831        rtl-timing-at-synthesis.rst
First placement             7dff574   placement    +54.8   0       -      0.099 (gp) -     8,953        placement-1.rst
First route                 1b9791f   route        +31.7   0       +12.8  6 edges    0     9,581        route-1.rst
First whole sign-off        83ddad9   sign-off     +37.5   0       +12.5  -          0     9,581        signoff-1.rst
Second whole sign-off       fd3350e   sign-off     +37.5   0       +12.5  -          0     9,581        signoff-2.rst
ECO, hold margin 14 ps      fd3350e   ECO          +31.7   0       +14.0  -          0     -            eco-1.rst
Third whole sign-off        182c57d   sign-off     +37.2   0       +11.6  12 edges   0     9,671        signoff-3.rst
Closure run, clean rebuild  01c9ca9   sign-off     +61.3   0       +11.6  36 edges   0     9,547        closure-1.rst
Second closure run          2979beb   sign-off     +61.3   0       +11.6  36 edges   0     9,547        closure-2.rst
Release 1.0, release bars   2979beb   sign-off     +61.3   0       +11.6  36 edges   0     9,547        release-1.0.rst
DRC, seeds 1 to 4           2979beb   sign-off     -       -       -      -          0     -            release-1.0.rst
Hold trial 1                095efc7 + timing only  +56.9   0       +10.7  19 edges   0     9,214        hold-1.rst
Hold trial 2                095efc7 + route        +43.7 f 0       +12.1f 19 edges   0     9,209        hold-1.rst
Hold trial 3                095efc7 + timing only  +45.3   0       +10.1  64 edges   0     9,172        hold-2.rst
Hold trial 4                095efc7 + route        +41.0 f 0       +10.1f 64 edges   0     9,186        hold-3.rst
Hold trial 5, no BUFx8      095efc7 + route        +36.2 f 0       +10.0f 31 edges   0     9,176        hold-4.rst
Hold trial 6                095efc7 + timing only  +45.3   0       +4.6   64 edges   0     9,099        hold-3.rst
Release 1.1, clean rebuild  c23f5b1   sign-off     +45.3   0       +4.6   64 edges   0     9,099        release-1.1.rst
Release 1.2 function ECO    8a8de61   ECO          +41.0 f 0       +7.4 f -          0     -            release-1.2.rst
Release 1.2, whole sign-off 8a8de61   sign-off     +45.3   0       +4.3   -          0     9,103        release-1.2.rst
Both releases, clean        255bc1c   sign-off     +45.3   0       +4.3   -          0     9,103        release-1.2.rst
DRC of release 1.2, 8 seeds 255bc1c   sign-off     -       -       -      -          0     -            release-1.2.rst
Spare stage, 7 rounds       52a2c89   spares       +41.0 f 0       +7.4 f -          0     9,248        release-1.3.rst
Release 1.3 trial sign-off  52a2c89   sign-off     +45.3   0       +4.3   -          0     9,248        release-1.3.rst
Release 1.3, release bars   169e12f   sign-off     +45.3   0       +4.3   -          0     9,248        release-1.3.rst
All three releases, clean   169e12f   sign-off     +45.3   0       +4.3   -          0     9,248        release-1.3.rst
DRC of release 1.3, 7 seeds 52a2c89   sign-off     -       -       -      -          0     -            release-1.3.rst
Metal stage, first layout   3dd3d6f + metal        +41.0 f 0       +7.4 f -          0     9,248        release-1.4.rst
Release 1.4 trial sign-off  3dd3d6f + sign-off     +45.3   0       +4.3   -          0     9,248        release-1.4.rst
Metal stage, joined taps    899d61e   metal        +41.0 f 0       +7.4 f -          0     9,248        release-1.4.rst
Four releases, clean        bf19f73   sign-off     +45.3   0       +4.3   -          0     9,248        release-1.4.rst
Release 1.4 sign-off again  bf19f73   sign-off     +45.3   0       +4.3   -          0     9,248        release-1.4.rst
DRC of release 1.4, 8 seeds 899d61e   sign-off     -       -       -      -          0     -            release-1.4.rst
Kit deck, 24 windows        b0d3b2a   own check    -       -       -      -          0     -            release-1.4.rst
Release 1.4, release bars   bf19f73   sign-off     +45.3   0       +4.3   -          0     9,248        release-1.4.rst
Four releases, clean        ba0e263   sign-off     +45.3   0       +4.3   -          0     9,248        release-1.4.rst
Compact trial 1             455f3cf + route        +47.2 f 0       +7.0 f 45 edges   0     -            release-2.0.rst
Compact trial 2             455f3cf + route        +66.6 f 0       +7.3 f 21 edges   0     -            release-2.0.rst
Compact trial 3             455f3cf + route        +67.3 f 0       +7.4 f 0          0     -            release-2.0.rst
Trial 3, timing and IR      455f3cf + sign-off     +73.3   0       +6.7   0          -     9,129        release-2.0.rst
Release 2.0 sign-off        48d3224   sign-off     +45.2   0       +4.9   0          0     9,240        release-2.0.rst
Five releases, clean        ea6dd51   sign-off     +45.2   0       +4.9   0          0     9,240        release-2.0.rst
Release 2.0, release bars   ea6dd51   sign-off     +45.2   0       +4.9   0          0     9,240        release-2.0.rst
Kit deck, 340 windows       48d3224   own check    -       -       -      -          0     -            release-2.0.rst
Gated layout                10e2535   route        +43.1 f 0       +7.4 f 2 edges    0     -            release-2.1.rst
Release 2.1 sign-off        10e2535   sign-off     +47.5   0       +6.3   0          0     9,224        release-2.1.rst
Kit deck, 340 windows, 2.1  bd9cd70   own check    -       -       -      -          7     -            release-2.1.rst
Kit deck rerun, stock rules 9f8d64f   own check    -       -       -      -          0     -            release-2.1.rst
Six releases, clean         24d79d5   sign-off     +47.5   0       +6.3   0          0     9,224        release-2.1.rst
Repair, first write         0c5100a + crossings    -       -       -      -          -     -            release-2.2.rst
Release 2.2 layout          4628b18   route        +38.4 f 0       +7.3 f 2 edges    0     -            release-2.2.rst
Release 2.2 sign-off        4628b18   sign-off     +44.8   0       +6.1   0          0     9,286        release-2.2.rst
Seven releases, clean       d414b23   sign-off     +44.8   0       +6.1   0          0     9,286        release-2.2.rst
Kit deck, 340 windows, 2.2  6e07934   own check    -       -       -      -          0     -            release-2.2.rst
Release 2.2, release bars   d414b23   sign-off     +44.8   0       +6.1   0          0     9,286        release-2.2.rst
=========================== ========= ============ ======= ======= ====== ========== ===== ============ ==========================

\* synthesis's own layout estimate of the miss, worst clock. Area is standard cells without the macros. The
hold trials ran on uncommitted changes to 095efc7 (``+``), whose flow commit c23f5b1 holds, that of trial 5 aside, and release 1.4's first stage and trial sign-off on uncommitted changes to 3dd3d6f, which 899d61e holds but for the splice of branches; "timing only" is
sign-off's slack, clocks and electrical groups on the trial's layout, and ``f`` marks the flow's own timing where
sign-off did not run. From release 1.3 on the area includes the 145.7 um2 of spare and tie cells, and on release
2.0 its own 140.4 um2. The compact trials ran on uncommitted changes to 455f3cf, whose settings 7826441 holds with
the spares and the new stitch order; "timing and IR" is sign-off without the function and deck groups. The
gated layout's overflow is the tracks over the adjusted capacity with free tracks on every edge (GRT-9010), and
the first window DRC of release 2.1 failed seven windows on GATE.S.1 before the bar took sign-off's stock rules.
The first write of release 2.2's repair, on uncommitted changes to 0c5100a, failed sign-off's crossing check,
run alone on its layout; its own layout reached the final database (the same stages and settings) but was not
signed off.
