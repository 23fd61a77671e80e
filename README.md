# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![palawan_thp, routed (t-eco-10)](doc/images/palawan_thp.png)

`palawan_thp` after the final stage of `t-eco-10` (RTL of `7a49dfb`, before the drain and grant changes) with its
rows filled (placement density map): 817.34 x 408.24 um, the eight partitions in two rows (north R0, south MX)
around an 11.88 um spine and 10.42 um channels, the top's units in the strips around them. The current layout
(`t-route-11`) has the same floorplan. The routed partition of `p-signoff-2` is in `doc/images/thp_partition.png`:
three coefficient macro pairs along the north edge, the load pair beside the datapath, 177.93 um square.

## Targets and results

The design is **not signed off**: the partition is (`p-signoff-2`), the top is not. This README's figures come
from commit `3e008f6` and the runs named in each line. Since `t-eco-10` the RTL has two fixes (the enable drain
and one grant a collector slot, `runs/drain-1.rst`), the partition has a 750 ps budget on `coll_valid` and
`coll_resp`, and the top's port budgets count from the mean of both levels' registers with a 25 ps level margin.
Both levels were laid out again on them: the partition to its sign-off, the top to its detailed route
(`t-route-11`), whose ECO rounds were still running when these figures were written. Figures of the top's older
layout (`t-eco-10`, `t-signoff-1`, RTL of `7a49dfb`) are named as such.

- `thp_partition`, run `p-signoff-2` (`runs/p-signoff-2.rst`): **SIGNOFF PASS** on commit `043969c`. Setup
  +21.6 ps at SS, hold +13.8 ps at FF and +13.0 ps at SS, port skew 10.0 ps, clock slew 52.4 ps, no pin over the
  slew limit, VDD drop 0.317% and VSS 0.639%, no DRC marker. `make check-clock` gives 260.7 ps insertion and
  44.3 ps skew at SS from the partition's clock pin, every SRAM path keeps at least 231.7 ps (estimate), and the
  shift simulation passes through all six chains.
- `palawan_thp`, run `t-route-11` (`runs/t-route-11.rst`, views of `p-signoff-2`'s global route): routed with
  setup -56.4 ps at SS (TNS -1,916 ps, peak engine into spine stage 0), hold -16.6 ps at FF, 184 pins over the
  slew or capacitance limit and 64 router violations, 62 of them where the west strip meets the spine. Its first
  ECO round's repair reads +15.5 ps setup and +5.2 ps hold at FF on its own estimate (463 cells). Not yet
  measured on this layout: the ECO's routed result, sign-off, flat timing, the clock across both levels, IR drop
  and the top's shift simulation.
- The top's older layout `t-eco-10` and its sign-off run `t-signoff-1` (RTL of `7a49dfb`): setup +9.0 ps, hold
  -7.1 ps at FF at 2 endpoints, 46 slew pins, 5 LVS shorts and 12 M6.AUX.3 markers at the same corner, skew
  across both levels 100.6 ps at SS, VDD 1.647% and VSS 1.566%; flat timing in `func` missed hold at FF by 10.3 ps
  on the tone inputs, against the mean of both levels' registers.

The redesign makes every transfer between columns register to register, one partition pitch a cycle: a conveyor
of one register a column along the north strip, which both rows' output links reach on M7 from the spine edge,
with the acknowledge or drop of every tone from the east end, so that a stalled output leaves the results in the
partitions; spine stages for columns 2 and 3; a register for each hop on credits, resets, the BIST broadcast and
the peak reports; host responses on the conveyor, between tones. Each column grants its slot to one partition at
a time. It was reviewed before the RTL was written (`doc/design_review.rst`, collector review, with the later
findings C10 and C11). On the current RTL:

- both benches pass every run (12 top runs, 7 partition runs): block latency 44 cycles for column 0 and 43 for
  the others, 45 for tone 0 after a symbol start and at most 45 for tones in interleaved order among replays and
  out-of-order tones, 221.6 Mtone/s, MBIST 5,330 cycles (`make tb`); the `drain` run disables the block in a
  full-rate stream and issues MBIST or polls STATUS at once; the reset runs start from random registers and
  memory words,
- of the top's 51 mutants drawn on `ec3e8b8` none survives (one proved equivalent); the partition's mutant 3 of
  an earlier draw survives and changes no output for any input (`tests/cases/README.rst`),
- the top's core flops are 3,510 (three core chains of 1,170 by the specification's count, one APB chain of
  894), 4,404 scan flops in the synthesized top,
- CI (`.ci/run` from a clean clone, empty HOME) passes 10 of 10 steps on `3e008f6`.

