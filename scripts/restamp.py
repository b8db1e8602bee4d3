#!/usr/bin/env python3
"""Keep the flow's results when only the dates of their inputs changed.

The flow's makefiles decide by dates, so a checkout laid anew (every file dated now) over a kept build/ would make
them redo the flow from synthesis. This script ties the results of one flow variant to the content of the committed
flow inputs instead:

  restamp.py record RECORD DIRS...  after a flow target: writes the inputs' SHA-256 and the order of the files
                                    under DIRS to RECORD, by their paths in the repository
  restamp.py restore RECORD         before a flow target: if the inputs' SHA-256 is the recorded one, dates the
                                    recorded files now, in their recorded order, so that no stage runs again

If the content differs, restore changes nothing and says so, and the makefiles decide by dates as before: a changed
input then redoes the flow from the stage that its date reaches (from synthesis, in a checkout laid anew). The inputs
are every committed file under rtl/, sdc/, flow/ and scripts/, the makefiles, and the flow's install (the content
of $FLOW_HOME's makefile, scripts and sky130hd platform, and the sizes of the OpenROAD and Yosys binaries); a change
to any of them counts for every stage.
"""
import hashlib
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def inputs_digest():
    listed = subprocess.run(["git", "ls-files", "-z", "rtl", "sdc", "flow", "scripts", "Makefile", "flow.mk"],
                            cwd=ROOT, capture_output=True)
    if listed.returncode == 0:
        paths = sorted(path.decode() for path in listed.stdout.split(b"\0") if path)
    else:
        # Outside a git checkout (or one that git refuses to read), the same folders are walked, caches aside.
        print("restamp: git lists no files here, so the input folders are walked")
        paths = [name for name in ("Makefile", "flow.mk") if os.path.isfile(os.path.join(ROOT, name))]
        for top in ("rtl", "sdc", "flow", "scripts"):
            for folder, folders, names in os.walk(os.path.join(ROOT, top)):
                folders[:] = [name for name in folders if name != "__pycache__"]
                paths.extend(os.path.relpath(os.path.join(folder, name), ROOT) for name in names)
        paths.sort()
    if not paths:
        sys.exit("restamp: no committed inputs found")
    digest = hashlib.sha256()
    for path in paths:
        digest.update(path.encode() + b"\0")
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("restamp: FLOW_HOME is not set")
    flow_files = [os.path.join(flow_home, "Makefile")]
    for base in ("scripts", os.path.join("platforms", "sky130hd")):
        for folder, _, names in os.walk(os.path.join(flow_home, base)):
            flow_files.extend(os.path.join(folder, name) for name in names)
    for path in sorted(flow_files):
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                digest.update(os.path.relpath(path, flow_home).encode() + hashlib.sha256(handle.read()).digest())
    for tool in ("openroad", "yosys"):
        found = subprocess.run(["bash", "-c", f"command -v {tool}"], capture_output=True, text=True).stdout.strip()
        if not found:
            sys.exit(f"restamp: {tool} not found")
        digest.update(tool.encode() + b" " + str(os.path.getsize(os.path.realpath(found))).encode())
    return digest.hexdigest()


def result_files(directory):
    files = []
    for base, _, names in os.walk(directory):
        for name in names:
            path = os.path.join(base, name)
            if os.path.isfile(path) and not os.path.islink(path):
                files.append(path)
    return files


def record(record_path, directories):
    digest = inputs_digest()
    files = []
    for directory in directories:
        if os.path.isdir(directory):
            files.extend(result_files(directory))
    files = [path for path in files if os.path.abspath(path) != os.path.abspath(record_path)]
    files.sort(key=lambda path: os.stat(path).st_mtime_ns)
    with open(record_path, "w") as handle:
        handle.write(digest + "\n")
        for path in files:
            handle.write(os.path.relpath(os.path.abspath(path), ROOT) + "\n")
    print(f"restamp: recorded the order of {len(files)} files in {record_path}")


def restore(record_path):
    if not os.path.exists(record_path):
        print(f"restamp: no {record_path}; the makefiles decide by dates")
        return
    with open(record_path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != inputs_digest():
        print(f"restamp: the inputs changed since {record_path} was written; the makefiles decide by dates")
        return
    now = time.time()
    count = 0
    for step, name in enumerate(lines[1:]):
        target = os.path.join(ROOT, name)
        if not os.path.exists(target):
            continue
        # Each file 1 ms after the one before it, from now on, keeps the recorded order.
        stamp = now + step / 1000.0
        os.utime(target, (stamp, stamp))
        count += 1
    print(f"restamp: inputs unchanged, {count} files dated now in their recorded order")


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "record":
        record(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) == 3 and sys.argv[1] == "restore":
        restore(sys.argv[2])
    else:
        sys.exit(__doc__)
