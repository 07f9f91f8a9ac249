#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path("/opt/orfs/flow/platforms/asap7")
RAM = "fakeram7_256x34"
RAM_LIB = KIT / "lib" / "NLDM" / f"{RAM}.lib"
RAM_LEF = KIT / "lef" / f"{RAM}.lef"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture")
JOBS = 3
SCRIPTS = ("scripts/handoff.py", "scripts/handoff_views.tcl", "scripts/handoff_read.tcl", "scripts/handoff_sta.tcl",
           "scripts/scan_chains.tcl", "scripts/scan_description.tcl")
TOOL_NOISE = re.compile(r"^(\[(WARNING|ERROR)|Warning\b|Error\b)", re.M)

failures = []
failures_lock = threading.Lock()


def fail(level, message):
    with failures_lock:
        failures.append(f"{level}: {message}")
    print(f"HANDOFF FAIL {level}: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", "-C", str(ROOT), *args], check=True, capture_output=True, text=True).stdout


# GIT HISTORY
class History:
    def __init__(self):
        self.commits = git("rev-list", "HEAD").split()
        self.trees = {}
        self.contents = {}

    def content(self, commit, path):
        if commit not in self.trees:
            tree = {}
            for line in git("ls-tree", "-r", commit).splitlines():
                meta, name = line.split("\t", 1)
                tree[name] = meta.split()[2]
            self.trees[commit] = tree
        blob = self.trees[commit].get(path)
        if blob is None:
            return None
        if blob not in self.contents:
            data = subprocess.run(["git", "-C", str(ROOT), "cat-file", "blob", blob], check=True, capture_output=True).stdout
            self.contents[blob] = hashlib.sha256(data).hexdigest()
        return self.contents[blob]

    def origin(self, files):
        """First and last commit of the latest run of commits that hold every file with the given hash."""
        run = []
        for commit in self.commits:
            if all(self.content(commit, path) == digest for path, digest in files.items()):
                run.append(commit)
            elif run:
                break
        return (run[-1], run[0]) if run else (None, None)


# STAMPS
# A stage's stamp lists the sha256 of each input, repository files and earlier stages alike.
def read_stamp(path):
    inputs = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if match:
            inputs[match.group(2)] = match.group(1)
    return inputs


def build_path(build, name):
    return build / name[len("build/"):] if name.startswith("build/") else ROOT / name


# The ECO's stages keep their stamps beside their folder (build/eco/stamps for build/eco/hsr_top).
def stamp_path(build, folder, stage):
    own = build / folder / "stamps" / stage
    beside = (build / folder).parent / "stamps" / stage
    return beside if beside.exists() and not own.exists() else own


def stage_history(build, level, folder, stage, history):
    stages = []
    while stage:
        stamp = stamp_path(build, folder, stage)
        if not stamp.exists():
            stages.append({"stage": stage, "commit": None, "note": "no stamp"})
            break
        inputs = read_stamp(stamp)
        sources = {name: digest for name, digest in inputs.items() if not name.startswith("build/")}
        commit, last = history.origin(sources)
        entry = {"stage": stage, "commit": commit, "unchanged_until": last}
        if folder != level:
            entry["folder"] = f"build/{folder}"
        if commit is None:
            entry["note"] = "its scripts match no commit"
        changed = [name for name, digest in sources.items()
                   if not (ROOT / name).exists() or sha256(ROOT / name) != digest]
        if changed:
            entry["changed_since"] = changed
        stages.append(entry)
        earlier = (folder, None)
        for name, digest in inputs.items():
            match = re.fullmatch(r"build/(\S+)/(\w+)\.(odb|v)", name)
            if match and match.group(1) in (folder, level) and stamp_path(build, *match.group(1, 2)).exists():
                earlier = match.group(1, 2)
                if not build_path(build, name).exists() or sha256(build_path(build, name)) != digest:
                    entry["note"] = f"{name} was rebuilt after this stage ran"
        folder, stage = earlier
    return stages


