# CES block

`ces_top` is the circuit-emulation engine of a utility and railway access chip. It carries 24 E1, T1 or VT circuits
over an MPLS fabric in both directions: timeslot bytes from the framers are packed into pseudowire packets (control
word, RTP header, structured payload), and packets from the fabric are checked, buffered by sequence number and played
out to the framers again. An ACR engine recovers each circuit's service clock from packet arrival times and sends a
frequency word per circuit to the neighbor's NCO bank. The block is built flat in sky130hd on an approved cell list,
at 77.76 MHz, with ten SRAM macros.

![Routed layout](doc/images/ces_top_routed.png)

The picture is the routed layout of run route-7e, drawn by `make flow-routed-picture`
(`scripts/layout_picture.py`): the eight 2 KB memories in two rows against the north edge, the two 1 KB memories at
the east end of the logic region, and the logic's wiring along the south edge.

The block is **not signed off**. The figures below come from route-7e (`runs/15_clean_sign_off.rst`): RTL c9eb705
(RTL freeze, CIRCUITS = 24), built by `make signoff` in a clean clone of 5cdca74 whose post-route ECO stage took the
scripts of de00f3e and f3df2d5 for its first two rounds, and a third ECO round with the scripts of 4ae60a3
(`make flow-final`, which runs it, then fill and finish). The committed flow (4ae60a3 and later) runs all three rounds
with the slow-driver step that only the third round had here. The whole `signoff run signoff/ces_top.toml
-D variant=r7e3` on that database at commit 45d8c77, with this pending list and the locked limits compared, ended
**SIGNOFF OPEN**: 27 checks passed, and clocks, electrical and record are open on the rows of `signoff/pending`,
each with its figure and cause. (The first run on it, in the clone, ended SIGNOFF FAIL only because route-4's slack
row had nothing left under it; that row is removed.)

What is closed:

- Specification (`doc/specification.rst`), interface with the outcome wherever requests meet (`doc/interface.rst`),
  the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- Size: CIRCUITS = 24, the accepted value nearest the planned size; the planned size is corrected to the synthesized
  60,098 cells (specification, Sizing), and the outline was derived again at 45% (44.82% measured).
- Function: the 11-run self-checking testbench, the reference model, coverage (99.0% lines, 97.7% branches) and
  mutants (28 of 30, 18 of 20) at 24 circuits. The four surviving mutants have SBY proofs (`make formal`,
  specification, Mutant proofs). Two Murphi models of the ordering and replay rules (`make model`).
- Floorplan: one logic region along the south edge, with the macros against the north edge. Global routing ends
  without overflow and detailed routing without violations; antennas are repaired after detailed routing.
- Clock tree: a clock gate per cluster of at most 8 registers of its bank (2,880 gates), only the port trees built,
  the port buffers back beside their pins with repeaters, the scan enable tree built again after the tree, and each
  SRAM clock pin on a repeated branch of its own (`doc/floorplan.rst`, Clock tree; records 14 and 15).
- Post-route ECO: three scripted rounds in `make flow-final`, each timed on parasitics extracted as sign-off
  extracts them (setup at ss -0.742, -0.241 and -0.033 ns before rounds 1 to 3, +0.006 ns after).
