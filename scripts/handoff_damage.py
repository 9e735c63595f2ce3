import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--kind", required=True, choices=["lef-pin", "lib-setup", "lib-reset"])
parser.add_argument("--port")
arguments = parser.parse_args()
arguments.port = arguments.port or ("rst_n" if arguments.kind == "lib-reset" else "force_ready")
folder = pathlib.Path(arguments.folder)
port = re.escape(arguments.port)


def later(match):
    numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 40:g}", match.group(1))
    return f"values({numbers});"


# one signal pin taken out of the abstract
if arguments.kind == "lef-pin":
    path = folder / "pfe.lef"
    text, count = re.subn(rf"^  PIN {port}\n.*?^  END {port}\n", "", path.read_text(), flags=re.S | re.M)

# the setup tables of one input 40 ps larger in the SS model
if arguments.kind == "lib-setup":
    path = folder / "pfe_func_ss.lib"
    text = path.read_text()
    pin = re.search(rf'^    pin\("{port}"\) {{\n.*?^    }}\n', text, re.S | re.M)
    groups = re.findall(r"^      timing\(\) \{\n.*?^      \}\n", pin.group(), re.S | re.M) if pin else []
    setups = [group for group in groups if "timing_type : setup_rising;" in group]
    block = pin.group() if pin else ""
    for group in setups:
        block = block.replace(group, re.sub(r"values\((.*?)\);", later, group, flags=re.S))
    count = len(setups)
    text = text.replace(pin.group(), block) if pin else text

# the reset arc of one reset pin taken out of the SS model
if arguments.kind == "lib-reset":
    path = folder / "pfe_func_ss.lib"
    text = path.read_text()
    pin = re.search(rf'^    pin\("{port}"\) {{\n.*?^    }}\n', text, re.S | re.M)
    groups = re.findall(r"^      timing\(\) \{\n.*?^      \}\n", pin.group(), re.S | re.M) if pin else []
    block = pin.group() if pin else ""
    for group in groups:
        block = block.replace(group, "")
    count = len(groups)
    text = text.replace(pin.group(), block) if pin else text

if not count:
    raise SystemExit(f"{arguments.port} not found for {arguments.kind}")
path.unlink()
path.write_text(text)
print(f"{path}: {arguments.kind} at {arguments.port}")