# TOOL RUNS
def run_tool(level, name, command, env, log):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT, cwd=log.parent)
    text = log.read_text(errors="replace")
    noise = [line for line in text.splitlines() if TOOL_NOISE.match(line)]
    for line in text.splitlines():
        if line.startswith("HANDOFF FAIL"):
            fail(level, f"{name}: {line.split(': ', 1)[-1]}")
    if result.returncode:
        fail(level, f"{name} exited with {result.returncode} (log {log})")
    elif noise:
        fail(level, f"{name}: {len(noise)} warnings or errors, first: {noise[0]} (log {log})")
    print(f"HANDOFF {level}: {name} done in {time.time() - started:.0f} s, exit {result.returncode}", flush=True)
    return text


def run_all(jobs):
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        return list(pool.map(lambda job: run_tool(*job), jobs))


# LEVEL SETTINGS
def macro_libs(level, corner, views):
    if level == "hsr_tile":
        return []
    return [str(RAM_LIB), str(views / f"hsr_tile_{corner}.lib")]


# PRODUCTION
def produce(build, out, level, stage_dir, stage, run, history):
    folder = out / level
    work = out / "work" / level
    folder.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    description = folder / f"{level}_scan_chains.txt"
    for old in [*folder.iterdir(), work / f"{level}.facts"]:
        if old != description and old.exists():
            old.unlink()

    database = build / stage_dir / f"{stage}.odb"
    gds = build / stage_dir / f"{stage}.gds"
    signoff = build / "signoff" / run
    for needed in (database, gds, signoff / "report.json"):
        if not needed.exists():
            fail(level, f"{needed} not found")
            return None
    facts = {"level": level, "stage": stage, "database": database, "gds": gds}
    facts["database_sha256"] = sha256(database)
    facts["gds_sha256"] = sha256(gds)
    facts["stages"] = stage_history(build, level, stage_dir, stage, history)
    facts["commit"] = facts["stages"][0]["commit"]
    if facts["commit"] is None:
        fail(level, f"the scripts of stage {stage} match no commit")

    # SIGN-OFF RECORD
    # The SPEF comes from the sign-off run, which must have read this database, GDS and constraints.
    report = json.loads((signoff / "report.json").read_text())
    facts["signoff"] = {"version": report.get("version"), "verdict": report.get("verdict")}
    if run != level:
        facts["signoff"]["run"] = f"build/signoff/{run}"
    if report.get("verdict") not in ("PASS", "OPEN"):
        fail(level, f"sign-off verdict {report.get('verdict')}")
    inputs = report.get("inputs", {})
    signed = {f"build/{stage_dir}/{stage}.odb": facts["database_sha256"],
              f"build/{stage_dir}/{stage}.gds": facts["gds_sha256"]}
    for mode in MODES:
        signed[f"constraints/{level}_{mode}.sdc"] = sha256(ROOT / "constraints" / f"{level}_{mode}.sdc")
    for name, digest in signed.items():
        if inputs.get(name) != digest:
            fail(level, f"sign-off run in {signoff} did not read this {name}")
    facts["signoff"]["inputs"] = {name: digest for name, digest in inputs.items() if name.startswith("build/")}
    for name, digest in facts["signoff"]["inputs"].items():
        if name.startswith("build/hsr_top/views/") and sha256(build_path(build, name)) != digest:
            fail(level, f"{name} changed after sign-off")
    facts["tile_gds"] = [name for name in inputs if re.fullmatch(r"build/hsr_tile/\w+\.gds", name)]

    # COPIES
    shutil.copyfile(gds, folder / f"{level}.gds")
    for corner in CORNERS:
        spef = signoff / "parasitics" / f"{corner.upper()}.spef"
        if not spef.exists():
            fail(level, f"{spef} not found")
            continue
        shutil.copyfile(spef, folder / f"{level}_{corner}.spef")
    for mode in MODES:
        shutil.copyfile(ROOT / "constraints" / f"{level}_{mode}.sdc", folder / f"{level}_{mode}.sdc")

    # VIEWS AND NETLISTS
    views = build / "hsr_top" / "views"
    jobs = []
    for corner in CORNERS:
        env = {"HANDOFF_LEVEL": level, "HANDOFF_CORNER": corner, "HANDOFF_DIR": str(folder), "HANDOFF_WORK": str(work),
               "HANDOFF_DB": str(database), "HANDOFF_SDC": str(ROOT / "constraints" / f"{level}_func.sdc"),
               "HANDOFF_SPEF": str(signoff / "parasitics" / f"{corner.upper()}.spef"),
               "HANDOFF_MACRO_LIBS": " ".join(macro_libs(level, corner, views))}
        command = ["openroad", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts" / "handoff_views.tcl")]
        jobs.append((level, f"views {corner}", command, env, work / f"views_{corner}.log"))
    return facts, jobs


# READ-BACK
def read_jobs(out, level):
    folder = out / level
    work = out / "work" / level
    tile = out / "hsr_tile"
    jobs = []
    base = {"HANDOFF_LEVEL": level, "HANDOFF_DIR": str(folder), "HANDOFF_FACTS": str(work / f"{level}.facts")}
    lefs = "" if level == "hsr_tile" else f"{RAM_LEF} {tile / 'hsr_tile.lef'}"
    for what in ("views", "lvs"):
        command = ["openroad", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts" / "handoff_read.tcl")]
        jobs.append((level, f"read {what}", command, {**base, "HANDOFF_READ": what, "HANDOFF_MACRO_LEFS": lefs},
                     work / f"read_{what}.log"))
    for mode in MODES:
        for corner in CORNERS:
            env = {**base, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
                   "HANDOFF_MACRO_LIBS": " ".join(macro_libs(level, corner, tile))}
            command = ["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "handoff_sta.tcl")]
            jobs.append((level, f"sta {mode} {corner}", command, env, work / f"sta_{mode}_{corner}.log"))
    die = dict(line.split(" ", 1) for line in (work / f"{level}.facts").read_text().splitlines()
               if line.startswith("die_um ")) if (work / f"{level}.facts").exists() else {}
    if "die_um" not in die:
        fail(level, f"{work / f'{level}.facts'} gives no die size; the views were not written")
    else:
        empty = RAM if level == "hsr_top" else ""
        needed = "hsr_tile" if level == "hsr_top" else ""
        command = [os.environ.get("PYTHON_EXE", "python3"), str(Path(__file__).resolve()), "--read-gds",
                   str(folder / f"{level}.gds"), level, *die["die_um"].split(), empty, needed]
        jobs.append((level, "read gds", command, {}, work / "read_gds.log"))
    return jobs


def read_gds(path, top, width, height, empty, needed):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"top cells {tops}, not {top}")
    cell = layout.cell(top)
    box = cell.dbbox() if cell else klayout.db.DBox()
    if abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
        problems.append(f"{top} spans {box.width():.3f} x {box.height():.3f} um, the die is {width} x {height} um")
    hollow = sorted(other.name for other in layout.each_cell() if other.is_empty())
    if [name for name in hollow if name != empty]:
        problems.append(f"empty cells {hollow}")
    if needed and (layout.cell(needed) is None or layout.cell(needed).is_empty()):
        problems.append(f"no layout of {needed}")
    name = Path(path).name
    for problem in problems:
        print(f"HANDOFF FAIL {top}: {name}: {problem}")
    if problems:
        return 1
    print(f"HANDOFF read {name}: top cell {top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
          f"empty cells {hollow}")
    return 0


def read_back_texts(texts):
    found = {}
    timing = []
    for text in texts:
        for line in text.splitlines():
            match = re.match(r"HANDOFF read (\S+): (.*)", line)
            if match:
                found.setdefault(match.group(1), [])
                if match.group(2) not in found[match.group(1)]:
                    found[match.group(1)].append(match.group(2))
            if line.startswith("HANDOFF timing "):
                timing.append(line[len("HANDOFF timing "):])
    return found, sorted(timing)


# SCAN CHAIN DESCRIPTION
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_instances(path):
    names = set()
    for cell, name in NETLIST_INSTANCE.findall(path.read_text()):
        if cell != "module":
            names.add(name.lstrip("\\"))
    return names


def read_description(out, level, database_sha256):
    path = out / level / f"{level}_scan_chains.txt"
    if not path.exists():
        fail(level, f"{path.name} not found: make scan-chains writes it")
        return None
    netlists = [out / level / f"{level}.v"] + ([out / "hsr_tile" / "hsr_tile.v"] if level == "hsr_top" else [])
    for netlist in netlists:
        if not netlist.exists():
            fail(level, f"{path.name} can't be checked without {netlist}")
            return None
    instances = netlist_instances(netlists[0])
    tile_instances = netlist_instances(netlists[1]) if level == "hsr_top" else set()
    header = {}
    chains = {}
    chain = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 2:
            chain = chains.setdefault(int(fields[1]), {"flops": []})
        elif fields[0] == "flop" and chain is not None:
            chain["flops"].append(fields[2])
        elif chain is not None:
            chain[fields[0]] = fields[1:]
        else:
            header[fields[0]] = fields[1:]
    problems = []
    if header.get("sha256", [None])[0] != database_sha256:
        problems.append("written from another database")
    if int(header.get("chains", ["-1"])[0]) != len(chains) or not chains:
        problems.append(f"{len(chains)} chains against a count of {header.get('chains')}")
    unknown = 0
    for index, chain in sorted(chains.items()):
        if int(chain.get("length", ["-1"])[0]) != len(chain["flops"]):
            problems.append(f"chain {index} lists {len(chain['flops'])} flops against a length of {chain.get('length')}")
        for flop in chain["flops"]:
            owner, _, inner = flop.partition("/")
            if flop in instances:
                continue
            if level == "hsr_top" and owner in instances and inner in tile_instances:
                continue
            unknown += 1
            if unknown <= 3:
                problems.append(f"chain {index}: {flop} is no instance of the hand-off netlist")
    for problem in problems:
        fail(level, f"{path.name}: {problem}")
    if problems:
        return None
    lengths = [len(chain["flops"]) for chain in chains.values()]
    return (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, every flop an instance of "
            f"{level}.v" + (" or hsr_tile.v" if level == "hsr_top" else ""))


# MANIFEST
def describe(build, out, facts, read_back, description_read, timing, tile_chains, release):
    level = facts["level"]
    folder = out / level
    stage = facts["stage"]
    commit = facts["commit"]
    rel = lambda path: "build/" + str(Path(path).relative_to(build)) if str(path).startswith(str(build)) else str(path)
    database = rel(facts["database"])
    top = level == "hsr_top"
    ram = (f"{RAM}: the kit's typical-only Liberty, used at every corner with the constraints' 10% derate, and an "
           f"abstract LEF with no layout")
    tile_views = [f"{name} (sha256 {digest[:12]})" for name, digest in sorted(facts["signoff"]["inputs"].items())
                  if name.startswith("build/hsr_top/views/")]
    common = [ram, "hsr_tile views as signed off with the top: " + ", ".join(tile_views)] if top else []
    spef_source = f"sign-off extraction of {database} (signoff {facts['signoff']['version']}, verdict {facts['signoff']['verdict']})"

    entries = []

    def entry(name, view, source, rests_on, file_commit=commit, estimate=False):
        path = folder / name
        if not path.exists():
            fail(level, f"{name} was not written")
            return
        reads = read_back.get(name, [])
        if not reads:
            fail(level, f"{name} was not read back")
        entries.append({"file": name, "bytes": path.stat().st_size, "sha256": sha256(path), "view": view,
                        "stage": stage, "commit": file_commit, "source": source, "rests_on": rests_on,
                        "estimate": estimate, "read_back": reads})

    scripts = "scripts/handoff_views.tcl"
    entry(f"{level}.gds", "GDS", rel(facts["gds"]), ["the kit's cell GDS"] + (
        [f"{name} merged in" for name in facts["tile_gds"]] + [ram] if top else []))
    entry(f"{level}.lef", "LEF abstract", f"{scripts} (write_abstract_lef) on {database}", [])
    for corner in CORNERS:
        entry(f"{level}_{corner}.lib", f"Liberty {corner.upper()}",
              f"{scripts} (write_timing_model) on {database}", [f"the kit's {corner.upper()} NLDM Liberty",
              f"constraints/{level}_func.sdc without driving cells and scan case analysis",
              f"{level}_{corner}.spef"] + common, estimate=top)
    entry(f"{level}.v", "netlist", f"{scripts} (write_verilog, no physical-only cells) on {database}", [])
    entry(f"{level}_lvs.v", "netlist for LVS", f"{scripts} (write_verilog -include_pwr_gnd, every cell) on {database}", [])
    for corner in CORNERS:
        entry(f"{level}_{corner}.spef", f"SPEF {corner.upper()}", spef_source,
              ["the kit's rcx_patterns.rules, one set for every corner"])
    for mode in MODES:
        name = f"constraints/{level}_{mode}.sdc"
        modified = bool(git("status", "--porcelain", "--", name).strip())
        last = git("log", "-1", "--format=%H", "--", name).strip() or None
        entry(f"{level}_{mode}.sdc", f"SDC {mode}", name, ["/opt/signoff/sdc.tcl (at_mean_arrival)"],
              "modified after " + last if modified else last)
    description = folder / f"{level}_scan_chains.txt"
    if description.exists():
        read_back[description.name] = [description_read] if description_read else []
        entry(description.name, "scan chain description", f"scripts/scan_chains.tcl on {database}",
              [f"{tile_chains} for the tiles' chains"] if top else [])

    listed = {item["file"] for item in entries} | {"manifest.json"}
    for path in folder.iterdir():
        if path.name not in listed:
            fail(level, f"{path.name} is in the folder but not in the manifest")

    head = git("rev-parse", "HEAD").strip()
    modified = [line[3:] for line in git("status", "--porcelain", "--", *SCRIPTS).splitlines()]
    level_failures = [message for message in failures if message.startswith(level + ":")]
    manifest = {
        "level": level,
        **({"release": release} if release else {}),
        "result": "FAIL" if level_failures else "PASS",
        "failures": level_failures,
        "stage": stage,
        "database": database,
        "database_sha256": facts["database_sha256"],
        "commit": commit,
        "stages": facts["stages"],
        "signoff": facts["signoff"],
        "estimate": ("the top's timing views rest on the typical-only " + RAM + " model and on the tile's Liberty views")
                    if top else None,
        "written_by": {"commit": head, "modified": modified},
        "files": entries,
        "read_back_timing": {"note": "worst slack of the hand-off set, one corner a session; not a sign-off figure. In shift, "
                                     "OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the "
                                     "registers behind the gates are left out",
                             "runs": [line for line in timing if line.startswith(level + " ")]},
    }
    (folder / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return manifest


def reread(out, level):
    manifest_path = out / level / "manifest.json"
    if not manifest_path.exists():
        fail(level, f"{manifest_path} not found")
        return
    manifest = json.loads(manifest_path.read_text())
    for item in manifest["files"]:
        path = out / level / item["file"]
        if not path.exists():
            fail(level, f"{item['file']} is missing")
        elif path.stat().st_size != item["bytes"] or sha256(path) != item["sha256"]:
            fail(level, f"{item['file']} differs from the manifest ({path.stat().st_size} bytes, {item['bytes']} listed)")


# RELEASE MANIFEST
# Names the release of every level in a hand-off that carries levels of an earlier release.
def write_release(out, release, levels):
    entries = []
    for level, level_release in levels:
        path = out / level / "manifest.json"
        if not path.exists():
            fail(level, f"{path} not found")
            continue
        manifest = json.loads(path.read_text())
        entries.append({"level": level, "release": level_release, "stage": manifest["stage"],
                        "database": manifest["database"], "database_sha256": manifest["database_sha256"],
                        "commit": manifest["commit"], "result": manifest["result"],
                        "signoff": {key: value for key, value in manifest["signoff"].items() if key != "inputs"},
                        "manifest": f"{level}/manifest.json", "manifest_sha256": sha256(path)})
    head = git("rev-parse", "HEAD").strip()
    modified = [line[3:] for line in git("status", "--porcelain", "--", *SCRIPTS).splitlines()]
    (out / "manifest.json").write_text(json.dumps({"release": release, "result": "FAIL" if failures else "PASS",
                                                   "levels": entries,
                                                   "written_by": {"commit": head, "modified": modified}}, indent=1) + "\n")


def reread_release(out):
    if not (out / "manifest.json").exists():
        fail("handoff", f"{out / 'manifest.json'} not found")
        return
    manifest = json.loads((out / "manifest.json").read_text())
    for entry in manifest["levels"]:
        path = out / entry["manifest"]
        if not path.exists() or sha256(path) != entry["manifest_sha256"]:
            fail(entry["level"], f"{entry['manifest']} differs from {out / 'manifest.json'}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--read-gds":
        sys.exit(read_gds(*sys.argv[2:8]))
    parser = argparse.ArgumentParser(description="Hand-off views of the signed-off levels")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build root")
    parser.add_argument("--out", type=Path, help="hand-off folder (default BUILD/handoff)")
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL:STAGE, tile first, or LEVEL:FOLDER/STAGE for a stage outside BUILD/LEVEL")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off run of a level under BUILD/signoff, LEVEL by default")
    parser.add_argument("--tile-chains", default="build/hsr_tile/scan_chains.txt",
                        help="tile chain description that the top's description was written with")
    parser.add_argument("--release", help="release of the hand-off, named with each level's in OUT/manifest.json")
    parser.add_argument("--earlier", action="append", default=[], metavar="LEVEL=RELEASE",
                        help="level carried unchanged from an earlier release")
    parser.add_argument("--read-back", action="store_true", help="only check and read back an existing hand-off")
    args = parser.parse_args()
    build = args.build.resolve()
    out = (args.out or build / "handoff").resolve()
    levels = []
    stage_dirs = {}
    for item in args.level:
        level, path = item.split(":", 1)
        folder, _, stage = path.rpartition("/")
        levels.append((level, stage))
        stage_dirs[level] = folder or level
    try:
        runs = dict(item.split("=", 1) for item in args.signoff)
        earlier = dict(item.split("=", 1) for item in args.earlier)
    except ValueError:
        parser.error("--signoff and --earlier take LEVEL=NAME")
    if not set(runs) | set(earlier) <= set(stage_dirs):
        parser.error("--signoff or --earlier names a level that no --level gives")
    if earlier and not args.release:
        parser.error("--earlier needs --release")
    releases = {level: earlier.get(level, args.release) for level, _ in levels}

    facts = {}
    if not args.read_back:
        history = History()
        jobs = []
        for level, stage in levels:
            produced = produce(build, out, level, stage_dirs[level], stage, runs.get(level, level), history)
            if produced:
                facts[level], level_jobs = produced
                jobs += level_jobs
        run_all(jobs)
    else:
        for level, _ in levels:
            reread(out, level)
        if args.release:
            reread_release(out)

    texts = run_all([job for level, _ in levels for job in read_jobs(out, level)])
    read_back, timing = read_back_texts(texts)

    for level, stage in levels:
        if args.read_back:
            manifest = json.loads((out / level / "manifest.json").read_text()) if (out / level / "manifest.json").exists() else {}
            read_description(out, level, manifest.get("database_sha256"))
            for item in manifest.get("files", []):
                if item["file"].endswith("_scan_chains.txt"):
                    continue
                if not read_back.get(item["file"]):
                    fail(level, f"{item['file']} was not read back")
            continue
        if level not in facts:
            continue
        description_read = read_description(out, level, facts[level]["database_sha256"])
        manifest = describe(build, out, facts[level], read_back, description_read, timing, args.tile_chains,
                            releases[level])
        print(f"HANDOFF {level}: {len(manifest['files'])} files, stage {stage}, commit {manifest['commit']}, "
              f"manifest {out / level / 'manifest.json'}")

    if args.release and not args.read_back:
        write_release(out, args.release, [(level, releases[level]) for level, _ in levels])
        print(f"HANDOFF release {args.release}: " + ", ".join(f"{level} of {releases[level]}" for level, _ in levels)
              + f", manifest {out / 'manifest.json'}")

    if failures:
        print(f"HANDOFF FAIL: {len(failures)} failures")
        for message in failures:
            print(f"  {message}")
        sys.exit(1)
    print("HANDOFF PASS: " + ", ".join(level for level, _ in levels))


if __name__ == "__main__":
    main()
