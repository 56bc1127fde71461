"""The view check fails on views that break its rules, and the standalone constraints keep the port slacks."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPTS = os.path.join(os.path.dirname(__file__), "..", "scripts")
sys.path.insert(0, SCRIPTS)

import standalone_sdc  # noqa: E402

OUTLINE = "0 0 0 10 6 10 6 6 10 6 10 0"
PINS = {"a": ("INPUT", "M4", (0, 2, 0.2, 2.024)), "b": ("OUTPUT", "M5", (8, 5.8, 8.024, 6)),
        "c[0]": ("OUTPUT", "M4", (5.8, 7, 6, 7.024)), "c[1]": ("OUTPUT", "M4", (5.8, 8, 6, 8.024))}
STRAPS = {"VDD": ("POWER", [("M8", (0.5, 1, 9.5, 1.4)), ("M9", (1, 0.5, 1.4, 9.5))]),
          "VSS": ("GROUND", [("M8", (0.5, 2, 9.5, 2.4)), ("M9", (2, 0.5, 2.4, 9.5))])}


def lef_text(pins=PINS, outline=OUTLINE, obstructed=range(1, 8), straps=STRAPS):
    lines = ["VERSION 5.8 ;", "MACRO ogd", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;"]
    for name, (direction, layer, rect) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  {} {} {} {} ;".format(*rect), "    END", f"  END {name}"]
    for name, (use, shapes) in straps.items():
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, rect in shapes:
            lines += [f"      LAYER {layer} ;", "        RECT  {} {} {} {} ;".format(*rect)]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for index in obstructed:
        lines += [f"    LAYER M{index} ;", f"      POLYGON {outline} ;"]
    lines += ["  END", "END ogd", "END LIBRARY", ""]
    return "\n".join(lines)


def def_text():
    corners = OUTLINE.split()
    points = " ".join(f"( {int(x) * 1000} {int(y) * 1000} )" for x, y in zip(corners[0::2], corners[1::2]))
    lines = ["VERSION 5.8 ;", "DESIGN ogd ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA {points} ;",
             f"PINS {len(PINS) + len(STRAPS)} ;"]
    for name, (use, shapes) in STRAPS.items():
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        for layer, rect in shapes:
            if layer == "M9":
                lines.append("        + LAYER M9 ( {} {} ) ( {} {} )".format(*(round(value * 1000) for value in rect)))
        lines.append("        + FIXED ( 0 0 ) N ;")
    for name, (direction, layer, rect) in PINS.items():
        x0, y0, x1, y1 = (round(value * 1000) for value in rect)
        middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( {x0 - middle_x} {y0 - middle_y} ) ( {x1 - middle_x} {y1 - middle_y} )",
                  f"        + FIXED ( {middle_x} {middle_y} ) N ;"]
    lines += ["END PINS", "END DESIGN", ""]
    return "\n".join(lines)


NETLIST = "module ogd (a,\n    b,\n    c);\n  input a;\n  output b;\n  output [1:0] c;\n\n  wire n1;\nendmodule\n"
LIBERTY = ('library (ogd_func_slow) {\n  cell (ogd) {\n    pg_pin("VSS") {\n      voltage_name : VSS;\n'
           '      pg_type : primary_ground;\n    }\n    pg_pin("VDD") {\n      voltage_name : VDD;\n'
           '      pg_type : primary_power;\n    }\n    pin("b") {\n      timing() {\n      }\n    }\n  }\n}\n')
PORTS = "ogd_func_slow a input\nogd_func_slow b output\nogd_func_slow c output\n" \
        "ogd_func_slow c[0] output\nogd_func_slow c[1] output\n"
SLACKS = "worst max 49.1257\nworst min 18.0861\nport a 213.168152 69.031143\nport b 599.223206 INF\n" \
         "port c[0] 601.5 111.660568\nport c[1] 602.5 111.7\n"


def run_check(lef=None, slacks=SLACKS, ports=PORTS):
    with tempfile.TemporaryDirectory() as folder:
        files = {"ogd.lef": lef or lef_text(), "final.def": def_text(), "final.v": NETLIST,
                 "ogd_func_slow.lib": LIBERTY, "liberty.ports": ports,
                 "func_slow.project.slack": SLACKS, "func_slow.standalone.slack": slacks}
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)

        def path(name):
            return os.path.join(folder, name)

        result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "check_views.py"), "--lef", path("ogd.lef"),
                                 "--def", path("final.def"), "--netlist", path("final.v"),
                                 "--liberty", path("ogd_func_slow.lib"), "--liberty-ports", path("liberty.ports"),
                                 "--timing", path("func_slow")], capture_output=True, text=True)
    return result.returncode, result.stdout


class Views(unittest.TestCase):
    def assert_fails(self, words, **inputs):
        code, output = run_check(**inputs)
        self.assertEqual(code, 1, output)
        self.assertIn(words, output)

    def test_good_views_pass(self):
        code, output = run_check()
        self.assertEqual(code, 0, output)
        self.assertIn("notch east 2, notch north 1, west 1", output)

    def test_pin_left_out(self):
        pins = {name: pin for name, pin in PINS.items() if name != "c[1]"}
        self.assert_fails("LEF lacks 1 pins of the netlist: c[1]", lef=lef_text(pins=pins))

    def test_pin_on_another_layer(self):
        pins = dict(PINS, a=("INPUT", "M5", PINS["a"][2]))
        self.assert_fails("pin a differs in layer or shape", lef=lef_text(pins=pins))

    def test_rectangle_obstruction(self):
        self.assert_fails("obstruction on M3 is not the die outline", lef=lef_text(outline="0 0 0 10 10 10 10 0"))

    def test_obstruction_missing(self):
        self.assert_fails("obstructions are on", lef=lef_text(obstructed=range(1, 7)))

    def test_supply_without_m8(self):
        straps = dict(STRAPS, VDD=("POWER", [STRAPS["VDD"][1][1]]))
        self.assert_fails("supply pin VDD has no shapes on M8", lef=lef_text(straps=straps))

    def test_liberty_port_missing(self):
        self.assert_fails("ogd_func_slow lacks 1 ports: a", ports=PORTS.replace("ogd_func_slow a input\n", ""))

    def test_changed_budget(self):
        self.assert_fails("setup slack through a is 213.17 ps with the project's constraints, 211.17 ps standalone",
                          slacks=SLACKS.replace("port a 213.168152", "port a 211.168152"))

    def test_slack_within_tolerance(self):
        code, output = run_check(slacks=SLACKS.replace("port a 213.168152", "port a 213.9"))
        self.assertEqual(code, 0, output)

    def test_unread_slack_line(self):
        self.assert_fails("unread line", slacks=SLACKS + "port d\n")


READ_BACK = """current_design ogd
create_clock -name clk -period 1300.0000 [get_ports {clk}]
set_input_delay 520.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {in}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {in2}]
set_output_delay 585.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {out}]
set_max_delay\\
    -from [get_ports {rst_n}]\\
    -to [get_ports {out}] 1300.0000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {in}]
