#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py : floorplan check on good and faulty layouts
# ============================================================================

import json
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent
FAULTS   = ROOT / "tests" / "cases" / "floorplan_faults.json"
WORK     = ROOT / "build" / "checks" / "cases"
CHECK    = ROOT / "scripts" / "check_floorplan.py"
OPENROAD = os.environ.get("OPENROAD", "openroad")

# Kit views
KIT      = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
KIT_LEFS = [KIT / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                    "fakeram_256x128.lef", "fakeram7_256x32.lef")]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Cells and macros, in DEF units of 1000 to the micron
SITE          = 54
ROW           = 270
FILL          = ("CKINVDCx20_ASAP7_75t_R", 2052)
FLOP          = ("SDFHx1_ASAP7_75t_R", 1350)
BUFFER        = ("BUFx2_ASAP7_75t_R", 270)
GATE          = ("ICGx1_ASAP7_75t_R", 972)
CELL_AREA     = {name: width * ROW for name, width in (FILL, FLOP, BUFFER, GATE)}
DEPTH_MACRO   = ("fakeram_256x128", 16720, 84000)
STENCIL_MACRO = ("fakeram7_256x32", 8360, 42000)
BANK_SIZE     = (1961 * SITE, 341 * ROW)


# ----------------------------------------------------------------------------
# Layout writer
# ----------------------------------------------------------------------------
# Every component, pin and net takes one line, so that a fault can replace
# it by a regular expression.

