"""Stock sta sessions on the hand-off views"""

import os
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
DONE = "sta session done"


def pdk_root():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk"))


def sram_libraries():
    """The macros' Liberty views, which exist for the typical corner only"""
    folder = pdk_root() / "sky130A/libs.ref/sky130_sram_macros/lib"
    return {sram: folder / f"{sram}_TT_1p8V_25C.lib" for sram in SRAMS}


def read_views(handoff, design, mode, corner):
    """Session lines that load one mode and corner of a hand-off folder"""
    cells = pdk_root() / "sky130A/libs.ref/sky130_fd_sc_hd/lib" / f"sky130_fd_sc_hd__{CORNERS[corner]}.lib"
    netlist = handoff / "final.v"
    spef = handoff / f"{design}_{corner}.spef"
    sdc = handoff / f"{design}_{mode}_{corner}.sdc"
    libraries = [cells, *sram_libraries().values()]
    for path in [*libraries, netlist, spef, sdc]:
        if not path.exists():
            sys.exit(f"{path} not found")
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [f"read_verilog {netlist}", f"link_design {design}", f"read_spef {spef}", f"read_sdc {sdc}"]
    return "\n".join(lines) + "\n"


def run_sta(label, name, body, workdir):
    """Run a session in workdir and return its warnings; exit on a failed or unfinished session"""
    script = workdir / f"{name}.tcl"
    script.write_text(f'{body}puts "{DONE}"\n')
    log = workdir / f"{name}.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], cwd=workdir,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors or DONE not in lines:
        print("\n".join(lines[-40:]))
        sys.exit(f"{label}: sta session failed ({status})")
    return [line for line in lines if line.startswith(("Warning", "[WARNING"))]