"""


class Standalone(unittest.TestCase):
    arrivals = {"r/CLK": {"min": 258.1, "max": 306.7}}

    def test_budgets_become_numbers(self):
        body = standalone_sdc.convert(READ_BACK, self.arrivals)
        self.assertIn("set_input_delay 826.7000 -clock [get_clocks {clk}] -max -add_delay [get_ports {in}]", body)
        self.assertIn("set_output_delay 278.3000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out}]", body)
        self.assertIn("set_input_delay 258.1000 -min -clock [get_clocks {clk}] -add_delay [get_ports {in2}]", body)
        self.assertIn("set_input_delay 306.7000 -max -clock [get_clocks {clk}] -add_delay [get_ports {in2}]", body)

    def test_max_delay_keeps_its_bound(self):
        body = standalone_sdc.convert(READ_BACK, self.arrivals)
        self.assertIn("set_max_delay -from [get_ports {rst_n}] -to [get_ports {out}] 993.3000", body)

    def test_unknown_reference(self):
        with self.assertRaises(standalone_sdc.ConversionError):
            standalone_sdc.convert(READ_BACK, {})

    def test_min_delay_to_converted_port(self):
        text = READ_BACK + "set_min_delay -to [get_ports {out}] 10.0000\n"
        with self.assertRaises(standalone_sdc.ConversionError):
            standalone_sdc.convert(text, self.arrivals)


if __name__ == "__main__":
    unittest.main()