class LayoutWriter:
    def __init__(self, design, width, height):
        self.design = design
        self.width = width
        self.height = height
        self.rows = []
        self.components = []
        self.pins = []
        self.blockages = []
        self.straps = []
        self.nets = {}
        self.area = 0

    def component(self, name, master, x, y, orientation="N", status="PLACED"):
        self.components.append(f"- {name} {master} + {status} ( {x} {y} ) {orientation} ;")
        self.area += CELL_AREA.get(master, 0)

    def pin(self, name, direction, layer, x, y, edge):
        rect = "( -120 -12 ) ( 120 12 )" if edge in ("west", "east") else "( -12 -120 ) ( 12 120 )"
        self.pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                         f"+ LAYER {layer} {rect} + PLACED ( {x} {y} ) N ;")
        self.connect(name, f"PIN {name}")

    def connect(self, net, *terminals):
        self.nets.setdefault(net, []).extend(terminals)

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;"]
        lines += self.rows
        for title, items in (("COMPONENTS", self.components), ("PINS", self.pins),
                             ("BLOCKAGES", self.blockages)):
            if items:
                lines += [f"{title} {len(items)} ;", *items, f"END {title}"]
        if self.straps:
            lines += ["SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER",
                      "  + ROUTED " + "\n  NEW ".join(self.straps), "  ;", "END SPECIALNETS"]
        lines.append(f"NETS {len(self.nets)} ;")
        for net, terminals in self.nets.items():
            lines.append(f"- {net} " + " ".join(f"( {terminal} )" for terminal in terminals) + " ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


class Slots:
    """Cell positions filled from the east end of each free span westward."""

    def __init__(self, spans):
        self.spans = list(spans)
        self.x = None

    def take(self, width):
        while self.spans:
            west, east, y = self.spans[0]
            if self.x is None:
                self.x = east
            if self.x - width >= west:
                self.x -= width
                return self.x, y
            self.spans.pop(0)
            self.x = None
        raise ValueError("the layout has no room left")


def chain(layout, slots, index, count, clock, source):
    """Stitch count flip-flops from the net source to the port scan_out[index]."""
    nets = [source] + [f"scan_{index}_{i}" for i in range(count - 1)] + [f"scan_out[{index}]"]
    for i in range(count):
        name = f"flop_{index}_{i}"
        layout.component(name, FLOP[0], *slots.take(FLOP[1]))
        layout.connect(clock, f"{name} CLK")
        layout.connect("scan_en", f"{name} SE")
        layout.connect(nets[i], f"{name} SI")
        layout.connect(nets[i + 1], f"{name} QN")


# ----------------------------------------------------------------------------
# Good bank
# ----------------------------------------------------------------------------
# Three macro columns stand against the west edge, mirrored so that their
# pins face east. Rows stop 1.08 um beside and 0.54 um above every macro,
# and inverters bring the core to 53%.

def good_bank():
    width, height = BANK_SIZE
    layout = LayoutWriter("zrop_bank", width, height)

    # Macros
    keep_outs = []
    for name, (master, macro_width, macro_height), x, y in (("depth_0", DEPTH_MACRO, 0, 0),
                                                            ("depth_1", DEPTH_MACRO, 21060, 0),
                                                            ("stencil_0", STENCIL_MACRO, 42120, 0),
                                                            ("stencil_1", STENCIL_MACRO, 42120, 42120)):
        layout.component(name, master, x, y, "FN", "FIXED")
        layout.area += macro_width * macro_height
        keep_outs.append((x - 1080, y - 540, x + macro_width + 1080, y + macro_height + 540))

    # Rows
    spans = []
    for y in range(0, height, ROW):
        blocked = sorted((west, east) for west, south, east, north in keep_outs if south < y + ROW and y < north)
        free_from = 0
        for low, high in blocked + [(width, width)]:
            start = -(-free_from // SITE) * SITE
            end = low // SITE * SITE
            if end > start:
                layout.rows.append(f"ROW row_{len(layout.rows)} asap7sc7p5t {start} {y} N "
                                   f"DO {(end - start) // SITE} BY 1 STEP {SITE} 0 ;")
                spans.append((start, end, y))
            free_from = max(free_from, high)
    slots = Slots(sorted(spans, key=lambda span: (-span[2], -span[1])))

    # Pins
    names = ["clk", "rst_n", "scan_en", "req_depth[0]", "rsp_depth[0]"]
    names += [f"scan_{side}[{k}]" for k in range(4) for side in ("in", "out")]
    for i, name in enumerate(names):
        direction = "OUTPUT" if name.startswith(("rsp_", "scan_out")) else "INPUT"
        layout.pin(name, direction, "M4", width - 120, height - 1000 - 432 * i, "east")

    # Scan chains
    layout.component("scan_buffer", BUFFER[0], *slots.take(BUFFER[1]))
    layout.connect("scan_in[0]", "scan_buffer A")
    layout.connect("scan_in_buffered", "scan_buffer Y")
    for k in range(4):
        chain(layout, slots, k, 3, "clk", "scan_in_buffered" if k == 0 else f"scan_in[{k}]")

    # Fill
    count = 0
    while layout.area < 0.53 * width * height:
        layout.component(f"fill_{count}", FILL[0], *slots.take(FILL[1]))
        count += 1
    return layout.text()


def bank_abstract():
    width, height = (value / 1000 for value in BANK_SIZE)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO zrop_bank", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
    names = ["clk"] + [f"scan_{side}[{k}]" for k in range(4) for side in ("in", "out")]
    for i, name in enumerate(names):
        y = height - 1.0 - 0.432 * i
        lines += [f"  PIN {name}", f"    DIRECTION {'OUTPUT' if name.startswith('scan_out') else 'INPUT'} ;",
                  "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
                  f"        RECT {width - 0.24:.3f} {y - 0.012:.3f} {width:.3f} {y + 0.012:.3f} ;",
                  "    END", f"  END {name}"]
    lines += ["END zrop_bank", "END LIBRARY", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Good top
# ----------------------------------------------------------------------------
# Two bank pairs 10 um apart stand 2 um in from the west and east edges,
# the notch is blocked on every layer and the M9 straps stop short of it,
# and spine inverters bring the die less the notch to 65%. The spine rows
# beside the notch stop short of it on both sides.

def good_top():
    width, height = 396000, 198000
    layout = LayoutWriter("zrop", width, height)

    # Banks
    bank_width, bank_height = BANK_SIZE
    south = (height - 2 * bank_height - 10000) // 2
    north = south + bank_height + 10000
    east = width - 2000 - bank_width
    for name, x, y, orientation in (("u_bank0", 2000, north, "N"), ("u_bank1", 2000, south, "N"),
                                    ("u_bank2", east, north, "FN"), ("u_bank3", east, south, "FN")):
        layout.component(name, "zrop_bank", x, y, orientation, "FIXED")
        layout.area += bank_width * bank_height
        layout.connect("clk", f"{name} clk")

    # Notch
    notch = "( 148500 0 ) ( 247500 39600 )"
    layout.blockages.append(f"- PLACEMENT RECT {notch} ;")
    layout.blockages += [f"- LAYER {layer} RECT {notch} ;" for layer in ROUTING_LAYERS]
    for x in range(25000, width, 50000):
        layout.straps.append(f"M9 1600 + SHAPE STRIPE ( {x} {41000 if 148500 < x < 247500 else 0} ) ( {x} {height} )")

    # Pins
    names = ["pclk", "presetn", "scan_en", "scan_mode", "apb_psel", "desc_valid", "stat_valid"]
    names += [f"scan_{side}[{c}]" for c in range(9) for side in ("in", "out")]
    for i, name in enumerate(names):
        direction = "OUTPUT" if name.startswith(("scan_out", "stat_")) else "INPUT"
        layout.pin(name, direction, ("M2", "M4", "M6")[i % 3], 120, south + bank_height + 500 + 360 * i, "west")
    for i, name in enumerate(["clk", "rst_n", "fab_rdat_valid", "fab_rdat_ready", "fab_wr_valid", "fab_wr_ready"]):
        layout.pin(name, "INPUT", ("M5", "M3")[i % 2], 190000 + 2000 * i, height - 120, "north")

    # Scan chains
    # Chains 0 to 3 pass a clock gate, to be traced through it.
    west, east_end = -(-(2000 + bank_width + 5000) // SITE) * SITE, (east - 5000) // SITE * SITE
    notch_west, notch_east = 148500 // SITE * SITE, -(-247500 // SITE) * SITE
    spans = []
    for y in range(0, height - ROW, ROW):
        if y < 39600:
            spans += [(west, notch_west, y), (notch_east, east_end, y)]
        else:
            spans.append((west, east_end, y))
    layout.rows += [f"ROW row_{i} asap7sc7p5t {west} {y} N DO {(east_end - west) // SITE} BY 1 STEP {SITE} 0 ;"
                    for i, (west, east_end, y) in enumerate(spans)]
    slots = Slots(spans)
    layout.component("clock_gate", GATE[0], *slots.take(GATE[1]))
    layout.connect("clk", "clock_gate CLK")
    layout.connect("gated_clk", "clock_gate GCLK")
    for c in range(8):
        k = c % 4
        first, second = ("u_bank0", "u_bank1") if c < 4 else ("u_bank2", "u_bank3")
        layout.connect(f"scan_in[{c}]", f"{first} scan_in[{k}]")
        layout.connect(f"bank_scan_{c}_0", f"{first} scan_out[{k}]", f"{second} scan_in[{k}]")
        layout.connect(f"bank_scan_{c}_1", f"{second} scan_out[{k}]")
        chain(layout, slots, c, 2, "gated_clk" if c < 4 else "clk", f"bank_scan_{c}_1")
    chain(layout, slots, 8, 2, "pclk", "scan_in[8]")

    # Fill
    count = 0
    while layout.area < 0.65 * (width * height - 99000 * 39600):
        layout.component(f"fill_{count}", FILL[0], *slots.take(FILL[1]))
        count += 1
    return layout.text()


# ----------------------------------------------------------------------------
# Check runs
# ----------------------------------------------------------------------------
LEVELS = {
    "bank": {"layout": good_bank, "layers": "M2-M6", "utilization": "0.53", "lefs": []},
    "top": {"layout": good_top, "layers": "M2-M7", "utilization": "none", "lefs": [WORK / "zrop_bank.lef"]},
}
VERDICT = re.compile(r"^(PASS|FAIL)  (\S+(?: \S+)*)  ", re.MULTILINE)


def good_text(level):
    entry = LEVELS[level]
    if "text" not in entry:
        WORK.mkdir(parents=True, exist_ok=True)
        (WORK / "zrop_bank.lef").write_text(bank_abstract())
        entry["text"] = entry["layout"]()
    return entry["text"]


def run_check(level, def_file, layers=None, utilization=None):
    WORK.mkdir(parents=True, exist_ok=True)
    entry = LEVELS[level]
    command = [OPENROAD, "-no_init", "-no_splash", "-python", "-exit", str(CHECK), level, str(def_file),
               "--layers", layers or entry["layers"], "--utilization", utilization or entry["utilization"],
               "--lef", *map(str, KIT_LEFS + entry["lefs"])]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = def_file.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    return result.returncode, dict((name, verdict) for verdict, name in VERDICT.findall(result.stdout)), log


def faulty_text(case):
    text = good_text(case["level"])
    for pattern, replacement in case["edits"]:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count == 0:
            raise AssertionError(f"edit '{pattern}' matches nothing in the good {case['level']} layout")
    return text


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def check_good(level):
    def_file = WORK / f"good_{level}.def"
    def_file.write_text(good_text(level))
    code, verdicts, log = run_check(level, def_file)
    failed = sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")
    assert code == 0 and verdicts and not failed, f"good {level} layout: exit {code}, failing {failed}, see {log}"


def test_good_bank():
    check_good("bank")


def test_good_top():
    check_good("top")


def test_missing_def():
    code, verdicts, log = run_check("bank", WORK / "absent.def")
    assert code == 1 and list(verdicts) == ["input"], f"a missing DEF gave exit {code}, see {log}"


def test_fault(case):
    def_file = WORK / (re.sub(r"\W+", "_", case["name"]).strip("_") + ".def")
    def_file.write_text(faulty_text(case))
    code, verdicts, log = run_check(case["level"], def_file, case.get("layers"), case.get("utilization"))
    failed = sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")
    assert code == 1 and failed == sorted(case["fails"]), \
        f"exit {code}, failing {failed}, expected {sorted(case['fails'])}, see {log}"


# Under pytest each fault is a test of its own.
FAULT_CASES = json.loads(FAULTS.read_text())
if "pytest" in sys.modules:
    import pytest
    test_fault = pytest.mark.parametrize("case", FAULT_CASES, ids=[case["name"] for case in FAULT_CASES])(test_fault)


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------

def main():
    runs = [(test.__name__, test, ()) for test in (test_good_bank, test_good_top, test_missing_def)]
    runs += [(f"test_fault[{case['name']}]", test_fault, (case,)) for case in FAULT_CASES]
    passed = failed = 0
    for label, test, arguments in runs:
        try:
            test(*arguments)
            passed += 1
            print(f"passed {label}")
        except Exception as error:
            failed += 1
            print(f"FAILED {label}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
