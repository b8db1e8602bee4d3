# CES block

`ces_top` is the circuit-emulation engine of a utility and railway access chip. It carries 32 E1, T1 or VT circuits
over an MPLS fabric in both directions: timeslot bytes from the framers are packed into pseudowire packets (control
word, RTP header, structured payload), and packets from the fabric are checked, buffered by sequence number and played
out to the framers again. An ACR engine recovers each circuit's service clock from packet arrival times and sends a
frequency word per circuit to the neighbor's NCO bank. The block is built flat in sky130hd on an approved cell list,
at 77.76 MHz, with ten SRAM macros.

![Placed layout](doc/images/ces_top_placed.png)

The block is **not signed off**, and the first full pass has not reached a routed GDS. Global routing of run
route-1 (flow of commit f1a0479, variant `base_f`) keeps 30,325 tracks of overflow, and detailed routing stood at
183,906 violations after its third pass, so no final database, GDS or full `signoff` run exists yet. RTL freeze is
declared at commit 07b0b60 (specification, RTL freeze). Netlist figures come from `signoff --only` on route-1's
globally routed database (`5_1_grt.odb`, whose netlist is the final one but for fill); the picture is the placed
database of run place-6.

What is closed:

- Specification (`doc/specification.rst`), interface with the outcome wherever requests meet (`doc/interface.rst`),
  and the review table of the plan, R1 to R14 and S1 to S4 (`doc/design_review.rst`).
- Two Murphi models of the ordering and replay rules, both passing as the specification stands (`make model`,
  `doc/protocol_models.rst`). Each of their counterexamples changed the specification.
- The full RTL at 32 circuits, a reference model and an 11-run self-checking testbench. On the frozen RTL, `signoff`
  passes lock, design, bench, coverage (98.65% of lines, 97.5% of branches) and mutants (28 of 30, 18 of 20 in
  control logic); coverage now runs in CI.
- On route-1's globally routed netlist, `signoff --only` passes size (65,307 cells, buffers and ties aside), gatesim,
  equiv and rtl (every one of 12,818 registers and 156 outputs proved equal to the RTL), structure and crossings.
- The flow through the clock tree: synthesis, floorplan (45% start, 44.81% read), scan, placement, and a clock tree
  with the SRAM clock pins on the register tree, ahead of their capture flops (run cts-3: setup -0.070 ns on two
  endpoints, hold met, placement parasitics). Floorplan check and `signoff --early` pass on place-6.
- The own checks for the final layout are written and seen failing on bad inputs (clock arrivals with a planted late
  SRAM clock, utilization on a 68% case, scan flush with a planted break); on the tree stage the clock-arrival script
  and the scan flush pass. They have not run on a final layout.

What is open:

- Routing. Global routing leaves 30,325 tracks of overflow, over half of it on edges inside the macro rows, and it
  did not clear with more iterations (`runs/08_wider_channel.rst`). Detailed routing fell from 226,662 to 183,906
  violations in three passes (`runs/09_first_routed_pass.rst`). Why the router crosses the macro rows, where the
  mirrored row 1 has its pins, is the first thing to read next.
- Every layout, deck and timing check of `signoff`, the own checks of the final layout, fill, GDS, DRC, LVS, power,
  IR drop and the hand-off views (LEF, Liberty, SPEF), as listed in `signoff/pending`.
- Repair after global routing and the second antenna round are off for this pass, so timing is that of the tree
  stage (-0.070 ns on two endpoints with placement parasitics, run cts-3) plus what routing changed.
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
- The flops of each of the 256 gated banks are spread along their channel by the read multiplexers, up to 950 um
  wide, so each gated tree spans the channel (record 08), and the clock gates arrive about 1.5 ns ahead of the flops.
- The SDC sets no clock-path slew limit, so the clock-slew script that the requirements name for that case is not
  written.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Circuits | 32 planned, 24 to 40 accepted | 32 (legal range 24 to 32, 33 refused at elaboration) | `make check-size` |
| Cells | about 38,000 | 69,649 at synthesis, planned size corrected; 77,164 after the tree, 13,003 antenna diodes | cts-3, route-1 |
| Approved cell list | every instance on it | synthesized and placed netlists on the list; final database not built | place-6 |
| clk_core | 77.76 MHz (12.86 ns), slow corner, OCV | -0.070 ns on 2 endpoints after the tree, placement parasitics | cts-3 |
| pclk | 50 MHz | no failing pclk path after the tree | cts-3 |
| Hold (ss and ff) | no violation | met with 0.05 ns margin after 1,527 hold buffers, placement parasitics | cts-3 |
| Scan shift | 20 MHz, eight chains | flush passes through all eight chains on the tree's netlist; shift timing not measured | cts-3 |
| Egress throughput | 100% of beats accepted | 100 | bench workload |
| ACR updates | 100% of accepted packets | 100 | bench workload |
| ACR update bound | 8 cycles from the header | last write at edge 8, RTL assertion | bench |
| Outline | about 1.6:1, 45% start | core 3,449.08 x 2,156.96 um (1.60:1), 44.81% at the start, 45.4% placed | place-6 |
| Signal layers | met1 to met4 | MAX_ROUTING_LAYER met4, checked by the floorplan check | place-6 |
| Static IR drop | 3% per rail | not measured (no final database) | none |
| DRC and LVS | clean | not run (no GDS); 183,906 detailed-routing violations | route-1 |
| Sign-off | SIGNOFF PASS | not run whole; `--only` of the function and netlist checks: 11 passed | route-1 |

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
