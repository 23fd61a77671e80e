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

The design is **not signed off**. The figures below come from commit `60d1f5e` and the runs it names.

- `thp_partition` on the redesigned RTL, run `p-eco-7` (`runs/p-eco-7.rst`): `SIGNOFF FAIL` with one check left,
  DRC (one V1.S.2 marker beside a clock gate copy). Setup +16.4 ps at SS, hold +14.1 ps at FF, port skew 14.1 ps,
  clock slew 37.4 ps, no slew pin over the limit, VDD drop 0.33% and VSS 0.74%. The other failures of that run are
  pending rows that had nothing left under them and are now removed.
- `palawan_thp` on the redesigned RTL, run `t-place-15` (`runs/t-place-15.rst`): placed with the spine trunk and
  routed globally, -43.8 ps at SS after the global route's repair (TNS -390 ps), hold -24.4 ps at SS and -15.0 ps
  at FF, top register insertion 519.9 to 581.8 ps at SS; its detailed route (`t-route-6`) is in progress. The
  last signed-off top is `t-route-4` on the older RTL (RTL of `4080510`): `SIGNOFF FAIL`, setup -230.7 ps at SS.

The redesign makes every transfer between columns register to register, one partition pitch a cycle: a conveyor
of one register a column along the north strip, which both rows' output links reach on M7 from the spine edge,
with acknowledge and drop of every item from the east end, so that a stalled output leaves the results in the
partitions; spine stages for columns 2 and 3; a register for each hop on credits, resets, the BIST broadcast and
the peak reports; host responses on the conveyor, between tones. It was reviewed before the RTL was written
(`doc/design_review.rst`, collector review). On it:

- both benches pass every run: block latency 44 cycles for column 0 and 43 for the others, 45 for tone 0 after a
  symbol start, 221.6 Mtone/s, MBIST 5,330 cycles (`make tb`); CI passes on the branch (10 of 10 steps),
- the top's core flops are 3,441 and its chains 3 x 1,147 core flops and 894 APB flops, within 1,200
  (`make check-floorplan-top` on the placement of `t-place-14`); 32,414 cells after synthesis against 34,000,
- the partition with its output link on the spine edge reaches +17.6 ps at SS after the global route's repair,
  177.93 um square (`runs/p-groute-2.rst`),
- the top's first placement of it overflowed at the spine's west end, where placement had piled spine stage 0
  (`runs/t-place-13.rst`). With the stage registers placed beside their pins (`runs/t-place-14.rst`) the global
  route overflows on 12 gcell edges, and setup after its repair is -64.6 ps at SS (TNS -503 ps), left only at the
  ports and in the west strip, against -118.7 ps and -3,907 ps for the older RTL at the same stage
  (`t-place-12`); hold at FF -17.7 ps.

The physical scripts for the rest of the closure were proven on the last routed databases and have not yet run
on the redesigned RTL:

- the partition's clock tree with its clock gates at the leaves and the SRAM clock pins on branches of their own
  (`runs/p-cts-1.rst`): registers 190.4 to 227.2 ps at SS from its clock pin, SRAM pins 199.4 to 208.0 ps, skew
  36.8 ps, against 249.8 to 353.5 ps and 103.7 ps before, and a static VDD drop estimate of 0.27% with M5 straps
  in the gaps between the coefficient pairs (0.99% before),
- the top's core_clk trunk from the clock pin to a hub at the spine's centre and an H along the spine, the same
  buffers and wire to every partition pin, and the top's taps at the tree's nodes (`runs/t-cts-6.rst`): on the
  placement of `t-route-4` at global route, insertion 599.3 ps at SS (685.3 before), the partition pins within 2
  ps, apb_clk skew 58.0 ps (179.0), 186 delay cells (470),
- a top ECO stage on the routed database, `make top-eco` (`runs/t-eco-2.rst`): on `t-route-4` slew pins at SS
  584 to 18, hold at FF -17.5 ps to -1.7 ps, router violations 45 to 14,
- VDD straps at the inner edges of the west and east strips (`runs/t-ir-1.rst`): `t-route-4`'s worst VDD drop
  2.63% reads 1.13% in a trial on that layout,
- the partition's M6 obstruction: the global router takes a block's obstruction as a blockage of the layer above
  as well, and no setting avoids it (`runs/t-groute-10.rst`), so the top still reads a copy of the abstract
  without it.

