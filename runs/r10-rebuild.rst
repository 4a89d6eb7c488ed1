r10: the release commit rebuilt from an empty build folder
==========================================================

``make signoff THREADS=8`` ran on a fresh clone of commit f58eed8, whose flow, RTL, bench
and constraints are those of run r08 plus the documents, the review table, ``make
check-setup`` and the merge latency check in CI. No ``--record`` was given, so the sign-off
command's ``record`` check compared the run with r08's figures in ``runs/signoff.csv``.

::

    SIGNOFF PASS blm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    signoff: 0 of 6 steps failed

All 112 figures of the sign-off report equal r08's, the finished DEF is the same line for
line, and the GDS differs only in its header's time stamp. The project's own checks gave
r08's results again, and the layer RC check the same figures (each layer within 1.8%, 0 of
200 arrivals beyond 5%, mean +0.67%, largest +4.44%).

The release run r11 (``signoff run --release``) was made on this build.
