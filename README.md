# CES block

`ces_top` is the circuit-emulation engine of a utility and railway access chip. It carries 32 E1, T1 or VT circuits
over an MPLS fabric in both directions: timeslot bytes from the framers are packed into pseudowire packets (control
word, RTP header, structured payload), and packets from the fabric are checked, buffered by sequence number and played
out to the framers again. An ACR engine recovers each circuit's service clock from packet arrival times and sends a
frequency word per circuit to the neighbor's NCO bank. The block is built flat in sky130hd on an approved cell list,
at 77.76 MHz, with ten SRAM macros.

![Placed layout](doc/images/ces_top_placed.png)

The block is **not signed off**. The RTL, the testbench, the constraints and the flow through detailed placement
are in place; the clock tree, routing, GDS and the full `signoff` run are not done yet, so every layout and timing
check of `signoff` stands open in `signoff/pending`. RTL freeze has not been declared. Figures below come from the RTL of commit
07b0b60 with the flow of commit 785074e, and name their run (see `runs/runs.rst`); the picture is the placed database of run place-5r.

What is closed:

- Specification (`doc/specification.rst`), interface with the outcome wherever requests meet (`doc/interface.rst`),
  and the review table of the plan, R1 to R14 and S1 to S4 (`doc/design_review.rst`).
- Two Murphi models of the ordering and replay rules, both passing as the specification stands (`make model`,
  `doc/protocol_models.rst`). Each of their counterexamples changed the specification.
- The full RTL at 32 circuits, a reference model and an 11-run self-checking testbench that passes on the RTL:
  `signoff run --only lock,design,bench,mutants` passes (mutants: 28 of 30, and 18 of 20 in control logic). Coverage
  was 98.7% of lines and 97.5% of branches in a run one commit earlier; CI does not run it before RTL freeze.
- The approved cell list built from the installed kit and its check (seen failing on a41o and dfrtp), the
  four-state reset check in Icarus, and the scan flush through all eight chains of the placed netlist.
- Constraints by mode and interface, the floorplan, macro rows, pin order, power grid, scan stitching and placement,
  with `signoff run --early` passing on the placed database and the floorplan check passing.

What is open:

- Placed setup slack at the slow corner is -0.001 ns (aim: no worse than -0.64 ns), after one round of setup repair
  at placement, with ideal clocks. What limits it is the classifier's mark into the playout's slot-state flops
  (`runs/04_placement_repair.rst`).
- Clock tree, routing, antennas, fill, GDS, DRC, LVS, power and IR drop; the hand-off views (LEF, Liberty, SPEF).
- The planned size: the design synthesizes to 69,649 cells against the plan's 38,000, so the specification
  corrects it (record 02). CIRCUITS stays at 32.
- The pipeline model runs in 293 s on a loaded machine, close to its five-minute bound.
- CI runs the flow through placement, so it takes about 75 minutes, not the 20 aimed at.
- `make signoff` runs the flow through placement and then the full command, which then fails on every check that
  needs a routed layout, as listed in `signoff/pending`.


Known weaknesses, found by tests, models or reasoning and left as they are:

- Four mutant survivors are unreachable by legal inputs (an APB state that a legal master never holds, a last beat in
  the classification cycle, a byte in an enable's clear cycle, and a re-centre meeting an enable's clear).
- A packet whose slot the playout takes exactly at the edge of its last beat counts as late but still updates the
  ACR (Specification, Egress pipeline).
- Icarus cannot read a variable index on an outer packed dimension, which four RTL files use, so the four-state check
  simulates Yosys's elaboration of those modules and says so on every run.
- The 6-cycle presetn minimum holds at the specified 50 MHz pclk; at much faster pclk the first access after an APB
  reset can fail.
- The plan's unit budgets were low: the segmenter, playout and packetizer are about twice theirs.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Circuits | 32 planned, 24 to 40 accepted | 32 (legal range 24 to 32, 33 refused at elaboration) | `make check-size` |
| Cells | about 38,000 | 69,649 at synthesis, planned size corrected | place-5r |
| Approved cell list | every instance on it | synthesized and placed netlists on the list; final netlist not built | place-5r |
| clk_core | 77.76 MHz (12.86 ns), slow corner, OCV | placed WNS -0.001 ns, TNS -0.001 ns, ideal clocks | place-5r |
| Placed slack aim | no worse than -0.64 ns | -0.001 ns | place-5r |
| pclk | 50 MHz | no failing pclk path at placement | place-5r |
| Hold (ss and ff) | no violation | not measured (no clock tree) | none |
| Egress throughput | 100% of beats accepted | 100 | bench workload |
| ACR updates | 100% of accepted packets | 100 | bench workload |
| ACR update bound | 8 cycles from the header | last write at edge 8, RTL assertion | bench |
| Outline | about 1.6:1, 45% start | 3,405.8 x 2,129.8 um core, 1.60:1, 45.0% at synthesis, 46.6% placed | place-5r |
| Signal layers | met1 to met4 | MAX_ROUTING_LAYER met4, checked by the floorplan check | place-5r |
| Static IR drop | 3% per rail | not measured | none |
| Sign-off | SIGNOFF PASS | not run whole; `--only lock,design,bench` PARTIAL with all passing | bench |


## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | the project's own quick checks: size check, cell-list check and its bad case, four-state reset check and its bad case, testbench |
| `make ci` | the test command, which `.ci/run` calls: `make test`, then `signoff run --only lock,design,bench,mutants`, the flow through detailed placement with its checks, and `signoff run --early` on the placed database |
| `make model` | the two Murphi protocol models (installs rumur; outside CI) |
| `make flow-place` | synthesis, floorplan, macro and pin placement, power grid, scan, global and detailed placement |
| `make signoff` | rebuilds the design and runs the full `signoff` command |

The tools are those of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME),
Verilator, Icarus Verilog, KLayout and the `signoff` command, with the sky130A kit in $PDK_ROOT. `.ci/run` checks that
they are present and installs the few Debian packages that the scripts use. Sign-off is the installed `signoff`
command, configured in `signoff/ces_top.toml` with the locked limits in `signoff/ces_top.limits.toml`. Build output
goes to `build/`, which is not committed.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, SRAM simulation models, Murphi models |
| `sdc/` | constraints by clock and interface, modes `func` and `shift` |
| `flow/` | ORFS configuration, floorplan, pin order, power grid, scan and placement hooks |
| `scripts/` | approved cell list and its check, SRAM run-time views, four-state check, scan flush, floorplan check |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, constraints, floorplan, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs that the project's own checks use |
