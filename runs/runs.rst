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
=========================== ========= ============ ======= ======= ====== ========== ===== ============ ==========================

\* synthesis's own layout estimate of the miss, worst clock. Area is standard cells without the macros.
