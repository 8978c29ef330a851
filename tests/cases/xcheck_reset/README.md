A valid flag in a final netlist with fill and tap cells, for `scripts/reset_xcheck.py`. From the
project root:

| Run | Result |
|---|---|
| `python3 scripts/reset_xcheck.py --netlist tests/cases/xcheck_reset/netlist.v --top xcheck_demo --work build/xcheck_cases/good` | PASS |
| `python3 scripts/reset_xcheck.py --netlist tests/cases/xcheck_reset/netlist_noreset.v --top xcheck_demo --work build/xcheck_cases/noreset` | FAIL, out_valid unknown in all 64 cycles |
