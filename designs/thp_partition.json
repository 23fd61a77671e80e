{
  "top": "thp_partition",
  "files": [
    "rtl/thp_partition.v",
    "rtl/thp_part_arbiter.v",
    "rtl/thp_part_credit.v",
    "rtl/thp_part_host.v",
    "rtl/thp_reg_bank.v",
    "rtl/thp_flag_copy.v",
    "rtl/thp_clock_gate.v",
    "rtl/thp_part_output.v",
    "rtl/thp_part_reserve.v",
    "rtl/thp_precoder.v",
    "rtl/thp_fold.v",
    "rtl/thp_mac.v",
    "rtl/thp_adder.v",
    "rtl/thp_booth_digits.v",
    "rtl/thp_csa.v",
    "rtl/thp_product_sum.v",
    "rtl/thp_schedule_rom.v",
    "rtl/thp_sram_256x128.v",
    "rtl/thp_sram_256x64.v"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "thp_partition_tb",
    "files": ["tb/thp_partition_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reserved",
      "+test=host",
      "+test=stall",
      "+test=bist",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5 +fill_memories"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thp_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/thp_partition.mk", "sdc": ["constraints/thp_partition.func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": 37},
  "lineage": {"kind": "own", "documents": []}
}
