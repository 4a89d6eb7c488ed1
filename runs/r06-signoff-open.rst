r06: whole sign-off on the grid-corrected layout (full2)
========================================================

The flow was run from a clean build folder on commit 3a62816 (RTL frozen at ceb838a), then
``signoff run signoff/blm.toml --record`` whole. Verdict: SIGNOFF OPEN, 27 checks passed;
the only open check is ``sdc``, whose four items are the functional-mode port entries
that the limits lack (signoff/pending). The figures went into runs/signoff.csv.

Stage lines (setup at SS, hold at FF, ps): placement 147.0 / -6.7, tree 119.2 / 15.0,
global route 215.1 / 11.3, routed 211.5 / 9.2; every stage met its margin.

Sign-off figures: setup +233 ps (func, SS), +5.19 ns (shift, SS); hold +10.2 ps (FF); clock
skew 36 ps; drc 0 violations; router violations 0; IR drop 1.81% (12.7 mV); 70,419 placed
cells at 55.0% utilization; power 122.5 mW at TT; coverage 100%; mutants 27 of 30 and 19 of
20; gate-level simulation 22 of 22.

The grid change before this run did two things: the M5-M8 via arrays stop at eight rows,
which clears M6.W.2 and V7.M7.EN.1, and a second set of 0.48 um M8 straps midway between the
bump straps carries six-row stacks. Eight rows alone raised the drop to 2.82%; with the
midway straps it is 1.81%. The commit that landed the grid change quotes the 2.82% of the
intermediate grid, which is not the committed one.
