# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![palawan_thp, final layout (t-eco-11)](doc/images/palawan_thp.png)

`palawan_thp` after the final stage of `t-eco-11` (RTL of `60d92e1`) with its rows filled (placement density
map): 817.34 x 408.24 um, the eight partitions in two rows (north R0, south MX) around an 11.88 um spine and
10.42 um channels, the top's units in the strips around them. The routed partition of `p-signoff-2` is in
`doc/images/thp_partition.png`: three coefficient macro pairs along the north edge, the load pair beside the
datapath, 177.93 um square.

## Targets and results

The design is **not signed off**: the partition is (`p-signoff-2`), the top is not. This README's figures come
from commit `dbeacf0` and the runs named in each line. Both levels carry the RTL of the enable drain and
of one grant a collector slot (`runs/drain-1.rst`), the partition's 750 ps budget on `coll_valid` and `coll_resp`,
and the top's port budgets from the mean of both levels' registers with a 25 ps level margin in the top's own
analysis.

- `thp_partition`, run `p-signoff-2` (`runs/p-signoff-2.rst`): **SIGNOFF PASS** on commit `043969c`. Setup
  +21.6 ps at SS, hold +13.8 ps at FF and +13.0 ps at SS, port skew 10.0 ps, clock slew 52.4 ps, no pin over the
  slew limit, VDD drop 0.317% and VSS 0.639%, no DRC marker. `make check-clock` gives 260.7 ps insertion and
  44.3 ps skew at SS from the partition's clock pin, every SRAM path keeps at least 231.7 ps (estimate), and the
  shift simulation passes through all six chains.
