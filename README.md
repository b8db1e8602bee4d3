# CES block

`ces_top` is the circuit-emulation engine of a utility and railway access chip. It carries 24 E1, T1 or VT circuits
over an MPLS fabric in both directions: timeslot bytes from the framers are packed into pseudowire packets (control
word, RTP header, structured payload), and packets from the fabric are checked, buffered by sequence number and played
out to the framers again. An ACR engine recovers each circuit's service clock from packet arrival times and sends a
frequency word per circuit to the neighbor's NCO bank. The block is built flat in sky130hd on an approved cell list,
at 77.76 MHz, with ten SRAM macros.

![Routed layout](doc/images/ces_top_routed.png)

The routed layout of run route-10, drawn by `make flow-routed-picture`: the eight 2 KB memories in two rows against
the north edge, the two 1 KB memories at the east end of the logic region, and the logic's wiring along the south
edge.

## Targets and results

Route-10 is the layout of the present RTL (2cfa0cb). It was made in a fresh clone with an empty `build/`: by `make
flow-final` from synthesis to the third post-route ECO round (started at 2cfa0cb, restarted at d99a100, the clone at
dbd5005 from the routing stage on), then rounds 4 to 6, the marker cleanup, the drivers and antenna steps, fill and
finish by their make targets at f7bf8e6, 6f5572b and 3de32e0 (`runs/19_bank_resets.rst` gives each step and what each
commit changed). The figures come from `signoff run signoff/ces_top.toml -D variant=base --record` at e23ff70 on that
database, and from `make final-checks` and `make scan-enable-slack` there.

