r19: release run of release 1.3
===============================

``signoff run signoff/blm_rev2.toml --release -j 8 --out build/signoff/release`` ran whole
from a checkout of commit 5b24f5c with the locked limits beside it, on the build folder that
run r18 made from commit 1b9209e. Commit 5b24f5c adds r18's figures in ``runs/signoff.csv``
to 1b9209e and changes nothing else that the build reads. Verdict: SIGNOFF PASS, 30 checks
passed, with ``frozen``, ``equiv``, ``gatesim``, the lock and the record (23 of 23 figures
within 2% of r18's) passing. The run took 21 minutes.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  frozen       17 of 17 items passed
    PASS  gatesim      24 of 24 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS blm-rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not applicable, as in r18: ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is listed), ``levels`` (no hardened block inside) and ``faults`` (none
listed).
