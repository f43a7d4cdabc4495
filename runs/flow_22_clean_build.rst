Flow run 22: clean build of ddce69c, new views, and sign-off of the tip on it
=============================================================================

Run 22 built commit ddce69c from a clean clone beside the specification's lock, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow threads,
started at 08:53:24. The final database (``run12_eco2/6_final.odb``) was written at 11:43:16
(2 h 50 min) with the MD5 sum of flow runs 20 and 21, 29c65723bdd64433f5ab89cbca978d81. The first
detailed routing took 52 min 56 s (39.9 GB peak) and the second 40 min 44 s (36.2 GB).

The run was stopped at 11:56, in its views, because the views' generator was being replaced
(run record *Output tables from a session of the output stages*); the views of ddce69c and its
sign-off were not completed. On the same build the clone was fast-forwarded to d007f5e and
``make -j6 views`` rebuilt the views (12 minutes); ``scripts/check_views.py`` and ``make
check-output-loads`` passed on them, and they were committed at caade83.

Sign-off of the tip on this layout
----------------------------------

The clone at caade83 started ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on the same
build at 14:40; make rebuilt nothing before sign-off and the own checks. That run had not ended
when this record was written; its result is not part of this record.
