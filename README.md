# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![palawan_thp, final layout (t-eco-14)](doc/images/palawan_thp.png)

`palawan_thp` after the final stage of `t-eco-14` (the layout of `t-eco-11` with the response hold-offs of
`444484b` patched in; its threshold-voltage swap changes no wire) with its rows filled (placement density map): 817.34 x 408.24 um, the eight partitions in
two rows (north R0, south MX) around an 11.88 um spine and 10.42 um channels, the top's units in the strips around
them. The routed partition of `p-signoff-2` is in `doc/images/thp_partition.png`: three coefficient macro pairs
along the north edge, the load pair beside the datapath, 177.93 um square.

## Targets and results

The design is **not signed off**: the partition is (`p-signoff-4`), the top is not. This README's figures come
from commit `b1ab491` (RTL of `444484b`, flow of `t-eco-14`) and the runs named in each line. Both levels carry
the RTL of the enable drain, of one grant a collector slot and of the response hold-off with its wait bound
(`runs/t-eco-14.rst`), the partition's 750 ps budget on `coll_valid` and `coll_resp`, and the top's port budgets
from the mean of both levels' registers with a 25 ps level margin in the top's own analysis.

- `thp_partition`, layout `p-signoff-2`, sign-off runs `p-signoff-3` (`runs/p-signoff-3.rst`) and `p-signoff-4`
  (`runs/p-signoff-4.rst`, unchanged partition): **SIGNOFF PASS**, every figure as `p-signoff-2`. Setup +21.6 ps
  at SS, hold +13.8 ps at FF and +13.0 ps at SS, port skew 10.0 ps, clock slew 52.4 ps, no pin over the slew
  limit, VDD drop 0.317% and VSS 0.639%, no DRC marker. `make check-clock` gives 260.7 ps insertion and 44.3 ps
  skew at SS from the partition's clock pin, every SRAM path keeps at least 231.7 ps (estimate), and the shift
  simulation passes through all six chains.
- `palawan_thp`, layout `t-eco-14` (`runs/t-eco-14.rst`: the third ECO round's route with the hold-offs of
  `444484b` in place of its own by a fourth round, final stage, and a threshold-voltage swap of 1,515 cells timed
  on the sign-off's parasitics) and its sign-off run `t-signoff-6` (`runs/t-signoff-6.rst`, with `--record`,
  partitions of `p-signoff-2`): **SIGNOFF FAIL**, 23 checks pass; open: electrical, routing, drc, lvs, macros;
  `slack` fails only on its pending row, under which nothing failed any more (the row is removed). Setup
  +2.5 ps at SS in `func` and `mbist` (`tone_in_data` into `u_dist`), +126.5 ps at TT, +179.2 ps at FF, `shift`
  +462.4 ps; hold +3.1 ps at FF, +16.6 ps at TT, +29.6 ps at SS (-88.2 ps setup before the swap, `t-signoff-5`);
  13 pins over the slew limit at SS (worst 490 ps at a hold-off gate); port skew 38.8 ps, clock slew 46.2 ps;
  VDD drop 1.576% and VSS 1.668% at the top; 13 LVS shorts; 27 router violations at the spine's west mouth and `u_part7`'s east
  edge; 85 DRC markers; 619.8 mW, of which 610.5 mW the SRAMs (estimate). The final netlist is proved equal to
  the synthesized one and to the RTL, and the benches pass on both.
- Across both levels on the same runs: flat timing (`make check-flat-timing`) passes in every mode: setup
  +2.5 ps at SS and +219.1 ps at FF in `func` and `mbist`, hold +31.7 ps at SS and +3.1 ps at FF, `shift` setup
  +462.4 ps, every clock gate passing the rising edge (-5.3 ps setup on `t-signoff-4`). The clock (`make
  check-clock`) passes all 36 figures: `core_clk` insertion 483.7 ps and skew 77.4 ps at SS, 68.1 ps at FF; the
  shift simulation passes through all 52 chains (`make check-scan` on `t-eco-14` before its swap, which changed
  no connection), with the hold-offs' registers in chains 1 and 2.

The redesign makes every transfer between columns register to register, one partition pitch a cycle: a conveyor
of one register a column along the north strip, which both rows' output links reach on M7 from the spine edge,
with the acknowledge or drop of every tone from the east end, so that a stalled output leaves the results in the
partitions; spine stages for columns 2 and 3; a register for each hop on credits, resets, the BIST broadcast and
the peak reports; host responses on the conveyor, between tones. Each column grants its slot to one partition at
a time. It was reviewed before the RTL was written (`doc/design_review.rst`, collector review, with the later
findings C10 to C13). On the current RTL:

