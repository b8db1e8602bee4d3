# CES block

`ces_top` is the circuit-emulation engine of a utility and railway access chip. It carries 32 E1, T1 or VT circuits
over an MPLS fabric in both directions: timeslot bytes from the framers are packed into pseudowire packets (control
word, RTP header, structured payload), and packets from the fabric are checked, buffered by sequence number and played
out to the framers again. An ACR engine recovers each circuit's service clock from packet arrival times and sends a
frequency word per circuit to the neighbor's NCO bank. The block is built flat in sky130hd on an approved cell list,
at 77.76 MHz, with ten SRAM macros.

![Routed layout](doc/images/ces_top_routed.png)

The picture is the routed layout of run route-2, drawn by `make flow-routed-picture` (`scripts/layout_picture.py`).

The block is **not signed off**. The first full pass has reached a routed, streamed layout (run route-2, commit
52d7792, variant `r2r`), and one whole `signoff run` has been made on it (`signoff run signoff/ces_top.toml -D
variant=r2r`, verdict SIGNOFF FAIL). Its one real failure without a pending row is rtl; ten checks failed only because
route-1's pending rows had no miss left under them, and those rows are removed. Every miss of the run is now in
`signoff/pending` with its figure. RTL freeze is declared at commit 07b0b60 (specification, RTL freeze). route-2 took global routing with five overflow iterations
and six detailed passes, set on the make command line, while the committed flow gives 50 and 24
(`runs/11_routed_pass.rst`).

What is closed:

- Specification (`doc/specification.rst`), interface with the outcome wherever requests meet (`doc/interface.rst`),
  and the review table of the plan, R1 to R14 and S1 to S4 (`doc/design_review.rst`).
- Two Murphi models of the ordering and replay rules, both passing as the specification stands (`make model`,
  `doc/protocol_models.rst`). Each of their counterexamples changed the specification.
- The full RTL at 32 circuits, a reference model and an 11-run self-checking testbench. Coverage runs in CI.
- In the whole run on route-2, `signoff` passes lock, design, size, bench, structure, equiv, crossings, coverage,
  mutants, gatesim and goals. Every measured item of placement, grid, power, parasitics, corners, exceptions,
  constrained, sdc, macros and ir passes too, and those checks failed only on their stale pending rows
  (worst static drop 0.55% on VDD and 0.57% on VSS, with the grid fed at the met5 strap ends).
- Floorplan and routing resources: channel 1 was widened and the placement density lowered after route-1's overflow
  was traced to channel 1's horizontal tracks, which took global overflow from 30,325 tracks to 1,777 after five
  iterations and to 3 after 50 (`runs/10_channel_shares.rst`).
- Own checks on the final layout (`make final-checks`): scan flush through all eight chains with its planted break
  caught, the four-state reset check on the final netlist, clock arrivals at the slow corner in both modes, and
  the starting utilization (44.81%) with its bad case.

What is open, in order of cost to close:

- Horizontal routing. In the south band and channel 1, met3 is 60 to 79% used by global routing and met1 40 to 49%,
  so the router needs many passes and met1 cannot be relieved without new overflow (record 10). route-2 ended at
  3,459 detailed-routing violations and 718 shorts, some of them nets that global routing had put through pack_hi.
  The floorplan needs more height where the logic is.
- Timing: setup -3.47 ns at the slow corner on 1,470 endpoints, led by clock-gate enables whose gates are clocked
  about 1.5 ns ahead of their banks (the banks spread along their channel); hold -0.016 ns on 5 endpoints at the fast
  corner. Clock slew up to 458 ps against 150 at tt on the gated banks, and port-register skew 0.552 ns against 0.5.
- The scan_en port drives 308 branch buffers across the die with no buffer of its own, 22.6 ns of slew at ss.
- Antennas: 547 nets over the ratio after routing, with no repair round after detailed routing in this pass.
- DRC and LVS: 1,096 DRC markers in 11 rules, at the routing violations; LVS finds 156 shorts and 5,191 wires
  touching the 2 KB macros' inner met1, where global routing had sent nets across them.
- RTL equivalence: 27 of 12,983 registers of the reassembler's classification differ from the RTL and 3 are
  undecided. Synthesis re-encoded `class_q` (3 bits in the RTL, four in the netlist), and equiv between the
  synthesized and final netlists passes. The cause has not been read further.
- Own checks: one `buf_12` from repair at global routing is off the approved list, and four SRAM read clocks arrive
  up to 0.062 ns after their first capture flop at the fast corner.
- CI runs the flow through placement and the mutants, about 75 minutes, not the 20 aimed at.

