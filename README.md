# CES block

`ces_top` is the circuit-emulation engine of a utility and railway access chip. It carries 24 E1, T1 or VT circuits
over an MPLS fabric in both directions: timeslot bytes from the framers are packed into pseudowire packets (control
word, RTP header, structured payload), and packets from the fabric are checked, buffered by sequence number and played
out to the framers again. An ACR engine recovers each circuit's service clock from packet arrival times and sends a
frequency word per circuit to the neighbor's NCO bank. The block is built flat in sky130hd on an approved cell list,
at 77.76 MHz, with ten SRAM macros.

![Routed layout](doc/images/ces_top_routed.png)

The picture is the routed layout of run route-8, drawn by `make flow-routed-picture`
(`scripts/layout_picture.py`): the eight 2 KB memories in two rows against the north edge, the two 1 KB memories at
the east end of the logic region, and the logic's wiring along the south edge.

The block is **signed off**: release 1.0 is commit c0b3b19, whose release run and `make signoff` ended SIGNOFF PASS (see Release). The
figures below come from route-8 (`runs/16_eco_buffers.rst`): RTL c9eb705 (RTL freeze, CIRCUITS = 24), built by
`make flow-route` in a fresh clone of 829f082 and then `make signoff` in the same clone at 5c1a77f and 7c493dd, whose
changes to the flow were only in the post-route ECO stage, which had not yet run (three rounds, then fill and
finish). That `make signoff` ended **SIGNOFF OPEN** with only `record` open (no `runs/signoff.csv` yet), 28 checks
passed, and every own check of the final layout passed. The recording run (`signoff run signoff/ces_top.toml
-D variant=r8 --record`, at 8f4782e with the locked limits compared, on a copy of route-8's results) ended
**SIGNOFF PASS**: 29 checks passed; frozen, rebuilt, levels and faults were not applicable, and record was not
compared, since that run wrote `runs/signoff.csv` (committed in c0b3b19). The release run and the last `make
signoff` are under Release.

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
  extracts them, with clock-slew splits, late port-register leaves moved to a copy of their driver (not in the last
  round), slew and capacitance repair, buffers where no larger driver serves, then setup and hold (route-8: setup at
  ss -0.742, -0.291 and -0.079 ns before rounds 1 to 3, +0.002 ns after; records 15 and 16).
- Sign-off in route-8's run: setup and hold pass at every corner and mode (setup +0.0017 ns at ss, hold +0.055 ns
  at ff, on parasitics extracted with the kit's rules and 5% OCV), port-register skew 0.441 ns at ss (limit 0.5),
  clock slew 131 ps at tt (limit 150), no slew, capacitance or fanout miss, DRC, LVS, antennas and routing clean,
  equivalence with the RTL, static IR drop 0.57%.
- Own checks on the final layout (`make final-checks`): every instance on the approved list (632,005), the scan
  flush through all eight chains with its planted break caught, the four-state reset check, every SRAM clock pin
  ahead of its first capture flop at ss and ff in both modes with its planted fault caught, and starting utilization
  with its bad case (route-8).
- Hand-off views built from route-8 and loaded by their tools (`make handoff`, in the clone at 7c493dd).
- Flow results kept by content: a checkout laid anew over a kept `build/` redoes no stage when the committed inputs
  are unchanged (`scripts/restamp.py`, called by `flow.mk`).

What is open:

- CI time: `.ci/run` from a clean clone took 24.5 minutes at ae5a488, against the 20 aimed at; not measured again
  since.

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
- The margins at sign-off are thin: setup +0.0017 ns at ss, and 26.99 fF against 27.56 on `u_acr_state` `dout0[7]`
  (route-8). A change anywhere upstream of the ECO stage can reopen either; the ECO rounds then have to close it.
- The ECO's port-skew step finds port registers as `scripts/clock_arrivals.tcl` does, and its mean at ss was about
  0.33 ns above sign-off's on route-7e, so its 0.15 ns margin stands for sign-off's 0.5 ns limit only as measured
  there (`flow/scripts/eco_port_skew.tcl`).
- `scripts/restamp.py` counts a change of any committed flow input for every stage: after such a change in a
  checkout laid anew, the flow is redone from synthesis, not from the stage that the change concerns.
- `make -n flow-final` (or `make -n signoff`) is not a dry run: the ECO round loop shares its recipe line with
  `$(MAKE)`, so make runs it and its `touch` lines mark rounds done that did not run (route-8's clone, once, caught
  before sign-off). Read `flow.mk` instead.
- The clock tree changes of the ECO rounds (clock-slew splits, port-skew copies) are judged by the rounds' own
  extraction and by sign-off, not by a separate tree report of our own.

## Release

Release 1.0 is commit c0b3b19, the layout of route-8 (RTL c9eb705), with the hand-off views built by `make handoff`.

- `signoff run signoff/ces_top.toml -D variant=r8 --release` at c0b3b19, on a copy of route-8's results with the
  locked limits compared: **SIGNOFF PASS**, 30 checks passed (record among them, within 2% of `runs/signoff.csv`);
  frozen, rebuilt, levels and faults not applicable.
- `make signoff` from a clean checkout: route-8's clone (a fresh clone of 829f082, its flow brought to 5c1a77f
  before the ECO stage ran) gave SIGNOFF OPEN at 7c493dd with only record open, since `runs/signoff.csv` did not
  exist yet, and every own check passed. `make signoff` again in the same clone at c0b3b19 (the flow had
  nothing to do, so only the sign-off run and the own checks ran): **SIGNOFF PASS**, 29 checks passed (lock not
  applicable, since the clone has no copy of the locked files beside it; frozen, rebuilt, levels and faults not
  applicable), and every own check of the final layout passed.
