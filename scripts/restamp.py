#!/usr/bin/env python3
"""Keep the flow's results when only the dates of their inputs changed.

The flow's makefiles decide by dates, so a checkout laid anew (every file dated now) over a kept build/ would make
them redo the flow from synthesis. This script ties the results of one flow variant to the content of the committed
inputs of each stage instead:

  restamp.py record KIND RECORD DIRS...  after a flow target: writes each stage's input digest and the order of the
                                         files under DIRS to RECORD, by their paths in the repository
  restamp.py restore KIND RECORD         before a flow target: dates the files of every stage whose inputs are
                                         unchanged now, in their recorded order, and the files of the first changed
                                         stage and of every later one at the epoch, so that the flow is redone from
                                         the stage that the change concerns

KIND is 'flow' (the flow from synthesis to GDS) or 'eco' (a functional ECO on the flow's final database). A stage's
digest covers its own inputs and those of every stage before it, and a committed file under flow/ that no stage of
the flow names counts for synthesis. Files under DIRS belong to the stage that their name
prefix gives, and a file without a known prefix to the stage of the file written before it.
"""
import fnmatch
import hashlib
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# STAGES
# The first stage also takes the flow's install and every committed file under flow/ that no stage names.
FLOW_STAGES = [
    ("synth", ("1_",),
     ["rtl/*", "sdc/*", "flow/config.mk", "flow/scripts/synth_keep_states.tcl",
      "scripts/approved_cells.tcl", "scripts/sram_views.tcl"]),
    ("floorplan", ("2_", "core_area", "power_sources"),
     ["flow/scripts/core_size.tcl", "flow/scripts/pins.tcl", "flow/pin_order.txt", "flow/scripts/macros.tcl",
      "flow/scripts/tapcell.tcl", "flow/scripts/pdn.tcl", "flow/scripts/power_sources.tcl",
      "flow/scripts/scan_replace.tcl"]),
    ("place", ("3_",),
     ["flow/scripts/scan_stitch.tcl", "flow/scripts/supplies.tcl", "flow/scripts/trace.tcl",
      "flow/scripts/padding.tcl", "flow/scripts/place_repair.tcl", "flow/scripts/approved_swap.tcl",
      "flow/scripts/check_place.tcl", "scripts/check_floorplan.tcl"]),
    ("cts", ("4_",),
     ["flow/scripts/pre_cts.tcl", "flow/scripts/gate_clones.tcl", "flow/scripts/clusters.tcl",
      "flow/scripts/scan_enable_tree.tcl", "flow/scripts/post_cts.tcl", "flow/scripts/sram_branches.tcl",
      "flow/scripts/sram_clocks.tcl", "scripts/clock_arrivals.tcl"]),
    ("grt", ("5_1_",),
     ["flow/scripts/pre_grt.tcl", "flow/scripts/post_grt.tcl"]),
    # The ECO rounds rewrite the routed database, so they belong to the routing stage.
    ("route", ("5_2_", "maze", "route.guide", "congestion", "drt_"),
     ["flow/route_eco.mk", "flow/scripts/route_eco.tcl", "flow/scripts/eco_clock_slew.tcl",
      "flow/scripts/eco_port_skew.tcl", "flow/scripts/eco_slow_drivers.tcl", "flow/scripts/route_cleanup.tcl",
      "flow/scripts/route_drivers.tcl", "flow/scripts/route_antennas.tcl",
      "scripts/handoff/spef.tcl"]),
    ("finish", ("5_3_", "5_route", "6_"), []),
]

# The ECO starts from the flow's final database, whose own record and date stand for the flow's inputs, so only its
# own scripts and patches count here.
ECO_STAGES = [
    ("synth", ("1_",),
     ["rtl/*", "eco/ces_*.patch", "sdc/*", "flow/config.mk", "flow/scripts/synth_keep_states.tcl",
      "scripts/approved_cells.tcl", "scripts/sram_views.tcl"]),
    ("eco", ("2_", "3_", "4_", "5_1_", "5_2_", "eco_", "start"),
     ["eco.mk", "scripts/eco_diff.py", "flow/scripts/eco_netlist.tcl", "flow/scripts/eco_repair.tcl",
      "flow/scripts/eco_procs.tcl", "flow/scripts/eco_victims.tcl", "flow/scripts/pre_grt.tcl", "flow/scripts/padding.tcl",
      "flow/scripts/approved_swap.tcl", "scripts/handoff/spef.tcl"]),
    ("finish", ("5_3_", "5_route", "6_"), []),
]

# Files that only the ECO reads are no input of the flow.
ECO_ONLY = ["flow/scripts/eco_netlist.tcl", "flow/scripts/eco_repair.tcl", "flow/scripts/eco_procs.tcl",
            "flow/scripts/eco_victims.tcl"]

KINDS = {"flow": FLOW_STAGES, "eco": ECO_STAGES}


def committed_files():
    listed = subprocess.run(["git", "ls-files", "-z", "rtl", "sdc", "flow", "scripts", "eco"],
                            cwd=ROOT, capture_output=True)
    if listed.returncode == 0:
        paths = sorted(path.decode() for path in listed.stdout.split(b"\0") if path)
    else:
        # Outside a git checkout (or one that git refuses to read), the same folders are walked, caches aside.
        print("restamp: git lists no files here, so the input folders are walked")
        paths = []
        for top in ("rtl", "sdc", "flow", "scripts", "eco"):
            for folder, folders, names in os.walk(os.path.join(ROOT, top)):
                folders[:] = [name for name in folders if name != "__pycache__"]
                paths.extend(os.path.relpath(os.path.join(folder, name), ROOT) for name in names)
        paths.sort()
    if not paths:
        sys.exit("restamp: no committed inputs found")
    return paths


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).digest()