- In route-7e's run at 45d8c77, `signoff` passes lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions
  and goals. Setup and hold pass at every corner and mode (setup +0.006 ns at ss, hold +0.047 ns at ff, on
  parasitics extracted with the kit's rules and 5% OCV), and clock slew passes (131 ps at tt against 150).
- Own checks on the final layout (`make final-checks`): every instance on the approved list, the scan flush through
  all eight chains with its planted break caught, the four-state reset check, every SRAM clock pin ahead of its first capture flop at ss and ff in both modes with
  its planted fault caught, and starting utilization with its bad case (route-7e).
- Hand-off views built from route-7e and loaded by their tools (`make handoff`).

What is open:

- Electrical (`signoff/pending`): 5 `dout` pins of the two 1 KB macros over their 27.56 fF limit at ss (worst
  82.97 fF), each with its first load 102 to 113 um away on the routed database, and 1.58 ns of slew at ss (limit
  1.5) on `din0[19]` of two jitter macros, driven by one `sdfxtp_4`. The ECO rounds' `repair_design` leaves both.
- Clocks (`signoff/pending`): port-register skew 0.516 ns at ss (limit 0.5) on 8 of 550 port registers, the read-data
  capture flops of `g_jitter[0].u_hi`, clocked at 5.65 ns against the 5.13 ns mean.
- Record: no signed-off run, so `runs/signoff.csv` has no row.
- Release: `make signoff` ran from a clean clone (route-7, record 15), but the committed flow's three ECO rounds with
  the slow-driver step in each have not yet run as one `make signoff`; route-7e took its third round separately.
  The release run failed (see Release).
- CI time: `.ci/run` from a clean clone took 24.5 minutes at ae5a488, against the 20 aimed at; not measured again.

Known weaknesses, found by tests, proofs or reasoning and left as they are:

- A packet in flight when its circuit is disabled and enabled again, with the clear in the cycle after its last
  beat, is counted dropped but still sends its frequency word; the specification drops it, and the bench does not
  cover that cycle.
- The segmenter and reassembler mutant proofs rest on two rules of the register bank read from the RTL, not proved.
- The reset runs pass at the stated minimum lengths but also at somewhat shorter ones, since the simulation has no
  metastability.
- Icarus cannot read a variable index on an outer packed dimension, which four RTL files use, so the four-state check
  of the RTL simulates Yosys's elaboration of those modules and says so on every run.
- The SDC sets no clock-path slew limit, so no clock-slew script of our own is written; `signoff` measures clock slew
  against its own limit.
- The gated banks' tree (`clk_core_port_tree`, gates among its sinks) reaches its registers about 1.1 ns before the
  free registers' tree at ss (route-6: 4.49 against 5.65 ns on the worst path), and the tree builder does not
  balance the two; the repair stages absorb it on the paths between them.
- The tree builder has left the clock pin of the same clone gate unconnected on every run so far (cts-6d to
  route-7); `post_cts.tcl` joins it to the nearest gate's clock net.
- The routed databases fail the placement check with padding (on route-4, two tie cells whose one-site padding is
  short); the ECO rounds then check placement without padding, which passes, and routing and DRC pass.

## Release

No release is declared: release 1.0 needs SIGNOFF PASS. The release run
(`signoff run signoff/ces_top.toml -D variant=r7e3 --release`, at 45d8c77 on route-7e) ended SIGNOFF FAIL: clocks,
electrical and record failed, since under `--release` nothing may stay open (port-register skew 0.516 ns, 2 slew and
5 capacitance misses, no `runs/signoff.csv` row), and routing's rules item ended in an error: the router's check of one
tile was killed (exit -9) while the other whole run ran beside it. That ordinary run passed routing on
the same database. `make signoff` from a clean clone ran as route-7 (record 15) with two ECO rounds, not with the
committed three.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Circuits | 32 planned, 24 to 40 accepted | 24 (legal range 24 to 32, 23 and 33 refused at elaboration) | `make check-size` |
| Cells | about 38,000 | 60,098 at synthesis, planned size corrected (sign-off counts 60,088) | place-8; route-7e |
| Approved cell list | every instance on it | all 632,017 instances of the final database | route-7e, `make final-cells` |
| clk_core | 77.76 MHz (12.86 ns), slow corner, OCV | setup +0.006 ns at ss, no failing endpoint, extracted parasitics | route-7e, signoff |
| pclk | 50 MHz | no failing pclk setup path | route-7e, signoff |
| Hold (ss and ff) | no violation | +0.297 ns at ss, +0.047 ns at ff | route-7e, signoff |
| Scan shift | 20 MHz, eight chains | flush passes through all eight chains on the final netlist; shift setup +7.05 ns at ss | route-7e |
| Egress throughput | 100% of beats accepted | 100 | bench workload |
| ACR updates | 100% of accepted packets | 100 | bench workload |
| ACR update bound | 8 cycles from the header | last write at edge 8, RTL assertion | bench |
| Outline | about 1.6:1, 45% start | core 3,397.10 x 2,124.32 um (1.60:1), 44.82% at the start | route-7e, `make utilization` |
| Signal layers | met1 to met4 | MAX_ROUTING_LAYER met4, checked by the floorplan check | place-8 |
| Clock slew | 150 ps at tt (sign-off) | 131 ps at tt | route-7e, signoff |
| Port-register skew | 0.5 ns | 0.516 ns at ss on 8 of 550 port registers (open) | route-7e, signoff |
| Slew and capacitance | Liberty's and the SDC's limits | 2 slew and 5 capacitance misses at ss on SRAM pins (open) | route-7e, signoff |
| Static IR drop | 3% per rail | 0.56% on VDD, 0.57% on VSS at 202.6 mW, grid fed at the met5 strap ends (estimate: SRAM power from the limits' 10 mW) | route-7e, signoff |
| DRC and LVS | clean | clean, no router marker | route-7e, signoff |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; clocks, electrical and record open | route-7e, signoff at 45d8c77 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | the project's own quick checks: size check, cell-list check and its bad case, four-state reset check and its bad case, testbench |
| `make ci` | what `.ci/run` calls: `make test`, `signoff run --only lock,design,bench,mutants,coverage`, and the flow to global placement with its checks and `signoff run --early`, side by side |
| `make formal` | the SBY proofs of the surviving mutants |
| `make model` | the two Murphi protocol models (installs rumur; outside CI) |
| `make flow-place` | synthesis, floorplan, macro and pin placement, power grid, scan, global and detailed placement |
| `make flow-final` | the flow on to the clock tree, routing, three post-route ECO rounds, fill and GDS |
| `make flow-route-eco ECO_ROUND=n` | one post-route ECO round on the routed database (`flow-final` runs rounds 1 to 3) |
| `make signoff` | rebuilds the design to GDS, then runs the full `signoff` command and the own checks of the final layout (`make final-checks`); it fails where any of them fails |
| `make handoff` | builds the hand-off views from the final database into `build/handoff` and loads each in its tool |

The hand-off holds the GDS with the SRAM layouts, the netlist with and without supplies, SPEF and SDC for each
sign-off corner and mode, a LEF abstract, Liberty models at ss and ff, the pin-order file and the approved-list
scripts (`doc/integration.rst`, Views).

The tools are those of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME),
Verilator, Icarus Verilog, SBY, KLayout, Magic and the `signoff` command, with the sky130A kit in $PDK_ROOT.
`.ci/run` checks that they are present and installs the few Debian packages that the scripts use. Sign-off is the
installed `signoff` command, configured in `signoff/ces_top.toml` with the locked limits in
`signoff/ces_top.limits.toml`. Build output goes to `build/`, which is not committed.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, SRAM simulation models, Murphi models |
| `formal/` | SBY proofs of the surviving mutants |
| `sdc/` | constraints by clock and interface, modes `func` and `shift` |
| `flow/` | ORFS configuration, floorplan, pin order, power grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | approved cell list and its check, SRAM run-time views, four-state check, scan flush, floorplan check, clock arrivals, utilization, layout picture, hand-off views |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, constraints, floorplan, integration, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs that the project's own checks use |
