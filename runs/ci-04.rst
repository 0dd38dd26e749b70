ci-04: the test command on a fresh clone of the release code
=============================================================

We ran ``bash .ci/run`` on a fresh clone of commit 74ef7e6 beside the pair's whole run. It ended
``35 passed, 0 failed`` in about 36 minutes. Later commits change only runs/, the documents and
the pair's rows of signoff/pending, which no step of the test command judges.

A run before it, on a clone of 4287ae2, ended ``34 passed, 1 failed``: the pair's early sign-off
failed its sdc check, because an early run reads only pending rows named ``early/...``. Commit
74ef7e6 adds those rows. A run before that stopped when the disk filled.

The clone's flow rebuilt the release layout exactly: its finished DEF has the same SHA-256 as the
one that runs/signoff-05 signed off (fb6fa0debad41a0e...), with setup +7.5 ps and hold +7.5 ps
after the ECO.
