#!/usr/bin/env python3
"""Build the LVT/RVT technology set-up under build/tech from the installed ASAP7 kit."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

VT_KEEP = ("L", "R")
CORNERS = ("SS", "TT", "FF")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeregfile_128x64",)

# Views of the SLVT and SRAM-Vt cells, by file name
WITHHELD = re.compile(r"(_SLVT_|_SRAM_|_28_SL[_.]|_28_SRAM[_.]|_SL\.v$|_SRAM\.v$)")
SLVT_CELL = re.compile(rb"_ASAP7_75t_SL\b|_ASAP7_75t_SRAM\b")


def withheld(path):
    return bool(WITHHELD.search(path.name))


def strip_lef_macros(text):
    """Drop every SLVT or SRAM-Vt MACRO block from a LEF that mixes flavours."""
    kept, skipping = [], None
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match and re.search(r"_ASAP7_75t_(SL|SRAM)$", match.group(1)):
            skipping = match.group(1)
        if skipping is None:
            kept.append(line)
        elif re.match(r"\s*END\s+" + re.escape(skipping) + r"\s*$", line):
            skipping = None
    return "".join(kept)


def copy_platform(source, target):
    for path in sorted(source.rglob("*")):
        if path.is_dir() or withheld(path):
            continue
        destination = target / path.relative_to(source)
        destination.parent.mkdir(parents=True, exist_ok=True)
        if path.suffix == ".lef" and SLVT_CELL.search(path.read_bytes()):
            destination.write_text(strip_lef_macros(path.read_text()))
        else:
            shutil.copy2(path, destination)


def unzip_to(source, destination):
    destination.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(destination, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copy2(source, destination)


def collect_views(platform, pdk, tech):
    lef = tech / "lef"
    lef.mkdir(parents=True, exist_ok=True)
    shutil.copy2(platform / "lef/asap7_tech_1x_201209.lef", lef)
    for vt in VT_KEEP:
        shutil.copy2(platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef", lef)
    for macro in MACROS:
        shutil.copy2(platform / f"lef/{macro}.lef", lef)

    # Liberty, one plain file per group, flavour and corner
    lib = tech / "lib"
    for vt in VT_KEEP:
        for corner in CORNERS:
            for group in LIB_GROUPS:
                found = sorted(platform.glob(f"lib/NLDM/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_2*.lib*"))
                # the kit carries a second, later FF view of SIMPLE_RVT that the flow does not use
                found = [path for path in found if "250407" not in path.name]
                if len(found) != 1:
                    sys.exit(f"tech_setup: expected one {group} {vt}VT {corner} Liberty, found {len(found)}")
                unzip_to(found[0], lib / found[0].name.removesuffix(".gz"))
    for macro in MACROS:
        shutil.copy2(platform / f"lib/NLDM/{macro}.lib", lib)

    gds = tech / "gds"
    gds.mkdir(parents=True, exist_ok=True)
    for vt in VT_KEEP:
        shutil.copy2(platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds", gds)

    netlist = tech / "netlist"
    netlist.mkdir(parents=True, exist_ok=True)
    for vt in VT_KEEP:
        for suffix in ("cdl", "sp"):
            shutil.copy2(pdk / f"netlist/asap7sc7p5t_28_{vt}.{suffix}", netlist)

    layers = tech / "layers"
    layers.mkdir(parents=True, exist_ok=True)
    shutil.copy2(pdk / "cdslib/asap7_TechLib/asap7_fromAPR.layermap", layers)
    shutil.copy2(platform / "KLayout/asap7.lyt", layers)
    shutil.copy2(platform / "KLayout/asap7.lyp", layers)


def check_no_slvt(tech):
    """Fail when any file of the set-up still defines or names an SLVT or SRAM-Vt cell."""
    bad = []
    for path in sorted(tech.rglob("*")):
        if path.is_dir() or path.name == "manifest.sha256":
            continue
        if withheld(path):
            bad.append(f"{path}: withheld view")
            continue
        data = path.read_bytes()
        if path.suffix == ".gz":
            data = gzip.decompress(data)
        if SLVT_CELL.search(data):
            bad.append(f"{path}: names an SLVT or SRAM-Vt cell")
    return bad


def write_manifest(tech):
    lines = []
    for path in sorted(tech.rglob("*")):
        if path.is_file() and path.name != "manifest.sha256":
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            lines.append(f"{digest}  {path.relative_to(tech)}\n")
    (tech / "manifest.sha256").write_text("".join(lines))
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    source = Path(args.flow_home) / "platforms/asap7"
    pdk = Path(args.pdk_root) / "asap7"
    tech = Path(args.out)
    for needed in (source / "config.mk", pdk / "netlist"):
        if not needed.exists():
            sys.exit(f"tech_setup: {needed} not found")

    if tech.exists():
        shutil.rmtree(tech)
    platform = tech / "platform/asap7"
    copy_platform(source, platform)
    collect_views(platform, pdk, tech)

    bad = check_no_slvt(tech)
    if bad:
        sys.exit("tech_setup: SLVT views left in the set-up\n  " + "\n  ".join(bad))
    count = write_manifest(tech)
    print(f"tech_setup: {count} files under {tech}, LVT and RVT only")


if __name__ == "__main__":
    main()