| Target | Required | Route-10 |
| --- | --- | --- |
| Circuits | 32 planned, 24 to 40 accepted | 24 (legal range 24 to 32, 23 and 33 refused at elaboration) |
| Cells | about 38,000 | 61,538 at synthesis, 10,739 flops (planned size corrected to that count, specification, Sizing) |
| Approved cell list | every instance on it | all 636,100 instances |
| clk_core | 77.76 MHz (12.86 ns), slow corner, OCV | **missed**: setup -0.0867 ns at ss on 18 of 24,610 endpoints (0.754 ns in all), extracted parasitics (`signoff/pending`); +1.444 ns at tt, +1.918 ns at ff |
| pclk | 50 MHz | no failing pclk setup path |
| Hold (ss and ff) | no violation | +0.383 ns at ss, +0.051 ns at ff |
| Scan shift | 20 MHz, eight chains | flush through all eight chains on the final netlist; shift setup +7.57 ns at ss |
| `scan_en` | 20 ns of 50 in shift, each chain's clock | setup +23.70 ns at ss, hold +0.628 ns at ff (`clk_core` chains) |
| Egress throughput | 100% of beats accepted | 100 (bench workload) |
| ACR updates | 100% of accepted packets | 100 (bench workload) |
| ACR update bound | 8 cycles from the header | last write at edge 8, RTL assertion |
| Outline | about 1.6:1, 45% start | core 3,397.10 x 2,124.32 um (1.60:1), 44.91% at the start, 48.1% routed |
| Signal layers | met1 to met4 | no net above met4 |
| Clock slew | 150 ps at tt (sign-off) | 127 ps at tt |
| Port-register skew | 0.5 ns in func | **missed** at ss: 0.680 ns on one of 552 port registers (`signoff/pending`); 0.440 ns at tt, 0.289 ns at ff (1.072 ns at ss in shift, limit 1.5) |
| Slew and capacitance | Liberty's and the SDC's limits, SRAM inputs 0.5 ns | **missed** on one SRAM output: `u_acr_state` `dout0[18]` loaded with 32.44 fF at ss against 27.56 (`signoff/pending`); slew within limits, no SRAM input over 0.5 ns |
| Static IR drop | 3% per rail | 0.56% VDD, 0.57% VSS at 205.3 mW (estimate: SRAM power from the limits' 10 mW) |
| DRC and LVS | clean | clean, no router marker, no antenna violation |
| Four-state reset check | no control output unknown after reset | passes on the RTL and on every netlist of route-10, from `1_2_yosys.v` to `6_final.odb` |
| Own checks of the layout | all pass | cell list, scan flush, four-state check, clock arrivals and utilization pass (`make final-checks`) |
| Sign-off | SIGNOFF PASS | recording run: SIGNOFF FAIL, 26 checks passed, slack, clocks and electrical failed (made before the pending list); `signoff run --only slack,clocks,electrical` with the list: open, every failing item matched by a pending row (`SIGNOFF PARTIAL`, open: slack, clocks, electrical) |

## Status

Route-10 is not signed off. Release 1.0 (commit c0b3b19, route-8) is the last signed-off layout
(`runs/releases.rst`).

- Closed: the four RTL defects of the last review, each with a bench case that fails on the delivered RTL and passes
  now; the source of the unknown `psn_out_valid` (the segmenter's unreset byte-position bank) and its mend, with
  `make xcheck-before` failing on the netlist of the RTL without it and the check passing on every netlist of
  route-10; the whole bench, mutants (28 of 30 and 18 of 20, the survivors answered by `make formal`) and coverage
  (lines 99.2%, branches 97.9%) in the recording run; SRAM inputs held to 0.5 ns and met; `scan_en` timed in
  shift at every corner and met; the nets that the post-route cleanup routes again are extracted and repaired by
  the new drivers step (on route-10 it buffered a hold delay cell's scan net around a macro, route-9's miss); hold,
  clock slew, IR, DRC, LVS, antennas and the other sign-off checks in the recording run. CI (`.ci/run` in a clean clone of 6f5572b with an empty HOME) passed in 1,071 s; the commits after it
  change the cleanup script, which CI does not run, the pending list and documents.
- Open, each in `signoff/pending` with its figure and cause (record 19): setup at ss by 0.0867 ns on 18 endpoints
  (the reassembler's finish event into the playout's slot states and slot gates; six ECO rounds brought it from
  -0.575 ns to -0.087 ns, and each round's routing lost 0.13 to 0.44 ns of what its repair read, cause not found), port-register
  skew at ss on one register whose clock leaf is long, and the load of one SRAM output after the drivers step's
  buffer. No `make signoff` ran in one piece at a single commit (the steps and commits are in record 19), and no
  release run was made.
- Hand-off views of route-10 were built and each loaded by its tool (`make handoff` in the same clone). `make
  handoff-fault` was not run again.
- Known weaknesses and the release history are in `runs/releases.rst`.

## Changes since release 1.0

- ACR: no frequency word from a packet whose circuit is cleared in the cycle after its last beat (ECO 1, now part of
  `rtl/`). `freq_word` and `freq_circuit` are valid only with `freq_valid`.
- Playout: the fill that depth adaptation measures at a turn begin counts a slot of the circuit that finishes in that
  cycle, so a turn that plays its packet no longer makes the next turn a pause. The same fill reaches the skip
  decision and the start of a waiting circuit.
- Playout: a lost turn that meets a re-centre of its circuit is counted in RX_LOST. The turn comes first.
- ACR: WINDOW is taken once an update, with KP and KI, so a write of ACR_CONTROL during an update gives the old or the
  new WINDOW throughout.
- Reassembler: `psn_in_ready` is low from the third `clk_core` edge after `rst_n` falls.
- Segmenter and playout: the per-circuit byte position, timeslot, half and dropping flag, and the playout's turn
  state, are cleared at the core reset, so that no control output of the netlist is unknown after reset.
- Every SRAM input is held to 0.5 ns of transition, the view's own default, in repair and at sign-off.
- Flow: after the cleanup of the last round's router markers, a drivers step repairs the drivers over a slew or load
  limit on a new extraction, and an antenna step places a diode beside each pin over the ratio. The post-route ECO
  rounds are six, and the last repairs setup to a 0.15 ns margin.
- `scan_en` is timed in shift against the 20 ns budget of each chain's clock, at ss and ff, and held at 0 in func.
  Its buffer tree is built so that the flow can also time it against half the `clk_core` period.
- The interface and integration notes give the APB access bound, the port behaviour around a reset, the cycles in
  which the ACR takes its settings and the other bounds that a chip team needs to integrate the block.

Each RTL defect has a case in the project's testbench that fails on the delivered RTL e6ec720 and passes now
(`make bench-before`, part of `make test`). The ECO stage that made ECO 1 on release 1.0's database (`eco.mk`,
`eco/`, `scripts/eco_diff.py`, `flow/scripts/eco_netlist.tcl`, `eco_repair.tcl`, `eco_procs.tcl` and
`eco_victims.tcl`, `signoff/ces_top_eco1.toml`) is no longer part of `make` or CI. It runs at commit f31ddb8
(`doc/eco_1.rst`).

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | the project's own quick checks: size check, cell-list check and its bad case, four-state reset check and its bad case, the four-state check failing on the netlist of the RTL without the bank resets (`make xcheck-before`), testbench, and the defect cases on the delivered RTL (`make bench-before`) |
| `make ci` | what `.ci/run` calls: `make test`, `signoff run --only lock,design,bench,mutants,coverage`, and the flow to global placement with its checks and `signoff run --early` |
| `make formal` | the SBY proofs of the surviving mutants |
| `make model` | the two Murphi protocol models (installs rumur; outside CI) |
| `make flow-place` | synthesis, floorplan, macro and pin placement, power grid, scan, global and detailed placement |
| `make flow-final` | the flow on to the clock tree, routing, six post-route ECO rounds, the cleanup of the last round's router markers, the drivers and antenna steps, fill and GDS |
| `make signoff` | `make flow-final`, then `signoff run signoff/ces_top.toml` and the own checks of the final layout (`make final-checks`); it fails where any of them fails |
| `make handoff` | hand-off views in `build/handoff`, each loaded in its tool |
| `make scan-enable-slack` | worst setup and hold from `scan_en` to each clock's scan pins on the final database, after a sign-off run (its SPEF) |

The hand-off holds the GDS with the SRAM layouts, the netlist with and without supplies, SPEF and SDC for each
sign-off corner and mode, a LEF abstract, Liberty models at ss and ff, the pin-order file and the approved-list
scripts (`doc/integration.rst`, Hand-off views).

The tools are those of the machine image: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME),
Verilator, Icarus Verilog, SBY, KLayout, Magic and the `signoff` command, with the sky130A kit in $PDK_ROOT.
`.ci/run` checks that they are present and installs the few Debian packages that the scripts use. Sign-off is the
installed `signoff` command, configured in `signoff/ces_top.toml` with the locked limits in
`signoff/ces_top.limits.toml`. Build output goes to `build/`, which is not committed. Flow results are kept by the
content of each stage's inputs (`scripts/restamp.py`), so a checkout laid anew over a kept `build/` redoes only the
stages whose inputs changed.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, SRAM simulation models, Murphi models |
| `formal/` | SBY proofs of the surviving mutants |
| `sdc/` | constraints by clock and interface, modes `func` and `shift` |
| `flow/` | ORFS configuration, floorplan, pin order, power grid, scan, placement, clock tree, routing and post-route ECO scripts |
| `scripts/` | approved cell list and its check, SRAM run-time views, four-state check, scan flush, floorplan check, clock arrivals, scan enable slack, utilization, layout picture, hand-off views, results by content |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, constraints, floorplan, integration, protocol models, ECO 1 |
| `runs/` | table of runs, a record of each run that decided something, release history and known weaknesses |
| `tests/` | inputs that the project's own checks use |
| `eco/`, `eco.mk` | ECO 1's patches and stage on release 1.0, which run at f31ddb8 and are outside the build and CI |
