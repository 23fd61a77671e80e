# project checks of what the sign-off command does not measure

CHECK_BUILD := build/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)

# final databases of the flow, and the netlists and parasitics that the sign-off command extracts from them
CHECK_PART_DB ?= build/flow/thp_partition/final.odb
CHECK_TOP_DB ?= build/flow/palawan_thp/final.odb
CHECK_PART_NETLIST ?= build/signoff/thp_partition/layout/final.v
CHECK_TOP_NETLIST ?= build/signoff/palawan_thp/layout/final.v
CHECK_PART_PARASITICS ?= build/signoff/thp_partition/parasitics
CHECK_TOP_PARASITICS ?= build/signoff/palawan_thp/parasitics

# before routing: make check-sram-slack SRAM_DB=build/flow/thp_partition/5_place.odb SRAM_SPEF=
SRAM_DB ?= $(CHECK_PART_DB)
SRAM_SPEF ?= $(CHECK_PART_PARASITICS)/SS.spef

# one database instead of both levels flat: make check-clock CLOCK_DB=... CLOCK_LEVEL=thp_partition
CLOCK_DB ?=
CLOCK_LEVEL ?= palawan_thp

.PHONY: checks check-reset-x check-scan check-slvt check-sram-slack check-clock check-flat-timing check-budgets \
	check-ir-split

checks: check-reset-x check-scan check-slvt check-sram-slack check-clock check-flat-timing check-budgets \
	check-ir-split check-floorplan-top

check-reset-x:
	CHECK_BUILD=$(CHECK_BUILD)/reset_x scripts/check_reset_x.sh

# the partition alone, then the top with its 48 chains through the partitions
check-scan:
	CHECK_BUILD=$(CHECK_BUILD)/scan CHECK_PART_NETLIST=$(CHECK_PART_DB) scripts/check_scan.sh thp_partition; \
	status=$$?; \
	CHECK_BUILD=$(CHECK_BUILD)/scan CHECK_PART_NETLIST=$(CHECK_PART_DB) CHECK_TOP_NETLIST=$(CHECK_TOP_DB) \
	  scripts/check_scan.sh palawan_thp && exit $$status

check-slvt:
	CHECK_INPUTS="$(CHECK_PART_DB) $(CHECK_TOP_DB)" $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-sram-slack:
	CHECK_DB=$(SRAM_DB) CHECK_SDC=constraints/thp_partition.func.sdc CHECK_SPEF=$(SRAM_SPEF) \
	  $(CHECK_OPENROAD) scripts/check_sram_slack.tcl

