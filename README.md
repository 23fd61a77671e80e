# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![palawan_thp, routed (t-route-4)](doc/images/palawan_thp.png)

`palawan_thp` after the detailed route of `t-route-4` with its rows filled (placement density map): 817.34 x
408.24 um, the eight partitions in two rows (north R0, south MX) around an 11.88 um spine and 10.42 um channels,
the top's units in the strips around them. The routed partition is in `doc/images/thp_partition.png` (run
`p-eco-4`): three coefficient macro pairs along the north edge, the load pair beside the datapath, 177.93 um
square.

## Targets and results

The design is **not signed off**. Both levels have a routed database, a GDS and a sign-off run in every mode:

- `thp_partition`, run `p-eco-4` (flow of commit `7bfc835`): `SIGNOFF OPEN`, 24 checks passed. Open are setup
  (-35.9 ps at SS on the host read path, 7 endpoints; hold met), slew at 9 pins, port skew at one register and
  VDD drop (0.98%).
- `palawan_thp`, run `t-route-4` (flow of commit `d3d6793`, RTL of `4080510`, against `p-eco-4`): the top's
  clock tree has a trunk of the flow's own along the strips and taps padded to one arrival, which took the
  register spread at SS from 211 ps to 77 ps and most hold buffers off the data paths. The detailed route
  converged to 45 violations in 25 iterations (81 minutes, against 502 after 3 h 56 min in `t-route-3`).
  `signoff run --record` ends `SIGNOFF FAIL` with 20 checks passed: setup -230.7 ps at SS (1,200 endpoints, in
  the collector), hold -17.5 ps at FF (16 endpoints), slew at 584 pins, port skew at one register, LVS 2 shorts,
  DRC 2 markers, the router's 45 violations, the partition abstract's M6 obstruction, and IR drop (VDD 2.63%
  against 2.25%, which had no pending entry and so reads as failed).

Commit `c222803` changes the collector again, with `t-place-10` and `t-place-11` as the reasons (the grant
estimate in each strip, a response register per partition, copies of the read select), fences its grant
registers at the strips' east ends and gives `apb_clk` the same trunk. On the placement of that RTL the top
reaches -118.7 ps at SS after the global route's repair (TNS -3,907 ps, against -182.7 ps and -25,600 ps for
`t-place-10`), hold -0.6 ps at FF (`runs/t-place-12.rst`); it has not been routed to the end. The table's top
figures come from `t-route-4`.

Bench, mutant and coverage figures: the CI run of `a45df6c` on the RTL of `4080510` (bench passes, mutants 27 of
30 and 16 of 20, coverage 100% of lines and branches); the RTL of `c222803` gives the same bench figures and the
same seven surviving mutants. SRAM path figures rest on the fakeram macros' typical-only Liberty and are
estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition -35.9 ps (7 endpoints); top -230.7 ps (1,200 endpoints); flat across both levels -230.0 ps | `p-eco-4`, `t-route-4` (sign-off), `make check-flat-timing` |
| Hold at SS and FF | >= 0 | partition +15.3 ps SS, +3.1 ps FF; top -7.5 ps SS, -17.5 ps FF; flat -23.7 ps SS, -17.5 ps FF | `p-eco-4`, `t-route-4` (sign-off), `make check-flat-timing` |
| Setup in `mbist` and `shift` | WNS >= 0 | `mbist` as `func` at both levels; `shift` met in the partition and at the top; flat `shift` setup +337.2 ps SS, +652.1 ps FF, hold -23.7 ps SS, -17.5 ps FF | `p-eco-4`, `t-route-4`, `make check-flat-timing` |
| Throughput | >= 201 Mtone/s | 221.7 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 43 | top bench `workload`, `burst`, `overlap` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,270; a planted stuck bit is reported in exactly its macro | top bench `mbist`, `mbist_fault` |
| Partition utilization | 53% | 53.2% placed, 55.5% routed | `p-eco-4` |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | `make check-floorplan-top` on `t-place-9` |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | `make check-floorplan-top` on `t-place-9` |
| SLVT share | <= 25% | partition 0.3%, top 5.2% | `make check-slvt` on `p-eco-4`, `t-route-4` |
| Every functional SRAM path | >= 25 ps setup slack | +170.8 ps in, +123.1 ps out (estimate) | `make check-sram-slack` on `p-eco-4` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 896 or 897; top **3 x 1,334 or 1,335** core flops (fails; 1,510 on the RTL of `c222803`) and 894 APB; shift simulation passes through all 52 chains of the routed top and the 6 of the partition | `make check-scan` on `p-eco-4`, `t-route-4`; `make check-floorplan-top` |
| Clock insertion | <= 600 ps | across both routed levels 687.2 ps at SS (fails), 462.3 ps at FF; partition alone 402.4 ps | `make check-clock` on `t-route-4` with `p-eco-4` |
| Skew across both levels | <= 100 ps | core_clk 201.8 ps SS, 120.5 ps FF; apb_clk 142.4 ps SS (this tree has no apb_clk trunk); 141.7 ps SS inside the partition alone | `make check-clock` on `t-route-4` with `p-eco-4` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.98%, VSS 0.68%; top VDD 2.63% (fails), VSS 1.23%; together VDD 3.61% (fails), VSS 1.90% | `p-eco-4`, `t-route-4` (sign-off), `make check-ir-split` |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | CI run of `a45df6c`; top again on `c222803` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,158 and 33,563 after synthesis; 56,226 and 54,086 (with the partitions) routed | `p-eco-4`, `t-route-4` |

