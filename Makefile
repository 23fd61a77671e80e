SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# tools and settings

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS ?= 4
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BUILD := build/flow
STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

# source files from designs/LEVEL.json, else rtl/*.v
rtl_files = $(or $(shell jq -r '.files[]' designs/$(1).json 2>/dev/null),$(wildcard rtl/*.v))
PARTITION_RTL ?= $(call rtl_files,thp_partition)
TOP_RTL ?= $(call rtl_files,palawan_thp)
PARTITION_SDC ?= constraints/thp_partition.func.sdc
TOP_SDC ?= constraints/palawan_thp.func.sdc

PART := $(BUILD)/thp_partition
TOP := $(BUILD)/palawan_thp
PART_ENV := FLOW_LEVEL=thp_partition FLOW_BUILD=$(PART) FLOW_SDC=$(PARTITION_SDC) FLOW_TOP_LAYER=M6
TOP_VIEWS := $(TOP)/partition
TOP_ENV := FLOW_LEVEL=palawan_thp FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_TOP_LAYER=M7 PARTITION_VIEWS=$(TOP_VIEWS)
PART_COMMON := -i flow/load.tcl -i $(PARTITION_SDC)
TOP_COMMON = -i flow/load.tcl -i $(TOP_SDC) -i constraints/palawan_thp.tcl -i $(TOP)/views.hash

# $(call openroad_stage,BUILD,ENV,COMMON,STAGE,PREVIOUS,SCRIPT[,REPORTED])
openroad_stage = $(STAGE) $(1)/$(4) $(3) -i $(1)/$(5).hash -i $(6) -i flow/openroad.sh $(if $(7),-i flow/report.tcl) \
	-o $(1)/$(4).odb -- env $(2) flow/openroad.sh $(6) $(7)

.PHONY: flow partition top clean-flow

flow: partition top

clean-flow:
	rm -rf $(BUILD)/thp_partition $(BUILD)/palawan_thp

# partition thp_partition

.PHONY: partition-synth partition-floorplan partition-pdn partition-scan partition-place partition-repair \
	partition-cts partition-groute partition-route partition-eco partition-final partition-gds partition-views \
	partition-picture partition-report

partition: partition-gds partition-views partition-picture partition-report

partition-synth:
	$(STAGE) $(PART)/1_synth $(foreach file,$(PARTITION_RTL) $(PARTITION_SDC),-i $(file)) \
	  -i flow/synth.sh -i flow/synth.mk -i flow/thp_partition.mk -v "DONT_USE=$(FLOW_DONT_USE)" -o $(PART)/1_synth.v \
	  -- flow/synth.sh thp_partition $(PARTITION_SDC) $(PARTITION_RTL)

partition-floorplan: partition-synth
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON),2_floorplan,1_synth,flow/thp_partition/floorplan.tcl)

partition-pdn: partition-floorplan
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON),3_pdn,2_floorplan,flow/thp_partition/pdn.tcl)

partition-scan: partition-pdn
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON),4_scan,3_pdn,flow/scan.tcl)

partition-place: partition-scan
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON),5_place,4_scan,flow/place.tcl,5_place)

partition-repair: partition-place
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON),6_repair,5_place,flow/repair.tcl,6_repair)

partition-cts: partition-repair
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON) $(foreach file,$(wildcard flow/thp_partition/cts.tcl),-i $(file)),7_cts,6_repair,flow/cts.tcl,7_cts)

partition-groute: partition-cts
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON),8_groute,7_cts,flow/groute.tcl)

partition-route: partition-groute
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON),9_droute,8_groute,flow/droute.tcl,9_droute)

# timing repair on the routed partition, then every net routed again on its global-route guides (flow/eco.tcl)
partition-eco: partition-route
	$(call openroad_stage,$(PART),$(PART_ENV),$(PART_COMMON) -i flow/clocked.tcl -i $(PART)/8_groute.hash,9_eco,9_droute,flow/eco.tcl,9_eco)

# the final layout from the ECO stage's route
partition-final: partition-eco
	$(call openroad_stage,$(PART),$(PART_ENV) FLOW_ROUTED_STAGE=9_eco,$(PART_COMMON) -i flow/v1_corners.tcl,10_final,9_eco,flow/final.tcl)

partition-gds: partition-final
	$(STAGE) $(PART)/gds -i $(PART)/10_final.hash -i flow/gds.sh -o $(PART)/final.gds \
	  -- flow/gds.sh $(PART) thp_partition

# one session a corner, so that each view keeps its own corner's delays
# The top hashes the views' content, so that a view written again with other threads builds nothing new.
# PARTITION_VIEW_STAGE=8_groute writes the views of the global-routed partition into a folder of their own, so
# that the top can be laid out while the partition routes; sign-off reads the final views in $(PART).
PARTITION_VIEW_STAGE ?= 10_final
PART_VIEWS := $(if $(filter 10_final,$(PARTITION_VIEW_STAGE)),$(PART),$(BUILD)/thp_partition_$(PARTITION_VIEW_STAGE))
view_stage_target = partition-$(word 2,$(subst _, ,$(PARTITION_VIEW_STAGE)))
VIEWS_ENV := $(PART_ENV) FLOW_VIEW_STAGE=$(PARTITION_VIEW_STAGE) FLOW_VIEWS=$(PART_VIEWS)

partition-views: $(view_stage_target)
	$(STAGE) $(PART_VIEWS)/views_slow $(PART_COMMON) -i $(PART)/$(PARTITION_VIEW_STAGE).hash -i flow/views.tcl \
	  -i flow/openroad.sh -o $(PART_VIEWS)/thp_partition_slow.lib -o $(PART_VIEWS)/thp_partition.lef \
	  -o $(PART_VIEWS)/thp_partition_clock.txt \
	  -- env $(VIEWS_ENV) FLOW_CORNERS=slow flow/openroad.sh flow/views.tcl
	$(STAGE) $(PART_VIEWS)/views_typical $(PART_COMMON) -i $(PART)/$(PARTITION_VIEW_STAGE).hash -i flow/views.tcl \
	  -i flow/openroad.sh -o $(PART_VIEWS)/thp_partition_typical.lib \
	  -- env $(VIEWS_ENV) FLOW_CORNERS=typical flow/openroad.sh flow/views.tcl
	$(STAGE) $(PART_VIEWS)/views_fast $(PART_COMMON) -i $(PART)/$(PARTITION_VIEW_STAGE).hash -i flow/views.tcl \
	  -i flow/openroad.sh -o $(PART_VIEWS)/thp_partition_fast.lib \
	  -- env $(VIEWS_ENV) FLOW_CORNERS=fast flow/openroad.sh flow/views.tcl

partition-picture: partition-final
	$(STAGE) $(PART)/picture -i $(PART)/10_final.hash -i flow/picture.tcl -o $(PART)/thp_partition.png \
	  -- env $(PART_ENV) FLOW_STAGE=10_final $(PICTURE) flow/picture.tcl

partition-report: partition-repair
	$(STAGE) $(PART)/floorplan_report $(PART_COMMON) -i $(PART)/6_repair.hash -i flow/floorplan_report.tcl \
	  -o $(PART)/floorplan.txt -- env $(PART_ENV) $(OPENROAD) flow/floorplan_report.tcl

# top palawan_thp
# TOP_PARTITION= builds the top against the partition's views as they stand

TOP_PARTITION ?= partition-views

.PHONY: top-synth top-views top-floorplan top-pdn top-scan top-place top-repair top-cts top-groute top-route top-eco \
	top-eco2 top-eco3 top-eco4 top-final top-vt top-gds top-picture top-report

top: top-gds top-picture top-report

top-synth:
	$(STAGE) $(TOP)/1_synth $(foreach file,$(TOP_RTL) $(TOP_SDC),-i $(file)) \
	  -i flow/synth.sh -i flow/synth.mk -i flow/palawan_thp.mk -v "DONT_USE=$(FLOW_DONT_USE)" -o $(TOP)/1_synth.v \
	  -- flow/synth.sh palawan_thp $(TOP_SDC) $(TOP_RTL)

# the partition's views as the top reads them (flow/palawan_thp/abstract.py)
top-views: $(TOP_PARTITION)
	$(STAGE) $(TOP)/views -i $(PART_VIEWS)/thp_partition_slow.lib -i $(PART_VIEWS)/thp_partition_typical.lib \
	  -i $(PART_VIEWS)/thp_partition_fast.lib -i $(PART_VIEWS)/thp_partition.lef \
	  -i $(PART_VIEWS)/thp_partition_clock.txt -i flow/palawan_thp/abstract.py \
	  -o $(TOP_VIEWS)/thp_partition.lef \
	  -- python3 flow/palawan_thp/abstract.py $(PART_VIEWS) $(TOP_VIEWS)

top-floorplan: top-synth top-views
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON),2_floorplan,1_synth,flow/palawan_thp/floorplan.tcl)

top-pdn: top-floorplan
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON),3_pdn,2_floorplan,flow/palawan_thp/pdn.tcl)

top-scan: top-pdn
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON),4_scan,3_pdn,flow/scan.tcl)

top-place: top-scan
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON) -i flow/place.tcl,5_place,4_scan,flow/palawan_thp/place.tcl,5_place)

top-repair: top-place
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON) -i flow/palawan_thp/legalize.tcl,6_repair,5_place,flow/palawan_thp/repair.tcl,6_repair)

top-cts: top-repair
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON) -i flow/clocked.tcl -i flow/palawan_thp/legalize.tcl,7_cts,6_repair,flow/palawan_thp/cts.tcl,7_cts)

top-groute: top-cts
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON) -i flow/clocked.tcl -i flow/palawan_thp/legalize.tcl,8_groute,7_cts,flow/palawan_thp/groute.tcl)

top-route: top-groute
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(TOP_COMMON) -i flow/clocked.tcl,9_droute,8_groute,flow/palawan_thp/droute.tcl,9_droute)

# repair on the routed top, then a detailed route of the nets that the repair changed, each in a session of its own
# (flow/palawan_thp/eco.tcl, eco_route.tcl)
ECO_COMMON = $(TOP_COMMON) -i flow/clocked.tcl -i flow/palawan_thp/electrical.tcl
top-eco: top-route
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/palawan_thp/legalize.tcl,9_eco_repair,9_droute,flow/palawan_thp/eco.tcl)
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/v1_corners.tcl,9_eco,9_eco_repair,flow/palawan_thp/eco_route.tcl,9_eco)

# a second, smaller repair on the first round's route, whose route keeps every other wire
top-eco2: top-eco
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/palawan_thp/legalize.tcl -i flow/palawan_thp/eco.tcl,9_eco2_repair,9_eco,flow/palawan_thp/eco2.tcl)
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/v1_corners.tcl -i flow/palawan_thp/eco_route.tcl,9_eco2,9_eco2_repair,flow/palawan_thp/eco2_route.tcl,9_eco2)

# the response hold-offs of columns 0 to 2 (rtl/thp_coll_holdoff.v), patched into the first round's route of the
# layout that the flow built from commit 771e81d, with a small repair (flow/palawan_thp/eco3.tcl)
# The patch takes the hold-offs' cells from the synthesized netlist, so the stages before it are not run again:
# they hash the new netlist, and from a clean build the flow lays the top out afresh instead.
top-eco3: top-synth
	$(STAGE) $(TOP)/holdoff_cells -i $(TOP)/1_synth.hash -i flow/palawan_thp/holdoff_cells.py -o $(TOP)/holdoff_cells.txt \
	  -- python3 flow/palawan_thp/holdoff_cells.py $(TOP)/1_synth.v $(TOP)/holdoff_cells.txt
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/palawan_thp/legalize.tcl -i flow/palawan_thp/eco.tcl \
	  -i flow/palawan_thp/holdoff_patch.tcl -i $(TOP)/holdoff_cells.hash,9_eco3_repair,9_eco,flow/palawan_thp/eco3.tcl)
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/v1_corners.tcl -i flow/palawan_thp/eco_route.tcl,9_eco3,9_eco3_repair,flow/palawan_thp/eco3_route.tcl,9_eco3)

# the hold-offs with the response wait bound in place of the third round's, on its route (flow/palawan_thp/eco4.tcl,
# holdoff_replace.tcl); like the third round it runs only on the build of commit 771e81d with that round done
top-eco4: top-synth
	$(STAGE) $(TOP)/holdoff4_cells -i $(TOP)/1_synth.hash -i flow/palawan_thp/holdoff_cells.py -o $(TOP)/holdoff4_cells.txt \
	  -- python3 flow/palawan_thp/holdoff_cells.py $(TOP)/1_synth.v $(TOP)/holdoff4_cells.txt
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/palawan_thp/legalize.tcl -i flow/palawan_thp/eco.tcl \
	  -i flow/palawan_thp/holdoff_replace.tcl -i $(TOP)/holdoff4_cells.hash,9_eco4_repair,9_eco3,flow/palawan_thp/eco4.tcl)
	$(call openroad_stage,$(TOP),$(TOP_ENV),$(ECO_COMMON) -i flow/v1_corners.tcl -i flow/palawan_thp/eco_route.tcl,9_eco4,9_eco4_repair,flow/palawan_thp/eco4_route.tcl,9_eco4)

# the final layout from the first ECO round's route (TOP_FINAL_FROM=9_eco2, 9_eco3 or 9_eco4: from a later round's)
# On t-route-11 the second round's route, which keeps every other wire, stalled at 1,118 violations (mostly M2 and
# M3 shorts) from its third iteration on: its repair had taken out the first buffer below four late taps, so that
# each tap drives several clock gate copies on a new net, and the router's DRT-1231 restart destroyed an apb_clk
# leaf net as well. The first round's route had left 34.
TOP_FINAL_FROM ?= 9_eco
top-final: top-$(subst 9_,,$(TOP_FINAL_FROM))
	$(call openroad_stage,$(TOP),$(TOP_ENV) FLOW_ROUTED_STAGE=$(TOP_FINAL_FROM),$(TOP_COMMON) -i flow/v1_corners.tcl,10_final,$(TOP_FINAL_FROM),flow/final.tcl)

# a threshold-voltage swap on the final layout, timed with the partition's final views (TOP_VT=1); it rewrites
# final.odb, final.def and final.v. TOP_VT_SPEF names a folder with the sign-off's SS.spef and FF.spef of the same
# layout, on which the swap is then timed (flow/palawan_thp/vt_swap.tcl)
TOP_VT_SPEF ?=
top-vt: top-final
	$(STAGE) $(TOP)/10_final_spef $(TOP_COMMON) -i $(TOP)/10_final.hash -i flow/report.tcl -i flow/clocked.tcl \
	  -o $(TOP)/10_final.slow_fast.spef -- env $(TOP_ENV) FLOW_STAGE=10_final $(OPENROAD) flow/report.tcl
	$(call openroad_stage,$(TOP),$(TOP_ENV) PARTITION_VIEWS=$(PART) VT_SPEF_DIR=$(TOP_VT_SPEF),$(TOP_COMMON) -i flow/clocked.tcl \
	  -i $(TOP)/10_final_spef.hash -i $(PART)/views_slow.hash -i $(PART)/views_fast.hash \
	  $(if $(TOP_VT_SPEF),-i $(TOP_VT_SPEF)/SS.spef -i $(TOP_VT_SPEF)/FF.spef),10_vt,10_final,flow/palawan_thp/vt_swap.tcl)

top-gds: top-final $(if $(TOP_VT),top-vt) $(if $(TOP_PARTITION),partition-gds)
	$(STAGE) $(TOP)/gds -i $(TOP)/10_final.hash $(if $(TOP_VT),-i $(TOP)/10_vt.hash) -i $(PART)/gds.hash -i flow/gds.sh -o $(TOP)/final.gds \
	  -- env PARTITION_VIEWS=$(PART) flow/gds.sh $(TOP) palawan_thp

top-picture: top-final
	$(STAGE) $(TOP)/picture -i $(TOP)/10_final.hash -i flow/picture.tcl -o $(TOP)/palawan_thp.png \
	  -- env $(TOP_ENV) FLOW_STAGE=10_final $(PICTURE) flow/picture.tcl

top-report: top-repair
	$(STAGE) $(TOP)/floorplan_report $(TOP_COMMON) -i $(TOP)/6_repair.hash -i flow/floorplan_report.tcl \
	  -o $(TOP)/floorplan.txt -- env $(TOP_ENV) $(OPENROAD) flow/floorplan_report.tcl

# sign-off
# every level from its sources to GDS, the sign-off command on each, then the project's own checks; outside CI

.PHONY: signoff signoff-partition signoff-top

SIGNOFF_RUN := signoff run -j $(THREADS) --record

signoff: signoff-partition signoff-top
	$(MAKE) --no-print-directory -k checks

signoff-partition: partition
	$(SIGNOFF_RUN) signoff/thp_partition.toml

signoff-top: top signoff-partition
	$(SIGNOFF_RUN) signoff/palawan_thp.toml

# continuous integration
# each step runs even when an earlier one failed, and the last line counts the steps that passed and failed

CI := build/constraints/ci
CI_SIGNOFF := signoff run -j $(THREADS)
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_STEPS := lock model bench-partition bench-top tb-top flow-partition synth-top early-partition early-top \
	floorplan-partition floorplan-faults

# $(call ci_step,NAME,COMMAND)
ci_step = if $(2) > $(CI)/$(1).log 2>&1; then echo "PASS $(1)"; else echo "FAIL $(1), see $(CI)/$(1).log"; \
	tail -n 20 $(CI)/$(1).log | sed 's/^/    /'; fi > $(CI)/$(1).result; cat $(CI)/$(1).result

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS)) check-floorplan check-floorplan-top check-floorplan-faults

ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	-$(MAKE) --no-print-directory -j 4 ci-steps
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if head -n 1 $(CI)/$$step.result 2>/dev/null | grep -q '^PASS'; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

ci-lock:
	@$(call ci_step,lock,signoff lock)

ci-model:
	@$(call ci_step,model,python3 model/test_thp_model.py)

ci-bench-partition:
	@$(call ci_step,bench-partition,$(CI_SIGNOFF) signoff/thp_partition.toml --only $(CI_FUNCTION) --out $(CI)/thp_partition)

ci-bench-top:
	@$(call ci_step,bench-top,$(CI_SIGNOFF) signoff/palawan_thp.toml --only $(CI_FUNCTION) --out $(CI)/palawan_thp)

# every run of the top testbench, the respond run among them (tb/bench.mk)
ci-tb-top:
	@$(call ci_step,tb-top,$(MAKE) --no-print-directory tb-top)

# the partition through global placement, and the top's netlist for its early run
ci-flow-partition:
	@$(call ci_step,flow-partition,$(MAKE) --no-print-directory partition-place)

ci-synth-top:
	@$(call ci_step,synth-top,$(MAKE) --no-print-directory top-synth)

ci-early-partition: ci-flow-partition
	@$(call ci_step,early-partition,$(CI_SIGNOFF) signoff/thp_partition.toml --early $(PART)/5_place.odb --out $(CI)/thp_partition.early)

ci-early-top: ci-synth-top
	@$(call ci_step,early-top,$(CI_SIGNOFF) signoff/palawan_thp.toml --early $(TOP)/1_synth.v --out $(CI)/palawan_thp.early)

ci-floorplan-partition: ci-flow-partition
	@$(call ci_step,floorplan-partition,$(MAKE) --no-print-directory check-floorplan)

ci-floorplan-faults: ci-flow-partition
	@$(call ci_step,floorplan-faults,$(MAKE) --no-print-directory check-floorplan-faults)

# floorplan and scan targets on a placed level, in the flow's own settings
CHECK_PARTITION_DB ?= $(PART)/5_place.odb

check-floorplan:
	env $(PART_ENV) CHECK_LEVEL=thp_partition CHECK_DB=$(CHECK_PARTITION_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top:
	env $(TOP_ENV) CHECK_LEVEL=palawan_thp CHECK_DB=$(TOP)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the same check on a copy with four planted faults must fail on each of them
check-floorplan-faults:
	mkdir -p $(CI)
	env CHECK_DB=$(CHECK_PARTITION_DB) FAULT_DB=$(CI)/floorplan_faults.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	! env $(PART_ENV) CHECK_LEVEL=thp_partition CHECK_DB=$(CI)/floorplan_faults.odb $(OPENROAD) \
	  scripts/check_floorplan.tcl > $(CI)/floorplan_faults.log
	cat $(CI)/floorplan_faults.log
	for check in pin_sides macro_orientation macro_channels scan_chains; do \
	  grep -q "^FAIL $$check:" $(CI)/floorplan_faults.log || { echo "the faulted copy passed $$check"; exit 1; }; \
	done

# reference model
.PHONY: model-test

model-test:
	python3 model/test_thp_model.py

# hand-off views of both levels
include flow/handoff.mk

# benches and the project's own checks
include tb/bench.mk
-include scripts/checks.mk
