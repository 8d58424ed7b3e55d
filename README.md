# Multicast cell ring

This repository holds the multicast cell ring of a switch ASIC, from RTL to layout on ASAP7 at 1.125 GHz. Sixteen 25G line ports on eight stops share one slotted ring of 20 slots. A cell is stored once with a 16-port fanout bitmap, copied by every stop whose ports are set, and kept in each receiving stop's output-queued egress buffer. A stop whose ingress queue passes a threshold reserves a slot when the circulating token passes, and every stop writes threshold backpressure into each slot. The stop partition `ring_stop` (12 SRAM macros) is hardened once and placed eight times. The top level `ring_top` holds the two wrap stations, the configuration injector, the token generator, the PLL control, the clock root and the `fabric_pll` black box.

![Routed top level: the stops in two rows, the spine with the PLL and its keep-out, the wrap stations at both ends](runs/ring_top_final.png)

The design is **not signed off**. Both levels have been taken to GDS once and through `signoff run`: the stop's run ended with SIGNOFF FAIL, and the top's run had not ended its DRC, IR, routing and clock groups when this landed, with failures already in others (the misses are below and in `signoff/pending`). The bench figures were measured on the commit that carries this README. The layout figures come from the runs named in each row, recorded in `runs/`, on the RTL of this commit; the top's layout is from an earlier tree and abstract of the stop (`top-route-03`), as the open items say. Figures that involve the SRAM macros rest on their typical-only timing views and are estimates.

## Targets and results

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Stop throughput | at least 0.087 cells per cycle per stop | 0.087 | bench `+test=workload` |
| Load on the busiest hop | at most 0.70 slots per cycle | 0.556 | bench `+test=workload` |
| Dropped cells | 0 | 0 | bench `+test=workload` |
| Ring loop | exactly 20 cycles | 20 | bench `+test=latency` |
| Last ingress beat to the farthest buffer, idle ring | at most 25 cycles | 24 (lone cell 23) | bench `+test=latency` |
| Bench runs passing | all | 10 of 10 at both levels, on RTL and netlists | `signoff run` (bench, gatesim) |
| Mutants caught (stop) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run signoff/ring_stop.toml --only mutants` |
| Mutants caught (top, outside CI) | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run signoff/ring_top.toml --only mutants` |
| Coverage (outside CI until RTL freeze) | 90% of lines and branches | stop 100% / 100%, top 100% / 99.8% | `signoff run --only coverage` |
| Stop cells | about 22,000 (ceiling 44,000) | 34,180 at synthesis, 41,502 routed, `EGRESS_DEPTH` 64 | `route-08` |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,863 at synthesis | `top-place-03` |
| SRAM macros and PLL | 12 per stop, 96 in all, and the PLL | 12 per stop, 96, PLL placed | `route-08`, `top-route-03` |
| Stop utilization | 56% | 56.1% placed, 59% routed, in a 205.20 x 102.60 um outline | `place-14`, `route-08` |
| Stop setup at 888.8 ps, SS, 5% OCV, 30 ps | slack not negative | -21.3 ps (TNS -115 ps, 10 endpoints), egress scheduler to bank read address | sign-off on `route-08` |
| Stop hold, 8 ps | slack not negative | met at SS and FF (+6.8 / +1.6 ps in the flow) | sign-off on `route-08` |
| Stop routing | no overflow, no DRC marker | 0 overflow, 0 markers, 0 antenna violations | `route-08` |
| Stop static IR drop | 1% of the 3% core budget | 1.26% VDD, 1.26% VSS | sign-off on `route-08` |
| Clock insertion, PLL output to any flop | at most 595 ps | 481.5 to 665.8 ps at SS | flat check on `route-08` and `top-eco-01` |
| Clock skew across levels | at most 100 ps | 184.4 ps at SS | flat check on `route-08` and `top-eco-01` |
| Top setup and hold | slack not negative | setup -107.6 ps (TNS -1,711.9 ps) at SS, hold -24.4 ps at SS and -16.0 ps at FF, with the routed stop's views | final report of `top-eco-01` |
| Top routing | no overflow, no DRC marker | 0 overflow, 0 markers after the ECO | `top-route-03`, `top-eco-01` |
| SLVT share | at most 28% of cells | 3.4% stop, 2.2% top | `checks` on `route-08` and `top-eco-01` |
| PLL keep-out | no cells, no signal routing | 0 cells, 0 signal shapes, 0 other supply shapes on the routed top | `checks` on `top-eco-01` |
| Sign-off | SIGNOFF PASS at both levels | stop SIGNOFF FAIL; top failing, its run not ended (see `signoff/pending`) | `route-08`, `top-eco-01` |

## What is done and what is open

Landed and working:

* The specification in `doc/`: the plan with floorplan and clocking and the derived sizes and margins, the interface and register specification, the constraints, both floorplans, the protocol models, integration notes and the design review table (the plan's findings DR1 to DR13 and four cases of a second reading).
* The RTL of both levels at full size, with every memory, clock gate, synchronizer and clock mux behind a wrapper, the PLL's LEF, Liberty and behavioural model, and own models of the SRAMs. `EGRESS_DEPTH` is 64, the depth nearest the planned stop size, with the congestion thresholds derived for it.
* The top-level testbench (ten runs, about 22 s of simulation) and its reference model. Every run passes on the RTL and on the final netlists at both levels, and the benches meet the mutant and coverage bars at both levels.
* Two Rumur models of the slot protocol (`make model`, all eight configurations pass).
* The stop from RTL to GDS (`route-08`): the ring stages placed in bit slices at the heights of their ring pins (`flow/ring_stop/hop_stages.tcl`), a clock tree whose flops spread over 87.7 ps, and a detailed route with no marker. Its sign-off passes equivalence, the RTL check, crossings, LVS, DRC, the grid, placement, routing, and the bench on its netlist, and misses setup by 21.3 ps, slew on 616 pins, clock slew at TT on 18 pins and static IR drop (`signoff/pending`).
* The top from RTL to GDS with the stop's GDS merged (`top-route-03`, `top-eco-01`). Its sign-off passes the bench and netlist simulation, equivalence, coverage, mutants, LVS, the grid, placement, macros and power; its crossings and structure items pass after their entries were added; its DRC, IR, routing and clock groups had not ended when this landed, and the DRC windows that had ended held many via markers, not yet read.
* `make signoff`, which builds both levels to GDS and views and runs both sign-offs and the project's checks (not yet run from a clean checkout).
* CI (`make ci`): the function checks of both levels with the stop's mutants, the stop's flow through placement with the floorplan and flow checks (the floorplan check is also seen to fail on a bad database), and the early constraint checks of both levels.

Open, in the order in which they hold the design back:

* The top was routed and its ECO run on the abstract of an earlier stop (`cts-04`) and balanced to that abstract's latency (306 ps, against 257 ps for the routed stop). Its final layout was then timed and signed off with the routed stop's views, so its clock insertion reaches 665.8 ps and its skew 184.4 ps at SS (flat check). A new top on the routed stop failed in its tree step: hold repair ran out of buffers on the line ports into the stops, which the top's LVT balance chains left 36 to 46 ps short of hold at FF (SLVT chains now, not yet run through routing).
* The stop's timing ECO made setup worse (-170.1 ps, an HB delay cell used as a repeater) and was not used; the fix is committed but not yet run, so the stop's final layout is its routed database and misses setup by 21.3 ps at SS.
* The stop's static IR drop is 1.26% against its 1% share of the 3% budget.
* The stop is 34,180 cells against about 22,000 at the depth nearest the plan. Most of the size is the 7,700 flops of the planned registers.
* The bench cannot reach the PLL control's lock-lost branch, because the PLL model drops its lock only in reset; it is excluded from coverage with that reason. Scan is not simulated by the bench (the project's scan shift check covers it).
* RTL freeze is not declared, because the top's RTL check and timing may still call for changes in the reset distribution and the management output. After placement with scan (`place-14`) the stop holds 5,449.7 um2 of cells and taps and 5,991.4 um2 of macros, so 56% gives a core of 20,430 um2; the stop's core of 203.04 x 100.44 um (20,393 um2, 56.1%) in a 205.20 x 102.60 um outline stands as the outline to fix.
* The top's flow builds no scan enable tree, so `scan_en` drives about 3,200 scan enable pins directly (4.1 pF, slew up to 135 ns); shift-mode timing at the top and in the flat check misses by about 56 ns. The stop's flow builds one (`flow/scan_enable_tree.tcl`), and the top needs it too.
* The project's scan shift check fails on the routed stop (53 and 59 mismatches in 97 bits, cause not yet shown); the top's scan shift was not run on the routed netlists (`checks/README.rst`).

## Building and testing

You need the tools installed on the project's machine: Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ORFS ASAP7 platform at `$FLOW_HOME` (`/opt/orfs/flow`), Rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of the continuous integration: the function checks of both levels (`signoff run --only lock,design,bench`, with mutants on the stop), the stop's flow through placement with the floorplan and flow checks, the early constraint checks of both levels; ends with `N passed, N failed` |
| `make place` | `ring_stop` through synthesis, scan flops, floorplan, placement |
| `make signoff` | both levels from the RTL to GDS and views, then both sign-off runs and the project's checks (hours; outside CI) |
| `make stop-cts stop-route stop-final stop-views` | the stop's clock tree, routing, extraction and timing ECO, GDS and hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make top-place top-cts top-route top-final` | the same for `ring_top`, on the stop's views |
| `make stop-signoff top-signoff` | the full sign-off run of each level |
| `make checks` | the project's own checks (four-state reset, scan shift, flat timing, clock tree, utilization and Vt mix, PLL keep-out), see `checks/README.rst` |
| `make model` | the Rumur models of the ring protocol (outside CI, about 13 minutes) |

Every stage saves its database under `build/<level>/` and is redone when the content of its inputs changes. `build/` may be a link to a cache folder; `make` rebuilds every result from committed files.

## Repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; memories, clock gates, synchronizers and clock muxes behind wrappers |
| `views/` | own models of the SRAM macros and the PLL's LEF, Liberty and behavioural model |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Rumur models of the slot protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | the Tcl flow library and each level's stage scripts |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | the specification (`doc/index.rst`): plan, interface, floorplans, constraints, protocol models, integration notes, design review |
| `runs/` | run records with report excerpts and layout pictures |