Known weaknesses, found by tests, models or reasoning and left as they are:

- Four mutant survivors are unreachable by legal inputs (an APB state that a legal master never holds, a last beat in
  the classification cycle, a byte in an enable's clear cycle, and a re-centre meeting an enable's clear).
- A packet whose slot the playout takes exactly at the edge of its last beat counts as late but still updates the
  ACR (Specification, Egress pipeline).
- Icarus cannot read a variable index on an outer packed dimension, which four RTL files use, so the four-state check
  of the RTL simulates Yosys's elaboration of those modules and says so on every run.
- The 6-cycle presetn minimum holds at the specified 50 MHz pclk; at much faster pclk the first access after an APB
  reset can fail.
- The SDC sets no clock-path slew limit, so the clock-slew script that the requirements name for that case is not
  written; `signoff` measures clock slew against its own limit.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Circuits | 32 planned, 24 to 40 accepted | 32 (legal range 24 to 32, 33 refused at elaboration) | `make check-size` |
| Cells | about 38,000 | 69,649 at synthesis, planned size corrected; 78,944 in the final database with 12,380 antenna diodes | route-2 |
| Approved cell list | every instance on it | one `buf_12` from repair at global routing is off the list (`make final-cells`) | route-2 |
| clk_core | 77.76 MHz (12.86 ns), slow corner, OCV | -3.47 ns, 1,470 endpoints, extracted parasitics | route-2, signoff |
| pclk | 50 MHz | no failing pclk path | route-2, signoff |
| Hold (ss and ff) | no violation | -0.016 ns on 5 endpoints at ff | route-2, signoff |
| Scan shift | 20 MHz, eight chains | flush passes through all eight chains on the final netlist; shift timing in the slack figure above | route-2 |
| Egress throughput | 100% of beats accepted | 100 | bench workload |
| ACR updates | 100% of accepted packets | 100 | bench workload |
| ACR update bound | 8 cycles from the header | last write at edge 8, RTL assertion | bench |
| Outline | about 1.6:1, 45% start | core 3,449.08 x 2,156.96 um (1.60:1), 44.81% at the start, 47% design area after routing | route-2 |
| Signal layers | met1 to met4 | MAX_ROUTING_LAYER met4, checked by the floorplan check | place-7 |
| Static IR drop | 3% per rail | 0.55% on VDD, 0.57% on VSS, grid fed at the met5 strap ends (estimate: SRAM power from the limits' 10 mW) | route-2, signoff |
| DRC and LVS | clean | DRC 1,096 markers in 11 rules; LVS 156 shorts and 5,191 wires on macro metal | route-2, signoff |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 11 checks pass, rtl fails, 10 fail only on stale pending rows, 8 are open | route-2, signoff |

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | the project's own quick checks: size check, cell-list check and its bad case, four-state reset check and its bad case, testbench |
| `make ci` | the test command, which `.ci/run` calls: `make test`, then `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its checks, and `signoff run --early` on the placed database |
| `make model` | the two Murphi protocol models (installs rumur; outside CI) |
| `make flow-place` | synthesis, floorplan, macro and pin placement, power grid, scan, global and detailed placement |
| `make flow-final` | the flow on to the clock tree, routing, fill and GDS |
| `make signoff` | rebuilds the design to GDS, then runs the full `signoff` command and the own checks of the final layout (`make final-checks`); it fails where any of them fails |

`make final-checks` runs, on the final database: the approved-list check over every instance (taps, fill, diodes,
tree and repair cells included), the scan flush through all eight chains and its planted break, the four-state reset
check on the final netlist, the clock-arrival script at both corners in both modes (SRAM clock pins against their
capture flops, insertion delay and skew at the port registers) with its planted late clock, and the starting
utilization with its bad case.

The tools are those of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME),
Verilator, Icarus Verilog, KLayout, Magic and the `signoff` command, with the sky130A kit in $PDK_ROOT. `.ci/run`
checks that they are present and installs the few Debian packages that the scripts use. Sign-off is the installed
`signoff` command, configured in `signoff/ces_top.toml` with the locked limits in `signoff/ces_top.limits.toml`.
Build output goes to `build/`, which is not committed.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, SRAM simulation models, Murphi models |
| `sdc/` | constraints by clock and interface, modes `func` and `shift` |
| `flow/` | ORFS configuration, floorplan, pin order, power grid, scan, placement, clock tree and routing hooks |
| `scripts/` | approved cell list and its check, SRAM run-time views, four-state check, scan flush, floorplan check, clock arrivals, utilization, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, constraints, floorplan, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs that the project's own checks use |
