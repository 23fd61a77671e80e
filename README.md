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

The design is **not signed off**. The figures come from the runs named in each line, on the commits that their
records give. The current RTL (commit `7a49dfb` and later) has been taken to global route at the top; the last
routed top has the RTL of `a2a763e`.

- `thp_partition`, run `p-eco-7` (`runs/p-eco-7.rst`, flow of `af092f7`): `SIGNOFF FAIL` on DRC alone (one
  V1.S.2 marker beside a clock gate copy). The final stage now scans the die for V1 cuts under 23 nm corner to
  corner and routes their nets again; on `p-eco-7` it found that marker's two vias and none after, and the
  sign-off DRC on the result has no judged marker (`runs/p-drc-1.rst`; only the DRC check was run on it). Setup +16.4 ps at SS, hold +14.1 ps at FF, port skew 14.1 ps, clock
  slew 37.4 ps, no slew pin over the limit, VDD drop 0.33% and VSS 0.74%, insertion 262.1 ps and skew 42.1 ps
  at SS from its clock pin (`make check-clock` on its layout). The run's other failures were pending rows with
  nothing left under them, which are now removed.
- `palawan_thp`, run `t-route-6` (`runs/t-route-6.rst`, RTL of `a2a763e`, against the views of `p-route-4`):
  detailed route with 251 router violations left after 25 iterations, setup -118.0 ps at SS (TNS -4,334 ps),
  hold -57.5 ps at SS and -38.0 ps at FF on the flow's extraction. The worst setup paths are the peak engine's
  quadrant sums (63 endpoints) and its request into the spine data gate. No sign-off run has been made on it.
- `palawan_thp`, run `t-place-18` (`runs/t-place-18.rst`, RTL of `7a49dfb`): with the enable registered after
  its synchronizer and four copies of the peak engine's multiples register, -19.5 ps at SS after the global
  route's repair (TNS -43 ps), hold +10.3 ps at FF, no overflow. Its detailed route (`t-route-7`) has not
  finished.
- The last top with a sign-off run is `t-route-4` on the older RTL (RTL of `4080510`): `SIGNOFF FAIL`, setup
  -230.7 ps at SS.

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
- the partition routes without a router violation and meets setup, hold, port skew, slew and IR drop at
  sign-off (`p-eco-7`),
- the top's spine trunk lands the eight partition clock pins within 2.4 ps of each other (`t-place-18`).

