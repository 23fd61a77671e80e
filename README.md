# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![palawan_thp, routed (t-eco-10)](doc/images/palawan_thp.png)

`palawan_thp` after the final stage of `t-eco-10` with its rows filled (placement density map): 817.34 x 408.24
um, the eight partitions in two rows (north R0, south MX) around an 11.88 um spine and 10.42 um channels, the
top's units in the strips around them. The routed partition is in `doc/images/thp_partition.png` (run
`p-eco-4`): three coefficient macro pairs along the north edge, the load pair beside the datapath, 177.93 um
square.

## Targets and results

The design is **not signed off**: the partition is, the top is not. The figures come from the runs named in each
line, on the commits that their records give; this README's figures are those of the runs up to `t-eco-10` and
its sign-off run `t-signoff-1`, whose stages ran on the flow of commit `9b70822`.

- `thp_partition`, run `p-signoff-1` (`runs/p-signoff-1.rst`): **SIGNOFF PASS** on the final layout of
  `p-drc-1` (RTL of `7a49dfb`, flow of `a2c8a17`). Setup +15.3 ps at SS, hold +15.0 ps at FF and +22.8 ps at SS,
  port skew 14.2 ps, clock slew 37.4 ps, no pin over the slew limit, VDD drop 0.330% and VSS 0.740%, no judged
  DRC marker. On the same layout `make check-clock` gives 262.1 ps insertion and 42.1 ps skew at SS from the
  partition's clock pin, the SRAM paths keep at least 206.1 ps (estimate), and the shift simulation passes
  through all six chains.
- `palawan_thp`, run `t-eco-10` (`runs/t-eco-10.rst`, RTL of `7a49dfb`, views of `p-eco-7`): placed with each
  conveyor item register at its links (`t-place-21`), routed (`t-route-10`, -29.4 ps), then two ECO rounds on the
  routed parasitics. On the flow's extraction: setup +9.0 ps at SS, hold +25.8 ps at SS and -7.1 ps at FF (TNS
  -13.8 ps), 46 pins over the slew or capacitance limit at SS, 25 router violations, 23 of them at the corner of
  `u_part4` where the west strip meets the spine. Its sign-off run `t-signoff-1` (`runs/t-signoff-1.rst`):
  `SIGNOFF FAIL`, with setup +9.0 ps at SS in `func` and `mbist` and +351.1 ps in `shift`, hold -7.1 ps at FF at
  2 endpoints, 46 pins over the slew limit, port skew 22.8 ps and clock slew 53.2 ps (both pass), VDD drop 1.647%
  and VSS 1.566% (pass), 5 LVS shorts, 12 DRC markers (M6.AUX.3) and the router's shorts at the corner of
  `u_part4`, and the abstract copy (macros). The failed `ir` and `clocks` are stale pending rows, now removed, and
  `record` fails because the run was made without `--record`.
- The top's clock taps are balanced again by the ECO on the routed parasitics: the taps that came early got delay
  buffers, and the top's core taps arrive at 421.8 to 495.8 ps at SS routed against a target of 432.8 ps (the
  partitions' routed pins at 229.4 to 245.1 ps plus their registers' 195.9 ps). Column 0's largest north strip
  taps come late and cannot be helped that way. Across both levels (`scripts/check_clock.sh` on the flow's
  extraction of `t-eco-10` with `p-signoff-1`), insertion is 497.6 ps at SS and 389.1 ps at FF in every mode, and
  the skew 100.6 ps at SS and 110.8 ps at FF (at most 100), both times with the late end at a register of
  `tap_north_0`; `apb_clk` skew is 23.1 ps at SS (100.3 ps on `t-eco-9`).
- The top's previous sign-off run, on `t-route-4` with the older RTL (RTL of `4080510`), had setup at -230.7 ps at SS.

The redesign makes every transfer between columns register to register, one partition pitch a cycle: a conveyor
of one register a column along the north strip, which both rows' output links reach on M7 from the spine edge,
with acknowledge and drop of every item from the east end, so that a stalled output leaves the results in the
partitions; spine stages for columns 2 and 3; a register for each hop on credits, resets, the BIST broadcast and
the peak reports; host responses on the conveyor, between tones. It was reviewed before the RTL was written
(`doc/design_review.rst`, collector review). On it:

- both benches pass every run: block latency 44 cycles for column 0 and 43 for the others, 45 for tone 0 after a
  symbol start, 221.6 Mtone/s, MBIST 5,330 cycles (`make tb`); the reset runs start from random registers and
  memory words and sweep each reset over the enable crossings and the CLEARING sequence, and the MBIST fault run
  plants coupling faults in 32 macros a run,
- of the mutants drawn on the current RTL only the partition's mutant 3 survives, and it changes no output for
  any input (`tests/cases/README.rst`),
- the top's core flops are 3,520 after the timing fixes (three core chains of 1,173 or 1,174 flops by the
  specification's count, one APB chain of 894), 32,673 cells after synthesis against 34,000,
- the partition is signed off (`p-signoff-1`),
- the top's spine trunk lands the eight partition clock pins within 1.8 ps of each other (`t-place-19`).

Bench, mutant and coverage figures: the sign-off function checks on `0bdf49d` (both levels pass design, bench and
mutants) and CI on `c75b225` (10 of 10 steps). SRAM path figures rest on the fakeram macros' typical-only
Liberty and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition +15.3 ps; top +9.0 ps | `p-signoff-1`; `t-signoff-1` |
| Hold at SS and FF | >= 0 | partition +22.8 ps SS, +15.0 ps FF; top +24.8 ps SS, -7.1 ps FF at 2 endpoints (scan hops in column 0's conveyor) | `p-signoff-1`; `t-signoff-1` |
| Setup in `mbist` and `shift` | WNS >= 0 | partition: `mbist` as `func`, `shift` +5.5 ns; top: `mbist` +9.0 ps, `shift` +351.1 ps | `p-signoff-1`, `t-signoff-1` |
| Throughput | >= 201 Mtone/s | 221.6 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 44 (45 for tone 0 after a symbol start) | top bench `workload`, `burst`, `overlap` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,330; a planted stuck bit and planted coupling faults are reported in exactly their macros | top bench `drain`, `mbist_fault` |
| Partition utilization | 53% | 55.2% routed | `p-eco-7` (the layout of `p-signoff-1` before its V1 step) |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | `make check-floorplan-top` on `t-place-9` |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | `make check-floorplan-top` on `t-place-9` |
| SLVT share | <= 25% | partition 0.0%; top 1.8% | `p-eco-7` (flow report); `t-eco-10` (flow report) |
| Every functional SRAM path | >= 25 ps setup slack | +276.7 ps in, +206.1 ps out (estimate) | `make check-sram-slack` on `p-signoff-1` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 901 or 902, shift simulation passes through all 6; top 1,173, 1,173 and 1,174 core flops and 894 APB flops, shift simulation of the top passes through all 52 chains (the top's 4 and the partitions' 48) | `make check-scan` on `p-signoff-1`; `make check-scan` on `t-eco-10` |
| Clock insertion | <= 600 ps | partition alone 262.1 ps at SS; across both routed levels 497.6 ps at SS and 389.1 ps at FF in `func`, `mbist` and `shift` (flow's extraction of the top) | `make check-clock` on `p-signoff-1`; `scripts/check_clock.sh` on `t-eco-10` with `p-signoff-1` |
| Skew across both levels | <= 100 ps | partition alone 42.1 ps SS, 54.5 ps FF; across both levels 100.6 ps SS and 110.8 ps FF in every mode (fails; 181.5 ps SS on `t-eco-9`), the late end a conveyor register of column 0 behind `tap_north_0`; `apb_clk` 23.1 ps SS, 29.1 ps FF | `make check-clock` on `p-signoff-1`; `scripts/check_clock.sh` on `t-eco-10` with `p-signoff-1` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.330%, VSS 0.740%; top VDD 1.647%, VSS 1.566%; together VDD 1.977%, VSS 2.306% | `p-signoff-1`; `t-signoff-1`; `make check-ir-split` on both |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | CI on `c75b225` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,244 and 32,673 after synthesis; partition 54,096 routed, top 49,552 routed | `p-eco-7`, `t-place-18`, `t-eco-10` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), with the collector review of the redesign; the
reference model; the RTL of both levels with every change after the freeze listed with its reason in the
specification; the benches of both levels, with the reset runs from a random start and better tests for the
first draw's surviving mutants; the top's flop budget and its four chains within 1,200 flops; the constraints of
every mode, with every timing exception listed with its endpoints (`doc/implementation.rst`, `make
check-exceptions`); the partition, signed off (`p-signoff-1`); the hand-off target (`make handoff`, with each
view read back) and the scan and MBIST descriptions (`doc/scan.rst`, `doc/mbist.rst`), proved on `p-eco-4` and
`t-route-4`.

Open, by class:

- top timing: hold at FF misses by 7.1 ps at 2 endpoints, scan hops between neighbouring item registers of column
  0's conveyor, and 46 pins are over the slew limit at SS (`t-signoff-1`); setup passes by 9.0 ps,
- top routing, LVS and DRC: 5 LVS shorts, 12 M6.AUX.3 markers and 23 of the router's 25 violations lie where the
  west strip meets the spine at the corner of `u_part4`, where the distributor's nets reach the spine beside the
  partition's corner pins and the router's M6 meets the top's M6 obstruction over the partition,
- sign-off record: `runs/signoff.csv` holds `t-route-4`'s figures, since `t-signoff-1` was run without
  `--record`,
- clock skew across both levels: 100.6 ps at SS and 110.8 ps at FF on `t-eco-10` (181.5 ps at SS on `t-eco-9`).
  The top's core taps arrive at 421.8 to 495.8 ps routed against a target of 432.8 ps; column 0's largest north
  strip tap (495.8 ps) sets the late end, which delay buffers cannot mend. The ECO now takes the builder's first
  buffer out below such a tap; that change has run only on a repair of `t-eco-10` that was not routed,
- the top is laid out with a copy of the partition's abstract without its M6 obstruction, because of the global
  router's behaviour (`runs/t-groute-10.rst`); the top's runs read the views of `p-eco-7`, whose layout differs
  from the signed-off one by the two vias that the V1 step moved,
- the partition's mutant 3 survives and changes no output for any input (argument in `tests/cases/README.rst`),
- in `shift` both the flat check and the sign-off time the functional `D` pins of scan flops whose scan enable
  comes from `scan_en`, because the SDFHx1 Liberty gives pin D a setup and hold arc with no condition beside
  the two conditioned on `!SE`; the checks are pessimistic there,
- the partition's scan budgets in `shift` (4,000 ps, as the top's own scan ports) leave the top no time for its
  wire to the partition; flat timing passes by more than 5 ns at the 10 ns shift clock (`doc/integration.rst`,
  Partition budgets),
- `make signoff` has not been run in one go from a clean checkout, and no release has been made; the partition
  budget tables carry the figures of `t-eco-9` with `p-signoff-1` until a release run.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both levels, the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through clock tree, routing, GDS, views and pictures (`TOP_PARTITION=` builds the top against the partition's views as they stand; `PARTITION_VIEW_STAGE=8_groute` writes the partition's views from its global route into a folder of their own, so that the top can be laid out while the partition routes) |
| `make top-eco`, `make top-eco2` | the top's two ECO rounds on its routed database: the clock taps balanced on the routed parasitics, slew and capacitance repair, setup at SS and hold at FF, then a route that keeps every other wire after at most 300 changed cells and lays every signal wire again on its guides after more (`flow/palawan_thp/eco.tcl`, `eco_route.tcl`, `eco2.tcl`); `top-final` reads the second round |
| `make partition-eco` | timing repair on the routed partition, then every net routed again on its global-route guides (`flow/eco.tcl`); `partition-final` reads it |
| `make handoff` | each level's views from its final database (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode, scan description), each read back by the tool that uses it |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst`, `doc/scan.rst`, `doc/mbist.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