- Commits after c0b3b19 change only documentation and `scripts/restamp.py`'s listing of its inputs outside a git
  checkout.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Circuits | 32 planned, 24 to 40 accepted | 24 (legal range 24 to 32, 23 and 33 refused at elaboration) | `make check-size` |
| Cells | about 38,000 | 60,098 at synthesis, planned size corrected (sign-off counts 60,088) | place-8; route-8 |
| Approved cell list | every instance on it | all 632,005 instances of the final database | route-8, `make final-cells` |
| clk_core | 77.76 MHz (12.86 ns), slow corner, OCV | setup +0.0017 ns at ss, no failing endpoint, extracted parasitics | route-8, signoff |
| pclk | 50 MHz | no failing pclk setup path | route-8, signoff |
| Hold (ss and ff) | no violation | +0.297 ns at ss, +0.055 ns at ff | route-8, signoff |
| Scan shift | 20 MHz, eight chains | flush passes through all eight chains on the final netlist; shift setup +7.05 ns at ss | route-8 |
| Egress throughput | 100% of beats accepted | 100 | bench workload |
| ACR updates | 100% of accepted packets | 100 | bench workload |
| ACR update bound | 8 cycles from the header | last write at edge 8, RTL assertion | bench |
| Outline | about 1.6:1, 45% start | core 3,397.10 x 2,124.32 um (1.60:1), 44.82% at the start | route-8, `make utilization` |
| Signal layers | met1 to met4 | no net above met4 | route-8, signoff |
| Clock slew | 150 ps at tt (sign-off) | 131 ps at tt | route-8, signoff |
| Port-register skew | 0.5 ns | 0.441 ns at ss, 0.265 ns at tt, 0.189 ns at ff | route-8, signoff |
| Slew and capacitance | Liberty's and the SDC's limits | no miss at any corner; worst 1.463 ns (limit 1.5) and 26.99 fF (limit 27.56) at ss | route-8, signoff |
| Static IR drop | 3% per rail | 0.56% on VDD, 0.57% on VSS at 202.7 mW, grid fed at the met5 strap ends (estimate: SRAM power from the limits' 10 mW) | route-8, signoff |
| DRC and LVS | clean | clean, no router marker | route-8, signoff |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed under `--release` | route-8, release run at c0b3b19 |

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