Bench, mutant and coverage figures: the sign-off function checks on `0bdf49d` (both levels pass design, bench and
mutants) and CI on `c75b225` (10 of 10 steps). SRAM path figures rest on the fakeram macros' typical-only
Liberty and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition +16.4 ps; top -118.0 ps (flow's extraction, 251 router violations left), -19.5 ps at global route on the current RTL; last top sign-off -230.7 ps | `p-eco-7` (sign-off); `t-route-6`; `t-place-18`; `t-route-4` (sign-off) |
| Hold at SS and FF | >= 0 | partition +23.9 ps SS, +14.1 ps FF; top -57.5 ps SS, -38.0 ps FF before its ECO | `p-eco-7` (sign-off); `t-route-6` |
| Setup in `mbist` and `shift` | WNS >= 0 | partition: `mbist` as `func`, `shift` +5.5 ns; top: `mbist` as `func` and `shift` met on `t-route-4` | `p-eco-7`, `t-route-4` (sign-off) |
| Throughput | >= 201 Mtone/s | 221.6 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 44 (45 for tone 0 after a symbol start) | top bench `workload`, `burst`, `overlap` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,330; a planted stuck bit and planted coupling faults are reported in exactly their macros | top bench `mbist`, `mbist_fault` |
| Partition utilization | 53% | 55.2% routed | `p-eco-7` |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | `make check-floorplan-top` on `t-place-9` |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | `make check-floorplan-top` on `t-place-9` |
| SLVT share | <= 25% | partition 0.0%; top 2.6% | `p-eco-7` (flow report); `t-route-6` (flow report) |
| Every functional SRAM path | >= 25 ps setup slack | +276.6 ps in, +206.2 ps out (estimate) | `make check-sram-slack` on `p-eco-7` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 901 or 902, shift simulation passes through all 6 (`p-eco-7`); top 3 x 1,147 core flops and 894 APB on the RTL of `a2a763e`, 3,520 core flops on the current RTL; the top's shift simulation last ran on `t-route-4` | `make check-scan` on `p-eco-7`; `make check-floorplan-top` on `t-place-14`; `make check-scan` on `t-route-4` |
| Clock insertion | <= 600 ps | partition alone 262.1 ps at SS; top registers 519.9 to 581.8 ps at SS after the tree, partition pins 245.1 to 247.5 ps (`t-place-18`); across both routed levels 687.2 ps on the last pair measured | `make check-clock` on `p-eco-7`; `t-place-15`, `t-place-18` (flow); `make check-clock` on `t-route-4` with `p-eco-4` |
| Skew across both levels | <= 100 ps | partition alone 42.1 ps SS, 54.5 ps FF; across both levels 201.8 ps on the last pair measured | `make check-clock` on `p-eco-7`; on `t-route-4` with `p-eco-4` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.33%, VSS 0.74%; top VDD 2.63% (fails) on `t-route-4`, 1.13% in a trial with the strips' straps | `p-eco-7` (sign-off); `t-route-4` (sign-off); `t-ir-1` |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | CI on `c75b225` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,244 and 32,673 after synthesis; partition 54,096 routed, top 45,876 routed on the RTL of `a2a763e` | `p-eco-7`, `t-place-18`, `t-route-6` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), with the collector review of the redesign; the
reference model; the RTL of both levels with every change after the freeze listed with its reason in the
specification; the benches of both levels, with the reset runs from a random start and better tests for the
first draw's surviving mutants; the top's flop budget and its four chains within 1,200 flops; the constraints of
every mode, with every timing exception listed with its endpoints (`doc/implementation.rst`, `make
check-exceptions`); the partition's timing, clocks, slew and IR drop at sign-off (`p-eco-7`); the hand-off target
(`make handoff`, with each view read back) and the scan and MBIST descriptions (`doc/scan.rst`,
`doc/mbist.rst`), proved on `p-eco-4` and `t-route-4`.

Open, by class:

- top timing: `t-route-6` is at -118.0 ps at SS with hold misses at SS and FF before its ECO; the current RTL
  (`t-place-18`) is at -19.5 ps at global route and has not been routed in detail (`t-route-7`), left at
  `tone_out_ready` into the output gates, one quadrant sum, and the round step into the spine data gate,
- top routing: 251 router violations after 25 iterations in `t-route-6` (162 shorts, 48 spacing, 174 on M3),
  203 of them in the west strip between y = 100 and 200 um, where the distributor and the peak engine sit; LVS
  and DRC of the redesigned top not run,
- the partition has no full sign-off run on the final layout with the V1 step (`p-drc-1` ran the DRC check only);
  the step's route takes 52 minutes at the partition and has not run at the top,
- clock insertion and skew across both levels: not yet measured on a routed pair of the redesign; the top's taps
  are balanced to the partition pins plus 300 ps, about 100 ps after the partitions' registers (195.9 ps behind
  their pin), because the taps behind clock gates reach 689 ps even from the hub (`runs/t-cts-7.rst`),
- VDD drop at the top and across both levels (2.63% and 3.61% on `t-route-4`; 1.13% in the `t-ir-1` trial),
- the top is laid out with a copy of the partition's abstract without its M6 obstruction, because of the global
  router's behaviour (`runs/t-groute-10.rst`),
- the partition's mutant 3 survives and changes no output for any input (argument in `tests/cases/README.rst`),
- in `shift` both the flat check and the sign-off time the functional `D` pins of scan flops whose scan enable
  comes from `scan_en`; the cause has not been found,
- `make signoff` has not been run in one go from a clean checkout, and no release has been made; the partition
  budget tables from a release run and the implementation document's first-pass clocking and macro figures
  remain.

## Use

The project needs the installed sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both levels, the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through clock tree, routing, GDS, views and pictures (`TOP_PARTITION=` builds the top against the partition's views as they stand; `PARTITION_VIEW_STAGE=8_groute` writes the partition's views from its global route into a folder of their own, so that the top can be laid out while the partition routes) |
| `make top-eco` | the top's ECO on its routed database: slew and capacitance repair, setup at SS and hold at FF on the routed parasitics, then every signal net routed again on its guides (`flow/palawan_thp/eco.tcl`, `eco_route.tcl`) |
| `make partition-eco` | timing repair on the routed partition, then every net routed again on its global-route guides (`flow/eco.tcl`); `partition-final` reads it |
| `make handoff` | each level's views from its final database (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode, scan description), each read back by the tool that uses it |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst`, `doc/scan.rst`, `doc/mbist.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
