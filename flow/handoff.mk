# hand-off views of both levels, each written from its final database into build/handoff/LEVEL and read back

HANDOFF := build/handoff

# HANDOFF_PART_DB= and HANDOFF_TOP_DB= name other final databases, with the flow's chain lists beside them
HANDOFF_PART_DB ?= $(PART)/final.odb
HANDOFF_TOP_DB ?= $(TOP)/final.odb
HANDOFF_PART_CHAINS ?= $(dir $(HANDOFF_PART_DB))scan_chains.txt
HANDOFF_TOP_CHAINS ?= $(dir $(HANDOFF_TOP_DB))scan_chains.txt
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(THREADS)
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_PART := $(HANDOFF)/thp_partition
HANDOFF_TOP := $(HANDOFF)/palawan_thp

# the flow's settings for each level, with its final database read as a stage of its own folder
handoff_db_env = FLOW_BUILD=$(patsubst %/,%,$(dir $(1))) HANDOFF_STAGE=$(basename $(notdir $(1)))
HANDOFF_ENV_thp_partition := FLOW_LEVEL=thp_partition FLOW_TOP_LAYER=M6 HANDOFF_DIR=$(HANDOFF_PART) \
	$(call handoff_db_env,$(HANDOFF_PART_DB))
HANDOFF_ENV_palawan_thp := FLOW_LEVEL=palawan_thp FLOW_TOP_LAYER=M7 HANDOFF_DIR=$(HANDOFF_TOP) \
	PARTITION_VIEWS=$(HANDOFF_PART) $(call handoff_db_env,$(HANDOFF_TOP_DB))
HANDOFF_INPUTS_thp_partition := -i $(HANDOFF_PART_DB) -i flow/load.tcl -i flow/clocked.tcl \
	-i constraints/thp_partition.tcl
HANDOFF_INPUTS_palawan_thp := -i $(HANDOFF_TOP_DB) -i flow/load.tcl -i flow/clocked.tcl -i constraints/palawan_thp.tcl \
	$(foreach stage,views_slow views_typical views_fast gds,-i $(HANDOFF_PART)/$(stage).hash)

# $(call handoff_view,LEVEL,STAGE,SDC,CORNER,DRIVER,SDC_FILE,LIB_FILE): one session, one corner, one mode
handoff_view = $(STAGE) $(HANDOFF)/$(1)/$(2) $(HANDOFF_INPUTS_$(1)) -i $(3) -i $(HANDOFF)/$(1)/layout.hash \
	-i flow/handoff_views.tcl -o $(HANDOFF)/$(1)/$(6)$(7) -- env $(HANDOFF_ENV_$(1)) FLOW_SDC=$(3) FLOW_CORNERS=$(4) \
	HANDOFF_DRIVER=$(5) HANDOFF_SPEF=$(HANDOFF)/$(1)/final.spef HANDOFF_SDC=$(if $(6),$(HANDOFF)/$(1)/$(6)) \
	HANDOFF_LIB=$(if $(7),$(HANDOFF)/$(1)/$(7)) $(HANDOFF_OPENROAD) flow/handoff_views.tcl

.PHONY: handoff handoff-views handoff-check handoff-partition handoff-top handoff-check-partition handoff-check-top

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: handoff-partition handoff-top

# partition
# the timing views are written without a driving cell at the inputs, and the SDC files as those views were

handoff-partition: $(if $(filter $(PART)/final.odb,$(HANDOFF_PART_DB)),partition-final)
	$(STAGE) $(HANDOFF_PART)/layout $(HANDOFF_INPUTS_thp_partition) -i $(PARTITION_SDC) -i flow/handoff_layout.tcl \
	  $(foreach file,final.def final.v final.physical.v thp_partition.lef final.spef,-o $(HANDOFF_PART)/$(file)) \
	  -- env $(HANDOFF_ENV_thp_partition) FLOW_SDC=$(PARTITION_SDC) FLOW_CORNERS=slow \
	  $(HANDOFF_OPENROAD) flow/handoff_layout.tcl
	$(STAGE) $(HANDOFF_PART)/gds -i $(HANDOFF_PART)/layout.hash -i flow/gds.sh -o $(HANDOFF_PART)/final.gds \
	  -- env PARTITION_VIEWS= flow/gds.sh $(HANDOFF_PART) thp_partition
	$(call handoff_view,thp_partition,views_slow,$(PARTITION_SDC),slow,0,,thp_partition_slow.lib)
	$(call handoff_view,thp_partition,views_typical,$(PARTITION_SDC),typical,0,,thp_partition_typical.lib)
	$(call handoff_view,thp_partition,views_fast,$(PARTITION_SDC),fast,0,,thp_partition_fast.lib)
	$(call handoff_view,thp_partition,sdc_func,constraints/thp_partition.func.sdc,slow,0,thp_partition.func.sdc,)
	$(call handoff_view,thp_partition,sdc_mbist,constraints/thp_partition.mbist.sdc,slow,0,thp_partition.mbist.sdc,)
	$(call handoff_view,thp_partition,sdc_shift,constraints/thp_partition.shift.sdc,slow,0,thp_partition.shift.sdc,)
	$(STAGE) $(HANDOFF_PART)/scan -i $(HANDOFF_PART_DB) -i $(HANDOFF_PART_CHAINS) -i scripts/scan_description.tcl \
	  -o $(HANDOFF_PART)/scan_chains.rst -o $(HANDOFF_PART)/scan_chains.tsv \
	  -- env FLOW_LEVEL=thp_partition HANDOFF_DIR=$(HANDOFF_PART) HANDOFF_DB=$(HANDOFF_PART_DB) \
	  HANDOFF_CHAINS=$(HANDOFF_PART_CHAINS) $(HANDOFF_OPENROAD) scripts/scan_description.tcl

