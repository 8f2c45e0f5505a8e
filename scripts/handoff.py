#!/usr/bin/env python3
"""Hand-off views of both levels for chip integration, from the signed-off databases.

For each level, into build/handoff/LEVEL/:
- LEVEL.gds, the signed-off layout
- LEVEL.lef and LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib, the abstract and timing views
- LEVEL.v, the netlist that sign-off extracted, without physical cells
- LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef, sign-off's extraction at each corner
- LEVEL_MODE_CORNER.sdc, the constraints of each mode as sign-off read them, written out
  by sign-off at each corner; and sdc/MODE/, the mode's own files as the configuration lists them
- manifest.txt: each file's name, size and sha256, its source, and the commit

Nothing here runs a flow stage. Every input must exist, and the sign-off run must have
judged the files that are handed off: a missing input or a changed one fails the level,
with the list of all that is missing or changed.
"""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("dsk_part", "dsk_top")
CORNERS = ("SS", "TT", "FF")
# Liberty roles of the configuration's macro entries, by corner
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
# SIGNOFF OPEN: every failure is on the pending list, which the release names.
ACCEPTED = ("PASS", "OPEN")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# The partition's views are written by its flow (make part-views); the stamp holds the
# sha256 of the database they were written from.
PART_VIEWS_STAMP = "build/dsk_part/stamps/base/views.done"
# The top's views are written here from sign-off's layout and extraction, with the top's
# constraints in no mode, as its flow reads them.
TOP_VIEW_SDC = "flow/dsk_top/dsk_top.sdc"
TOP_SRAM_LIB = PLATFORM / "lib/NLDM/fakeram7_64x256.lib"


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# INPUTS
class Level:
    """What one level hands off: {name in the hand-off: source path}, and the views to write."""

    def __init__(self, name):
        self.name = name
        self.config_path = Path("signoff") / f"{name}.toml"
        self.run = Path("build/signoff") / name
        self.files = {}
        self.sources = {}
        self.missing = []
        self.changed = []
        self.notes = []
        self.verdict = None
        self.views = {}

    def need(self, path, what):
        """A file that must exist; its absence is noted with what it is."""
        if not Path(path).is_file() and not any(entry.startswith(f"{path} (") for entry in self.missing):
            self.missing.append(f"{path} ({what})")
        return Path(path)

    def add(self, name, path, what):
        self.files[name] = self.need(path, what)
        self.sources[name] = str(path)


def read_config(level):
    path = level.need(level.config_path, "the level's sign-off configuration")
    if not path.is_file():
        return None
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def expand(text, variables):
    for name, value in variables.items():
        text = text.replace(f"${name}", value)
    return text


def read_run(level):
    """The sign-off run's verdict, and whether the tree still holds every file it judged."""
    path = level.need(level.run / "report.json", "the sign-off run's report")
    if not path.is_file():
        return {}
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise HandoffError(f"{path}: not JSON ({error})")
    level.verdict = report.get("verdict")
    if report.get("top") != level.name:
        raise HandoffError(f"{path} is a run of {report.get('top')}, not {level.name}")
    if report.get("early") or report.get("not_run"):
        raise HandoffError(f"{path} is a partial run (not run: {', '.join(report.get('not_run') or ['early'])}); "
                           "run make signoff first")
    if level.verdict not in ACCEPTED:
        raise HandoffError(f"{path}: SIGNOFF {level.verdict}; the hand-off takes a run that passed or is open: "
                           "run make signoff first")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise HandoffError(f"{path} records no inputs")
    for name, digest in sorted(inputs.items()):
        if not Path(name).is_file():
            level.changed.append(f"{name} (gone since the sign-off run)")
        elif sha256(name) != digest:
            level.changed.append(f"{name} (changed since the sign-off run)")
    return inputs


