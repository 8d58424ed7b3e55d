# Multicast cell ring

This repository holds the multicast cell ring of a switch ASIC, from RTL to layout on ASAP7 at 1.125 GHz. Sixteen 25G line ports on eight stops share one slotted ring of 20 slots. A cell is stored once with a 16-port fanout bitmap, copied by every stop whose ports are set, and kept in each receiving stop's output-queued egress buffer. A stop whose ingress queue passes a threshold reserves a slot when the circulating token passes, and every stop writes threshold backpressure into each slot. The stop partition `ring_stop` (12 SRAM macros) is hardened once and placed eight times. The top level `ring_top` holds the two wrap stations, the configuration injector, the token generator, the PLL control, the clock root and the `fabric_pll` black box.

![Placed top level: the stops in two rows, the spine with the PLL and its keep-out, the wrap stations at both ends](runs/ring_top_place.png)

The design is **not signed off**. The bench figures below were measured on the commit that carries this README. The layout figures come from the runs named in each row, made on earlier states of the same day's RTL, and are recorded in `runs/`. They will be measured again at RTL freeze.

## Targets and results

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Stop throughput | at least 0.087 cells per cycle per stop | 0.087 | bench `+test=workload` |
| Load on the busiest hop | at most 0.70 slots per cycle | 0.556 | bench `+test=workload` |
| Dropped cells | 0 | 0 | bench `+test=workload` |
| Ring loop | exactly 20 cycles | 20 | bench `+test=latency` |
| Last ingress beat to the farthest buffer, idle ring | at most 25 cycles | 24 (lone cell 23) | bench `+test=latency` |
| Bench runs passing | all | 10 of 10 at both levels | `signoff run --only lock,design,bench` |
| Mutants caught (stop) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run signoff/ring_stop.toml --only mutants` |
| Mutants caught (top, outside CI) | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run signoff/ring_top.toml --only mutants` |
| Coverage (outside CI until RTL freeze) | 90% of lines and branches | stop 100% / 100%, top 100% / 99.8% | `signoff run --only coverage` |
| Stop cells | about 22,000 (ceiling 44,000) | 34,180 at synthesis, `EGRESS_DEPTH` 64 | `place-11` |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,863 at synthesis | `top-place-03` |
| SRAM macros and PLL | 12 per stop, 96 in all, and the PLL | 12 per stop, 96, PLL placed | `place-11`, `top-place-03` |
| Stop utilization | 56% | 56.5% in a 205.20 x 102.60 um outline | `place-11` |
| Stop setup at 888.8 ps, SS, 5% OCV, 30 ps | slack not negative | +4.2 ps placed, -1.5 ps (TNS -5.6 ps) after the tree | `place-11`, `cts-04` |
| Stop hold, 8 ps | slack not negative | +11.2 ps SS, +5.5 ps FF after the tree (535 hold buffers) | `cts-04` |
| Stop clock tree | 250 ps insertion and 80 ps skew budgets | 253 ps mean, 355 ps max, 151 ps spread (SS) | `cts-04` |
| Clock insertion, PLL output to any flop | at most 595 ps | about 626 ps at SS (estimate on the stop's abstract after its tree) | `top-cts-02` |
| Clock skew across levels | at most 100 ps | over 100 ps: the stop's own spread is 109 to 151 ps | `cts-04`, `cts-05`, `top-cts-02` |
| SLVT share | at most 28% of cells | 0.7% stop, 0.0% top (before the SLVT trees) | `checks` on `cts-01` and `top-place-02` |
| PLL keep-out | no cells, no signal routing | 0 cells, 0 signal shapes on the placed top | `checks` on `top-place-02` |
| Top routing | no overflow, no DRC marker | global route 0 overflow, detailed route 2 markers | `top-route-03` |
| Stop routing | no overflow, no DRC marker | global route not converged: 1,352 overflow after 30 rounds at best | `route-05` |
| Static IR drop | 3% core (1% stop, 2% top), 2% PLL rail | not run | none |
| Sign-off | SIGNOFF PASS at both levels | not run past the function and early checks | none |


## What is done and what is open

Landed and working:

* The specification in `doc/`: the plan with floorplan and clocking and the derived sizes and margins, the interface and register specification, the constraints, both floorplans, the protocol models, integration notes and the design review table (the plan's findings DR1 to DR13 and four cases of a second reading).
* The RTL of both levels at full size, with every memory, clock gate, synchronizer and clock mux behind a wrapper, the PLL's LEF, Liberty and behavioural model, and own models of the SRAMs. `EGRESS_DEPTH` is 64, the depth nearest the planned stop size, with the congestion thresholds derived for it.
* The top-level testbench (ten runs, about 22 s of simulation) and its reference model. Every run passes on the RTL at both levels, and the benches meet the mutant and coverage bars at both levels.
* Two Rumur models of the slot protocol (`make model`, all eight configurations pass).
* The flow through placement and the clock tree at both levels, with scan chains that end on lockup latches and are stitched again by clock leaf after the tree, SLVT clock trees, and a timing ECO stage (`flow/eco.tcl`) between detailed routing and the final layout.
* CI (`make ci`): the function checks of both levels with the stop's mutants, the stop's flow through placement with the floorplan and flow checks (the floorplan check is also seen to fail on a bad database), and the early constraint checks of both levels.

Open, in the order in which they hold the design back:

* The stop does not route yet. The queue SRAMs no longer share a channel (`route-02`), the bank channels are kept free of logic, the ring pins keep no port buffers, and the placement target is lower (`route-03`). The best global route still leaves 1,352 overflow, almost all within 10 um west of the hop column (`route-05`), where the ring input, the egress write path and the insert path end against the column's edge. Moving the group table north (`route-06`, 2,827) and placing those registers inside the column (`route-07`, 12,816) made it worse, so the flow stands at the floorplan of `route-05`. No routed stop, GDS, hand-off view or full sign-off run exists yet, and RTL freeze is not declared.
* The top's detailed route, on the abstract of the stop after its tree (`cts-04`), ran to its end in 2 h 40 min on six threads and left 2 markers, both M4 spacing against `u_stop4`'s abstract obstruction near the east wrap station (`top-route-03`). Its timing ECO and final layout have not run, and its global-route timing misses setup by 86.4 ps on the top's reset fan-out to the east wrap station and hold by 19.8 ps at FF.
* Clock insertion and skew miss the targets. The stop's tree spreads its flops over 109 to 151 ps, mostly between the hop's stage A and stage B, which the tree builder's H-tree clocks from different branches (`cts-03`); two settings of the tree builder did not help (`route-03`), so the stop needs a tree of its own. Insertion to the latest stop flop is about 626 ps against 595 ps (`top-cts-02`).
* The top's timing after global routing misses setup on the reset and lock bounds to the port-gate copies and on some line ports into the stops, and hold at FF; the ECO stage is written but has not run on a routed top.
* The stop is 34,180 cells against about 22,000 at the depth nearest the plan. Most of the size is the 7,700 flops of the planned registers.
* The bench cannot reach the PLL control's lock-lost branch, because the PLL model drops its lock only in reset; it is excluded from coverage with that reason. Scan is not simulated by the bench (the project's scan shift check covers it).
* The hold false path from the PLL's lock (`constraints/ring_top/crossings.sdc`) rests on the lock's synchronizers, which the sign-off's crossings check will judge once a final netlist exists. No proof or bench assertion stands for it yet, as the early run notes.
* Gate-level simulation, equivalence, crossings, IR drop, DRC and LVS have not been run. Flat timing and the clock tree across both levels wait for the routed levels (`checks/README.rst`).


## Building and testing

You need the tools installed on the project's machine: Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ORFS ASAP7 platform at `$FLOW_HOME` (`/opt/orfs/flow`), Rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of the continuous integration: the function checks of both levels (`signoff run --only lock,design,bench`, with mutants on the stop), the stop's flow through placement with the floorplan and flow checks, the early constraint checks of both levels; ends with `N passed, N failed` |
| `make place` | `ring_stop` through synthesis, scan flops, floorplan, placement |
| `make stop-cts stop-route stop-final stop-views` | the stop's clock tree, routing, GDS and hand-off views |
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