# top, against the partition's hand-off views
# The timing views are written without a driving cell, as the partition's are. The SDC files keep the
# specification's driving cell, so that the netlist and SPEF time as in sign-off.

handoff-top: handoff-partition $(if $(filter $(TOP)/final.odb,$(HANDOFF_TOP_DB)),top-final)
	$(STAGE) $(HANDOFF_TOP)/layout $(HANDOFF_INPUTS_palawan_thp) -i $(TOP_SDC) -i flow/handoff_layout.tcl \
	  $(foreach file,final.def final.v final.physical.v palawan_thp.lef final.spef,-o $(HANDOFF_TOP)/$(file)) \
	  -- env $(HANDOFF_ENV_palawan_thp) FLOW_SDC=$(TOP_SDC) FLOW_CORNERS=slow \
	  $(HANDOFF_OPENROAD) flow/handoff_layout.tcl
	$(STAGE) $(HANDOFF_TOP)/gds -i $(HANDOFF_TOP)/layout.hash -i $(HANDOFF_PART)/gds.hash -i flow/gds.sh \
	  -o $(HANDOFF_TOP)/final.gds -- env PARTITION_VIEWS=$(HANDOFF_PART) flow/gds.sh $(HANDOFF_TOP) palawan_thp
	$(call handoff_view,palawan_thp,views_slow,$(TOP_SDC),slow,0,,palawan_thp_slow.lib)
	$(call handoff_view,palawan_thp,views_typical,$(TOP_SDC),typical,0,,palawan_thp_typical.lib)
	$(call handoff_view,palawan_thp,views_fast,$(TOP_SDC),fast,0,,palawan_thp_fast.lib)
	$(call handoff_view,palawan_thp,sdc_func,constraints/palawan_thp.func.sdc,slow,1,palawan_thp.func.sdc,)
	$(call handoff_view,palawan_thp,sdc_mbist,constraints/palawan_thp.mbist.sdc,slow,1,palawan_thp.mbist.sdc,)
	$(call handoff_view,palawan_thp,sdc_shift,constraints/palawan_thp.shift.sdc,slow,1,palawan_thp.shift.sdc,)
	$(STAGE) $(HANDOFF_TOP)/scan -i $(HANDOFF_TOP_DB) -i $(HANDOFF_TOP_CHAINS) -i $(HANDOFF_PART)/scan.hash \
	  -i scripts/scan_description.tcl -o $(HANDOFF_TOP)/scan_chains.rst -o $(HANDOFF_TOP)/scan_chains.tsv \
	  -- env FLOW_LEVEL=palawan_thp HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_CHAINS=$(HANDOFF_TOP_CHAINS) HANDOFF_PART_TABLE=$(HANDOFF_PART)/scan_chains.tsv \
	  $(HANDOFF_OPENROAD) scripts/scan_description.tcl

# every view read back by the tool that uses it; a missing or unreadable view fails
# each level's checks all run before the target fails

handoff-check: handoff-check-partition handoff-check-top

# $(call handoff_read,FOLDER,LEVEL,ENV[,INPUTS])
handoff_read = failed=0; \
	$(STAGE) $(1)/check_views -i $(1)/$(2).lef $(foreach corner,slow typical fast,-i $(1)/$(2)_$(corner).lib) \
	  -i flow/handoff_check_views.tcl $(4) -- env $(3) $(HANDOFF_OPENROAD) flow/handoff_check_views.tcl || failed=1; \
	$(STAGE) $(1)/check_gds -i $(1)/final.gds -i $(1)/$(2).lef -i flow/handoff_check_gds.py \
	  -- $(HANDOFF_PYTHON) flow/handoff_check_gds.py $(1)/final.gds $(2) $(1)/$(2).lef || failed=1; \
	$(STAGE) $(1)/check_netlist -i $(1)/final.physical.v -i $(1)/final.def -i flow/handoff_check_netlist.tcl $(4) \
	  -- env $(3) $(HANDOFF_OPENROAD) flow/handoff_check_netlist.tcl || failed=1; \
	for mode in func mbist shift; do \
	  $(STAGE) $(1)/check_$$mode -i $(1)/final.v -i $(1)/final.spef -i $(1)/$(2).$$mode.sdc $(4) \
	    -i flow/handoff_check_timing.tcl \
	    -- env $(3) HANDOFF_MODE=$$mode $(HANDOFF_STA) flow/handoff_check_timing.tcl || failed=1; \
	done; \
	for file in scan_chains.rst scan_chains.tsv; do \
	  [ -s $(1)/$$file ] || { echo "$(1)/$$file: missing"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

handoff-check-partition:
	@$(call handoff_read,$(HANDOFF_PART),thp_partition,FLOW_LEVEL=thp_partition HANDOFF_DIR=$(HANDOFF_PART))

handoff-check-top:
	@$(call handoff_read,$(HANDOFF_TOP),palawan_thp,FLOW_LEVEL=palawan_thp HANDOFF_DIR=$(HANDOFF_TOP) \
	  HANDOFF_PARTITION=$(HANDOFF_PART),-i $(HANDOFF_PART)/thp_partition.lef -i $(HANDOFF_PART)/thp_partition_slow.lib)
