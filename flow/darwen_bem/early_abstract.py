#!/usr/bin/env python3
"""Stand-in abstract of bem_carrier, used by the top until the partition's own LEF and Liberty exist."""

import argparse
import pathlib

WIDTH = 1050.0
HEIGHT = 1260.0

# port list of bem_carrier at LANES = 2, interface pins nearest the die centre first
PORTS = [
    ("sum_i", "output", 17),
    ("sum_q", "output", 17),
    ("clk_sample", "input", 1),
    ("rst_sample_n", "input", 1),
    ("time_next", "input", 24),
    ("desc_valid", "input", 1),
    ("desc_lane", "input", 2),
    ("desc_word", "input", 1),
    ("desc_data", "input", 64),
    ("wave_valid", "input", 1),
    ("wave_write", "input", 1),
    ("wave_lane", "input", 2),
    ("wave_addr", "input", 10),
    ("wave_wdata", "input", 32),
    ("wave_done", "output", 1),
    ("wave_rdata", "output", 32),
    ("lane_active", "output", 2),
    ("late_pulse", "output", 1),
    ("scan_en", "input", 1),
    ("test_mode", "input", 1),
    ("scan_in", "input", 4),
    ("scan_out", "output", 4),
]

# figures of a partition whose ports are registered at its pin edge, by corner
CLOCK_LATENCY = {"slow": 2.3, "typ": 1.6, "fast": 1.2}
CLOCK_TO_OUTPUT = {"slow": 0.55, "typ": 0.35, "fast": 0.25}
SETUP = {"slow": 0.35, "typ": 0.22, "fast": 0.15}
HOLD = {"slow": 0.05, "typ": 0.04, "fast": 0.03}
PIN_CAP = 0.004
CLOCK_PIN_CAP = 0.006

# pin geometry: Metal3 tracks at 0.42 um, every other one used
PIN_LAYER = "Metal3"
PIN_PITCH = 0.84
PIN_TOP = HEIGHT - 4.2
PIN_DEPTH = 1.0
PIN_HALF_WIDTH = 0.1

# supply straps on TopMetal1, as the partition's grid
STRAP_WIDTH = 2.2
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]


def write_lef(path):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO bem_carrier",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN bem_carrier 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    y = PIN_TOP
    for name, direction, width in PORTS:
        for bit in bits(name, width):
            use = "CLOCK" if name == "clk_sample" else "SIGNAL"
            lines += [
                f"  PIN {bit}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {PIN_LAYER} ;",
                f"        RECT {WIDTH - PIN_DEPTH:.3f} {y - PIN_HALF_WIDTH:.3f} {WIDTH:.3f} {y + PIN_HALF_WIDTH:.3f} ;",
                "    END",
                f"  END {bit}",
            ]
            y -= PIN_PITCH

    straps = {"VDD": [], "VSS": []}
    x = STRAP_OFFSET
    index = 0
    while x + STRAP_WIDTH < WIDTH - 5.0:
        net = "VDD" if index % 2 == 0 else "VSS"
        straps[net].append(x)
        x += STRAP_PITCH / 2
        index += 1

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;"]
        for left in straps[net]:
            lines.append(f"        RECT {left:.3f} 0.000 {left + STRAP_WIDTH:.3f} {HEIGHT:.3f} ;")
        lines += ["    END", f"  END {net}"]

    # routing blockage: every layer the partition uses, TopMetal1 between its straps
    lines += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH - PIN_DEPTH - 0.5:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER TopMetal1 ;"]
    edges = sorted(left for net in straps for left in straps[net])
    start = 0.0
    for left in edges:
        if left - 1.64 > start:
            lines.append(f"      RECT {start:.3f} 0.000 {left - 1.64:.3f} {HEIGHT:.3f} ;")
        start = left + STRAP_WIDTH + 1.64
    lines.append(f"      RECT {start:.3f} 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END bem_carrier", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def scalar(value):
    return f'values("{value:.4f}");'


def write_liberty(path, corner):
    latency = CLOCK_LATENCY[corner]
    setup = SETUP[corner] - latency
    hold = HOLD[corner] + latency
    output_delay = latency + CLOCK_TO_OUTPUT[corner]
    voltage = {"slow": 1.08, "typ": 1.2, "fast": 1.32}[corner]
    temperature = {"slow": 125, "typ": 25, "fast": -40}[corner]

    out = [
        f"library (bem_carrier_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        "  capacitive_load_unit (1, pf) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        "  nom_process : 1 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 20 ;",
        "  slew_lower_threshold_pct_fall : 20 ;",
        "  slew_upper_threshold_pct_rise : 80 ;",
        "  slew_upper_threshold_pct_fall : 80 ;",
        "  cell (bem_carrier) {",
        "    area : %.1f ;" % (WIDTH * HEIGHT),
        "    interface_timing : true ;",
        "    dont_touch : true ;",
        "    dont_use : true ;",
    ]

    for name, direction, width in PORTS:
        if width > 1:
            out += [
                f"    type (bus_{name}) {{",
                "      base_type : array ;",
                "      data_type : bit ;",
                f"      bit_width : {width} ;",
                f"      bit_from : {width - 1} ;",
                "      bit_to : 0 ;",
                "      downto : true ;",
                "    }",
            ]

    for name, direction, width in PORTS:
        body = [f"      direction : {direction} ;"]
        if name == "clk_sample":
            body += [
                "      clock : true ;",
                f"      capacitance : {CLOCK_PIN_CAP} ;",
                "      max_transition : 0.5 ;",
            ]
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                body += [
                    "      timing () {",
                    f"        timing_type : {kind} ;",
                    "        timing_sense : positive_unate ;",
                    f"        cell_rise (scalar) {{ {scalar(latency)} }}",
                    f"        cell_fall (scalar) {{ {scalar(latency)} }}",
                    "      }",
                ]
        elif direction == "input":
            body += [
                f"      capacitance : {PIN_CAP} ;",
                "      max_transition : 0.5 ;",
                "      timing () {",
                "        related_pin : clk_sample ;",
                "        timing_type : setup_rising ;",
                f"        rise_constraint (scalar) {{ {scalar(setup)} }}",
                f"        fall_constraint (scalar) {{ {scalar(setup)} }}",
                "      }",
                "      timing () {",
                "        related_pin : clk_sample ;",
                "        timing_type : hold_rising ;",
                f"        rise_constraint (scalar) {{ {scalar(hold)} }}",
                f"        fall_constraint (scalar) {{ {scalar(hold)} }}",
                "      }",
            ]
        else:
            body += [
                "      max_capacitance : 0.2 ;",
                "      timing () {",
                "        related_pin : clk_sample ;",
                "        timing_type : rising_edge ;",
                "        timing_sense : non_unate ;",
                f"        cell_rise (scalar) {{ {scalar(output_delay)} }}",
                f"        cell_fall (scalar) {{ {scalar(output_delay)} }}",
                f"        rise_transition (scalar) {{ {scalar(0.15)} }}",
                f"        fall_transition (scalar) {{ {scalar(0.15)} }}",
                "      }",
            ]
        if width > 1:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{name} ;"] + body + ["    }"]
        else:
            out += [f"    pin ({name}) {{"] + body + ["    }"]

    out += ["  }", "}", ""]
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/pnr_top_scratch", help="output folder")
    args = parser.parse_args()

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_lef(folder / "bem_carrier.lef")
    for corner in ("slow", "typ", "fast"):
        write_liberty(folder / f"bem_carrier_{corner}.lib", corner)


if __name__ == "__main__":
    main()