SRAM path figures rest on the fakeram macros' typical-only Liberty and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition +21.6 ps; top -56.4 ps routed before its ECO (fails; +9.0 ps on the older `t-eco-10`) | `p-signoff-2`; `t-route-11` (flow's extraction) |
| Hold at SS and FF | >= 0 | partition +13.0 ps SS, +13.8 ps FF; top +8.6 ps SS, -16.6 ps FF routed before its ECO (fails) | `p-signoff-2`; `t-route-11` |
| Setup in `mbist` and `shift` | WNS >= 0 | partition: `mbist` as `func`, `shift` +5.52 ns; top: not measured on `t-route-11` | `p-signoff-2` |
| Flat timing, both levels, `func` | setup and hold >= 0 at SS and FF | not run on the current layouts; on `t-signoff-1` with `p-signoff-1`: setup +8.1 ps SS, hold +16.9 ps SS, hold -10.3 ps FF on the tone inputs (fails) | `make check-flat-timing` |
| Flat timing, both levels, `mbist` | setup and hold >= 0 at SS and FF | not run | `make check-flat-timing` |
| Flat timing, both levels, `shift` | setup and hold >= 0 at SS and FF | not run | `make check-flat-timing` |
| Throughput | >= 201 Mtone/s | 221.6 Mtone/s | top bench `workload` |
| Block latency | <= 46 cycles | 44 (45 for tone 0 after a symbol start, at most 45 in interleaved order among replays and out-of-order tones) | top bench `workload`, `burst`, `overlap`, `drain` |
| Partition latency | <= 39 cycles | 37 | partition bench `workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,330; a planted stuck bit and planted coupling faults are reported in exactly their macros | top bench `drain`, `mbist_fault` |
| Partition utilization | 53% | 55.2% routed | `p-signoff-2` (flow report) |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | `make check-floorplan-top` on `t-place-9` (same floorplan) |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | `make check-floorplan-top` on `t-place-9` (same floorplan) |
| SLVT share | <= 25% | partition 0.0%; top 1.6% | `p-signoff-2`, `t-route-11` (flow reports) |
| Every functional SRAM path | >= 25 ps setup slack | at least +231.7 ps (estimate) | `make check-sram-slack` on `p-signoff-2` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 901 or 902, shift simulation passes through all 6; top 1,170 core flops a chain and 894 APB flops by count; the top's shift simulation not run on `t-route-11` (all 52 chains passed on `t-eco-10`) | `check_scan.sh` on `p-signoff-2`; specification's count |
| Clock insertion | <= 600 ps | partition alone 260.7 ps at SS; across both levels not measured on the current layouts (497.6 ps SS on `t-eco-10`) | `make check-clock` on `p-signoff-2` |
| Skew across both levels | <= 100 ps | partition alone 44.3 ps SS, 59.3 ps FF; across both levels not measured on the current layouts (100.6 ps SS, 110.8 ps FF on `t-eco-10`, fails) | `make check-clock` on `p-signoff-2` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.317%, VSS 0.639%; top not measured on `t-route-11` (VDD 1.647%, VSS 1.566% on `t-signoff-1`) | `p-signoff-2`; `t-signoff-1` |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | `signoff --only` on `ec3e8b8` (top), `p-signoff-2` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,244 and 32,661 after synthesis; partition 54,084 routed, top 49,232 routed before its ECO | `p-signoff-2`, `t-route-11` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), with the collector review of the redesign and
its later findings; the reference model; the RTL of both levels with every change after the freeze listed with
its reason in the specification; the benches of both levels, with the reset runs from a random start, the drain
and collide traffic, and better tests for the first draw's surviving mutants; the top's flop budget and its four
chains within 1,200 flops; the constraints of every mode, with every timing exception listed with its endpoints
(`doc/implementation.rst`, `make check-exceptions`) and one port reference for both levels; the partition, signed
off (`p-signoff-2`); the hand-off target (`make handoff`, with each view read back) and the scan and MBIST
descriptions (`doc/scan.rst`, `doc/mbist.rst`), proved on `p-eco-4` and `t-route-4`.

Open, by class:

- top layout on the current RTL: `t-route-11` is routed; its two ECO rounds, final stage, sign-off with
  `--record`, the flat timing of both levels in `func`, `mbist` and `shift`, the clock across both levels, IR drop
  and the top's shift simulation are still to be run or recorded,
- top timing: setup -56.4 ps and hold -16.6 ps at FF on the detailed route before the ECO (the older layout
  closed setup and left hold -7.1 ps at FF after two ECO rounds),
- top routing, LVS and DRC: 62 of the 64 router violations of `t-route-11` lie where the west strip meets the
  spine, at the corners of `u_part4` and `u_part0`, on the distributor's nets; the older layout left 5 LVS
  shorts and 12 M6.AUX.3 markers there. A floorplan or routing change at the mouth is needed,
- flat timing: hold at FF on the tone inputs missed by 10.3 ps on `t-signoff-1` against the mean of both levels;
  the top's constraints now tighten the core port budgets by 25 ps for it, not yet measured flat,
- clock skew across both levels: 100.6 ps at SS and 110.8 ps at FF on `t-eco-10`; the ECO's bypass of a late
  tap's first buffer ran on `t-route-11` (three taps) and is not yet measured routed,
- the top is laid out with a copy of the partition's abstract without its M6 obstruction, because of the global
  router's behaviour (`runs/t-groute-10.rst`), and with the views of the partition's global route, whose
  registers lie 201.6 ps behind the clock pin against 192.6 ps on the final partition,
- the partition's mutant 3 survives and changes no output for any input (argument in `tests/cases/README.rst`),
- in `shift` both the flat check and the sign-off time the functional `D` pins of scan flops whose scan enable
  comes from `scan_en`, because the SDFHx1 Liberty gives pin D a setup and hold arc with no condition beside
  the two conditioned on `!SE`; the checks are pessimistic there,
- the partition's scan budgets in `shift` (4,000 ps, as the top's own scan ports) leave the top no time for its
  wire to the partition; flat timing passed by more than 5 ns at the 10 ns shift clock on `t-signoff-1`
  (`doc/integration.rst`, Partition budgets),
- bench weaknesses of the `drain` run (`runs/drain-1.rst`): no replay is in flight at a disable, and the first
  MBIST write after a disable is always refused, so an MBIST taken at once is not exercised,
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
