# Palawan-THP

Palawan-THP is the peak-constrained Tomlinson-Harashima precoder of an eight-line G.fast vectoring processor on
the 212 MHz profile. It precodes 4,096 tones a symbol at 48,000 symbols a second, and re-precodes 32 reserved
tones with stepped lattice offsets up to three times a symbol to lower the peaks that the transmit IFFTs report.
It is built in ASAP7 at 1.0 GHz as the top level `palawan_thp`, which holds eight copies of the hardened partition
`thp_partition` (three complex MACs, six 256x128 coefficient SRAMs and two 256x64 load SRAMs each), with an APB
register file, memory BIST and full scan.

![palawan_thp, routed (t-route-3)](doc/images/palawan_thp.png)

`palawan_thp` after the detailed route of `t-route-3` with its rows filled (placement density map; no GDS or
sign-off run of this database): 817.34 x 408.24 um, the
eight partitions in two rows (north R0, south MX) around an 11.88 um spine and 10.42 um channels, the top's units
in the strips around them. The routed partition is in `doc/images/thp_partition.png` (run `p-eco-4`): three
coefficient macro pairs along the north edge, the load pair beside the datapath, 177.93 um square.

## Targets and results

The design is **not signed off**. RTL is frozen at commit `8ca364c` (`doc/specification.rst`), and commit
`cec269b` changed the top's RTL after it, with the routed run `t-route-1` as the reason (reset copies per strip,
the host responses registered per row, the reserved-tone table as a unit of its own; a copy of the spine register
for the east partitions was taken out again in `171ac9a`, because it overflowed the spine). Both levels have a routed database and a GDS from the RTL of `8ca364c`, and the
sign-off command has been run on both in every mode. The top on the RTL of `171ac9a` has been
routed once without fill, GDS or sign-off (`t-route-2`: 488 router violations after five iterations against
9,147, setup -318.2 ps at SS, hold -99.9 ps at FF), so the top's sign-off figures below still come from
`t-route-1`. Commit `4080510` changed the collector again, with `t-route-2` as the reason (a response register
per pair of partitions, a copy of each strip's grant, the output queue's select without the count), and commit
`3deb1b0` gave the top's tree taps per strip (`runs/t-place-8.rst`, `runs/t-place-9.rst`): on the same placement
the tree spreads the registers over 211 ps at SS instead of 304 ps, and its repair leaves -391.6 ps instead of
-483.1 ps (TNS -180,251 ps instead of -313,083 ps). Its detailed route (`runs/t-route-3.rst`) ends after 25 iterations
with 502 router violations, nearly all in the west strip, setup -471.9 ps at SS (TNS -119,835 ps, against
-131,704 ps in `t-route-2`) in the west strip's peak engine and distributor, and hold -34.3 ps at FF (against
-99.9 ps); it has no fill, GDS or sign-off run.

- `thp_partition` (flow of commit `7bfc835`, run `p-eco-4`): the ECO stage repairs timing on the routed
  parasitics and routes every net again, with no routing violation. `signoff run --record`: `SIGNOFF OPEN`, 24
  checks passed; open are slack (setup -35.9 ps at SS on the host read path, 7 endpoints; hold met), electrical
  (slew at 9 pins), clocks (port skew 68.9 ps at one register) and IR drop (VDD 0.98%).
- `palawan_thp` (flow of commit `bf9be34`, runs `t-place-5` to `t-route-1`): the peak engine moved into the
  west strip and the tree's buffers off the partitions, which cut the global-route overflow from 2,761 gcell
  edges to 17. The detailed route was stopped after five iterations with 9,147 violations, nearly all at the
  south-west corner and along the south strip, so the first pass is routed but not clean. The stages from the tree on ran on copies of the build folder at fixed thread counts (`runs/t-route-1.rst`). Its sign-off run
  (`signoff run --record`, figures in `runs/signoff.csv`) ends `SIGNOFF FAIL` with 19 checks passed: it misses
  setup by 505.3 ps at SS (north row's host
  responses, the synchronous reset to the north merge registers), hold by 64.4 ps at FF, slew at 1,667 pins, port
  register skew (97.2 ps), LVS with 115 shorts and DRC and routing rules in the two hotspots; IR drop passes (VDD
  2.17%, VSS 1.92%). Its gate-level host test and its crossings also failed in that run; the
  test (it read a never-written SRAM word) and the crossing list (scan data into the partitions) were mended
  after it, and both checks pass in runs of their own on the same netlists.

