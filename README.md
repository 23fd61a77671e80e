# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![thp_partition after global routing](doc/images/thp_partition.png)

`thp_partition` after its clock tree and global routing (run `p-route-1`): three coefficient macro pairs along the
north edge, the load pair beside the datapath in the south half, 177.93 um square at 53% utilization. The top
(`doc/images/palawan_thp.png`, run `t-cts-4`, density map after its clock tree) holds the eight partitions in two
rows, north R0 and south MX, on an 813.89 x 406.62 um die, with its units fenced into the strips around them.

## Targets and results

The design is **not signed off**. RTL is frozen at commit `8ca364c` (`doc/specification.rst`). The partition has
been taken to GDS with no routing violation, and misses setup by 65.6 ps at SS and hold by 5.2 ps at FF with
extracted parasitics (`runs/p-route-1.rst`). Its full sign-off run is recorded in `runs/signoff.csv`. An ECO on
its routed layout closes both on estimates, but its detailed route stops on a pin without access
(`runs/p-eco-2.rst`). The top is placed with each unit fenced into a strip (`runs/t-place-3.rst`), and has a clock
tree with clock gate copies and a trunk of its own for the partitions (`runs/t-cts-4.rst`). After the tree it
meets hold at SS and FF but misses setup by 615.4 ps, and its insertion reaches 676.0 ps. Its global route
overflowed over the partitions, where the router counted no M7 capacity under the abstract's M6 obstruction. The
top now reads the abstract without it and blocks M6 itself (`runs/t-groute-3.rst`), which removed the vertical
overflow. Horizontal overflow remains along the spine's broadcast, so the top has no routed database or GDS
yet. The sign-off command has been run in full on the partition's routed layout, where it
passes 24 checks (DRC and LVS among them) and fails slack, electrical, clocks and IR drop (rows in
`signoff/pending`), and at the top with `--only lock,design,bench,mutants,coverage` and `--early`. Bench, mutant
and coverage figures come from the RTL of commit `8ca364c`, the partition's flow figures from the flow of
`78bc2b8`, and the top's placement and tree from the commit that adds `runs/t-cts-4.rst`. SRAM path figures rest
on the fakeram macros' typical-only Liberty and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition -65.6 ps routed (extracted); top -615.4 ps after its clock tree (placement parasitics) | `p-signoff-1`, `t-cts-4` |
| Hold at SS and FF | >= 0 | partition +3.9 ps SS, -5.2 ps FF routed; top +10.7 ps SS, +9.6 ps FF after its tree | `p-signoff-1`, `t-cts-4` |
| Setup in `mbist` and `shift`, placed | WNS >= 0 | partition +27.4 ps and +5,527 ps; top +2.3 ps and +18.0 ps | `p-repair-3`, `t-repair-4` |
| Throughput | >= 201 Mtone/s | 221.7 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 43 | top bench `workload`, `burst`, `overlap` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,270; a planted stuck bit is reported in exactly its macro | top bench `mbist`, `mbist_fault` |
| Partition utilization | 53% | 53.2% placed | `p-repair-3` |
| Channels between partitions | <= 12 um | 10.42 um x, 10.26 um y | top floorplan |
| Top outline | twice as wide as tall | 813.89 x 406.62 um | top floorplan |
| SLVT share | <= 25% | partition 0.3%, top 7.7% after its tree | `p-route-1`, `t-cts-4` |
| Every functional SRAM path | >= 25 ps setup slack | +171.1 ps in, +125.7 ps out, routed with the sign-off run's parasitics (estimate) | `p-signoff-1`, `make check-sram-slack` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 896 or 897, shift simulation passes on the routed netlist; top 3 x 1,159 and 894 (APB), shift simulation passes on the placed netlist | `runs/scan-1.rst`, `p-route-1` (check-scan) |
| Clock insertion | <= 600 ps | partition up to 386.9 ps alone, routed; top flops 441.9 to 676.0 ps, partition pins 321 ps (flops about 571 to 674 ps) | `p-route-1`, `t-cts-4` |
| Skew across both levels | <= 100 ps | 126.2 ps inside the routed partition alone (own check, placement parasitics) | `p-route-1` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.97%, VSS within 0.75%; top not measured | `p-route-1` |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | `runs/coverage-1.rst` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,166 and 31,119 after synthesis | `p-synth-1`, `t-repair-3` |

## What is closed and what is open

Closed: the partition's routing and GDS (no routing violation), the specification, interface and review table
(`doc/`), the reference model, the RTL of both levels (frozen at `8ca364c`), the benches of both levels (all runs
pass), mutants of both levels (top 27 of 30 and 16 of 20, partition 29 of 30 and 18 of 20), coverage of both
levels (in CI from RTL freeze on), the constraints of every mode with their early sign-off run, and the
partition's placement at 53% with positive setup slack in every mode.

Open:

- the top's setup after its clock tree (-615.4 ps), from the reset synchronizer and the partitions to the
  collector's free registers, and the tree itself, whose latency balancing delays every branch to the slowest
  one (`runs/t-cts-3.rst`, `runs/t-cts-4.rst`); a trunk with taps in each strip is the next step,
- the top's global route, whose overflow now lies along the spine (the input broadcast to all eight partitions
  and the collector's response lines, `runs/t-groute-3.rst`), then its routing, GDS and full sign-off run,
- the partition's routed setup (host read path) and fast-corner hold, slew behind the BIST select, clock slew,
  port skew and IR drop; the ECO that fixes the first four on estimates stops in detailed routing on a pin without
  access (`runs/p-eco-2.rst`),
- clock insertion and skew across both levels, which need the partition's own tree tightened as well,
- flat timing, the IR drop split and the top's scan shift simulation on routed netlists.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both levels, the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through clock tree, routing, GDS, views and pictures (`TOP_PARTITION=` builds the top against the partition's views as they stand) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
