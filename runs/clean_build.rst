Clean build of commit 17fe637 (R26)
===================================

R26 is ``make -j2 signoff`` in a fresh clone of commit 17fe637 with an empty build folder. It rebuilt both
levels from the RTL through synthesis, layout, GDS and the tile's views, and then ran the whole sign-off of
each level, the tile first.

Both levels came out as in R09 and R24. The synthesized netlists, the final netlists and the final DEFs of
the tile and the top, and the tile's LEF and fast-corner Liberty, are byte for byte equal to those of the
incremental builds that R09d and R24s signed off. The GDS files have the same size and differ only in the
date fields of their library and structure records (2,880 bytes).

The tile's whole sign-off ends in SIGNOFF PASS, with the figures of R09d::

    PASS  slack        30 of 30 items passed, 461 s
    PASS  gatesim      24 of 24 items passed, 3295 s
    PASS  mutants      2 of 2 items passed, 3497 s
    PASS  ir           2 of 2 items passed, 3714 s
    SIGNOFF PASS ste_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The lock check was not applicable there, since the clone had no lock folder beside it. It runs in the
project's own checkout, where R09d passed it.

The top's whole sign-off passed every check up to the mutants, 25 checks in 2,625 seconds (slack 63 of 63,
IR drop, LVS, gatesim 24 of 24, mutants among them). Its setup and hold reports in every mode at SS and FF
and its VDD voltage file are byte for byte those of R24s. It was stopped during DRC, after 59 minutes, to free
the machine for the whole sign-offs of the 28-beat tile and of R25b (run record 'Output rate with one raw
strip'), of which only the tile's ran. Its GDS differs
from R24s's only in the date fields, and R24s passed DRC. The project's own checks (scan shift, targets,
flat timing, drop maps) did not run in R26.

A whole CI run (``.ci/run`` with an empty HOME) on a fresh clone of commit 4512a99, which differs from
17fe637 in records, the README and ``signoff/pending`` alone, passed 19 of 19 steps in 2,329 seconds, and
its final DEFs of both levels and the top's final netlist again equal those of R24 and R09.