Bench, mutant and coverage figures come from the RTL of commit `171ac9a` (`runs/mutants-top-3.rst`) and are
unchanged on `4080510` (the CI run of `a45df6c`: bench passes, mutants 27 of 30 and 16 of 20, coverage 100% of
lines and branches). SRAM path figures rest on the fakeram
macros' typical-only Liberty and are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | WNS >= 0 | partition -35.9 ps (7 endpoints); top -505.3 ps (3,652 endpoints); flat across both levels -510.3 ps | `p-eco-4`, `t-route-1` (sign-off), `make check-flat-timing` |
| Hold at SS and FF | >= 0 | partition +15.3 ps SS, +3.1 ps FF; top -9.4 ps SS, -64.4 ps FF; flat -113.6 ps SS, -167.7 ps FF | `p-eco-4`, `t-route-1` (sign-off), `make check-flat-timing` |
| Setup in `mbist` and `shift` | WNS >= 0 | `mbist` as `func` at both levels; `shift` met in the partition; flat `shift` +336.7 ps SS, +653.8 ps FF with `test_mode` held at 1 as in the shift constraints (the check left it free before and read -4,995.6 ps) | `p-eco-4`, `t-route-1`, `make check-flat-timing` of commit `07456c4` with the constraints of `bf9be34` |
| Throughput | >= 201 Mtone/s | 221.7 Mtone/s | top bench `+test=workload` |
| Block latency | <= 46 cycles | 43 | top bench `workload`, `burst`, `overlap` |
| Partition latency | <= 39 cycles | 37 | partition bench `+test=workload` |
| MBIST, all 64 macros | <= 6,000 cycles | 5,270; a planted stuck bit is reported in exactly its macro | top bench `mbist`, `mbist_fault` |
| Partition utilization | 53% | 53.2% placed, 55.5% routed | `p-eco-4` |
| Channels between partitions | <= 12 um | 10.42 um between columns, 11.88 um spine | top floorplan of `t-route-1` |
| Top outline | twice as wide as tall | 817.34 x 408.24 um (2.0021) | top floorplan of `t-route-1` |
| SLVT share | <= 25% | partition 0.3%, top 6.4% | `make check-slvt` on `p-eco-4`, `t-route-1` |
| Every functional SRAM path | >= 25 ps setup slack | +170.8 ps in, +123.1 ps out (estimate) | `make check-sram-slack` on `p-eco-4` |
| Scan chains | 6 a partition, 4 at the top, <= 1,200 flops | partition 6 x 896 or 897; top 3 x 1,159 and 894 (APB); shift simulation passes through all 52 chains of the routed top and the 6 of the partition | `make check-scan` on `p-eco-4`, `t-route-1` |
| Clock insertion | <= 600 ps | across both routed levels 885.4 ps at SS, 682.3 ps at FF; partition alone 402.4 ps | `make check-clock` on `t-route-1` with `p-eco-4` |
| Skew across both levels | <= 100 ps | 402.4 ps SS, 348.1 ps FF across both routed levels; 141.7 ps SS inside the partition alone | `make check-clock` on `t-route-1` with `p-eco-4` |
| Static IR drop | <= 3% per rail (0.75% + 2.25%) | partition VDD 0.98%, VSS within 0.75%; top VDD 2.17%, VSS 1.92%; together VDD 3.15% (fails), VSS 2.60% | `p-eco-4`, `t-route-1` (sign-off), `make check-ir-split` |
| Coverage | >= 90% lines and branches | 100% and 100% at both levels | `runs/coverage-1.rst`; top again on `171ac9a` (`runs/mutants-top-3.rst`) |
| Cells | 52,000 partition, 34,000 top (planned sizes) | 47,158 and 31,119 after synthesis; 56,226 and 51,538 (with the partitions) routed | `p-eco-4`, `t-route-1` |

## What is closed and what is open

Closed: both levels to GDS, the sign-off run on both in every mode with every miss listed in `signoff/pending`,
the partition's routing (no violation) and its timing within 36 ps, the specification, interface and review table
(`doc/`), the reference model, the RTL of both levels (frozen at `8ca364c`), the benches of both levels (all runs
pass, at gate level too), mutants of both levels, coverage of both levels (in CI from RTL freeze on), the
constraints of every mode, scan shift through every chain of both routed levels, SLVT share and SRAM path slack.

Open:

- the top's detailed route: 9,147 violations after five iterations in `t-route-1`, at the south-west corner and
  the south strip, with LVS shorts and slew misses there; on the RTL of `171ac9a`, with the reserved-tone table in
  the west strip, five iterations leave 488, most of them in the west strip (`runs/t-route-2.rst`), and that
  database has no fill, GDS or sign-off run yet,
- the top's setup (-505.3 ps in `t-route-1`): the reset and response paths are mended in the RTL of `cec269b`
  and no longer fail after its tree (`t-place-7`, -368.7 ps at SS); left is the collector's arbitration, whose
  grant waits on the output queue's count at the east edge and so crosses the die twice; its hold at FF (-64.4
  ps, -167.7 ps flat),
- the top's route on the RTL of `171ac9a`: the reserved-tone table beside its readers clears the south-west
  corner (overflow 6 after five iterations of the tree, `runs/t-place-7.rst`); the spine copy tried in `cec269b`
  overflowed the spine (4,014, `runs/t-place-6.rst`) and was taken out, so the spine register to the east
  partitions (-312 ps in `t-route-1`) is open again,
- the top's clock tree (registers 530 to 813 ps in `t-route-1`, limit 600; 584 to 795 ps with the taps of
  `3deb1b0`, whose root balancing buffers, moved off the partitions, still put neighbouring taps 285 ps apart)
  and skew across both levels, which need the flow's own trunk from the port to the taps and the partition's own
  tree tightened (141.7 ps alone),
- the top's detailed route on the RTL of `4080510`: 502 violations after 25 iterations, the later iterations
  taking up to 30 minutes each; the global route's second pass leaves overflow 113 over the west partitions,
- the north row's responses from `u_part3` into their pair's register (-333.6 ps in `t-route-3`),
- the partition's last 35.9 ps of setup (a second ECO round on its new route), slew at 9 pins, port skew at one
  register and VDD drop (0.98%),
- the top was laid out against the partition's global-routed views and an abstract without its M6 obstruction
  (the sign-off's macro check lists that difference); the next top pass reads the final views,
- VDD drop across both levels (3.15%) is over the 3% that the split allows, by the partition's share,
- in `shift` both the flat check and the sign-off still time the functional `D` pins of scan flops whose scan
  enable comes from `scan_en` (for example `u_control/u_apb_regs/wdata[39]`, -15.3 ps hold at FF); the cause has
  not been found.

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
