# hand-off views of both levels, each written from its final database into build/handoff/LEVEL and read back
# HANDOFF_PART_DB= and HANDOFF_TOP_DB= take other final databases, with the flow's chain lists beside them

HANDOFF := build/handoff
HANDOFF_PART_DB ?= $(PART)/final.odb
HANDOFF_TOP_DB ?= $(TOP)/final.odb
HANDOFF_PART_CHAINS ?= $(dir $(HANDOFF_PART_DB))scan_chains.txt
HANDOFF_TOP_CHAINS ?= $(dir $(HANDOFF_TOP_DB))scan_chains.txt
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(THREADS)
HANDOFF_STA := sta -no_init -no_splash -exit

# the flow's settings for reading a final database as a stage of its own folder
handoff_db_env = FLOW_BUILD=$(patsubst %/,%,$(dir $(1))) HANDOFF_STAGE=$(basename $(notdir $(1)))

HP := $(HANDOFF)/thp_partition
HT := $(HANDOFF)/palawan_thp
HP_ENV := FLOW_LEVEL=thp_partition FLOW_TOP_LAYER=M6 HANDOFF_DIR=$(HP) $(call handoff_db_env,$(HANDOFF_PART_DB))
HT_ENV := FLOW_LEVEL=palawan_thp FLOW_TOP_LAYER=M7 HANDOFF_DIR=$(HT) PARTITION_VIEWS=$(HP) \
	$(call handoff_db_env,$(HANDOFF_TOP_DB))
HP_INPUTS := -i $(HANDOFF_PART_DB) -i flow/load.tcl -i flow/clocked.tcl -i constraints/thp_partition.tcl
HT_INPUTS := -i $(HANDOFF_TOP_DB) -i flow/load.tcl -i flow/clocked.tcl -i constraints/palawan_thp.tcl \
	-i $(HP)/views_slow.hash -i $(HP)/views_typical.hash -i $(HP)/views_fast.hash -i $(HP)/gds.hash

.PHONY: handoff handoff-views handoff-check handoff-partition handoff-top handoff-check-partition handoff-check-top

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: handoff-partition handoff-top

# partition
# the timing views are written without a driving cell at the inputs, and the SDC files as those views were

