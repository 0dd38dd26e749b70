ci-02 and ci-03: the test command on a fresh clone
==================================================

We ran ``bash .ci/run`` with an empty HOME on fresh clones of main, beside other runs.

- ci-02, commit 980dde4: 28 passed, 1 failed, in about 30 minutes. The pair's sign-off bench step
  stopped with ``SIGNOFF ERROR``: a row of signoff/pending keyed ``vega_pair:flat:...`` must name a
  check of the pair's configuration. The project's own rows for the pair's flat timing are now
  keyed ``pair_flat:...`` (c59d28f), which the flat-timing target reads.
- ci-03, commit 5238a57: 29 passed, 0 failed, in about 32 minutes. The flow reproduced the layout
  of signoff-03 (setup +9.9 ps and hold +9.7 ps after the ECO; clock insertion 392.3 ps and skew
  64.4 ps at SS).

Later commits change only runs/, the documents and one row of signoff/pending
(``vega_pair:record``), which no CI step judges.
