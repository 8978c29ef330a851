A small hand-off folder for `scripts/check_handoff.py`, written by `make_case.py` with klayout's
Python module, so that no layout or parasitics are kept here. The spoiled folder has no fast
Liberty, an empty typical SPEF of the top and three of the four partitions placed in the
assembled GDS, and the checker must fail on exactly the lines in `expected.txt`.
`make handoff-test` runs both from the project root:

| Run | Result |
|---|---|
| `$PYTHON_EXE tests/cases/handoff_missing/make_case.py build/handoff_cases/complete`, then `$PYTHON_EXE scripts/check_handoff.py build/handoff_cases/complete` | PASS |
| `$PYTHON_EXE tests/cases/handoff_missing/make_case.py --spoil build/handoff_cases/missing`, then `$PYTHON_EXE scripts/check_handoff.py build/handoff_cases/missing` | FAIL, the three lines of `expected.txt` |
