# Inverse-depth filter engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

NUM_THREADS ?= 8
CLOCK_PERIOD := 926
PYTHON := python3
YOSYS := yosys
OPENROAD := openroad -threads $(NUM_THREADS) -no_init -exit

# Detailed routing may take its own thread count, since it is the longest stage and the top's
# takes over three hours at 6 threads. Its result repeats at a fixed count, which its stamp holds.
ROUTE_THREADS ?= $(NUM_THREADS)
THREADS_5_3_route = $(ROUTE_THREADS)
OPENROAD_5_3_route = openroad -threads $(ROUTE_THREADS) -no_init -exit
STAGE_TIMEOUT := 10800
STAGE_TIMEOUT_5_3_route := 21600

CORE := build/idf_core
TOP := build/idf_top

# RTL file lists
# design.json and designs/idf_core.json name the files where they exist. Otherwise every file in
# rtl/ is read, the package first, and the elaborator keeps what the top needs.
json_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
RTL_ALL := rtl/idf_pkg.sv $(filter-out rtl/idf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CORE_RTL ?= $(if $(wildcard designs/idf_core.json),$(call json_files,designs/idf_core.json),$(RTL_ALL))
TOP_RTL ?= $(if $(wildcard design.json),$(call json_files,design.json),$(RTL_ALL))

# Partition views seen by the top
# The top's floorplan and placement need only the partition's outline and pins, which the placed
# partition already has. Its timing views come from the routed partition unless
# CORE_VIEW_SOURCE names an earlier stage (5_cts), so that the top can start before the
# partition is routed.
CORE_VIEW_SOURCE ?= 6_final
CORE_LEF := $(CORE)/idf_core.lef
CORE_LIB := $(CORE)/idf_core_ss.lib
CORE_FAST_LIB := $(CORE)/idf_core_ff.lib
CORE_TYPICAL_LIB := $(CORE)/idf_core_tt.lib
CORE_GDS := $(CORE)/6_final.gds

# The views that the top's stages read. They may name a frozen copy elsewhere (TOP_CORE_DIR), so
# that the top runs on while the partition is rebuilt.
TOP_CORE_DIR ?= $(CORE)
TOP_CORE_LEF := $(TOP_CORE_DIR)/idf_core.lef
TOP_CORE_LIB := $(TOP_CORE_DIR)/idf_core_ss.lib
TOP_CORE_FAST_LIB := $(TOP_CORE_DIR)/idf_core_ff.lib

PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE

TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; openroad -version 2>/dev/null)

# Stage stamps
# A stage depends on a stamp holding one hash of its input files $(1) and settings $(2), and the
# stamp is rewritten only when the hash differs. Stages so rerun on content, not dates, and a
# fresh checkout over a kept build folder rebuilds nothing that is unchanged.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One tool run in level folder $(1), with its log and a time limit
define run
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(1): $(3)"
	@timeout $(or $(STAGE_TIMEOUT_$(3)),$(STAGE_TIMEOUT)) $(2) > $(1)/logs/$(3).log 2>&1 || \
	  { tail -40 $(1)/logs/$(3).log; echo "FAIL $(3), log in $(1)/logs/$(3).log"; exit 1; }
endef

# One OpenROAD stage: level folder $(1), output name $(2), input database $(3), script $(4),
# further inputs $(5) and environment $(6)
define stage
$(1)/$(2).hash: FORCE | $(1)/$(3).odb $(5)
	$$(call stamp,$(1)/$(3).odb $(4) flow/platform.tcl $(5),$$(or $$(THREADS_$(2)),$(NUM_THREADS)) $(6))
$(1)/$(2).odb: $(1)/$(2).hash
	$$(call run,$(1),env OUT_DIR=$(1) $(6) $$(or $$(OPENROAD_$(2)),$$(OPENROAD)) $(4),$(2))
endef

# The final stage starts from the ECO stage, which repairs the routed database on sign-off's
# extraction of it (signoff run --only parasitics on 5_3_route). FINAL_SOURCE=5_3_route skips it.
FINAL_SOURCE ?= 5_4_eco

# Sign-off's extraction of the routed database, for the ECO stage
eco_spefs = $(1)/eco/parasitics/SS.spef $(1)/eco/parasitics/FF.spef
$(call eco_spefs,$(CORE)) &: $(CORE)/5_3_route.odb
	$(call run,$(CORE),signoff run signoff/idf_core.toml --only parasitics -D final=5_3_route -D core_build=$(CORE) --out $(CORE)/eco,eco_parasitics)