handoff-partition: $(if $(filter $(PART)/final.odb,$(HANDOFF_PART_DB)),partition-final)
	$(STAGE) $(HP)/layout $(HP_INPUTS) -i $(PARTITION_SDC) -i flow/handoff_layout.tcl \
	  -o $(HP)/final.def -o $(HP)/final.v -o $(HP)/final.physical.v -o $(HP)/thp_partition.lef -o $(HP)/final.spef \
	  -- env $(HP_ENV) FLOW_SDC=$(PARTITION_SDC) FLOW_CORNERS=slow $(HANDOFF_OPENROAD) flow/handoff_layout.tcl
	$(STAGE) $(HP)/gds -i $(HP)/layout.hash -i flow/gds.sh -o $(HP)/final.gds \
	  -- env PARTITION_VIEWS= flow/gds.sh $(HP) thp_partition
	$(STAGE) $(HP)/views_slow $(HP_INPUTS) -i $(PARTITION_SDC) -i $(HP)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HP)/thp_partition_slow.lib -- env $(HP_ENV) FLOW_SDC=$(PARTITION_SDC) FLOW_CORNERS=slow HANDOFF_DRIVER=0 \
	  HANDOFF_SPEF=$(HP)/final.spef HANDOFF_SDC= HANDOFF_LIB=$(HP)/thp_partition_slow.lib $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HP)/views_typical $(HP_INPUTS) -i $(PARTITION_SDC) -i $(HP)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HP)/thp_partition_typical.lib -- env $(HP_ENV) FLOW_SDC=$(PARTITION_SDC) FLOW_CORNERS=typical HANDOFF_DRIVER=0 \
	  HANDOFF_SPEF=$(HP)/final.spef HANDOFF_SDC= HANDOFF_LIB=$(HP)/thp_partition_typical.lib $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HP)/views_fast $(HP_INPUTS) -i $(PARTITION_SDC) -i $(HP)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HP)/thp_partition_fast.lib -- env $(HP_ENV) FLOW_SDC=$(PARTITION_SDC) FLOW_CORNERS=fast HANDOFF_DRIVER=0 \
	  HANDOFF_SPEF=$(HP)/final.spef HANDOFF_SDC= HANDOFF_LIB=$(HP)/thp_partition_fast.lib $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HP)/sdc_func $(HP_INPUTS) -i constraints/thp_partition.func.sdc -i $(HP)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HP)/thp_partition.func.sdc -- env $(HP_ENV) FLOW_SDC=constraints/thp_partition.func.sdc FLOW_CORNERS=slow \
	  HANDOFF_DRIVER=0 HANDOFF_SPEF=$(HP)/final.spef HANDOFF_SDC=$(HP)/thp_partition.func.sdc HANDOFF_LIB= \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HP)/sdc_mbist $(HP_INPUTS) -i constraints/thp_partition.mbist.sdc -i $(HP)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HP)/thp_partition.mbist.sdc -- env $(HP_ENV) FLOW_SDC=constraints/thp_partition.mbist.sdc FLOW_CORNERS=slow \
	  HANDOFF_DRIVER=0 HANDOFF_SPEF=$(HP)/final.spef HANDOFF_SDC=$(HP)/thp_partition.mbist.sdc HANDOFF_LIB= \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HP)/sdc_shift $(HP_INPUTS) -i constraints/thp_partition.shift.sdc -i $(HP)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HP)/thp_partition.shift.sdc -- env $(HP_ENV) FLOW_SDC=constraints/thp_partition.shift.sdc FLOW_CORNERS=slow \
	  HANDOFF_DRIVER=0 HANDOFF_SPEF=$(HP)/final.spef HANDOFF_SDC=$(HP)/thp_partition.shift.sdc HANDOFF_LIB= \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl

	$(STAGE) $(HP)/scan -i $(HANDOFF_PART_DB) -i $(HANDOFF_PART_CHAINS) -i scripts/scan_description.tcl \
	  -o $(HP)/scan_chains.rst -o $(HP)/scan_chains.tsv \
	  -- env FLOW_LEVEL=thp_partition HANDOFF_DIR=$(HP) HANDOFF_DB=$(HANDOFF_PART_DB) HANDOFF_CHAINS=$(HANDOFF_PART_CHAINS) \
	  $(HANDOFF_OPENROAD) scripts/scan_description.tcl

# top, against the partition's hand-off views
# The timing views are written without a driving cell, as the partition's are. The SDC files keep the
# specification's driving cell, so that the netlist and SPEF time as in sign-off.