- both benches pass every run (13 top runs, 7 partition runs): block latency 44 cycles for column 0 and 43 for
  the others, 45 for tone 0 after a symbol start and at most 45 for tones in interleaved order among replays and
  out-of-order tones, 221.6 Mtone/s, MBIST 5,330 cycles (`make tb`); with host memory commands among bursts of
  eight that begin at every partition (`respond` run) at most 45 cycles for column 0 and 44 for the others,
  where the RTL before the response hold-off gave 47; with a write and a read to every partition among evenly
  spaced tones, two symbols at the rated rate and two at 222.2 Mtone/s (`stream` run), every command done within
  145 core cycles and every tone within 44, where the RTL before the wait bound kept the command to partition 4
  outstanding for 32,345 cycles, until the stream ended; the `drain` run disables the block in a full-rate
  stream and issues MBIST or polls STATUS at once; the reset runs start from random registers and memory words,
- of the top's mutants drawn on `444484b` none survives (one proved equivalent); the host run's tail catches
  the one on the wait bound; the partition's mutant 3 of an earlier draw survives and changes no output for any
  input (`tests/cases/README.rst`),
- the top's core flops are 3,554 (chains of 1,170, 1,199 and 1,185 in the layout, one APB chain of 894),
- CI (`.ci/run` from a clean clone, empty HOME) passes 11 of 11 steps on `b55844e` (907 s) and on `b1ab491`.

