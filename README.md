# Multicast cell ring

This repository holds the multicast cell ring of a switch ASIC, from RTL to layout on ASAP7 at 1.125 GHz. Sixteen 25G line ports on eight stops share one slotted ring of 20 slots. A cell is stored once with a 16-port fanout bitmap, copied by every stop whose ports are set, and kept in each receiving stop's output-queued egress buffer. A stop whose ingress queue passes a threshold reserves a slot when the circulating token passes, and every stop writes threshold backpressure into each slot. The stop partition `ring_stop` (12 SRAM macros) is hardened once and placed eight times. The top level `ring_top` holds the two wrap stations, the configuration injector, the token generator, the PLL control, the clock root and the `fabric_pll` black box.

![Routed top level: the stops in two rows, the spine with the PLL and its keep-out, the wrap stations at both ends](runs/ring_top_final.png)

The stop partition is **signed off**: `route-18` (commit 1665549, ECO with a 25 ps setup margin) gives `SIGNOFF PASS ring_stop` with 27 checks passed, setup +9.3 ps at SS and hold +10.0 ps at FF (`runs/route-18.rst`), and its rebuild from an empty build folder on a new machine (`route-19`, commit d332404) repeats every figure and the `SIGNOFF PASS`. The top level passes its sign-off: `top-eco-04` (commit 64e8b3a) is the routed top of `top-route-17` (commit 570e206, on the views of `route-20`, the stop rebuilt from an empty build folder with `route-18`'s figures and `SIGNOFF PASS`) with a last flow stage that balances the stop tree's columns and pads hold at the stop pins by threshold voltage swaps, which change no wire (`runs/top-eco-04.rst`). Its sign-off run (`-j 12`, `--record`) gives `SIGNOFF PASS ring_top` with 29 checks passed: setup +37.8 ps at SS and hold +2.4 ps (shift mode, FF) with the line and management ports timed against `core_clk_out` at its pin, DRC clean, IR 1.67% (`VDD`), 1.70% (`VSS`) and 1.09% (`VDD_PLL`). The design as a whole is **not signed off**, because the project's flat timing across both levels still misses setup by 7.0 ps at SS on the two ring hops that cross from the stop tree's west branch to its east branch (`u_stop1` to `u_stop2` and `u_stop5` to `u_stop6`), where the 5% derates act on both branches below the stop tree's root. Flat hold passes in both modes at SS and FF (+2.9 ps functional, +1.7 ps shift at FF), and the clock tree, scan shift, four-state, keep-out and Vt checks pass. The bench figures were measured on this commit. Figures that involve the SRAM macros rest on their typical-only timing views and are estimates. RTL freeze is declared at commit 46f0044 (below).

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
| Stop cells | about 22,000 (ceiling 44,000) | 34,878 at synthesis (714 tie cells), 31,546 in the size check (buffers and ties aside), 43,771 routed with taps, `EGRESS_DEPTH` 64 | `route-12` |
| Top's own cells | about 13,000 (ceiling 26,000) | 10,943 at synthesis | `top-route-06` |
| SRAM macros and PLL | 12 per stop, 96 in all, and the PLL | 12 per stop, 96, PLL placed | `route-10`, `top-route-06` |
| Stop utilization | 56% | 56% placed, 60% routed, in a 205.20 x 102.60 um outline | `route-18` |
| Stop setup at 888.8 ps, SS, 5% OCV, 30 ps | slack not negative | +9.3 ps at SS (functional mode, `u_ingress/u_queue.descriptors[701]`), met in both modes at every corner | sign-off on `route-18` |
| Stop hold, 8 ps | slack not negative | met in both modes at every corner (+10.0 ps) | sign-off on `route-18` |
| Stop routing | no overflow, no DRC marker | 0 overflow, 0 markers after every ECO pass; routing, DRC and LVS checks pass | `route-18` |
| Stop static IR drop | 1% of the 3% core budget | pass | sign-off on `route-18` |
| Clock insertion, PLL output to any flop | at most 595 ps | 472.0 to 552.4 ps at SS, 319.3 to 408.2 ps at FF | flat check on `route-20` and `top-eco-04` |
| Clock skew across levels | at most 100 ps | 80.5 ps at SS, 88.9 ps at FF | flat check on `route-20` and `top-eco-04` |
| `core_clk_out` at its pin against the port registers | ports timed against the pin | pin minus the 2,440 port registers' mean: -1.0 ps at SS, -30.5 ps at FF (reported, not a limit) | flat check on `top-eco-04` |
| Top setup and hold | slack not negative | met in both modes at every corner, ports against `core_clk_out` at its pin (setup +37.8 ps at SS, hold +2.4 ps in shift mode at FF); flat across both levels: functional setup -7.0 ps at SS on 4 inputs of the two ring hops that cross between the stop tree's branches, hold met in both modes (+2.9 ps functional, +1.7 ps shift, at FF) | sign-off and flat check on `top-eco-04` (on `route-20`'s views) |
| Top routing | no overflow, no DRC marker | 0 overflow, 0 router markers after every ECO pass; DRC (517 windows), routing and LVS checks pass | `top-route-17`, sign-off on `top-eco-04` |
| Top static IR drop | 2% of the core budget, 2% on the PLL rail | VDD 1.67%, VSS 1.70% with the stops' power (0.83 W), VDD_PLL 1.09% | sign-off on `top-eco-04` |
| Top clock slew at TT | at most 60 ps | 41.3 ps | sign-off on `top-eco-04` |
| SLVT share | at most 28% of cells | 3.5% stop, 3.0% top | `checks` on `route-20` and `top-eco-04` |
| PLL keep-out | no cells, no signal routing | 0 cells, 0 signal shapes, 0 other supply shapes | `checks` on `top-route-17` |
| Full scan | every flop that can be scanned on a chain | 18 chains pass the scan shift check; the top's 3,219 scan flops are all chained, the reference domain's ten on chain 16; 19 plain flops (the lock synchronizers' first stages and the asynchronously cleared reset synchronizer stages and port gates) | `checks` on `top-eco-04` |
| Sign-off | SIGNOFF PASS at both levels, and the project's checks pass | stop: SIGNOFF PASS (27 checks, `route-18`, `route-19` and `route-20`); top: SIGNOFF PASS (29 checks, `top-eco-04`); the project's flat timing misses setup by 7.0 ps, so the design is not signed off | `route-20`, `top-eco-04` |

## What is done and what is open

Landed and working:

* The specification in `doc/`: the plan with floorplan and clocking and the derived sizes and margins, the interface and register specification, the constraints, both floorplans, the protocol models, integration notes and the design review table (the plan's findings DR1 to DR13 and four cases of a second reading).
* The RTL of both levels at full size, with every memory, clock gate, synchronizer and clock mux behind a wrapper, the PLL's LEF, Liberty and behavioural model, and own models of the SRAMs. `EGRESS_DEPTH` is 64, the depth nearest the planned stop size, with the congestion thresholds derived for it.
* RTL freeze at commit 46f0044. Its last two changes came from the top's runs: the reset stages are packed, so that the RTL check pairs the netlist's registers with the RTL's, and the top's own logic has one reset chain for each end of the die (`top-route-04`). After placement with scan (`place-14`) the stop holds 5,449.7 um2 of cells and taps and 5,991.4 um2 of macros, so 56% gives a core of 20,430 um2; the stop's core of 203.04 x 100.44 um (20,393 um2, 56.1%) in a 205.20 x 102.60 um outline is the outline to fix.
* The top-level testbench (ten runs, about 22 s of simulation) and its reference model. Every run passes on the RTL and on the final netlists at both levels, and the benches meet the mutant and coverage bars at both levels.
* Two Rumur models of the slot protocol (`make model`, all eight configurations pass).
* The stop on the previous flow (`route-09`): RTL to GDS and views in one `make`, setup +2.3 ps and hold met at SS and FF after two ECO passes.
* The stop on this flow (`route-10`): a detailed route with no marker and the ECO in three passes, each routed with no marker. Its sign-off passes slack in both modes at every corner, routing, DRC and LVS, and no longer lists a tie net or a port without a buffer; VDD meets its 1% share of the IR budget.
* The stop rebuilt from synthesis (`route-11`, `route-12`): no router marker in any pass; `route-12`'s sign-off passes DRC, LVS, routing, the grid, static IR drop (0.70%, with the macro grid's M5 straps at half pitch), clock slew (25.4 ps at TT, with leaf buffers moved to their flops) and hold.
* A buffer beside each stop ring output that reaches a wrap station (`top-route-07`): slew passes at the top.
* The stop signed off (`route-18`): the ECO's three passes with a 25 ps setup margin, whose final layout kept 9.3 ps of it after the repaired nets were routed again; every one of the 27 sign-off checks passes.
* The top on the signed-off stop (`top-route-12`): the PLL's supply straps as bands of 2 um M9 straps beside the PLL's middle (DRC passes, PLL rail 1.54%), and `scan_clk` entering over the middle channel, straight above the clock root, which closed shift-mode hold (+10.0 ps at FF). No ECO pass left a router marker. Every sign-off check run on it passes but the core rails' IR drop.
* The stop's ECO with a 10 ps setup margin, faster delay cells on paths within 15 ps of a setup miss, a repeater beside any input port whose wire breaks the slew limit, and a delay cell at each hold endpoint that repair leaves below its margin (`route-13`, `route-14`): slew passes in the stop's sign-off, and setup misses on one endpoint by 1.7 ps.
* The clock leaf steps shared by both levels (`flow/clock_leaves.tcl`), and at the top a leaf buffer for flops on branch nets and an SLVT chain for `scan_clk` (`top-route-08`): clock slew at TT passes at the top, and the top's DRC passes on the 517 windows that sign-off draws.
* A slew step in every ECO pass (`flow/eco_slew.tcl`): `repair_design` times the nets it changes without their wires, so the drivers of pins still over the limit on the extracted wires are sized up one drive step; on `route-10`'s third pass it cleared the 39 hop pins in one round (37 drivers).
* The ECO's route in sessions of its own: the router's DRT-1231 stop on a routed net's pin (`route-10`, no cause found) is passed by taking that net's wire off and routing again, so `make` gets past the stop's ECO.
* A third ECO pass in shift mode (`top-eco-02`): the scan inputs' hold (-104.8 ps at SS on `top-route-06`) and `scan_mode`'s slew (1.50 ns) are repaired, and the nets beside an earlier pass's router markers are routed again, which cleared the two markers at the stop's edge. The top's routing, LVS, grid, placement and macro checks pass on it.
* The top balanced on the routed stop's latency and again on its own routed parasitics in the first ECO pass (`top-route-06`): the stop columns and register groups, up to 38 ps and 102 ps apart on the routed wires, were brought to the stops' flops with 9 delay buffers added and 10 taken out. Its final layout meets setup in both modes (+13.9 ps at SS in the flow), and the flat check across both levels meets the insertion and skew targets (501.1 to 577.7 ps, 76.6 ps at SS). `ref_clk` has its port buffer, and the PLL keep-out and Vt mix pass.
* The project's scan shift check passes on the routed stop (`route-09`) and through all 18 chains of the routed top (`top-route-13`, `top-route-14`, `top-route-16`, `top-route-17` and `top-eco-04`, where chain 16 holds 1,620 flops with the reference domain's ten) with the routed stop in every position.
* One shared delay chain for the top's register groups at the clock root (33 delay buffers instead of 211), the stop tree's root midway between its branches, and the top's registers balanced 25 ps after the stops' mean at SS (`top-route-14`): the clock tree check across both levels passes at SS and FF, no line port into a stop needs a hold pad at the top, and the top's whole sign-off run passes every check but IR (`SIGNOFF OPEN`, 28 passed).
* The top's power grid sized for the stops' current (`top-ir-05`, `top-route-16`): M8 and M9 meshes of 1.6 um straps every 5.4 um, M7 pairs every 5.4 um over the stops with one astride each stop's middle, where the IR analysis draws the stop's current, and a bump every 10.8 um each way. The estimate on the floorplan fell from 8.66% and 10.69% to 1.65% and 1.69%, the routed top kept no router marker, and the sign-off's IR check passes on `top-route-16` (VDD 1.67%, VSS 1.72%, VDD_PLL 1.09%).
* `make signoff`, which builds both levels to GDS and hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and runs both sign-offs and the project's checks. Its steps were run from an empty build folder on a new machine (`route-20` from commit 2f9efd2, then `top-route-17` at commit 570e206, both sign-offs and the project's checks), but not as one `make signoff` on one commit: the stop and the top took about 2 h 10 min and 2 h 45 min.
* The line and management ports timed against `core_clk_out` at its pin in functional mode, in the sign-off and in the flat timing (commits 6ac3033 and 709094b, `top-route-17`): `core_clk_out`'s port buffer has a chain of its own from the clock root and is balanced like a register group at the tree step and again on routed parasitics; the flat sessions report the pin's arrival against the 2,440 port registers at each corner. The flow's two-corner sessions count the same budgets from the port buffer's output, because there the generated clock's latency at FF is the SS one.
* The reference domain's registers on scan chain 16, behind the core registers and ahead of the chain's end latch, which runs on the reference clock (`flow/ring_top/scan_reference.tcl`); the scan link from the core into that domain has a functional-mode bound of one core period with its reason in `func.sdc`.
* CI (`make ci`): the function and coverage checks of both levels with the stop's mutants, the stop's flow through placement with the floorplan and flow checks (the floorplan check is also seen to fail on a bad database), and the early constraint checks of both levels.
* A last stage of the top's flow after the ECO passes (`flow/ring_top/eco_balance.tcl`, `top-eco-04`): it balances the stop tree's columns at SS by giving column and branch buffers slower threshold voltages (spread 10.6 to 2.6 ps), and gives the top's cells on hold paths into a stop pin slower threshold voltages up to the flow's margin plus 5% of the stop's internal clock latency at FF, which the stop's timing view does not derate. No wire changes. Flat hold then passes in both modes, flat setup improves from -15.2 to -7.0 ps, and the top's sign-off gives `SIGNOFF PASS ring_top` (29 checks).