handoff-top: handoff-partition $(if $(filter $(TOP)/final.odb,$(HANDOFF_TOP_DB)),top-final)
	$(STAGE) $(HT)/layout $(HT_INPUTS) -i $(TOP_SDC) -i flow/handoff_layout.tcl \
	  -o $(HT)/final.def -o $(HT)/final.v -o $(HT)/final.physical.v -o $(HT)/palawan_thp.lef -o $(HT)/final.spef \
	  -- env $(HT_ENV) FLOW_SDC=$(TOP_SDC) FLOW_CORNERS=slow $(HANDOFF_OPENROAD) flow/handoff_layout.tcl
	$(STAGE) $(HT)/gds -i $(HT)/layout.hash -i $(HP)/gds.hash -i flow/gds.sh -o $(HT)/final.gds \
	  -- env PARTITION_VIEWS=$(HP) flow/gds.sh $(HT) palawan_thp
	$(STAGE) $(HT)/views_slow $(HT_INPUTS) -i $(TOP_SDC) -i $(HT)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HT)/palawan_thp_slow.lib -- env $(HT_ENV) FLOW_SDC=$(TOP_SDC) FLOW_CORNERS=slow HANDOFF_DRIVER=0 \
	  HANDOFF_SPEF=$(HT)/final.spef HANDOFF_SDC= HANDOFF_LIB=$(HT)/palawan_thp_slow.lib $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HT)/views_typical $(HT_INPUTS) -i $(TOP_SDC) -i $(HT)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HT)/palawan_thp_typical.lib -- env $(HT_ENV) FLOW_SDC=$(TOP_SDC) FLOW_CORNERS=typical HANDOFF_DRIVER=0 \
	  HANDOFF_SPEF=$(HT)/final.spef HANDOFF_SDC= HANDOFF_LIB=$(HT)/palawan_thp_typical.lib $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HT)/views_fast $(HT_INPUTS) -i $(TOP_SDC) -i $(HT)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HT)/palawan_thp_fast.lib -- env $(HT_ENV) FLOW_SDC=$(TOP_SDC) FLOW_CORNERS=fast HANDOFF_DRIVER=0 \
	  HANDOFF_SPEF=$(HT)/final.spef HANDOFF_SDC= HANDOFF_LIB=$(HT)/palawan_thp_fast.lib $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HT)/sdc_func $(HT_INPUTS) -i constraints/palawan_thp.func.sdc -i $(HT)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HT)/palawan_thp.func.sdc -- env $(HT_ENV) FLOW_SDC=constraints/palawan_thp.func.sdc FLOW_CORNERS=slow \
	  HANDOFF_DRIVER=1 HANDOFF_SPEF=$(HT)/final.spef HANDOFF_SDC=$(HT)/palawan_thp.func.sdc HANDOFF_LIB= \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HT)/sdc_mbist $(HT_INPUTS) -i constraints/palawan_thp.mbist.sdc -i $(HT)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HT)/palawan_thp.mbist.sdc -- env $(HT_ENV) FLOW_SDC=constraints/palawan_thp.mbist.sdc FLOW_CORNERS=slow \
	  HANDOFF_DRIVER=1 HANDOFF_SPEF=$(HT)/final.spef HANDOFF_SDC=$(HT)/palawan_thp.mbist.sdc HANDOFF_LIB= \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	$(STAGE) $(HT)/sdc_shift $(HT_INPUTS) -i constraints/palawan_thp.shift.sdc -i $(HT)/layout.hash -i flow/handoff_views.tcl \
	  -o $(HT)/palawan_thp.shift.sdc -- env $(HT_ENV) FLOW_SDC=constraints/palawan_thp.shift.sdc FLOW_CORNERS=slow \
	  HANDOFF_DRIVER=1 HANDOFF_SPEF=$(HT)/final.spef HANDOFF_SDC=$(HT)/palawan_thp.shift.sdc HANDOFF_LIB= \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl

	$(STAGE) $(HT)/scan -i $(HANDOFF_TOP_DB) -i $(HANDOFF_TOP_CHAINS) -i $(HP)/scan.hash -i scripts/scan_description.tcl \
	  -o $(HT)/scan_chains.rst -o $(HT)/scan_chains.tsv \
	  -- env FLOW_LEVEL=palawan_thp HANDOFF_DIR=$(HT) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_CHAINS=$(HANDOFF_TOP_CHAINS) \
	  HANDOFF_PART_TABLE=$(HP)/scan_chains.tsv $(HANDOFF_OPENROAD) scripts/scan_description.tcl

# every view read back by the tool that uses it; a missing or unreadable view fails
# each level's checks all run before the target fails

handoff-check: handoff-check-partition handoff-check-top

# $(call handoff_read,FOLDER,LEVEL,ENV[,INPUTS])
handoff_read = failed=0; \
	$(STAGE) $(1)/check_views -i $(1)/$(2).lef -i $(1)/$(2)_slow.lib -i $(1)/$(2)_typical.lib -i $(1)/$(2)_fast.lib \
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
	@$(call handoff_read,$(HP),thp_partition,FLOW_LEVEL=thp_partition HANDOFF_DIR=$(HP))

handoff-check-top:
	@$(call handoff_read,$(HT),palawan_thp,FLOW_LEVEL=palawan_thp HANDOFF_DIR=$(HT) HANDOFF_PARTITION=$(HP),\
	  -i $(HP)/thp_partition.lef -i $(HP)/thp_partition_slow.lib)