def install_digest(digest):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("restamp: FLOW_HOME is not set")
    flow_files = [os.path.join(flow_home, "Makefile")]
    for base in ("scripts", os.path.join("platforms", "sky130hd")):
        for folder, _, names in os.walk(os.path.join(flow_home, base)):
            flow_files.extend(os.path.join(folder, name) for name in names)
    for path in sorted(flow_files):
        if os.path.isfile(path):
            digest.update(os.path.relpath(path, flow_home).encode() + file_digest(path))
    for tool in ("openroad", "yosys"):
        found = subprocess.run(["bash", "-c", f"command -v {tool}"], capture_output=True, text=True).stdout.strip()
        if not found:
            sys.exit(f"restamp: {tool} not found")
        digest.update(tool.encode() + b" " + str(os.path.getsize(os.path.realpath(found))).encode())


def stage_digests(stages):
    """Cumulative digest of each stage's inputs, in flow order."""
    paths = committed_files()
    owner = {}
    for path in paths:
        for index, (_, _, patterns) in enumerate(stages):
            if any(fnmatch.fnmatch(path, pattern) for pattern in patterns):
                owner.setdefault(path, index)
    if stages is FLOW_STAGES:
        for path in paths:
            if path.startswith("flow/") and path not in owner and path not in ECO_ONLY:
                owner[path] = 0
    digest = hashlib.sha256()
    install_digest(digest)
    digests = []
    for index, (name, _, _) in enumerate(stages):
        for path in paths:
            if owner.get(path) == index:
                digest.update(path.encode() + b"\0" + file_digest(os.path.join(ROOT, path)))
        digests.append((name, digest.hexdigest()))
    return digests


# The cell list and the SRAM run-time views are read by synthesis. Taken by the file before them instead, they
# followed a later stage's older leftovers once, and were dated at the epoch with it.
SYNTH_INPUT_DIRS = ("build/cells/", "build/flow/sram/")


def stage_of(name, stages, current):
    if os.path.relpath(os.path.abspath(name), ROOT).startswith(SYNTH_INPUT_DIRS):
        return 0
    for index, (_, prefixes, _) in enumerate(stages):
        if os.path.basename(name).startswith(prefixes):
            return index
    return current


def result_files(directory):
    files = []
    for base, _, names in os.walk(directory):
        for name in names:
            path = os.path.join(base, name)
            if os.path.isfile(path) and not os.path.islink(path):
                files.append(path)
    return files


def record(kind, record_path, directories):
    stages = KINDS[kind]
    files = []
    for directory in directories:
        if os.path.isdir(directory):
            files.extend(result_files(directory))
    files = [path for path in files if os.path.abspath(path) != os.path.abspath(record_path)]
    files.sort(key=lambda path: os.stat(path).st_mtime_ns)
    with open(record_path, "w") as handle:
        for name, digest in stage_digests(stages):
            handle.write(f"stage {name} {digest}\n")
        current = 0
        for path in files:
            current = stage_of(path, stages, current)
            handle.write(f"{stages[current][0]} {os.path.relpath(os.path.abspath(path), ROOT)}\n")
    print(f"restamp: recorded the order of {len(files)} files in {record_path}")


def restore(kind, record_path):
    stages = KINDS[kind]
    if not os.path.exists(record_path):
        print(f"restamp: no {record_path}; the makefiles decide by dates")
        return
    with open(record_path) as handle:
        lines = handle.read().splitlines()
    recorded = [line.split()[1:] for line in lines if line.startswith("stage ")]
    files = [line.split(" ", 1) for line in lines if not line.startswith("stage ")]
    names = [stage[0] for stage in stages]
    if [name for name, _ in recorded] != names:
        print(f"restamp: {record_path} lists other stages; the makefiles decide by dates")
        return
    changed = len(names)
    for index, ((name, digest), (_, now_digest)) in enumerate(zip(recorded, stage_digests(stages))):
        if digest != now_digest:
            changed = index
            break
    now = time.time()
    kept = 0
    redone = 0
    for step, (stage, name) in enumerate(files):
        target = os.path.join(ROOT, name)
        if not os.path.exists(target):
            continue
        if names.index(stage) < changed:
            # Each file 1 ms after the one before it, from now on, keeps the recorded order.
            stamp = now + step / 1000.0
            kept += 1
        else:
            stamp = 1.0 + step / 1000.0
            redone += 1
        os.utime(target, (stamp, stamp))
    if changed < len(names):
        print(f"restamp: inputs of stage {names[changed]} changed; {kept} files dated now, {redone} files of "
              f"{names[changed]} and later dated at the epoch, so the flow is redone from {names[changed]}")
    else:
        print(f"restamp: inputs unchanged, {kept} files dated now in their recorded order")


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "record" and sys.argv[2] in KINDS:
        record(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 4 and sys.argv[1] == "restore" and sys.argv[2] in KINDS:
        restore(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
