# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![thp_partition, routed and filled](doc/images/thp_partition.png)

`thp_partition` routed and filled (run `p-route-2`): three coefficient macro pairs along the north edge, the
load pair beside the datapath in the south half, 177.93 um square at 53% utilization before the tree and repair
(55.5% routed). The top (`doc/images/palawan_thp.png`, run `t-cts-4`, density map after its clock tree) holds
the eight partitions in two rows, north R0 and south MX, now on an 817.34 x 408.24 um die with an 11.8 um spine
(`runs/t-groute-5.rst`), with its units fenced into the strips around them.

## Targets and results

The design is **not signed off**. RTL is frozen at commit `8ca364c` (`doc/specification.rst`). The partition
has been rebuilt from its sources to GDS with the flow of commit `3d75b67` (`runs/p-route-2.rst`): no routing
violation, detailed routing in 67 minutes instead of 162, the BIST select and the shift-mode capacitance
repaired, and its full sign-off run recorded in `runs/signoff.csv` (`SIGNOFF OPEN`, 24 checks passed; slack,
electrical, clocks and IR drop open). It misses setup by 145.2 ps on the host read path and hold by 7.1 ps at FF.
The ECO stage (`make partition-eco`, `runs/p-eco-3.rst`) repairs both on the routed parasitics, but its
detailed route did not converge, so the final layout is that of the plain route. The top's repeaters now stay
off the partitions (`flow/palawan_thp/legalize.tcl`), which cut a one-iteration global-route overflow from
123,320 to 4,516 gcell edges, and its setup after the tree improved from -615.4 to -354.2 ps (`runs/t-cts-5.rst`).
Its global route still does not converge: the peak engine's wires overflow the 20 um north strip
(`runs/t-place-4.rst`). A first-pass route that stops after five iterations left 2,761 gcell edges of overflow
and -496.6 ps of setup on the routed estimate, and its stage then stopped twice inside the repair's
incremental routing (`runs/t-cts-5.rst`, `t-groute-7`), so the top has no routed database or GDS yet. Bench, mutant and coverage figures come from
the RTL of commit `8ca364c`, the partition's flow figures from the flow of `3d75b67`, and the top's from the
commit that adds `runs/t-cts-5.rst`. SRAM path figures rest on the fakeram macros' typical-only Liberty and are
estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition -145.2 ps routed (extracted, 16 endpoints); top -354.2 ps after its clock tree (placement parasitics) | `p-route-2` (sign-off), `t-cts-5` |
| Hold at SS and FF | >= 0 | partition +16.6 ps SS, -7.1 ps FF routed; top +10.7 ps SS, +9.6 ps FF after its tree | `p-route-2` (sign-off), `t-cts-5` |
| Setup in `mbist` and `shift` | WNS >= 0 | partition -145.2 ps (`mbist`, the same path) and met (`shift`), routed; top +2.3 ps and +18.0 ps placed | `p-route-2` (sign-off), `t-repair-4` |
| Throughput | >= 201 Mtone/s | 221.7 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 43 | top bench `workload`, `burst`, `overlap` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,270; a planted stuck bit is reported in exactly its macro | top bench `mbist`, `mbist_fault` |
| Partition utilization | 53% | 53.2% placed, 55.5% routed | `p-route-2` |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | top floorplan of `t-cts-5` |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | top floorplan of `t-cts-5` |
| SLVT share | <= 25% | partition 0.3% routed, top 6.2% after its tree | `p-route-2`, `t-cts-5` |
| Every functional SRAM path | >= 25 ps setup slack | +172.1 ps in, +124.5 ps out, routed with the sign-off run's parasitics (estimate) | `p-route-2`, `make check-sram-slack` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 896 or 897, shift simulation passes on the routed layout; top 3 x 1,159 and 894 (APB), shift simulation passes on the placed netlist | `runs/scan-1.rst`, `p-route-2` (check-scan) |
| Clock insertion | <= 600 ps | partition up to 386.9 ps alone, routed; top flops 505.2 to 689.0 ps, partition pins 325 ps (their flops about 575 to 680 ps) | `p-route-2` (check-clock), `t-cts-5` |
| Skew across both levels | <= 100 ps | 126.2 ps inside the routed partition alone (own check, placement parasitics) | `p-route-2` (check-clock) |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.98%, VSS within 0.75%; top not measured | `p-route-2` (sign-off) |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | `runs/coverage-1.rst` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,158 and 31,119 after synthesis | `p-route-2` (sign-off), `t-repair-3` |

## What is closed and what is open

Closed: the partition's routing and GDS (no routing violation) and its full sign-off run with every miss listed,
the specification, interface and review table (`doc/`), the reference model, the RTL of both levels (frozen at
`8ca364c`), the benches of both levels (all runs pass), mutants of both levels (top 27 of 30 and 16 of 20,
partition 29 of 30 and 18 of 20), coverage of both levels (in CI from RTL freeze on), the constraints of every
mode with their early sign-off run, and the partition's placement at 53% with positive setup slack in every mode.

Open:

- the top's global route: the peak engine packs the west end of the 20 um north strip and its wires overflow
  there (`runs/t-place-4.rst`); the next floorplan gives it more height, then the top's detailed route, GDS and
  full sign-off run,
- the top's setup after its tree (-354.2 ps), led by the north row's host responses, which now cross the die to
  the response register in the south strip, and the tree itself (its flops 505 to 689 ps, 184 ps apart),
- the partition's routed setup (host read path, -145.2 ps) and fast-corner hold (-7.1 ps), slew in the adder
  trees, clock slew and port skew in the gated group of `u_host/u_word`, and IR drop; the ECO stage repairs the
  first two on the routed parasitics but its route stops at about 160 spacing violations on M1 and M2,
- clock insertion and skew across both levels, which need the partition's own tree tightened as well,
- flat timing, the IR drop split and the top's scan shift simulation on routed netlists.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both levels, the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through clock tree, routing, GDS, views and pictures (`TOP_PARTITION=` builds the top against the partition's views as they stand; `PARTITION_VIEW_STAGE=8_groute` writes the partition's views from its global route into a folder of their own, so that the top can be laid out while the partition routes) |
| `make partition-eco` | timing repair on the routed partition with the touched nets routed again (`flow/eco.tcl`); not yet read by `partition-final` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
