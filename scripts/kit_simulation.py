import os
import shutil
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd"
CELL_MODELS = [CELL_DIR / "verilog/primitives.v", CELL_DIR / "verilog/sky130_fd_sc_hd.v"]
CELL_LIBERTY = CELL_DIR / "lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_MODEL = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/verilog/{SRAM}.v"
SRAM_MEMORY = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
SRAM_FIRST_REGISTER = "  reg  csb0_reg;"

# FUNCTIONAL selects the kit models without timing checks, and UNIT_DELAY of
# #0 takes the unit delay off their flip-flops, so every cell switches in zero time.
CELL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#0"]


class CheckError(Exception):
    pass


def fail(name, message):
    print(f"{name}: FAIL: {message}")
    sys.exit(1)


def require_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise CheckError(f"tool not found: {' '.join(missing)}")


def require_files(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError(f"file not found: {' '.join(missing)}")


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout


def sram_model(work):
    # Icarus rejects the kit model ("Scope index expression is not constant")
    # because its $display calls name the memory before it is declared. The
    # run-time copy moves that one declaration up and changes nothing else.
    require_files(SRAM_MODEL)
    text = SRAM_MODEL.read_text()
    if text.count(SRAM_MEMORY) != 1 or text.count(SRAM_FIRST_REGISTER) != 1:
        raise CheckError(f"{SRAM_MODEL} no longer has the expected memory declaration")
    text = text.replace(SRAM_MEMORY + "\n", "")
    text = text.replace(SRAM_FIRST_REGISTER, "  " + SRAM_MEMORY + "\n" + SRAM_FIRST_REGISTER)
    copy = Path(work) / f"{SRAM}.v"
    copy.write_text(text)
    return copy