def plan_common(level, config, inputs):
    """GDS, netlist, SPEF and SDC: alike at both levels."""
    files = config.get("files", {})
    for key in ("gds", "odb"):
        if key not in files:
            raise HandoffError(f"{level.config_path} names no files.{key}")
    level.add(f"{level.name}.gds", files["gds"], "the signed-off layout")
    level.need(files["odb"], "the signed-off database")
    # The run records the sha256 of every file it read; read_run compared them with the tree.
    for key in ("gds", "odb"):
        if inputs and files[key] not in inputs:
            level.changed.append(f"{files[key]} (not read by the sign-off run)")
        level.notes.append(f"{key} {files[key]}: as the sign-off run read it")

    level.add(f"{level.name}.v", level.run / "layout/final.v", "the netlist that sign-off extracted")
    for corner in CORNERS:
        level.add(f"{level.name}_{corner}.spef", level.run / "parasitics" / f"{corner}.spef",
                  f"sign-off's extraction at {corner}")

    modes = config.get("mode")
    if not modes:
        raise HandoffError(f"{level.config_path} lists no mode")
    for mode in modes:
        name = mode["name"]
        for corner in mode.get("corners", CORNERS):
            level.add(f"{level.name}_{name}_{corner}.sdc", level.run / "timing" / name / corner / "effective.sdc",
                      f"the constraints of mode {name} as sign-off read them at {corner}")
        for source in mode["sdc"]:
            level.add(f"sdc/{name}/{Path(source).name}", source, f"a constraint file of mode {name}")


def partition_views(top_config):
    """{LEF or corner: path} of the partition's views, as the top's sign-off read them."""
    variables = top_config.get("vars", {})
    entries = [macro for macro in top_config.get("macro", []) if macro.get("name") == "dsk_part"]
    if len(entries) != 1:
        raise HandoffError("signoff/dsk_top.toml has no single [[macro]] entry for dsk_part")
    entry = entries[0]
    views = {"LEF": expand(entry["lef"], variables)}
    libs = entry.get("lib", {})
    for corner, role in ROLES.items():
        if role not in libs:
            raise HandoffError(f"signoff/dsk_top.toml gives dsk_part no {role} Liberty")
        views[corner] = expand(libs[role], variables)
    return views


def check_views_stamp(level, database):
    """The partition's views must be of the database that is handed off."""
    stamp = level.need(PART_VIEWS_STAMP, "the stamp of make part-views")
    if not stamp.is_file() or not Path(database).is_file():
        return
    digests = {}
    for line in stamp.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "file":
            digests[os.path.realpath(words[1])] = words[2]
    key = os.path.realpath(database)
    if key not in digests:
        raise HandoffError(f"{stamp} names no database {database}")
    if digests[key] != sha256(database):
        level.changed.append(f"{PART_VIEWS_STAMP} (the views are of another {database})")
    level.notes.append(f"views: written by make part-views from {database}, as its stamp records")


def plan_top_views(level, part_libs):
    """The top's LEF and Liberty, written here by scripts/handoff_views.tcl."""
    odb = level.need(level.run / "layout/final.odb", "the database that sign-off extracted")
    sdc = level.need(TOP_VIEW_SDC, "the top's constraints")
    sram = level.need(TOP_SRAM_LIB, "the instance buffer SRAM's Liberty")
    level.views["LEF"] = {"DSK_ODB": odb}
    for corner in CORNERS:
        spef = level.need(level.run / "parasitics" / f"{corner}.spef", f"sign-off's extraction at {corner}")
        level.views[corner] = {"DSK_ODB": odb, "DSK_SPEF": spef, "DSK_SDC": sdc, "DSK_SRAM_LIB": sram,
                               "DSK_BLOCK_LIBS": part_libs[corner]}
    level.sources[f"{level.name}.lef"] = f"scripts/handoff_views.tcl from {odb}"
    for corner in CORNERS:
        level.sources[f"{level.name}_{corner.lower()}.lib"] = (
            f"scripts/handoff_views.tcl from {odb}, {level.views[corner]['DSK_SPEF']}, {sdc}")