check-clock:
	CHECK_BUILD=$(CHECK_BUILD)/clock CHECK_DB=$(CLOCK_DB) CHECK_LEVEL=$(CLOCK_LEVEL) THREADS=$(CHECK_THREADS) \
	  CHECK_PART_NETLIST=$(CHECK_PART_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_PART_SPEF_DIR=$(CHECK_PART_PARASITICS) CHECK_TOP_SPEF_DIR=$(CHECK_TOP_PARASITICS) scripts/check_clock.sh

check-flat-timing:
	CHECK_BUILD=$(CHECK_BUILD)/flat_timing THREADS=$(CHECK_THREADS) \
	  CHECK_PART_NETLIST=$(CHECK_PART_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_PART_SPEF_DIR=$(CHECK_PART_PARASITICS) CHECK_TOP_SPEF_DIR=$(CHECK_TOP_PARASITICS) scripts/check_flat_timing.sh

# partition port groups in every placement, flat as check-flat-timing, with the wires from the top's database
BUDGET_JOBS ?= 1
check-budgets:
	CHECK_BUILD=$(CHECK_BUILD)/budgets THREADS=$(CHECK_THREADS) JOBS=$(BUDGET_JOBS) CHECK_TOP_DB=$(CHECK_TOP_DB) \
	  CHECK_PART_NETLIST=$(CHECK_PART_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  CHECK_PART_SPEF_DIR=$(CHECK_PART_PARASITICS) CHECK_TOP_SPEF_DIR=$(CHECK_TOP_PARASITICS) scripts/check_budgets.sh

check-ir-split:
	scripts/check_ir_split.sh build/signoff/thp_partition/report.json build/signoff/palawan_thp/report.json

# endpoints that each timing exception covers, on the synthesized netlists with the top timed flat
# make check-exceptions EXCEPTION_PART_NETLIST= times the top with the partitions as black boxes
EXCEPTION_PART_NETLIST ?= build/flow/thp_partition/1_synth.v

.PHONY: check-exceptions

check-exceptions:
	CHECK_BUILD=$(CHECK_BUILD)/exceptions THREADS=$(CHECK_THREADS) CHECK_PART_NETLIST=$(EXCEPTION_PART_NETLIST) \
	  scripts/exceptions.sh

# each check once on a bad input from tests/cases/checks, where it must fail with the line named
# the SRAM and clock cases run on the placed partition, whose clock tree is not built yet
SELFTEST := $(CHECK_BUILD)/selftest
SELFTEST_CASES := tests/cases/checks
SELFTEST_PLACED ?= build/flow/thp_partition/5_place.odb

# $(call expect_failure,NAME,LINE,COMMAND)
expect_failure = @mkdir -p $(SELFTEST); \
	if $(3) > $(SELFTEST)/$(1).log 2>&1; then echo "FAIL selftest $(1): the bad input passed"; exit 1; fi; \
	if grep -q '$(2)' $(SELFTEST)/$(1).log; then echo "PASS selftest $(1): $$(grep -m1 '$(2)' $(SELFTEST)/$(1).log)"; \
	else echo "FAIL selftest $(1): no line '$(2)' in $(SELFTEST)/$(1).log"; exit 1; fi

.PHONY: check-selftest selftest-reset-x selftest-scan selftest-slvt selftest-sram-slack selftest-clock \
	selftest-flat-timing selftest-flat-gates selftest-budgets selftest-ir-split

check-selftest: selftest-reset-x selftest-scan selftest-slvt selftest-sram-slack selftest-clock selftest-flat-timing \
	selftest-flat-gates selftest-budgets selftest-ir-split

selftest-reset-x:
	$(call expect_failure,reset_x,FAIL thp_partition/coll_valid,\
	  env CHECK_BUILD=$(SELFTEST)/reset_x CHECK_FILES=$(SELFTEST_CASES)/reset_x_partition.v scripts/check_reset_x.sh thp_partition)

# chain 2 of the fixture is cut in simulation, and its list gives chain 4 one flop too many
selftest-scan:
	$(call expect_failure,scan,FAIL scan/thp_partition/chain2: 2 flops,\
	  env CHECK_BUILD=$(SELFTEST)/scan CHECK_PART_NETLIST=$(SELFTEST_CASES)/scan_partition.v \
	  CHECK_PART_CHAINS=$(SELFTEST_CASES)/scan_partition_chains.txt scripts/check_scan.sh thp_partition)
	$(call expect_failure,scan_list,FAIL scan/thp_partition/chain4: traced with 2 flops. listed with 3,\
	  env CHECK_BUILD=$(SELFTEST)/scan_list CHECK_PART_NETLIST=$(SELFTEST_CASES)/scan_partition.v \
	  CHECK_PART_CHAINS=$(SELFTEST_CASES)/scan_partition_chains.txt scripts/check_scan.sh thp_partition)

selftest-slvt:
	$(call expect_failure,slvt,FAIL slvt $(SELFTEST_CASES)/slvt.v,\
	  env CHECK_INPUTS=$(SELFTEST_CASES)/slvt.v $(CHECK_OPENROAD) scripts/check_slvt.tcl)

selftest-sram-slack:
	$(call expect_failure,sram_slack,FAIL sram_slack u_coef,\
	  env CHECK_DB=$(SELFTEST_PLACED) CHECK_SDC=$(SELFTEST_CASES)/sram_slack.sdc $(CHECK_OPENROAD) scripts/check_sram_slack.tcl)

selftest-clock:
	$(call expect_failure,clock,FAIL clock/func/SS/core_clk/tree,\
	  env CHECK_BUILD=$(SELFTEST)/clock CHECK_DB=$(SELFTEST_PLACED) CHECK_LEVEL=thp_partition CHECK_MODES=func CHECK_CORNERS=SS \
	  scripts/check_clock.sh)

selftest-flat-timing:
	$(call expect_failure,flat_timing,partition instances (8),\
	  env CHECK_BUILD=$(SELFTEST)/flat_timing CHECK_MODES=func CHECK_CORNERS=SS \
	  CHECK_PART_NETLIST=$(SELFTEST_CASES)/scan_partition.v CHECK_TOP_NETLIST=$(SELFTEST_CASES)/flat_timing_top.v \
	  scripts/check_flat_timing.sh)

# a top with eight fixture partitions and one clock gate whose test enable is tied low, timed in shift
# the parasitics are a header with one empty net, written here because the reader refuses a file without nets
FLAT_GATES := $(SELFTEST)/flat_gates
selftest-flat-gates:
	@mkdir -p $(FLAT_GATES)/parasitics
	@printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "palawan_thp"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' '*VERSION ""' \
	  '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER [ ]' '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' \
	  '*L_UNIT 1 HENRY' '*D_NET core_rst_n 0' '*CONN' '*P core_rst_n I' '*END' > $(FLAT_GATES)/parasitics/SS.spef
	$(call expect_failure,flat_gates,FAIL flat/gates/shift/SS: 1 of 1 clock gates pass no rising edge,\
	  env CHECK_BUILD=$(FLAT_GATES) CHECK_MODES=shift CHECK_CORNERS=SS CHECK_SDC_DIR=$(SELFTEST_CASES)/flat_timing_sdc \
	  CHECK_PART_NETLIST=$(SELFTEST_CASES)/scan_partition.v CHECK_TOP_NETLIST=$(SELFTEST_CASES)/flat_timing_gate_top.v \
	  CHECK_PART_SPEF_DIR=$(FLAT_GATES)/parasitics CHECK_TOP_SPEF_DIR=$(FLAT_GATES)/parasitics THREADS=1 \
	  scripts/check_flat_timing.sh)

# the same top in shift, whose fixture partitions have no dist_, coll_ or bist_ pins
selftest-budgets: selftest-flat-gates
	$(call expect_failure,budgets,FAIL budget/shift/SS/coll/out: no pin of u_part0,\
	  env CHECK_BUILD=$(SELFTEST)/budgets CHECK_MODES=shift CHECK_CORNERS=SS CHECK_SDC_DIR=$(SELFTEST_CASES)/flat_timing_sdc \
	  CHECK_PART_NETLIST=$(SELFTEST_CASES)/scan_partition.v CHECK_TOP_NETLIST=$(SELFTEST_CASES)/flat_timing_gate_top.v \
	  CHECK_PART_SPEF_DIR=$(FLAT_GATES)/parasitics CHECK_TOP_SPEF_DIR=$(FLAT_GATES)/parasitics THREADS=1 \
	  scripts/check_budgets.sh)

selftest-ir-split:
	$(call expect_failure,ir_split,holds no ir_drop_pct,\
	  scripts/check_ir_split.sh $(SELFTEST_CASES)/ir_split_partition.json $(SELFTEST_CASES)/ir_split_top.json)