- `palawan_thp`, layout `t-eco-11` (`runs/t-eco-11.rst`: `t-route-11`, one ECO round, final stage) and its
  sign-off run `t-signoff-2` (`runs/t-signoff-2.rst`, with `--record`, partitions of `p-signoff-2`):
  **SIGNOFF OPEN**, 23 checks pass; open: slack, electrical, routing, drc, lvs, macros. Setup -10.0 ps at SS
  (11 endpoints, the peak engine's path into spine stage 0), hold -13.9 ps at FF (17 endpoints) and -3.1 ps at TT
  on scan hops between conveyor item registers, +7.1 ps at SS; `shift` setup +475.2 ps; 46 pins over the slew
  limit at SS; port skew 38.8 ps, clock slew 56.3 ps; VDD drop 1.379% and VSS 1.675% at the top; 13 LVS shorts;
  48 router violations, 39 of them at the spine's west mouth; 89 DRC markers in the 673 windows that the deck
  read; 619.6 mW, of which 610.5 mW the SRAMs (estimate).
- Across both levels on the same runs: flat timing (`make check-flat-timing`) misses setup at SS by 10.0 ps
  (the same peak engine path) in `func` and `mbist`, and hold at FF by 14.2 ps on the conveyor's scan hops in all
  three modes; every other figure passes, and the tone inputs keep +8.6 ps of hold at FF and +45.1 ps at SS
  in all three modes (219 endpoints). The clock (`make check-clock`) passes in every mode: `core_clk` insertion 482.3 ps and skew
  78.3 ps at SS, 69.0 ps at FF; the shift simulation passes through all 52 chains (`make check-scan`).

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
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition +21.6 ps; top -10.0 ps, 11 endpoints, TNS -44.7 ps, peak engine into spine stage 0 (fails) | `p-signoff-2`; `t-signoff-2` |
| Hold at SS and FF | >= 0 | partition +13.0 ps SS, +13.8 ps FF; top -13.9 ps FF at 17 endpoints and -3.1 ps TT at 3, scan hops between conveyor item registers (fails) | `p-signoff-2`; `t-signoff-2` |
| Setup in `mbist` and `shift` | WNS >= 0 | partition: `mbist` as `func`, `shift` +5.52 ns; top: `mbist` as `func` (-10.0 ps, fails), `shift` +475.2 ps | `p-signoff-2`; `t-signoff-2` |
| Flat timing, both levels, `func` | setup and hold >= 0 at SS and FF | setup -10.0 ps SS (peak engine into spine stage 0), hold +6.4 ps SS, -14.2 ps FF (TNS -101.7 ps, conveyor scan hops); tone inputs hold +8.6 ps FF, +45.1 ps SS (fails) | `make check-flat-timing` on `t-signoff-2` with `p-signoff-2` |
| Flat timing, both levels, `mbist` | setup and hold >= 0 at SS and FF | as `func`: setup -10.0 ps SS, hold -14.2 ps FF on the conveyor scan hops; tone inputs hold +8.6 ps FF (fails) | `make check-flat-timing` on `t-signoff-2` with `p-signoff-2` |
| Flat timing, both levels, `shift` | setup and hold >= 0 at SS and FF | setup +475.2 ps SS, +653.9 ps FF; hold +6.4 ps SS, -14.2 ps FF on the conveyor scan hops (fails); tone inputs hold +8.6 ps FF; every clock gate passes the rising edge | `make check-flat-timing` on `t-signoff-2` with `p-signoff-2` |
| Throughput | >= 201 Mtone/s | 221.6 Mtone/s | top bench `workload` |
| Block latency | <= 46 cycles | 44 (45 for tone 0 after a symbol start, at most 45 in interleaved order among replays and out-of-order tones) | top bench `workload`, `burst`, `overlap`, `drain` |
| Partition latency | <= 39 cycles | 37 | partition bench `workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,330; a planted stuck bit and planted coupling faults are reported in exactly their macros | top bench `drain`, `mbist_fault` |
| Partition utilization | 53% | 55.2% routed | `p-signoff-2` (flow report) |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | `make check-floorplan-top` on `t-place-9` (same floorplan) |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | `make check-floorplan-top` on `t-place-9` (same floorplan) |
| SLVT share | <= 25% | partition 0.0%; top 1.7% | `p-signoff-2`, `t-eco-11` (flow reports) |
| Every functional SRAM path | >= 25 ps setup slack | at least +231.7 ps (estimate) | `make check-sram-slack` on `p-signoff-2` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 901 or 902; top 3 x 1,170 core flops and 894 APB flops; the shift simulation passes through all 6 partition chains and all 52 chains of the top | `make check-scan` on `p-signoff-2` and `t-eco-11` |
| Clock insertion | <= 600 ps | partition alone 260.7 ps at SS; across both levels `core_clk` 482.3 ps SS, 346.9 ps FF, `apb_clk` 374.0 ps SS | `make check-clock` on `p-signoff-2`; on `t-signoff-2` with `p-signoff-2` |
| Skew across both levels | <= 100 ps | partition alone 44.3 ps SS, 59.3 ps FF; across both levels `core_clk` 78.3 ps SS, 69.0 ps FF, `apb_clk` 52.6 ps SS, in all three modes | `make check-clock` on `p-signoff-2`; on `t-signoff-2` with `p-signoff-2` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.317%, VSS 0.639%; top VDD 1.379%, VSS 1.675%; both levels VDD 1.696%, VSS 2.314% | `p-signoff-2`; `t-signoff-2`; `make check-ir-split` | `p-signoff-2`; `t-signoff-2` |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | `signoff --only` on `ec3e8b8` (top), `p-signoff-2` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,244 and 32,661 after synthesis; partition 54,084 routed, top 49,681 final | `p-signoff-2`, `t-eco-11` |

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

- top timing (`t-signoff-2`): setup -10.0 ps at SS on the peak engine's path into spine stage 0 (11 endpoints),
  hold -13.9 ps at FF on scan hops between neighbouring conveyor item registers (17 endpoints), 46 pins over the
  slew limit at SS. The second ECO round, which would repair them, stalled in its route at about 1,120 violations
  (`runs/t-eco-11.rst`), so the final layout comes from the first round. Not tried yet: a threshold-voltage swap
  on the routed database, which needs no new route, and delay cells on the scan hops,
- top routing, LVS and DRC: 39 of the 48 router violations lie where the west strip meets the spine, at the
  corners of `u_part4` and `u_part0`, on the distributor's nets. The sign-off finds 13 LVS shorts (VDD and VSS with the distributor's
  nets at the mouth, and conveyor nets of columns 0 and 1 joined through the inside of `u_part0`, `u_part1` and
  `u_part2`, not yet read in the layout) and 89 DRC markers: M6.AUX.3 (8) and M5.AUX.3 (2) at the mouth, and
  M4.S.1 (56) and M4.AUX.3 (23) in the north strip above `u_part0` (x 70 to 75 um, y 387.5 um), where the router
  reported nothing; the deck read 673 of the die's 3,362 windows. The partitions' `coll_data`
  pins start 0.34 um from their west edge, so their via stacks sit in the spine's mouth; moving the link pins
  away from the partition's west end, a keep-out band along the partitions' side edges, or the tone input pins
  gathered near the spine are the next changes, each a new layout of both levels,
- flat timing of both levels: the same setup and hold misses as the top's own sign-off, in `func` and `mbist`,
  and the hold miss in `shift`; the tone inputs, which missed hold at FF by 10.3 ps on the older layout, now
  keep +8.6 ps with one port reference for both levels and the 25 ps level margin,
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
| `make top-eco`, `make top-eco2` | the top's two ECO rounds on its routed database: the clock taps balanced on the routed parasitics, slew and capacitance repair, setup at SS and hold at FF, then a route that keeps every other wire after at most 300 changed cells and lays every signal wire again on its guides after more (`flow/palawan_thp/eco.tcl`, `eco_route.tcl`, `eco2.tcl`); `top-final` reads the first round (`TOP_FINAL_FROM=9_eco2`: the second) |
| `make partition-eco` | timing repair on the routed partition, then every net routed again on its global-route guides (`flow/eco.tcl`); `partition-final` reads it |
| `make handoff` | each level's views from its final database (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode, scan description), each read back by the tool that uses it |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst`, `doc/scan.rst`, `doc/mbist.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
