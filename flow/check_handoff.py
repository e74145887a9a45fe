#!/usr/bin/env python3
"""Checks a level's hand-off folder and writes its MANIFEST."""

import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Supply pins: the tile's M5 straps and the top's M9 mesh (Alloa-RTT design
# specification, Power grid)
SUPPLY_LAYERS = {"rtt_tile": "M5", "alloa_rtt": "M9"}

# Limits of the views, for the MANIFEST's header
NOTES = [
    "The kit's extraction has one RC model, so every corner's SPEF is the same extraction.",
    "The Liberty models leave out path exceptions with -through or -to, such as the false setup paths to the scan outputs.",
]
LEVEL_NOTES = {
    "alloa_rtt": ["The kit's SRAM and register file Liberty is typical only, so the SDC derates their delays by 10%."],
}


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}.v", f"{level}_power.v"]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def lef_supply_layers(text, level):
    """Layers of the VDD and VSS pins in the level's macro."""
    found = {}
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        return None
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            found[name] = (use.group(1), sorted(set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))))
    return found


def content_faults(level, path):
    """What is wrong with one hand-off file, judged by its kind."""
    name = path.name
    if path.stat().st_size == 0:
        return ["empty"]
    if name.endswith(".gds"):
        with path.open("rb") as file:
            head = file.read(4)
        return [] if head == b"\x00\x06\x00\x02" else ["no GDS header record"]

    text = path.read_text(errors="replace")
    faults = []
    if name.endswith(".lef"):
        supplies = lef_supply_layers(text, level)
        if supplies is None:
            return [f"no MACRO {level}"]
        want = SUPPLY_LAYERS[level]
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if pin not in supplies:
                faults.append(f"no supply pin {pin}")
            elif supplies[pin] != (use, [want]):
                faults.append(f"{pin} is {supplies[pin][0]} on {', '.join(supplies[pin][1]) or 'no layer'}, "
                              f"{use} on {want} expected")
    elif name.endswith(".lib"):
        corner = name[len(level) + 1:-4]
        if not re.search(rf"^library \({re.escape(level)}_{corner}\)", text, re.M):
            faults.append(f"no library {level}_{corner}")
        if not re.search(rf'^\s*cell \("?{re.escape(level)}"?\)', text, re.M):
            faults.append(f"no cell {level}")
    elif name.endswith(".v"):
        if not re.search(rf"^module {re.escape(level)}\b", text, re.M):
            faults.append(f"no module {level}")
        if name.endswith("_power.v") and not re.search(r"\bVDD\b", text):
            faults.append("no VDD connection")
    elif name.endswith(".spef"):
        if not re.search(rf'^\*DESIGN "{re.escape(level)}"', text, re.M):
            faults.append(f"no *DESIGN {level}")
    elif name.endswith(".sdc"):
        if not re.search(rf"^current_design {re.escape(level)}$", text, re.M):
            faults.append(f"no current_design {level}")
        if "create_clock" not in text:
            faults.append("no clock")
    return faults


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(level, folder, database):
    folder = Path(folder)
    database = Path(database)
    failed = 0
    if not database.exists():
        print(f"{level}: FAIL no routed database {database}")
        failed += 1

    names = expected_files(level)
    for name in names:
        path = folder / name
        faults = ["missing"] if not path.exists() else content_faults(level, path)
        for fault in faults:
            print(f"{level}: FAIL {path}: {fault}")
        failed += bool(faults)
    extra = sorted(path.name for path in folder.iterdir() if path.name not in names and path.name != "MANIFEST")
    for name in extra:
        print(f"{level}: FAIL {folder / name}: not a hand-off file")
    failed += len(extra)
    if failed:
        print(f"{level}: {failed} hand-off faults, no MANIFEST written")
        return 1

    lines = [
        f"# Hand-off views of {level}, from the routed database {database}",
        "# Paths count from the project's root, where sha256sum -c checks them.",
    ]
    lines += [f"# {note}" for note in NOTES + LEVEL_NOTES.get(level, [])]
    lines.append(f"{sha256(database)}  {database}")
    lines += [f"{sha256(folder / name)}  {folder / name}" for name in names]
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    supply = SUPPLY_LAYERS[level]
    print(f"{level}: {len(names)} hand-off files, VDD and VSS pins on {supply}, MANIFEST written")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_handoff.py LEVEL FOLDER ROUTED_DATABASE")
    sys.exit(main(*sys.argv[1:]))
