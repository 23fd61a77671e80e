# testbenches of palawan_thp and thp_partition, built and run with Verilator

TB_BUILD := build/tb
TB_CASES := tests/cases
TB_THREADS ?= 4
TB_PERIOD_NS ?= 1.0
TB_VERILATOR := verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# the kit's fakeram models OR a written word into the old one, so tb/models holds models with a plain write
TB_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

tb_design_files = $(or $(wildcard $(shell jq -r '.files[]' designs/$(1).json 2>/dev/null)),$(wildcard rtl/*.v))
TB_TOP_RTL = $(call tb_design_files,palawan_thp)
TB_PART_RTL = $(call tb_design_files,thp_partition)

TB_TOP_TESTS ?= workload resets handshake host stall peak burst overlap hold mbist_fault drain respond stream
TB_TOP_FAULT ?= +fault_part=6 +fault_macro=5 +fault_addr=201 +fault_bit=93 +fault_value=0 +couple_parts=15
TB_PART_TESTS ?= workload reserved host stall bist reset reset_random

# the top's resets run and the partition's reset_random run start from random registers and memory words
TB_RANDOM_START ?= +verilator+rand+reset+2 +verilator+seed+5 +fill_memories

.PHONY: tb tb-cases tb-top tb-part tb-top-build tb-part-build

tb: tb-part tb-top

tb-cases:
	python3 scripts/gen_cases.py --out $(TB_CASES)

tb-top-build: $(TB_BUILD)/top/Vpalawan_thp_tb

tb-part-build: $(TB_BUILD)/part/Vthp_partition_tb

$(TB_BUILD)/top/Vpalawan_thp_tb: tb/palawan_thp_tb.sv $(TB_TOP_RTL) $(TB_MODELS)
	mkdir -p $(TB_BUILD)/top
	$(TB_VERILATOR) --top-module palawan_thp_tb --Mdir $(TB_BUILD)/top -o Vpalawan_thp_tb \
	  $(TB_MODELS) $(TB_TOP_RTL) tb/palawan_thp_tb.sv > $(TB_BUILD)/top/build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/top/build.log; exit 1)

$(TB_BUILD)/part/Vthp_partition_tb: tb/thp_partition_tb.sv $(TB_PART_RTL) $(TB_MODELS)
	mkdir -p $(TB_BUILD)/part
	$(TB_VERILATOR) --top-module thp_partition_tb --Mdir $(TB_BUILD)/part -o Vthp_partition_tb \
	  $(TB_MODELS) $(TB_PART_RTL) tb/thp_partition_tb.sv > $(TB_BUILD)/part/build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/part/build.log; exit 1)

# each run's log ends in BENCH PASS and holds no BENCH FAIL, or it fails; every run is tried before the target fails
# A run whose case file is missing prints BENCH FAIL and then, since the main sequence goes on to the end of the
# time step after its $finish, BENCH PASS as well.
tb-top: $(TB_BUILD)/top/Vpalawan_thp_tb
	@failed=0; for test in $(TB_TOP_TESTS); do \
	  start=$$(date +%s.%N); \
	  fault=$$([ $$test = mbist_fault ] && echo "$(TB_TOP_FAULT)"); \
	  random=$$([ $$test = resets ] && echo "$(TB_RANDOM_START)"); \
	  $< +test=$$test $$fault $$random +cases=$(TB_CASES) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/top/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $(TB_BUILD)/top/$$test.log | tail -1); \
	  grep -q '^BENCH FAIL' $(TB_BUILD)/top/$$test.log && result="BENCH FAIL"; \
	  printf '%-10s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -h '^FIGURE' $(TB_BUILD)/top/$$test.log | sed 's/^/           /'; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

tb-part: $(TB_BUILD)/part/Vthp_partition_tb
	@failed=0; for test in $(TB_PART_TESTS); do \
	  start=$$(date +%s.%N); \
	  random=$$(case $$test in *_random) echo "$(TB_RANDOM_START)";; esac); \
	  $< +test=$${test%_random} $$random +cases=$(TB_CASES) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/part/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $(TB_BUILD)/part/$$test.log | tail -1); \
	  grep -q '^BENCH FAIL' $(TB_BUILD)/part/$$test.log && result="BENCH FAIL"; \
	  printf '%-10s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -h '^FIGURE' $(TB_BUILD)/part/$$test.log | sed 's/^/           /'; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