$(call eco_spefs,$(TOP)) &: $(TOP)/5_3_route.odb
	$(call run,$(TOP),signoff run signoff/idf_top.toml --only parasitics -D final=5_3_route -D top_build=$(TOP) --out $(TOP)/eco,eco_parasitics)

# Level settings
CORE_ENV := DESIGN=idf_core SDC_FILE=constraints/idf_core_flow.sdc BLOCK_LEFS= BLOCK_LIBS= BLOCK_FAST_LIBS=
TOP_ENV := DESIGN=idf_top SDC_FILE=constraints/idf_top_flow.sdc BLOCK_LEFS=$(TOP_CORE_LEF) \
  BLOCK_LIBS=$(TOP_CORE_LIB) BLOCK_FAST_LIBS=$(TOP_CORE_FAST_LIB)
CORE_FLOW_SDC := constraints/idf_core_flow.sdc constraints/idf_core_common.sdc constraints/idf_core_budget_v2.sdc
TOP_FLOW_SDC := constraints/idf_top_flow.sdc constraints/idf_top_common.sdc constraints/idf_top_ports.sdc
CORE_SCAN := SCAN_CHAINS=12 SCAN_FIRST_CHAIN=0 SCAN_MAX_FLOPS=1200
TOP_SCAN := SCAN_CHAINS=11 SCAN_FIRST_CHAIN=48 SCAN_MAX_FLOPS=1200
TOP_VIEWS := $(TOP_CORE_LEF) $(TOP_CORE_LIB) $(TOP_CORE_FAST_LIB)
# The ECO and final stages time the top on the partition's own views, as sign-off does, also when
# the earlier stages read a frozen copy.
TOP_ECO_CORE_DIR ?= $(CORE)
TOP_ECO_VIEWS := $(TOP_ECO_CORE_DIR)/idf_core.lef $(TOP_ECO_CORE_DIR)/idf_core_ss.lib $(TOP_ECO_CORE_DIR)/idf_core_ff.lib
TOP_ECO_ENV := DESIGN=idf_top SDC_FILE=constraints/idf_top_flow.sdc BLOCK_LEFS=$(TOP_ECO_CORE_DIR)/idf_core.lef \
  BLOCK_LIBS=$(TOP_ECO_CORE_DIR)/idf_core_ss.lib BLOCK_FAST_LIBS=$(TOP_ECO_CORE_DIR)/idf_core_ff.lib

.PHONY: all ci signoff core-synth core-floorplan core-place core-check core-ir core-cts core-route \
  core-final core-views top-synth top-floorplan top-place top-check top-ir top-cts top-route top-final \
  ci-flow ci-rtl floorplan-check-test clean FORCE

all: core-final core-views top-final

# Synthesis, by level
$(CORE)/1_synth.hash: FORCE
	$(call stamp,$(CORE_RTL) flow/synth.tcl flow/platform.tcl,idf_core $(CORE_RTL) $(CLOCK_PERIOD))
$(CORE)/1_synth.v: $(CORE)/1_synth.hash
	$(call run,$(CORE),env DESIGN=idf_core OUT_DIR=$(CORE) RTL_FILES="$(CORE_RTL)" BLACKBOXES= \
	  CLOCK_PERIOD=$(CLOCK_PERIOD) $(YOSYS) -c flow/synth.tcl,1_synth)

$(TOP)/1_synth.hash: FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl flow/platform.tcl,idf_top $(TOP_RTL) $(CLOCK_PERIOD))
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(call run,$(TOP),env DESIGN=idf_top OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOXES=idf_core \
	  CLOCK_PERIOD=$(CLOCK_PERIOD) $(YOSYS) -c flow/synth.tcl,1_synth)

# Floorplan, by level
$(CORE)/2_floorplan.hash: FORCE | $(CORE)/1_synth.v
	$(call stamp,$(CORE)/1_synth.v flow/floorplan.tcl flow/floorplan_idf_core.tcl flow/layers_idf_core.tcl \
	  flow/platform.tcl,$(NUM_THREADS))
