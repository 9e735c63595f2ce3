import argparse
import hashlib
import json
import pathlib
import subprocess
import sys

ORIGINS = {
    "pfe.gds": ("6_final.gds", "copy of the final GDS; the SRAM macros and register files are empty cells under their "
                "own names, since the kit ships no layout for them"),
    "pfe.lef": ("6_final.odb", "abstract by flow/handoff_abstract.tcl: outline, signal pins as drawn, supply pins on "
                "M9, M1 to M7 blocked over the die where used, M8 supply straps as drawn"),
    "pfe.v": ("6_final.odb", "netlist without fill, taps and decaps"),
    "pfe_physical.v": ("6_final.odb", "netlist with every placed instance, fill, taps and decaps included"),
    "pfe_func_ss.lib": ("6_final.odb", "timing model at SS, functional mode, extracted parasitics, written by the router "
                        "without the port driver, with the reset arcs and derates under added"),
    "pfe_func_ff.lib": ("6_final.odb", "timing model at FF, functional mode, extracted parasitics, written by the router "
                        "without the port driver, with the reset arcs and derates under added"),
    "pfe_ss.spef": ("6_final.odb", "extracted by the kit's rules, whose one model serves SS and FF alike; the two files differ only in "
                    "the rounding of a few coupling capacitances"),
    "pfe_ff.spef": ("6_final.odb", "extracted by the kit's rules, whose one model serves SS and FF alike; the two files differ only in "
                    "the rounding of a few coupling capacitances"),
    "pfe_func.sdc": ("constraints/pfe_func.sdc", "the committed functional constraints, as sign-off reads them"),
    "pfe_shift.sdc": ("constraints/pfe_shift.sdc", "the committed scan shift constraints, as sign-off reads them"),
    "signoff_figures.json": ("report.json", "verdict and figures of the sign-off run"),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


RESET_ARC = ("setup_rising against the clock of the reset's synchronizer: the wire from the pin to the first stage "
             "plus that flop's setup, with the constraints' derates, as the set_max_delay bound without clock latency "
             "times it, taken at each pin transition in the router's flat timing of the extracted layout; it replaces "
             "the router's own arc, which counts from the first stage's clock insertion")
DERATE = ("every value of the clock-to-output groups multiplied by the late derate where the router wrote the late "
          "times and by the early derate where it wrote the early ones (the groups with an sdf_cond), and the "
          "insertion arcs likewise, max by late and min by early; measured is the ratio of derated to plain arrival "
          "at the outputs in the router's flat timing of the extracted layout")


# what flow/handoff_arcs.py added to a model, from its record in the work folder
def added(work, name):
    corner = name.removeprefix("pfe_func_").removesuffix(".lib")
    record = work / f"pfe_func_{corner}.arcs.json"
    if not record.is_file():
        sys.exit(f"no record {record} of the arcs added to {name}")
    data = json.loads(record.read_text())
    return {"by": "flow/handoff_arcs.py", "figures": str(work / f"arcs_{corner}.tsv"),
            "reset_arcs": {"how": RESET_ARC, "arcs": data["reset_arcs"]},
            "derate": {"how": DERATE, **data["derate"]}}


NO_SIGNOFF = ("no sign-off run was named (HANDOFF_SIGNOFF empty), as for a layout without a whole sign-off run, so "
              "the models' port timing is checked against the router's flat run alone")


def figures(arguments):
    report = pathlib.Path(arguments.report)
    if not report.is_file():
        sys.exit(f"no sign-off report at {report}: run the sign-off on this layout, name its folder in HANDOFF_SIGNOFF, "
                 "or set HANDOFF_SIGNOFF empty to hand off without sign-off figures")
    data = json.loads(report.read_text())
    for key in ("verdict", "figures"):
        if key not in data:
            sys.exit(f"{report} has no {key}")
    kept = {"report": str(report.resolve()), "version": data.get("version"), "name": data.get("name"),
            "verdict": data["verdict"], "figures": data["figures"]}
    pathlib.Path(arguments.output).write_text(json.dumps(kept, indent=1) + "\n")


def manifest(arguments):
    folder = pathlib.Path(arguments.folder)
    source = pathlib.Path(arguments.source).resolve()
    files = []
    for path in sorted(p for p in folder.rglob("*") if p.is_file() and p.name != "manifest.json"):
        name = path.relative_to(folder).as_posix()
        if name.startswith("runs/"):
            origin, note = (f"runs/{path.name}", "the committed run records")
        elif name in ORIGINS:
            origin, note = ORIGINS[name]
        else:
            sys.exit(f"{path} is not a hand-off view")
        if name == "signoff_figures.json" and not arguments.signoff:
            sys.exit(f"{path} is left from a sign-off run, but HANDOFF_SIGNOFF is empty")
        if origin.startswith("6_final") or origin == "report.json":
            origin = str((pathlib.Path(arguments.signoff) if origin == "report.json" else source) / origin)
        files.append({"file": name, "sha256": sha256(path), "bytes": path.stat().st_size, "from": origin, "note": note})
        if name.startswith("pfe_func_") and name.endswith(".lib"):
            files[-1]["added"] = added(pathlib.Path(arguments.work), name)
    expected = set(ORIGINS) - (set() if arguments.signoff else {"signoff_figures.json"})
    missing = sorted(expected - {entry["file"] for entry in files})
    if missing:
        sys.exit(f"views missing from {folder}: {' '.join(missing)}")
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    record = {"design": "pfe", "commit": git("rev-parse", "HEAD"), "work_tree": "modified" if dirty else "clean",
              "run": arguments.run or str(source), "source": str(source),
              "signoff": str(pathlib.Path(arguments.signoff).resolve()) if arguments.signoff else None,
              "signoff_figures": {"included": True} if arguments.signoff else {"included": False, "reason": NO_SIGNOFF},
              "files": files}
    # a layout made by an ECO names the database that it started from
    if arguments.start:
        start = pathlib.Path(arguments.start).resolve()
        if not start.is_file():
            sys.exit(f"no start database at {start}")
        record["start"] = {"database": str(start), "sha256": sha256(start), "bytes": start.stat().st_size,
                           "note": "the database that the ECO started from"}
    # a copy of the folder may share the file with the original, so it is replaced rather than rewritten
    (folder / "manifest.json").unlink(missing_ok=True)
    (folder / "manifest.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"manifest: {len(files)} files, commit {record['commit'][:12]} ({record['work_tree']}), run {record['run']}"
          + ("" if arguments.signoff else ", no sign-off figures"))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("figures")
command.add_argument("--report", required=True)
command.add_argument("--output", required=True)
command.set_defaults(action=figures)
command = commands.add_parser("manifest")
command.add_argument("--folder", required=True)
command.add_argument("--source", required=True)
command.add_argument("--signoff", required=True)
command.add_argument("--run", default="")
command.add_argument("--start", default="", help="the database that an ECO started from")
command.add_argument("--work", required=True, help="folder of the models' records")
command.set_defaults(action=manifest)
arguments = parser.parse_args()
arguments.action(arguments)
