# Kafue-CORR

Kafue-CORR is the warped local correlation unit of an optical-flow and stereo
NPU. At each pyramid level it upsamples the coarse flow, warps the second
feature map by it through a tile cache, and correlates every first-map pixel
against a 7x7 window of the warped map in seven dot-product lanes. The 49 costs
of a pixel leave as INT8 on the east edge. The block is `kafue_corr`, one flat
partition in ASAP7 with 18 SRAM macros, clocked at 943 ps.

![placed layout](doc/layout.png)

The picture is the placed database of the run named under Results, drawn by
`flow/picture.tcl`.

## Status

The design is **not signed off**. It is placed on its designed floorplan;
clock tree, routing, GDS and the full sign-off run have not been done yet.

| item | state |
| --- | --- |
| specification, interface, review table | written (`doc/`) |
| reference model and testbench | bench passes all 11 runs on the RTL; mutants meet both bars |
| RTL | complete, `LANE_MULTS = 4`; not frozen |
| synthesis, floorplan, grid, scan, placement | scripted and run |
| clock tree, routing, GDS, spare cells | open |
| full `signoff run` | not run; only lock, design, bench, mutants and the early run |
| metal-only respin | open |

Open items with figures stand in `signoff/pending`.

## Results

Figures come from the runs in `runs/` at commit 7ff58ee: the testbench
(`signoff run --only lock,design,bench,mutants`) and the placement
(`make place`, timing with parasitics estimated from placement and ideal
clocks). None of them is a sign-off figure yet.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C with OCV | 943 ps, WNS >= 0 | WNS +10.9 ps, TNS 0 (placement) | runs/03_timing_fixes |
| hold at FF | WNS >= 0 | -11.2 ps at macro inputs, before hold repair | runs/03_timing_fixes |
| AXI4-Lite clock | 1,886 ps | WNS +535.6 ps (placement) | runs/03_timing_fixes |
| throughput | 7 x 16 / M cycles a vector (14 at M = 8) | 28.0 at M = 4; the locked 14 stands in `signoff/pending` | bench `workload` |
| latency, first beat after the completing beat | <= 36 cycles | 26 (worst run) | bench, all runs |
| placed cells | about 48,000 | 61,902 (61,322 synthesised) | runs/03_timing_fixes |
| SLVT share of cells | <= 28% | 25.1% (placement) | runs/03_timing_fixes |
| outline | about 2.2:1, 48% at the floorplan | core 318.4 x 146.9 um (2.17:1), 48.0% | `make check-floorplan` |
| scan | 16 chains, 15 on clk within 10% | 15 of 388 to 389 flops, one of 117 on axil_clk | `make check-floorplan` |
| routing layers | M1 to M7, M8 and M9 for power | global route on M2 to M7 without overflow (19.6% usage); no detailed route | runs/04_global_route |
| mutants | 85% of 30, 70% of 20 in control | 93% and 80% | `make ci` |
| coverage of the RTL | 90% of lines and branches | 99.9% and 99.8% (not yet in CI, which adds it at RTL freeze) | `signoff run --only coverage` at 0d83e23 |
| static IR drop | <= 3% per rail | not analysed | |
| spare cells | >= 2% of cell area, 30 um coverage | not placed | |
| I/O budgets | 380 / 330 / 900 ps | in the SDC, met at placement | runs/03_timing_fixes |

## Known weaknesses

- Seven mutants survive the bench (the bars are met): an inverted
  `row_odd` in `flow_upsample`, an inverted reset value of `low_load` in
  `tile_cache`, the lost resets of `coordinate_valid` in `warp_addr` and
  `first_half` in `warp_interp`, a wrong-condition update of `width_last` in
  the fm pacing walker, and bit 21 or 22 of two 24-bit fill counters, which
  only a level of over two million fill beats reaches. For the first five no
  run found an output difference; they may be equivalent, which is not proved.
- Where a level ends on an input beat rather than a cost beat, `DONE` can come
  one `axil_clk` cycle later than after a cost beat; the interface allows both.
- Strips of four columns or fewer run slower than one pixel every 28 cycles,
  because the fill stream of 112 beats a row serves so few pixels.
- Hold misses of up to 11.2 ps at macro inputs remain until the clock tree
  and hold repair are run. The `rst_n` paths to the ready registers meet their
  470 ps budget only by tens of picoseconds at placement.
- The tile cache's bank registers for banks 2 and 3 were placed about 70 um
  from their macros; their selects still cross about 450 ps of wire buffers.

## Building and testing

Required tools, all found on `PATH`: the project's sign-off command
`signoff` (only its SIGNOFF PASS counts as sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with NumPy.

| command | does |
| --- | --- |
| `make ci` | the test command: lock, design, bench and mutants, the four-state check, synthesis through placement, the flow and floorplan checks, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/kafue_corr/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-flow`, `make xcheck` | the project's own checks |

`.ci/run` installs what is missing and runs `make ci`. A full run from a clean
checkout took 36 minutes here, and gave the same placement figures as the
run records.

## The project's own checks

Each was run once on a bad input and failed on it, by hand and not as a
committed test:

| check | bad inputs that failed it |
| --- | --- |
| `scripts/check_floorplan.tcl` | a database with one tile-cache macro moved; a maximum routing layer of M8; a missing and a corrupt database |
| `scripts/check_flow.sh` | an SDC line naming a port that does not exist; a macro moved onto another; one cell's VDD pin disconnected |
| `scripts/xcheck.sh` | a syntax error in the RTL; a ready register without reset; a harness that ends before its verdict; a missing root; a simulation that hangs |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, SRAMs and clock gates behind wrappers |
| `tb/` | the self-checking testbench and the macro and cell simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | the floorplan, flow and four-state checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
