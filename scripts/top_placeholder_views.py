#!/usr/bin/env python3
# =============================================================================
# top_placeholder_views.py : planned partition abstracts for the top floorplan
# =============================================================================

import argparse
import pathlib

# -----------------------------------------------------------------------------
# Planned outlines and boundary timing
# -----------------------------------------------------------------------------

# Outlines in um. The bank follows its 200 x 135 um plan, snapped to the
# site and row. The batcher is sized for 19,000 cells and two 64x64 macros
# at 55% utilization.
OUTLINE = {
    "probe_bank":    (199.80, 135.00),
    "probe_batcher": (64.80, 97.20),
}

# Each port takes the partition's own share of the period from its port
# budget: 382 ps behind a registered boundary, 472 ps on the batcher ports
# that face the top's west edge directly. An input sets it up as a setup
# time and an output as its clock-to-output delay, so the top keeps the rest.
REGISTERED_PS = 382.0
DIRECT_PS     = 472.0
DIRECT_PORTS  = {"probe_valid", "probe_ready", "probe_key", "probe_row_id",
                 "fetch_valid", "fetch_ready", "fetch_request"}
OUTPUT_SLEW_PS = 25.0
INPUT_HOLD_PS  = 0.0
INPUT_CAP_FF   = 1.0
CLOCK_CAP_FF   = 4.0

PIN_LAYER = {"N": "M5", "S": "M5", "E": "M4", "W": "M4"}
PIN_PITCH = 0.192
PIN_SIZE  = 0.048

# -----------------------------------------------------------------------------
# Ports by edge
# -----------------------------------------------------------------------------

# (name, direction, width), in edge order from the lower or left corner
BANK_PORTS = {
    "S": [
        ("disp_valid", "input", 1), ("disp_key", "input", 64),
        ("disp_row_id", "input", 32), ("disp_line", "input", 5),
        ("disp_slot", "input", 3), ("disp_gen", "input", 1),
        ("disp_rob_addr", "input", 7),
        ("fill_valid", "input", 1), ("fill_slot", "input", 3),
        ("fill_data", "input", 256),
        ("clk", "input", 1), ("rst_n", "input", 1),
        ("scan_en", "input", 1), ("test_mode", "input", 1),
        ("scan_in", "input", 2), ("scan_out", "output", 2),
        ("result_valid", "output", 1), ("result_hit", "output", 1),
        ("result_rob_addr", "output", 7), ("result_row_id", "output", 32),
        ("result_payload", "output", 64),
        ("release_valid", "output", 1), ("release_slot", "output", 3),
    ],
}

BATCHER_PORTS = {
    "W": [
        ("probe_valid", "input", 1), ("probe_ready", "output", 1),
        ("probe_key", "input", 64), ("probe_row_id", "input", 32),
        ("fetch_valid", "output", 1), ("fetch_ready", "input", 1),
        ("fetch_request", "output", 64),
    ],
    "E": [
        ("clk", "input", 1), ("rst_n", "input", 1),
        ("scan_en", "input", 1), ("test_mode", "input", 1),
        ("scan_in", "input", 2), ("scan_out", "output", 2),
        ("cfg_enable", "input", 1), ("cfg_table_bits", "input", 5),
        ("cfg_table_base", "input", 32), ("cfg_flush", "input", 1),
        ("flush_busy", "output", 1), ("idle", "output", 1),
        ("fetch_hold", "input", 1),
        ("order_valid", "output", 1), ("order_bank", "output", 2),
        ("disp_valid", "output", 1), ("disp_bank", "output", 2),
        ("disp_key", "output", 64), ("disp_row_id", "output", 32),
        ("disp_line", "output", 5), ("disp_slot", "output", 3),
        ("disp_gen", "output", 1), ("disp_rob_addr", "output", 7),
        ("release_valid", "input", 4), ("release_slot", "input", 12),
        ("rob_credit", "input", 4),
    ],
}