Open, in the order in which they hold the design back:

* Flat setup across both levels (`top-eco-04` with `route-20`): the hops from `u_stop1` to `u_stop2` and from `u_stop5` to `u_stop6` miss by 7.0 and 6.6 ps at SS (`rx_payload[271]` and `[221]`). They cross from the stop tree's west branch to its east branch, and only the stop tree's root is common to their launch and capture clocks, so the 5% derates act on both branches in full, about 15 ps more than on a hop within one branch. The columns are balanced within 2.6 ps at SS, so both hops miss alike; the other hops meet setup by 6.3 ps or more. Three attempts were made on it (`top-route-14`: the stop tree's root midway between the branches, -8.8 ps; `top-route-17`: twice the spacing on the tree's nets, -15.2 ps, with three of them lengthened by the last ECO pass; `top-eco-04`: the balance by threshold voltage after the last pass, -7.0 ps). Any tree with two branches over the four columns puts one hop of each row across its root, so closing it needs a skew between the rows' stops or a deeper common path, which was not tried. The item stays in `signoff/pending`.
* Column 1 (`u_stop1`, `u_stop6`) reaches its stops about 6 ps after the other columns at FF, because the last ECO pass lengthened its branch's nets and its buffers are SLVT already, so the balance can only slow the other columns, and at SS alone. Routing those nets again restored them but left the west wrap station 5.1 ps short of hold at FF (`runs/top-eco-04.rst`). Of the 28 stop pins whose hold at FF was below the stage's target (flow margin plus 5% of the stop's internal clock latency), 18 stay below it for want of a slower cell on the top's side; the flat hold check passes on all of them.
* `core_clk_out` reaches its pin 30.5 ps ahead of the port registers' mean at FF (1.0 ps before it at SS), because it follows the top's registers, which are balanced 25 ps after the stops' flops at SS. The flow repairs the line inputs' hold against it, and no port path misses in the flat functional sessions.
* The stop is 34,878 cells against about 22,000 at the depth nearest the plan. Most of the size is the 7,700 flops of the planned registers.
* The bench cannot reach the PLL control's lock-lost branch, because the PLL model drops its lock only in reset; it is excluded from coverage with that reason. The branch's registers are on scan chain 16, and the scan shift check passes through them. Scan is not simulated by the bench.
* The bench's bound on a paused port's backlog and its choice of safe thresholds use 21 cells of congestion headroom (`LATE_CELLS` in `tb/ring_ref_model.sv`), while the specification gives 22, the count that the RTL has. The paused-port check is therefore one cell stricter than the specification, and the threshold choice leaves one cell less margin than the bench assumes. It passes on every run.
* Not run: `make signoff` as one command on one commit from a clean checkout.

## Building and testing

You need the tools installed on the project's machine: Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ORFS ASAP7 platform at `$FLOW_HOME` (`/opt/orfs/flow`), Rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of the continuous integration: the function and coverage checks of both levels (`signoff run --only lock,design,bench,coverage`, with mutants on the stop), the stop's flow through placement with the floorplan and flow checks, the early constraint checks of both levels; ends with `N passed, N failed` |
| `make place` | `ring_stop` through synthesis, scan flops, floorplan, placement |
| `make signoff` | both levels from the RTL to GDS and views, then both sign-off runs and the project's checks (hours; outside CI) |
| `make stop-cts stop-route stop-final stop-views` | the stop's clock tree, routing, extraction and three ECO passes, GDS and hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) |
| `make top-place top-cts top-route top-final top-views` | the same for `ring_top`, on the stop's views, with a last stage after the ECO passes that balances the stop tree's columns and pads hold at the stop pins by threshold voltage |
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
