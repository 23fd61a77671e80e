# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![thp_partition after placement and timing repair](doc/images/thp_partition.png)

`thp_partition` after placement and timing repair (run `p-repair-1`): three coefficient macro pairs along the north
edge, the load pair beside the datapath in the south half, 177.9 um square at 53% utilization. The top
(`doc/images/palawan_thp.png`, run `t-repair-1`) holds the eight partitions in two rows, north R0 and south MX,
on an 813.9 x 406.6 um die.

## Targets and results

The design is **not signed off**. Both levels have been synthesized and placed. No clock tree, routing, GDS or
sign-off timing exists yet. The flow and bench figures come from the runs named in
`runs/`, made on the RTL of commit `dc0d45d`. SRAM path figures rest on the fakeram macros' typical-only Liberty and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition +12.3 ps, top -267.9 ps (placement and repair, ideal clock) | `p-repair-2`, `t-repair-1` |
| Hold at SS and FF | >= 0 | not measured | |
| Throughput | >= 201 Mtone/s | 221.7 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 43 | top bench `+test=workload`, `+test=burst` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,270 (from the CMD write to BUSY low) | top bench `+test=mbist` |
| Partition utilization | 53% | 53.1% | `p-repair-2` |
| Channels between partitions | <= 12 um | 10.1 um x, 10.3 um y | `t-place-1` floorplan |
| Top outline | twice as wide as tall | 813.9 x 406.6 um | `t-place-1` |
| SLVT share | <= 25% | 0% partition, 4.5% top | `p-repair-2`, `t-repair-1` |
| Every functional SRAM path | >= 25 ps setup slack | +144.4 in, +233.2 out (estimate, BIST paths included) | `p-repair-2` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 896 or 897 | `p-repair-1` (stitched, not yet shifted) |
| Clock insertion, skew | <= 600 ps, <= 100 ps | not measured (no tree) | |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | not measured | |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,166 and 29,904 after synthesis | `p-synth-1`, `t-synth-1` |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference model, the RTL of both levels, the
benches of both levels (all runs pass), the partition's mutants, the constraints of every mode with their early
sign-off run, and the partition's placement at 53% with positive setup slack.

Open, listed in `signoff/pending` where the sign-off command judges it:

- the top's placed timing (-267.9 ps after repair, causes in `runs/t-place-1.rst`),
- the top's mutants (25 of 30 and 13 of 20 caught, `runs/mutants-top-1.rst`),
- clock trees, routing, GDS, hand-off views and every layout, timing and deck check of both levels,
- flat timing, clock insertion and skew, IR drop and the scan shift simulation on stitched netlists,
- coverage, which starts at RTL freeze.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench and mutants of both levels, the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through timing repair, views and pictures |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
