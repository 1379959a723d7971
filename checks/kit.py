import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR") or FLOW_HOME / "platforms" / "asap7")
NLDM = PLATFORM / "lib" / "NLDM"

CORNERS = ("ss", "tt", "ff")
THRESHOLDS = ("LVT", "RVT", "SLVT")

# release of each group of the kit's cell views, as synthesis reads them
CELL_GROUPS = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}

SRAM = "fakeregfile_128x64"
PLL = "pll_dec"


# every cell group at every threshold, then the SRAM and the PLL
def libraries(corner):
    if corner not in CORNERS:
        raise ValueError(f"unknown corner {corner}, expected one of {', '.join(CORNERS)}")
    paths = []
    for threshold in THRESHOLDS:
        for group, release in CELL_GROUPS.items():
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            paths.append(NLDM / f"asap7sc7p5t_{group}_{threshold}_{corner.upper()}_nldm_{release}{suffix}")
    # the SRAM has a typical view only, which the constraints derate at every corner
    paths.append(NLDM / f"{SRAM}.lib")
    paths.append(ROOT / "macros" / PLL / f"{PLL}_{corner}.lib")
    return paths


def lefs():
    lef = PLATFORM / "lef"
    return [
        lef / "asap7_tech_1x_201209.lef",
        lef / "asap7sc7p5t_28_L_1x_220121a.lef",
        lef / "asap7sc7p5t_28_R_1x_220121a.lef",
        lef / "asap7sc7p5t_28_SL_1x_220121a.lef",
        lef / f"{SRAM}.lef",
        ROOT / "macros" / PLL / f"{PLL}.lef",
    ]


def nominal_voltage(corner):
    path = NLDM / f"asap7sc7p5t_SIMPLE_RVT_{corner.upper()}_nldm_{CELL_GROUPS['SIMPLE']}.lib.gz"
    with gzip.open(path, "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match[1])
    raise ValueError(f"{path} states no nom_voltage")


def missing(paths):
    return [str(path) for path in paths if not Path(path).is_file()]


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "libraries":
        print(" ".join(str(path) for path in libraries(sys.argv[2])))
    elif len(sys.argv) == 2 and sys.argv[1] == "lefs":
        print(" ".join(str(path) for path in lefs()))
    else:
        sys.exit("usage: kit.py libraries CORNER | kit.py lefs")
