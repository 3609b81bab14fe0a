..
   ----------------------------------------------------------------------------
   reload_clamps.rst  Frame-type reload in traffic and the slope clamps
   ----------------------------------------------------------------------------

=====================================================
Run reload_clamps: slope clamps of cr_estimator
=====================================================

1. Question
===========

The coverage exclusion of the two slope clamps of ``cr_estimator`` (``quotient_signed``
above 131,071 or below -131,072) gave as its reason that a frame-type reload in traffic could
place a predicted header inside a pilot block and so give a segment under 37 symbols, which
no bench case made. The case ``reload_32apsk`` was added to make that reload and reach the
clamps, with the model extended to apply a reload at a given symbol in frame
synchronization, the tagger and the carrier recovery.

2. Runs
=======

Three runs were made at 4 threads. The probes were temporary copies and are not committed.

* The model alone, 240,000 tagged symbols with reloads and header ends at random positions:
  4,463 divisions, the smallest divider distance 423 symbols, no clamp reached.
* All 12 bench runs on a copy of the RTL with a print at the clamp step, ``reload_32apsk``
  among them: 448 divisions, distances from 423 to 1,503 symbols, largest quotient 18,059,
  neither clamp taken. For ``reload_32apsk`` the RTL's quotients equal the model's (largest
  12,157 in both).
* The sign-off groups lock, design, bench and coverage with the exclusion taken out of a copy
  of the configuration: coverage still passed its 90% bar (lines 99.78%, branches 99.75%),
  and listed lines 279 to 282 of ``cr_estimator.sv`` and both clamp branches as never
  reached.

3. Finding
==========

The premise of the old reason is wrong. The PL descrambler's tagger restarts its frame index
and pilot count together at each header end, so every predicted header starts on a slot
boundary of that count, whatever frame type a reload sets, and a header end anywhere else
aborts the open segment instead of shortening it. The shortest segment is a pilot block and
four slots (396 symbols), the divider distance is at least 423 symbols, and the quotient at
most 19,831, while a clamp needs a distance under 64. A reload can put the tagger's header
where the sender has a pilot block, but that changes only the measured phase.

The exclusion therefore stays, with its reason corrected, and ``reload_32apsk`` stays in the
``frames_apsk`` run (sign-off allows 12 runs, and there are 12). It passes bit for bit
against the model. With the bench group of the same run: 12 runs BENCH PASS, coverage 100%
of 1,816 lines and 793 branches with the exclusions. The RTL was not changed. The clamps can
be reached only by an RTL change, which is outside this release.
