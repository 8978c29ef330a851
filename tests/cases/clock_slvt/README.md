Three flops on one clock buffer, with the buffer and two flops in SLVT, for `scripts/clock_report.tcl`.
From the project root, this run fails with an SLVT share of 75%:

    env DESIGN=clock_slvt ODB=tests/cases/clock_slvt/design.def SDC=tests/cases/clock_slvt/clock.sdc OUT_DIR=build/clock_cases openroad -no_init -exit scripts/clock_report.tcl