# BUILD
def write_top_views(level, folder, logs, threads):
    for view, settings in level.views.items():
        log = logs / f"{level.name}_{view}.log"
        environment = {name: value for name, value in os.environ.items() if name != "SIGNOFF_MODE"}
        environment.update({name: str(value) for name, value in settings.items()})
        environment.update({"DSK_VIEW": view, "DSK_VIEWS": str(folder), "DSK_NAME": level.name})
        command = ["openroad", "-exit", "-no_init", "-threads", str(threads), "-log", str(log),
                   str(ROOT / "scripts/handoff_views.tcl")]
        print(f"handoff: {level.name}: {view} view, log {log}")
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise HandoffError(f"the {view} view of {level.name} failed (exit {result.returncode}); see {log}")
    for name in (f"{level.name}.lef", *(f"{level.name}_{corner.lower()}.lib" for corner in CORNERS)):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise HandoffError(f"{path} was not written")


def tree_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "tree clean" if not changed else f"tree not clean: {len(changed)} paths changed or untracked"
    return commit, state


def write_manifest(level, folder, commit, state):
    names = sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())
    expected = sorted(level.sources)
    if names != expected:
        extra = sorted(set(names) - set(expected))
        absent = sorted(set(expected) - set(names))
        raise HandoffError(f"{folder}: files not as planned (absent: {absent}; extra: {extra})")
    lines = [
        f"# Hand-off views of {level.name}",
        f"# commit {commit} ({state})",
        f"# sign-off run {level.run}: SIGNOFF {level.verdict}",
        *(f"# {note}" for note in level.notes),
        "# name\tbytes\tsha256\tsource",
    ]
    for name in names:
        path = folder / name
        lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{level.sources[name]}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")


def hand_off(name, out, threads, top_config_cache):
    level = Level(name)
    config = read_config(level)
    inputs = read_run(level)
    if config is not None:
        plan_common(level, config, inputs)
        if name == "dsk_part":
            views = partition_views(top_config_cache())
            level.add("dsk_part.lef", views["LEF"], "the partition's abstract, from make part-views")
            for corner in CORNERS:
                level.add(f"dsk_part_{corner.lower()}.lib", views[corner],
                          f"the partition's timing view at {corner}, from make part-views")
            check_views_stamp(level, config["files"]["odb"])
        else:
            views = partition_views(config)
            for corner in CORNERS:
                level.need(views[corner], f"the partition's timing view at {corner}, from make part-views")
            plan_top_views(level, views)
    if level.missing or level.changed:
        lines = [f"{name}: the hand-off cannot be built."]
        if level.missing:
            lines += ["Missing:"] + [f"  {entry}" for entry in level.missing]
        if level.changed:
            lines += ["Changed:"] + [f"  {entry}" for entry in level.changed]
        lines.append("Run make signoff first.")
        raise HandoffError("\n".join(lines))

    folder = out / name
    logs = out / "logs"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    logs.mkdir(parents=True, exist_ok=True)
    for target, source in level.files.items():
        (folder / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, folder / target)
    if level.views:
        write_top_views(level, folder, logs, threads)
    commit, state = tree_state()
    write_manifest(level, folder, commit, state)
    print(f"handoff: {name}: {len(level.sources)} files in {folder}, SIGNOFF {level.verdict}, {state}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", choices=LEVELS, help="one level (default: both)")
    parser.add_argument("--out", default="build/handoff", help="folder of the hand-off (default: build/handoff)")
    parser.add_argument("--threads", type=int, default=4, help="threads of each openroad session")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    top_config = {}

    def read_top_config():
        if not top_config:
            with open("signoff/dsk_top.toml", "rb") as handle:
                top_config.update(tomllib.load(handle))
        return top_config

    failed = []
    for name in arguments.level or LEVELS:
        try:
            hand_off(name, Path(arguments.out), arguments.threads, read_top_config)
        except (HandoffError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"handoff: FAIL {name}: {error}", file=sys.stderr)
            failed.append(name)
    if failed:
        print(f"handoff: FAIL: {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
