Two copies of a small partition under a small top, with parasitics written by hand, for
`scripts/flat_timing.tcl`. Each run starts from the project root after

    C=tests/cases/flat_two_level; set -- TOP_NETLIST=$C/top.v CORE_NETLIST=$C/core.v TOP_SPEF=$C/top.spef CORE_SPEF=$C/core.spef SDC=$C/top.sdc CORE_PATHS=u_core0,u_core1 OUT_DIR=build/flat_cases

| Run | Result |
|---|---|
| `env "$@" sta -no_init -exit scripts/flat_timing.tcl` | PASS |
| `env "$@" CORE_SPEF=$C/absent.spef sta -no_init -exit scripts/flat_timing.tcl` | FAIL, no partition SPEF |
| `env "$@" CORE_PATHS=u_core0,u_core0 sta -no_init -exit scripts/flat_timing.tcl` | FAIL, u_core1 unannotated (2 drivers, 5 partly) |
| `env "$@" CORE_PATHS=u_core0,u_core9 sta -no_init -exit scripts/flat_timing.tcl` | FAIL, no instance u_core9 |
| `env "$@" CORE_SPEF=$C/core_partial.spef sta -no_init -exit scripts/flat_timing.tcl` | FAIL, 2 unannotated drivers |
| `env "$@" TOP_NETLIST=$C/top_unlinked.v sta -no_init -exit scripts/flat_timing.tcl` | FAIL, 1 cell without Liberty |