$(CORE)/2_floorplan.odb: $(CORE)/2_floorplan.hash
	$(call run,$(CORE),env OUT_DIR=$(CORE) $(CORE_ENV) $(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(TOP)/2_floorplan.hash: FORCE | $(TOP)/1_synth.v $(TOP_VIEWS)
	$(call stamp,$(TOP)/1_synth.v $(TOP_CORE_LEF) flow/floorplan.tcl flow/floorplan_idf_top.tcl \
	  flow/layers_idf_top.tcl flow/platform.tcl,$(NUM_THREADS))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(call run,$(TOP),env OUT_DIR=$(TOP) $(TOP_ENV) $(OPENROAD) flow/floorplan.tcl,2_floorplan)

# Scan flops, grid, placement and stitching, clock tree, routing and final views, by level
$(eval $(call stage,$(CORE),2_1_scan,2_floorplan,flow/scan_swap.tcl,,$(CORE_ENV) IN_ODB=$(CORE)/2_floorplan.odb OUT_ODB=$(CORE)/2_1_scan.odb))
$(eval $(call stage,$(CORE),3_pdn,2_1_scan,flow/pdn.tcl,,$(CORE_ENV)))
$(eval $(call stage,$(CORE),4_1_global,3_pdn,flow/place_global.tcl,$(CORE_FLOW_SDC),$(CORE_ENV)))
$(eval $(call stage,$(CORE),4_2_scan,4_1_global,flow/scan_stitch.tcl,,$(CORE_ENV) $(CORE_SCAN) IN_ODB=$(CORE)/4_1_global.odb OUT_ODB=$(CORE)/4_2_scan.odb))
$(eval $(call stage,$(CORE),4_place,4_2_scan,flow/place.tcl,$(CORE_FLOW_SDC),$(CORE_ENV)))
$(eval $(call stage,$(CORE),5_1_cts,4_place,flow/cts.tcl,$(CORE_FLOW_SDC),$(CORE_ENV)))
$(eval $(call stage,$(CORE),5_cts,5_1_cts,flow/cts_repair.tcl,$(CORE_FLOW_SDC),$(CORE_ENV)))
$(eval $(call stage,$(CORE),5_2_1_grt,5_cts,flow/global_route.tcl,$(CORE_FLOW_SDC) flow/layers_idf_core.tcl,$(CORE_ENV)))
$(eval $(call stage,$(CORE),5_2_grt,5_2_1_grt,flow/global_route_repair.tcl,$(CORE_FLOW_SDC) flow/layers_idf_core.tcl,$(CORE_ENV)))
$(eval $(call stage,$(CORE),5_3_route,5_2_grt,flow/detail_route.tcl,flow/layers_idf_core.tcl,$(CORE_ENV)))
$(eval $(call stage,$(CORE),5_4_eco,5_3_route,flow/eco.tcl,flow/eco_apply.tcl $(CORE_FLOW_SDC) flow/layers_idf_core.tcl $(call eco_spefs,$(CORE)),$(CORE_ENV) ECO_SPEF_DIR=$(CORE)/eco/parasitics))
$(eval $(call stage,$(CORE),6_final,$(FINAL_SOURCE),flow/final.tcl,$(CORE_FLOW_SDC),$(CORE_ENV) FINAL_SOURCE=$(FINAL_SOURCE)))

$(eval $(call stage,$(TOP),2_1_scan,2_floorplan,flow/scan_swap.tcl,,$(TOP_ENV) IN_ODB=$(TOP)/2_floorplan.odb OUT_ODB=$(TOP)/2_1_scan.odb))
$(eval $(call stage,$(TOP),3_pdn,2_1_scan,flow/pdn.tcl,flow/bumps.tcl,$(TOP_ENV)))
$(eval $(call stage,$(TOP),4_1_global,3_pdn,flow/place_global.tcl,$(TOP_FLOW_SDC) $(TOP_VIEWS),$(TOP_ENV)))
$(eval $(call stage,$(TOP),4_2_scan,4_1_global,flow/scan_stitch.tcl,,$(TOP_ENV) $(TOP_SCAN) IN_ODB=$(TOP)/4_1_global.odb OUT_ODB=$(TOP)/4_2_scan.odb))
$(eval $(call stage,$(TOP),4_place,4_2_scan,flow/place.tcl,$(TOP_FLOW_SDC) $(TOP_VIEWS),$(TOP_ENV)))
$(eval $(call stage,$(TOP),5_1_cts,4_place,flow/cts.tcl,$(TOP_FLOW_SDC) $(TOP_VIEWS),$(TOP_ENV)))
$(eval $(call stage,$(TOP),5_cts,5_1_cts,flow/cts_repair.tcl,$(TOP_FLOW_SDC) $(TOP_VIEWS),$(TOP_ENV)))
$(eval $(call stage,$(TOP),5_2_1_grt,5_cts,flow/global_route.tcl,$(TOP_FLOW_SDC) $(TOP_VIEWS) flow/layers_idf_top.tcl flow/route_margin.tcl,$(TOP_ENV)))
$(eval $(call stage,$(TOP),5_2_2_grt,5_2_1_grt,flow/global_route_repair.tcl,$(TOP_FLOW_SDC) $(TOP_VIEWS) flow/layers_idf_top.tcl,$(TOP_ENV) REPAIR_ROUND=1))
$(eval $(call stage,$(TOP),5_2_grt,5_2_2_grt,flow/global_route_repair.tcl,$(TOP_FLOW_SDC) $(TOP_VIEWS) flow/layers_idf_top.tcl,$(TOP_ENV) REPAIR_ROUND=2))
$(eval $(call stage,$(TOP),5_3_route,5_2_grt,flow/detail_route.tcl,flow/layers_idf_top.tcl,$(TOP_ENV)))
$(eval $(call stage,$(TOP),5_4_eco,5_3_route,flow/eco.tcl,flow/eco_apply.tcl $(TOP_FLOW_SDC) $(TOP_ECO_VIEWS) flow/layers_idf_top.tcl $(call eco_spefs,$(TOP)),$(TOP_ECO_ENV) ECO_SPEF_DIR=$(TOP)/eco/parasitics))
$(eval $(call stage,$(TOP),6_final,$(FINAL_SOURCE),flow/final.tcl,$(TOP_FLOW_SDC) $(TOP_ECO_VIEWS),$(TOP_ECO_ENV) FINAL_SOURCE=$(FINAL_SOURCE)))

$(CORE)/6_final.gds: $(CORE)/6_final.odb flow/gds.sh
	$(call run,$(CORE),env DESIGN=idf_core OUT_DIR=$(CORE) BLOCK_LEFS= BLOCK_GDS= flow/gds.sh,6_gds)
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(CORE_GDS) flow/gds.sh
	$(call run,$(TOP),env DESIGN=idf_top OUT_DIR=$(TOP) BLOCK_LEFS=$(TOP_CORE_LEF) BLOCK_GDS=$(CORE_GDS) \
	  flow/gds.sh,6_gds)

# Partition views
# Each Liberty view is written in a session of its own, since with several corners loaded the
# fast view gets the slow corner's clock-to-output. A routed partition's views use sign-off's
# extraction of it, which reads 40 to 75 ps slower than the flow's own on the partition's paths.
VIEW_RC := $(CORE)/view_rc/parasitics
ifeq ($(CORE_VIEW_SOURCE),6_final)
VIEW_SPEFS := $(VIEW_RC)/SS.spef $(VIEW_RC)/FF.spef $(VIEW_RC)/TT.spef
view_spef = VIEW_SPEF=$(VIEW_RC)/$(1).spef
$(VIEW_SPEFS) &: $(CORE)/6_final.odb
	$(call run,$(CORE),signoff run signoff/idf_core.toml --only parasitics -D core_build=$(CORE) --out $(CORE)/view_rc,view_parasitics)
else
VIEW_SPEFS :=
view_spef =
endif
$(CORE)/views.hash: FORCE | $(CORE)/$(CORE_VIEW_SOURCE).odb $(VIEW_SPEFS)
	$(call stamp,$(CORE)/$(CORE_VIEW_SOURCE).odb $(VIEW_SPEFS) flow/abstract.tcl flow/platform.tcl $(CORE_FLOW_SDC),$(CORE_VIEW_SOURCE))
$(CORE_LEF) $(CORE_LIB) &: $(CORE)/views.hash
	$(call run,$(CORE),env $(CORE_ENV) OUT_DIR=$(CORE) SOURCE_ODB=$(CORE)/$(CORE_VIEW_SOURCE).odb VIEW_CORNER=slow \
	  $(call view_spef,SS) $(OPENROAD) flow/abstract.tcl,abstract_slow)
$(CORE_FAST_LIB): $(CORE)/views.hash
	$(call run,$(CORE),env $(CORE_ENV) OUT_DIR=$(CORE) SOURCE_ODB=$(CORE)/$(CORE_VIEW_SOURCE).odb VIEW_CORNER=fast \
	  $(call view_spef,FF) $(OPENROAD) flow/abstract.tcl,abstract_fast)
$(CORE_TYPICAL_LIB): $(CORE)/views.hash
	$(call run,$(CORE),env $(CORE_ENV) OUT_DIR=$(CORE) SOURCE_ODB=$(CORE)/$(CORE_VIEW_SOURCE).odb VIEW_CORNER=typical \
	  $(call view_spef,TT) $(OPENROAD) flow/abstract.tcl,abstract_typical)

# Targets by level
core-synth: $(CORE)/1_synth.v
core-floorplan: $(CORE)/2_floorplan.odb
core-place: $(CORE)/4_place.odb
core-cts: $(CORE)/5_cts.odb
core-route: $(CORE)/5_3_route.odb
core-final: $(CORE)/6_final.gds
core-views: $(CORE_LEF) $(CORE_LIB) $(CORE_FAST_LIB) $(CORE_TYPICAL_LIB)
core-check: $(CORE)/reports/check_floorplan.txt
core-ir: $(CORE)/reports/ir.txt
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/5_3_route.odb
top-final: $(TOP)/6_final.gds
top-check: $(TOP)/reports/check_floorplan.txt
top-ir: $(TOP)/reports/ir.txt

# Floorplan and scan checks on the placed levels
$(CORE)/reports/check_floorplan.txt: $(CORE)/4_place.odb scripts/check_floorplan.tcl FORCE
	$(call run,$(CORE),env DESIGN=idf_core ODB=$< $(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@cp $(CORE)/logs/check_floorplan.log $@
	@grep -E '^(PASS|FAIL|NOTE)' $@
$(TOP)/reports/check_floorplan.txt: $(TOP)/4_place.odb scripts/check_floorplan.tcl FORCE
	$(call run,$(TOP),env DESIGN=idf_top ODB=$< $(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@cp $(TOP)/logs/check_floorplan.log $@
	@grep -E '^(PASS|FAIL|NOTE)' $@

# Check of the check
# The placed partition with one scan pin moved to the north edge must fail on exactly that pin.
BAD_PIN := $(CORE)/bad_pin
floorplan-check-test: $(CORE)/4_place.odb
	@rm -rf $(BAD_PIN) && mkdir -p $(BAD_PIN)
	@cp $(CORE)/2_floorplan.odb $(BAD_PIN)/
	@env IN_ODB=$< OUT_ODB=$(BAD_PIN)/4_place.odb PIN='scan_in[0]' $(OPENROAD) \
	  tests/cases/floorplan_bad_pin/move_pin.tcl > $(BAD_PIN)/move.log 2>&1 || \
	  { cat $(BAD_PIN)/move.log; echo "FAIL the bad case could not be made"; exit 1; }
	@! env DESIGN=idf_core ODB=$(BAD_PIN)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BAD_PIN)/check.txt 2>&1 || { cat $(BAD_PIN)/check.txt; echo "FAIL the bad case passes"; exit 1; }
	@grep '^FAIL' $(BAD_PIN)/check.txt | diff tests/cases/floorplan_bad_pin/expected.txt - || \
	  { echo "FAIL the bad case fails otherwise than tests/cases/floorplan_bad_pin/expected.txt"; exit 1; }
	@echo "PASS floorplan-check-test: the moved scan pin fails pins_scan_* alone"

# Static drop on the placed levels
$(CORE)/ir.hash: FORCE | $(CORE)/4_place.odb
	$(call stamp,$(CORE)/4_place.odb flow/ir.tcl flow/platform.tcl $(CORE_FLOW_SDC),$(NUM_THREADS))
$(CORE)/reports/ir.txt: $(CORE)/ir.hash
	$(call run,$(CORE),env OUT_DIR=$(CORE) $(CORE_ENV) $(OPENROAD) flow/ir.tcl,ir)
$(TOP)/ir.hash: FORCE | $(TOP)/4_place.odb $(CORE)/reports/ir.txt
	$(call stamp,$(TOP)/4_place.odb $(TOP_CORE_LIB) flow/ir.tcl flow/bumps.tcl $(CORE)/reports/ir.txt \
	  flow/platform.tcl $(TOP_FLOW_SDC),$(NUM_THREADS))
$(TOP)/reports/ir.txt: $(TOP)/ir.hash
	$(call run,$(TOP),env OUT_DIR=$(TOP) $(TOP_ENV) $(OPENROAD) flow/ir.tcl,ir)

# Bump feed points for the top's sign-off, from the top's drop analysis. The file is committed,
# since sign-off reads it before the top is built, and is written again whenever the outline or
# the chip grid changes.
.PHONY: power-sources
power-sources: $(TOP)/reports/ir.txt
	cp $(TOP)/reports/power_sources.toml signoff/idf_top_power.toml

# Sign-off: every level to GDS, signoff on the partition and then the top, then our own checks.
# Each step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_CORNERS := slow fast typical
# The clock reports read sign-off's extraction, since the flow's own reads the top's clock
# insertion far short of it.
SPEF_NAME_slow := SS
SPEF_NAME_fast := FF
SPEF_NAME_typical := TT
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,$(SIGNOFF_CORNERS),build/flat/$(mode)/$(corner)/ports.txt))
LEVEL_REPORTS := $(foreach level,$(CORE) $(TOP),$(foreach corner,$(SIGNOFF_CORNERS),$(level)/reports/clock_func_$(corner).txt) \
  $(addprefix $(level)/reports/,check_floorplan_final.txt chains.txt scan_shift.txt reset_xcheck.txt))
.PHONY: signoff-levels signoff-checks
signoff: all
	@status=0; $(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; exit $$status
signoff-levels:
	@status=0; signoff run signoff/idf_core.toml -D core_build=$(CORE) || status=1; \
	  signoff run signoff/idf_top.toml -D top_build=$(TOP) || status=1; exit $$status
signoff-checks: $(FLAT_REPORTS) $(LEVEL_REPORTS)
# A table that shows a miss is kept for the record.
.PRECIOUS: build/flat/%/ports.txt
build/flat/%/ports.txt: FORCE
	$(call run,build/flat/$*,env MODE=$(word 1,$(subst /, ,$*)) CORNER=$(word 2,$(subst /, ,$*)) OUT_DIR=build/flat/$* \
	  sta -no_init -exit scripts/flat_timing.tcl,flat_timing)
# Level $(1), design $(2), chain reports needed $(3), scan settings $(4), more netlists for shift $(5) and reset $(6)
define level_checks
$(1)/reports/clock_func_%.txt: FORCE
	$$(call run,$(1),env DESIGN=$(2) ODB=$(1)/6_final.odb CORNER=$$* OUT_DIR=$(1)/reports \
	  SPEF=build/signoff/$(2)/parasitics/$$(SPEF_NAME_$$*).spef $$(OPENROAD) scripts/clock_report.tcl,clock_$$*)
$(1)/reports/check_floorplan_final.txt: FORCE
	$$(call run,$(1),env DESIGN=$(2) ODB=$(1)/6_final.odb $$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan_final)
	@cp $(1)/logs/check_floorplan_final.log $$@
$(1)/reports/chains.txt: $(3) FORCE
	$$(call run,$(1),env IN_ODB=$(1)/6_final.odb $(4) CHAIN_REPORT_OUT=$$@ $$(OPENROAD) scripts/chain_report.tcl,chain_report)
$(1)/reports/scan_shift.txt: $(1)/reports/chains.txt FORCE
	$$(call run,$(1),$$(PYTHON) scripts/scan_shift_sim.py --netlist $(1)/6_final.v $(5) --chains $$< --work $(1)/scan_shift,scan_shift_sim)
	@cp $(1)/logs/scan_shift_sim.log $$@
$(1)/reports/reset_xcheck.txt: FORCE
	$$(call run,$(1),$$(PYTHON) scripts/reset_xcheck.py --netlist $(1)/6_final.v $(6) --work $(1)/reset_xcheck,reset_xcheck)
	@cp $(1)/logs/reset_xcheck.log $$@
endef
$(eval $(call level_checks,$(CORE),idf_core,,$(CORE_SCAN),,--design designs/idf_core.json))
$(eval $(call level_checks,$(TOP),idf_top,$(CORE)/reports/chains.txt,$(TOP_SCAN) BLOCK_CHAIN_REPORTS=idf_core=$(CORE)/reports/chains.txt,\
  --block-netlist $(CORE)/6_final.v,--netlist $(CORE)/6_final.v --design design.json))

# Continuous integration
# The flow part takes the partition through placement with its checks and synthesizes the top.
# signoff then holds the bench and each level's constraints to the limits. The bench items, the
# partition's flow, the top's synthesis and the hand-off checker's own test do not depend on each
# other, so they run side by side.
ci-flow: core-check floorplan-check-test top-synth

ci-rtl:
	signoff run signoff/idf_top.toml --only lock,design,bench,mutants,coverage

ci:
	$(MAKE) --no-print-directory --output-sync=line -j3 ci-flow ci-rtl handoff-test
	signoff run signoff/idf_core.toml --early $(CORE)/4_place.odb
	signoff run signoff/idf_top.toml -D core_views=rtl --early $(TOP)/1_synth.v

clean:
	rm -rf $(CORE) $(TOP)

include flow/handoff.mk
