# Multicast cell ring

This repository holds the multicast cell ring of a switch ASIC, from RTL to layout on ASAP7 at 1.125 GHz. Sixteen 25G line ports on eight stops share one slotted ring of 20 slots. A cell is stored once with a 16-port fanout bitmap, copied by every stop whose ports are set, and kept in each receiving stop's output-queued egress buffer. A stop whose ingress queue passes a threshold reserves a slot when the circulating token passes, and every stop writes threshold backpressure into each slot. The stop partition `ring_stop` (12 SRAM macros) is hardened once and placed eight times. The top level `ring_top` holds the two wrap stations, the configuration injector, the token generator, the PLL control, the clock root and the `fabric_pll` black box.

![Routed top level: the stops in two rows, the spine with the PLL and its keep-out, the wrap stations at both ends](runs/ring_top_final.png)

The design is **not signed off**. The stop (`route-09`) was taken to GDS in this commit's flow and through a full `signoff run`; it meets setup and hold at both corners and misses slew on one tie net and 56 wires, port buffers on its ring inputs, clock slew at TT and static IR drop (`signoff/pending`). The top was rebuilt on this commit's RTL and routed (`top-route-05`, two router markers); its ECO on the routed stop's views was stopped by the kernel for want of memory during its detailed route, while the flat timing sessions and both sign-off runs shared the machine, so its figures come from a final layout made from its routed database without the ECO. The bench figures were measured on this commit. Figures that involve the SRAM macros rest on their typical-only timing views and are estimates. RTL freeze is declared at commit 46f0044 (below).

## Targets and results

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Stop throughput | at least 0.087 cells per cycle per stop | 0.087 | bench `+test=workload` |
| Load on the busiest hop | at most 0.70 slots per cycle | 0.556 | bench `+test=workload` |
| Dropped cells | 0 | 0 | bench `+test=workload` |
| Ring loop | exactly 20 cycles | 20 | bench `+test=latency` |
| Last ingress beat to the farthest buffer, idle ring | at most 25 cycles | 24 (lone cell 23) | bench `+test=latency` |
| Bench runs passing | all | every run at both levels, on RTL and netlists | `signoff run` (bench, gatesim) |
| Mutants caught (stop) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run signoff/ring_stop.toml --only mutants` |
| Mutants caught (top, outside CI) | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run signoff/ring_top.toml --only mutants` |
| Coverage | 90% of lines and branches | stop 100% / 100%, top 100% / 99.8% | `signoff run --only coverage` (in CI) |
| Stop cells | about 22,000 (ceiling 44,000) | 34,180 at synthesis, 41,814 routed, `EGRESS_DEPTH` 64 | `route-09` |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,869 at synthesis | `top-route-05` |
| SRAM macros and PLL | 12 per stop, 96 in all, and the PLL | 12 per stop, 96, PLL placed | `route-09`, `top-route-05` |
| Stop utilization | 56% | 56.1% placed, 59% routed, in a 205.20 x 102.60 um outline | `place-14`, `route-09` |
| Stop setup at 888.8 ps, SS, 5% OCV, 30 ps | slack not negative | +2.3 ps | sign-off on `route-09` |
| Stop hold, 8 ps | slack not negative | met at SS and FF (+13.8 / +10.1 ps in the flow) | sign-off on `route-09` |
| Stop routing | no overflow, no DRC marker | 0 overflow, 0 markers after both ECO passes | `route-09` |
| Stop static IR drop | 1% of the 3% core budget | 1.26% VDD, 1.26% VSS | sign-off on `route-09` |
| Clock insertion, PLL output to any flop | at most 595 ps | 477.3 to 606.7 ps at SS, 338.0 to 425.3 ps at FF | flat check on `route-09` and `top-route-05` without its ECO |
| Clock skew across levels | at most 100 ps | 129.4 ps at SS, 87.3 ps at FF | flat check on `route-09` and `top-route-05` without its ECO |
| Top setup and hold | slack not negative | setup -87.4 ps at SS, hold -14.8 / -24.1 / -33.6 ps at SS / TT / FF, shift hold -84.9 ps at SS, before the ECO, with the routed stop's views | sign-off on `top-route-05` without the ECO |
| Top routing | no overflow, no DRC marker | 0 overflow, 2 markers before the ECO | `top-route-05` |
| SLVT share | at most 28% of cells | 3.5% stop, 3.4% top | `checks` on `route-09` and `top-route-05` without its ECO |
| PLL keep-out | no cells, no signal routing | 0 cells, 0 signal shapes, 0 other supply shapes on the routed top | `checks` on `top-route-05` without its ECO |
| Sign-off | SIGNOFF PASS at both levels | stop SIGNOFF FAIL, whose only failures were two pending rows that nothing failed under any more (now removed), with 23 checks passed and electrical, clocks and IR open; top not run on its ECO (see `signoff/pending`) | `route-09`, `top-route-05` |

## What is done and what is open

Landed and working:

* The specification in `doc/`: the plan with floorplan and clocking and the derived sizes and margins, the interface and register specification, the constraints, both floorplans, the protocol models, integration notes and the design review table (the plan's findings DR1 to DR13 and four cases of a second reading).
* The RTL of both levels at full size, with every memory, clock gate, synchronizer and clock mux behind a wrapper, the PLL's LEF, Liberty and behavioural model, and own models of the SRAMs. `EGRESS_DEPTH` is 64, the depth nearest the planned stop size, with the congestion thresholds derived for it.
* RTL freeze at commit 46f0044. Its last two changes came from the top's runs: the reset stages are packed, so that the RTL check pairs the netlist's registers with the RTL's, and the top's own logic has one reset chain for each end of the die (`top-route-04`). After placement with scan (`place-14`) the stop holds 5,449.7 um2 of cells and taps and 5,991.4 um2 of macros, so 56% gives a core of 20,430 um2; the stop's core of 203.04 x 100.44 um (20,393 um2, 56.1%) in a 205.20 x 102.60 um outline is the outline to fix.
* The top-level testbench (ten runs, about 22 s of simulation) and its reference model. Every run passes on the RTL and on the final netlists at both levels, and the benches meet the mutant and coverage bars at both levels.
* Two Rumur models of the slot protocol (`make model`, all eight configurations pass).
* The stop from RTL to GDS and hand-off views in one `make` (`route-09`): the ring stages placed in bit slices at the heights of their ring pins, a clock tree whose flops spread over 88.2 ps, a detailed route with no marker, and an ECO in two passes, the second on the first pass's extracted wires. It meets setup (+2.3 ps) and hold at SS and FF. Its sign-off passes everything but electrical, clock slew at TT and IR (below).
* The top on this commit's RTL, with a scan enable tree and V6 and V7 cuts spaced for the kit's rules, routed with two markers (`top-route-05`). A sign-off run on its layout without the ECO, with the stop's GDS merged, passed lock, size, design, structure, equivalence, the RTL check, bench, netlist simulation, crossings, coverage, mutants, placement, the grid, power, LVS, parasitics and corners, and missed slack and electrical (slew on the synchronizer's unbuffered asynchronous clear to the port gate copies, 3.1 ns); its DRC, IR, routing and clock groups had not ended when this landed.
* The project's scan shift check passes on the routed stop. It had read every chain one cycle late, because its bench strobed `scan_out` at the falling edge, before the chain's lockup latch opened.
* `make signoff`, which builds both levels to GDS and hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and runs both sign-offs and the project's checks (not yet run from a clean checkout in one go).
* CI (`make ci`): the function and coverage checks of both levels with the stop's mutants, the stop's flow through placement with the floorplan and flow checks (the floorplan check is also seen to fail on a bad database), and the early constraint checks of both levels.

Open, in the order in which they hold the design back:

* The top's ECO and final layout on the routed stop (its run was killed for want of memory, `top-route-05`). This session's top was built on the abstract of the stop after its tree, whose clock latency came from the kit's wire estimate (51 ohm/um): 257.9 ps at SS where the routed stop's view gives 221.3 ps. The top's registers therefore stand about 36 ps after the stops' flops at SS, and the transmit ports' `tx*_ready` miss both setup at SS (-6.5 ps) and hold at FF (-6.0 ps) after the ECO's repair. Balancing on both corners and a tighter `tx*_ready` budget inside the stop are the next steps.
* The stop's electrical check: one tie cell drives bit 6 of every egress bank's read and write address across the egress (3.07 ns slew), 56 other wires exceed 320 ps at SS, and 180 ring input ports reach a gate with no port buffer between (the flow removes the ring ports' buffers to keep their wires off the macros).
* The stop's static IR drop is 1.26% against its 1% share of the 3% budget, at the egress banks.
* Clock slew at TT in the stop: 70.3 ps against 60 ps on 18 flops of a receive skid buffer, whose gated clock leaf spans 36 x 32 um.
* The stop is 34,180 cells against about 22,000 at the depth nearest the plan. Most of the size is the 7,700 flops of the planned registers.
* The bench cannot reach the PLL control's lock-lost branch, because the PLL model drops its lock only in reset; it is excluded from coverage with that reason. Scan is not simulated by the bench (the project's scan shift check covers it).
* Not run: the top's scan shift on routed netlists, `make signoff` from a clean checkout.

## Building and testing

You need the tools installed on the project's machine: Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ORFS ASAP7 platform at `$FLOW_HOME` (`/opt/orfs/flow`), Rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of the continuous integration: the function and coverage checks of both levels (`signoff run --only lock,design,bench,coverage`, with mutants on the stop), the stop's flow through placement with the floorplan and flow checks, the early constraint checks of both levels; ends with `N passed, N failed` |
| `make place` | `ring_stop` through synthesis, scan flops, floorplan, placement |
| `make signoff` | both levels from the RTL to GDS and views, then both sign-off runs and the project's checks (hours; outside CI) |
| `make stop-cts stop-route stop-final stop-views` | the stop's clock tree, routing, extraction and two ECO passes, GDS and hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) |
| `make top-place top-cts top-route top-final top-views` | the same for `ring_top`, on the stop's views |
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
