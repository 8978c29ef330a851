Two scan chains (three flops with an inverter, and two flops) in a final netlist with fill, tap
and decap cells and an SRAM without a model, for `scripts/scan_shift_sim.py`. From the project root:

| Run | Result |
|---|---|
| `python3 scripts/scan_shift_sim.py --netlist tests/cases/shift_two_chains/netlist.v --chains tests/cases/shift_two_chains/chains.txt --work build/shift_cases/good` | PASS |
| `python3 scripts/scan_shift_sim.py --netlist tests/cases/shift_two_chains/netlist_broken.v --chains tests/cases/shift_two_chains/chains.txt --work build/shift_cases/broken` | FAIL, chain 1 does not shift |