Bench, mutant and coverage figures of the older RTL: the CI run of `a45df6c` (mutants 27 of 30 and 16 of 20,
coverage 100% of lines and branches). SRAM path figures rest on the fakeram macros' typical-only Liberty and are
estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition -35.9 ps (7 endpoints); top -230.7 ps (1,200 endpoints); flat across both levels -230.0 ps | `p-eco-4`, `t-route-4` (sign-off), `make check-flat-timing` |
| Hold at SS and FF | >= 0 | partition +15.3 ps SS, +3.1 ps FF; top -7.5 ps SS, -17.5 ps FF; flat -23.7 ps SS, -17.5 ps FF | `p-eco-4`, `t-route-4` (sign-off), `make check-flat-timing` |
| Setup in `mbist` and `shift` | WNS >= 0 | `mbist` as `func` at both levels; `shift` met in the partition and at the top; flat `shift` setup +337.2 ps SS, +652.1 ps FF, hold -23.7 ps SS, -17.5 ps FF | `p-eco-4`, `t-route-4`, `make check-flat-timing` |
| Throughput | >= 201 Mtone/s | 221.6 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 44 (45 for tone 0 after a symbol start) on the conveyor RTL; 43 on the older RTL | top bench `workload`, `burst`, `overlap` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,330; a planted stuck bit is reported in exactly its macro | top bench `mbist`, `mbist_fault` |
| Partition utilization | 53% | 53.2% placed, 55.5% routed | `p-eco-4` |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | `make check-floorplan-top` on `t-place-9` |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | `make check-floorplan-top` on `t-place-9` |
| SLVT share | <= 25% | partition 0.3%, top 5.2% | `make check-slvt` on `p-eco-4`, `t-route-4` |
| Every functional SRAM path | >= 25 ps setup slack | +170.8 ps in, +123.1 ps out (estimate) | `make check-sram-slack` on `p-eco-4` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 896 or 897 (`p-eco-4`); top 3 x 1,147 core flops and 894 APB on the conveyor RTL; shift simulation passes through all 52 chains of the routed `t-route-4` and the 6 of `p-eco-4` | `make check-floorplan-top` on `t-place-14`; `make check-scan` on `p-eco-4`, `t-route-4` |
| Clock insertion | <= 600 ps | across both routed levels 687.2 ps at SS (fails), 462.3 ps at FF; partition alone 402.4 ps | `make check-clock` on `t-route-4` with `p-eco-4` |
| Skew across both levels | <= 100 ps | core_clk 201.8 ps SS, 120.5 ps FF; apb_clk 142.4 ps SS (this tree has no apb_clk trunk); 141.7 ps SS inside the partition alone | `make check-clock` on `t-route-4` with `p-eco-4` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.98%, VSS 0.68%; top VDD 2.63% (fails), VSS 1.23%; together VDD 3.61% (fails), VSS 1.90% | `p-eco-4`, `t-route-4` (sign-off), `make check-ir-split` |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | CI run of `a45df6c`; top again on `c222803` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,158 and 33,563 after synthesis; 56,226 and 54,086 (with the partitions) routed | `p-eco-4`, `t-route-4` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), with the collector review of the redesign; the
reference model; the RTL of both levels with every change after the freeze listed with its reason in the
specification; the benches of both levels on the redesigned RTL; the top's flop budget and its four chains
within 1,200 flops; the constraints of every mode, with the held-data crossings of the redesign bounded; scan
shift through every chain, SLVT share and SRAM path slack on the last routed pair; the hand-off target
(`make handoff`, with each view read back) and the scan and MBIST descriptions (`doc/scan.rst`,
`doc/mbist.rst`), proved on `p-eco-4` and `t-route-4`.

Open:

- the redesigned top has been placed and routed globally only (`t-place-13` to `t-place-16`); it has no
  detailed route, GDS or sign-off run yet, and the routed top figures of the table are those of the older RTL,
- the partition's one DRC marker (V1.S.2 beside a clock gate copy, `runs/p-eco-7.rst`); its views changed by up
  to 6.3 ps from those of `p-route-4`, against which the top of `t-place-15` was laid out,
- clock insertion and skew across both levels (687.2 ps and 201.8 ps at SS on `t-route-4`), VDD drop at the top
  (2.63%) and across both levels (3.61%), hold at FF and slew: the new tree, trunk, grid and ECO stage above have
  not yet run together on one routed pair,
- the top is laid out with a copy of the partition's abstract without its M6 obstruction, because of the global
  router's behaviour (`runs/t-groute-10.rst`),
- of the mutants drawn on the redesigned RTL, only the partition's mutant 3 survives, and it changes no output
  for any input (argument in `tests/cases/README.rst`); the other six survivors of the first draw now fail the
  benches (`peak`, `reserved`, `mbist_fault`),
- in `shift` both the flat check and the sign-off time the functional `D` pins of scan flops whose scan enable
  comes from `scan_en`; the cause has not been found,
- `make signoff` has not been run in one go from a clean checkout, and no release has been made.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both levels, the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through clock tree, routing, GDS, views and pictures (`TOP_PARTITION=` builds the top against the partition's views as they stand; `PARTITION_VIEW_STAGE=8_groute` writes the partition's views from its global route into a folder of their own, so that the top can be laid out while the partition routes) |
| `make top-eco` | the top's ECO on its routed database: slew and capacitance repair, setup at SS and hold at FF on the routed parasitics, then the detailed route of the changed nets (`flow/palawan_thp/eco.tcl`) |
| `make partition-eco` | timing repair on the routed partition, then every net routed again on its global-route guides (`flow/eco.tcl`); `partition-final` reads it |
| `make handoff` | each level's views from its final database (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode, scan description), each read back by the tool that uses it |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst`, `doc/scan.rst`, `doc/mbist.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