PORTS = {"probe_bank": BANK_PORTS, "probe_batcher": BATCHER_PORTS}


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def pin_rect(edge, offset, width, height):
    half = PIN_SIZE / 2
    if edge == "S":
        return (offset - half, 0.0, offset + half, PIN_SIZE * 2)
    if edge == "N":
        return (offset - half, height - PIN_SIZE * 2, offset + half, height)
    if edge == "W":
        return (0.0, offset - half, PIN_SIZE * 2, offset + half)
    return (width - PIN_SIZE * 2, offset - half, width, offset + half)


def write_lef(name, path):
    width, height = OUTLINE[name]
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {name} 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    for edge, ports in PORTS[name].items():
        names = [(bit, direction) for port, direction, width_bits in ports
                 for bit in bits(port, width_bits)]
        span = width if edge in "NS" else height
        start = (span - PIN_PITCH * (len(names) - 1)) / 2
        for index, (bit, direction) in enumerate(names):
            offset = round((start + index * PIN_PITCH) / 0.004) * 0.004
            rect = pin_rect(edge, offset, width, height)
            use = "CLOCK" if bit == "clk" else "SIGNAL"
            lines += [
                f"  PIN {bit}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {PIN_LAYER[edge]} ;",
                "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                "    END",
                f"  END {bit}",
            ]

    # supply straps on M6 across the full width, as the partitions bring them out
    for net, use, first in (("VDD", "POWER", 2.16), ("VSS", "GROUND", 7.56)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M6 ;"]
        position = first
        while position + 0.544 < height - 1.0:
            lines.append(f"        RECT 1.000 {position:.3f} {width - 1.0:.3f} "
                         f"{position + 0.544:.3f} ;")
            position += 10.8
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"):
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT 0.200 0.200 {width - 0.2:.3f} {height - 0.2:.3f} ;")
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def scalar(group, value):
    return [f"          {group} (scalar) {{ values (\"{value:.1f}\"); }}"]


def pin_body(port, direction):
    is_clock = port == "clk"
    share = DIRECT_PS if port in DIRECT_PORTS else REGISTERED_PS
    body = [f"        direction : {direction};"]
    if is_clock:
        body += ["        clock : true;", f"        capacitance : {CLOCK_CAP_FF};"]
        return body
    if direction == "input":
        body.append(f"        capacitance : {INPUT_CAP_FF};")
        for kind, value in (("setup_rising", share), ("hold_rising", INPUT_HOLD_PS)):
            body += ["        timing () {", '          related_pin : "clk";',
                     f"          timing_type : {kind};"]
            body += scalar("rise_constraint", value) + scalar("fall_constraint", value)
            body.append("        }")
        return body
    body += ["        timing () {", '          related_pin : "clk";',
             "          timing_type : rising_edge;"]
    body += scalar("cell_rise", share) + scalar("cell_fall", share)
    body += scalar("rise_transition", OUTPUT_SLEW_PS) + scalar("fall_transition", OUTPUT_SLEW_PS)
    body.append("        }")
    return body


def write_lib(name, path):
    width, height = OUTLINE[name]
    ports = [port for edge in PORTS[name].values() for port in edge]
    widths = sorted({width_bits for _, _, width_bits in ports if width_bits > 1})
    lines = [
        f"library ({name}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        "  nom_temperature : 100;",
        "  nom_voltage : 0.63;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
    ]
    for bus_width in widths:
        lines += [
            f"  type (bus{bus_width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {bus_width};",
            f"    bit_from : {bus_width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [f"  cell ({name}) {{", f"    area : {width * height:.3f};",
              "    dont_touch : true;", "    dont_use : true;",
              "    interface_timing : true;"]
    for port, direction, width_bits in ports:
        if width_bits == 1:
            lines.append(f"    pin ({port}) {{")
            lines += [line[2:] for line in pin_body(port, direction)]
            lines.append("    }")
        else:
            lines += [f"    bus ({port}) {{", f"      bus_type : bus{width_bits};"]
            lines += pin_body(port, direction)
            lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in OUTLINE:
        write_lef(name, arguments.out / f"{name}.lef")
        write_lib(name, arguments.out / f"{name}.lib")


if __name__ == "__main__":
    main()