## What is closed and what is open

Closed: both levels to GDS, the sign-off run on both in every mode with every miss listed in `signoff/pending`,
the partition's routing (no violation) and its timing within 36 ps, the specification, interface and review table
(`doc/`), the reference model, the RTL of both levels (frozen at `8ca364c`, later changes listed with their
reasons in the specification), the benches of both levels (all runs pass, at gate level too), mutants of both
levels, coverage of both levels (in CI), the constraints of every mode, scan shift through every chain of both
routed levels, SLVT share and SRAM path slack. The top's clock tree is the flow's own above the taps
(`runs/t-place-10.rst`): the port register skew is down to one register, and the detailed route converges.

Open:

- the top's core scan chains hold 1,334 or 1,335 flops (limit 1,200; 1,510 on the RTL of `c222803`): the RTL
  changes after the freeze (reset copies, grant copies, a third output queue entry, response registers) took the
  core flops from the 3,300 planned (review finding R5) to 4,003 and then 4,531, past the 3,600 that three
  chains hold. The collector's registers need a budget again, or the top a fifth chain, which changes the ports,
- the top's setup (-230.7 ps in `t-route-4`, in the collector): the RTL and fences of `c222803` reach -118.7 ps
  at global route (`t-place-12`), left in the north and south merge registers, whose select now comes from the
  grant registers at the strips' east ends, the peak engine's first stage and the spine register to the east
  partitions; hold at FF (-17.5 ps) and slew at 584 pins, for which the top has no repair stage on routed
  parasitics yet,
- the detailed route of `c222803`'s placement (`t-route-5`) converges much more slowly than `t-route-4`
  (1,901 violations after 13 iterations against 100, stopped there; `runs/t-route-5.rst`),
- the top's routing leftovers: 45 router violations, 2 LVS shorts, 2 DRC markers (`t-route-4`),
- VDD drop: the top's 2.63% at the clock tree's dummy loads in the south-west corner, and 3.61% across both
  levels,
- clock insertion and skew across both levels: the partition's own tree (141.7 ps of skew alone, its SRAM clock
  pins on an early branch) and the partition's pins 288 ps behind the top's port,
- the partition's last 35.9 ps of setup (a second ECO round on its new route), slew at 9 pins, port skew at one
  register and VDD drop (0.98%),
- the top is laid out with a copy of the partition's abstract without its M6 obstruction (the sign-off's macro
  check lists that difference),
- in `shift` both the flat check and the sign-off time the functional `D` pins of scan flops whose scan enable
  comes from `scan_en`; the cause has not been found,
- `make signoff` has not been run in one go from a clean checkout.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both levels, the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through clock tree, routing, GDS, views and pictures (`TOP_PARTITION=` builds the top against the partition's views as they stand; `PARTITION_VIEW_STAGE=8_groute` writes the partition's views from its global route into a folder of their own, so that the top can be laid out while the partition routes) |
| `make partition-eco` | timing repair on the routed partition, then every net routed again on its global-route guides (`flow/eco.tcl`); `partition-final` reads it |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
