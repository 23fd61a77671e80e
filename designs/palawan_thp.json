{
  "top": "palawan_thp",
  "files": [
    "rtl/palawan_thp.v",
    "rtl/thp_distributor.v",
    "rtl/thp_spine_stage.v",
    "rtl/thp_collector.v",
    "rtl/thp_coll_column.v",
    "rtl/thp_coll_holdoff.v",
    "rtl/thp_coll_conveyor.v",
    "rtl/thp_coll_east.v",
    "rtl/thp_peak_engine.v",
    "rtl/thp_control.v",
    "rtl/thp_apb_regs.v",
    "rtl/thp_cmd_core.v",
    "rtl/thp_mbist.v",
    "rtl/thp_reset.v",
    "rtl/thp_sync.v",
    "rtl/thp_reset_copy.v",
    "rtl/thp_reset_pipe.v",
    "rtl/thp_flag_copy.v",
    "rtl/thp_tone_table.v",
    "rtl/thp_partition.v",
    "rtl/thp_part_arbiter.v",
    "rtl/thp_part_credit.v",
    "rtl/thp_part_host.v",
    "rtl/thp_reg_bank.v",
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
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palawan_thp_tb",
    "files": [
      "tb/palawan_thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5 +fill_memories",
      "+test=handshake",
      "+test=host",
      "+test=stall",
      "+test=peak",
      "+test=burst",
      "+test=overlap",
      "+test=hold",
      "+test=mbist_fault +fault_part=6 +fault_macro=5 +fault_addr=201 +fault_bit=93 +fault_value=0 +couple_parts=15",
      "+test=mbist_fault +fault_part=3 +fault_macro=7 +fault_addr=14 +fault_bit=60 +fault_value=1 +couple_parts=240",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thp_model.py",
  "macros": [
    "thp_partition",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/palawan_thp.mk",
    "sdc": [
      "constraints/palawan_thp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 44
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
