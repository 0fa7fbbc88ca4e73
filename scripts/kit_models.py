"""The kit's simulation models of the cells and SRAMs that pce and pce_long use, and the make command of the simulator's rules.

The testbench runner, the clock-switch check, the switching record and the
own netlist checks all simulate with the same models; this module names them
once.
"""

import os
from pathlib import Path

CELL_MODELS = [
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
SRAM_MODELS = [
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]


class KitModelError(Exception):
    """The kit or one of its models is not where it should be."""


def kit_model_paths(models):
    """The paths of the given models in the kit under $PDK_ROOT; every one must exist."""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise KitModelError("PDK_ROOT is not set")
    paths = [Path(pdk_root) / "ihp-sg13g2" / model for model in models]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise KitModelError("missing kit model " + ", ".join(missing))
    return paths


def make_command():
    """make, from the project's root; SIM_MAKEFILE adds one more include to the simulator's rules under tools/."""
    command = ["make", "--no-print-directory"]
    extra = os.environ.get("SIM_MAKEFILE")
    if extra:
        command += ["-f", "Makefile", "-f", extra]
    return command