SRAM path figures rest on the fakeram macros' typical-only Liberty and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition +21.6 ps; top +2.5 ps (`tone_in_data` into `u_dist`) | `p-signoff-4`; `t-signoff-6` |
| Hold at SS and FF | >= 0 | partition +13.0 ps SS, +13.8 ps FF; top +29.6 ps SS, +16.6 ps TT, +3.1 ps FF (column 2's conveyor scan path) | `p-signoff-4`; `t-signoff-6` |
| Setup in `mbist` and `shift` | WNS >= 0 | partition: `mbist` as `func`, `shift` +5.52 ns; top: `mbist` as `func` (+2.5 ps), `shift` +462.4 ps | `p-signoff-4`; `t-signoff-6` |
| Flat timing, both levels, `func` | setup and hold >= 0 at SS and FF | setup +2.5 ps SS, +219.1 ps FF; hold +31.7 ps SS, +3.1 ps FF | `make check-flat-timing` on `t-signoff-6` with `p-signoff-3` |
| Flat timing, both levels, `mbist` | setup and hold >= 0 at SS and FF | as `func`: setup +2.5 ps SS, +219.1 ps FF; hold +31.7 ps SS, +3.1 ps FF | `make check-flat-timing` on `t-signoff-6` with `p-signoff-3` |
| Flat timing, both levels, `shift` | setup and hold >= 0 at SS and FF | setup +462.4 ps SS, +642.9 ps FF; hold +31.7 ps SS, +3.1 ps FF; every clock gate passes the rising edge | `make check-flat-timing` on `t-signoff-6` with `p-signoff-3` |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL: open electrical, routing, drc, lvs and macros, and `slack` failed only on a pending row under which nothing failed any more (fails) | `p-signoff-4`; `t-signoff-6` |
| Slew and capacitance | within the Liberty limits | partition none over; top 13 pins over the slew limit at SS and 8 at TT and FF, the worst 490 ps against 320 ps at a hold-off gate (fails) | `p-signoff-4`; `t-signoff-6` |
| Routing, DRC and LVS | none | partition none; top 27 router violations, 85 DRC markers, 13 LVS shorts (fails) | `p-signoff-4`; `t-signoff-6` |
| Throughput | >= 201 Mtone/s | 221.6 Mtone/s | top bench `workload` |
| Block latency | <= 46 cycles | 44 (45 for tone 0 after a symbol start, at most 45 in interleaved order among replays and out-of-order tones); with host commands among bursts that begin at any partition 45 for column 0 and 44 for the others; with host commands among evenly spaced tones at the rated rate and at 222.2 Mtone/s 44 | top bench `workload`, `burst`, `overlap`, `drain`, `respond`, `stream` |
| Memory command while tones stream (the interface's) | <= 400 core cycles, CMD write to BUSY 0 | 105 to 145 at the rated rate and at 222.2 Mtone/s, every partition | top bench `stream`, `host` |
| Partition latency | <= 39 cycles | 37 | partition bench `workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,330; a planted stuck bit and planted coupling faults are reported in exactly their macros | top bench `drain`, `mbist_fault` |
| Partition utilization | 53% | 55.2% routed | `p-signoff-2` (flow report) |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | `make check-floorplan-top` on `t-place-9` (same floorplan) |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | `make check-floorplan-top` on `t-place-9` (same floorplan) |
| SLVT share | <= 25% | partition 0.0%; top 4.7% | `make check-slvt` on `p-signoff-2` and `t-eco-14` |
| Every functional SRAM path | >= 25 ps setup slack | at least +231.7 ps (estimate) | `make check-sram-slack` on `p-signoff-2` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 901 or 902; top 1,170, 1,199 and 1,185 core flops and 894 APB flops; the shift simulation passes through all 6 partition chains and all 52 chains of the top | `make check-scan` on `p-signoff-2` and `t-eco-14` |
| Clock insertion | <= 600 ps | partition alone 260.7 ps at SS; across both levels `core_clk` 483.7 ps SS, 348.0 ps FF, `apb_clk` 374.0 ps SS | `make check-clock` on `p-signoff-2`; on `t-signoff-6` with `p-signoff-3` |
| Skew across both levels | <= 100 ps | partition alone 44.3 ps SS, 59.3 ps FF; across both levels `core_clk` 77.4 ps SS, 68.1 ps FF, `apb_clk` 52.6 ps SS, in all three modes | `make check-clock` on `p-signoff-2`; on `t-signoff-6` with `p-signoff-3` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.317%, VSS 0.639%; top VDD 1.576%, VSS 1.668%; both levels VDD 1.893%, VSS 2.307% | `p-signoff-3`; `t-signoff-6`; `make check-ir-split` |
| Coverage | >= 90% lines and branches | partition 100% and 100%; top 100% and 100% | `p-signoff-4`; `t-signoff-6` |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,244 and 32,848 after synthesis; partition 54,084 routed, top 50,062 final | `p-signoff-4`, `t-signoff-6` |

## What is closed and what is open

Closed: the specification, interface and review tables (`doc/`), with the collector review of the redesign and
its later findings; the reference model; the RTL of both levels with every change after the freeze listed with
its reason in the specification; the benches of both levels, with the reset runs from a random start, the drain
and collide traffic, and better tests for the first draw's surviving mutants; the top's flop budget and its four
chains within 1,200 flops; the constraints of every mode, with every timing exception listed with its endpoints
(`doc/implementation.rst`, `make check-exceptions`) and one port reference for both levels; the partition, signed
off (`p-signoff-4` on the layout of `p-signoff-2`); the response hold-off of C12 with the `respond` run that
failed before it (`runs/t-eco-12.rst`), and its wait bound of C13 with the `stream` run and the `host` run's
tail that failed before it (`runs/t-eco-14.rst`); setup and hold of the top at sign-off (`t-signoff-6`) and
flat across both levels in every mode; the hand-off target (`make handoff`, with each view read back) and the scan and MBIST
descriptions (`doc/scan.rst`, `doc/mbist.rst`), proved on `p-eco-4` and `t-route-4`.

Open, by class:

- top electrical (`t-signoff-6`): 13 pins over the slew limit at SS and 8 at TT and FF, the worst at a
  hold-off gate of column 1 (`u_coll/g_column[1].g_holdoff.u_holdoff/_126_/B`, 490 ps against 320 ps), on
  nets of the fourth ECO round, whose repair ran on placement estimates before its route. The flow's sessions
  drop the parasitics of every net that an ECO round made, because they read the flow's SPEF with its divider
  `/` and take the slashes in those nets' flat names as hierarchy (STA-1650), so neither the rounds' repairs
  nor the flow's reports saw these nets as routed (`runs/t-signoff-5.rst`); the threshold-voltage swap now reads
  the sign-off's SPEF instead. Next: the same reading in the ECO rounds, and a repair of these nets,
- top routing, LVS and DRC (`t-signoff-6`): the 27 router violations lie where the west strip meets the spine,
  at the corners of `u_part4` and `u_part0`, on the distributor's nets, and at `u_part7`'s east edge. The
  sign-off finds 13 LVS shorts (VDD and VSS
  with the distributor's nets at the mouth, and conveyor nets of columns 0 and 1 joined through the inside of
  `u_part0`, `u_part1` and `u_part2`, not yet read in the layout) and 85 DRC markers: M6.AUX.3 (8) at the mouth,
  and M4.S.1 (54) and M4.AUX.3 (23) in the north strip above `u_part0` (x 70 to 75 um, y 387.5 um), where the
  router reported nothing. The partitions' `coll_data` pins start 0.34 um from their west edge, so their via
  stacks sit in the spine's mouth; moving the link pins away from the partition's west end, a keep-out band along
  the partitions' side edges, or the tone input pins gathered near the spine are the next changes, each a new
  layout of both levels,
- the response hold-off keeps a response out of an in-order tone's slot only while the tone has waited at most
  five cycles for a slot and the response has been held off for fewer than 24 cycles, and never holds a response
  owed the next slot, which could take a tone's slot when the tone's credit came after the response became owed.
  A response let through by the bound can take an in-order tone's slot; in the `stream` run no tone takes more
  than 44 cycles, and the `respond` run shows none of these cases, but none has been proved impossible. The
  `respond` and `stream` runs run in `make tb-top` and the `tb-top` step of `make ci`, not in the sign-off's
  bench, which holds at most twelve runs within 40 s; the `host` run there ends with commands among an evenly
  spaced stream,
- the top layout `t-eco-14` is the flow's build of commit `771e81d` up to its first ECO round, with the
  hold-offs patched in by the third round (`make top-eco3`: `flow/palawan_thp/eco3.tcl`, `holdoff_patch.tcl`,
  `holdoff_cells.py`, `eco3_route.tcl`, on commit `02c65c8`) and replaced by the fourth (`make top-eco4`:
  `eco4.tcl`, `holdoff_replace.tcl`, `eco4_route.tcl`, on commit `b2feadb`), the final stage from it
  (`TOP_FINAL_FROM=9_eco4`) and the threshold-voltage swap timed on the sign-off's SPEF of the unswapped layout
  (`TOP_VT=1 TOP_VT_SPEF=build/flow/palawan_thp/t-signoff-5`, on commit `b1ab491`). These scripts run on that
  build only; a clean `make top` at this commit lays the current RTL out afresh without them, which has not been
  run,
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
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage of both levels, every run of the top testbench (`make tb-top`, with the `respond` and `stream` runs), the partition through global placement, the early sign-off run of each level and the floorplan check with its fault case |
| `make tb` | both benches in Verilator |
| `make partition`, `make top` | the flow of each level through clock tree, routing, GDS, views and pictures (`TOP_PARTITION=` builds the top against the partition's views as they stand; `PARTITION_VIEW_STAGE=8_groute` writes the partition's views from its global route into a folder of their own, so that the top can be laid out while the partition routes) |
| `make top-eco`, `make top-eco2` | the top's two ECO rounds on its routed database: the clock taps balanced on the routed parasitics, slew and capacitance repair, setup at SS and hold at FF, then a route that keeps every other wire after at most 300 changed cells and lays every signal wire again on its guides after more (`flow/palawan_thp/eco.tcl`, `eco_route.tcl`, `eco2.tcl`); `top-final` reads the first round (`TOP_FINAL_FROM=9_eco2`: the second) |
| `make top-gds TOP_VT=1` | a threshold-voltage swap on the final layout: cells on the partitions' link paths within 80 ps of a setup miss, and on the paths through the hold-offs' offered valids within 40 ps, take their SLVT cells, with no wire changed (`flow/palawan_thp/vt_swap.tcl`); `TOP_VT_SPEF=` names a folder with the sign-off's `SS.spef` and `FF.spef` of the same layout to time it on |
| `make top-eco3` | the response hold-offs patched into the first round's route of the build of commit `771e81d`, a small repair without tap changes, and a route that keeps every other wire (`flow/palawan_thp/eco3.tcl`, `holdoff_patch.tcl`, `holdoff_cells.py`, `eco3_route.tcl`); `TOP_FINAL_FROM=9_eco3` reads it |
| `make top-eco4` | the hold-offs of the current netlist in place of the third round's, on its route, with the same small repair and kept-wire route (`flow/palawan_thp/eco4.tcl`, `holdoff_replace.tcl`, `eco4_route.tcl`); `TOP_FINAL_FROM=9_eco4` reads it |
| `make partition-eco` | timing repair on the routed partition, then every net routed again on its global-route guides (`flow/eco.tcl`); `partition-final` reads it |
| `make handoff` | each level's views from its final database (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode, scan description), each read back by the tool that uses it |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own checks; outside CI |
| `make checks`, `make check-selftest` | the project's own checks, and each check on its bad input |
| `make model-test` | `python3 model/test_thp_model.py` |

Documents: `doc/specification.rst` (function, schedule, resets, modes), `doc/interface.rst` (ports, formats,
registers, memory layout), `doc/implementation.rst` (floorplan, clocking, power and budgets),
`doc/integration.rst`, `doc/scan.rst`, `doc/mbist.rst` and `doc/design_review.rst`. Runs and their records are in `runs/`.
